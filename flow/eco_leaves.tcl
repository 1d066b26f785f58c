# ---------------------------------------------------------------------------
# eco_leaves.tcl : clock-leaf, skew, slew and hold ECO on the routed database
# ---------------------------------------------------------------------------
#
# Changes judged on the routed database's extracted parasitics: a balancing
# delay buffer taken out ahead of a clock gate whose registers are the
# latest, long clock leaves split or their buffers moved to their registers,
# hold repair, and slew repair of the nets over ECO_SLEW_TARGET. The changed
# cells are legalized with every other cell locked, the changed nets are
# routed again globally, the clock trunks get guides on M6 and M7 alone
# (flow/trunk_guides.tcl), and the whole block is routed again in detail.
# The routed database is written before any extraction: extraction drops
# the detailed router's patch shapes from the database (run 15 lost all
# 80,586 of them). flow/eco_swaps.tcl then extracts it, picks the flavour
# swaps and applies them.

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

# The repairs ask for wire resistance where a net has no extracted values.
source $::env(PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M6
source flow/hold.tcl

set block [ord::get_db_block]
file mkdir $build/reports

proc report_state {label} {
  puts "ECO $label: worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
        worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  report_tns
}
report_state "start"

# ---------------------------------------------------------------------------
# Round 1: placement changes
# ---------------------------------------------------------------------------

remove_fillers

# Same routing layers and adjustments as the route stage, so that the nets
# routed again follow its rules: trunk nets on M6 and M7, leaves as signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_TRUNK_LAYER)-$::env(MAX_TRUNK_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Each cell's master, place and orientation before the changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# --- Clock leaves ----------------------------------------------------------
#
# The tree builder left a few leaf nets with their registers in two groups
# 20 to 80 um apart, or with the buffer far from its only group. Routed on
# M2 to M5, such a leaf gives its far registers 60 to 155 ps of clock slew at
# the slow corner (limit 60 ps). A leaf whose worst register clock pin is
# over ECO_CLOCK_SLEW at the slow corner is mended here:
#   - a buffer-driven leaf: its registers are grouped (a register joins a
#     group when it lies within ECO_CLUSTER_REACH of one of its members),
#     the buffer moves to the centre of the largest group, and each other
#     group gets a copy of the buffer at its centre, fed from the same net.
#     The net into the buffers then has no register and routes on the
#     trunk layers.
#   - a gate-driven leaf: the gate takes the next drive strength.
# Leaves with a macro clock pin are left as they are, so that the list
# banks' spread stays as the tree built it.

set slow_scene [sta::find_scene slow]

proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] end]
  set slew 0.0
  foreach transition {rise fall} {
    set slew [expr {max($slew, [$vertex slew_scenes_string $transition $::slow_scene max 0 4])}]
  }
  return $slew
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Single-link groups of the sink terms by their cells' centres (DBU)
proc sink_groups {sinks reach} {
  set groups {}
  foreach sink $sinks {
    lassign [inst_centre [$sink getInst]] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [inst_centre [$member getInst]] mx my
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
    lappend rest [concat $joined [list $sink]]
    set groups $rest
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

proc group_centre {group} {
  set sx 0
  set sy 0
  foreach member $group {
    lassign [inst_centre [$member getInst]] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
}

proc place_at {inst centre} {
  lassign $centre x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set reach [expr {round($::env(ECO_CLUSTER_REACH) * [$block getDbUnitsPerMicron])}]
set leaf_count 0
set copy_count 0
set moved_count 0
set gate_count 0
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[[$iterm getInst] isBlock]} {
        set macro 1
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match *DFF* $master_name] || [string match SDF* $master_name]} {
        lappend sinks $iterm
      }
    }
  }
  if {$driver eq "" || $macro || [llength $sinks] == 0} {
    continue
  }
  set worst 0.0
  foreach sink $sinks {
    set pin [sta::find_pin [$sink getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      error "ECO: no timing pin for [$sink getName]"
    }
    set worst [expr {max($worst, [pin_slew $pin])}]
  }
  if {$worst <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  lappend leaves [list $net $driver $sinks $worst]
}

# --- Skew trim --------------------------------------------------------------
#
# The tree step put delay buffers ahead of clock gates to balance the gated
# branches. Where a gate's registers now arrive later than the clock's
# earliest register by more than ECO_SKEW_TARGET at the slow corner, its
# delay buffer is taken out and the gate fed from the buffer's input net
# (run 14: the gate of context 0's counter, whose twelve registers arrived
# at 328 to 340 ps against 247 ps for the earliest). Registers on leaves
# that the next step mends are left out of the judgement, since their
# lateness comes from their leaf's wire.

# Arrival of the rising edge of clk at a pin at the slow corner, midway
# between early and late (ps), or "" if none
proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
        lappend values [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match SDF* $name] || [string match *DFF* $name]}]
}

# Registers below a clock tree cell
proc tree_registers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[is_register $cell]} {
        lappend found $load
      } elseif {![$cell isBlock]} {
        set found [concat $found [tree_registers $cell]]
      }
    }
  }
  return $found
}

