# ---------------------------------------------------------------------------
# backend.mk : clock tree, routing, finishing, ECO and layout checks
# ---------------------------------------------------------------------------

# Clock tree
CTS_ROOT_BUFFER      = BUFx16f_ASAP7_75t_L
CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE     = 16
CTS_CLUSTER_DIAMETER = 30
CTS_MACRO_REACH      = 30
CTS_MACRO_BUFFER     = BUFx8_ASAP7_75t_L
CTS_MACRO_UPSIZE     = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CTS_SMALL_GATE       = ICGx4_ASAP7_75t_L
CTS_SMALL_GATE_SINKS = 12
CTS_GATE_LEAF_SINKS  = 12
CTS_LEAF_GROUP       = 8
CTS_LEAF_BUFFER      = BUFx8_ASAP7_75t_L
CTS_DELAY_BUFFER     = BUFx4_ASAP7_75t_L
CTS_DELAY_ROUNDS     = 6
CTS_DELAY_STEP       = 15
CTS_BANK_TOLERANCE   = 8
CTS_BANK_SIZES       = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                       BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
SETUP_MARGIN         = 0
HOLD_MARGIN          = 15
ROUTE_SETUP_MARGIN   = 40
ROUTE_HOLD_MARGIN    = 30
ROUTE_SLEW_MARGIN    = 15
HOLD_BUFFER_PERCENT  = 40
DONT_USE_CELLS       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*

# Routing
MIN_TRUNK_LAYER      = M6
MAX_TRUNK_LAYER      = M7
ROUTING_ADJUSTMENTS  = M2 0.2 M3 0.2 M4 0.15 M5 0.15 M6 0 M7 0
CONGESTION_ITERATIONS = 30
ROUTE_THREADS        = 12
DETAILED_ROUTE_ITERATIONS = 24

# Finishing
FILL_CELLS           = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                       DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
                       FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL \
                       DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL

# Layout checks
CLOCK_PORTS          = clk apb_clk
SKEW_LIMIT           = 80
BANK_SPREAD_LIMIT    = 20
CLOCK_PIN_SLEW       = 60
PIN_ACCESS_REACH     = 1.0

# ECO (flow/eco.tcl): L-to-SL flavour swaps on paths below ECO_SETUP_MARGIN
# (ps) on the routed database with its extracted parasitics. This is the
# stage that sign-off and the own checks read.
ECO_BUILD            = $(BUILD)/eco
ECO_SETUP_MARGIN     = 5

# Leaf ECO (flow/eco_leaves.tcl, flow/eco_swaps.tcl): clock leaves whose
# worst register clock pin is over ECO_CLOCK_SLEW (ps, slow corner) are split
# or their buffers moved (registers within ECO_CLUSTER_REACH um form one
# group); a clock gate's delay buffer taken out where its registers arrive
# more than ECO_SKEW_TARGET (ps) after the earliest register; hold repaired
# with ECO_HOLD_MARGIN (ps); nets with a load pin over ECO_SLEW_TARGET (ps)
# repaired ECO_SLEW_MARGIN (%) under the limit on placement estimates whose
# wire values are scaled by ECO_WIRE_SCALE; trunk guides on M6 and M7; the
# block routed again in detail; flavour swaps on its extraction.
LEAF_ECO_BUILD       = $(BUILD)/eco_leaves
ECO_CLOCK_SLEW       = 54
ECO_CLUSTER_REACH    = 20
ECO_SLEW_MARGIN      = 35
ECO_WIRE_SCALE       = 1.5
ECO_SLEW_TARGET      = 270
ECO_HOLD_MARGIN      = 10
ECO_SKEW_TARGET      = 75

# Repair ECO (flow/eco_repair.tcl, flow/eco_swaps.tcl) on the leaf ECO's
# final database and extraction: each group of loads (within REPAIR_REACH
# um) with a pin over REPAIR_SLEW (ps, slow corner) gets a REPAIR_BUFFER at
# its centre (beside the driver for REPAIR_DRIVER_SIDE_LOADS loads or
# fewer); a clock leaf with a register clock pin over REPAIR_CLOCK_SLEW
# (ps, slow corner) gets a copy of its driver for each group of registers but
# the nearest; hold repaired with REPAIR_HOLD_MARGIN (ps); the changed nets
# routed again (every net with REPAIR_REROUTE = all), and the clock trunks on
# guides on M6 and M7 alone, each doubled on the other trunk layer; flavour
# swaps on the new extraction.
REPAIR_ECO_BUILD     = $(BUILD)/eco_repair
REPAIR_SLEW          = 280
REPAIR_REACH         = 10
REPAIR_BUFFER        = BUFx6f_ASAP7_75t_L
REPAIR_DRIVER_SIDE_LOADS = 3
REPAIR_CLOCK_SLEW    = 58
REPAIR_HOLD_MARGIN   = 5
REPAIR_REROUTE       = changed

# Trunk ECO (flow/eco_trunks.tcl, flow/eco_swaps.tcl) on the repair ECO's
# final database, in rounds of one OpenROAD session each: a group of the
# clock trunks with a shape below M6 beyond pin access, whose windows of pin
# access (each pin grown by PIN_ACCESS_REACH, by at most half the gap to the
# net's nearest other pin less TRUNK_ECO_GAP um, and by at least
# TRUNK_ECO_STACK um) meet no other window of the group, is routed again
# with every other net held, the signal nets with a shape within
# TRUNK_ECO_REACH um of its shapes unrouted, and M1 to M5 blocked outside
# its windows; at most TRUNK_ECO_ROUNDS rounds, ending when no trunk shape
# is left below M6; then a fill step routes the unrouted signal nets, and
# flavour swaps follow on the new extraction.
TRUNK_ECO_BUILD      = $(BUILD)/eco_trunks
TRUNK_ECO_REACH      = 0.5
TRUNK_ECO_GAP        = 0.1
TRUNK_ECO_STACK      = 0.15
TRUNK_ECO_ROUNDS     = 12

