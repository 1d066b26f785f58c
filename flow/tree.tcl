# ---------------------------------------------------------------------------
# tree.tcl : clock tree with leaf rules, repair and legalization
# ---------------------------------------------------------------------------

set build $::env(BUILD)

source flow/corners.tcl
read_db $::env(TREE_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(SDC_FUNC)

source flow/hold.tcl
source flow/clock_rules.tcl
source $::env(PLATFORM)/setRC.tcl
# The trunks run on M6 and M7, so the tree is sized for their resistance and
# not for the kit's blended clock wire.
set_wire_rc -clock -layer M6

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, clocked far
# from the registers. Their clock pins are taken off before the tree is built
# and hung on register leaf nets afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend macro_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# A gate with few registers drives them itself. The tree builder would give
# each such group a root and two leaf buffers of the largest size, and those
# crowd the context area. The limit follows from the clock-pin slew of 60 ps:
# on run 10, ICGx4 gates with 12 registers reached 55 ps at most, and those
# with 16 (the contexts' position fields) 71 ps in the median and up to 100.
set small_gate_master [[ord::get_db] findMaster $::env(CTS_SMALL_GATE)]
set small_gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] - 1 <= $::env(CTS_SMALL_GATE_SINKS)} {
    $inst swapMaster $small_gate_master
    lappend small_gate_nets $net
  }
}
puts "Clock gates driving their registers directly: [llength $small_gate_nets]"
foreach net $small_gate_nets {
  cts::set_skip_clock_nets $net
}

# Clock buffers stay LVT, so that the SLVT share goes to data paths.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt_cells
clock_tree_synthesis \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -buf_list                     $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -dont_use_dummy_load
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)

set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Leaf structure
# ---------------------------------------------------------------------------

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]] \
    && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT"}]
}

# The global router keeps a clock net on M6 and M7 only when none of its loads
# is a register clock pin, so a net that drives both buffers and registers
# would take signal layers above the last buffer level. The tree builder
# leaves a few registers on such nets, and its latency buffers behind the
# small gates leave one register on the gate. Each register moves to the
# net of the nearest buffer below it.
set moved_sinks 0
foreach net [clock_tree_nets $block $::env(CLOCK_PORTS)] {
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_register_clock $iterm]} {
      lappend registers $iterm
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend leaves [list [$iterm getInst] [$output getNet]]
      }
    }
  }
  if {[llength $registers] == 0 || [llength $leaves] == 0} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance ""
    foreach leaf $leaves {
      lassign $leaf buffer leaf_net
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved_sinks
  }
}
puts "Register clock pins moved off upper clock nets: $moved_sinks"

