# ---------------------------------------------------------------------------
# eco_close.tcl : closing ECO on the touch-up ECO's routed database: slow
#                 clock leaves brought near their registers, and the clock
#                 trunks that still leave M6 and M7 routed again on them
# ---------------------------------------------------------------------------
#
# After the touch-up ECO (run 24) two misses remain (run record "Trunk ECO
# trials", section 7):
#   - clock-pin slew: the registers of the position leaves of contexts 9
#     and 10 read 63.7 and 62.6 ps at TT against 60; each leaf's driver, a
#     BUFx16f, stands 42 and 49 um from its five registers, and the leaf is
#     one group, so the touch-up ECO's driver copies did not apply;
#   - 19 trunk shapes below M6 on four trunks, short M5 jogs between M6
#     tracks, which the router made while it repaired violations with the
#     trunks free to move.
#
# This stage:
#   1. moves the driver of each clock leaf with a register clock pin over
#      REPAIR_CLOCK_SLEW (ps, slow corner) towards the centre of its
#      registers until it stands within CLOSE_LEAF_REACH um of it, and
#      legalizes it with every other cell locked;
#   2. takes the wires off the nets of the moved drivers and off the trunks
#      with a shape below MIN_TRUNK_LAYER outside pin access (the targets);
#      the global router gives the unrouted nets guides, and every trunk
#      gets guides on M6 and M7 alone (flow/trunk_guides.tcl), the targets'
#      doubled on the other trunk layer;
#   3. holds every other clock net as FIXED routed wiring of its own (a
#      one-point FIXED path ahead of its wire: the detailed router takes the
#      type of a net's first path for the net, keeps a FIXED net where it
#      is and checks spacing against it as against any routed net, unlike
#      the special copies of the trunk ECO, against which run 22 broke 180
#      spacing rules); signal nets stay free, so that the router can move
#      them;
#   4. blocks the layer below MIN_TRUNK_LAYER (M5) along the targets'
#      guides, grown by CLOSE_CORRIDOR um, except in the targets' windows of
#      pin access, with strips of a wire's width on its free tracks (section
#      4 below), so that a target cannot step down to M5 while no routed net
#      meets a blockage;
#   5. routes, removes the blockages, gives every held net its own wire
#      back, fails if a held net's wire changed, and writes the routed
#      database before any extraction; flow/eco_swaps.tcl then extracts,
#      picks flavour swaps and applies them.

set source_build $::env(ECO_SOURCE)
set build        $::env(BUILD)

source flow/corners.tcl
read_db $source_build/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
foreach corner {slow fast typical} {
  read_spef -corner $corner $source_build/6_final.spef
}
source $::env(PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
file mkdir $build/reports

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_TRUNK_LAYER)-$::env(MAX_TRUNK_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/trunk_guides.tcl

# --- Shapes ------------------------------------------------------------------------

# Shapes of a net's wire as {layer xmin ymin xmax ymax}, via boxes included
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Shapes of a net's special wiring, in the same form
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [[$sbox getTechLayer] getName] \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $shapes
}

# Trunk layers: routing layers MIN_TRUNK_LAYER to MAX_TRUNK_LAYER and the
# cuts between them
set lowest  [[$tech findLayer $::env(MIN_TRUNK_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_TRUNK_LAYER)] getRoutingLevel]
set trunk_layers {}
set step_layer ""
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    set level_low  [[$layer getLowerLayer] getRoutingLevel]
    set level_high [[$layer getUpperLayer] getRoutingLevel]
  } else {
    set level_low  [$layer getRoutingLevel]
    set level_high $level_low
    if {$level_low == $lowest - 1} {
      set step_layer $layer
    }
  }
  if {$level_low >= $lowest && $level_high <= $highest} {
    lappend trunk_layers [$layer getName]
  }
}
if {$step_layer eq ""} {
  error "CLOSE-ECO: no routing layer below $::env(MIN_TRUNK_LAYER)"
}

# Shapes of a trunk net below the trunk layers that do not lie wholly within
# PIN_ACCESS_REACH um of one of its pins, as the rules report reads them
proc low_shapes {net} {
  set reach [expr {round($::env(PIN_ACCESS_REACH) * $::dbu)}]
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                       [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set low {}
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer in $::trunk_layers} {
      continue
    }
    set inside 0
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend low $shape
    }
  }
  return $low
}