# Slew ECO (flow/eco_slew.tcl, flow/eco_swaps.tcl) on the trunk ECO's final
# database: the repair ECO's slew, clock-leaf and hold repair (REPAIR_*
# settings) on the nets that the trunk ECO's fill step routed longer, trunk
# guides on M6 and M7 again, and a detailed route that also repairs the
# violations left against the trunk ECO's held wiring (trunks held only with
# SLEW_ECO_HOLD_TRUNKS = 1); flavour swaps on the new extraction.
SLEW_ECO_BUILD       = $(BUILD)/eco_slew
SLEW_ECO_HOLD_TRUNKS = 0
SLEW_ECO_PLACE       = driver

# Touch-up ECO: the slew ECO's script once more, on the slew ECO's own
# extraction, where its hold repair on estimated new nets left hold at
# -2.0 ps and its buffers beside the drivers left 6 pins over the slew limit
# (run 23); here a buffer for few loads goes halfway to them.
TOUCHUP_ECO_BUILD    = $(BUILD)/eco_touchup

# Closing ECO (flow/eco_close.tcl) on the touch-up ECO's final views: the
# driver of a clock leaf with a register clock pin over REPAIR_CLOCK_SLEW
# moves to within CLOSE_LEAF_REACH um of its registers' centre (run 24:
# 63.7 ps at TT, drivers 42 and 49 um away); the trunks with a shape below
# M6 outside pin access are routed again with every other clock net held as
# FIXED wiring and M5 blocked along their guides grown by CLOSE_CORRIDOR um:
# strips of a wire's width on the free M5 tracks, outside their windows of
# pin access, ending CLOSE_END_GAP um before a wire on the same track (the
# end-to-end spacing is 0.04 um) and CLOSE_WIDE_GAP um from a wider shape
# (the spacing table's 0.072 um).
CLOSE_ECO_BUILD      = $(BUILD)/eco_close
CLOSE_LEAF_REACH     = 15
CLOSE_CORRIDOR       = 1.0
CLOSE_END_GAP        = 0.048
CLOSE_WIDE_GAP       = 0.072

# Clock rules in their own stages (flow/tree.tcl, flow/groute.tcl,
# flow/droute.tcl, flow/eco_timing.tcl), built under NEXT_BUILD. The tree
# stage groups a leaf's registers within CTS_LEAF_REACH um, gives each other
# group a copy of the driver, moves a driver farther than CTS_DRIVER_REACH um
# from its group's centre, halves a leaf over CTS_LEAF_SPAN um or
# CTS_LEAF_SLEW (ps, SS, placement estimates) in up to CTS_LEAF_ROUNDS rounds,
# upsizes a macro clock buffer whose pin is over CTS_PIN_SLEW, and fails over
# the budgets CTS_LEAF_SLEW, CTS_PIN_SLEW, CTS_SKEW_BUDGET and CTS_BANK_BUDGET. The route
# stage routes the trunks alone with M1 to M5 blocked outside pin access, in
# up to TRUNK_PASSES passes: each pass after the first takes up again the
# trunks with shapes below M6 outside their own pin access, with only their
# windows open. Then the clock leaves are routed, then the signals around
# the held trunks. One ECO then repairs slew, clock leaves and hold on the
# extraction.
NEXT_BUILD           = $(BUILD)/next
CTS_LEAF_REACH       = 20
CTS_DRIVER_REACH     = 15
CTS_LEAF_SPAN        = 40
CTS_LEAF_SLEW        = 37
CTS_LEAF_ROUNDS      = 3
CTS_PIN_SLEW         = 55
CTS_SKEW_BUDGET      = 70
CTS_BANK_BUDGET      = 15
GROUTE_SLEW_MARGIN   = 30
TRUNK_PASSES         = 4

# Sign-off and the own checks read the final views of FINAL_STAGE: the
# closing ECO (eco-close), which follows the repair, trunk, slew and touch-up
# ECOs (run record "Closing ECO"). Run 20 signed the repair ECO (eco-repair)
# with 260 clock-trunk shapes below M6; run 22's trunk ECO cleared them and
# broke spacing, slew and clock-pin slew, and runs 23 and 24 repaired most
# of that but not all (run record "Trunk ECO trials", sections 4 to 7).
FINAL_STAGE          = eco-close
FINAL_BUILD          = $(CLOSE_ECO_BUILD)

SDC_SHIFT ?= constraints/mre_shift.sdc

BACKEND_SETTINGS := CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_REACH CTS_MACRO_BUFFER \
  CTS_MACRO_UPSIZE CTS_SMALL_GATE CTS_SMALL_GATE_SINKS CTS_GATE_LEAF_SINKS CTS_LEAF_GROUP CTS_LEAF_BUFFER CTS_DELAY_BUFFER CTS_DELAY_ROUNDS CTS_DELAY_STEP CTS_BANK_TOLERANCE CTS_BANK_SIZES \
  SETUP_MARGIN HOLD_MARGIN ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_SLEW_MARGIN HOLD_BUFFER_PERCENT DONT_USE_CELLS MIN_TRUNK_LAYER MAX_TRUNK_LAYER \
  ROUTING_ADJUSTMENTS CONGESTION_ITERATIONS ROUTE_THREADS DETAILED_ROUTE_ITERATIONS FILL_CELLS CLOCK_PORTS SKEW_LIMIT BANK_SPREAD_LIMIT \
  CLOCK_PIN_SLEW PIN_ACCESS_REACH ECO_SETUP_MARGIN ECO_CLOCK_SLEW ECO_CLUSTER_REACH ECO_SLEW_MARGIN ECO_SLEW_TARGET ECO_WIRE_SCALE ECO_HOLD_MARGIN ECO_SKEW_TARGET \
  REPAIR_SLEW REPAIR_REACH REPAIR_BUFFER REPAIR_DRIVER_SIDE_LOADS REPAIR_CLOCK_SLEW REPAIR_HOLD_MARGIN REPAIR_REROUTE TRUNK_ECO_REACH TRUNK_ECO_GAP TRUNK_ECO_STACK TRUNK_ECO_ROUNDS \
  SLEW_ECO_HOLD_TRUNKS SLEW_ECO_PLACE CLOSE_LEAF_REACH CLOSE_CORRIDOR CLOSE_END_GAP CLOSE_WIDE_GAP \
  CTS_LEAF_REACH CTS_DRIVER_REACH CTS_LEAF_SPAN CTS_LEAF_SLEW CTS_LEAF_ROUNDS CTS_PIN_SLEW CTS_SKEW_BUDGET CTS_BANK_BUDGET GROUTE_SLEW_MARGIN \
  TRUNK_PASSES
