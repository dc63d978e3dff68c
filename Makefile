FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
export TMPDIR := /tmp

# CORE BUILD
CORE_CONFIG := $(CURDIR)/flow/ple_core/config.mk
CORE_BUILD := $(CURDIR)/build/ple_core
CORE_RESULTS := $(CORE_BUILD)/results
CORE_REPORTS := $(CORE_BUILD)/reports
CORE_LOGS := $(CORE_BUILD)/logs
CORE_OBJECTS := $(CORE_BUILD)/objects

ORFS_CORE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CORE_CONFIG) WORK_HOME=$(CORE_BUILD) \
  RESULTS_DIR=$(CORE_RESULTS) REPORTS_DIR=$(CORE_REPORTS) LOG_DIR=$(CORE_LOGS) OBJECTS_DIR=$(CORE_OBJECTS) \
  NUM_CORES=$(NUM_CORES)

# A script of our own, run by the flow with its settings: $(call CORE_RUN,log,script)
CORE_RUN = $(ORFS_CORE) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/$(2)

.PHONY: core-synth core-floorplan core-place core-cts core-grt core-route core-finish core-eco core-eco-fix core-views \
  core-report-place core-check-floorplan core-picture ci-core test-check-floorplan test-ci-core core-clean

core-synth:
	$(ORFS_CORE) synth

core-floorplan:
	$(ORFS_CORE) floorplan

core-place:
	$(ORFS_CORE) place
	$(MAKE) --no-print-directory core-report-place core-check-floorplan

# Hold is repaired after the tree one corner at a time, slow first and fast
# last, always from the tree's own database, and the result replaces the
# stage's database.
CORE_HOLD_CORNERS := slow fast

core-cts:
	$(ORFS_CORE) cts
	input=$(CORE_RESULTS)/4_1_cts.odb; \
	for corner in $(CORE_HOLD_CORNERS); do \
	  output=$(CORE_RESULTS)/4_2_hold_$$corner.odb; \
	  HOLD_CORNER=$$corner HOLD_IN=$$input HOLD_OUT=$$output \
	    $(call CORE_RUN,4_2_hold_$$corner,flow/ple_core/cts_hold.tcl) || exit 1; \
	  input=$$output; \
	done; \
	cp $$input $(CORE_RESULTS)/4_cts.odb
	grep -h "^Hold at\|^worst slack" $(CORE_LOGS)/4_2_hold_*.log

core-grt:
	$(ORFS_CORE) $(CORE_RESULTS)/5_1_grt.odb

core-route:
	$(ORFS_CORE) route

core-finish:
	$(ORFS_CORE) finish

# TIMING ECO
# Setup and hold at the slow corner in functional mode, hold at the slow
# corner in shift mode, then hold at the fast corner in each mode, each on the
# routed core with one corner loaded, and one detailed route at the end. The
# fast rounds come last: a slow round after them undid part of their hold
# repair on the second pass. The routed database before the ECO is kept, and
# every run starts from it unless the core was routed again.
CORE_ECO_ROUNDS := slow:func:setup,hold slow:shift:hold fast:func:hold fast:shift:hold
CORE_PRE_ECO := $(CORE_RESULTS)/5_route_pre_eco.odb
CORE_ECO_ROUTED := $(CORE_RESULTS)/5_4_eco_routed.odb

# CORE_ECO_AGAIN=1 starts from the last ECO's routed core instead, so that a
# second pass repairs with the wires of the first pass's own cells.
CORE_ECO_AGAIN ?= 0

