# ---------------------------------------------------------------------------
# handoff_model.tcl : Liberty timing model of mre at one corner
# ---------------------------------------------------------------------------

source flow/handoff_load.tcl

set corner $::env(VIEWS_CORNER)
set work_dir $views_dir/work
file mkdir $work_dir

# Run-time copy of the func constraints without the port environment.
# write_timing_model counts the clock port's driving cell into every arc, and
# the top adds its own drivers and loads to the model.
set stream [open $::env(SDC_FUNC)]
set constraints [read $stream]
close $stream
set removed [regsub -all -line {^\s*(set_driving_cell|set_load)\s.*$} $constraints "" constraints]
if {$removed == 0} {
  puts "VIEWS-WARNING $::env(SDC_FUNC) has no port environment to remove"
}
set stream [open $work_dir/mre_func_$corner.sdc w]
puts -nonewline $stream $constraints
close $stream

read_sdc $work_dir/mre_func_$corner.sdc
write_timing_model -library_name mre_$corner -cell_name mre $views_dir/mre_$corner.lib