export SDC_SHIFT $(BACKEND_SETTINGS)

.PHONY: tree groute droute eco-timing cts route finish eco eco-leaves eco-repair eco-trunks eco-slew eco-touchup eco-close check-skew check-vt rules-report checks-selftest

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

cts: place
	$(STAMP) cts --inputs $(BUILD)/3_2_place.odb $(SDC_FUNC) flow/cts.tcl flow/corners.tcl flow/padding.tcl flow/hold.tcl \
	  --vars PLATFORM THREADS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_REACH CTS_MACRO_BUFFER \
	    CTS_MACRO_UPSIZE CTS_SMALL_GATE CTS_SMALL_GATE_SINKS CTS_GATE_LEAF_SINKS CTS_LEAF_GROUP CTS_LEAF_BUFFER CTS_DELAY_BUFFER CTS_DELAY_ROUNDS CTS_DELAY_STEP CTS_BANK_TOLERANCE CTS_BANK_SIZES \
	    SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT DONT_USE_CELLS \
	  --outputs $(BUILD)/4_cts.odb -- \
	  $(OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl

route: cts
	$(STAMP) route --inputs $(BUILD)/4_cts.odb $(SDC_FUNC) flow/route.tcl flow/corners.tcl flow/padding.tcl flow/hold.tcl \
	  --vars PLATFORM THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER MAX_TRUNK_LAYER \
	    ROUTING_ADJUSTMENTS CONGESTION_ITERATIONS ROUTE_THREADS DETAILED_ROUTE_ITERATIONS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_SLEW_MARGIN HOLD_BUFFER_PERCENT DONT_USE_CELLS \
	  --outputs $(BUILD)/5_route.odb -- \
	  $(OPENROAD) -log $(LOGS)/5_route.log flow/route.tcl

finish: route
	$(STAMP) finish --inputs $(BUILD)/5_route.odb flow/finish.tcl flow/corners.tcl flow/route_image.py flow/def_paths.py \
	  --vars PLATFORM THREADS FILL_CELLS \
	  --outputs $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef \
	    $(BUILD)/6_final.gds -- \
	  $(OPENROAD) -log $(LOGS)/6_final.log flow/finish.tcl

# The ECO swaps cell flavours on the routed database against its extracted
# parasitics and writes its own final views under $(ECO_BUILD). Sign-off and
# the own checks read those.
eco: finish
	@mkdir -p $(ECO_BUILD)/logs
	$(STAMP) eco --inputs $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_FUNC) flow/eco.tcl flow/corners.tcl \
	  --vars PLATFORM THREADS DONT_USE_CELLS ECO_SETUP_MARGIN \
	  --outputs $(ECO_BUILD)/5_route.odb -- \
	  env ECO_SOURCE=$(BUILD) BUILD=$(ECO_BUILD) $(OPENROAD) -log $(ECO_BUILD)/logs/5_route.log flow/eco.tcl
	BUILD=$(ECO_BUILD) $(STAMP) finish --inputs $(ECO_BUILD)/5_route.odb flow/finish.tcl flow/corners.tcl flow/route_image.py flow/def_paths.py \
	  --vars PLATFORM THREADS FILL_CELLS \
	  --outputs $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.spef \
	    $(ECO_BUILD)/6_final.gds -- \
	  env BUILD=$(ECO_BUILD) $(OPENROAD) -log $(ECO_BUILD)/logs/6_final.log flow/finish.tcl

