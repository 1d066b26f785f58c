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
# other trunks held, brought back 232 of the 260 shapes (first trial of run
# 21): the router takes those paths on its own, not for want of room.
# This stage routes those trunks again with the lower layers closed to them:
#   1. the trunk nets with a shape below MIN_TRUNK_LAYER outside pin access
#      are found as the rules report finds them; every signal net with a
#      shape within TRUNK_ECO_REACH um of such a shape is a neighbour;
#   2. the trunks get guides on M6 and M7 alone, doubled on the other trunk
#      layer (flow/trunk_guides.tcl); the failing trunks and their
#      neighbours lose their wires;
#   3. pass 1: the neighbours are marked special, so that the detailed
#      router leaves them unrouted; every other routed net is held as fixed
#      special wiring; M1 to M5 are blocked outside the failing trunks'
#      windows of pin access (each pin grown by PIN_ACCESS_REACH, less where
#      two pins of a net are close); the failing trunks are routed, in
#      rounds, each trunk held once it lies within pin access;
#   4. pass 2: the blockages are removed; the signal nets named in pass 1's
#      routing violations join the neighbours; the neighbours get guides
#      from a global route of their own and are routed around the held
#      trunks and other nets;
#   5. every net is released: the special marks and the copies of the
#      wiring are removed, and the wires and guides given back.
# The routed database is written before any extraction; flow/eco_swaps.tcl
# then extracts, picks the flavour swaps and applies them.
#
# Not adopted (run record "Trunk ECO trials", run 21): on run 20's database
# pass 1 left 44 shapes on 20 trunks after its first round and 63 on 19
# after the fourth, and pass 2 stops with DRT-0218 on 1,002 nets, so the
# stage writes no routed database. It is not a step of make signoff.

set source_build $::env(ECO_SOURCE)
set build        $::env(BUILD)

read_db $source_build/6_final.odb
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

# --- Failing trunks and their neighbours ----------------------------------------

set trunks [trunk_nets $block $::env(CLOCK_PORTS)]
set trunk_set [dict create]
foreach net $trunks {
  dict set trunk_set $net 1
}

set failing {}
set sites {}
set low_before 0
foreach net $trunks {
  set low [low_shapes $net]
  if {[llength $low] > 0} {
    lappend failing $net
    incr low_before [llength $low]
    lappend sites {*}$low
  }
}
puts "TRUNK-ECO start: [llength $trunks] trunk nets, $low_before shapes below $::env(MIN_TRUNK_LAYER)\
      outside pin access on [llength $failing] nets"
if {[llength $failing] == 0} {
  puts "TRUNK-ECO nothing to route again"
}

# Sites grown by TRUNK_ECO_REACH, binned on a coarse grid for the search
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
        lassign $box sx1 sy1 sx2 sy2
        if {$x1 <= $sx2 && $x2 >= $sx1 && $y1 <= $sy2 && $y2 >= $sy1} {
          return 1
        }
      }
    }
  }
  return 0
}

set neighbours {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trunk_set $net] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {[near_site $x1 $y1 $x2 $y2]} {
      lappend neighbours $net
      break
    }
  }
}
puts "TRUNK-ECO neighbours: [llength $neighbours] signal nets within $::env(TRUNK_ECO_REACH) um of those shapes"

# --- Guides -------------------------------------------------------------------------

route_trunk_guides
set twin_of [dict create \
  $::env(MIN_TRUNK_LAYER) [$tech findLayer $::env(MAX_TRUNK_LAYER)] \
  $::env(MAX_TRUNK_LAYER) [$tech findLayer $::env(MIN_TRUNK_LAYER)]]
set twins 0
foreach net $failing {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {[dict exists $twin_of $layer]} {
      set twin [dict get $twin_of $layer]
      odb::dbGuide_create $net $twin $twin [$guide getBox] 0
      incr twins
    }
  }
}
puts "TRUNK-ECO guides: $twins guides added on the other trunk layer of the failing trunks"

# The flavour swaps of the repair ECO left their cells without pin access
# while the rest keep the router's earlier access points, and the detailed
# router then stops while it writes its access points back (a segmentation
# fault in dbITerm::setAccessPoint, seen on this database). Pin access is
# cleared for every cell, so that the router computes it anew.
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

