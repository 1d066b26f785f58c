# ---------------------------------------------------------------------------
# eco_timing.tcl : slew, clock-leaf and hold ECO on the routed block
# ---------------------------------------------------------------------------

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

source flow/clock_rules.tcl
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
file mkdir $build/reports

proc report_state {label} {
  puts "ECO $label: worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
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
    puts "ECO slew: [$net getName] has no cell driver, left as it is"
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
    while {[$block findInst eco_slewbuf_$added] ne "NULL"} {
      incr added
    }
    incr buffers
    set buffer [odb::dbInst_create $block $buffer_master eco_slewbuf_$added]
    set buffer_net [odb::dbNet_create $block eco_slewnet_$added]
    if {[llength $group] <= $::env(REPAIR_DRIVER_SIDE_LOADS)} {
      # Halfway between the driver and the group's first load, so that each
      # half of a long wire gets its own driver (run 23: a buffer beside the
      # driver still left 403 ps at the far load).
      lassign [term_centre $driver] cx cy
      lassign [term_centre [lindex $group 0]] lx ly
      set cx [expr {($cx + $lx) / 2}]
      set cy [expr {($cy + $ly) / 2}]
      set side middle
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
    puts "ECO slew: [$net getName] [format %.1f $worst] ps, [llength $group] of [llength $loads]\
          loads behind eco_slewbuf_$added, placed at the $side"
  }
}
puts "ECO slew: [llength $targets] nets over $::env(REPAIR_SLEW) ps, $buffers buffers"
set_case_analysis 0 [get_ports scan_en]
report_state "buffers placed"


# --- Hold buffers on setup paths ------------------------------------------------

# A hold buffer of the earlier stages on a path below ECO_SETUP_MARGIN (ps,
# slow corner) is taken out when the paths through it keep
# REPAIR_HOLD_MARGIN of hold slack without its delay at the fast corner. In
# run 31 an HB4xp67 from the hold repair gave 73 ps at SS on the path from
# route-lookup way 0 to the tunnel's stage_flow[7], which still missed setup
# by 17.9 ps after the flavour swaps, while its own hold slack was 73.1 ps.
# The worst such buffer goes first, and timing is updated after each.
proc buffer_delay_min {name} {
  set in  [get_pins $name/A]
  set out [get_pins $name/Y]
  return [expr {max([get_property $out arrival_min_rise] - [get_property $in arrival_min_rise],
                    [get_property $out arrival_min_fall] - [get_property $in arrival_min_fall])}]
}
set merged_nets {}
while {1} {
  set worst ""
  set worst_setup $::env(ECO_SETUP_MARGIN)
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set setup [get_property [get_pins $name/Y] slack_max]
    if {$setup >= $worst_setup} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
      continue
    }
    set hold [get_property [get_pins $name/Y] slack_min]
    if {$hold - [buffer_delay_min $name] < $::env(REPAIR_HOLD_MARGIN)} {
      continue
    }
    set worst $inst
    set worst_setup $setup
  }
  if {$worst eq ""} {
    break
  }
  set name    [$worst getName]
  set in_net  [[$worst findITerm A] getNet]
  set out_net [[$worst findITerm Y] getNet]
  puts [format "ECO hold buffer %s (%s): setup %.1f ps, hold %.1f ps, %.1f ps of delay at FF; taken out" \
    $name [[$worst getMaster] getName] $worst_setup [get_property [get_pins $name/Y] slack_min] \
    [buffer_delay_min $name]]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $worst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $worst
  odb::dbNet_destroy $out_net
  lappend merged_nets $in_net
}
puts "ECO hold buffers on setup paths: [llength $merged_nets] taken out"
report_state "hold buffers taken out"

# --- Clock leaves ------------------------------------------------------------