# A gate or latency buffer left with more registers than CTS_GATE_LEAF_SINKS
# has spread sinks whose wire breaks the clock-pin slew limit. Its registers
# are split along their longer extent into groups of at most CTS_LEAF_GROUP,
# each with a leaf buffer at its centre.
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set split_count 0
set leaf_count 0
foreach net [clock_tree_nets $block $::env(CLOCK_PORTS)] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  if {![string match ICG* [[$driver_inst getMaster] getName]] && ![string match delaybuf* [$driver_inst getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_register_clock $iterm]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= $::env(CTS_GATE_LEAF_SINKS)} {
    continue
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set groups [expr {int(ceil([llength $sinks] / double($::env(CTS_LEAF_GROUP))))}]
  set size   [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set buffer [odb::dbInst_create [ord::get_db_block] $leaf_master clkbuf_gate_leaf_$leaf_count]
    set leaf_net [odb::dbNet_create [ord::get_db_block] clknet_gate_leaf_$leaf_count]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    incr leaf_count
  }
  incr split_count
}
global_connect
puts "Gated groups split: $split_count with $leaf_count leaf buffers"
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Leaf reach
# ---------------------------------------------------------------------------

# The registers of a leaf that lie more than CTS_LEAF_REACH um apart form
# groups of their own. The driver keeps the largest group, each other group
# gets a copy of the driver at its centre, and a driver farther than
# CTS_DRIVER_REACH um from its group's centre moves there. On release 1.0
# such leaves (a BUFx16f 42 and 49 um from its five registers, groups 20 to
# 80 um apart) gave 60 to 155 ps of clock-pin slew once routed.
set group_reach  [expr {round($::env(CTS_LEAF_REACH) * $dbu)}]
set driver_reach [expr {round($::env(CTS_DRIVER_REACH) * $dbu)}]
set copies 0
set moved  0
foreach leaf [leaf_nets $block] {
  lassign $leaf net driver sinks macro
  if {$macro} {
    continue
  }
  set groups [term_groups $sinks $group_reach]
  foreach group [lrange $groups 1 end] {
    copy_leaf_driver $driver $group clkleaf_copy_$copies
    incr copies
  }
  set inst [$driver getInst]
  lassign [terms_centre [lindex $groups 0]] cx cy
  lassign [term_centre $driver] dx dy
  if {abs($cx - $dx) + abs($cy - $dy) > $driver_reach} {
    place_centred $inst $cx $cy
    incr moved
  }
}
puts "Leaf reach: $copies driver copies, $moved drivers moved to their registers"
global_connect
estimate_parasitics -placement

# A leaf whose registers span more than CTS_LEAF_SPAN um (half-perimeter of
# their box), or whose worst register clock pin is over CTS_LEAF_SLEW on
# placement estimates at SS, is halved along its longer side, the far half
# driven by a copy of its driver. On release 1.0 the extracted slew of a
# leaf was up to 1.55 times this stage's estimate (99th percentile of 680
# leaves), and the estimate missed the contexts' position leaves, whose
# seven registers spanned 104 to 119 um.
set split_leaves 0
for {set round 1} {$round <= $::env(CTS_LEAF_ROUNDS)} {incr round} {
  set over {}
  foreach leaf [leaf_nets $block] {
    lassign $leaf net driver sinks macro
    if {$macro || [llength $sinks] < 2} {
      continue
    }
    set worst 0.0
    set xs {}
    set ys {}
    foreach sink $sinks {
      set worst [expr {max($worst, [term_slew $sink])}]
      lassign [term_centre $sink] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$worst > $::env(CTS_LEAF_SLEW) || $span > $::env(CTS_LEAF_SPAN)} {
      lappend over [list $driver $sinks]
    }
  }
  puts "Leaf slew round $round: [llength $over] leaves over $::env(CTS_LEAF_SLEW) ps or $::env(CTS_LEAF_SPAN) um"
  if {[llength $over] == 0} {
    break
  }
  foreach item $over {
    lassign $item driver sinks
    lassign [split_terms $sinks] near far
    copy_leaf_driver $driver $far clkleaf_copy_$copies
    incr copies
    place_centred [$driver getInst] {*}[terms_centre $near]
    incr split_leaves
  }
  global_connect
  estimate_parasitics -placement
}
puts "Leaf slew: $split_leaves leaves halved"

# ---------------------------------------------------------------------------
# Clock sinks
# ---------------------------------------------------------------------------

# Register clock pins below a clock net, through buffers and inverters, as
# {net pin} pairs. Clock gates and macros end the search.
proc register_sinks {root} {
  set sinks {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks [list $net [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $sinks
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc percentile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

# Clock gates of one clock, found through buffers from its port
proc clock_gates {port} {
  set gates {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $gates
}

# ---------------------------------------------------------------------------
# Macros onto the register tree
# ---------------------------------------------------------------------------

# Arrivals at the ungated registers of clk set the target for the macros and
# for the gated groups.
set clk_net [[$block findBTerm clk] getNet]
set free_arrivals {}
set leaf_arrival [dict create]
foreach sink [register_sinks $clk_net] {
  lassign $sink net pin
  set arrival [late_arrival $pin]
  lappend free_arrivals $arrival
  if {![dict exists $leaf_arrival $net] || $arrival > [dict get $leaf_arrival $net]} {
    dict set leaf_arrival $net $arrival
  }
}
set target_low    [percentile $free_arrivals 0.10]
set target_median [percentile $free_arrivals 0.50]
set target_high   [percentile $free_arrivals 0.95]
puts [format "Ungated clk registers: %d, arrival p10 %.1f ps, p95 %.1f ps" \
  [llength $free_arrivals] $target_low $target_high]

# Each macro gets a buffer of its own, fed from the input net of a register
# leaf buffer within reach and placed halfway between that leaf buffer and
# the macro clock pin. The macro clock
# pin loads as much as 40 registers, so it would slow a leaf that it joined,
# and a long wire on the leaf's input net would slow every leaf there. Of the
# leaves within reach, the one nearest the middle of the target window is
# taken.
set reach [expr {$::env(CTS_MACRO_REACH) * $dbu}]
set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set target_middle [expr {($target_low + $target_high) / 2.0}]
set macro_count 0
set macro_buffers {}
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_leaf ""
  set best_cost ""
  set near_leaf ""
  set near_distance ""
  dict for {net arrival} $leaf_arrival {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$near_distance eq "" || $distance < $near_distance} {
      set near_leaf $driver
      set near_distance $distance
    }
    set cost [expr {abs($arrival - $target_middle)}]
    if {$distance <= $reach && ($best_cost eq "" || $cost < $best_cost)} {
      set best_leaf $driver
      set best_cost $cost
    }
  }
  if {$best_leaf eq ""} {
    set best_leaf $near_leaf
  }
  set parent [[$best_leaf findITerm A] getNet]
  set macro  [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$macro_count]
  set net    [odb::dbNet_create $block clknet_macro_$macro_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$best_leaf getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $macro]
  incr macro_count
  puts "$macro clock from [$parent getName] beside [$best_leaf getName]"
}
global_connect
estimate_parasitics -placement

# A macro still clocked after the window gets the next larger buffer.
foreach entry $macro_buffers {
  lassign $entry buffer macro
  foreach master $::env(CTS_MACRO_UPSIZE) {
    if {[late_arrival [get_pins $macro/clk]] <= $target_high} {
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $master]
    puts [format "%s clock buffer now %s" $macro $master]
  }
}
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Gated groups
# ---------------------------------------------------------------------------

# The tree builder starts each gated branch early by its estimate of the
# gate's own subtree, and overshoots by up to 45 ps. A group whose middle
# arrives ahead of the ungated registers' median gets a delay buffer in front
# of its gate, one per round.
proc group_middle {gate} {
  set arrivals {}
  foreach sink [register_sinks [[$gate findITerm GCLK] getNet]] {
    lappend arrivals [late_arrival [lindex $sink 1]]
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

set clk_gates [clock_gates clk]

set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set delay_count 0
for {set round 1} {$round <= $::env(CTS_DELAY_ROUNDS)} {incr round} {
  set early_gates {}
  foreach gate $clk_gates {
    set arrivals {}
    foreach sink [register_sinks [[$gate findITerm GCLK] getNet]] {
      lappend arrivals [late_arrival [lindex $sink 1]]
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
    if {$middle < $target_median - $::env(CTS_DELAY_STEP) / 2.0} {
      lappend early_gates $gate
    }
  }
  puts "Delay round $round: [llength $early_gates] gated groups ahead of [format %.1f $target_median] ps"
  if {[llength $early_gates] == 0} {
    break
  }
  foreach gate $early_gates {
    set clock_pin [$gate findITerm CLK]
    set parent    [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_master clkbuf_delay_$delay_count]
    set net    [odb::dbNet_create $block clknet_delay_$delay_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    incr delay_count
  }
  global_connect
  estimate_parasitics -placement
}
puts "Delay buffers ahead of clock gates: $delay_count"

# ---------------------------------------------------------------------------
# List banks
# ---------------------------------------------------------------------------

# The walk loop's budget allows 20 ps between the eight list banks' clocks.
# Banks whose own buffers hang on different leaf nets arrive over 20 ps
# apart. An early bank's buffer is made one size smaller in each round, until
# every bank lies within CTS_BANK_TOLERANCE of the latest. A delay buffer in
# front would add about 28 ps at SS, more than the spread to be closed, and
# the rounds would chase the latest bank.
set bank_sizes $::env(CTS_BANK_SIZES)
set banks {}
foreach entry $macro_buffers {
  lassign $entry buffer macro
  if {[string match *list_bank* $macro]} {
    lappend banks $entry
  }
}
set bank_steps 0
set bank_floor [dict create]
set shrunk {}
for {set round 1} {$round <= [llength $bank_sizes]} {incr round} {
  # Arrivals are read before any swap, since the banks share parent nets.
  set latest 0
  set arrivals {}
  foreach entry $banks {
    set arrival [late_arrival [get_pins [lindex $entry 1]/clk]]
    lappend arrivals $arrival
    set latest [expr {max($latest, $arrival)}]
  }
  set early 0
  foreach entry $banks arrival $arrivals {
    lassign $entry buffer macro
    if {$arrival >= $latest - $::env(CTS_BANK_TOLERANCE)} {
      continue
    }
    set index [lsearch -exact $bank_sizes [[$buffer getMaster] getName]]
    if {$index < 0 || $index == [llength $bank_sizes] - 1} {
      continue
    }
    if {[dict exists $bank_floor $buffer]} {
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $bank_sizes [expr {$index + 1}]]]
    lappend shrunk [list $buffer $macro [lindex $bank_sizes $index]]
    incr early
    incr bank_steps
  }
  puts "Bank round $round: $early list bank buffers made smaller, latest [format %.1f $latest] ps"
  if {$early == 0} {
    break
  }
  estimate_parasitics -placement

  # A smaller buffer that leaves its bank's clock pin over CTS_PIN_SLEW goes
  # back and stays.
  set restored 0
  foreach item $shrunk {
    lassign $item buffer macro previous
    if {[pin_slew [sta::find_pin $macro/clk]] > $::env(CTS_PIN_SLEW)} {
      $buffer swapMaster [[ord::get_db] findMaster $previous]
      dict set bank_floor $buffer 1
      incr restored
    }
  }
  set shrunk {}
  if {$restored > 0} {
    estimate_parasitics -placement
  }
}
foreach entry $banks {
  lassign $entry buffer macro
  puts [format "%s clock %.1f ps from %s" $macro [late_arrival [get_pins $macro/clk]] [[$buffer getMaster] getName]]
}

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------

# Port budgets now count from the propagated register arrivals, so the
# parasitics are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Legalization and repair
# ---------------------------------------------------------------------------

source flow/padding.tcl
detailed_placement
estimate_parasitics -placement

# LVT first. SLVT is offered only to the second pass, for what LVT could not
# close.
set_dont_use $slvt_cells
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

repair_hold $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# A macro clock pin over CTS_PIN_SLEW gets the next larger buffer. This
# comes after legalization and repair: run 29's u_route_way3 read 62.3 ps
# at the end of the stage behind a BUFx8 that was within the budget when the
# macros were hung on the tree.
set upsized 0
set sizes [lmap name $::env(CTS_MACRO_UPSIZE) {[ord::get_db] findMaster $name}]
foreach entry $macro_buffers {
  lassign $entry buffer macro
  foreach master $sizes {
    if {[pin_slew [sta::find_pin $macro/clk]] <= $::env(CTS_PIN_SLEW)} {
      break
    }
    if {[$master getWidth] <= [[$buffer getMaster] getWidth]} {
      continue
    }
    $buffer swapMaster $master
    estimate_parasitics -placement
    incr upsized
    puts [format "%s clock buffer now %s for slew" $macro [$master getName]]
  }
}
if {$upsized > 0} {
  detailed_placement
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

file mkdir $build/reports
report_clock_skew                          > $build/reports/cts_skew.txt
report_worst_slack -max                   >> $build/reports/cts_skew.txt
report_worst_slack -min                   >> $build/reports/cts_skew.txt
report_tns                                >> $build/reports/cts_skew.txt
report_cts -out_file $build/reports/cts.txt

# ---------------------------------------------------------------------------
# Clock rules on the tree's estimates
# ---------------------------------------------------------------------------

# Budgets at SS on placement estimates: the limits less the gaps measured
# between this stage's estimates and the extracted figures of release 1.0.
# Register leaves routed on M2 to M5 read up to 1.55 times their estimate
# once extracted, the macro and gate clock pins on short nets up to 1.08.
set worst_slew  0.0
set worst_pin   ""
set worst_other 0.0
set other_pin   ""
set stream [open $build/reports/tree_rules.txt w]
foreach port $::env(CLOCK_PORTS) {
  set arrivals {}
  set bank_arrivals {}
  foreach net [clock_tree_nets $block [list $port]] {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![trunk_is_sink $iterm]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [late_arrival $pin]
      lappend arrivals $arrival
      if {[string match *list_bank* [[$iterm getInst] getName]]} {
        lappend bank_arrivals $arrival
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm getIoType] eq "INPUT" && ([trunk_is_sink $iterm] \
          || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"))} {
        set slew [term_slew $iterm]
        if {[is_register_term $iterm]} {
          if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  [$iterm getName]
          }
        } elseif {$slew > $worst_other} {
          set worst_other $slew
          set other_pin   [$iterm getName]
        }
      }
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts $stream [format "Skew %-8s %5d sinks %7.1f ps (budget %s)" $port [llength $arrivals] $skew $::env(CTS_SKEW_BUDGET)]
  if {$skew > $::env(CTS_SKEW_BUDGET)} {
    lappend tree_misses "$port skew [format %.1f $skew] ps"
  }
  if {[llength $bank_arrivals] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$bank_arrivals] - [tcl::mathfunc::min {*}$bank_arrivals]}]
    # The global-route stage balances the banks and holds them to the budget.
    puts $stream [format "Bank spread %-8s %d banks %7.1f ps (budget %s)" $port [llength $bank_arrivals] $spread $::env(CTS_BANK_BUDGET)]
  }
}
puts $stream [format "Register clock-pin slew %7.1f ps at %s (budget %s)" $worst_slew $worst_pin $::env(CTS_LEAF_SLEW)]
if {$worst_slew > $::env(CTS_LEAF_SLEW)} {
  lappend tree_misses "register clock-pin slew [format %.1f $worst_slew] ps at $worst_pin"
}
puts $stream [format "Macro and gate clock-pin slew %7.1f ps at %s (budget %s)" $worst_other $other_pin $::env(CTS_PIN_SLEW)]
if {$worst_other > $::env(CTS_PIN_SLEW)} {
  lappend tree_misses "clock-pin slew [format %.1f $worst_other] ps at $other_pin"
}
close $stream
puts [exec cat $build/reports/tree_rules.txt]

write_db $build/4_cts.odb
if {[info exists tree_misses]} {
  error "Tree rules missed: [join $tree_misses {; }]"
}
