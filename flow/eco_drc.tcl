# ---------------------------------------------------------------------------
# eco_drc.tcl : router-rule ECO on the routed block, after the flavour swaps
# ---------------------------------------------------------------------------
#
# The detailed router counts its violations in the regions that it routes
# again, and can end with none counted while sign-off's routing check finds
# some (run record "Router-rule ECO"). This stage mends the places that the
# routing check lists.
#
# ECO_DRC_LIST (written by flow/eco_drc_list.py from the routing check's
# violation list) names the places. At each place, the cell with the pin of
# a listed signal net nearest to it leaves its sites (ECO_DRC_MOVE = 1) and
# is legalized alone. The listed signal nets and the moved cells' nets lose
# their wires, get guides from an incremental global route and are routed
# again around the clock nets, which are held as FIXED wiring as in the
# timing ECO. A whole-block drt::check_drc before and after judges the ECO:
# no marker may name a listed signal net afterwards, and no marker may be
# new.
#
# ECO_DRC_STEP=check: check DATABASE, write REPORT; with BEFORE (a report
#   of the input), compare and fail on a listed net's marker or a new one.
# ECO_DRC_STEP=route: route the listed signal nets again and write the
#   stage's database.

set build $::env(BUILD)
source flow/corners.tcl
source flow/clock_rules.tcl

# The list: "LAYER X Y NET..." a place, '#' starts a comment.
proc read_list {file} {
  set stream [open $file]
  set places {}
  foreach line [split [read $stream] "\n"] {
    regsub {#.*$} $line {} line
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+) (-?[0-9.]+) (-?[0-9.]+) (\S.*)$} [string trim $line] -> layer x y nets]} {
      error "ECO DRC: unread line in $file: $line"
    }
    lappend places [list $layer $x $y [string trim $nets]]
  }
  close $stream
  if {[llength $places] == 0} {
    error "ECO DRC: $file lists no place"
  }
  return $places
}

# The signal nets that the list names. A place that names no signal net
# (clock nets only) cannot be mended by this stage.
proc listed_signals {block places} {
  set clock_nets [dict create]
  foreach net [clock_tree_nets $block $::env(CLOCK_PORTS)] {
    dict set clock_nets [$net getName] 1
  }
  set signals [dict create]
  foreach place $places {
    lassign $place layer x y nets
    set found 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO DRC: net $name of the list is not in the block"
      }
      if {[$net getSigType] eq "SIGNAL" && ![dict exists $clock_nets $name]} {
        dict set signals $name 1
        set found 1
      }
    }
    if {!$found} {
      error "ECO DRC: the place on $layer at $x, $y um names no signal net ($nets)"
    }
  }
  return [dict keys $signals]
}

# One report of drt::check_drc as a list of "TYPE|LAYER|NETS|BOX" keys.
# Any other line is an error.
proc read_markers {report} {
  if {![file exists $report]} {
    error "ECO DRC: $report was not written"
  }
  set stream [open $report]
  set lines [split [read $stream] "\n"]
  close $stream
  set markers {}
  set type ""
  set sources ""
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> name]} {
      if {$type ne ""} {
        error "ECO DRC: marker '$type' in $report has no bbox line"
      }
      set type $name
      set sources ""
    } elseif {$type ne "" && $sources eq "" && [regexp {^\s+srcs:(.*)$} $line -> list]} {
      set nets {}
      foreach source [string trim $list] {
        if {[regexp {^net:(.+)$} $source -> net]} {
          lappend nets $net
        } elseif {[regexp {^(inst|iterm|bterm|obs|blockage|pin):} $source]} {
          lappend nets $source
        } else {
          error "ECO DRC: unread source '$source' in $report"
        }
      }
      set sources [join [lsort -unique $nets] ,]
      if {$sources eq ""} {
        set sources "-"
      }
    } elseif {$type ne "" && $sources ne "" &&
              [regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers "$type|$layer|$sources|$x0 $y0 $x1 $y1"
      set type ""
    } else {
      error "ECO DRC: unread line in $report: $line"
    }
  }
  if {$type ne ""} {
    error "ECO DRC: marker '$type' in $report has no bbox line"
  }
  return $markers
}

proc marker_nets {marker} {
  return [split [lindex [split $marker |] 2] ,]
}