# Windows of pin access of a trunk, as in the trunk ECO (flow/eco_trunks.tcl):
# each pin grown by PIN_ACCESS_REACH, but by at most half the gap to the
# net's nearest other pin less TRUNK_ECO_GAP, and by at least
# TRUNK_ECO_STACK um
proc pin_windows {net} {
  set reach [expr {round($::env(PIN_ACCESS_REACH) * $::dbu)}]
  set gap   [expr {round($::env(TRUNK_ECO_GAP) * $::dbu)}]
  set stack [expr {round($::env(TRUNK_ECO_STACK) * $::dbu)}]
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set windows {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set grow $reach
    foreach other $boxes {
      if {$other eq $box} {
        continue
      }
      lassign $other u1 v1 u2 v2
      set apart [expr {max(0, $u1 - $x2, $x1 - $u2, $v1 - $y2, $y1 - $v2)}]
      set grow [expr {min($grow, max($stack, ($apart - $gap) / 2))}]
    }
    lappend windows [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
  }
  return $windows
}

proc boxes_meet {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}

# Rectangles that cover the union of the boxes in region and none of the
# boxes in cutters: a sweep in x over the edges of both, each slab's free
# y intervals, and runs of slabs with the same interval joined into one
# rectangle (a slab per cutter edge gave 662,475 pieces in a first trial).
proc intervals_union {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {[llength $merged] > 0 && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged [list $a $b]
    }
  }
  return $merged
}
proc region_minus {region cutters} {
  set events {}
  foreach box $region {
    lappend events [list [lindex $box 0] 1 r $box] [list [lindex $box 2] 0 r $box]
  }
  foreach box $cutters {
    lappend events [list [lindex $box 0] 1 c $box] [list [lindex $box 2] 0 c $box]
  }
  set events [lsort -integer -index 0 $events]
  set active_r [dict create]
  set active_c [dict create]
  set open [dict create]
  set done {}
  set count [llength $events]
  set i 0
  while {$i < $count} {
    set x [lindex $events $i 0]
    while {$i < $count && [lindex $events $i 0] == $x} {
      lassign [lindex $events $i] ex add kind box
      if {$kind eq "r"} {
        if {$add} { dict incr active_r $box } else { dict incr active_r $box -1; if {[dict get $active_r $box] == 0} { dict unset active_r $box } }
      } else {
        if {$add} { dict incr active_c $box } else { dict incr active_c $box -1; if {[dict get $active_c $box] == 0} { dict unset active_c $box } }
      }
      incr i
    }
    # the slab from x to the next event
    set free {}
    if {$i < $count} {
      set spans {}
      foreach box [dict keys $active_r] {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
      set cuts {}
      foreach box [dict keys $active_c] {
        lappend cuts [list [lindex $box 1] [lindex $box 3]]
      }
      set cuts [intervals_union $cuts]
      foreach span [intervals_union $spans] {
        set y [lindex $span 0]
        set top [lindex $span 1]
        foreach cut $cuts {
          lassign $cut c1 c2
          if {$c2 <= $y || $c1 >= $top} {
            continue
          }
          if {$c1 > $y} {
            lappend free "$y [expr {min($c1, $top)}]"
          }
          set y [expr {max($y, $c2)}]
        }
        if {$y < $top} {
          lappend free "$y $top"
        }
      }
    }
    # close the rectangles whose interval does not go on into this slab
    set going [dict create]
    foreach interval $free {
      dict set going $interval 1
    }
    dict for {interval start} $open {
      if {![dict exists $going $interval]} {
        lassign $interval y1 y2
        lappend done [list $start $y1 $x $y2]
        dict unset open $interval
      }
    }
    foreach interval $free {
      if {![dict exists $open $interval]} {
        dict set open $interval $x
      }
    }
  }
  return $done
}

# --- 1. Clock leaves -----------------------------------------------------------------

set slow_scene [sta::find_scene slow]
proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] end]
  set slew 0.0
  foreach transition {rise fall} {
    set slew [expr {max($slew, [$vertex slew_scenes_string $transition $::slow_scene max 0 4])}]
  }
  return $slew
}
proc is_register_term {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  return [expr {[string match SDF* $name] || [string match *DFF* $name]}]
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

set reach [expr {round($::env(CLOSE_LEAF_REACH) * $dbu)}]
set moved {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [is_register_term $iterm]} {
      lappend sinks $iterm
      set worst [expr {max($worst, [pin_slew [sta::find_pin [$iterm getName]]])}]
    }
  }
  if {$driver eq "" || $worst <= $::env(REPAIR_CLOCK_SLEW)} {
    continue
  }
  set sx 0
  set sy 0
  foreach iterm $sinks {
    lassign [centre [[$iterm getInst] getBBox]] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  set inst [$driver getInst]
  lassign [centre [$inst getBBox]] dx dy
  set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
  if {$distance <= $reach} {
    puts "CLOSE-ECO clock leaf [$net getName]: [format %.1f $worst] ps, driver within\
          [format %.1f [expr {double($distance) / $dbu}]] um of its registers; left"
    continue
  }
  set share [expr {double($distance - $reach) / $distance}]
  set nx [expr {round($dx + $share * ($cx - $dx))}]
  set ny [expr {round($dy + $share * ($cy - $dy))}]
  set master [$inst getMaster]
  $inst setLocation [expr {$nx - [$master getWidth] / 2}] [expr {$ny - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend moved $inst
  puts "CLOSE-ECO clock leaf [$net getName]: [format %.1f $worst] ps, [llength $sinks] registers;\
        driver [$inst getName] moved from [format %.1f [expr {double($distance) / $dbu}]] um to\
        $::env(CLOSE_LEAF_REACH) um of their centre"
}
puts "CLOSE-ECO clock leaves: [llength $moved] drivers moved"

source flow/padding.tcl
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# --- 2. Wires removed, guides --------------------------------------------------------

set trunks [trunk_nets $block $::env(CLOCK_PORTS)]
set trunk_set [dict create]
foreach net $trunks {
  dict set trunk_set $net 1
}
set changed_nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed_nets $net 1
    }
  }
}
set low_before 0
set targets {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
  set low [llength [low_shapes $net]]
  incr low_before $low
  if {$low > 0 || [dict exists $changed_nets $net]} {
    lappend targets $net
  }
}
set target_set [dict create]
foreach net $targets {
  dict set target_set $net 1
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $changed_nets $net] || [dict exists $target_set $net]} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set names {}
foreach net $targets {
  lappend names [$net getName]
}
puts "CLOSE-ECO: $changed cells moved; $low_before trunk shapes below $::env(MIN_TRUNK_LAYER) outside\
      pin access; [llength $targets] trunks routed again: [join $names {, }]; wires of $destroyed nets removed"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/congestion_close_eco.rpt
