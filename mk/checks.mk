# PROJECT CHECKS
# Signoff's own views and reports are read from CHECKS_SIGNOFF/NAME.
CHECKS_PYTHON ?= python3
CHECKS_OPENROAD ?= openroad
CHECKS_SIGNOFF ?= build/signoff
# Sign-off folders of the two levels under CHECKS_SIGNOFF (the ECO design's
# are ple_core_eco and ple_chip_eco).
CHECKS_CORE_NAME ?= ple_core
CHECKS_CHIP_NAME ?= ple_chip
CHECKS_BUILD ?= build/checks
CHECKS_CORE_RESULTS ?= build/ple_core/results
CHECKS_CHIP_RESULTS ?= build/ple_chip/results
CHECKS_THREADS := 2
CHECKS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
CHECKS_VIEWS := $(CHECKS_BUILD)/views
CHECKS_CASES := $(CHECKS_BUILD)/cases

CHECKS_ODB_PYTHON = $(CHECKS_OPENROAD) -python -no_splash -exit
CHECKS_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: checks checks-views flat-timing flat-timing-dev test-flat-timing-bad test-flat-timing-names \
  check-utilization test-utilization-bad check-ir-share test-ir-share-bad \
  check-supply-current check-supply-current-dev test-supply-current-bad \
  check-clock-structure check-clock-structure-dev test-clock-structure-bad test-checks-bad

checks: flat-timing check-utilization check-ir-share check-supply-current check-clock-structure

test-checks-bad: test-netlist-equiv-bad test-flat-timing-bad test-flat-timing-names test-utilization-bad test-ir-share-bad test-supply-current-bad \
  test-clock-structure-bad

# DEVELOPMENT VIEWS
# Netlists and placement-estimated parasitics written from the latest
# databases after placement, for the development mode of the timing checks.
CHECKS_CORE_VIEW_ODB ?= $(lastword $(wildcard $(CHECKS_CORE_RESULTS)/3_place.odb $(CHECKS_CORE_RESULTS)/4_1_cts.odb))
CHECKS_CHIP_VIEW_ODB ?= $(lastword $(wildcard $(CHECKS_CHIP_RESULTS)/3_place.odb $(CHECKS_CHIP_RESULTS)/4_1_cts.odb))

