# ---------------------------------------------------------------------------
# handoff_load.tcl : final database, one corner's Liberty and SPEF
# ---------------------------------------------------------------------------

set source_dir $::env(VIEWS_SOURCE)
set views_dir  $::env(VIEWS_DIR)

set_thread_count $::env(VIEWS_THREADS)
suppress_message STA 1212

read_db $source_dir/6_final.odb

# One corner per session. With several corners loaded, every model gets the
# slow corner's clock-to-output.
set kit_corner [dict get {ss SS tt TT ff FF} $::env(VIEWS_CORNER)]
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {LVT SLVT} {
    foreach lib [glob $::env(PLATFORM)/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${kit_corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}

# The fakeram views are typical only and serve every corner.
read_liberty $::env(PLATFORM)/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(PLATFORM)/lib/NLDM/fakeram_256x64.lib

# The kit has one set of extraction rules, so one SPEF serves every corner.
read_spef $source_dir/6_final.spef
set ::clock_tree_built 1
