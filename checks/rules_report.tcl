# ---------------------------------------------------------------------------
# rules_report.tcl : exceptions to the three manufacturability rules
# ---------------------------------------------------------------------------

set database $::env(BUILD)/6_final.odb
if {[info exists ::env(RULES_DATABASE)]} {
  set database $::env(RULES_DATABASE)
}
set report_file $::env(BUILD)/reports/rules_report.txt
if {[info exists ::env(RULES_REPORT)]} {
  set report_file $::env(RULES_REPORT)
}
file delete $report_file

# Commit of the checkout, marked dirty when a tracked file differs from it
set commit [exec git rev-parse --short HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit -dirty
}

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# Shapes of a net's routing as {layer xmin ymin xmax ymax}, via enclosures
# and cuts included
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set center [$shape getViaXY]
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {[llength $center] == 2} {
            lassign $center x y
          }
          lappend shapes {*}[via_shapes $via $x $y]
        } else {
          lappend shapes [list [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes {*}[via_shapes $via {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect_text {shape} {
  lassign $shape layer x1 y1 x2 y2
  return "$layer ([um $x1] [um $y1]) ([um $x2] [um $y2])"
}

set exceptions {}

# ---------------------------------------------------------------------------
# Rule 1: clock trunks on M6 and M7
# ---------------------------------------------------------------------------

# A register clock pin is a CLOCK pin of a core cell other than a clock gate.
# Any pin of a macro on a clock net is its clock pin.
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]}]
}

# Clock nets are found from the clock ports through every cell that is not a
# clock sink. A trunk net has a load other than a clock sink.
set trunk_nets {}
set leaf_count 0
set clock_cells [dict create]
set nets {}
foreach port $::env(CLOCK_PORTS) {
  lappend nets [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $nets] > 0} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[is_clock_sink $iterm]} {
      continue
    }
    set trunk 1
    dict set clock_cells [[$iterm getInst] getName] 1
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
  } else {
    incr leaf_count
  }
}

# Pin access: a shape on M1 to M5 belongs to pin access when it lies wholly
# inside a pin of the net grown by PIN_ACCESS_REACH on every side.
set reach [expr {round($::env(PIN_ACCESS_REACH) * $dbu)}]
set lowest  [[$tech findLayer $::env(MIN_TRUNK_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_TRUNK_LAYER)] getRoutingLevel]
set trunk_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    set level_low  [[$layer getLowerLayer] getRoutingLevel]
    set level_high [[$layer getUpperLayer] getRoutingLevel]
  } else {
    set level_low  [$layer getRoutingLevel]
    set level_high $level_low
  }
  if {$level_low >= $lowest && $level_high <= $highest} {
    lappend trunk_layers [$layer getName]
  }
}

set trunk_count 0
set trunk_shapes 0
foreach net $trunk_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                       [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                       [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  incr trunk_count
  set shapes [net_shapes $net]
  incr trunk_shapes [llength $shapes]
  if {[llength $shapes] == 0} {
    lappend exceptions [list trunk "[$net getName] is not routed"]
  }
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$layer in $trunk_layers} {
      continue
    }
    set inside 0
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend exceptions [list trunk "[$net getName] [rect_text $shape]"]
    }
  }
}

if {$trunk_count == 0} {
  error "RULES-FAIL no clock trunk net found from $::env(CLOCK_PORTS)"
}

# ---------------------------------------------------------------------------
# Rule 2: padding
# ---------------------------------------------------------------------------

# Fill and decap cells may fill the padding, since they carry no signal.
proc is_filler {master} {
  return [expr {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

proc is_padded {master} {
  if {[$master getType] ne "CORE"} {
    return 0
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  return [expr {$signal_pins >= 5 || [string match ICG* [$master getName]]}]
}

set site_width [[lindex [$block getRows] 0] getSpacing]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_filler $master]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set padded_count 0
set placed_count 0
dict for {row_y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  incr placed_count $count
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x1 x2 inst
    if {![is_padded [$inst getMaster]]} {
      continue
    }
    incr padded_count
    if {$i > 0} {
      lassign [lindex $cells [expr {$i - 1}]] left_x1 left_x2 left
      if {$x1 - $left_x2 < $site_width} {
        lappend exceptions [list padding "[$inst getName] ([[$inst getMaster] getName]) at x [um $x1] y [um $row_y]: [$left getName] [um [expr {$x1 - $left_x2}]] um to the left"]
      }
    }
    if {$i < $count - 1} {
      lassign [lindex $cells [expr {$i + 1}]] right_x1 right_x2 right
      if {$right_x1 - $x2 < $site_width} {
        lappend exceptions [list padding "[$inst getName] ([[$inst getMaster] getName]) at x [um $x1] y [um $row_y]: [$right getName] [um [expr {$right_x1 - $x2}]] um to the right"]
      }
    }
  }
}

if {$padded_count == 0} {
  error "RULES-FAIL no cell with five or more signal pins or clock gate found"
}

# ---------------------------------------------------------------------------
# Rule 3: reserved tracks
# ---------------------------------------------------------------------------

# M6 tracks run east-west (y constant), M7 tracks north-south (x constant).
# A reserved track is the band of the layer's wire width around its center.
set die    [$block getDieArea]
set offset [expr {round($::env(RESERVED_OFFSET) * $dbu)}]
set pitch  [expr {round($::env(RESERVED_PITCH) * $dbu)}]
proc on_reserved_track {layer x1 y1 x2 y2} {
  global die offset pitch tech
  set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set low  [expr {$y1 - [$die yMin]}]
    set high [expr {$y2 - [$die yMin]}]
  } else {
    set low  [expr {$x1 - [$die xMin]}]
    set high [expr {$x2 - [$die xMin]}]
  }
  # First reserved center at or above the shape's low edge less a half width
  set index  [expr {int(ceil(($low - $half - $offset) / double($pitch)))}]
  set center [expr {$offset + $index * $pitch}]
  return [expr {$center - $half < $high && $center + $half > $low}]
}

# Reserved tracks within the die, by layer
set track_counts {}
foreach layer $::env(RESERVED_LAYERS) {
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set extent [expr {[$die yMax] - [$die yMin]}]
  } else {
    set extent [expr {[$die xMax] - [$die xMin]}]
  }
  dict set track_counts $layer [expr {$extent > $offset ? ($extent - $offset - 1) / $pitch + 1 : 0}]
}
set track_total [tcl::mathop::+ {*}[dict values $track_counts]]

