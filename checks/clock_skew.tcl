# ---------------------------------------------------------------------------
# clock_skew.tcl : clock skew, list bank spread and clock slew
# ---------------------------------------------------------------------------

set build $::env(BUILD)
set mode  $::env(SKEW_MODE)
set database $build/6_final.odb
set spef     $build/6_final.spef
if {[info exists ::env(SKEW_DATABASE)]} {
  set database $::env(SKEW_DATABASE)
  set spef     $::env(SKEW_SPEF)
}
set report_file $build/reports/clock_skew_$mode.txt
if {[info exists ::env(SKEW_REPORT)]} {
  set report_file $::env(SKEW_REPORT)
}
file delete $report_file

source flow/corners.tcl
read_db $database
set sdc $::env(SDC_[string toupper $mode])
set ::clock_tree_built 1
read_sdc $sdc

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# in shift mode the gated registers would drop out of the measurement. The
# case analysis on scan_en is lifted, which leaves the tree's delays as they
# are in both modes.
unset_case_analysis [get_ports scan_en]

foreach corner {slow fast typical} {
  read_spef -corner $corner $spef
}
sta::worst_slack_cmd max

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------

# Clock sinks are CLOCK pins of core cells other than clock gates, and any
# macro pin on a clock net. Every other load passes the clock on.
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# For each clock port: its sinks as {pin gated macro} and every pin of its tree
set sinks {}
set tree_pins {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "SKEW-FAIL no clock port $port in $database"
  }
  set nets [list [list [$bterm getNet] 0]]
  set seen {}
  dict set sinks $port {}
  dict set tree_pins $port {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net gated
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        dict lappend tree_pins $port [get_pins [pin_name $iterm]]
        continue
      }
      dict lappend tree_pins $port [get_pins [pin_name $iterm]]
      set inst [$iterm getInst]
      if {[is_clock_sink $iterm]} {
        dict lappend sinks $port [list [get_pins [pin_name $iterm]] $gated [[$inst getMaster] isBlock]]
        continue
      }
      set through_gate [expr {$gated || [string match ICG* [[$inst getMaster] getName]]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $through_gate]
        }
      }
    }
  }
}

# Parasitics of the tree
# STA times a net that the SPEF does not cover as bare pins and says nothing,
# so a tree driver left out of the SPEF is a failure.
set tree_drivers [dict create {*}[concat {*}[lmap port $::env(CLOCK_PORTS) {list $port 1}]]]
foreach port $::env(CLOCK_PORTS) {
  foreach pin [dict get $tree_pins $port] {
    if {[get_property $pin direction] eq "output"} {
      dict set tree_drivers [get_full_name $pin] 1
    }
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "SKEW-FAIL cannot read report_parasitic_annotation: [string range $annotation 0 200]"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[dict exists $tree_drivers $name]} {
    lappend unannotated $name
  }
}

