# Volute-RTX sign-off

CHECKS_WORK ?= $(CURDIR)/build/checks
SIGNOFF_OUT ?= $(CURDIR)/build/signoff
LANE_FINAL ?= $(CURDIR)/build/lane/results/asap7/volute_lane/base/6_final.odb
TOP_FINAL ?= $(CURDIR)/build/top/results/asap7/volute_rtx/base/6_final.odb
CHECKS_PYTHON ?= python3
ODB_PYTHON = openroad -python -exit -no_splash
SIGNOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# Each flat session takes about 7 GB on one thread, so two run at a time unless FLAT_JOBS says more.
FLAT_JOBS ?= 2

# The flat checks read the netlists and parasitics that signoff itself exported and extracted,
# so they time exactly the layout that signoff judged.
FLAT_INPUTS = --top-netlist $(SIGNOFF_OUT)/volute_rtx/layout/final.v \
	--lane-netlist $(SIGNOFF_OUT)/volute_lane/layout/final.v \
	--top-spef '$(SIGNOFF_OUT)/volute_rtx/parasitics/{corner}.spef' \
	--lane-spef '$(SIGNOFF_OUT)/volute_lane/parasitics/{corner}.spef' --jobs $(FLAT_JOBS)

# Each flow stage target restarts from the stage before it, so the whole chain is named.
# flow/common/stage.py runs a stage only when the content of its inputs (flow/stages.toml)
# or of the earlier stages' outputs has changed since it last ended, so that a build folder
# kept from an earlier run resumes where its inputs first differ; placement then rebuilds
# synthesis and the floorplan from scratch.
SIGNOFF_BUILD = lane-place lane-cts lane-grt lane-droute lane-eco lane-eco-slew lane-eco-timing \
	lane-fill lane-final lane-abstract top-place top-cts top-grt top-droute top-eco top-eco-slew \
	top-eco-timing top-fill top-final
LANE_WORK ?= $(CURDIR)/build/lane
TOP_WORK ?= $(CURDIR)/build/top
# Make variables that one stage of the chain gets on its command line, and that count in its
# key as if given there. The lane's slew repair aims at 300 ps, not eco_slew.tcl's 288 ps:
# at 288 ps its detailed routing left a scan enable pin without an access point (DRT-1231)
# three times on lane run 179ae00e, and the retry did not converge within an hour; at 300 ps
# the run ended with its worst slew at 288.2 ps against the 320 ps limit.
STAGE_VARS_lane-eco-slew = ECO_SLEW_TARGET=300
SIGNOFF_RUNS = signoff-lane signoff-rtx
SIGNOFF_CHECKS = check-flat-timing check-slvt-lane check-slvt-top check-utilization check-clock-skew \
	check-clock-slew signoff-scan signoff-xreset signoff-powerdown

.PHONY: signoff signoff-stages $(SIGNOFF_RUNS) check-flat-timing check-slvt-lane check-slvt-top check-utilization \
	check-clock-skew check-clock-slew

# Build both levels to GDS, run signoff on each, then every script of the project's own, and
# fail at the end if any part failed. Each part's output is in $(CHECKS_WORK)/signoff/. Once a
# flow stage fails, the later parts are not run and are listed as failed, since they would
# read an older run's layout.
signoff:
	@mkdir -p $(CHECKS_WORK)/signoff; \
	summary=$(CHECKS_WORK)/signoff/summary.txt; \
	: > $$summary; \
	failed=""; \
	stopped=""; \
	for part in $(SIGNOFF_BUILD) $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS); do \
		log=$(CHECKS_WORK)/signoff/$$part.log; \
		if [ -n "$$stopped" ]; then \
			printf '%-20s %s %4d min  %s\n' $$part FAIL 0 "not run: the flow stage $$stopped failed" | tee -a $$summary; \
			failed="$$failed $$part"; \
			continue; \
		fi; \
		echo "signoff: $$part, log $$log"; \
		start=$$(date +%s); \
		case " $(SIGNOFF_BUILD) " in \
			*" $$part "*) stage=1;; \
			*) stage=0;; \
		esac; \
		if [ $$stage = 1 ]; then \
			vars=$$($(MAKE) --no-print-directory -s -f $(SIGNOFF_MAKEFILE) stage-vars-$$part); \
			python3 flow/common/stage.py --lane $(LANE_WORK) --top $(TOP_WORK) \
				--overrides "$(MAKEOVERRIDES) $$vars" run $$part -- \
				$(MAKE) --no-print-directory -f $(SIGNOFF_MAKEFILE) $$part $$vars > $$log 2>&1; \
		else \
			$(MAKE) --no-print-directory -f $(SIGNOFF_MAKEFILE) $$part > $$log 2>&1; \
		fi; \
		if [ $$? = 0 ]; then status=PASS; else status=FAIL; failed="$$failed $$part"; \
			[ $$stage = 1 ] && stopped=$$part; fi; \
		minutes=$$(( ($$(date +%s) - start + 30) / 60 )); \
		last=$$(grep -E '^(PASS|FAIL|SIGNOFF|stage) ' $$log | tail -1); \
		[ -n "$$last" ] || last=$$(tail -1 $$log); \
		printf '%-20s %s %4d min  %s\n' $$part $$status $$minutes "$$last" | tee -a $$summary; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: PASS, every part"

# a stage's own variables (STAGE_VARS_<stage>), printed for the loop above
stage-vars-%:
	@echo '$(STAGE_VARS_$*)'

# which flow stages of the chain are up to date, each with its own variables
signoff-stages:
	@for part in $(SIGNOFF_BUILD); do \
		vars=$$($(MAKE) --no-print-directory -s -f $(SIGNOFF_MAKEFILE) stage-vars-$$part); \
		python3 flow/common/stage.py --lane $(LANE_WORK) --top $(TOP_WORK) \
			--overrides "$(MAKEOVERRIDES) $$vars" status | grep -E "^$$part "; \
	done

# signoff on each level, the lane first, since the top's levels check reads its run
signoff-lane:
	signoff run signoff/volute_lane.toml

signoff-rtx:
	signoff run signoff/volute_rtx.toml

# the project's own checks
check-flat-timing:
	$(CHECKS_PYTHON) scripts/signoff/flat_timing.py $(FLAT_INPUTS) --out $(CHECKS_WORK)/flat_timing

check-slvt-lane:
	$(ODB_PYTHON) scripts/signoff/slvt_share.py $(LANE_FINAL) --level volute_lane

check-slvt-top:
	$(ODB_PYTHON) scripts/signoff/slvt_share.py $(TOP_FINAL) --level volute_rtx

check-utilization:
	$(ODB_PYTHON) scripts/signoff/utilization.py --lane $(LANE_FINAL) --top $(TOP_FINAL)

check-clock-skew:
	$(CHECKS_PYTHON) scripts/signoff/clock_skew.py $(FLAT_INPUTS) --out $(CHECKS_WORK)/clock_skew

check-clock-slew:
	$(CHECKS_PYTHON) scripts/signoff/clock_slew.py $(FLAT_INPUTS) --out $(CHECKS_WORK)/clock_slew
