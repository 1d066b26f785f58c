# ---------------------------------------------------------------------------
# eco.tcl : Vt-swap timing ECO on the routed database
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

# The repair asks for wire resistance even where every net is annotated.
source $::env(PLATFORM)/setRC.tcl

set block [ord::get_db_block]

file mkdir $build/reports
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

# Only swaps between the L and SL flavours of a cell are made. They keep the
# footprint and the pins, so the routing stands as it is and the extracted
# parasitics stay exact. The first ECO (run 8) also buffered and resized,
# sized its hold buffers on placement estimates, and lost 600 ps of setup.
# repair_timing's own flavour swap stops with a crash in the global router's
# callback on a database without global routes, so the swaps are made here:
# every L cell on a path below the margin becomes SL, a round at a time.
remove_fillers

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

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/5_route.odb