set checked_shapes 0
set track_nets 0
set track_pins 0
set track_cells 0
set all_nets [llength [$block getNets]]
set all_cells [llength [$block getInsts]]
foreach net [$block getNets] {
  set on_layers 0
  foreach shape [net_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ni $::env(RESERVED_LAYERS)} {
      continue
    }
    set on_layers 1
    incr checked_shapes
    if {[on_reserved_track $layer $x1 $y1 $x2 $y2]} {
      lappend exceptions [list track "[$net getName] [rect_text $shape]"]
    }
  }
  incr track_nets $on_layers
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $::env(RESERVED_LAYERS)} {
        continue
      }
      incr checked_shapes
      incr track_pins
      set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[on_reserved_track {*}$shape]} {
        lappend exceptions [list track "pin [$bterm getName] [rect_text $shape]"]
      }
    }
  }
}
# A master with obstructions or pins on a reserved layer is checked over its
# whole outline on that layer. The kit's cells and macros have none there.
set master_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_layers $master]} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set layers {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $::env(RESERVED_LAYERS)} {
        lappend layers [$layer getName]
      }
    }
    dict set master_layers $master [lsort -unique $layers]
  }
  if {[llength [dict get $master_layers $master]] > 0} {
    incr track_cells
  }
  foreach layer [dict get $master_layers $master] {
    set box [$inst getBBox]
    set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr checked_shapes
    if {[on_reserved_track {*}$shape]} {
      lappend exceptions [list track "[$inst getName] ([$master getName]) outline [rect_text $shape]"]
    }
  }
}

if {$checked_shapes == 0} {
  error "RULES-FAIL no shape on $::env(RESERVED_LAYERS) to check"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set counts [dict create trunk 0 padding 0 track 0]
foreach exception $exceptions {
  dict incr counts [lindex $exception 0]
}

file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream "Generated by checks/rules_report.tcl from commit $commit"
puts $stream "Manufacturability rules report of [$block getName]"
puts $stream "Database $database"
puts $stream ""
puts $stream [format "%-40s %7s %7s %7s %8s %10s" Rule Nets Cells Tracks Shapes Exceptions]
puts $stream [format "%-40s %7d %7d %7s %8d %10d" "Clock trunk on $::env(MIN_TRUNK_LAYER) and $::env(MAX_TRUNK_LAYER) only" \
  $trunk_count [dict size $clock_cells] - $trunk_shapes [dict get $counts trunk]]
puts $stream [format "%-40s %7s %7d %7s %8s %10d" "One site of padding each side" \
  - $padded_count - - [dict get $counts padding]]
puts $stream [format "%-40s %7d %7d %7d %8d %10d" "No shape on reserved tracks" \
  $all_nets $all_cells $track_total $checked_shapes [dict get $counts track]]
puts $stream ""
puts $stream "Clock trunk: $trunk_count trunk nets examined shape by shape, of [expr {$trunk_count + $leaf_count}] clock nets traced through [dict size $clock_cells] clock cells ($leaf_count leaf nets)."
puts $stream "Pin access: a trunk shape below $::env(MIN_TRUNK_LAYER) lying wholly within $::env(PIN_ACCESS_REACH) um of a pin of its net."
puts $stream "Padding: $padded_count cells with five or more signal pins or a clock gate, of $placed_count placed cells without fill, examined against both neighbours."
puts $stream "Reserved tracks: [join [lmap layer $::env(RESERVED_LAYERS) {format "%d on %s" [dict get $track_counts $layer] $layer}] {, }] at $::env(RESERVED_OFFSET) um plus multiples of $::env(RESERVED_PITCH) um from the die's lower-left corner."
puts $stream "Reserved-track shapes: $track_nets of $all_nets nets, $track_pins pin shapes and $track_cells of $all_cells cells whose masters reach $::env(RESERVED_LAYERS)."
foreach {rule title} {trunk "Clock trunk exceptions" padding "Padding exceptions" track "Reserved track exceptions"} {
  puts $stream ""
  puts $stream "$title: [dict get $counts $rule]"
  foreach exception $exceptions {
    if {[lindex $exception 0] eq $rule} {
      puts $stream "  [lindex $exception 1]"
    }
  }
}
close $stream

puts "Rules report: [dict get $counts trunk] trunk, [dict get $counts padding] padding, [dict get $counts track] track exceptions ($report_file)"
if {[llength $exceptions] > 0} {
  puts "RULES-FAIL [llength $exceptions] exceptions"
  exit 1
}