proc route_pass {label} {
  set report $::build/reports/trunk_eco_drc_$label.rpt
  reset_pin_access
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

# --- Pass 1: failing trunks, with every other net held -----------------------------
#
# Every other routed net is held, and the routing layers below
# MIN_TRUNK_LAYER are blocked outside the windows of pin access of the
# failing trunks, so that their wiring below M6 can only lie within pin
# access. The blockages cannot tell one net from another, so a trunk can
# still run below M6 inside the window of another failing trunk (run 21,
# third trial: 44 shapes on 20 nets after one round). Pass 1 therefore works
# in rounds: a trunk that comes out within pin access is held, and the
# rest are routed again with only their own windows open, for at most
# TRUNK_ECO_ROUNDS rounds.

set neighbour_set [dict create]
foreach net $neighbours {
  dict set neighbour_set $net 1
  odb::dbWire_destroy [$net getWire]
  stash_guides $net
  $net setSpecial
}
set failing_set [dict create]
foreach net $failing {
  dict set failing_set $net 1
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $failing_set $net]} {
    continue
  }
  hold_net $net
  stash_guides $net
  lappend held $net
}

set blocked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest} {
    lappend blocked_layers $layer
  }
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

set round_nets $failing
set violation_names {}
for {set round 1} {$round <= $::env(TRUNK_ECO_ROUNDS)} {incr round} {
  foreach net $round_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set windows [pin_windows $round_nets]
  set blockages {}
  foreach box [outside_windows $windows] {
    foreach layer $blocked_layers {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  puts "TRUNK-ECO pass 1 round $round: [llength $round_nets] trunks routed, [llength $neighbours] neighbours\
        left unrouted, [llength $held] nets held; [llength $blockages] blockages on [llength $blocked_layers]\
        layers outside [llength $windows] windows of pin access"
  set violations_1 [route_pass trunks_$round]
  lappend violation_names {*}[violation_nets $build/reports/trunk_eco_drc_trunks_$round.rpt]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  if {[wire_count $round_nets] != [llength $round_nets]} {
    error "TRUNK-ECO pass 1 left [expr {[llength $round_nets] - [wire_count $round_nets]}] failing trunks unrouted"
  }
  set stream [open $build/reports/trunk_eco_pass1_round$round.txt w]
  set still {}
  set low_1 0
  foreach net $round_nets {
    set low [low_shapes $net]
    foreach shape $low {
      puts $stream "[$net getName] $shape"
    }
    incr low_1 [llength $low]
    if {[llength $low] > 0} {
      lappend still $net
    } else {
      hold_net $net
      stash_guides $net
    }
  }
  close $stream
  puts "TRUNK-ECO pass 1 round $round: $low_1 shapes below $::env(MIN_TRUNK_LAYER) outside pin access\
        on [llength $still] trunks, $violations_1 routing violations"
  set round_nets $still
  if {[llength $round_nets] == 0} {
    break
  }
}
foreach net $round_nets {
  hold_net $net
  stash_guides $net
}

# --- Pass 2: neighbours around the held trunks ---------------------------------------
#
# The signal nets named in pass 1's routing violations are unrouted too and
# join the neighbours. The neighbours get new guides from a global route
# of their own, since the router checks their old guides against the pin
# access that it computes anew and stops on them (DRT-0218, 1,002 nets in
# the second trial); every other net stays held.

set extra 0
foreach name [lsort -unique $violation_names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $trunk_set $net] || [dict exists $neighbour_set $net]
      || ![dict exists $detached $net]} {
    continue
  }
  release_net $net
  odb::dbWire_destroy [$net getWire]
  dict set stashed $net {}
  dict set neighbour_set $net 1
  lappend neighbours $net
  incr extra
}
foreach net $neighbours {
  if {[$net isSpecial]} {
    $net clearSpecial
  }
  $net clearGuides
}
global_route -allow_congestion
puts "TRUNK-ECO pass 2: [llength $neighbours] nets routed ($extra from routing violations of pass 1)"
set violations_2 [route_pass neighbours]
if {[wire_count $neighbours] != [llength $neighbours]} {
  error "TRUNK-ECO pass 2 left [expr {[llength $neighbours] - [wire_count $neighbours]}] neighbours unrouted"
}

foreach net [dict keys $detached] {
  release_net $net
  restore_guides $net
}
if {[wire_count $trunks] != [llength $trunks]} {
  error "TRUNK-ECO [expr {[llength $trunks] - [wire_count $trunks]}] trunks have no wire after pass 2"
}
set low_after [count_low $trunks]
puts "TRUNK-ECO end: $low_after trunk shapes below $::env(MIN_TRUNK_LAYER) outside pin access (start $low_before),\
      detailed route violations $violations_2"

write_db $build/5_route_unswapped.odb
