# ---------------------------------------------------------------------------
# eco_trunks.tcl : failing clock trunks routed again on M6 and M7, on the
#                  repair ECO's routed database
# ---------------------------------------------------------------------------
#
# After the repair ECO, a few clock trunks still leave M6 and M7 (run 20:
# 260 shapes on 64 of 372 trunk nets). Two kinds remain:
#   - an M6 trunk changes track through a short M5 jog, often where a
#     signal net changes track the other way across the same reserved track
#     (run 20, apb_clk at x 90.9 um: the trunk and net628 swap tracks 71.31
#     and 71.50 um, each through M5);
#   - pin access runs along M2, M3 or M4 for more than PIN_ACCESS_REACH um.
# Routing the failing trunks alone, with their neighbours unrouted and the
# other trunks held, brought back 232 of the 260 shapes (run 21, first
# trial): the router takes those paths on its own, not for want of room.
# The stage therefore routes those trunks again with the lower layers
# closed to them outside pin access, one group of trunks at a time, each
# step in an OpenROAD session of its own (TRUNK_ECO_STEP):
#
#   round  (TRUNK_ECO_ROUND = 1, 2, ...; reads TRUNK_ECO_INPUT, writes
#          TRUNK_ECO_OUTPUT)
#     1. the trunk nets with a shape below MIN_TRUNK_LAYER outside pin
#        access are found as the rules report finds them;
#     2. a group of them is chosen whose windows of pin access overlap no
#        other window of the group (run 21: with every failing trunk routed
#        at once, a trunk ran below M6 inside the open window of another,
#        such as delaynet_26_clk along the windows of delaynet_25_clk);
#     3. every signal net with a shape within TRUNK_ECO_REACH um of the
#        group's shapes loses its wire and is left for the fill step; every
#        other routed net is held as fixed special wiring;
#     4. the group gets guides on M6 and M7 alone, doubled on the other
#        trunk layer (flow/trunk_guides.tcl), and is routed with M1 to M5
#        blocked outside its windows;
#     5. the signal nets named in the route's violations lose their wires
#        too; every net is released and the database written.
#     The file TRUNK_ECO_OUTPUT.left then holds the number of trunk shapes
#     below MIN_TRUNK_LAYER outside pin access that remain on the block.
#   fill   (reads TRUNK_ECO_INPUT)
#     every trunk is held; the signal nets get guides from a global route
#     of the block, and those without a wire are routed around the routed
#     block; the routed database is written before any extraction,
#     and flow/eco_swaps.tcl then extracts, picks flavour swaps and
#     applies them.
#
# Run 22 (run record "Trunk ECO trials", sections 4 and 5): nine rounds left
# no trunk shape below M6 outside pin access and the fill step routed with
# no violation, but sign-off found 180 spacing violations between trunks
# and signal nets, where one side had been held as special wiring, which
# the router does not check against these rules; and the fill step had
# routed some signal nets and clock leaves longer (slew and clock-pin slew
# over their limits). The stage is not on the sign-off path.
#
# Each step runs in a session of its own because in run 21 every detailed
# route after the first in one session, on guides created or given back
# after the first, stopped with DRT-0218 ("guide is not connected to
# design") on about 1,000 nets, while the first route of each session ran.

set build $::env(BUILD)
set step  $::env(TRUNK_ECO_STEP)

read_db $::env(TRUNK_ECO_INPUT)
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

# --- Shapes --------------------------------------------------------------------

# Shapes of a net's wire as {layer xmin ymin xmax ymax via x y}: via is the
# via master for a via (each of its boxes listed with the same via), and
# empty for a wire segment.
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
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set center [$shape getViaXY]
        if {[llength $center] == 2} {
          lassign $center x y
        }
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $via $x $y]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {} 0 0]
      }
    }
  }
  return $shapes
}

# Layers of the trunk: routing layers MIN_TRUNK_LAYER to MAX_TRUNK_LAYER and
# the cuts between them
set lowest  [[$tech findLayer $::env(MIN_TRUNK_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_TRUNK_LAYER)] getRoutingLevel]
set trunk_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    set level_low  [[$layer getLowerLayer] getRoutingLevel]
    set level_high [[$layer getUpperLayer] getRoutingLevel]
  } else {
    set level_low  [$layer getRoutingLevel]
    set level_high $level_low
  }
  if {$level_low >= $lowest && $level_high <= $highest} {
    lappend trunk_layers [$layer getName]
  }
}

# Shapes of a trunk net below the trunk layers that do not lie wholly within
# PIN_ACCESS_REACH of one of its pins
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
      lappend low [lrange $shape 0 4]
    }
  }
  return $low
}