# The leaf ECO mends clock leaves, skew, hold and slew on the routed
# database, gives the clock trunks guides on M6 and M7 alone and routes the
# block again (flow/eco_leaves.tcl); a second session extracts it and picks
# the flavour swaps, a third applies them to the routed database
# (flow/eco_swaps.tcl); its final views are written under $(LEAF_ECO_BUILD).
eco-leaves: finish
	@mkdir -p $(LEAF_ECO_BUILD)/logs
	$(STAMP) eco_leaves --inputs $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_FUNC) flow/eco_leaves.tcl flow/eco_swaps.tcl \
	    flow/trunk_guides.tcl flow/corners.tcl flow/hold.tcl flow/padding.tcl \
	  --vars PLATFORM THREADS DONT_USE_CELLS ECO_SETUP_MARGIN ECO_CLOCK_SLEW ECO_CLUSTER_REACH ECO_SLEW_MARGIN ECO_SLEW_TARGET ECO_WIRE_SCALE \
	    ECO_HOLD_MARGIN ECO_SKEW_TARGET CLOCK_PORTS \
	    MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER MAX_TRUNK_LAYER ROUTING_ADJUSTMENTS DETAILED_ROUTE_ITERATIONS ROUTE_THREADS \
	    HOLD_BUFFER_PERCENT \
	  --outputs $(LEAF_ECO_BUILD)/5_route.odb -- \
	  sh -c 'env ECO_SOURCE=$(BUILD) BUILD=$(LEAF_ECO_BUILD) $(OPENROAD) -log $(LEAF_ECO_BUILD)/logs/5_route.log flow/eco_leaves.tcl \
	    && env SWAP_STEP=pick BUILD=$(LEAF_ECO_BUILD) $(OPENROAD) -log $(LEAF_ECO_BUILD)/logs/5_swaps.log flow/eco_swaps.tcl \
	    && env SWAP_STEP=apply BUILD=$(LEAF_ECO_BUILD) $(OPENROAD) -log $(LEAF_ECO_BUILD)/logs/5_apply.log flow/eco_swaps.tcl'
	BUILD=$(LEAF_ECO_BUILD) $(STAMP) finish --inputs $(LEAF_ECO_BUILD)/5_route.odb flow/finish.tcl flow/corners.tcl flow/route_image.py flow/def_paths.py \
	  --vars PLATFORM THREADS FILL_CELLS \
	  --outputs $(LEAF_ECO_BUILD)/6_final.odb $(LEAF_ECO_BUILD)/6_final.def $(LEAF_ECO_BUILD)/6_final.v $(LEAF_ECO_BUILD)/6_final.spef \
	    $(LEAF_ECO_BUILD)/6_final.gds -- \
	  env BUILD=$(LEAF_ECO_BUILD) $(OPENROAD) -log $(LEAF_ECO_BUILD)/logs/6_final.log flow/finish.tcl

# The repair ECO mends slew and hold on the leaf ECO's extraction, routes the
# changed nets again, extracts, swaps flavours where setup is short, and
# writes its final views under $(REPAIR_ECO_BUILD).
eco-repair: eco-leaves
	@mkdir -p $(REPAIR_ECO_BUILD)/logs
	$(STAMP) eco_repair --inputs $(LEAF_ECO_BUILD)/6_final.odb $(LEAF_ECO_BUILD)/6_final.spef $(SDC_FUNC) flow/eco_repair.tcl \
	    flow/eco_swaps.tcl flow/trunk_guides.tcl flow/corners.tcl flow/hold.tcl flow/padding.tcl \
	  --vars PLATFORM THREADS DONT_USE_CELLS ECO_SETUP_MARGIN REPAIR_SLEW REPAIR_REACH REPAIR_BUFFER REPAIR_DRIVER_SIDE_LOADS REPAIR_CLOCK_SLEW REPAIR_HOLD_MARGIN REPAIR_REROUTE \
	    CLOCK_PORTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER MAX_TRUNK_LAYER ROUTING_ADJUSTMENTS DETAILED_ROUTE_ITERATIONS ROUTE_THREADS \
	    HOLD_BUFFER_PERCENT \
	  --outputs $(REPAIR_ECO_BUILD)/5_route.odb -- \
	  sh -c 'env ECO_SOURCE=$(LEAF_ECO_BUILD) BUILD=$(REPAIR_ECO_BUILD) $(OPENROAD) -log $(REPAIR_ECO_BUILD)/logs/5_route.log flow/eco_repair.tcl \
	    && env SWAP_STEP=pick BUILD=$(REPAIR_ECO_BUILD) $(OPENROAD) -log $(REPAIR_ECO_BUILD)/logs/5_swaps.log flow/eco_swaps.tcl \
	    && env SWAP_STEP=apply BUILD=$(REPAIR_ECO_BUILD) $(OPENROAD) -log $(REPAIR_ECO_BUILD)/logs/5_apply.log flow/eco_swaps.tcl'
	BUILD=$(REPAIR_ECO_BUILD) $(STAMP) finish --inputs $(REPAIR_ECO_BUILD)/5_route.odb flow/finish.tcl flow/corners.tcl flow/route_image.py flow/def_paths.py \
	  --vars PLATFORM THREADS FILL_CELLS \
	  --outputs $(REPAIR_ECO_BUILD)/6_final.odb $(REPAIR_ECO_BUILD)/6_final.def $(REPAIR_ECO_BUILD)/6_final.v $(REPAIR_ECO_BUILD)/6_final.spef \
	    $(REPAIR_ECO_BUILD)/6_final.gds -- \
	  env BUILD=$(REPAIR_ECO_BUILD) $(OPENROAD) -log $(REPAIR_ECO_BUILD)/logs/6_final.log flow/finish.tcl