checks-views: pad-views
	@test -n "$(CHECKS_CORE_VIEW_ODB)" -a -n "$(CHECKS_CHIP_VIEW_ODB)" || \
	  { echo "FAIL checks-views: no placed database in $(CHECKS_CORE_RESULTS) or $(CHECKS_CHIP_RESULTS)"; exit 1; }
	mkdir -p $(CHECKS_VIEWS)
	for view in ple_core:$(CHECKS_CORE_VIEW_ODB) ple_chip:$(CHECKS_CHIP_VIEW_ODB); do \
	  level=$${view%%:*}; \
	  VIEW_ODB=$${view#*:} VIEW_FOLDER=$(CHECKS_VIEWS)/$$level VIEW_CORNERS="$(CHECKS_CORNERS)" \
	    $(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) -no_init -exit scripts/checks/development_views.tcl \
	    > $(CHECKS_VIEWS)/$$level.log 2>&1 || { tail -5 $(CHECKS_VIEWS)/$$level.log; exit 1; }; \
	  echo "$$(tail -1 $(CHECKS_VIEWS)/$$level.log) from $${view#*:}"; \
	done

# FLAT TIMING
flat-timing: pad-views
	$(CHECKS_PYTHON) scripts/checks/flat_timing.py --chip $(CHECKS_SIGNOFF)/$(CHECKS_CHIP_NAME) --core $(CHECKS_SIGNOFF)/$(CHECKS_CORE_NAME) \
	  --out $(CHECKS_BUILD)/flat_timing --jobs $(CHECKS_THREADS)

flat-timing-dev: checks-views
	$(CHECKS_PYTHON) scripts/checks/flat_timing.py --chip $(CHECKS_VIEWS)/ple_chip --core $(CHECKS_VIEWS)/ple_core \
	  --out $(CHECKS_BUILD)/flat_timing_dev --jobs $(CHECKS_THREADS) --development

# The bad core views carry 20 pF behind the host_ready input buffer, and a
# second run is given no views at all.
test-flat-timing-bad: checks-views
	$(CHECKS_PYTHON) tests/cases/flat_timing/generate.py $(CHECKS_VIEWS)/ple_core $(CHECKS_CASES)/flat_timing/ple_core
	! $(CHECKS_PYTHON) scripts/checks/flat_timing.py --chip $(CHECKS_VIEWS)/ple_chip --core $(CHECKS_CASES)/flat_timing/ple_core \
	  --out $(CHECKS_CASES)/flat_timing/run --jobs $(CHECKS_THREADS) --development > $(CHECKS_CASES)/flat_timing/run.log
	grep "^FAIL flat-timing: .*host_ready setup at slow -" $(CHECKS_CASES)/flat_timing/run.log
	! $(CHECKS_PYTHON) scripts/checks/flat_timing.py --chip $(CHECKS_CASES)/flat_timing/none --core $(CHECKS_CASES)/flat_timing/none \
	  --out $(CHECKS_CASES)/flat_timing/none_run > $(CHECKS_CASES)/flat_timing/none.log
	grep "^FAIL flat-timing: missing" $(CHECKS_CASES)/flat_timing/none.log

# The core's sign-off views with the net behind the host_ready capture flop
# renamed in their parasitics, so that the flop's output has none.
test-flat-timing-names: pad-views
	$(CHECKS_PYTHON) tests/cases/flat_timing/rename_net.py $(CHECKS_SIGNOFF)/$(CHECKS_CORE_NAME) $(CHECKS_CASES)/flat_timing/renamed
	! $(CHECKS_PYTHON) scripts/checks/flat_timing.py --chip $(CHECKS_SIGNOFF)/$(CHECKS_CHIP_NAME) --core $(CHECKS_CASES)/flat_timing/renamed \
	  --out $(CHECKS_CASES)/flat_timing/renamed_run --jobs $(CHECKS_THREADS) > $(CHECKS_CASES)/flat_timing/renamed.log
	grep "^FAIL flat-timing: " $(CHECKS_CASES)/flat_timing/renamed.log | \
	  grep -F '1 drivers without parasitics (u_core/u_host\/ready_q$$_DFF_PN0_/Q)'

# STARTING UTILIZATION
check-utilization:
	$(CHECKS_ODB_PYTHON) scripts/checks/utilization.py \
	  --synth $(CHECKS_CORE_RESULTS)/1_synth.odb --floorplan $(CHECKS_CORE_RESULTS)/2_1_floorplan.odb

test-utilization-bad:
	mkdir -p $(CHECKS_CASES)/utilization
	$(CHECKS_ODB_PYTHON) tests/cases/utilization/generate.py $(CHECKS_CORE_RESULTS)/2_1_floorplan.odb \
	  $(CHECKS_CASES)/utilization/wide_floorplan.odb
	! $(CHECKS_ODB_PYTHON) scripts/checks/utilization.py --synth $(CHECKS_CORE_RESULTS)/1_synth.odb \
	  --floorplan $(CHECKS_CASES)/utilization/wide_floorplan.odb > $(CHECKS_CASES)/utilization/run.log
	grep "^FAIL check-utilization: 43" $(CHECKS_CASES)/utilization/run.log

# IR DROP SHARES
check-ir-share:
	$(CHECKS_PYTHON) scripts/checks/ir_share.py \
	  --core $(CHECKS_SIGNOFF)/$(CHECKS_CORE_NAME)/report.json --chip $(CHECKS_SIGNOFF)/$(CHECKS_CHIP_NAME)/report.json

# The two reports were written by hand in the form of signoff's report.json,
# with the core's VDD drop at 1.3% and the chip's at 1.8%.
test-ir-share-bad:
	mkdir -p $(CHECKS_CASES)/ir_share
	! $(CHECKS_PYTHON) scripts/checks/ir_share.py --core tests/cases/ir_share/ple_core/report.json \
	  --chip tests/cases/ir_share/ple_chip/report.json > $(CHECKS_CASES)/ir_share/run.log
	grep "^FAIL check-ir-share: VDD ple_core 1.300% over its share" $(CHECKS_CASES)/ir_share/run.log

# SUPPLY PAD AND STRAP CURRENT
# Signoff's ir check leaves current density unjudged. The routed chip is held
# to the currents of signoff's IR solution, and the placed chip to the
# specification's estimate.
check-supply-current:
	$(CHECKS_ODB_PYTHON) scripts/checks/supply_current.py --database $(CHECKS_CHIP_RESULTS)/6_final.odb \
	  --tech-lef $(CHECKS_TECH_LEF) --report $(CHECKS_SIGNOFF)/$(CHECKS_CHIP_NAME)/report.json --ir $(CHECKS_SIGNOFF)/$(CHECKS_CHIP_NAME)/ir

check-supply-current-dev:
	$(CHECKS_ODB_PYTHON) scripts/checks/supply_current.py --database $(CHECKS_CHIP_RESULTS)/3_place.odb \
	  --tech-lef $(CHECKS_TECH_LEF) --estimate

# The first run reads an IR solution with one VDD stub via array at 1.5 A. The
# report of the second was written by hand in the form of signoff's
# report.json, with the core's power as signed off and 7 W in the pads, so
# that 2121 mA flows in each I/O rail. The third has no solution at all.
test-supply-current-bad:
	$(CHECKS_PYTHON) tests/cases/supply_current/generate.py $(CHECKS_SIGNOFF)/$(CHECKS_CHIP_NAME)/ir $(CHECKS_CASES)/supply_current/ir
	! $(CHECKS_ODB_PYTHON) scripts/checks/supply_current.py --database $(CHECKS_CHIP_RESULTS)/6_final.odb \
	  --tech-lef $(CHECKS_TECH_LEF) --report $(CHECKS_SIGNOFF)/$(CHECKS_CHIP_NAME)/report.json --ir $(CHECKS_CASES)/supply_current/ir \
	  > $(CHECKS_CASES)/supply_current/run.log
	grep -E "^FAIL check-supply-current: VDD 100-cut TopVia2 stub via array at \([0-9.]+, [0-9.]+\) um carries 15[0-9]{2}\.[0-9] mA over its 1000 mA" \
	  $(CHECKS_CASES)/supply_current/run.log
	! $(CHECKS_ODB_PYTHON) scripts/checks/supply_current.py --database $(CHECKS_CHIP_RESULTS)/6_final.odb \
	  --tech-lef $(CHECKS_TECH_LEF) --report tests/cases/supply_current/ple_chip/report.json --ir $(CHECKS_SIGNOFF)/$(CHECKS_CHIP_NAME)/ir \
	  > $(CHECKS_CASES)/supply_current/pads.log
	grep "^FAIL check-supply-current: IOVDD 2121.2 mA over the pad's" $(CHECKS_CASES)/supply_current/pads.log
	! $(CHECKS_ODB_PYTHON) scripts/checks/supply_current.py --database $(CHECKS_CHIP_RESULTS)/6_final.odb \
	  --tech-lef $(CHECKS_TECH_LEF) --report $(CHECKS_SIGNOFF)/$(CHECKS_CHIP_NAME)/report.json --ir $(CHECKS_CASES)/supply_current/none \
	  > $(CHECKS_CASES)/supply_current/none.log
	grep "^FAIL check-supply-current: cannot read .*VDD.current.csv" $(CHECKS_CASES)/supply_current/none.log

# CLOCK STRUCTURE
check-clock-structure: pad-views
	$(CHECKS_PYTHON) scripts/checks/clock_structure.py --core $(CHECKS_SIGNOFF)/$(CHECKS_CORE_NAME) --chip $(CHECKS_SIGNOFF)/$(CHECKS_CHIP_NAME) \
	  --out $(CHECKS_BUILD)/clock_structure --jobs $(CHECKS_THREADS)

check-clock-structure-dev: checks-views
	$(CHECKS_PYTHON) scripts/checks/clock_structure.py --core $(CHECKS_VIEWS)/ple_core --chip $(CHECKS_VIEWS)/ple_chip \
	  --out $(CHECKS_BUILD)/clock_structure_dev --jobs $(CHECKS_THREADS) --development

# The bad core views carry 1 pF on the clk_host net after the host test mux.
test-clock-structure-bad: checks-views
	$(CHECKS_PYTHON) tests/cases/clock_structure/generate.py $(CHECKS_VIEWS)/ple_core $(CHECKS_CASES)/clock_structure/ple_core
	! $(CHECKS_PYTHON) scripts/checks/clock_structure.py --core $(CHECKS_CASES)/clock_structure/ple_core \
	  --out $(CHECKS_CASES)/clock_structure/run --jobs $(CHECKS_THREADS) --development > $(CHECKS_CASES)/clock_structure/run.log
	grep -E "^FAIL check-clock-structure: .*clk_host branch ([2-9]|[1-9][0-9]+)\.[0-9]+ to ([2-9]|[1-9][0-9]+)\.[0-9]+ ns late" $(CHECKS_CASES)/clock_structure/run.log

# NETLIST EQUIVALENCE
# The core's final netlist against the first timing ECO pass's, to show by
# a proof of our own that the later passes changed no logic.
# It was written when sign-off's rtl check failed inside a full run and
# passed alone. Registers, latches, clock gates and SRAMs are cut into ports
# and ABC proves the rest equal (scripts/checks/netlist_equiv.py). core-all
# writes the earlier netlist from that pass's routed database.
NETLIST_EQUIV_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
NETLIST_EQUIV_MACROS := $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  --macro-lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
NETLIST_EQUIV_GOLD ?= $(CHECKS_CORE_RESULTS)/5_4_eco_pass1.v
NETLIST_EQUIV_GATE ?= $(CHECKS_CORE_RESULTS)/6_final.v
NETLIST_EQUIV = $(CHECKS_PYTHON) scripts/checks/netlist_equiv.py --lib $(NETLIST_EQUIV_LIB) $(NETLIST_EQUIV_MACROS)
NETLIST_EQUIV_CASES := tests/cases/netlist_equiv

.PHONY: check-netlist-equiv test-netlist-equiv-bad

check-netlist-equiv:
	$(NETLIST_EQUIV) --gold $(NETLIST_EQUIV_GOLD) --gate $(NETLIST_EQUIV_GATE) --out $(CHECKS_BUILD)/netlist_equiv

# The small cases: an equal ECO passes; a changed gate, an undriven net and a
# renamed register fail.
test-netlist-equiv-bad:
	mkdir -p $(CHECKS_CASES)
	$(NETLIST_EQUIV) --gold $(NETLIST_EQUIV_CASES)/gold.v --gate $(NETLIST_EQUIV_CASES)/gate_equal.v \
	  --out $(CHECKS_CASES)/netlist_equiv/equal | tail -1 | grep "^NETLIST EQUIV PASS"
	for case in function undriven register; do \
	  ! $(NETLIST_EQUIV) --gold $(NETLIST_EQUIV_CASES)/gold.v --gate $(NETLIST_EQUIV_CASES)/gate_$$case.v \
	    --out $(CHECKS_CASES)/netlist_equiv/$$case > $(CHECKS_CASES)/netlist_equiv_$$case.log || exit 1; \
	  grep "^NETLIST EQUIV FAIL" $(CHECKS_CASES)/netlist_equiv_$$case.log || exit 1; \
	done

# PEAK QUEUE
# A bounded model check of the peak queue: up to 64 cycles from reset, under
# any stream that the extractor can push and any pops, every marker is taken.
# The cover task must reach a full queue. The bad case lets a peak in at 11
# used entries, one more than the queue allows, and must fail.
FORMAL_QUEUE := $(CHECKS_BUILD)/formal_queue
FORMAL_QUEUE_FILES := rtl/ple_pkg.sv rtl/ple_peak_queue.sv tests/formal/peak_queue_env.sv tests/formal/peak_queue.sby

.PHONY: formal-queue test-formal-queue-bad

formal-queue:
	rm -rf $(FORMAL_QUEUE)/good
	mkdir -p $(FORMAL_QUEUE)/good
	cp $(FORMAL_QUEUE_FILES) $(FORMAL_QUEUE)/good/
	cd $(FORMAL_QUEUE)/good && sby -f peak_queue.sby bmc cover > sby.log 2>&1; \
	  grep -q "^PASS" peak_queue_bmc/status && grep -q "^PASS" peak_queue_cover/status || { tail -5 sby.log; exit 1; }
	echo "FORMAL QUEUE PASS: bmc to depth 64, cover reached a full queue"

test-formal-queue-bad:
	rm -rf $(FORMAL_QUEUE)/bad
	mkdir -p $(FORMAL_QUEUE)/bad
	cp $(FORMAL_QUEUE_FILES) $(FORMAL_QUEUE)/bad/
	sed -i "s/PEAK_LIMIT = 5'd10;/PEAK_LIMIT = 5'd11;/" $(FORMAL_QUEUE)/bad/ple_peak_queue.sv
	grep -q "PEAK_LIMIT = 5'd11;" $(FORMAL_QUEUE)/bad/ple_peak_queue.sv
	cd $(FORMAL_QUEUE)/bad && sby -f peak_queue.sby bmc > sby.log 2>&1; \
	  grep -q "^FAIL" peak_queue_bmc/status || { tail -5 sby.log; exit 1; }
	echo "FORMAL QUEUE BAD CASE FAILS, as it must"