proc count_low {nets} {
  set count 0
  foreach net $nets {
    incr count [llength [low_shapes $net]]
  }
  return $count
}

# --- Held wiring ------------------------------------------------------------------

# A held net gets a fixed special copy of its wire, which the detailed router
# reads as an obstacle of the net and never moves, and is marked special.
# The router removes the wire of a special net when it writes its result
# (seen here: pass 1 took the wires of all 308 held trunks), so the wire
# itself is detached from the net while it is held and attached again when
# the net is released.
set detached [dict create]
proc hold_net {net} {
  set shapes [wire_shapes $net]
  set swire [odb::dbSWire_create $net FIXED]
  set placed [dict create]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2 via x y
    if {$via eq ""} {
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
    } elseif {![dict exists $placed "$via $x $y"]} {
      # each via once, at its centre
      dict set placed "$via $x $y" 1
      odb::dbSBox_create $swire $via $x $y NONE
    }
  }
  set wire [$net getWire]
  $wire detach
  dict set ::detached $net $wire
  $net setSpecial
}

proc release_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  [dict get $::detached $net] attach $net
  dict unset ::detached $net
}

# The detailed router stops on the guides of a special net, whose pins it
# does not access (DRT-0218). A special net's guides are kept aside and
# given back when it is released.
set stashed [dict create]
proc stash_guides {net} {
  set kept {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set ::stashed $net $kept
  $net clearGuides
}

# A new guide goes to the head of the net's list, and the detailed router
# reads the list in order (given back in the order read, 1,002 nets failed
# with DRT-0218), so the guides are created last to first.
proc restore_guides {net} {
  foreach kept [lreverse [dict get $::stashed $net]] {
    lassign $kept layer via_layer x1 y1 x2 y2 congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
  dict unset ::stashed $net
}


# The flavour swaps of the repair ECO left their cells without pin access
# while the rest keep the router's earlier access points, and the detailed
# router then stops while it writes its access points back (a segmentation
# fault in dbITerm::setAccessPoint, seen on this database). Pin access is
# cleared for every cell before each round's route, so that the router
# computes it anew and writes it for every cell; the fill step then keeps it.
proc reset_pin_access {} {
  set top -1
  foreach inst [[ord::get_db_block] getInsts] {
    set top [expr {max($top, [$inst getPinAccessIdx])}]
    $inst setPinAccessIdx -1
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      for {set index 0} {$index <= $top} {incr index} {
        $master clearPinAccess $index
      }
    }
  }
}

proc route_pass {label reset} {
  set report $::build/reports/trunk_eco_drc_$label.rpt
  if {$reset} {
    reset_pin_access
  }
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route \
    -output_drc      $report \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1
  set violations 0
  if {[file exists $report]} {
    set stream [open $report]
    set violations [llength [regexp -all -inline -line {^violation type} [read $stream]]]
    close $stream
  }
  puts "TRUNK-ECO $label detailed route violations: $violations"
  return $violations
}

proc wire_count {nets} {
  set count 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# --- Lower layers blocked outside pin access --------------------------------------

# Windows of pin access: every pin of a failing trunk grown by
# PIN_ACCESS_REACH, as the rules report reads pin access, but never so far
# that two windows of one net overlap. With overlapping windows the router
# joined nearby pins below M6 inside their union (run 21, second trial: 89
# shapes, such as 1.9 um of M3 between two pins of clknet_0_apb_clk), which
# lies within no single window. Each window is therefore grown by at most
# half the gap to the nearest other pin of its net, less TRUNK_ECO_GAP um,
# and by at least TRUNK_ECO_STACK um, the room of a via stack; two pins so
# close that their windows still overlap lie within one report window of
# each other.
proc pin_windows {nets} {
  set reach [expr {round($::env(PIN_ACCESS_REACH) * $::dbu)}]
  set gap   [expr {round($::env(TRUNK_ECO_GAP) * $::dbu)}]
  set stack [expr {round($::env(TRUNK_ECO_STACK) * $::dbu)}]
  set windows {}
  foreach net $nets {
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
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
  }
  return $windows
}

# Rectangles that cover the die outside the windows, slab by slab in y
proc outside_windows {windows} {
  set die [[ord::get_db_block] getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    lappend edges [expr {max($y1, [$die yMin])}] [expr {min($y2, [$die yMax])}]
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set ya [lindex $edges $i]
    set yb [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {$y1 < $yb && $y2 > $ya} {
        lappend spans [list $x1 $x2]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend boxes [list $x $ya $x1 $yb]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} {
      lappend boxes [list $x $ya [$die xMax] $yb]
    }
  }
  return $boxes
}

# Nets named in a report of routing violations
proc violation_nets {report} {
  set names {}
  if {[file exists $report]} {
    set stream [open $report]
    foreach {all name} [regexp -all -inline {net:(\S+)} [read $stream]] {
      lappend names $name
    }
    close $stream
  }
  return [lsort -unique $names]
}


# --- Trunks and nets ----------------------------------------------------------------

set trunks [trunk_nets $block $::env(CLOCK_PORTS)]
set trunk_set [dict create]
foreach net $trunks {
  dict set trunk_set $net 1
}

# A net that the detailed router routes: a signal or clock net, not special,
# with two pins or more
proc routable {net} {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}

# Trunk shapes below MIN_TRUNK_LAYER outside pin access, one line each
proc write_low {nets file} {
  set stream [open $file w]
  set count 0
  foreach net $nets {
    foreach shape [low_shapes $net] {
      puts $stream "[$net getName] $shape"
      incr count
    }
  }
  close $stream
  return $count
}

proc boxes_meet {a b margin} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  return [expr {$x1 < $u2 + $margin && $u1 < $x2 + $margin && $y1 < $v2 + $margin && $v1 < $y2 + $margin}]
}

# --- Step: round ----------------------------------------------------------------------

if {$step eq "round"} {
  set round  $::env(TRUNK_ECO_ROUND)
  set output $::env(TRUNK_ECO_OUTPUT)

  # 1. Failing trunks, most shapes first (names break ties: lsort is stable)
  set failing {}
  set low_before 0
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunks] {
    set low [low_shapes $net]
    if {[llength $low] > 0} {
      lappend failing [list $net [llength $low] $low]
      incr low_before [llength $low]
    }
  }
  set failing [lsort -decreasing -integer -index 1 $failing]
  puts "TRUNK-ECO round $round start: [llength $trunks] trunk nets, $low_before shapes below\
        $::env(MIN_TRUNK_LAYER) outside pin access on [llength $failing] nets"
  if {[llength $failing] == 0} {
    set stream [open $output.left w]
    puts $stream 0
    close $stream
    write_db $output
    exit
  }

  # 2. The group: windows of pin access that meet no other window of the
  #    group, within TRUNK_ECO_GAP um
  set gap [expr {round($::env(TRUNK_ECO_GAP) * $dbu)}]
  set group {}
  set group_windows {}
  set sites {}
  foreach item $failing {
    lassign $item net count low
    set windows [pin_windows [list $net]]
    set clash 0
    foreach window $windows {
      foreach other $group_windows {
        if {[boxes_meet $window $other $gap]} {
          set clash 1
          break
        }
      }
      if {$clash} {
        break
      }
    }
    if {!$clash} {
      lappend group $net
      lappend group_windows {*}$windows
      lappend sites {*}$low
    }
  }
  set group_set [dict create]
  set names {}
  foreach net $group {
    dict set group_set $net 1
    lappend names [$net getName]
  }
  puts "TRUNK-ECO round $round group: [llength $group] of [llength $failing] failing trunks: [join $names {, }]"

  # 3. Neighbours: routed signal nets within TRUNK_ECO_REACH um of the
  #    group's shapes, sites binned on a coarse grid for the search
  set grow [expr {round($::env(TRUNK_ECO_REACH) * $dbu)}]
  set bin  [expr {5 * $dbu}]
  set bins [dict create]
  foreach site $sites {
    lassign $site layer x1 y1 x2 y2
    set box [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
        dict lappend bins "$bx $by" $box
      }
    }
  }
  proc near_site {x1 y1 x2 y2} {
    for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
      for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
        if {![dict exists $::bins "$bx $by"]} {
          continue
        }
        foreach box [dict get $::bins "$bx $by"] {
          if {[boxes_meet [list $x1 $y1 $x2 $y2] $box 0]} {
            return 1
          }
        }
      }
    }
    return 0
  }
  set neighbours {}
  foreach net [$block getNets] {
    if {![routable $net] || [dict exists $trunk_set $net] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $net] {
      if {[near_site {*}[lrange $shape 1 4]]} {
        lappend neighbours $net
        break
      }
    }
  }

  # 4. Guides of the trunks on M6 and M7 alone; the group's doubled on the
  #    other trunk layer
  route_trunk_guides
  set twin_of [dict create \
    $::env(MIN_TRUNK_LAYER) [$tech findLayer $::env(MAX_TRUNK_LAYER)] \
    $::env(MAX_TRUNK_LAYER) [$tech findLayer $::env(MIN_TRUNK_LAYER)]]
  set twins 0
  foreach net $group {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {[dict exists $twin_of $layer]} {
        odb::dbGuide_create $net [dict get $twin_of $layer] [dict get $twin_of $layer] [$guide getBox] 0
        incr twins
      }
    }
    odb::dbWire_destroy [$net getWire]
  }

  # The neighbours lose their wires; they and the nets left unrouted by
  # earlier rounds wait for the fill step, marked special so that the
  # router leaves them; every other routed net is held.
  set waiting {}
  foreach net $neighbours {
    odb::dbWire_destroy [$net getWire]
  }
  foreach net [$block getNets] {
    if {[routable $net] && [$net getWire] eq "NULL" && ![dict exists $group_set $net]} {
      stash_guides $net
      $net setSpecial
      lappend waiting $net
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $group_set $net]} {
      continue
    }
    hold_net $net
    stash_guides $net
    lappend held $net
  }

  set lowest [[$tech findLayer $::env(MIN_TRUNK_LAYER)] getRoutingLevel]
  set blocked_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest} {
      lappend blocked_layers $layer
    }
  }
  set blockages {}
  foreach box [outside_windows $group_windows] {
    foreach layer $blocked_layers {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  puts "TRUNK-ECO round $round: [llength $group] trunks routed ($twins twin guides),\
        [llength $neighbours] neighbours unrouted, [llength $waiting] nets waiting, [llength $held] nets held;\
        [llength $blockages] blockages on [llength $blocked_layers] layers outside\
        [llength $group_windows] windows of pin access"
  set violations [route_pass round$round 1]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  if {[wire_count $group] != [llength $group]} {
    error "TRUNK-ECO round $round left [expr {[llength $group] - [wire_count $group]}] trunks of its group unrouted"
  }
  set low_group [write_low $group $build/reports/trunk_eco_round$round.txt]

  # 5. Signal nets in the route's violations lose their wires for the fill
  #    step; a trunk named there keeps its wire.
  set unrouted 0
  foreach name [violation_nets $build/reports/trunk_eco_drc_round$round.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $trunk_set $net] || ![dict exists $detached $net]} {
      continue
    }
    release_net $net
    restore_guides $net
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  foreach net [dict keys $detached] {
    release_net $net
    restore_guides $net
  }
  foreach net $waiting {
    $net clearSpecial
    restore_guides $net
  }
  set left [count_low $trunks]
  puts "TRUNK-ECO round $round end: group $low_group shapes below $::env(MIN_TRUNK_LAYER) outside pin access,\
        block $left (start $low_before); $violations routing violations, $unrouted signal nets of them\
        left for the fill step"
  set stream [open $output.left w]
  puts $stream $left
  close $stream
  write_db $output
  exit
}