# The trunk ECO routes the failing clock trunks again ahead of the signal
# nets beside them, and those around the trunks, on the repair ECO's final
# database (flow/eco_trunks.tcl); then extraction and flavour swaps as above.
eco-trunks: eco-repair
	@mkdir -p $(TRUNK_ECO_BUILD)/logs
	$(STAMP) eco_trunks --inputs $(REPAIR_ECO_BUILD)/6_final.odb $(SDC_FUNC) flow/eco_trunks.tcl flow/eco_swaps.tcl \
	    flow/trunk_guides.tcl flow/corners.tcl \
	  --vars PLATFORM THREADS DONT_USE_CELLS ECO_SETUP_MARGIN TRUNK_ECO_REACH TRUNK_ECO_GAP TRUNK_ECO_STACK TRUNK_ECO_ROUNDS PIN_ACCESS_REACH \
	    CLOCK_PORTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER MAX_TRUNK_LAYER ROUTING_ADJUSTMENTS DETAILED_ROUTE_ITERATIONS ROUTE_THREADS \
	  --outputs $(TRUNK_ECO_BUILD)/5_route.odb -- \
	  sh -c 'input=$(REPAIR_ECO_BUILD)/6_final.odb; round=1; \
	    while [ $$round -le $(TRUNK_ECO_ROUNDS) ]; do \
	      output=$(TRUNK_ECO_BUILD)/5_round$$round.odb; \
	      env TRUNK_ECO_STEP=round TRUNK_ECO_ROUND=$$round TRUNK_ECO_INPUT=$$input TRUNK_ECO_OUTPUT=$$output \
	        BUILD=$(TRUNK_ECO_BUILD) $(OPENROAD) -log $(TRUNK_ECO_BUILD)/logs/5_round$$round.log flow/eco_trunks.tcl || exit 1; \
	      input=$$output; \
	      [ "$$(cat $$output.left)" = 0 ] && break; \
	      round=$$((round + 1)); \
	    done; \
	    env TRUNK_ECO_STEP=fill TRUNK_ECO_INPUT=$$input BUILD=$(TRUNK_ECO_BUILD) \
	      $(OPENROAD) -log $(TRUNK_ECO_BUILD)/logs/5_fill.log flow/eco_trunks.tcl \
	    && env SWAP_STEP=pick BUILD=$(TRUNK_ECO_BUILD) $(OPENROAD) -log $(TRUNK_ECO_BUILD)/logs/5_swaps.log flow/eco_swaps.tcl \
	    && env SWAP_STEP=apply BUILD=$(TRUNK_ECO_BUILD) $(OPENROAD) -log $(TRUNK_ECO_BUILD)/logs/5_apply.log flow/eco_swaps.tcl'
	BUILD=$(TRUNK_ECO_BUILD) $(STAMP) finish --inputs $(TRUNK_ECO_BUILD)/5_route.odb flow/finish.tcl flow/corners.tcl flow/route_image.py flow/def_paths.py \
	  --vars PLATFORM THREADS FILL_CELLS \
	  --outputs $(TRUNK_ECO_BUILD)/6_final.odb $(TRUNK_ECO_BUILD)/6_final.def $(TRUNK_ECO_BUILD)/6_final.v $(TRUNK_ECO_BUILD)/6_final.spef \
	    $(TRUNK_ECO_BUILD)/6_final.gds -- \
	  env BUILD=$(TRUNK_ECO_BUILD) $(OPENROAD) -log $(TRUNK_ECO_BUILD)/logs/6_final.log flow/finish.tcl

# The slew ECO buffers the nets over REPAIR_SLEW after the trunk ECO and
# routes them again with the trunks held (flow/eco_slew.tcl); then
# extraction and flavour swaps as above.
eco-slew: eco-trunks
	@mkdir -p $(SLEW_ECO_BUILD)/logs
	$(STAMP) eco_slew --inputs $(TRUNK_ECO_BUILD)/6_final.odb $(TRUNK_ECO_BUILD)/6_final.spef $(SDC_FUNC) flow/eco_slew.tcl \
	    flow/eco_swaps.tcl flow/trunk_guides.tcl flow/corners.tcl flow/padding.tcl flow/hold.tcl \
	  --vars PLATFORM THREADS DONT_USE_CELLS ECO_SETUP_MARGIN REPAIR_SLEW REPAIR_REACH REPAIR_BUFFER REPAIR_DRIVER_SIDE_LOADS \
	    REPAIR_HOLD_MARGIN HOLD_BUFFER_PERCENT REPAIR_CLOCK_SLEW SLEW_ECO_HOLD_TRUNKS SLEW_ECO_PLACE \
	    CLOCK_PORTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER MAX_TRUNK_LAYER ROUTING_ADJUSTMENTS DETAILED_ROUTE_ITERATIONS ROUTE_THREADS \
	  --outputs $(SLEW_ECO_BUILD)/5_route.odb -- \
	  sh -c 'env ECO_SOURCE=$(TRUNK_ECO_BUILD) BUILD=$(SLEW_ECO_BUILD) $(OPENROAD) -log $(SLEW_ECO_BUILD)/logs/5_route.log flow/eco_slew.tcl \
	    && env SWAP_STEP=pick BUILD=$(SLEW_ECO_BUILD) $(OPENROAD) -log $(SLEW_ECO_BUILD)/logs/5_swaps.log flow/eco_swaps.tcl \
	    && env SWAP_STEP=apply BUILD=$(SLEW_ECO_BUILD) $(OPENROAD) -log $(SLEW_ECO_BUILD)/logs/5_apply.log flow/eco_swaps.tcl'
	BUILD=$(SLEW_ECO_BUILD) $(STAMP) finish --inputs $(SLEW_ECO_BUILD)/5_route.odb flow/finish.tcl flow/corners.tcl flow/route_image.py flow/def_paths.py \
	  --vars PLATFORM THREADS FILL_CELLS \
	  --outputs $(SLEW_ECO_BUILD)/6_final.odb $(SLEW_ECO_BUILD)/6_final.def $(SLEW_ECO_BUILD)/6_final.v $(SLEW_ECO_BUILD)/6_final.spef \
	    $(SLEW_ECO_BUILD)/6_final.gds -- \
	  env BUILD=$(SLEW_ECO_BUILD) $(OPENROAD) -log $(SLEW_ECO_BUILD)/logs/6_final.log flow/finish.tcl