# A leaf with a register clock pin over REPAIR_CLOCK_SLEW (ps, slow corner)
# keeps on its driver the largest group of registers, each other group gets
# a copy of the driver at its centre, and a driver farther than
# CTS_DRIVER_REACH um from its group's centre moves there. Registers group
# as in the tree stage, within CTS_LEAF_REACH um.
set leaf_reach   [expr {round($::env(CTS_LEAF_REACH) * $dbu)}]
set driver_reach [expr {round($::env(CTS_DRIVER_REACH) * $dbu)}]
set made  0
set moved 0
foreach leaf [leaf_nets $block] {
  lassign $leaf net driver sinks macro
  if {$macro} {
    continue
  }
  set worst 0.0
  foreach sink $sinks {
    set worst [expr {max($worst, [term_slew $sink])}]
  }
  if {$worst <= $::env(REPAIR_CLOCK_SLEW)} {
    continue
  }
  set groups [term_groups $sinks $leaf_reach]
  foreach group [lrange $groups 1 end] {
    set name eco_clkcopy_$made
    while {[$block findInst $name] ne "NULL"} {
      incr made
      set name eco_clkcopy_$made
    }
    copy_leaf_driver $driver $group $name
    incr made
  }
  lassign [terms_centre [lindex $groups 0]] cx cy
  lassign [term_centre $driver] dx dy
  if {abs($cx - $dx) + abs($cy - $dy) > $driver_reach} {
    place_centred [$driver getInst] $cx $cy
    incr moved
  }
  puts "ECO clock leaf [$net getName]: [format %.1f $worst] ps, [llength $sinks] registers in\
        [llength $groups] groups"
}
puts "ECO clock leaves: $made driver copies, $moved drivers moved"

# --- Macro clock pins ----------------------------------------------------------

# A macro clock pin over REPAIR_CLOCK_SLEW (ps, slow corner) gets its driver
# moved beside the pin, just outside the macro edge that the pin lies on. In
# run 34 way 3's pin read 65.1 ps behind a BUFx12f 25 um away, where the tree
# stage's estimate had read 55 ps: the leaf was routed over M2 to M5 in a
# wire of 1.0 kohm, and a larger driver does not shorten it.
set edge_gap $dbu
set macro_moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_term [$inst findITerm clk]
  set slew [term_slew $pin_term]
  if {$slew <= $::env(REPAIR_CLOCK_SLEW)} {
    continue
  }
  set net [$pin_term getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || $loads != 1} {
    error "ECO macro clock pin [$pin_term getName]: [format %.1f $slew] ps, and its net\
           [$net getName] is not a leaf of its own"
  }
  set pin_box [$pin_term getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$inst getBBox]
  set side [lindex [lsort -integer -index 0 [list \
    [list [expr {$px - [$box xMin]}] left] [list [expr {[$box xMax] - $px}] right] \
    [list [expr {$py - [$box yMin]}] bottom] [list [expr {[$box yMax] - $py}] top]]] 0 1]
  switch $side {
    left   { set px [expr {[$box xMin] - $edge_gap}] }
    right  { set px [expr {[$box xMax] + $edge_gap}] }
    bottom { set py [expr {[$box yMin] - $edge_gap}] }
    top    { set py [expr {[$box yMax] + $edge_gap}] }
  }
  place_centred [$driver getInst] $px $py
  incr macro_moved
  puts "ECO macro clock pin [$pin_term getName]: [format %.1f $slew] ps, driver\
        [[$driver getInst] getName] moved to its $side edge"
}
puts "ECO macro clock pins: $macro_moved drivers moved"
global_connect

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
foreach net $merged_nets {
  dict set changed_nets $net 1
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
puts "ECO placement: $changed cells new, moved or resized; wires of $destroyed nets removed"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/congestion_eco.rpt


# --- Clock nets held ------------------------------------------------------------

# The trunks that lost their wire get guides on M6 and M7 from a global
# route of their own. With every trunk routed so, the routed block left 228
# trunk guides below M6 in a trial on release 1.0's route stage.
set trunks [trunk_nets $block $::env(CLOCK_PORTS)]
set open_trunks [dict create]
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    dict set open_trunks $net 1
  }
}
route_trunk_guides [dict keys $open_trunks]

# Every clock net that keeps its wire is held as FIXED wiring, so that the
# router cannot move a trunk below M6 while it routes the changed nets.
set held_count 0
foreach net [clock_tree_nets $block $::env(CLOCK_PORTS)] {
  if {[$net getWire] ne "NULL"} {
    hold_fixed $net
    incr held_count
  }
}
puts "ECO: $held_count clock nets held as FIXED wiring"

# --- Detailed route ----------------------------------------------------------
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc      $build/reports/eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1

set violations [count_violations $build/reports/eco_drc.rpt]
set changed [release_held]
set low 0
foreach net $trunks {
  incr low [llength [low_shapes $net]]
}
puts "ECO detailed route: $violations violations, [llength $changed] held clock nets changed,\
      $low trunk shapes below $::env(MIN_TRUNK_LAYER) outside pin access"
if {[llength $changed] > 0} {
  error "ECO: [llength $changed] held clock nets changed in the detailed route"
}
write_db $build/5_route_unswapped.odb