# --- Step: fill --------------------------------------------------------------------------

if {$step ne "fill"} {
  error "TRUNK-ECO unknown step $step"
}
set unrouted {}
set unrouted_set [dict create]
foreach net [$block getNets] {
  if {[routable $net] && [$net getWire] eq "NULL"} {
    lappend unrouted $net
    dict set unrouted_set $net 1
    if {[dict exists $trunk_set $net]} {
      error "TRUNK-ECO fill: trunk [$net getName] has no wire"
    }
  }
}
set low_before [count_low $trunks]

# Every trunk is held, so that the router cannot move it below M6 while it
# repairs the violations of the fill (run 22, first fill trial: 19,846
# violations after its first iteration, from guides of a global route of
# the unrouted nets alone, which saw none of the routed nets). The guides
# come from a global route of every other net, which reads the held trunks
# as obstructions.
foreach net $trunks {
  hold_net $net
  stash_guides $net
}
global_route -allow_congestion -congestion_report_file $build/reports/congestion_trunk_eco_fill.rpt
puts "TRUNK-ECO fill: [llength $unrouted] signal nets routed, $low_before trunk shapes below\
      $::env(MIN_TRUNK_LAYER) outside pin access before"
set violations [route_pass fill 0]
if {[wire_count $unrouted] != [llength $unrouted]} {
  error "TRUNK-ECO fill left [expr {[llength $unrouted] - [wire_count $unrouted]}] nets unrouted"
}
foreach net $trunks {
  release_net $net
  restore_guides $net
}
set low_after [write_low $trunks $build/reports/trunk_eco_fill.txt]
puts "TRUNK-ECO end: $low_after trunk shapes below $::env(MIN_TRUNK_LAYER) outside pin access\
      (before the fill step $low_before), detailed route violations $violations"
write_db $build/5_route_unswapped.odb