# The touch-up ECO runs the slew ECO's script on the slew ECO's final views.
eco-touchup: eco-slew
	@mkdir -p $(TOUCHUP_ECO_BUILD)/logs
	$(STAMP) eco_touchup --inputs $(SLEW_ECO_BUILD)/6_final.odb $(SLEW_ECO_BUILD)/6_final.spef $(SDC_FUNC) flow/eco_slew.tcl \
	    flow/eco_swaps.tcl flow/trunk_guides.tcl flow/corners.tcl flow/padding.tcl flow/hold.tcl \
	  --vars PLATFORM THREADS DONT_USE_CELLS ECO_SETUP_MARGIN REPAIR_SLEW REPAIR_REACH REPAIR_BUFFER REPAIR_DRIVER_SIDE_LOADS \
	    REPAIR_HOLD_MARGIN HOLD_BUFFER_PERCENT REPAIR_CLOCK_SLEW SLEW_ECO_HOLD_TRUNKS SLEW_ECO_PLACE \
	    CLOCK_PORTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER MAX_TRUNK_LAYER ROUTING_ADJUSTMENTS DETAILED_ROUTE_ITERATIONS ROUTE_THREADS \
	  --outputs $(TOUCHUP_ECO_BUILD)/5_route.odb -- \
	  sh -c 'env ECO_SOURCE=$(SLEW_ECO_BUILD) BUILD=$(TOUCHUP_ECO_BUILD) SLEW_ECO_PLACE=middle $(OPENROAD) -log $(TOUCHUP_ECO_BUILD)/logs/5_route.log flow/eco_slew.tcl \
	    && env SWAP_STEP=pick BUILD=$(TOUCHUP_ECO_BUILD) $(OPENROAD) -log $(TOUCHUP_ECO_BUILD)/logs/5_swaps.log flow/eco_swaps.tcl \
	    && env SWAP_STEP=apply BUILD=$(TOUCHUP_ECO_BUILD) $(OPENROAD) -log $(TOUCHUP_ECO_BUILD)/logs/5_apply.log flow/eco_swaps.tcl'
	BUILD=$(TOUCHUP_ECO_BUILD) $(STAMP) finish --inputs $(TOUCHUP_ECO_BUILD)/5_route.odb flow/finish.tcl flow/corners.tcl flow/route_image.py flow/def_paths.py \
	  --vars PLATFORM THREADS FILL_CELLS \
	  --outputs $(TOUCHUP_ECO_BUILD)/6_final.odb $(TOUCHUP_ECO_BUILD)/6_final.def $(TOUCHUP_ECO_BUILD)/6_final.v $(TOUCHUP_ECO_BUILD)/6_final.spef \
	    $(TOUCHUP_ECO_BUILD)/6_final.gds -- \
	  env BUILD=$(TOUCHUP_ECO_BUILD) $(OPENROAD) -log $(TOUCHUP_ECO_BUILD)/logs/6_final.log flow/finish.tcl

# The closing ECO moves slow clock leaves' drivers and routes the trunks that
# still leave M6 and M7 again (flow/eco_close.tcl); then extraction and
# flavour swaps as above.
eco-close: eco-touchup
	@mkdir -p $(CLOSE_ECO_BUILD)/logs
	$(STAMP) eco_close --inputs $(TOUCHUP_ECO_BUILD)/6_final.odb $(TOUCHUP_ECO_BUILD)/6_final.spef $(SDC_FUNC) flow/eco_close.tcl \
	    flow/eco_swaps.tcl flow/trunk_guides.tcl flow/corners.tcl flow/padding.tcl \
	  --vars PLATFORM THREADS DONT_USE_CELLS ECO_SETUP_MARGIN REPAIR_CLOCK_SLEW CLOSE_LEAF_REACH CLOSE_CORRIDOR CLOSE_END_GAP CLOSE_WIDE_GAP \
	    PIN_ACCESS_REACH TRUNK_ECO_GAP TRUNK_ECO_STACK \
	    CLOCK_PORTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER MAX_TRUNK_LAYER ROUTING_ADJUSTMENTS DETAILED_ROUTE_ITERATIONS ROUTE_THREADS \
	  --outputs $(CLOSE_ECO_BUILD)/5_route.odb -- \
	  sh -c 'env ECO_SOURCE=$(TOUCHUP_ECO_BUILD) BUILD=$(CLOSE_ECO_BUILD) $(OPENROAD) -log $(CLOSE_ECO_BUILD)/logs/5_route.log flow/eco_close.tcl \
	    && env SWAP_STEP=pick BUILD=$(CLOSE_ECO_BUILD) $(OPENROAD) -log $(CLOSE_ECO_BUILD)/logs/5_swaps.log flow/eco_swaps.tcl \
	    && env SWAP_STEP=apply BUILD=$(CLOSE_ECO_BUILD) $(OPENROAD) -log $(CLOSE_ECO_BUILD)/logs/5_apply.log flow/eco_swaps.tcl'
	BUILD=$(CLOSE_ECO_BUILD) $(STAMP) finish --inputs $(CLOSE_ECO_BUILD)/5_route.odb flow/finish.tcl flow/corners.tcl flow/route_image.py flow/def_paths.py \
	  --vars PLATFORM THREADS FILL_CELLS \
	  --outputs $(CLOSE_ECO_BUILD)/6_final.odb $(CLOSE_ECO_BUILD)/6_final.def $(CLOSE_ECO_BUILD)/6_final.v $(CLOSE_ECO_BUILD)/6_final.spef \
	    $(CLOSE_ECO_BUILD)/6_final.gds -- \
	  env BUILD=$(CLOSE_ECO_BUILD) $(OPENROAD) -log $(CLOSE_ECO_BUILD)/logs/6_final.log flow/finish.tcl

