# ---------------------------------------------------------------------------
# eco_swaps.tcl : flavour swaps of the timing ECO, picked on an extraction
#                 and applied to the routed database
# ---------------------------------------------------------------------------
#
# SWAP_STEP=pick: extract the routed database, swap L cells to SL on paths
# short of ECO_SWAP_MARGIN (taking back swaps that break hold) and write
# the swaps as a list. The extraction drops the router's patch shapes from
# the database in memory, so nothing is written but the list.
# SWAP_STEP=apply: read the routed database afresh, apply the list and write
# the database that the router-rule ECO (flow/eco_drc.tcl) reads. A swap keeps the footprint and
# the pins, so the routing and the extraction stay exact.

set build $::env(BUILD)
source flow/corners.tcl
read_db $build/5_route_unswapped.odb
set block [ord::get_db_block]

if {$::env(SWAP_STEP) eq "apply"} {
  set stream [open $build/swaps.txt]
  set count 0
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "ECO swaps: $name or $master_name not found"
    }
    $inst swapMaster $master
    incr count
  }
  close $stream
  puts "ECO swaps applied: $count"
  write_db $build/5_route_swapped.odb
  exit
}

set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $build/unswapped.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/unswapped.spef
}
source $::env(PLATFORM)/setRC.tcl

proc report_state {label} {
  puts "ECO $label: worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
        worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  report_tns
}
report_state "after routing"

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

set margin [expr {$::env(ECO_SWAP_MARGIN)}]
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
  puts "ECO round $round: [dict size $candidates] L cells on paths below $margin ps"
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
  puts "ECO swaps taken back for hold: [expr {[llength $swapped] - [llength $kept]}]"
  set swapped $kept
}
puts "ECO flavour swaps: [llength $swapped]"
report_state "end"
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast typical} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
set stream [open $build/swaps.txt w]
foreach entry $swapped {
  set inst [lindex $entry 0]
  puts $stream [list [$inst getName] [[$inst getMaster] getName]]
}
close $stream
