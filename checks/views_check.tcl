# ---------------------------------------------------------------------------
# views_check.tcl : layout and port timing that the views must match
# ---------------------------------------------------------------------------

source flow/handoff_load.tcl

set corner $::env(VIEWS_CORNER)
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDefUnits]
set lines  {}

proc microns {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

set die [$block getDieArea]
lappend lines "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend lines "pin [$bterm getName] [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}

# Reserved tracks as the floorplan blocked them: one routing obstruction of a
# wire's width along each track over the whole die
foreach name $::env(RESERVED_LAYERS) {
  set layer [$tech findLayer $name]
  lappend lines "layer $name [string tolower [$layer getDirection]] [microns [$layer getPitch]] [microns [$layer getWidth]]"
}
set track_count 0
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ni $::env(RESERVED_LAYERS)} {
    continue
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  lappend lines "track [$layer getName] [microns $center]"
  incr track_count
}
if {$track_count == 0} {
  error "VIEWS-FAIL no reserved-track obstruction in the database"
}

# ---------------------------------------------------------------------------
# Port timing
# ---------------------------------------------------------------------------

# The func constraints without port delays, port drivers, on-chip variation
# and clock uncertainty, which the model leaves to the top. Each sampled port
# then gets a delay of 0 against its clock, so an input's setup is the period
# less its slack, its hold the negated hold slack, and an output's
# clock-to-output the period less its slack.
set stream [open $::env(SDC_FUNC)]
set constraints [read $stream]
close $stream
regsub -all -line {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s.*$} $constraints "" constraints
file mkdir [file dirname $::env(VIEWS_REFERENCE)]
set copy [file rootname $::env(VIEWS_REFERENCE)].sdc
set stream [open $copy w]
puts -nonewline $stream $constraints
close $stream
read_sdc $copy
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# Sampled ports: the ends of each bus and its handshake
set inputs {
  desc_valid desc_data[0] desc_data[64] desc_data[127]
  copy_ready
  meta_in_valid meta_in_data[0] meta_in_data[255] meta_in_data[511]
  apb_psel apb_penable apb_pwrite apb_paddr[2] apb_paddr[15] apb_pwdata[0] apb_pwdata[31]
  crd_valid crd_port[0] crd_port[4] crd_count[0] crd_count[3]
}
set outputs {
  desc_ready
  copy_valid copy_data[0] copy_data[96] copy_data[174]
  meta_out_valid meta_out_data[0] meta_out_data[255] meta_out_data[511]
  apb_pready apb_pslverr apb_prdata[0] apb_prdata[31]
}

proc port_clock {name} {
  return [expr {[string match apb_* $name] ? "apb_clk" : "clk"}]
}

proc period {clock} {
  return [get_property [get_clocks $clock] period]
}

# Worst path end of a kind whose far end is a register or macro pin, not a port
proc worst_end {kind port delay} {
  set ends [find_timing_paths $kind [get_ports $port] -path_delay $delay -group_path_count 100 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set far [expr {$kind eq "-from" ? [get_property $end endpoint] : [get_property $end startpoint]}]
    if {[string first / [get_full_name $far]] >= 0} {
      return [get_property $end slack]
    }
  }
  error "VIEWS-FAIL no timed path $kind $port at $::corner"
}

# Outputs first, while no input has a delay and so no path runs through
foreach port $outputs {
  set_output_delay 0 -clock [port_clock $port] [get_ports $port]
}

# The model's clock-to-output is read at the same load.
set load 5.0
set_load $load [get_ports $outputs]
foreach port $outputs {
  set clock [port_clock $port]
  set slack [worst_end -to $port max]
  lappend lines [format "output %s %s %s %.3f %.3f" $corner $port $clock [expr {[period $clock] - $slack}] $load]
}

foreach port $inputs {
  set_input_delay 0 -clock [port_clock $port] [get_ports $port]
}
foreach port $inputs {
  set clock [port_clock $port]
  set setup [expr {[period $clock] - [worst_end -from $port max]}]
  set hold  [expr {-[worst_end -from $port min]}]
  lappend lines [format "input %s %s %s %.3f %.3f" $corner $port $clock $setup $hold]
}

set stream [open $::env(VIEWS_REFERENCE) w]
puts $stream [join $lines \n]
close $stream