set mended {}
foreach leaf $leaves {
  lassign $leaf net driver
  if {![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    foreach sink [lindex $leaf 2] {
      dict set mended [$sink getName] 1
    }
  }
}
set earliest ""
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set arrival [slow_arrival [sta::find_pin [[$inst findITerm CLK] getName]]]
  if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
    set earliest $arrival
  }
}
if {$earliest eq ""} {
  error "ECO: no clk arrival at any register"
}
set trimmed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_delay_* [$inst getName]]} {
    continue
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set loads {}
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1 || ![string match ICG* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set gate [[lindex $loads 0] getInst]
  set latest ""
  foreach register [tree_registers $gate] {
    if {[dict exists $mended [$register getName]]} {
      continue
    }
    set arrival [slow_arrival [sta::find_pin [$register getName]]]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  if {$latest eq "" || $latest - $earliest <= $::env(ECO_SKEW_TARGET)} {
    continue
  }
  set clock_pin [lindex $loads 0]
  $clock_pin disconnect
  $clock_pin connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr trimmed
  puts "ECO skew trim: [$gate getName] latest register [format %.1f $latest] ps against\
        [format %.1f $earliest] ps, its delay buffer taken out"
}
puts "ECO skew trim: $trimmed delay buffers taken out"

foreach leaf $leaves {
  lassign $leaf net driver sinks worst
  set inst [$driver getInst]
  set master [$inst getMaster]
  incr leaf_count
  if {[string match ICG* [$master getName]]} {
    set index [lsearch $gate_sizes [$master getName]]
    if {$index < 0 || $index == [llength $gate_sizes] - 1} {
      puts "ECO clock leaf [$net getName]: [format %.1f $worst] ps, gate [$master getName] has no larger size"
      continue
    }
    set larger [lindex $gate_sizes [expr {$index + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    incr gate_count
    puts "ECO clock leaf [$net getName]: [format %.1f $worst] ps, gate [$master getName] to $larger"
    continue
  }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
  }
  set groups [sink_groups $sinks $reach]
  place_at $inst [group_centre [lindex $groups 0]]
  incr moved_count
  foreach group [lrange $groups 1 end] {
    incr copy_count
    set copy [odb::dbInst_create $block $master eco_clkbuf_$copy_count]
    set copy_net [odb::dbNet_create $block eco_clknet_$copy_count]
    $copy_net setSigType CLOCK
    place_at $copy [group_centre $group]
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach sink $group {
      $sink disconnect
      $sink connect $copy_net
    }
  }
  puts "ECO clock leaf [$net getName]: [format %.1f $worst] ps, [llength $sinks] registers in\
        [llength $groups] groups, [$inst getName] moved"
}
puts "ECO clock leaves: $leaf_count over $::env(ECO_CLOCK_SLEW) ps; $moved_count buffers moved,\
      $copy_count copies, $gate_count gates resized"

# --- Hold ------------------------------------------------------------------
#
# On the extraction, ahead of the slew repair, whose estimates replace it.
repair_hold $::env(ECO_HOLD_MARGIN)

# --- Slew ------------------------------------------------------------------
#
# The functional constraints hold scan enable at 0, and the repair passes no
# slew through a constant net, so the scan enable tree was never repaired in
# the route stage (its far register pins read 0.5 ns once extracted). It is
# freed for this repair. Only the nets with a load pin over ECO_SLEW_TARGET
# (ps) at the slow corner on the extraction are repaired; every other net is
# held. The repair judges the nets on placement estimates, which the nets
# that it makes need, since they have no wire yet. With the kit's wire
# values, those estimates read the target nets' worst load slew 1.1 to 3.2
# times faster than their extraction (13 nets of run 14, median 2.2), so the
# wire's resistance and capacitance are each scaled by ECO_WIRE_SCALE and the
# repair aims ECO_SLEW_MARGIN (%) under the limit. Run 16 repaired every net
# at a 50% margin on wire-less estimates and put a BUFx2 on 98 fF of
# metadata wire.
unset_case_analysis [get_ports scan_en]
set slew_targets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && $pin ne "" && [pin_slew $pin] > $::env(ECO_SLEW_TARGET)} {
      lappend slew_targets [$net getName]
      break
    }
  }
}
puts "ECO slew: [llength $slew_targets] nets with a load pin over $::env(ECO_SLEW_TARGET) ps: $slew_targets"
# The kit's signal wire values (its setRC.tcl), scaled
set_wire_rc -signal \
  -resistance  [expr {3.23151e-02 * $::env(ECO_WIRE_SCALE)}] \
  -capacitance [expr {1.73323e-01 * $::env(ECO_WIRE_SCALE)}]
estimate_parasitics -placement
set held [get_nets *]
set_dont_touch $held
foreach name $slew_targets {
  unset_dont_touch [get_nets $name]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
unset_dont_touch $held
set_case_analysis 0 [get_ports scan_en]

# --- Legalization ------------------------------------------------------------
#
# Every cell that kept its master and place is locked, so that only the new,
# moved and resized cells are legalized.
source flow/padding.tcl
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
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
# on its guides (the route stage's, and the global router's new ones for the
# changed nets). With the other nets' wires kept, the detailed router found
# no access point on pins next to them (DRT-1231 on a scan enable pin), and
# its first pass took as long as a full route anyway.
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
puts "ECO placement: $changed cells new, moved or resized; wires of $destroyed nets removed"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/congestion_eco.rpt
source flow/trunk_guides.tcl
route_trunk_guides

# ---------------------------------------------------------------------------
# Detailed route of the whole block
# ---------------------------------------------------------------------------

# Checkpoint ahead of detailed routing, for a restart
write_db $build/eco_placed.odb

set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc      $build/reports/eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -verbose 1

set violations 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set report [open $build/reports/eco_drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
}
puts "ECO detailed route violations: $violations"
write_db $build/5_route_unswapped.odb
