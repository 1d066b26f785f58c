# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macro wall, tracks, pins and taps of mre
# ---------------------------------------------------------------------------

set build    $::env(BUILD)
set platform $::env(PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
source flow/views.tcl

read_verilog $build/1_synth.v
link_design mre
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Cell and macro areas
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core at the starting utilization
set core_area   [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_width  [expr {$core_height * $::env(CORE_ASPECT)}]

# The die is quantized so that the chip's reserved tracks fall on the same
# positions when the block is mirrored.
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set step   [expr {round($::env(DIE_STEP) * $dbu)}]
set offset [expr {round($::env(DIE_OFFSET) * $dbu)}]
set die_width  [expr {$offset + $step * round(($core_width * $dbu + 2 * $margin - $offset) / $step)}]
set die_height [expr {$offset + $step * round(($core_height * $dbu + 2 * $margin - $offset) / $step)}]
if {$::env(FROZEN_DIE) ne ""} {
  lassign $::env(FROZEN_DIE) frozen_width frozen_height
  set die_width  [expr {round($frozen_width * $dbu)}]
  set die_height [expr {round($frozen_height * $dbu)}]
}
foreach size [list $die_width $die_height] {
  if {($size - $offset) % $step != 0} {
    error "FLOW-ERROR die size [expr {$size / double($dbu)}] is not $::env(DIE_OFFSET) + k * $::env(DIE_STEP) um"
  }
}

# Core on whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_x2 [expr {$margin + ($die_width - 2 * $margin) / $site_width * $site_width}]
set core_y2 [expr {$margin + ($die_height - 2 * $margin) / $row_height * $row_height}]

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] [microns $core_x2] [microns $core_y2]]

set core [$block getCoreArea]
set core_width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN cells %.0f um2  macros %.0f um2  die %s x %s um  core %.3f x %.3f um  utilization %.1f%%" \
  $cell_area $macro_area [microns $die_width] [microns $die_height] $core_width $core_height $utilization]

file mkdir $build/reports
set stream [open $build/reports/floorplan.txt w]
puts $stream [format "cell_area    %.3f" $cell_area]
puts $stream [format "macro_area   %.3f" $macro_area]
puts $stream [format "die          %s %s" [microns $die_width] [microns $die_height]]
puts $stream [format "core         %.3f %.3f" $core_width $core_height]
puts $stream [format "utilization  %.2f" $utilization]
close $stream

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# Every fourth M6 and M7 track (index 0, 4, 8 ...) belongs to the chip, so
# the block's grids hold only the other three of each four.
set reserved_offset $::env(RESERVED_OFFSET)
set reserved_pitch  $::env(RESERVED_PITCH)
foreach index {1 2 3} {
  set free_offset [expr {$reserved_offset + $index * 0.064}]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $free_offset -y_pitch $reserved_pitch
  make_tracks M7 -x_offset $free_offset -x_pitch $reserved_pitch -y_offset 0.016 -y_pitch 0.064
}

# Reserved tracks, blocked over the whole die
set offset_dbu [expr {round($reserved_offset * $dbu)}]
set pitch_dbu  [expr {round($reserved_pitch * $dbu)}]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set half_width [expr {[$m6 getWidth] / 2}]
for {set y $offset_dbu} {$y < $die_height} {incr y $pitch_dbu} {
  odb::dbObstruction_create $block $m6 0 [expr {$y - $half_width}] $die_width [expr {$y + $half_width}]
}
set half_width [expr {[$m7 getWidth] / 2}]
for {set x $offset_dbu} {$x < $die_width} {incr x $pitch_dbu} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_height
}

# ---------------------------------------------------------------------------
# Macro wall
# ---------------------------------------------------------------------------

# Macros by function
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]
      && [regexp {(u_route_way[0-3]|u_tunnel|u_list_bank[0-7]|u_next_hop)[./]u_macro$} [$inst getName] -> role]} {
    dict set macros $role [$inst getName]
  }
}
if {[dict size $macros] != 14} {
  error "FLOW-ERROR found [dict size $macros] of the 14 macros: [dict keys $macros]"
}

# Channel and column widths. Four channels of CHANNEL_WIDTH and two columns of
# COLUMN_WIDTH take the core width left beside the eight macro columns, and
# any rest is shared among the six evenly.
set macro_width [[[$block findInst [dict get $macros u_tunnel]] getMaster] getWidth]
set spare   [expr {($core_width * $dbu - 8 * $macro_width) / 6.0 \
                   - (4 * $::env(CHANNEL_WIDTH) + 2 * $::env(COLUMN_WIDTH)) * $dbu / 6.0}]
set channel [expr {$::env(CHANNEL_WIDTH) * $dbu + $spare}]
set column  [expr {$::env(COLUMN_WIDTH) * $dbu + $spare}]
if {$channel < 8 * $dbu} {
  error "FLOW-ERROR core too narrow: channels of [microns $channel] um"
}

# Macro columns start on the site grid. The back of each group touches the
# next group's back, and the channel inside each group faces the pins.
set pair_pitch [expr {int(ceil((2 * $macro_width + $channel) / $site_width)) * $site_width}]
set right_step [expr {int(floor(($macro_width + $channel) / $site_width)) * $site_width}]
set west_edge  [expr {[$core xMin] + int(round($column / $site_width)) * $site_width}]
set wall_y     [$core yMin]

proc place {name x y orientation} {
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orientation
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [$box yMax]
}

