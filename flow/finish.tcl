# ---------------------------------------------------------------------------
# finish.tcl : fill, final database, DEF, netlist, SPEF and GDS
# ---------------------------------------------------------------------------

set build    $::env(BUILD)
set platform $::env(PLATFORM)

source flow/corners.tcl
read_db $build/5_route.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/6_final.v

# Extraction replaces the router's patches, so it comes after the writes.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# KLayout resolves the LEF paths of a technology file from the DEF's folder,
# and a GDS streamed with paths that miss loses its vias with only a
# warning. The copy of the kit's technology file names them absolutely.
set lefs [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram_256x64.lef]
set lef_entries ""
foreach lef $lefs {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
set stream [open $platform/KLayout/asap7.lyt]
set technology [read $stream]
close $stream
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
file mkdir $build/objects
set stream [open $build/objects/klayout.lyt w]
puts -nonewline $stream $technology
close $stream

# KLayout extends a DEF path only at its ends, where the database extends
# every segment; the stream reads a copy of the DEF in which the router's
# short zero-extension end points are folded into their neighbours
# (flow/def_paths.py says why this keeps the database's shapes).
exec python3 flow/def_paths.py $build/6_final.def $build/objects/6_final_stream.def >@ stdout

# The fakeram macros ship no layout, so they stay empty cells in the stream.
set ::env(GDS_ALLOW_EMPTY) {fakeram_.*}
exec klayout -zz \
  -rd design_name=mre \
  -rd in_def=[file normalize $build/objects/6_final_stream.def] \
  -rd in_files=[list [file normalize $platform/gds/asap7sc7p5t_28_L_220121a.gds] [file normalize $platform/gds/asap7sc7p5t_28_SL_220121a.gds]] \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=[file normalize $build/6_final.gds] \
  -rd tech_file=[file normalize $build/objects/klayout.lyt] \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ---------------------------------------------------------------------------
# Picture of the routed layout
# ---------------------------------------------------------------------------

file mkdir $build/reports
exec klayout -zz -r flow/route_image.py -rd def_file=[file normalize $build/6_final.def] \
  -rd lefs=[join [lmap lef $lefs {file normalize $lef}] ,] \
  -rd image=[file normalize $build/reports/routed.png] >@ stdout 2>@ stderr
