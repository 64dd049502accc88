# Volute lane flow targets

FLOW_HOME ?= /opt/orfs/flow
LANE_WORK ?= $(CURDIR)/build/lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/volute_lane/base
LANE_CI_RESULTS = $(LANE_WORK)/results/asap7/volute_lane/ci

# DONT_USE_CELLS goes on the command line, since the platform overwrites it. DFFHQx4 is
# barred because it has no scan twin.
# Thread counts are pinned, since a run repeats exactly only at the same count. Detailed
# routing takes eight.
LANE_THREADS ?= 4
LANE_ROUTE_THREADS ?= 8
LANE_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(LANE_WORK) NUM_CORES=$(LANE_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*"

# CI places without the timing and routability passes, which take four fifths of the
# global placement's time and change none of what CI checks.
LANE_CI_ORFS = $(LANE_ORFS) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

# Check a placed database in both modes, then against the floorplan targets.
# $(1) flow command, $(2) results folder, $(3) database, $(4) stage (global or detailed)
define lane_checks
	env LANE_CHECK_MODE=func LANE_CHECK_STAGE=$(4) CHECK_ODB=$(2)/$(3) \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/lane/check_place.tcl RUN_LOG_NAME_STEM=3_check_$(4)_func
	env LANE_CHECK_MODE=scan_shift LANE_CHECK_STAGE=$(4) CHECK_ODB=$(2)/$(3) \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/lane/check_place.tcl RUN_LOG_NAME_STEM=3_check_$(4)_scan
	openroad -python -exit scripts/check_floorplan.py --config flow/lane/config.mk \
		--floorplan $(2)/2_floorplan.odb --placed $(2)/$(3) --stage $(4) --open signoff/pending
endef

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-ci lane-check
.PHONY: lane-cts lane-grt lane-route lane-droute lane-eco lane-eco-slew lane-eco-timing lane-fill lane-final lane-abstract lane-abstract-cts lane-abstract-grt
.PHONY: lane-views-ci

lane-synth:
	$(LANE_ORFS) synth

lane-floorplan:
	$(LANE_ORFS) floorplan

lane-global-place:
	$(LANE_ORFS) 3_3_place_gp

lane-place:
	$(LANE_ORFS) place

# what CI runs: the flow through global placement and its checks
lane-ci:
	$(LANE_CI_ORFS) 3_3_place_gp
	$(call lane_checks,$(LANE_CI_ORFS),$(LANE_CI_RESULTS),3_3_place_gp.odb,global)

# the same checks on the legalized placement of the full flow
lane-check: lane-place
	$(call lane_checks,$(LANE_ORFS),$(LANE_RESULTS),3_place.odb,detailed)

# Each stage below restarts from the database that the stage before saved, without
# rebuilding that stage, so a later stage can be run again on its own.
lane-cts:
	$(LANE_ORFS) do-cts

lane-grt:
	$(LANE_ORFS) NUM_CORES=$(LANE_ROUTE_THREADS) do-5_1_grt

# Detailed routing on the saved global routes, stopped after LANE_DROUTE_ITERATIONS
# iterations: run cf80a464 reached 14 violations after iteration 4, and its later iterations,
# up to 18 minutes each, left them at 14. Its database is kept as 5_2_route_drt.odb, and the
# violations left go to the repair below.
LANE_DROUTE_ITERATIONS ?= 5
lane-droute:
	$(LANE_ORFS) NUM_CORES=$(LANE_ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=$(LANE_DROUTE_ITERATIONS) \
		do-5_2_route
	mv $(LANE_RESULTS)/5_2_route.odb $(LANE_RESULTS)/5_2_route_drt.odb

# Scripted repair of the last routing violations on the routed database (eco_route.tcl),
# which saves 5_2_route_eco.odb; it restarts from 5_2_route_drt.odb each time. When the repair
# stops with an error, the detailed router's database goes on with its violations, which
# the sign-off DRC then reports. On run cf80a464 it stopped with DRT-1231 (a scan enable pin
# without an access point once the other nets' wires were in place).
# Each round of the repair routes every tile again (about 20 GB and half an hour at the top),
# so it runs no round by default: the slew repair that follows routes the nets that the
# violations name again, in one pass with its own nets.
LANE_ECO_ROUNDS ?= 0
lane-eco:
	env ECO_ROUNDS=$(LANE_ECO_ROUNDS) $(LANE_ORFS) NUM_CORES=$(LANE_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl \
		RUN_LOG_NAME_STEM=5_2_route_eco || { \
		echo "lane-eco: the repair stopped with an error; 5_2_route_eco.odb is the detailed router's database with its violations"; \
		cp $(LANE_RESULTS)/5_2_route_drt.odb $(LANE_RESULTS)/5_2_route_eco.odb; \
		cp $(LANE_WORK)/reports/asap7/volute_lane/base/5_route_drc.rpt $(LANE_WORK)/reports/asap7/volute_lane/base/5_route_eco_drc.rpt; }

# Slew repair on the routed database (eco_slew.tcl): the nets with a pin over 90% of the
# slew limit by the extracted wires get a second driver for their far loads, and those nets
# and the ones that the routing violations name are routed again. It reads
# 5_2_route_eco.odb and saves 5_2_route_slew.odb. Run 437cea2a left three nets of 53 to 82
# loads over the limit after routing. It routes few nets, on a thread count of its own.
LANE_ECO_THREADS ?= 3
lane-eco-slew:
	env ECO_SDC=$(CURDIR)/constraints/volute_lane.sdc ECO_STEP=extract ECO_INPUT=5_2_route_eco.odb \
		$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_2_route_eco_extract
	env ECO_SDC=$(CURDIR)/constraints/volute_lane.sdc $(LANE_ORFS) NUM_CORES=$(LANE_ECO_THREADS) run \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_slew.tcl RUN_LOG_NAME_STEM=5_2_route_slew

# Timing repair on the routed database by threshold-voltage swaps (eco_timing.tcl), which
# leave every wire in place; it reads 5_2_route_slew.odb and saves 5_2_route.odb. The swaps
# run one corner a session, as sign-off times it (steps setup and check at SS, hold and
# report at FF); on lane run 437cea2a's routed database they ended at +7.85 ps setup and
# +3.28 ps hold, as the one session with both corners had.
lane-eco-timing:
	env ECO_SDC=$(CURDIR)/constraints/volute_lane.sdc ECO_STEP=extract $(LANE_ORFS) run \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_2_route_extract
	env ECO_SDC=$(CURDIR)/constraints/volute_lane.sdc ECO_STEP=setup $(LANE_ORFS) CORNERS=slow run \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_2_route_timing_setup
	env ECO_SDC=$(CURDIR)/constraints/volute_lane.sdc ECO_STEP=hold $(LANE_ORFS) CORNERS=fast run \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_2_route_timing_hold
	env ECO_SDC=$(CURDIR)/constraints/volute_lane.sdc ECO_STEP=check $(LANE_ORFS) CORNERS=slow run \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_2_route_timing
	env ECO_SDC=$(CURDIR)/constraints/volute_lane.sdc ECO_STEP=report $(LANE_ORFS) CORNERS=fast run \
		RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_2_route_timing_fast

# fill and the routed database's copy for the final stage
lane-fill:
	$(LANE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

lane-route:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-grt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-droute
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-eco
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-eco-slew
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-eco-timing
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-fill

lane-final:
	$(LANE_ORFS) do-finish do-gds

# Early views of the CI placement, so that CI can synthesize the top against the real lane
# ports and outline. Their timing rests on estimated parasitics and ideal clocks.
LANE_CI_VIEWS ?= $(LANE_WORK)/views-ci
lane-views-ci:
	for corner in slow fast; do \
		env LANE_ABSTRACT_CORNER=$$corner LANE_ABSTRACT_DB=$(LANE_CI_RESULTS)/3_3_place_gp.odb \
			LANE_VIEWS_DIR=$(LANE_CI_VIEWS) $(LANE_CI_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane/abstract.tcl \
			RUN_LOG_NAME_STEM=7_abstract_$$corner || exit 1; \
	done

# Views of the lane after its tree, so that the top's tree and routing can start before the
# lane is routed. The routed lane's latency differs, so the top is balanced again on the
# final views.
LANE_CTS_VIEWS ?= $(LANE_WORK)/views-cts
lane-abstract-cts:
	for corner in slow fast; do \
		env LANE_ABSTRACT_CORNER=$$corner LANE_ABSTRACT_DB=$(LANE_RESULTS)/4_cts.odb \
			LANE_VIEWS_DIR=$(LANE_CTS_VIEWS) $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane/abstract.tcl \
			RUN_LOG_NAME_STEM=7_abstract_cts_$$corner || exit 1; \
	done

# Views of the lane at global routing, with parasitics estimated from its global routes, so
# that the top's tree can be balanced while the lane is in detailed routing.
LANE_GRT_VIEWS ?= $(LANE_WORK)/views-grt
lane-abstract-grt:
	for corner in slow fast; do \
		env LANE_ABSTRACT_CORNER=$$corner LANE_ABSTRACT_DB=$(LANE_RESULTS)/5_1_grt.odb \
			LANE_VIEWS_DIR=$(LANE_GRT_VIEWS) $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane/abstract.tcl \
			RUN_LOG_NAME_STEM=7_abstract_grt_$$corner || exit 1; \
	done

# Views for the top: LEF and Liberty from the routed lane, each corner in a session of its
# own, then its netlist and SPEF.
LANE_VIEWS ?= $(LANE_WORK)/views
lane-abstract:
	for corner in slow fast typical; do \
		env LANE_ABSTRACT_CORNER=$$corner LANE_VIEWS_DIR=$(LANE_VIEWS) $(LANE_ORFS) run \
			RUN_SCRIPT=$(CURDIR)/flow/lane/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner || exit 1; \
	done
	cp $(LANE_RESULTS)/6_final.v $(LANE_VIEWS)/volute_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(LANE_VIEWS)/volute_lane.spef
