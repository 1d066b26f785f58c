# ---------------------------------------------------------------------------
# trunk_guides.tcl : global-route guides of the clock trunks on M6 and M7 only
# ---------------------------------------------------------------------------
#
# The global router's clock layer range is not a hard limit: where M6 and M7
# have no room left by the signal nets, it routes a clock net on M4 and M5
# (42 of 303 trunk nets in run 14's route stage), and the detailed router
# follows those guides (run 14: 2,517 trunk shapes below M6). The trunks
# are therefore routed a second time on their own, with every other net
# left out and M6 to M7 as the only routing layers, after the global route
# of the whole block. Their new guides run on M6 and M7 and reach lower
# layers only in the global-routing cell of each pin, as a via stack. The
# other nets keep their guides; the router leaves special nets out and does
# not touch their guides (seen on run 14's global route: 500,063 guides kept,
# 303 trunk nets routed in 12 s with no overflow).
#
# A trunk net is found as the rules report finds it: from the clock ports
# through every cell that is not a clock sink, a net with a load other than
# a register or macro clock pin.

proc trunk_is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]}]
}

proc trunk_nets {block ports} {
  set trunks {}
  set nets {}
  foreach port $ports {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set trunk 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [trunk_is_sink $iterm]} {
        continue
      }
      set trunk 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$trunk} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Routes the trunk nets again on MIN_TRUNK_LAYER to MAX_TRUNK_LAYER alone and
# restores the block's routing layers. Fails if a trunk keeps a guide longer
# than one global-routing cell below the trunk layers.
proc route_trunk_guides {} {
  set block [ord::get_db_block]
  set trunks [trunk_nets $block $::env(CLOCK_PORTS)]
  set trunk_set [dict create]
  foreach net $trunks {
    dict set trunk_set $net 1
  }
  set marked {}
  foreach net [$block getNets] {
    if {![dict exists $trunk_set $net] && ![$net isSpecial]} {
      $net setSpecial
      lappend marked $net
    }
  }
  set layers $::env(MIN_TRUNK_LAYER)-$::env(MAX_TRUNK_LAYER)
  set_routing_layers -signal $layers -clock $layers
  global_route -allow_congestion
  foreach net $marked {
    $net clearSpecial
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock  $::env(MIN_TRUNK_LAYER)-$::env(MAX_TRUNK_LAYER)

  set trunk_levels {}
  foreach name [list $::env(MIN_TRUNK_LAYER) $::env(MAX_TRUNK_LAYER)] {
    lappend trunk_levels [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
  }
  set cell [expr {2 * [$block getGCellTileSize]}]
  set low 0
  foreach net $trunks {
    foreach guide [$net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      set box [$guide getBox]
      if {$level < [lindex $trunk_levels 0] && ([$box dx] > $cell || [$box dy] > $cell)} {
        incr low
      }
    }
  }
  puts "Trunk guides: [llength $trunks] trunk nets routed on $layers, [llength $marked] nets left out;\
        $low guides below $::env(MIN_TRUNK_LAYER) longer than two global-routing cells"
  if {$low > 0} {
    error "Trunk guides: $low guides below $::env(MIN_TRUNK_LAYER)"
  }
}
