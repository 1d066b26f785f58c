# ---------------------------------------------------------------------------
# eco_slew.tcl : slew, clock-leaf and hold repair, and a repair of routing
#                violations, on the trunk ECO's routed and extracted database
# ---------------------------------------------------------------------------
#
# The trunk ECO's fill step routes again the signal nets that it took out
# around the trunks, and a few of them come back longer (run 22: 8 pins
# over the 320 ps slew limit at SS, up to 548 ps on a metadata register).
# This stage repairs them as the repair ECO does (flow/eco_repair.tcl),
# from the extraction alone: on each net with a load pin over REPAIR_SLEW
# (ps, slow corner, scan enable freed), the loads are grouped (a load joins
# a group when it lies within REPAIR_REACH um of one of its members), and
# each group with a pin over the limit gets a REPAIR_BUFFER at its centre,
# or beside the driver for at most REPAIR_DRIVER_SIDE_LOADS loads. A clock
# leaf with a register clock pin over REPAIR_CLOCK_SLEW gets copies of its
# driver as in the repair ECO (run 22: 87.7 ps at TT on a context's pointer
# leaf, which the fill step had routed again), and hold is repaired with a
# margin of REPAIR_HOLD_MARGIN ps. The new cells are legalized with every
# other cell locked, the nets whose pins changed are routed again, the
# trunks get guides on M6 and M7 again, and the detailed router also
# repairs the violations that the trunk ECO left against held wiring. The
# routed database is written before any extraction; flow/eco_swaps.tcl then
# extracts, picks the flavour swaps and applies them.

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
file mkdir $build/reports

proc report_state {label} {
  puts "SLEW-ECO $label: worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
        worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}
report_state "start"

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_TRUNK_LAYER)-$::env(MAX_TRUNK_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# --- Slew ------------------------------------------------------------------
set slow_scene [sta::find_scene slow]
proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] end]
  set slew 0.0
  foreach transition {rise fall} {
    set slew [expr {max($slew, [$vertex slew_scenes_string $transition $::slow_scene max 0 4])}]
  }
  return $slew
}

proc term_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Single-link groups of terms by their cells' centres (DBU)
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
  return $groups
}

unset_case_analysis [get_ports scan_en]
set buffer_master [[ord::get_db] findMaster $::env(REPAIR_BUFFER)]
set reach [expr {round($::env(REPAIR_REACH) * [$block getDbUnitsPerMicron])}]
set targets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  set over {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && $pin ne "" && [pin_slew $pin] > $::env(REPAIR_SLEW)} {
      dict set over $iterm [pin_slew $pin]
    }
  }
  if {[dict size $over] > 0} {
    lappend targets [list $net $driver $loads $over]
  }
}
set added 0
set buffers 0
foreach target $targets {
  lassign $target net driver loads over
  if {$driver eq ""} {
    puts "SLEW-ECO slew: [$net getName] has no cell driver, left as it is"
    continue
  }
  foreach group [term_groups $loads $reach] {
    set worst 0.0
    foreach term $group {
      if {[dict exists $over $term]} {
        set worst [expr {max($worst, [dict get $over $term])}]
      }
    }
    if {$worst == 0.0} {
      continue
    }
    incr added
    # A second pass on this stage's output (the touch-up ECO) skips the
    # names that the first pass took.
    while {[$block findInst eco_trunkbuf_$added] ne "NULL"} {
      incr added
    }
    incr buffers
    set buffer [odb::dbInst_create $block $buffer_master eco_trunkbuf_$added]
    set buffer_net [odb::dbNet_create $block eco_trunknet_$added]
    if {[llength $group] <= $::env(REPAIR_DRIVER_SIDE_LOADS)} {
      # The wire sets the slew, not the loads: the buffer goes beside the
      # driver and drives the wire.
      lassign [term_centre $driver] cx cy
      set side driver
      if {$::env(SLEW_ECO_PLACE) eq "middle"} {
        # Halfway between the driver and the group's first load, so that
        # each half of a long wire gets its own driver (run 23: a buffer
        # beside the driver still left 403 ps at the far load).
        lassign [term_centre [lindex $group 0]] lx ly
        set cx [expr {($cx + $lx) / 2}]
        set cy [expr {($cy + $ly) / 2}]
        set side middle
      }
    } else {
      set sx 0
      set sy 0
      foreach term $group {
        lassign [term_centre $term] x y
        incr sx $x
        incr sy $y
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set side loads
    }
    set x [expr {$cx - [$buffer_master getWidth] / 2}]
    set y [expr {$cy - [$buffer_master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach mterm [$buffer_master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        [$buffer findITerm [$mterm getName]] connect $net
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm [$mterm getName]] connect $buffer_net
      }
    }
    foreach term $group {
      $term disconnect
      $term connect $buffer_net
    }
    puts "SLEW-ECO slew: [$net getName] [format %.1f $worst] ps, [llength $group] of [llength $loads]\
          loads behind eco_trunkbuf_$added, placed at the $side"
  }
}
puts "SLEW-ECO slew: [llength $targets] nets over $::env(REPAIR_SLEW) ps, $buffers buffers"
set_case_analysis 0 [get_ports scan_en]
report_state "buffers placed"


# --- Clock leaves ------------------------------------------------------------
#
# A clock leaf with a register clock pin over REPAIR_CLOCK_SLEW (ps, slow
# corner) keeps on its driver the group of registers nearest to it; every
# other group gets a copy of the driver, a clock gate or a buffer, with its
# inputs on the same nets, at the group's centre (run 18: context 0's
# counter gate, an ICGx5, 68 ps at a register 23 um away).
proc is_register_term {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  return [expr {[string match SDF* $name] || [string match *DFF* $name]}]
}
set copies 0
set made 0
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
  set original [$driver getInst]
  lassign [term_centre $driver] dx dy
  set groups [term_groups $sinks $reach]
  set nearest ""
  set distance ""
  foreach group $groups {
    lassign [term_centre [lindex $group 0]] gx gy
    set d [expr {abs($gx - $dx) + abs($gy - $dy)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set nearest $group
    }
  }
  foreach group $groups {
    if {$group eq $nearest} {
      continue
    }
    incr copies
    set master [$original getMaster]
    while {[$block findInst eco_trunkclkcopy_$copies] ne "NULL"} {
      incr copies
    }
    incr made
    set copy [odb::dbInst_create $block $master eco_trunkclkcopy_$copies]
    set copy_net [odb::dbNet_create $block eco_trunkclknet_$copies]
    $copy_net setSigType CLOCK
    set sx 0
    set sy 0
    foreach term $group {
      lassign [term_centre $term] x y
      incr sx $x
      incr sy $y
    }
    $copy setLocation [expr {$sx / [llength $group] - [$master getWidth] / 2}] \
                      [expr {$sy / [llength $group] - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    foreach iterm [$original getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        [$copy findITerm [$mterm getName]] connect $copy_net
      } else {
        [$copy findITerm [$mterm getName]] connect [$iterm getNet]
      }
    }
    foreach term $group {
      $term disconnect
      $term connect $copy_net
    }
    puts "SLEW-ECO clock leaf [$net getName]: [format %.1f $worst] ps, [llength $group] of\
          [llength $sinks] registers behind eco_trunkclkcopy_$copies ([$master getName])"
  }
}
puts "SLEW-ECO clock leaves: $made driver copies"

# --- Hold ------------------------------------------------------------------
# A buffer beside a weak driver speeds the path to its far load (run 22:
# worst hold +3.4 ps before the 27 buffers and -8.1 ps after, on the
# extraction with the new nets estimated), so hold is repaired with a
# margin of REPAIR_HOLD_MARGIN (ps), as in the repair ECO.
source flow/hold.tcl
repair_hold $::env(REPAIR_HOLD_MARGIN)
report_state "hold repaired"

# --- Legalization of the new cells ---------------------------------------------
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

# --- Wires removed ---------------------------------------------------------------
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
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $changed_nets $net]} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "SLEW-ECO placement: $changed cells new, moved or resized; wires of $destroyed nets removed"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/congestion_slew_eco.rpt


# --- Clock trunk guides --------------------------------------------------------
#
# A clock-leaf copy joins the trunk net ahead of its driver, which then loses
# its wire above. Every trunk net gets guides on M6 and M7 alone, doubled on
# the other trunk layer (flow/trunk_guides.tcl), as in the repair ECO, so
# that a trunk that the router takes up again stays on them.
source flow/trunk_guides.tcl
route_trunk_guides
set tech [ord::get_db_tech]
set twin_of [dict create \
  $::env(MIN_TRUNK_LAYER) [$tech findLayer $::env(MAX_TRUNK_LAYER)] \
  $::env(MAX_TRUNK_LAYER) [$tech findLayer $::env(MIN_TRUNK_LAYER)]]
set twins 0
foreach net [trunk_nets $block $::env(CLOCK_PORTS)] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {[dict exists $twin_of $layer]} {
      set twin [dict get $twin_of $layer]
      odb::dbGuide_create $net $twin $twin [$guide getBox] 0
      incr twins
    }
  }
}
puts "SLEW-ECO trunks: $twins guides added on the other trunk layer"

