# ---------------------------------------------------------------------------
# place.tcl : repair, legalization and setup repair of mre
# ---------------------------------------------------------------------------

set build   $::env(BUILD)
set reports $build/reports
source flow/views.tcl
read_db $build/3_1_gpl.odb
read_constraints $::env(SDC_FUNC)
source $::env(PLATFORM)/setRC.tcl
set dont_use_cells [get_lib_cells $dont_use_patterns]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
file mkdir $reports

# ---------------------------------------------------------------------------
# Electrical repair and legalization
# ---------------------------------------------------------------------------

# repair_design and buffer_ports leave a constant net alone, and the
# functional constraints hold scan_en at 0. The hold is lifted while its
# buffer tree is built. Every input and output port gets a buffer of its own
# beside the pin (clock ports are left to the tree).
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]

source flow/padding.tcl
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------------

# LVT first. SLVT is offered only to the second pass, for what LVT could not
# close.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_timing -setup

source flow/padding.tcl
detailed_placement
check_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Standard cells without taps, fill and decap, and their Vt share
set cells 0
set slvt  0
set area  0.0
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set slvt_share [expr {100.0 * $slvt / $cells}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / double($dbu * $dbu)}]

set stream [open $reports/place_summary.txt w]
puts $stream [format "standard cells    %d" $cells]
puts $stream [format "cell area         %.0f um2" $area]
puts $stream [format "SLVT cells        %d (%.1f%%)" $slvt $slvt_share]
puts $stream [format "utilization       %.1f%% (cells and macros over the core)" [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $stream [format "WNS               %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $stream [format "TNS               %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $stream
puts [exec cat $reports/place_summary.txt]
report_design_area

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_paths.txt

# Walk loop: a list bank's clock through the read-data and address selects
# back to the banks' address and enable pins
set banks u_walker.u_list_bank*.u_macro
report_checks -path_delay max -format full_clock_expanded \
  -from [get_pins $banks/clk] -to [get_pins "$banks/addr_in* $banks/ce_in"] > $reports/walk_loop.txt

if {$slvt_share > $::env(SLVT_LIMIT)} {
  error "FLOW-ERROR SLVT cells are [format %.1f $slvt_share]% of standard cells, above $::env(SLVT_LIMIT)%"
}

# ---------------------------------------------------------------------------
# Checkpoint and picture
# ---------------------------------------------------------------------------

global_connect
write_db $build/3_2_place.odb
write_def $build/3_2_place.def

set lefs [list $::env(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $::env(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $::env(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $::env(PLATFORM)/lef/fakeram_256x128.lef \
  $::env(PLATFORM)/lef/fakeram_256x64.lef]
exec klayout -zz -r flow/layout_image.py -rd def_file=$build/3_2_place.def -rd lefs=[join $lefs ,] \
  -rd image=$reports/placed.png
