# ---------------------------------------------------------------------------
# selftest_inputs.tcl : broken copies of the final layout for the checks
# ---------------------------------------------------------------------------

set build    $::env(BUILD)
set selftest $build/selftest
file mkdir $selftest

read_db $build/6_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set root  [[$block findBTerm [lindex $::env(CLOCK_PORTS) 0]] getNet]

# ---------------------------------------------------------------------------
# Rules: one exception to each rule
# ---------------------------------------------------------------------------

if {$::env(SELFTEST_CASE) eq "rules"} {
  # Clock trunk: an M3 strap on the root net, 20 um long and away from its pins
  set driver [[lindex [$root getITerms] 0] getInst]
  lassign [$driver getLocation] x y
  set strap [odb::dbSWire_create $root ROUTED]
  odb::dbSBox_create $strap [$tech findLayer M3] \
    [expr {$x + 5 * $dbu}] $y [expr {$x + 5 * $dbu + 18}] [expr {$y + 20 * $dbu}] STRIPE

  # Reserved track: an M6 wire of a signal net centered on a reserved track
  set die    [$block getDieArea]
  set center [expr {[$die yMin] + round(($::env(RESERVED_OFFSET) + 40 * $::env(RESERVED_PITCH)) * $dbu)}]
  set half   [expr {[[$tech findLayer M6] getWidth] / 2}]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set signal $net
      break
    }
  }
  set wire [odb::dbSWire_create $signal ROUTED]
  odb::dbSBox_create $wire [$tech findLayer M6] \
    [expr {[$die xMin] + 10 * $dbu}] [expr {$center - $half}] \
    [expr {[$die xMin] + 12 * $dbu}] [expr {$center + $half}] STRIPE

  # Padding: a clock gate moved against the cell on its left
  set rows {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match FILLER* $name] && ![string match DECAP* $name] && ![[$inst getMaster] isBlock]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set gate ""
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set nearest ""
    foreach other [dict get $rows [$box yMin]] {
      set edge [[$other getBBox] xMax]
      if {$other ne $inst && $edge <= [$box xMin] && ($nearest eq "" || $edge > $nearest)} {
        set nearest $edge
      }
    }
    if {$nearest ne ""} {
      set gate $inst
      break
    }
  }
  if {$gate eq ""} {
    error "SELFTEST no clock gate with a cell on its left"
  }
  lassign [$gate getLocation] x y
  $gate setLocation [expr {$x - ([$box xMin] - $nearest)}] $y

  write_db $selftest/rules_broken.odb
  puts "Rules faults: M3 strap on [$root getName], M6 wire of [$signal getName] at y [expr {$center / double($dbu)}], [$gate getName] against its left neighbor"
}

# ---------------------------------------------------------------------------
# Skew: one register clocked from the root net
# ---------------------------------------------------------------------------

if {$::env(SELFTEST_CASE) eq "skew"} {
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      break
    }
  }
  $clock_pin disconnect
  $clock_pin connect $root
  write_db $selftest/skew_broken.odb
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $selftest/skew_broken.spef
  puts "Skew fault: [$inst getName]/CLK on [$root getName]"
}
