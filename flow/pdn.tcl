# ---------------------------------------------------------------------------
# pdn.tcl : supply grid of mre, M1/M2 rails to an M8/M9 mesh
# ---------------------------------------------------------------------------

set_thread_count $::env(THREADS)
read_db $::env(BUILD)/2_1_floorplan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]

# M8 and M9 carry no resistance in the kit's LEF, which stops any drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# pdngen drops every via stack that touches a routing obstruction, which would
# leave the rails under a reserved M6 track unconnected. The reserved-track
# obstructions are lifted while the grid is built and restored afterwards,
# once the stacks have been moved off those tracks.
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstructions [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

# M9 straps are centred between two reserved M7 tracks (0.144 um past one),
# so that a single column of cuts under them lands its M7 shape clear of the
# chip's tracks. The 5.12 um pitch puts both nets over every row segment,
# the 7 um columns beside the wall included.
set reserved_offset $::env(RESERVED_OFFSET)
set reserved_pitch  $::env(RESERVED_PITCH)
set core_x [expr {[$core xMin] / double($dbu)}]
set m9_offset [expr {fmod($reserved_offset + 0.128 - $core_x, $reserved_pitch) + $reserved_pitch}]

# M8 straps lie midway between two rails, 0.144 um wide, so that they leave
# room for the M8 landing of every rail's via stack of either net.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

define_pdn_grid -name core -pins {M9}
add_pdn_stripe -layer M1 -followpins -width 0.018
add_pdn_stripe -layer M2 -followpins -width 0.018
add_pdn_stripe -layer M8 -width 0.144 -pitch [expr {40 * $row_height}] \
  -spacing [expr {20 * $row_height - 0.144}] -offset [expr {$row_height / 2}]
add_pdn_stripe -layer M9 -width 1.600 -pitch [expr {20 * $reserved_pitch}] \
  -spacing [expr {10 * $reserved_pitch - 1.600}] -offset $m9_offset
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M9} -max_columns 1 -max_rows 1
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# Macro supply stripes on M4, straight up to M9
define_pdn_grid -macro -name macros -cells {fakeram_256x128 fakeram_256x64} \
  -grid_over_pg_pins -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1 -max_rows 1

pdngen

# ---------------------------------------------------------------------------
# Stacks off the reserved tracks
# ---------------------------------------------------------------------------

# Keep-out of a reserved track: its wire plus the layer's spacing
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set offset_dbu [expr {round($reserved_offset * $dbu)}]
set pitch_dbu  [expr {round($reserved_pitch * $dbu)}]
set keep_out   [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]

proc reserved_hit {low high} {
  upvar offset_dbu offset pitch_dbu pitch keep_out keep_out
  set track [expr {$offset + $pitch * round(($low + $high) / 2.0 / $pitch - $offset / double($pitch))}]
  foreach center [list [expr {$track - $pitch}] $track [expr {$track + $pitch}]] {
    if {$high > $center - $keep_out && $low < $center + $keep_out} {
      return 1
    }
  }
  return 0
}

# Via stacks by position (layer pair to via shape), and the landing wires
# that pdngen draws between M3 and M8
set stacks   [dict create]
set landings [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        dict set stacks [$box getViaXY] [[$via getBottomLayer] getName] [list $swire $box $via]
      } elseif {[[$box getTechLayer] getName] in {M3 M4 M5 M6 M7 M8}} {
        set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set landings $center [[$box getTechLayer] getName] $box
      }
    }
  }
}

# A stack whose M6 landing falls on a reserved track keeps its lower part.
# Its M5-M6 and M6-M7 vias move up or down along M5 to the nearest clear
# position, and M5 and M7 bridge the step.
proc via_box {via layer x y} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                   [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
}

# Stacks from the macros' M4 stripes, thinned to one stripe in
# MACRO_STACK_STEP of each net under each strap. A stack at every stripe
# blocks about half the M6 tracks over the wall, which is the only
# east-west layer there.
set macro_columns [dict create]
dict for {position levels} $stacks {
  if {[dict exists $levels M4] && ![dict exists $levels M3]} {
    lassign $position x y
    set net [[[lindex [dict get $levels M4] 0] getNet] getName]
    dict lappend macro_columns [list $net $x] [list $y $position]
  }
}
set thinned 0
dict for {column entries} $macro_columns {
  set index 0
  foreach entry [lsort -integer -index 0 $entries] {
    set position [lindex $entry 1]
    if {$index % $::env(MACRO_STACK_STEP) != 0} {
      dict for {layer level} [dict get $stacks $position] {
        odb::dbSBox_destroy [lindex $level 1]
      }
      foreach layer {M3 M4 M5 M6 M7 M8} {
        if {[dict exists $landings $position $layer]} {
          odb::dbSBox_destroy [dict get $landings $position $layer]
        }
      }
      dict unset stacks $position
      incr thinned
    }
    incr index
  }
}
puts "PDN macro stacks removed by thinning $thinned"

# Where an M9 strap covers only the edge of a macro, pdngen centres the cuts
# on the overlap, off the strap's centre, and the M7 landing can hit a
# reserved track. Such a stack is removed; the macro keeps the stacks of its
# other straps.
set m5 [$tech findLayer M5]
set moved   0
set dropped 0