# --- Clock trunks held (SLEW_ECO_HOLD_TRUNKS = 1) ---------------------------------
#
# Every trunk net can be held as a fixed special copy of its wire, with the
# wire detached and its guides kept aside while the router runs, as in the
# trunk ECO (flow/eco_trunks.tcl: the router removes the wires of special
# nets and stops on their guides with DRT-0218). Run 22 showed that the
# router does not keep every spacing rule against held wiring: sign-off of
# the trunk ECO found 180 corner, end-of-line and metal spacing violations
# on M2 to M5 between trunks and signal nets. Held trunks are therefore
# left out (SLEW_ECO_HOLD_TRUNKS = 0): the router repairs those violations,
# and may move a trunk while it does so.
set detached [dict create]
set stashed  [dict create]
proc hold_net {net} {
  set swire [odb::dbSWire_create $net FIXED]
  set placed [dict create]
  set wire [$net getWire]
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
        if {![dict exists $placed "$via $x $y"]} {
          dict set placed "$via $x $y" 1
          odb::dbSBox_create $swire $via $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  dict set ::detached $net $wire
  set kept {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set ::stashed $net $kept
  $net clearGuides
  $net setSpecial
}

# A new guide goes to the head of the net's list, so the guides are created
# last to first.
proc release_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  [dict get $::detached $net] attach $net
  foreach kept [lreverse [dict get $::stashed $net]] {
    lassign $kept layer via_layer x1 y1 x2 y2 congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

set trunks [trunk_nets $block $::env(CLOCK_PORTS)]
set held {}
if {$::env(SLEW_ECO_HOLD_TRUNKS)} {
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
      error "SLEW-ECO trunk [$net getName] has no wire"
    }
    hold_net $net
    lappend held $net
  }
}
puts "SLEW-ECO trunks: [llength $held] of [llength $trunks] trunk nets held"

# --- Detailed route ----------------------------------------------------------
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc      $build/reports/slew_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1

set violations 0
if {[file exists $build/reports/slew_eco_drc.rpt]} {
  set report [open $build/reports/slew_eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
}
puts "SLEW-ECO detailed route violations: $violations"

foreach net $held {
  release_net $net
}
write_db $build/5_route_unswapped.odb