# Arrival of the clock's rising edge at a pin, midway between early and late,
# as {corner ps}
proc arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner path_clock]} {
          continue
        }
        if {$path_clock eq $clock} {
          dict lappend found $corner [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
  }
  set result {}
  dict for {corner values} $found {
    dict set result $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $result
}

# ---------------------------------------------------------------------------
# Skew and list bank spread
# ---------------------------------------------------------------------------

set failures {}
foreach name $unannotated {
  lappend failures "clock tree driver $name has no parasitics in $spef"
}
foreach port $::env(CLOCK_PORTS) {
  if {[llength [dict get $sinks $port]] == 0} {
    lappend failures "$port: no register or macro clock pin found on its tree"
  }
}

set lines {}
lappend lines [format "%-8s %-8s %7s %7s %7s %9s %9s %7s %6s" \
  Clock Corner Sinks Gated Macros "Min (ps)" "Max (ps)" "Skew" Limit]

# The walk loop passes through all eight list banks in one cycle.
set bank_pattern u_walker.u_list_bank*.u_macro/clk
set bank_count   8
set banks {}

foreach port $::env(CLOCK_PORTS) {
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] eq $port} {
        set clock [get_property $candidate name]
      }
    }
  }
  if {$clock eq ""} {
    lappend failures "$port: no clock defined on the port in [file tail $sdc]"
    continue
  }
  set gated_count 0
  set macro_count 0
  set by_corner {}
  foreach sink [dict get $sinks $port] {
    lassign $sink pin gated macro
    incr gated_count $gated
    incr macro_count $macro
    dict for {corner arrival} [arrivals $pin $clock] {
      dict lappend by_corner $corner $arrival
      if {$macro && [string match $bank_pattern [get_full_name $pin]]} {
        dict lappend banks $corner [list $clock $arrival]
      }
    }
  }
  set sink_count [llength [dict get $sinks $port]]
  foreach corner {slow fast typical} {
    if {![dict exists $by_corner $corner]} {
      lappend failures "$clock $corner: no clock arrival at any sink"
      continue
    }
    set values [dict get $by_corner $corner]
    if {[llength $values] < $sink_count} {
      lappend failures "$clock $corner: [expr {$sink_count - [llength $values]}] sinks without a clock arrival"
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    lappend lines [format "%-8s %-8s %7d %7d %7d %9.1f %9.1f %7.1f %6s" \
      $clock $corner $sink_count $gated_count $macro_count $low $high $skew $::env(SKEW_LIMIT)]
    if {$skew > $::env(SKEW_LIMIT)} {
      lappend failures "$clock $corner: skew [format %.1f $skew] ps over $::env(SKEW_LIMIT) ps"
    }
  }
}

# List bank spread
set bank_lines {}
foreach corner {slow fast typical} {
  set entries [expr {[dict exists $banks $corner] ? [dict get $banks $corner] : {}}]
  if {[llength $entries] != $bank_count} {
    lappend failures "$corner: [llength $entries] of the $bank_count list bank clock pins ($bank_pattern) have a clock arrival"
    continue
  }
  set clocks [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  if {[llength $clocks] != 1} {
    lappend failures "$corner: the list bank clock pins are on more than one clock ($clocks)"
  }
  set values [lmap entry $entries {lindex $entry 1}]
  set low    [tcl::mathfunc::min {*}$values]
  set high   [tcl::mathfunc::max {*}$values]
  set spread [expr {$high - $low}]
  lappend bank_lines [format "%-8s %-8s %7d %9.1f %9.1f %7.1f %6s" \
    [join $clocks ,] $corner [llength $values] $low $high $spread $::env(BANK_SPREAD_LIMIT)]
  if {$spread > $::env(BANK_SPREAD_LIMIT)} {
    lappend failures "$corner: list bank spread [format %.1f $spread] ps over $::env(BANK_SPREAD_LIMIT) ps"
  }
}

# ---------------------------------------------------------------------------
# Clock slew
# ---------------------------------------------------------------------------

# Every tree pin is held to the Liberty default_max_transition of its
# library, tightened by any set_max_transition of the SDC that reaches clock
# paths. Clock pins of registers, macros and clock gates are also held to
# CLOCK_PIN_SLEW.
set sdc_limit ""
set stream [open $sdc]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^\s*set_max_transition\s} $line] || [string match *-data_path* $line]} {
    continue
  }
  set value ""
  foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {$value eq ""} {
    error "SKEW-FAIL cannot read the limit of: $line"
  }
  if {$sdc_limit eq "" || $value < $sdc_limit} {
    set sdc_limit $value
  }
}
close $stream

set library_limits {}
proc library_limit {pin} {
  global library_limits
  set cell [lindex [get_lib_cells -of_objects [get_cells -of_objects $pin]] 0]
  set file [get_property $cell filename]
  if {![dict exists $library_limits $file]} {
    set stream [open $file rb]
    if {[string match *.gz $file]} {
      zlib push gunzip $stream
    }
    set header [read $stream 20000]
    close $stream
    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $header -> unit]
        || ![regexp {default_max_transition\s*:\s*([0-9.]+)} $header -> value]} {
      error "SKEW-FAIL no time unit or default_max_transition in the header of $file"
    }
    set scale [dict get {ps 1.0 ns 1000.0} $unit]
    dict set library_limits $file [expr {$value * $scale}]
  }
  return [dict get $library_limits $file]
}

