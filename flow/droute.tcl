# ---------------------------------------------------------------------------
# droute.tcl : detailed route of trunks, clock leaves, then signals
# ---------------------------------------------------------------------------

# Each step runs in a session of its own: a second detailed route in one
# session, on guides given back after the first, stopped with DRT-0218 on
# about 1,000 nets (run record "Trunk ECO trials").
set build $::env(BUILD)
set step  $::env(ROUTE_STEP)

set_thread_count $::env(ROUTE_THREADS)
read_db $::env(ROUTE_INPUT)
source flow/clock_rules.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set tag   [file rootname [file tail $::env(ROUTE_OUTPUT)]]
file mkdir $build/reports

set trunks     [trunk_nets $block $::env(CLOCK_PORTS)]
set clock_nets [clock_tree_nets $block $::env(CLOCK_PORTS)]
set trunk_set [dict create]
foreach net $trunks {
  dict set trunk_set $net 1
}
set clock_set [dict create]
foreach net $clock_nets {
  dict set clock_set $net 1
}

proc routable {net} {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}

# ---------------------------------------------------------------------------
# Nets of this step
# ---------------------------------------------------------------------------

switch $step {
  trunks  { set routed $trunk_set }
  leaves  { set routed $clock_set }
  signals { set routed "" }
  default { error "droute: unknown step $step" }
}

# A trunk step on a database whose trunks are routed takes up again only the
# trunks with shapes below MIN_TRUNK_LAYER outside their own pin access, with
# only their windows open. In the first step every trunk's windows are open
# to every trunk, and a trunk can run below M6 through another trunk's
# window.
set ripped {}
if {$step eq "trunks"} {
  foreach net $trunks {
    if {[$net getWire] ne "NULL" && [llength [low_shapes $net]] > 0} {
      odb::dbWire_destroy [$net getWire]
      lappend ripped $net
    }
  }
}

# The trunks are held as FIXED wiring once routed. The clock leaves, routed
# ahead of the signals, stay free in the signal step: with them held too, a
# trial on release 1.0's database kept 27 to 32 violations from the router's
# fifth iteration on, where 1.0's single route had reached none.
set held_count 0
set aside_count 0
set targets {}
foreach net [$block getNets] {
  if {![routable $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    if {[dict exists $trunk_set $net]} {
      hold_fixed $net
      incr held_count
    }
  } elseif {$routed ne "" && ![dict exists $routed $net]} {
    set_aside $net
    incr aside_count
  } else {
    lappend targets $net
  }
}

# ---------------------------------------------------------------------------
# Lower layers blocked outside pin access
# ---------------------------------------------------------------------------

# The trunks route alone, so the layers below MIN_TRUNK_LAYER are closed to
# them outside their windows of pin access, and no other net meets the
# blockages.
set blockages {}
if {$step eq "trunks"} {
  set windows [concat {*}[dict values [pin_windows $targets]]]
  set lowest [[$tech findLayer $::env(MIN_TRUNK_LAYER)] getRoutingLevel]
  set blocked_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest} {
      lappend blocked_layers $layer
    }
  }
  foreach box [outside_windows $windows] {
    foreach layer $blocked_layers {
      lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  puts "Route $step: [llength $blockages] blockages on [llength $blocked_layers] layers outside\
        [llength $windows] windows of pin access"
}
puts "Route $step: [llength $targets] nets to route ([llength $ripped] taken up again), $held_count held as FIXED wiring,\
      $aside_count left for later"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set report $build/reports/route_drc_$tag.rpt
file delete $report
if {[llength $targets] > 0} {
  detailed_route \
    -output_drc      $report \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1
}
set violations [count_violations $report]

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set changed [release_held]
foreach net [dict keys $::aside] {
  bring_back $net
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set unrouted 0
foreach net $targets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set stream [open $build/reports/trunk_low_$tag.txt w]
set low 0
foreach net $trunks {
  foreach shape [low_shapes $net] {
    puts $stream "[$net getName] $shape"
    incr low
  }
}
close $stream
puts "Route $step end: $violations violations, $unrouted nets without a wire, [llength $changed] held nets\
      changed, $low trunk shapes below $::env(MIN_TRUNK_LAYER) outside pin access"
foreach net $changed {
  puts "Route $step: held net [$net getName] changed"
}
if {[llength $changed] > 0 || $unrouted > 0} {
  error "Route $step: [llength $changed] held nets changed, $unrouted nets left without a wire"
}

write_db $::env(ROUTE_OUTPUT)