tree: place
	@mkdir -p $(NEXT_BUILD)/logs
	BUILD=$(NEXT_BUILD) $(STAMP) tree --inputs $(BUILD)/3_2_place.odb $(SDC_FUNC) flow/tree.tcl flow/clock_rules.tcl flow/corners.tcl \
	    flow/padding.tcl flow/hold.tcl \
	  --vars PLATFORM THREADS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_REACH CTS_MACRO_BUFFER \
	    CTS_MACRO_UPSIZE CTS_SMALL_GATE CTS_SMALL_GATE_SINKS CTS_GATE_LEAF_SINKS CTS_LEAF_GROUP CTS_LEAF_BUFFER CTS_DELAY_BUFFER CTS_DELAY_ROUNDS CTS_DELAY_STEP CTS_BANK_TOLERANCE CTS_BANK_SIZES \
	    CTS_LEAF_REACH CTS_DRIVER_REACH CTS_LEAF_SPAN CTS_LEAF_SLEW CTS_LEAF_ROUNDS CTS_PIN_SLEW CTS_SKEW_BUDGET CTS_BANK_BUDGET CLOCK_PORTS \
	    SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT DONT_USE_CELLS \
	  --outputs $(NEXT_BUILD)/4_cts.odb -- \
	  env BUILD=$(NEXT_BUILD) TREE_INPUT=$(BUILD)/3_2_place.odb $(OPENROAD) -log $(NEXT_BUILD)/logs/4_cts.log flow/tree.tcl

groute: tree
	BUILD=$(NEXT_BUILD) $(STAMP) groute --inputs $(NEXT_BUILD)/4_cts.odb $(SDC_FUNC) flow/groute.tcl flow/clock_rules.tcl flow/corners.tcl \
	    flow/padding.tcl flow/hold.tcl \
	  --vars PLATFORM THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER MAX_TRUNK_LAYER CLOCK_PORTS \
	    ROUTING_ADJUSTMENTS CONGESTION_ITERATIONS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN GROUTE_SLEW_MARGIN HOLD_BUFFER_PERCENT DONT_USE_CELLS \
	  --outputs $(NEXT_BUILD)/5_1_grt.odb -- \
	  env BUILD=$(NEXT_BUILD) ROUTE_INPUT=$(NEXT_BUILD)/4_cts.odb $(OPENROAD) -log $(NEXT_BUILD)/logs/5_1_grt.log flow/groute.tcl

# Each step of the detailed route runs in a session of its own.
droute: groute
	BUILD=$(NEXT_BUILD) $(STAMP) droute --inputs $(NEXT_BUILD)/5_1_grt.odb flow/droute.tcl flow/clock_rules.tcl \
	  --vars CLOCK_PORTS MIN_TRUNK_LAYER MAX_TRUNK_LAYER PIN_ACCESS_REACH TRUNK_ECO_GAP TRUNK_ECO_STACK TRUNK_PASSES \
	    ROUTE_THREADS DETAILED_ROUTE_ITERATIONS \
	  --outputs $(NEXT_BUILD)/5_route.odb -- \
	  sh -c 'set -e; input=$(NEXT_BUILD)/5_1_grt.odb; \
	    for pass in $$(seq 1 $(TRUNK_PASSES)); do \
	      env BUILD=$(NEXT_BUILD) ROUTE_STEP=trunks ROUTE_INPUT=$$input ROUTE_OUTPUT=$(NEXT_BUILD)/5_2_trunks_$$pass.odb \
	        $(OPENROAD) -log $(NEXT_BUILD)/logs/5_2_trunks_$$pass.log flow/droute.tcl; \
	      input=$(NEXT_BUILD)/5_2_trunks_$$pass.odb; \
	    done; \
	    cp $$input $(NEXT_BUILD)/5_2_trunks.odb; \
	    env BUILD=$(NEXT_BUILD) ROUTE_STEP=leaves ROUTE_INPUT=$(NEXT_BUILD)/5_2_trunks.odb ROUTE_OUTPUT=$(NEXT_BUILD)/5_3_clocks.odb \
	      $(OPENROAD) -log $(NEXT_BUILD)/logs/5_3_clocks.log flow/droute.tcl \
	    && env BUILD=$(NEXT_BUILD) ROUTE_STEP=signals ROUTE_INPUT=$(NEXT_BUILD)/5_3_clocks.odb ROUTE_OUTPUT=$(NEXT_BUILD)/5_route.odb \
	      $(OPENROAD) -log $(NEXT_BUILD)/logs/5_route.log flow/droute.tcl'
	BUILD=$(NEXT_BUILD) $(STAMP) finish --inputs $(NEXT_BUILD)/5_route.odb flow/finish.tcl flow/corners.tcl flow/route_image.py flow/def_paths.py \
	  --vars PLATFORM THREADS FILL_CELLS \
	  --outputs $(NEXT_BUILD)/6_final.odb $(NEXT_BUILD)/6_final.def $(NEXT_BUILD)/6_final.v $(NEXT_BUILD)/6_final.spef \
	    $(NEXT_BUILD)/6_final.gds -- \
	  env BUILD=$(NEXT_BUILD) $(OPENROAD) -log $(NEXT_BUILD)/logs/6_final.log flow/finish.tcl

