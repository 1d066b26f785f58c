# ---------------------------------------------------------------------------
# clock_rules.tcl : clock leaf, trunk and held-wiring procedures
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock nets
# ---------------------------------------------------------------------------

proc is_register_term {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  return [expr {[string match SDF* $name] || [string match *DFF* $name]}]
}

proc trunk_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]}]
}

# Every net of the clock trees, trunks and leaves, from the clock ports
# through buffers, inverters and clock gates
proc clock_tree_nets {block ports} {
  set found {}
  set nets {}
  foreach port $ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [trunk_is_sink $iterm]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Clock nets with a load other than a register or macro clock pin, as the
# rules report finds them
proc trunk_nets {block ports} {
  set trunks {}
  foreach net [clock_tree_nets $block $ports] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![trunk_is_sink $iterm]} {
        lappend trunks $net
        break
      }
    }
  }
  return $trunks
}

# Clock nets that drive register clock pins, with their driver term and
# register terms
proc leaf_nets {block} {
  set leaves {}
  foreach net [clock_tree_nets $block $::env(CLOCK_PORTS)] {
    set driver ""
    set sinks {}
    set macro 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        if {[[$iterm getInst] isBlock]} {
          set macro 1
        } elseif {[is_register_term $iterm]} {
          lappend sinks $iterm
        }
      }
    }
    if {$driver ne "" && [llength $sinks] > 0} {
      lappend leaves [list $net $driver $sinks $macro]
    }
  }
  return $leaves
}

# ---------------------------------------------------------------------------
# Slew and geometry
# ---------------------------------------------------------------------------

proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] end]
  set scene [sta::find_scene slow]
  set slew 0.0
  foreach transition {rise fall} {
    set slew [expr {max($slew, [$vertex slew_scenes_string $transition $scene max 0 4])}]
  }
  return $slew
}

proc term_slew {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin for [$iterm getName]"
  }
  return [pin_slew $pin]
}

proc term_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc terms_centre {terms} {
  set sx 0
  set sy 0
  foreach term $terms {
    lassign [term_centre $term] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $terms]}] [expr {$sy / [llength $terms]}]]
}

