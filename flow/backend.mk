# ---------------------------------------------------------------------------
# backend.mk : clock tree, routing, ECO and layout checks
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
HOLD_BUFFER_PERCENT  = 40
DONT_USE_CELLS       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*

# Clock leaves (flow/tree.tcl): registers within CTS_LEAF_REACH um form one
# group, each group but the largest gets a copy of its driver, a driver
# farther than CTS_DRIVER_REACH um from its group's centre moves there, and
# a leaf over CTS_LEAF_SPAN um or CTS_LEAF_SLEW (ps, SS, placement
# estimates) is halved, in up to CTS_LEAF_ROUNDS rounds. A macro clock
# buffer whose pin is over CTS_PIN_SLEW is upsized. The stage fails over
# CTS_LEAF_SLEW, CTS_PIN_SLEW or CTS_SKEW_BUDGET (ps, SS, placement
# estimates). The global-route stage first gives a list bank still over
# CTS_BANK_TOLERANCE ahead of the latest a delay cell of CTS_BANK_DELAY_CELLS
# ahead of its buffer, and fails over CTS_BANK_BUDGET.
CTS_LEAF_REACH       = 20
CTS_DRIVER_REACH     = 15
CTS_LEAF_SPAN        = 40
CTS_LEAF_SLEW        = 37
CTS_LEAF_ROUNDS      = 3
CTS_PIN_SLEW         = 55
CTS_SKEW_BUDGET      = 70
CTS_BANK_BUDGET      = 15
CTS_BANK_DELAY_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Routing
MIN_TRUNK_LAYER      = M6
MAX_TRUNK_LAYER      = M7
ROUTING_ADJUSTMENTS  = M2 0.2 M3 0.2 M4 0.15 M5 0.15 M6 0 M7 0
CONGESTION_ITERATIONS = 30
ROUTE_SETUP_MARGIN   = 40
# The global route repairs hold to 10 ps, not to the up to 27.7 ps that
# hold lost from global-route estimates to extraction in release 1.0: with
# 30 ps its repair tried each of about 4,400 endpoints at a global-route
# update per try (run record "Setup margin and stage time after release
# 1.1", section 6). The timing ECO repairs hold on the extraction.
ROUTE_HOLD_MARGIN    = 10
GROUTE_SLEW_MARGIN   = 30
ROUTE_THREADS        = 12
DETAILED_ROUTE_ITERATIONS = 24

# Route stage (flow/droute.tcl): the clock trunks are routed alone on M6
# and M7, with M1 to M5 blocked outside their windows of pin access, in up
# to TRUNK_PASSES passes; each pass after the first takes up again the
# trunks with shapes below M6 outside their own pin access, with only their
# windows open. Then the clock leaves are routed, then the signal nets
# around the trunks held as fixed wiring.
TRUNK_PASSES         = 4

# Windows of pin access of the clock trunks (flow/clock_rules.tcl): each pin
# grown by PIN_ACCESS_REACH um, by at most half the gap to the nearest other
# trunk pin less TRUNK_ECO_GAP um, and by at least TRUNK_ECO_STACK um
PIN_ACCESS_REACH     = 1.0
TRUNK_ECO_GAP        = 0.1
TRUNK_ECO_STACK      = 0.15