set clock_pins {}
foreach port $::env(CLOCK_PORTS) {
  foreach sink [dict get $sinks $port] {
    dict set clock_pins [get_full_name [lindex $sink 0]] [expr {[lindex $sink 2] ? "macro" : "register"}]
  }
  foreach pin [dict get $tree_pins $port] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] && [get_property $pin lib_pin_name] eq "CLK"} {
      dict set clock_pins [get_full_name $pin] gate
    }
  }
}

set slew_lines {}
foreach corner {slow fast typical} {
  set scene [sta::find_scene $corner]
  set worst_ratio 0.0
  set worst_text  ""
  set worst_kind  {}
  set pin_count 0
  foreach port $::env(CLOCK_PORTS) {
    foreach pin [dict get $tree_pins $port] {
      incr pin_count
      set name   [get_full_name $pin]
      set vertex [lindex [$pin vertices] end]
      set slew 0.0
      foreach transition {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $transition $scene max 0 4])}]
      }
      set limit  [library_limit $pin]
      set source "Liberty"
      if {$sdc_limit ne "" && $sdc_limit < $limit} {
        set limit  $sdc_limit
        set source "SDC"
      }
      if {[dict exists $clock_pins $name]} {
        set kind [dict get $clock_pins $name]
        if {![dict exists $worst_kind $kind] || $slew > [lindex [dict get $worst_kind $kind] 1]} {
          dict set worst_kind $kind [list $name $slew]
        }
        if {$::env(CLOCK_PIN_SLEW) < $limit} {
          set limit  $::env(CLOCK_PIN_SLEW)
          set source "clock pin"
        }
      }
      if {$slew / $limit > $worst_ratio} {
        set worst_ratio [expr {$slew / $limit}]
        set worst_text [format "%-60s %7.1f %7.1f  %s" $name $slew $limit $source]
      }
      if {$slew > $limit} {
        lappend failures "$corner: slew [format %.1f $slew] ps at $name over the $source limit of $limit ps"
      }
    }
  }
  lappend slew_lines "$corner: $pin_count tree pins, worst against its limit:"
  lappend slew_lines "  $worst_text"
  foreach kind {register macro gate} {
    if {[dict exists $worst_kind $kind]} {
      lassign [dict get $worst_kind $kind] name slew
      lappend slew_lines [format "  %-60s %7.1f %7.1f  worst %s clock pin" $name $slew $::env(CLOCK_PIN_SLEW) $kind]
    }
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream "Clock skew and slew of [$block getName], mode $mode"
puts $stream "Database $database, parasitics $spef"
puts $stream ""
puts $stream "Skew is the spread of the rising edge's arrival over each clock's registers"
puts $stream "and macro clock pins, each arrival midway between early and late."
puts $stream ""
puts $stream [join $lines "\n"]
puts $stream ""
puts $stream "List bank clock pins:"
puts $stream [format "%-8s %-8s %7s %9s %9s %7s %6s" Clock Corner Banks "Min (ps)" "Max (ps)" Spread Limit]
puts $stream [join $bank_lines "\n"]
puts $stream ""
set sdc_text [expr {$sdc_limit eq "" ? "none" : "$sdc_limit ps"}]
puts $stream "Slew limits: Liberty default_max_transition at every pin of the tree, SDC limit $sdc_text,"
puts $stream "and $::env(CLOCK_PIN_SLEW) ps at the clock pins of registers, macros and clock gates."
puts $stream [format "  %-60s %7s %7s  %s" Pin "Slew" Limit Source]
puts $stream [join $slew_lines "\n"]
puts $stream ""
puts $stream "Failures: [llength $failures]"
foreach failure $failures {
  puts $stream "  $failure"
}
close $stream

puts "Clock skew ($mode): [llength $failures] failures ($report_file)"
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 9] {
    puts "SKEW-FAIL $failure"
  }
  exit 1
}