route_trunk_guides
set twin_of [dict create \
  $::env(MIN_TRUNK_LAYER) [$tech findLayer $::env(MAX_TRUNK_LAYER)] \
  $::env(MAX_TRUNK_LAYER) [$tech findLayer $::env(MIN_TRUNK_LAYER)]]
set twins 0
set corridor {}
set grow [expr {round($::env(CLOSE_CORRIDOR) * $dbu)}]
foreach net $targets {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {[dict exists $twin_of $layer]} {
      set twin [dict get $twin_of $layer]
      set box [$guide getBox]
      odb::dbGuide_create $net $twin $twin $box 0
      incr twins
      lappend corridor [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                             [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
}
puts "CLOSE-ECO trunks: $twins guides of the targets added on the other trunk layer"

# --- 3. Clock nets held as FIXED wiring ----------------------------------------------

proc shape_list {wire} {
  set out {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      lappend out [list [$shape isVia] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $out]
}

# The held net's wire is detached and a copy takes its place: a path of one
# point of type FIXED, then the wire's own paths appended.
set held [dict create]
proc hold_fixed {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point ""
  while {$point eq ""} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      error "CLOSE-ECO: the wire of [$net getName] has no point"
    }
    if {$op == $::odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
    } elseif {$op == $::odb::dbWireDecoder_POINT && $layer ne ""} {
      set point [$decoder getPoint]
    }
  }
  set shapes [shape_list $wire]
  $wire detach
  set copy [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $copy
  $encoder newPath $layer FIXED
  $encoder addPoint {*}$point
  $encoder end
  $copy append $wire
  if {[shape_list $copy] ne $shapes} {
    error "CLOSE-ECO: the FIXED copy of [$net getName] differs from its wire"
  }
  dict set ::held $net [list $wire $shapes]
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  hold_fixed $net
}
puts "CLOSE-ECO: [dict size $held] clock nets held as FIXED wiring"

# --- 4. The step layer blocked along the targets --------------------------------------
#
# The blockages are strips of a wire's width on the step layer's tracks.
# Wide blockages kept clear of every shape by the spacing table's 0.072 um
# (run 25, first form of this stage) left free the tracks between two
# routed wires a pitch away on each side, and two targets took their M5
# jogs there again. A strip is a narrow shape, kept 0.024 um from a wire on
# the next track like any wire, so every free track is blocked; it ends
# CLOSE_END_GAP um before a shape on its own track, and CLOSE_WIDE_GAP um
# from a wider shape or one off the tracks.

set step_name [$step_layer getName]
set end_gap  [expr {round($::env(CLOSE_END_GAP) * $dbu)}]
set wide_gap [expr {round($::env(CLOSE_WIDE_GAP) * $dbu)}]
set wire_width [$step_layer getWidth]
set half [expr {$wire_width / 2}]
set bin  [expr {5 * $dbu}]
set cutters [dict create]
proc add_cutter {box} {
  lassign $box x1 y1 x2 y2
  for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
    for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
      dict lappend ::cutters "$bx $by" $box
    }
  }
}
set grid [$block findTrackGrid $step_layer]
set tracks [lsort -integer -unique [$grid getGridX]]
set on_track [dict create]
foreach x $tracks {
  dict set on_track $x 1
}
set shapes_seen 0
foreach net [$block getNets] {
  if {[dict exists $target_set $net]} {
    continue
  }
  set shapes [expr {[$net isSpecial] ? [special_shapes $net] : [wire_shapes $net]}]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ne $step_name} {
      continue
    }
    incr shapes_seen
    set centre [expr {($x1 + $x2) / 2}]
    if {$x2 - $x1 <= $wire_width && [dict exists $on_track $centre]} {
      add_cutter [list $x1 [expr {$y1 - $end_gap}] $x2 [expr {$y2 + $end_gap}]]
    } else {
      add_cutter [list [expr {$x1 - $wide_gap}] [expr {$y1 - $wide_gap}] [expr {$x2 + $wide_gap}] [expr {$y2 + $wide_gap}]]
    }
  }
}
set windows 0
foreach net $targets {
  foreach window [pin_windows $net] {
    add_cutter $window
    incr windows
  }
}
set strips {}
set near [dict create]
foreach box $corridor {
  lassign $box x1 y1 x2 y2
  set first [lsearch -integer -bisect $tracks [expr {$x1 + $half}]]
  if {$first < 0 || [lindex $tracks $first] < $x1 + $half} {
    incr first
  }
  for {set i $first} {$i < [llength $tracks] && [lindex $tracks $i] + $half <= $x2} {incr i} {
    set x [lindex $tracks $i]
    lappend strips [list [expr {$x - $half}] $y1 [expr {$x + $half}] $y2]
  }
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {[dict exists $cutters "$bx $by"]} {
        foreach cutter [dict get $cutters "$bx $by"] {
          dict set near $cutter 1
        }
      }
    }
  }
}
set blockages {}
foreach part [region_minus $strips [dict keys $near]] {
  lassign $part x1 y1 x2 y2
  if {$x2 - $x1 == $wire_width} {
    lappend blockages [odb::dbObstruction_create $block $step_layer {*}$part]
  }
}
puts "CLOSE-ECO: [llength $blockages] strips on the $step_name tracks along [llength $corridor] guides\
      of the targets, outside $windows windows of pin access and clear of $shapes_seen shapes on $step_name"

# --- 5. Route, release, write ---------------------------------------------------------

set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc      $build/reports/close_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1
set violations 0
if {[file exists $build/reports/close_eco_drc.rpt]} {
  set report [open $build/reports/close_eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

set moved_held 0
dict for {net kept} $held {
  lassign $kept wire shapes
  set now [$net getWire]
  if {$now eq "NULL" || [shape_list $now] ne $shapes} {
    incr moved_held
    puts "CLOSE-ECO: held net [$net getName] changed in the detailed route"
  }
  if {$now ne "NULL"} {
    odb::dbWire_destroy $now
  }
  $wire attach $net
}
if {$moved_held > 0} {
  error "CLOSE-ECO: $moved_held held clock nets changed in the detailed route"
}

set stream [open $build/reports/close_eco_low.txt w]
set low_after 0
foreach net $trunks {
  foreach shape [low_shapes $net] {
    puts $stream "[$net getName] $shape"
    incr low_after
  }
}
close $stream
puts "CLOSE-ECO end: $violations detailed route violations; $low_after trunk shapes below\
      $::env(MIN_TRUNK_LAYER) outside pin access (before $low_before); [dict size $held] held nets unchanged"
write_db $build/5_route_unswapped.odb