# Timing ECO (flow/eco_timing.tcl, flow/eco_swaps.tcl) on the route stage's
# extraction: each group of loads (within REPAIR_REACH um) with a pin over
# REPAIR_SLEW (ps, SS) gets a REPAIR_BUFFER at its centre, or halfway to
# the driver for REPAIR_DRIVER_SIDE_LOADS loads or fewer; a clock leaf with
# a register clock pin over REPAIR_CLOCK_SLEW (ps, SS) is split and its
# driver moved as in the tree stage; the driver of a macro clock pin over
# REPAIR_CLOCK_SLEW moves beside the pin; hold is repaired with
# REPAIR_HOLD_MARGIN (ps); a hold buffer on a path short of
# ECO_SETUP_MARGIN (ps, SS) is taken out where hold allows.
ECO_SETUP_MARGIN     = 5
# Flavour swaps (flow/eco_swaps.tcl) on the ECO's extraction, on paths short
# of ECO_SWAP_MARGIN (ps, SS). Picked on the release 1.1 ECO database: a
# margin of 5 gave +6.4 ps with 129 swaps, 10 gave +15.0 ps with 188, 13
# gave +13.9 ps with 184 and 16 gave +16.8 ps with 235, hold 9.7 ps at FF in
# each.
ECO_SWAP_MARGIN      = 10
# Router-rule ECO (flow/eco_drc.tcl): the places of ECO_DRC_LIST, written by
# flow/eco_drc_list.py from the routing check's violation list, have their
# signal nets routed again. Its whole-block checks run on global-routing
# cells of ECO_DRC_GCELL um, which cut fewer shapes at their edges than the
# route's cells (run record "Router-rule ECO", section 2).
ECO_DRC_LIST         = flow/eco_drc_nets.txt
ECO_DRC_GCELL        = 4.0
# With ECO_DRC_MOVE = 1, the cell with the pin nearest each place leaves its
# sites and is legalized alone before the route; with 0 only the nets are
# routed again.
ECO_DRC_MOVE         = 1
REPAIR_SLEW          = 280
REPAIR_REACH         = 10
REPAIR_BUFFER        = BUFx6f_ASAP7_75t_L
REPAIR_DRIVER_SIDE_LOADS = 3
REPAIR_CLOCK_SLEW    = 58
REPAIR_HOLD_MARGIN   = 5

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

# Sign-off and the own checks read the final views of the timing ECO.
TIMING_ECO_BUILD     = $(BUILD)/eco
ECO_DRC_BEFORE       = $(TIMING_ECO_BUILD)/reports/eco_drc_before.rpt
FINAL_STAGE          = eco-timing
FINAL_BUILD          = $(TIMING_ECO_BUILD)

SDC_SHIFT ?= constraints/mre_shift.sdc

BACKEND_SETTINGS := $(shell sed -n 's/^\([A-Z_]*\) *=.*/\1/p' flow/backend.mk)
export SDC_SHIFT $(BACKEND_SETTINGS)

.PHONY: tree groute droute eco-timing check-skew check-vt rules-report checks-selftest

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

tree: place
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) $(STAMP) tree --inputs $(BUILD)/3_2_place.odb $(SDC_FUNC) flow/tree.tcl flow/clock_rules.tcl flow/corners.tcl \
	    flow/padding.tcl flow/hold.tcl \
	  --vars PLATFORM THREADS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_REACH CTS_MACRO_BUFFER \
	    CTS_MACRO_UPSIZE CTS_SMALL_GATE CTS_SMALL_GATE_SINKS CTS_GATE_LEAF_SINKS CTS_LEAF_GROUP CTS_LEAF_BUFFER CTS_DELAY_BUFFER CTS_DELAY_ROUNDS CTS_DELAY_STEP CTS_BANK_TOLERANCE CTS_BANK_SIZES \
	    CTS_LEAF_REACH CTS_DRIVER_REACH CTS_LEAF_SPAN CTS_LEAF_SLEW CTS_LEAF_ROUNDS CTS_PIN_SLEW CTS_SKEW_BUDGET CTS_BANK_BUDGET CLOCK_PORTS \
	    SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT DONT_USE_CELLS \
	  --outputs $(BUILD)/4_cts.odb -- \
	  env BUILD=$(BUILD) TREE_INPUT=$(BUILD)/3_2_place.odb $(OPENROAD) -log $(BUILD)/logs/4_cts.log flow/tree.tcl

groute: tree
	BUILD=$(BUILD) $(STAMP) groute --inputs $(BUILD)/4_cts.odb $(SDC_FUNC) flow/groute.tcl flow/clock_rules.tcl flow/corners.tcl \
	    flow/padding.tcl flow/hold.tcl \
	  --vars PLATFORM THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER MAX_TRUNK_LAYER CLOCK_PORTS \
	    ROUTING_ADJUSTMENTS CONGESTION_ITERATIONS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN GROUTE_SLEW_MARGIN HOLD_BUFFER_PERCENT DONT_USE_CELLS \
	    CTS_BANK_TOLERANCE CTS_BANK_BUDGET CTS_BANK_DELAY_CELLS \
	  --outputs $(BUILD)/5_1_grt.odb -- \
	  env BUILD=$(BUILD) ROUTE_INPUT=$(BUILD)/4_cts.odb $(OPENROAD) -log $(BUILD)/logs/5_1_grt.log flow/groute.tcl