core-eco:
	cmp -s $(CORE_RESULTS)/5_route.odb $(CORE_ECO_ROUTED) || cmp -s $(CORE_RESULTS)/5_route.odb $(CORE_ECO_FIXED) \
	  || cp $(CORE_RESULTS)/5_route.odb $(CORE_PRE_ECO)
	input=$(CORE_PRE_ECO); \
	if [ "$(CORE_ECO_AGAIN)" = 1 ]; then cp $(CORE_ECO_ROUTED) $(CORE_RESULTS)/5_4_eco_again.odb; input=$(CORE_RESULTS)/5_4_eco_again.odb; fi; \
	round=0; \
	for step in $(CORE_ECO_ROUNDS); do \
	  round=$$((round + 1)); corner=$${step%%:*}; rest=$${step#*:}; mode=$${rest%%:*}; repairs=$${rest#*:}; \
	  output=$(CORE_RESULTS)/5_4_eco_$$round.odb; \
	  ECO_CORNER=$$corner ECO_MODE=$$mode ECO_REPAIRS="$$(echo $$repairs | tr , ' ')" ECO_IN=$$input ECO_OUT=$$output \
	    $(call CORE_RUN,5_4_eco_$${round}_$${mode}_$$corner,flow/ple_core/eco.tcl) || exit 1; \
	  input=$$output; \
	done; \
	ECO_IN=$$input ECO_OUT=$(CORE_ECO_ROUTED) $(call CORE_RUN,5_4_eco_route,flow/ple_core/eco_route.tcl) || exit 1
	cp $(CORE_ECO_ROUTED) $(CORE_RESULTS)/5_route.odb
	grep -h "^ECO\|^worst slack\|^tns" $(CORE_LOGS)/5_4_eco_*.log

# LAST FIXES
# eco_fix.tcl mends on a routed core what sign-off found and the rounds
# could not see on the netlist of the RTL of 8dd8a46 (the script names each
# fix and its reason), and the changed nets are routed incrementally. The
# current core passes sign-off's timing checks without it, so it is not part
# of core-all or CI; it runs on the tree of commit 268d1b7 (run record 'Frames
# one cycle apart with lines at their edges').
CORE_ECO_FIXED := $(CORE_RESULTS)/5_4_eco_fix_routed.odb

core-eco-fix:
	ECO_IN=$(CORE_ECO_ROUTED) ECO_OUT=$(CORE_RESULTS)/5_4_eco_fix.odb \
	  $(call CORE_RUN,5_4_eco_fix,flow/ple_core/eco_fix.tcl)
	ECO_ROUTE_INCREMENTAL=1 ECO_IN=$(CORE_RESULTS)/5_4_eco_fix.odb ECO_OUT=$(CORE_ECO_FIXED) \
	  $(call CORE_RUN,5_4_eco_fix_route,flow/ple_core/eco_route.tcl)
	cp $(CORE_ECO_FIXED) $(CORE_RESULTS)/5_route.odb
	grep -h "^ECO fix\|^worst slack\|^tns\|^ECO route" $(CORE_LOGS)/5_4_eco_fix.log $(CORE_LOGS)/5_4_eco_fix_route.log

# CORE VIEWS
# The chip reads the routed core as a macro: its abstract, a timing view per
# corner, its netlist and its GDS. Each corner's view holds both modes. The
# shift model is written first, each mode in a session of its own, and the
# functional session merges it.
CORE_VIEWS := $(CORE_BUILD)/views

core-views:
	mkdir -p $(CORE_VIEWS)
	for corner in slow typ fast; do \
	  for mode in shift func; do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DIR=$(CORE_VIEWS) \
	      $(call CORE_RUN,views_$${mode}_$$corner,flow/ple_core/views.tcl) || exit 1; \
	  done; \
	done
	cp $(CORE_RESULTS)/6_final.gds $(CORE_VIEWS)/ple_core.gds
	ls -l $(CORE_VIEWS)

# PLACEMENT READING
core-report-place:
	CORE_ODB=$(CORE_RESULTS)/3_place.odb CORE_SDC=constraints/ple_core_func.sdc \
	  $(call CORE_RUN,place_timing,flow/ple_core/report_timing.tcl)

core-check-floorplan:
	CHECK_ODB=$(CORE_RESULTS)/3_place.odb CHECK_SETTINGS=flow/ple_core/floorplan.json \
	  $(call CORE_RUN,check_floorplan,scripts/check_floorplan.py)

# The picture is drawn by KLayout from the boxes of the placed database, cells
# coloured by unit and without the supply stripes.
core-picture:
	PICTURE_ODB=$(CORE_RESULTS)/3_place.odb PICTURE_BOXES=$(CORE_REPORTS)/ple_core_place.boxes \
	  $(call CORE_RUN,layout_boxes,flow/ple_core/layout_boxes.tcl)
	klayout -zz -r flow/ple_core/picture.py -rd boxes=$(CORE_REPORTS)/ple_core_place.boxes \
	  -rd picture=$(CORE_REPORTS)/ple_core_place.png -rd supplies=0

# CONTINUOUS INTEGRATION
# Synthesis to global placement, then the checks that stop a landing.
ci-core:
	$(ORFS_CORE) $(CORE_RESULTS)/3_3_place_gp.odb
	CORE_ODB=$(CORE_RESULTS)/3_3_place_gp.odb CORE_SDC=constraints/ple_core_func.sdc \
	  $(call CORE_RUN,ci_checks,flow/ple_core/ci_checks.tcl)
	CHECK_ODB=$(CORE_RESULTS)/3_3_place_gp.odb CHECK_SETTINGS=flow/ple_core/floorplan.json CHECK_LEGAL=0 \
	  $(call CORE_RUN,ci_check_floorplan,scripts/check_floorplan.py)

# Each check must be seen to fail on a known bad input.
CASES := $(CORE_BUILD)/cases

test-check-floorplan:
	python3 tests/cases/floorplan_settings/generate.py flow/ple_core/floorplan.json $(CASES)
	! CHECK_ODB=$(CORE_RESULTS)/3_3_place_gp.odb CHECK_SETTINGS=$(CASES)/wrong_orientation.json CHECK_LEGAL=0 \
	  $(call CORE_RUN,bad_check_floorplan,scripts/check_floorplan.py)
	! CHECK_ODB=$(CORE_RESULTS)/3_3_place_gp.odb CHECK_SETTINGS=$(CASES)/wrong_outline.json CHECK_LEGAL=0 \
	  $(call CORE_RUN,bad_outline_check_floorplan,scripts/check_floorplan.py)
	grep -h "^FAIL settings: outline" $(CORE_LOGS)/bad_outline_check_floorplan.log
	! CHECK_ODB=$(CORE_RESULTS)/3_3_place_gp.odb CHECK_SETTINGS=$(CASES)/wrong_fence.json CHECK_LEGAL=0 \
	  $(call CORE_RUN,bad_fence_check_floorplan,scripts/check_floorplan.py)
	grep -h "^FAIL register fence" $(CORE_LOGS)/bad_fence_check_floorplan.log
	@echo "check_floorplan rejected the wrong orientation, the wrong outline and the wrong fence"

test-ci-core:
	mkdir -p $(CASES)
	CORE_ODB=$(CORE_RESULTS)/3_3_place_gp.odb CORE_SDC=constraints/ple_core_func.sdc CASES=$(CASES) \
	  $(call CORE_RUN,bad_generate,tests/cases/ci_core/generate.tcl)
	! CORE_ODB=$(CORE_RESULTS)/3_3_place_gp.odb CORE_SDC=$(CASES)/unconstrained_endpoint.sdc \
	  $(call CORE_RUN,bad_unconstrained_endpoint,flow/ple_core/ci_checks.tcl)
	! CORE_ODB=$(CORE_RESULTS)/3_3_place_gp.odb CORE_SDC=tests/cases/ci_core/unmatched_constraint.sdc \
	  $(call CORE_RUN,bad_unmatched_constraint,flow/ple_core/ci_checks.tcl)
	! CORE_ODB=$(CASES)/illegal_macro.odb CORE_SDC=constraints/ple_core_func.sdc \
	  $(call CORE_RUN,bad_illegal_macro,flow/ple_core/ci_checks.tcl)
	! CORE_ODB=$(CASES)/unconnected_supply.odb CORE_SDC=constraints/ple_core_func.sdc \
	  $(call CORE_RUN,bad_unconnected_supply,flow/ple_core/ci_checks.tcl)
	grep -h "CI FAIL" $(CORE_LOGS)/bad_*.log
	@echo "ci_checks rejected all four bad inputs"

core-clean:
	rm -rf $(CORE_BUILD)

# CHIP LEVEL
-include flow/ple_chip/chip.mk

# OWN CHECKS
include mk/pad_views.mk
include mk/sims.mk
include mk/checks.mk
include mk/eco.mk

# HAND-OFF VIEWS
include mk/handoff.mk

# SIGN-OFF
# Both levels from an empty build folder to GDS, then the sign-off command at
# each level and the project's own checks. It takes hours and runs outside CI.
.PHONY: core-all signoff signoff-core signoff-chip own-checks

# The timing ECO runs twice on the current design. The first pass routes
# afresh, and the second repairs with the wires of the first pass's own
# cells, which that pass timed unrouted, and routes only the nets that its
# rounds changed (run record 'The timing ECO on the current core'). The
# previous design's five passes are in the run records of their own commits.
# The first pass's netlist is kept for check-netlist-equiv.
core-all:
	$(MAKE) --no-print-directory core-place core-cts core-grt core-route
	$(MAKE) --no-print-directory core-eco
	ECO_IN=$(CORE_ECO_ROUTED) ECO_NETLIST=$(CORE_RESULTS)/5_4_eco_pass1.v $(call CORE_RUN,5_4_eco_pass1_netlist,flow/ple_core_eco/netlist.tcl)
	ECO_ROUTE_INCREMENTAL=1 $(MAKE) --no-print-directory core-eco CORE_ECO_AGAIN=1
	$(ORFS_CORE) finish
	$(MAKE) --no-print-directory core-views

signoff-core: pad-views
	signoff run signoff/ple_core.toml --record

signoff-chip: pad-views
	signoff run signoff/ple_chip.toml --record

own-checks: scan-shift four-state four-state-netlist checks check-netlist-equiv

signoff:
	rm -rf $(CORE_BUILD) $(CURDIR)/build/ple_chip $(ECO_CORE_BUILD) $(ECO_CHIP_BUILD)
	$(MAKE) --no-print-directory core-all
	$(MAKE) --no-print-directory chip-all CHIP_CORE_VIEWS=$(CORE_VIEWS)
	$(MAKE) --no-print-directory eco-cases core-eco-change chip-eco
	$(MAKE) --no-print-directory -k signoff-core signoff-chip signoff-core-eco signoff-chip-eco own-checks own-checks-eco

# TEST COMMAND
.PHONY: ci
ci:
	bash scripts/ci.sh