# Single-link groups of terms by their cells' centres (DBU), largest first
proc term_groups {terms reach} {
  set groups {}
  foreach term $terms {
    lassign [term_centre $term] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [term_centre $member] mx my
        if {abs($mx - $x) + abs($my - $y) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        set joined [concat $joined $group]
      } else {
        lappend rest $group
      }
    }
    lappend rest [concat $joined [list $term]]
    set groups $rest
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

# Terms split in two halves along the longer side of their bounding box
proc split_terms {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [term_centre $term] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach term $terms {
    lappend keyed [list [lindex [term_centre $term] $axis] $term]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  return [list [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}] \
               [lmap item [lrange $keyed $half end] {lindex $item 1}]]
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A copy of a leaf's driver, a buffer or a clock gate, with its inputs on the
# same nets, drives the given registers from their centre.
proc copy_leaf_driver {driver terms name} {
  set block  [ord::get_db_block]
  set inst   [$driver getInst]
  set master [$inst getMaster]
  set copy   [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      [$copy findITerm [$mterm getName]] connect $net
    } else {
      [$copy findITerm [$mterm getName]] connect [$iterm getNet]
    }
  }
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
  place_centred $copy {*}[terms_centre $terms]
  return $copy
}

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------

proc via_boxes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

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
        lappend shapes {*}[via_boxes $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Layers from MIN_TRUNK_LAYER to MAX_TRUNK_LAYER and the cuts between them
proc trunk_layer_names {} {
  set tech [ord::get_db_tech]
  set lowest  [[$tech findLayer $::env(MIN_TRUNK_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_TRUNK_LAYER)] getRoutingLevel]
  set names {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
      set low  [[$layer getLowerLayer] getRoutingLevel]
      set high [[$layer getUpperLayer] getRoutingLevel]
    } else {
      set low  [$layer getRoutingLevel]
      set high $low
    }
    if {$low >= $lowest && $high <= $highest} {
      lappend names [$layer getName]
    }
  }
  return $names
}

# Shapes of a trunk below the trunk layers that do not lie wholly within
# PIN_ACCESS_REACH um of one of its pins, as the rules report reads them
proc low_shapes {net} {
  set dbu [[ord::get_db_block] getDefUnits]
  set reach [expr {round($::env(PIN_ACCESS_REACH) * $dbu)}]
  set trunk_layers [trunk_layer_names]
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                       [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set low {}
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer in $trunk_layers} {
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

# Windows of pin access: each pin grown by PIN_ACCESS_REACH, but by at most
# half the gap to the nearest other pin of the given nets less
# TRUNK_ECO_GAP, and by at least TRUNK_ECO_STACK um. Where windows overlap,
# the router joins two pins below M6 inside their union, which lies within
# no single window. Returns a dict from net to its windows.
proc pin_windows {nets} {
  set dbu   [[ord::get_db_block] getDefUnits]
  set reach [expr {round($::env(PIN_ACCESS_REACH) * $dbu)}]
  set gap   [expr {round($::env(TRUNK_ECO_GAP) * $dbu)}]
  set stack [expr {round($::env(TRUNK_ECO_STACK) * $dbu)}]
  set bin   [expr {4 * $reach}]
  set pins {}
  set bins [dict create]
  foreach net $nets {
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      set pin [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend pins $pin
      dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $pin
    }
  }
  set windows [dict create]
  foreach pin $pins {
    lassign $pin net x1 y1 x2 y2
    set grow $reach
    set bx [expr {$x1 / $bin}]
    set by [expr {$y1 / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
        if {![dict exists $bins $key]} {
          continue
        }
        foreach other [dict get $bins $key] {
          if {$other eq $pin} {
            continue
          }
          lassign $other other_net u1 v1 u2 v2
          set apart [expr {max(0, $u1 - $x2, $x1 - $u2, $v1 - $y2, $y1 - $v2)}]
          set grow [expr {min($grow, max($stack, ($apart - $gap) / 2))}]
        }
      }
    }
    dict lappend windows $net [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
  }
  return $windows
}

# Rectangles that cover the die outside the windows: slabs in y between the
# windows' edges, each slab's free spans in x, and a span that goes on
# unchanged into the next slab joined with it
proc outside_windows {windows} {
  set die [[ord::get_db_block] getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    lappend edges [expr {max($y1, [$die yMin])}] [expr {min($y2, [$die yMax])}]
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  set open [dict create]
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
    set free {}
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if {$x1 > $x} {
        lappend free "$x $x1"
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < [$die xMax]} {
      lappend free "$x [$die xMax]"
    }
    set going [dict create]
    foreach span $free {
      dict set going $span 1
      if {![dict exists $open $span]} {
        dict set open $span $ya
      }
    }
    dict for {span start} $open {
      if {![dict exists $going $span]} {
        lassign $span x1 x2
        lappend boxes [list $x1 $start $x2 $ya]
        dict unset open $span
      }
    }
  }
  dict for {span start} $open {
    lassign $span x1 x2
    lappend boxes [list $x1 $start $x2 [$die yMax]]
  }
  return $boxes
}

# ---------------------------------------------------------------------------
# Guides
# ---------------------------------------------------------------------------

# The global router's clock layer range is not a hard limit: with M6 and M7
# full it puts trunk segments on M4 and M5. The given trunks are routed
# again on their own, every other net marked special and so left out, and
# each of their guides is doubled on the other trunk layer. Returns the
# number of guides below the trunk layers longer than two global-routing
# cells.
proc route_trunk_guides {trunks} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set trunk_set [dict create]
  foreach net $trunks {
    dict set trunk_set $net 1
  }
  set marked {}
  foreach net [$block getNets] {
    if {![dict exists $trunk_set $net] && ![$net isSpecial]} {
      $net setSpecial
      lappend marked $net
    }
  }
  set layers $::env(MIN_TRUNK_LAYER)-$::env(MAX_TRUNK_LAYER)
  set_routing_layers -signal $layers -clock $layers
  global_route -allow_congestion
  foreach net $marked {
    $net clearSpecial
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $layers

  set low_layer  [$tech findLayer $::env(MIN_TRUNK_LAYER)]
  set high_layer [$tech findLayer $::env(MAX_TRUNK_LAYER)]
  set twin_of [dict create [$low_layer getName] $high_layer [$high_layer getName] $low_layer]
  set lowest [$low_layer getRoutingLevel]
  set cell [expr {2 * [$block getGCellTileSize]}]
  set low 0
  set twins 0
  foreach net $trunks {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set name [[$guide getLayer] getName]
      if {[dict exists $twin_of $name]} {
        set twin [dict get $twin_of $name]
        odb::dbGuide_create $net $twin $twin $box 0
        incr twins
      } elseif {[[$guide getLayer] getRoutingLevel] < $lowest && ([$box dx] > $cell || [$box dy] > $cell)} {
        incr low
      }
    }
  }
  puts "Trunk guides: [llength $trunks] trunk nets routed on $layers, $twins guides doubled,\
        $low guides below $::env(MIN_TRUNK_LAYER) longer than two global-routing cells"
  return $low
}

# The detailed router stops on the guides of a special net (DRT-0218), so a
# net left out of a route is marked special with its guides kept aside. A
# new guide goes to the head of the net's list and the router reads the list
# in order, so the guides are given back last to first.
proc set_aside {net} {
  set kept {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set ::aside $net $kept
  $net clearGuides
  $net setSpecial
}

proc bring_back {net} {
  $net clearSpecial
  foreach kept [lreverse [dict get $::aside $net]] {
    lassign $kept layer via_layer x1 y1 x2 y2 congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
  dict unset ::aside $net
}
set ::aside [dict create]

# ---------------------------------------------------------------------------
# Held wiring
# ---------------------------------------------------------------------------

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

# The detailed router takes the type of a net's first path for the whole
# net. A held net's wire is detached and a copy takes its place: a path of
# one point of type FIXED, then the wire's own paths appended. The router
# then keeps the net where it is and checks spacing against it as against
# any routed net, which it does not do against special wiring.
proc hold_fixed {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point ""
  while {$point eq ""} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      error "the wire of [$net getName] has no point"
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
    error "the FIXED copy of [$net getName] differs from its wire"
  }
  dict set ::held $net [list $wire $shapes]
}
set ::held [dict create]

# Every held net gets its own wire back; returns the nets whose wire the
# router changed.
proc release_held {} {
  set changed {}
  dict for {net kept} $::held {
    lassign $kept wire shapes
    set now [$net getWire]
    if {$now eq "NULL" || [shape_list $now] ne $shapes} {
      lappend changed $net
    }
    if {$now ne "NULL"} {
      odb::dbWire_destroy $now
    }
    $wire attach $net
  }
  set ::held [dict create]
  return $changed
}

proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [llength [regexp -all -inline -line {^violation type} [read $stream]]]
  close $stream
  return $count
}