# The timing ECO repairs slew, clock leaves and hold on the route stage's
# extraction, routes the changed nets around the held clock nets, then
# extracts and swaps flavours (flow/eco_swaps.tcl).
TIMING_ECO_BUILD     = $(NEXT_BUILD)/eco
eco-timing: droute
	@mkdir -p $(TIMING_ECO_BUILD)/logs
	$(STAMP) eco_timing --inputs $(NEXT_BUILD)/6_final.odb $(NEXT_BUILD)/6_final.spef $(SDC_FUNC) flow/eco_timing.tcl \
	    flow/clock_rules.tcl flow/eco_swaps.tcl flow/corners.tcl flow/padding.tcl flow/hold.tcl \
	  --vars PLATFORM THREADS DONT_USE_CELLS ECO_SETUP_MARGIN REPAIR_SLEW REPAIR_REACH REPAIR_BUFFER REPAIR_DRIVER_SIDE_LOADS \
	    REPAIR_HOLD_MARGIN HOLD_BUFFER_PERCENT REPAIR_CLOCK_SLEW CTS_LEAF_REACH CTS_DRIVER_REACH PIN_ACCESS_REACH \
	    CLOCK_PORTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER MAX_TRUNK_LAYER ROUTING_ADJUSTMENTS DETAILED_ROUTE_ITERATIONS ROUTE_THREADS \
	  --outputs $(TIMING_ECO_BUILD)/5_route.odb -- \
	  sh -c 'env ECO_SOURCE=$(NEXT_BUILD) BUILD=$(TIMING_ECO_BUILD) $(OPENROAD) -log $(TIMING_ECO_BUILD)/logs/5_route.log flow/eco_timing.tcl \
	    && env SWAP_STEP=pick BUILD=$(TIMING_ECO_BUILD) $(OPENROAD) -log $(TIMING_ECO_BUILD)/logs/5_swaps.log flow/eco_swaps.tcl \
	    && env SWAP_STEP=apply BUILD=$(TIMING_ECO_BUILD) $(OPENROAD) -log $(TIMING_ECO_BUILD)/logs/5_apply.log flow/eco_swaps.tcl'
	BUILD=$(TIMING_ECO_BUILD) $(STAMP) finish --inputs $(TIMING_ECO_BUILD)/5_route.odb flow/finish.tcl flow/corners.tcl flow/route_image.py flow/def_paths.py \
	  --vars PLATFORM THREADS FILL_CELLS \
	  --outputs $(TIMING_ECO_BUILD)/6_final.odb $(TIMING_ECO_BUILD)/6_final.def $(TIMING_ECO_BUILD)/6_final.v $(TIMING_ECO_BUILD)/6_final.spef \
	    $(TIMING_ECO_BUILD)/6_final.gds -- \
	  env BUILD=$(TIMING_ECO_BUILD) $(OPENROAD) -log $(TIMING_ECO_BUILD)/logs/6_final.log flow/finish.tcl

# ---------------------------------------------------------------------------
# Layout checks
# ---------------------------------------------------------------------------

check-skew: $(FINAL_STAGE)
	@status=0; \
	for mode in func shift; do \
	  SKEW_MODE=$$mode BUILD=$(FINAL_BUILD) $(OPENROAD) -log $(LOGS)/clock_skew_$$mode.log checks/clock_skew.tcl || status=1; \
	done; \
	cat $(FINAL_BUILD)/reports/clock_skew_func.txt $(FINAL_BUILD)/reports/clock_skew_shift.txt > $(FINAL_BUILD)/reports/clock_skew.txt; \
	exit $$status

check-vt: $(FINAL_STAGE)
	python3 checks/vt_mix.py $(FINAL_BUILD)/6_final.def $(SLVT_LIMIT) $(FINAL_BUILD)/reports/vt_mix.txt

rules-report: $(FINAL_STAGE)
	BUILD=$(FINAL_BUILD) $(OPENROAD) -log $(LOGS)/rules_report.log checks/rules_report.tcl

# Each check must reject a broken copy of the final layout.
checks-selftest: $(FINAL_STAGE)
	@mkdir -p $(FINAL_BUILD)/selftest
	SELFTEST_CASE=rules BUILD=$(FINAL_BUILD) $(OPENROAD) -log $(LOGS)/selftest_rules.log checks/selftest_inputs.tcl
	SELFTEST_CASE=skew BUILD=$(FINAL_BUILD) $(OPENROAD) -log $(LOGS)/selftest_skew.log checks/selftest_inputs.tcl
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(FINAL_BUILD)/6_final.def > $(FINAL_BUILD)/selftest/vt_broken.def
	@status=0; \
	if RULES_DATABASE=$(FINAL_BUILD)/selftest/rules_broken.odb RULES_REPORT=$(FINAL_BUILD)/selftest/rules_report.txt \
	    BUILD=$(FINAL_BUILD) $(OPENROAD) -log $(LOGS)/selftest_rules_report.log checks/rules_report.tcl; then \
	  echo "checks-selftest: rules_report passed a broken layout"; status=1; \
	fi; \
	for rule in "Clock trunk exceptions" "Padding exceptions" "Reserved track exceptions"; do \
	  if ! grep -Eq "^$$rule: [1-9][0-9]*$$" $(FINAL_BUILD)/selftest/rules_report.txt; then \
	    echo "checks-selftest: rules_report missed the broken rule ($$rule)"; status=1; \
	  fi; \
	done; \
	if SKEW_MODE=func SKEW_DATABASE=$(FINAL_BUILD)/selftest/skew_broken.odb SKEW_SPEF=$(FINAL_BUILD)/selftest/skew_broken.spef \
	    SKEW_REPORT=$(FINAL_BUILD)/selftest/clock_skew.txt \
	    BUILD=$(FINAL_BUILD) $(OPENROAD) -log $(LOGS)/selftest_clock_skew.log checks/clock_skew.tcl; then \
	  echo "checks-selftest: clock_skew passed a broken layout"; status=1; \
	elif ! grep -q "skew .* over" $(FINAL_BUILD)/selftest/clock_skew.txt; then \
	  echo "checks-selftest: clock_skew failed without finding the broken skew"; status=1; \
	fi; \
	if python3 checks/vt_mix.py $(FINAL_BUILD)/selftest/vt_broken.def $(SLVT_LIMIT) $(FINAL_BUILD)/selftest/vt_mix.txt \
	    > $(FINAL_BUILD)/selftest/vt_mix.log 2>&1; then \
	  echo "checks-selftest: vt_mix passed a broken layout"; status=1; \
	elif ! grep -q "VT-FAIL SLVT share" $(FINAL_BUILD)/selftest/vt_mix.log $(FINAL_BUILD)/selftest/vt_mix.txt; then \
	  echo "checks-selftest: vt_mix failed without finding the SLVT share"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "checks-selftest: every check rejected its broken input"; fi; \
	exit $$status
