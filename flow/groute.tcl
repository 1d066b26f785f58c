# ---------------------------------------------------------------------------
# groute.tcl : global route, repair and clock trunk guides
# ---------------------------------------------------------------------------

set build $::env(BUILD)

source flow/corners.tcl
set_thread_count $::env(ROUTE_THREADS)
read_db $::env(ROUTE_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

source flow/hold.tcl
source $::env(PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M6

# ---------------------------------------------------------------------------
# List bank clocks
# ---------------------------------------------------------------------------

# The tree makes an early bank's buffer smaller, but a bank whose pin slew
# needs its larger buffer stays early, and the tree's last slew upsizing can
# make more banks early. Such a bank gets a delay cell ahead of its buffer:
# of CTS_BANK_DELAY_CELLS, the one that brings it nearest the latest bank,
# read on the tree's placement estimates. The stage fails over
# CTS_BANK_BUDGET.
proc bank_arrival {macro} {
  return [get_property [get_pins $macro/clk] arrival_max_rise]
}

estimate_parasitics -placement
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *list_bank* [$inst getName]]} {
    set clock_net [[$inst findITerm clk] getNet]
    lappend banks [list [[$clock_net getFirstOutput] getInst] [$inst getName]]
  }
}
set latest [tcl::mathfunc::max {*}[lmap entry $banks {bank_arrival [lindex $entry 1]}]]
set bank_delays 0
foreach entry $banks {
  lassign $entry buffer macro
  set arrival [bank_arrival $macro]
  if {$arrival >= $latest - $::env(CTS_BANK_TOLERANCE)} {
    continue
  }
  set input  [$buffer findITerm A]
  set parent [$input getNet]
  set delay  [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BANK_DELAY_CELLS) 0]] \
                clkbuf_bank_delay_$bank_delays]
  set net    [odb::dbNet_create $block clknet_bank_delay_$bank_delays]
  $net setSigType CLOCK
  [$delay findITerm A] connect $parent
  [$delay findITerm Y] connect $net
  $input disconnect
  $input connect $net
  $delay setLocation {*}[$buffer getLocation]
  $delay setPlacementStatus PLACED
  global_connect
  set best ""
  set best_gap ""
  foreach name $::env(CTS_BANK_DELAY_CELLS) {
    $delay swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    set gap [expr {abs($latest - [bank_arrival $macro])}]
    puts [format "%s with %s: %.1f ps" $macro $name [bank_arrival $macro]]
    if {$best eq "" || $gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  $delay swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  puts [format "%s clock %.1f ps, was %.1f ps: %s ahead of its buffer" $macro [bank_arrival $macro] $arrival $best]
  incr bank_delays
}
set arrivals [lmap entry $banks {bank_arrival [lindex $entry 1]}]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "Bank spread clk %d banks %.1f ps (budget %s), %d delay cells" \
      [llength $banks] $spread $::env(CTS_BANK_BUDGET) $bank_delays]
if {$spread > $::env(CTS_BANK_BUDGET)} {
  error "List bank spread [format %.1f $spread] ps over $::env(CTS_BANK_BUDGET) ps"
}
if {$bank_delays > 0} {
  source flow/padding.tcl
  detailed_placement
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Clock nets that drive no register or macro clock pin (the trunk from the
# root down to the last buffer level) take only M6 and M7. Leaf nets route
# as signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_TRUNK_LAYER)-$::env(MAX_TRUNK_LAYER)
# Adjustments of 0.2 on M2 and M3, 0.15 on M4 and M5 and none on M6 and M7
# (whose reserved tracks are already left out of the track grid) leave the
# router room at the neck between the tunnel macro and the north edge, where
# the metadata nets cross the logic band. With 0.3, 0.25, 0.25, 0.2 and 0.05
# the clock-tree database still had overflow after 30 iterations and over
# 40 minutes; with these it reached none after 16 iterations (8 minutes).
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The tree builder gives its upper nets a double-spacing rule. With any
# overflow left, the global router then drops that rule a few nets at a time
# and starts its congestion iterations again, which on this block ran for
# over three hours without an end. The rule is taken off before routing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rule taken off $ndr_nets clock nets"

# Over the macro wall only M5 to M7 are free, and every net that crosses it
# east to west takes M6 or a detour through the logic band. The router is
# left to finish with what overflow remains, which the reports below show.
file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose \
  -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS)

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source flow/padding.tcl

# Each repair runs on global-route parasitics outside the incremental mode,
# and only the legalization after it runs inside, so that the nets it moved
# are routed again. repair_timing inside the incremental mode stopped the
# run with GRT-0229 (an edge usage of 65535, a count gone below zero).
proc legalize_routed {name} {
  global build
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/congestion_$name.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

# Slew and setup are repaired with margins for the step from global-route
# estimates to extracted parasitics. On release 1.0's route stage the 200
# worst endpoints lost a median 13.9 ps of setup and at most 57.9 ps once
# extracted, and hold up to 27.7 ps. The 200 worst data pins' slew grew by a
# factor of 1.17 in the median and 1.45 at the 90th percentile.
#
# Scan enable is freed while slew is repaired. Under its case analysis the
# repair left its nets alone, and 42 of release 1.0's 45 slew misses at
# global route were scan enable pins.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
legalize_routed repair_design

# LVT first, SLVT only for what LVT could not close
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 -max_iterations 300 -skip_last_gasp
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100 -max_iterations 300
repair_hold $::env(ROUTE_HOLD_MARGIN)

# Hold buffers on long nets break the slew limit, so slew is repaired again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
legalize_routed repair_timing
report_tns

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so this finds nothing to
# repair. It runs so that a rule added to the LEF is not missed.
check_antennas -report_file $build/reports/antenna_grt.txt

# ---------------------------------------------------------------------------
# Clock trunk guides
# ---------------------------------------------------------------------------

source flow/clock_rules.tcl
set low_guides [route_trunk_guides [trunk_nets [ord::get_db_block] $::env(CLOCK_PORTS)]]
if {$low_guides > 0} {
  error "Trunk guides: $low_guides guides below $::env(MIN_TRUNK_LAYER)"
}

write_db $build/5_1_grt.odb
