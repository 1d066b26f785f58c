# ---------------------------------------------------------------------------
# handoff_views.tcl : constraints, netlists and abstract of mre
# ---------------------------------------------------------------------------

source flow/handoff_load.tcl

set mode  $::env(VIEWS_MODE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The committed constraints of the mode are read on the final database with
# propagated clocks and written back by write_sdc. Each port budget is then
# stated against the clock pin of the register nearest the mean arrival, as
# a -reference_pin that names a pin of the final netlist.
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
write_sdc -no_timestamp $views_dir/mre_$mode.sdc

if {$mode ne "func"} {
  exit
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# Fill cells are left out as in the flow's own netlist. The supply netlist
# keeps them, since the decap cells hold devices that LVS at the top sees.
write_verilog -remove_cells $::env(FILL_CELLS) $views_dir/mre.v
write_verilog -include_pwr_gnd $views_dir/mre_pg.v

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

set work_dir $views_dir/work
file mkdir $work_dir
write_abstract_lef -bloat_occupied_layers $work_dir/mre_bloated.lef

# Reserved-track openings. Each opening keeps the track's wire and its spacing
# to the block's wires on the neighbouring tracks, so it spans one track pitch
# less half a wire width on either side of the track's center.
set die      [$block getDieArea]
set offset   [expr {round($::env(RESERVED_OFFSET) * $dbu)}]
set pitch    [expr {round($::env(RESERVED_PITCH) * $dbu)}]
set openings [dict create]
foreach name $::env(RESERVED_LAYERS) {
  set layer [$tech findLayer $name]
  set half  [expr {[$layer getPitch] - [$layer getWidth] / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set low  [$die yMin]
    set high [$die yMax]
  } else {
    set low  [$die xMin]
    set high [$die xMax]
  }
  set bands {}
  for {set center [expr {$low + $offset}]} {$center < $high} {incr center $pitch} {
    lappend bands [list [expr {max($low, $center - $half)}] [expr {min($high, $center + $half)}]]
  }
  dict set openings $name [list [$layer getDirection] $low $high $bands]
}

# Shapes of the database on the reserved layers, as {layer xmin ymin xmax ymax}.
# A via's boxes on those layers are looked up once for each via.
set via_boxes [dict create]
proc via_shapes {via x y} {
  global via_boxes
  if {![dict exists $via_boxes $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $::env(RESERVED_LAYERS)} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set via_boxes $via $boxes
  }
  set shapes {}
  foreach box [dict get $via_boxes $via] {
    lassign $box name x1 y1 x2 y2
    lappend shapes [list $name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $shapes
}

set shapes {}
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          set center [$shape getViaXY]
          if {[llength $center] == 2} {
            lassign $center x y
          }
          lappend shapes {*}[via_shapes $via $x $y]
        } elseif {[[$shape getTechLayer] getName] in $::env(RESERVED_LAYERS)} {
          lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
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
      } elseif {[[$box getTechLayer] getName] in $::env(RESERVED_LAYERS)} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $::env(RESERVED_LAYERS)} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# A shape that reaches into an opening stays covered in the abstract, so the
# opening is then narrower than the chip expects and the view check fails.
set intruders [dict create]
foreach shape $shapes {
  lassign $shape name x1 y1 x2 y2
  lassign [dict get $openings $name] direction low high bands
  if {$direction eq "HORIZONTAL"} {
    set across [list $y1 $y2]
  } else {
    set across [list $x1 $x2]
  }
  foreach band $bands {
    if {[lindex $across 0] < [lindex $band 1] && [lindex $across 1] > [lindex $band 0]} {
      dict lappend intruders $name $shape
      break
    }
  }
}
dict for {name found} $intruders {
  puts "VIEWS-WARNING [llength $found] shapes on $name reach into reserved-track openings"
}

proc microns {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

# Strips between the openings, across the whole die along the track
proc strip_rects {name} {
  global die openings intruders
  lassign [dict get $openings $name] direction low high bands
  set rects {}
  set start $low
  foreach band [concat $bands [list [list $high $high]]] {
    lassign $band band_low band_high
    if {$band_low > $start} {
      if {$direction eq "HORIZONTAL"} {
        lappend rects [list [$die xMin] $start [$die xMax] $band_low]
      } else {
        lappend rects [list $start [$die yMin] $band_low [$die yMax]]
      }
    }
    set start [expr {max($start, $band_high)}]
  }
  if {[dict exists $intruders $name]} {
    foreach shape [dict get $intruders $name] {
      lappend rects [lrange $shape 1 4]
    }
  }
  return [lmap rect $rects {
    format "     RECT  %s %s %s %s ;" {*}[lmap value $rect {microns $value}]
  }]
}

# Rewrite of the bloated abstract. Every occupied layer is one blanket
# obstruction there, and on the reserved layers that blanket is replaced by
# the strips.
set stream [open $work_dir/mre_bloated.lef]
set lines [split [read $stream] \n]
close $stream

set output {}
set in_obstruction 0
set layer ""
set replaced {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set layer ""
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend output $line
    if {$layer in $::env(RESERVED_LAYERS)} {
      lappend output {*}[strip_rects $layer]
      lappend replaced $layer
    }
    continue
  }
  if {$in_obstruction && $layer in $::env(RESERVED_LAYERS) && [regexp {^\s*RECT\s} $line]} {
    continue
  }
  lappend output $line
}
foreach name $::env(RESERVED_LAYERS) {
  if {$name ni $replaced} {
    error "VIEWS-ERROR the abstract has no obstruction on $name to cut into strips"
  }
}

set stream [open $views_dir/mre.lef w]
puts -nonewline $stream [join $output \n]
close $stream
puts "VIEWS abstract: [join [lmap name $::env(RESERVED_LAYERS) {
  format "%s %d openings" $name [llength [lindex [dict get $openings $name] 3]]
}] {, }]"