# Route pairs A and B, read data facing across their channels
set x [expr {$west_edge + 0 * $pair_pitch}]
place [dict get $macros u_route_way0] $x $wall_y MY
place [dict get $macros u_route_way1] [expr {$x + $right_step}] $wall_y R0
set x [expr {$west_edge + 1 * $pair_pitch}]
place [dict get $macros u_route_way2] $x $wall_y MY
set way3_top [place [dict get $macros u_route_way3] [expr {$x + $right_step}] $wall_y R0]

# Tunnel on way 3, pins toward channel B, two rows above it. Abutted, the
# tunnel's lowest read-data pin, 0.028 um above its bottom edge, was left
# with an M4 spacing violation against way 3's top edge (run 7).
place [dict get $macros u_tunnel] [expr {$x + $right_step}] [expr {$way3_top + 2 * $row_height}] R0

# List clusters C and D. Lower banks keep their pins' top (address) end up,
# upper banks are flipped, so all address pins meet at mid-height.
foreach {cluster banks} {2 {0 1 2 3} 3 {4 5 6 7}} {
  set x [expr {$west_edge + $cluster * $pair_pitch}]
  lassign $banks lower_west upper_west lower_east upper_east
  set top [place [dict get $macros u_list_bank$lower_west] $x $wall_y MY]
  place [dict get $macros u_list_bank$upper_west] $x $top R180
  set top [place [dict get $macros u_list_bank$lower_east] [expr {$x + $right_step}] $wall_y R0]
  set cluster_top [place [dict get $macros u_list_bank$upper_east] [expr {$x + $right_step}] $top MX]
}

# Next hop on cluster D, pins east toward the rewrite logic
place [dict get $macros u_next_hop] [expr {$x + $right_step}] $cluster_top MY

foreach name [dict values $macros] {
  [$block findInst $name] setPlacementStatus FIRM
}
puts [format "FLOORPLAN channels %s um  columns %s um  pair pitch %s um" \
  [microns $channel] [microns $column] [microns $pair_pitch]]

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Tap reach. Every site of every row, short rows beside the macros included,
# must lie within TAP_REACH of a tap in its own row.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set worst_reach 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $taps_by_row [$box yMin]]} {
    error "FLOW-ERROR row [$row getName] has no tap"
  }
  set taps [lsort -integer [dict get $taps_by_row [$box yMin]]]
  set taps [lmap tap $taps {expr {$tap >= [$box xMin] && $tap <= [$box xMax] ? $tap : [continue]}}]
  if {[llength $taps] == 0} {
    error "FLOW-ERROR row [$row getName] has no tap"
  }
  set reach [expr {max([lindex $taps 0] - [$box xMin], [$box xMax] - [lindex $taps end])}]
  foreach left [lrange $taps 0 end-1] right [lrange $taps 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  set worst_reach [expr {max($worst_reach, $reach)}]
}
puts "FLOORPLAN rows [llength [$block getRows]]  worst distance to a tap [microns $worst_reach] um"
if {$worst_reach > $::env(TAP_REACH) * $dbu} {
  error "FLOW-ERROR a site lies [microns $worst_reach] um from its nearest tap"
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set wall_top [microns [expr {$way3_top + $::env(MACRO_HALO) * $dbu}]]
set die_top  [microns $die_height]

# Metadata pins above the wall, bit i of meta_in facing bit i of meta_out on
# the same M4 track, two tracks apart, so the feedthrough runs straight.
# Over the wall only M6 runs east-west, and the macros' read data already
# fill it there, so the feedthrough crosses in the logic band.
set meta_pins [list meta_in_valid meta_out_valid]
foreach bit [lsort -integer [lmap port [get_ports meta_in_data*] {regexp -inline {\d+} [get_name $port]}]] {
  lappend meta_pins meta_in_data\[$bit\] meta_out_data\[$bit\]
}
set pin_pitch [expr {$::env(META_PIN_TRACKS) * 48}]
set y [expr {$way3_top + $::env(MACRO_HALO) * $dbu + 12 + 48 * 8}]
set y [expr {$y - ($y - 12) % 48}]
foreach {in_name out_name} $meta_pins {
  place_pin -pin_name $in_name -layer M4 -location [list 0 [microns $y]] \
    -pin_size {0.192 0.024} -force_to_die_boundary
  place_pin -pin_name $out_name -layer M4 -location [list [microns $die_width] [microns $y]] \
    -pin_size {0.192 0.024} -force_to_die_boundary
  incr y $pin_pitch
}
set meta_top [microns $y]
if {$y > $die_height - 8 * $dbu} {
  error "FLOW-ERROR metadata pins reach $meta_top um, too near the north edge"
}

# Descriptors on the west and copies on the east, above the metadata
set_io_pin_constraint -region left:$meta_top-$die_top -pin_names [get_ports {desc_*}]
set_io_pin_constraint -region right:$meta_top-$die_top -pin_names [get_ports {copy_*}]

# APB, credits, clocks, resets and scan on the north
set_io_pin_constraint -region top:* -pin_names [get_ports {apb_* crd_* rst_n scan_*}]

# The clk pin sits at the middle of the north edge, on the free M7 track
# nearest to it.
set middle [expr {$die_width / 2}]
set track  [expr {$offset_dbu + 64 * round(($middle - $offset_dbu) / 64.0)}]
if {($track - $offset_dbu) % $pitch_dbu == 0} {
  incr track 64
}
place_pin -pin_name clk -layer M7 -location [list [microns $track] $die_top] \
  -pin_size {0.032 0.256} -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude bottom:* -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Scan flops and checkpoint
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/scan.tcl
scan_replace

write_db $build/2_1_floorplan.odb