# Each step of the detailed route runs in a session of its own.
droute: groute
	BUILD=$(BUILD) $(STAMP) droute --inputs $(BUILD)/5_1_grt.odb flow/droute.tcl flow/clock_rules.tcl \
	  --vars CLOCK_PORTS MIN_TRUNK_LAYER MAX_TRUNK_LAYER PIN_ACCESS_REACH TRUNK_ECO_GAP TRUNK_ECO_STACK TRUNK_PASSES \
	    ROUTE_THREADS DETAILED_ROUTE_ITERATIONS \
	  --outputs $(BUILD)/5_route.odb -- \
	  sh -c 'set -e; input=$(BUILD)/5_1_grt.odb; \
	    for pass in $$(seq 1 $(TRUNK_PASSES)); do \
	      env BUILD=$(BUILD) ROUTE_STEP=trunks ROUTE_INPUT=$$input ROUTE_OUTPUT=$(BUILD)/5_2_trunks_$$pass.odb \
	        $(OPENROAD) -log $(BUILD)/logs/5_2_trunks_$$pass.log flow/droute.tcl; \
	      input=$(BUILD)/5_2_trunks_$$pass.odb; \
	    done; \
	    cp $$input $(BUILD)/5_2_trunks.odb; \
	    env BUILD=$(BUILD) ROUTE_STEP=leaves ROUTE_INPUT=$(BUILD)/5_2_trunks.odb ROUTE_OUTPUT=$(BUILD)/5_3_clocks.odb \
	      $(OPENROAD) -log $(BUILD)/logs/5_3_clocks.log flow/droute.tcl \
	    && env BUILD=$(BUILD) ROUTE_STEP=signals ROUTE_INPUT=$(BUILD)/5_3_clocks.odb ROUTE_OUTPUT=$(BUILD)/5_route.odb \
	      $(OPENROAD) -log $(BUILD)/logs/5_route.log flow/droute.tcl'
	BUILD=$(BUILD) $(STAMP) finish --inputs $(BUILD)/5_route.odb flow/finish.tcl flow/corners.tcl flow/route_image.py flow/def_paths.py \
	  --vars PLATFORM THREADS FILL_CELLS \
	  --outputs $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef \
	    $(BUILD)/6_final.gds -- \
	  env BUILD=$(BUILD) $(OPENROAD) -log $(BUILD)/logs/6_final.log flow/finish.tcl

