# ---------------------------------------------------------------------------
# eco_hold.tcl : hold ECO on the ECO's routed and extracted database
# ---------------------------------------------------------------------------
#
# The first ECO (flow/eco.tcl) repairs hold before its detailed route, on
# parasitics where its moved clock leaves have no wire yet. Once routed and
# extracted, hold moved by up to 20 ps at the registers of the split leaves
# (run 15: -10.4 ps at FF on nine endpoints). This stage repairs slew and
# hold on the ECO's own extraction, legalizes the hold buffers with every other cell
# locked, routes only the changed nets, extracts again and takes the
# flavour swaps of the first ECO one step further where setup is short.

set source_build $::env(ECO_SOURCE)
set build        $::env(BUILD)

source flow/corners.tcl
read_db $source_build/6_final.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

proc read_parasitics {spef} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
}
read_parasitics $source_build/6_final.spef

source $::env(PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M6
source flow/hold.tcl

set block [ord::get_db_block]
file mkdir $build/reports

proc report_state {label} {
  puts "HOLD-ECO $label: worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
        worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  report_tns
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

# --- Slew and hold on the extracted parasitics ------------------------------
#
# The first ECO's slew repair left 55 pins over 320 ps at SS once routed
# (run 15): scan enable pins behind the buffers it added, whose new nets had
# no wire when it judged them, and metadata stage-1 inputs at the end of
# long nets from the ports. The repair buffers with the kit's wire model,
# which read these nets about 1.6 times too fast, so it runs here with a
# margin of HOLD_ECO_SLEW_MARGIN (%), scan enable freed as in the first ECO,
# before and after the hold repair.
proc repair_slew {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(HOLD_ECO_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}
repair_slew
repair_hold $::env(HOLD_ECO_MARGIN)
repair_slew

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

# The nets of the new and changed cells lose their wires. Every other net
# keeps its wires.
set changed {}
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] 1
    }
  }
}
proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set destroyed [destroy_wires [dict keys $rerouted]]
puts "HOLD-ECO placement: [llength $changed] cells new or changed; wires of $destroyed nets removed"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/congestion_hold_eco.rpt

# --- Detailed route of the changed nets -------------------------------------
#
# With the other nets' wires in place, the detailed router can find a pin of
# a rerouted net without an access point (DRT-1231; seen in the first ECO on
# a scan enable pin). Every net with a global-route guide on M1 to M3 within
# ECO_ACCESS_REACH of a cell on a rerouted net therefore loses its wires too.
# If the router still stops, the reach is doubled and the route runs again,
# three times at most.
proc cells_of_nets {names} {
  set cells [dict create]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  return [dict values $cells]
}

proc nets_near {cells reach} {
  set windows {}
  foreach cell $cells {
    set box [$cell getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set near {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M1 M2 M3}} {
        continue
      }
      set box [$guide getBox]
      set hit 0
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend near [$net getName]
        break
      }
    }
  }
  return $near
}

set_thread_count $::env(ROUTE_THREADS)
set cells [cells_of_nets [dict keys $rerouted]]
set reach [expr {round($::env(ECO_ACCESS_REACH) * [$block getDbUnitsPerMicron])}]
set routed 0
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set near [nets_near $cells $reach]
  puts "HOLD-ECO route attempt $attempt: [llength $cells] cells on rerouted nets; wires of\
        [destroy_wires $near] nets within [expr {$reach / double([$block getDbUnitsPerMicron])}] um removed"
  if {![catch {
    detailed_route \
      -output_drc      $build/reports/hold_eco_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
      -verbose 1
  } message]} {
    set routed 1
    break
  }
  if {![string match *DRT-1231* $message]} {
    error "HOLD-ECO: detailed route failed: $message"
  }
  set reach [expr {$reach * 2}]
}
if {!$routed} {
  error "HOLD-ECO: detailed route found pins without access point after three attempts"
}

set violations 0
if {[file exists $build/reports/hold_eco_drc.rpt]} {
  set report [open $build/reports/hold_eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
}
puts "HOLD-ECO detailed route violations: $violations"

# --- Extraction and flavour swaps ----------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $build/hold_eco.spef
read_parasitics $build/hold_eco.spef
report_state "after routing"

# Setup: L-to-SL flavour swaps on paths short of the margin, as in the first
# ECO, with a swap taken back where it breaks hold.
proc fast_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} fast]} {
    return ""
  }
  set master [[ord::get_db] findMaster $fast]
  if {$master eq "NULL" || [string match ICG* $name]} {
    return ""
  }

  # Clock tree cells keep their flavour, so that the tree stays as balanced.
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return $master
}

proc point_instance {point} {
  set cell [get_cells -quiet -of_objects [get_property $point pin]]
  if {[llength $cell] == 0} {
    return "NULL"
  }
  return [sta::sta_to_db_inst $cell]
}

set margin [expr {$::env(ECO_SETUP_MARGIN)}]
set hold_before [sta::worst_slack_cmd min]
set swapped {}
for {set round 1} {$round <= 8} {incr round} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    foreach point [get_property $path points] {
      set inst [point_instance $point]
      if {$inst ne "NULL" && [fast_master $inst] ne ""} {
        dict set candidates $inst 1
      }
    }
  }
  puts "HOLD-ECO round $round: [dict size $candidates] L cells on paths below $margin ps"
  if {[dict size $candidates] == 0} {
    break
  }
  foreach inst [dict keys $candidates] {
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster [fast_master $inst]
  }
}

# A faster cell can break hold on a short path through it. Swaps on paths
# that now miss hold are taken back.
set hold_after [sta::worst_slack_cmd min]
if {$hold_after < 0 && $hold_after < $hold_before} {
  set undo [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set inst [point_instance $point]
      if {$inst ne "NULL"} {
        dict set undo $inst 1
      }
    }
  }
  set kept {}
  foreach entry $swapped {
    lassign $entry inst master
    if {[dict exists $undo $inst]} {
      $inst swapMaster $master
    } else {
      lappend kept $entry
    }
  }
  puts "HOLD-ECO swaps taken back for hold: [expr {[llength $swapped] - [llength $kept]}]"
  set swapped $kept
}
puts "HOLD-ECO flavour swaps: [llength $swapped]"
report_state "end"
write_db $build/5_route.odb
