# Volute-RTX own simulations: scan shift, four-state reset and power-down

SIM_BUILD ?= $(CURDIR)/build/sim
SIM_LANE_RESULTS ?= $(CURDIR)/build/lane/results/asap7/volute_lane/base
SIM_TOP_RESULTS ?= $(CURDIR)/build/top/results/asap7/volute_rtx/base
SIM_THREADS = 3
SIM_CASE ?= tests/cases/power

# Each level's netlist is written from its newest stage database, so that the scan chains are
# simulated as the flow stitched them. A later stage left from an older run is passed over.
SIM_STAGES = 6_final 5_route 4_cts 3_place
SIM_LANE_STAGES = $(wildcard $(foreach stage,$(SIM_STAGES),$(SIM_LANE_RESULTS)/$(stage).odb))
SIM_TOP_STAGES = $(wildcard $(foreach stage,$(SIM_STAGES),$(SIM_TOP_RESULTS)/$(stage).odb))
SIM_LANE_ODB ?= $(if $(SIM_LANE_STAGES),$(firstword $(shell ls -t $(SIM_LANE_STAGES))))
SIM_TOP_ODB ?= $(if $(SIM_TOP_STAGES),$(firstword $(shell ls -t $(SIM_TOP_STAGES))))
SIM_LANE_NETLIST ?= $(SIM_BUILD)/netlists/volute_lane.v
SIM_TOP_NETLIST ?= $(SIM_BUILD)/netlists/volute_rtx.v
SIM_LANE_CHAINS ?= $(SIM_LANE_RESULTS)/scan_chains.txt
SIM_TOP_CHAINS ?= $(SIM_TOP_RESULTS)/scan_chains.txt

.PHONY: signoff-sim signoff-scan signoff-xreset signoff-powerdown

signoff-sim: signoff-scan signoff-xreset signoff-powerdown

$(SIM_BUILD)/netlists/volute_lane.v: $(SIM_LANE_ODB)
	@test -n "$<" || { echo "signoff-sim: no lane database in $(SIM_LANE_RESULTS)"; exit 1; }
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $@.tcl
	openroad -exit -no_init -threads 1 $@.tcl > $@.log

$(SIM_BUILD)/netlists/volute_rtx.v: $(SIM_TOP_ODB)
	@test -n "$<" || { echo "signoff-sim: no top database in $(SIM_TOP_RESULTS)"; exit 1; }
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $@.tcl
	openroad -exit -no_init -threads 1 $@.tcl > $@.log

# Shift through both lane chains, then through all eleven chains of the top with the lanes
# in place and the clamp register held both ways.
signoff-scan: $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST)
	python3 scripts/signoff/scan_shift.py --level lane --lane $(SIM_LANE_NETLIST) \
		--lane-chains $(SIM_LANE_CHAINS) --threads $(SIM_THREADS) --out $(SIM_BUILD)/scan-lane
	python3 scripts/signoff/scan_shift.py --level top --lane $(SIM_LANE_NETLIST) \
		--lane-chains $(SIM_LANE_CHAINS) --top $(SIM_TOP_NETLIST) --top-chains $(SIM_TOP_CHAINS) \
		--threads $(SIM_THREADS) --out $(SIM_BUILD)/scan-top

signoff-xreset: $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST)
	python3 scripts/signoff/xreset.py --top $(SIM_TOP_NETLIST) --lane $(SIM_LANE_NETLIST) \
		--out $(SIM_BUILD)/xreset

signoff-powerdown: $(SIM_LANE_NETLIST) $(SIM_TOP_NETLIST)
	python3 scripts/signoff/powerdown.py --top $(SIM_TOP_NETLIST) --lane $(SIM_LANE_NETLIST) \
		--case $(SIM_CASE) --out $(SIM_BUILD)/powerdown