# The timing ECO repairs slew, clock leaves and hold on the route stage's
# extraction and routes the changed nets around the held clock nets. The
# flavour swaps follow on its extraction (flow/eco_swaps.tcl), in a stamp of
# their own, so that a new swap margin does not route again. The router-rule
# ECO (flow/eco_drc.tcl) then checks the whole block and routes again the
# signal nets of any violation that the router left uncounted.
eco-timing: droute
	@mkdir -p $(TIMING_ECO_BUILD)/logs
	$(STAMP) eco_timing --inputs $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(SDC_FUNC) flow/eco_timing.tcl \
	    flow/clock_rules.tcl flow/corners.tcl flow/padding.tcl flow/hold.tcl \
	  --vars PLATFORM THREADS DONT_USE_CELLS ECO_SETUP_MARGIN REPAIR_SLEW REPAIR_REACH REPAIR_BUFFER REPAIR_DRIVER_SIDE_LOADS \
	    REPAIR_HOLD_MARGIN HOLD_BUFFER_PERCENT REPAIR_CLOCK_SLEW CTS_LEAF_REACH CTS_DRIVER_REACH PIN_ACCESS_REACH \
	    CLOCK_PORTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER MAX_TRUNK_LAYER ROUTING_ADJUSTMENTS DETAILED_ROUTE_ITERATIONS ROUTE_THREADS \
	  --outputs $(TIMING_ECO_BUILD)/5_route_unswapped.odb -- \
	  env ECO_SOURCE=$(BUILD) BUILD=$(TIMING_ECO_BUILD) $(OPENROAD) -log $(TIMING_ECO_BUILD)/logs/5_route.log flow/eco_timing.tcl
	BUILD=$(TIMING_ECO_BUILD) $(STAMP) eco_swaps --inputs $(TIMING_ECO_BUILD)/5_route_unswapped.odb $(SDC_FUNC) flow/eco_swaps.tcl \
	    flow/corners.tcl \
	  --vars PLATFORM THREADS DONT_USE_CELLS ECO_SWAP_MARGIN \
	  --outputs $(TIMING_ECO_BUILD)/5_route_swapped.odb -- \
	  sh -c 'env SWAP_STEP=pick BUILD=$(TIMING_ECO_BUILD) $(OPENROAD) -log $(TIMING_ECO_BUILD)/logs/5_swaps.log flow/eco_swaps.tcl \
	    && env SWAP_STEP=apply BUILD=$(TIMING_ECO_BUILD) $(OPENROAD) -log $(TIMING_ECO_BUILD)/logs/5_apply.log flow/eco_swaps.tcl'
	BUILD=$(TIMING_ECO_BUILD) $(STAMP) eco_drc --inputs $(TIMING_ECO_BUILD)/5_route_swapped.odb $(ECO_DRC_LIST) \
	    flow/eco_drc.tcl flow/clock_rules.tcl flow/corners.tcl flow/padding.tcl \
	  --vars PLATFORM ROUTE_THREADS CLOCK_PORTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER MAX_TRUNK_LAYER \
	    ROUTING_ADJUSTMENTS DETAILED_ROUTE_ITERATIONS ECO_DRC_LIST ECO_DRC_GCELL ECO_DRC_MOVE \
	  --outputs $(TIMING_ECO_BUILD)/5_route.odb -- \
	  sh -c 'env ECO_DRC_STEP=check DATABASE=$(TIMING_ECO_BUILD)/5_route_swapped.odb REPORT=$(ECO_DRC_BEFORE) BUILD=$(TIMING_ECO_BUILD) \
	      $(OPENROAD) -log $(TIMING_ECO_BUILD)/logs/5_drc_before.log flow/eco_drc.tcl \
	    && env ECO_DRC_STEP=route BUILD=$(TIMING_ECO_BUILD) $(OPENROAD) -log $(TIMING_ECO_BUILD)/logs/5_drc_route.log flow/eco_drc.tcl \
	    && env ECO_DRC_STEP=check DATABASE=$(TIMING_ECO_BUILD)/5_route.odb REPORT=$(TIMING_ECO_BUILD)/reports/eco_drc_after.rpt \
	      BEFORE=$(ECO_DRC_BEFORE) BUILD=$(TIMING_ECO_BUILD) $(OPENROAD) -log $(TIMING_ECO_BUILD)/logs/5_drc_after.log flow/eco_drc.tcl \
	    || { rm -f $(TIMING_ECO_BUILD)/5_route.odb; exit 1; }'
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

# Each check must reject a broken copy of the final layout. The router-rule
# ECO's check must reject the database from before the ECO.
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
	if env ECO_DRC_STEP=check DATABASE=$(TIMING_ECO_BUILD)/5_route_swapped.odb REPORT=$(FINAL_BUILD)/selftest/eco_drc.rpt \
	    BEFORE=$(ECO_DRC_BEFORE) BUILD=$(FINAL_BUILD) $(OPENROAD) -log $(LOGS)/selftest_eco_drc.log flow/eco_drc.tcl; then \
	  echo "checks-selftest: the router-rule ECO's check passed the database before the ECO"; status=1; \
	elif ! grep -q "ECO DRC:   on a listed net" $(LOGS)/selftest_eco_drc.log; then \
	  echo "checks-selftest: the router-rule ECO's check failed without finding the listed violations"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "checks-selftest: every check rejected its broken input"; fi; \
	exit $$status