if {$::env(ECO_DRC_STEP) eq "check"} {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set signals [listed_signals $block [read_list $::env(ECO_DRC_LIST)]]
  # The check works in regions of seven global-routing cells, and finds
  # false markers where a region's edge cuts a shape. ECO_DRC_GCELL (um)
  # sets a coarser grid for the check only; the database is not written.
  set step [expr {round($::env(ECO_DRC_GCELL) * [$block getDbUnitsPerMicron])}]
  set grid [$block getGCellGrid]
  set die  [$block getDieArea]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set_thread_count $::env(ROUTE_THREADS)
  set start [clock seconds]
  drt::check_drc -output_file $::env(REPORT) -marker_name eco_drc
  set markers [read_markers $::env(REPORT)]
  set category [$block findMarkerCategory eco_drc]
  set counted [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  if {$counted != [llength $markers]} {
    error "ECO DRC: $::env(REPORT) lists [llength $markers] markers, the check counted $counted"
  }
  puts "ECO DRC check of $::env(DATABASE): [llength $markers] markers in\
        [expr {[clock seconds] - $start}] s"
  set on_listed {}
  foreach marker $markers {
    foreach net [marker_nets $marker] {
      if {$net in $signals} {
        lappend on_listed $marker
        break
      }
    }
  }
  foreach marker $on_listed {
    puts "ECO DRC:   on a listed net: $marker"
  }
  if {![info exists ::env(BEFORE)]} {
    # The input: each listed signal net must have a marker, or the list is
    # not this layout's.
    foreach net $signals {
      set found 0
      foreach marker $on_listed {
        if {$net in [marker_nets $marker]} {
          set found 1
        }
      }
      if {!$found} {
        error "ECO DRC: listed net $net has no marker in $::env(DATABASE)"
      }
    }
    exit
  }
  set before [read_markers $::env(BEFORE)]
  set new {}
  foreach marker $markers {
    if {$marker ni $before} {
      lappend new $marker
    }
  }
  set gone [llength [lmap marker $before { if {$marker in $markers} continue; set marker }]]
  foreach marker $new {
    puts "ECO DRC:   new: $marker"
  }
  puts "ECO DRC compared with $::env(BEFORE): [llength $before] markers before, $gone gone,\
        [llength $new] new, [llength $on_listed] on listed nets"
  if {[llength $new] > 0 || [llength $on_listed] > 0} {
    error "ECO DRC: [llength $new] new markers, [llength $on_listed] markers on listed nets"
  }
  exit
}

if {$::env(ECO_DRC_STEP) ne "route"} {
  error "ECO DRC: ECO_DRC_STEP is check or route, not $::env(ECO_DRC_STEP)"
}

read_db $build/5_route_swapped.odb
set block [ord::get_db_block]
set places [read_list $::env(ECO_DRC_LIST)]
set signals [listed_signals $block $places]
set dbu [$block getDbUnitsPerMicron]
set clock_names [dict create]
foreach net [clock_tree_nets $block $::env(CLOCK_PORTS)] {
  dict set clock_names [$net getName] 1
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_TRUNK_LAYER)-$::env(MAX_TRUNK_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# With ECO_DRC_MOVE = 1, the cell whose pin of a listed signal net lies
# nearest a place leaves its sites: it is legalized with every other cell
# LOCKED and a placement blockage over its old footprint, which is taken
# away afterwards. This serves a pin that lies on the track of a held clock
# net's wire, which the router cannot move.
set moved [dict create]
set blockages {}
if {$::env(ECO_DRC_MOVE)} {
  foreach place $places {
    lassign $place layer x y nets
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set nearest ""
    set best 0
    foreach name $nets {
      if {$name ni $signals} {
        continue
      }
      foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($cx - $px) + abs($cy - $py)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $iterm
          set best $distance
        }
      }
    }
    set inst [$nearest getInst]
    if {[dict exists $moved $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [dict exists $clock_names [[$iterm getNet] getName]]} {
        error "ECO DRC: [$inst getName] is on the clock net [[$iterm getNet] getName]"
      }
    }
    set box [$inst getBBox]
    dict set moved $inst [list [$box xMin] [$box yMin]]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "ECO DRC: [$inst getName] ([[$inst getMaster] getName], pin [[$nearest getMTerm] getName]\
          [format %.3f [expr {double($best) / $dbu}]] um from the place) leaves its sites"
  }
  source flow/padding.tcl
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moved $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  dict for {inst from} $moved {
    set box [$inst getBBox]
    puts "ECO DRC: [$inst getName] legalized at [format %.3f [expr {double([$box xMin]) / $dbu}]],\
          [format %.3f [expr {double([$box yMin]) / $dbu}]] um, from\
          [format %.3f [expr {double([lindex $from 0]) / $dbu}]], [format %.3f [expr {double([lindex $from 1]) / $dbu}]]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $signals} {
        lappend signals [$net getName]
      }
    }
  }
}

foreach name $signals {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/congestion_eco_drc.rpt
puts "ECO DRC: [llength $signals] signal nets taken up: [join $signals {, }]"

set held_count 0
foreach net [clock_tree_nets $block $::env(CLOCK_PORTS)] {
  if {[$net getWire] ne "NULL"} {
    hold_fixed $net
    incr held_count
  }
}
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc      $build/reports/eco_drc_route.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
set changed [release_held]
set unrouted [lmap name $signals {
  if {[[$block findNet $name] getWire] ne "NULL"} continue
  set name
}]
puts "ECO DRC route: the router counted [count_violations $build/reports/eco_drc_route.rpt] violations,\
      $held_count clock nets held, [llength $changed] of them changed, [llength $unrouted] taken-up nets without a wire"
if {[llength $changed] > 0 || [llength $unrouted] > 0} {
  error "ECO DRC: [llength $changed] held clock nets changed, [llength $unrouted] nets left without a wire"
}
write_db $build/5_route.odb