# Every stack's M5-M6 and M6-M7 vias sit on one M6 track, with the kit's
# fixed vias, whose M6 shapes are one track tall. pdngen's own vias and
# landing are 54 nm tall, and with the wide-metal spacing they block three M6
# tracks at each rail. Between the two nets' columns that left no M6 track
# free across a stack column, so every east-west clock trunk dropped to M4 or
# M5 under each column it crossed. The landing is long enough for M6's
# minimum area.
set narrow_lower_via [$tech findVia VIA56]
set narrow_upper_via [$tech findVia VIA67]
set track_offset [expr {round($reserved_offset * $dbu)}]
set track_pitch  [$m6 getPitch]
set half_width   [expr {[$m6 getWidth] / 2}]
set landing_half_length [expr {round(0.036 * $dbu)}]
dict for {position levels} $stacks {
  lassign $position x y
  if {[dict exists $levels M7]} {
    lassign [via_box [lindex [dict get $levels M7] 2] $m7 $x $y] x1 y1 x2 y2
    if {[reserved_hit $x1 $x2]} {
      if {![dict exists $levels M4] || [dict exists $levels M3]} {
        error "FLOW-ERROR rail via stack at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] lands on a reserved M7 track"
      }
      dict for {layer level} $levels {
        odb::dbSBox_destroy [lindex $level 1]
      }
      foreach layer {M3 M4 M5 M6 M7 M8} {
        if {[dict exists $landings $position $layer]} {
          odb::dbSBox_destroy [dict get $landings $position $layer]
        }
      }
      incr dropped
      continue
    }
  }
  if {![dict exists $levels M5] || ![dict exists $levels M6]} {
    continue
  }
  lassign [dict get $levels M5] swire lower_box lower_via
  lassign [dict get $levels M6] swire upper_box upper_via

  # Nearest M6 track that is not reserved
  set new_y ""
  set nearest [expr {$track_offset + $track_pitch * round(($y - $track_offset) / double($track_pitch))}]
  foreach step {0 1 -1 2 -2} {
    set center [expr {$nearest + $step * $track_pitch}]
    if {![reserved_hit [expr {$center - $half_width}] [expr {$center + $half_width}]]} {
      set new_y $center
      break
    }
  }
  if {$new_y eq ""} {
    error "FLOW-ERROR no free M6 track for the via stack at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  set type [$lower_box getWireShapeType]

  # M6 landing one track tall on the new track, M7 stretches to meet it, M5
  # bridges the step below.
  set m7_box [via_box $upper_via $m7 $x $y]
  if {[dict exists $landings $position M6]} {
    odb::dbSBox_destroy [dict get $landings $position M6]
  }
  if {[dict exists $landings $position M7]} {
    set box [dict get $landings $position M7]
    set m7_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbSBox_destroy $box
  }
  odb::dbSBox_destroy $lower_box
  odb::dbSBox_destroy $upper_box
  odb::dbSBox_create $swire $narrow_lower_via $x $new_y $type
  odb::dbSBox_create $swire $narrow_upper_via $x $new_y $type
  odb::dbSBox_create $swire $m6 [expr {$x - $landing_half_length}] [expr {$new_y - $half_width}] \
    [expr {$x + $landing_half_length}] [expr {$new_y + $half_width}] $type

  foreach {layer old_box new_box} [list \
      $m5 [via_box [lindex [dict get $levels M4] 2] $m5 $x $y] [via_box $narrow_lower_via $m5 $x $new_y] \
      $m7 $m7_box [via_box $narrow_upper_via $m7 $x $new_y]] {
    lassign $old_box ax1 ay1 ax2 ay2
    lassign $new_box bx1 by1 bx2 by2
    odb::dbSBox_create $swire $layer [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] \
      [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}] $type
  }
  if {$new_y != $y} {
    incr moved
  }
}
puts "PDN via stacks [dict size $stacks]  moved onto free M6 tracks $moved  removed at macro edges $dropped"

# Reserved-track obstructions back in place
foreach obstruction $obstructions {
  odb::dbObstruction_create $block {*}$obstruction
}

# ---------------------------------------------------------------------------
# Checks and checkpoint
# ---------------------------------------------------------------------------

# No supply shape on a reserved track
set on_reserved 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        set shapes {}
        foreach layer [list $m6 $m7] {
          set shape [via_box $via $layer $x $y]
          if {$shape ne ""} {
            lappend shapes $layer $shape
          }
        }
      } else {
        set shapes [list [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      foreach {layer shape} $shapes {
        lassign $shape x1 y1 x2 y2
        if {($layer eq $m6 && [reserved_hit $y1 $y2]) || ($layer eq $m7 && [reserved_hit $x1 $x2])} {
          incr on_reserved
        }
      }
    }
  }
}
puts "PDN supply shapes on reserved tracks: $on_reserved"
if {$on_reserved > 0} {
  error "FLOW-ERROR $on_reserved supply shapes on reserved M6/M7 tracks"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD)/2_2_pdn.odb
