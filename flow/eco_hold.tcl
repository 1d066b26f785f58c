# ---------------------------------------------------------------------------
# eco_hold.tcl : hold ECO on the ECO's routed and extracted database
# ---------------------------------------------------------------------------
#
# The leaf ECO (flow/eco_leaves.tcl) repairs hold before its detailed route, on
# parasitics where its moved clock leaves have no wire yet. Once routed and
# extracted, hold moved by up to 20 ps at the registers of the split leaves
# (run 15: -10.4 ps at FF on nine endpoints). This stage repairs slew and
# hold on the ECO's own extraction, legalizes the new cells with every
# other cell locked and routes the block again, and writes the routed
# database before any extraction: extraction drops the detailed router's
# patch shapes from the database (run 15 lost all 80,000 of them, and
# sign-off's DRC found 15,902 V1 enclosures short). flow/eco_swaps.tcl then
# extracts, picks the flavour swaps and applies them to that database.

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

# Every signal and clock net loses its wires and is routed again in detail
# on its guides, as in the first ECO: with the other nets' wires kept, the
# detailed router found pins without access point (DRT-1231), and the
# first ECO's database has lost its patch shapes.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "HOLD-ECO placement: $changed cells new, moved or resized; wires of $destroyed nets removed"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/congestion_hold_eco.rpt

# --- Detailed route ----------------------------------------------------------
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc      $build/reports/hold_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1

set violations 0
if {[file exists $build/reports/hold_eco_drc.rpt]} {
  set report [open $build/reports/hold_eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
}
puts "HOLD-ECO detailed route violations: $violations"

write_db $build/5_route_unswapped.odb
