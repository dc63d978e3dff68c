# PER-PLANE TOLERANCE ECO
# rtl/, model/ and tb/ stay frozen. eco-rtl copies them to build/eco/ and
# applies eco/PART.patch to each copy, and a hunk that does not apply exactly
# stops make.
ECO_BUILD := $(CURDIR)/build/eco
ECO_PARTS := rtl model tb
ECO_CASES := tests/cases/eco
ECO_OLD_CASES := $(ECO_BUILD)/cases
ECO_BENCH := $(ECO_BUILD)/bench
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_OLD_RUNS := workload reset_rst reset_pixel reset_datapath reset_min reset_spi_bits r1_meeting host_pause \
  id_recycle coef_reload r7_truncate tolerance
ECO_NEW_RUNS := eco_entries eco_outer eco_soft_reset eco_first_access eco_window eco_sweep

.PHONY: eco-rtl eco-cases eco-bench-build eco-bench eco-bench-bad eco-synth

eco-rtl:
	rm -rf $(addprefix $(ECO_BUILD)/,$(ECO_PARTS))
	mkdir -p $(ECO_BUILD)
	cp -r $(ECO_PARTS) $(ECO_BUILD)/
	for part in $(ECO_PARTS); do \
	  patch -d $(ECO_BUILD)/$$part -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/$$part.patch || exit 1; \
	done
	python3 $(ECO_BUILD)/model/selftest.py

# CASES
# The new runs are written into tests/cases/eco/ from the patched model. The
# old runs are written again from it into build/eco/cases/, and every one but
# reset_spi_bits, which writes 0x0010 and 0x001F, must come out as the frozen
# files.
eco-cases: eco-rtl
	python3 $(ECO_CASES)/gen_eco_cases.py --model $(ECO_BUILD)/model --out $(ECO_CASES)
	python3 $(ECO_CASES)/gen_eco_cases.py --model $(ECO_BUILD)/model --out $(ECO_OLD_CASES) --old
	for run in $(filter-out reset_spi_bits,$(ECO_OLD_RUNS)); do \
	  cmp tests/cases/$$run.stim.hex $(ECO_OLD_CASES)/$$run.stim.hex && \
	  cmp tests/cases/$$run.expect.hex $(ECO_OLD_CASES)/$$run.expect.hex || exit 1; \
	done
	@echo "old runs written again from the patched model: unchanged but for reset_spi_bits"

# BENCH
# The kit's pad models declare every pad pin inout, which Verilator does not
# take on a chip input, so a copy with the signal pins' real directions is
# made in the build folder.
ECO_BENCH_RTL ?= $(ECO_BUILD)/rtl
ECO_BENCH_TB ?= $(ECO_BUILD)/tb
ECO_BENCH_FLAGS ?=

eco-bench-build:
	mkdir -p $(ECO_BENCH)
	sed -e '/^module sg13g2_IOPadIn /,/^endmodule/s/inout pad;/input pad;/' \
	  -e '/^module sg13g2_IOPadOut16mA /,/^endmodule/s/inout pad;/output pad;/' \
	  $(ECO_KIT)/sg13g2_io/verilog/sg13g2_io.v > $(ECO_BENCH)/pads.v
	verilator --binary --timing --timescale 1ns/1ps $(ECO_BENCH_FLAGS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 --top-module ple_tb \
	  --Mdir $(ECO_BENCH)/obj -o bench -I$(ECO_BENCH_RTL) \
	  $(ECO_BENCH_RTL)/ple_pkg.sv $(filter-out %/ple_pkg.sv,$(wildcard $(ECO_BENCH_RTL)/*.sv)) \
	  $(ECO_BENCH_TB)/models/ple_bench_state.sv \
	  $(ECO_BENCH_TB)/ple_tb.sv $(ECO_BENCH_TB)/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
	  $(ECO_BENCH_TB)/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
	  $(ECO_BENCH)/pads.v scripts/sim/clock_gates.v \
	  $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  > $(ECO_BENCH)/build.log 2>&1 || { grep "%Error" $(ECO_BENCH)/build.log | head -5; exit 1; }

# A run passes when it prints BENCH PASS, with no BENCH FAIL or failed assertion.
ECO_RUN = $(ECO_BENCH)/obj/bench +test=$(1) +cases=$(2)/ +period_ns=7.5 > $(ECO_BENCH)/$(1).log 2>&1; \
  if grep -q "^BENCH PASS" $(ECO_BENCH)/$(1).log && ! grep -q "^BENCH FAIL\|Assertion" $(ECO_BENCH)/$(1).log; \
  then echo "PASS $(1)"; else echo "FAIL $(1)"; grep -m 3 "ERROR\|ssert" $(ECO_BENCH)/$(1).log; failed=1; fi

eco-bench: eco-cases
	$(MAKE) --no-print-directory eco-bench-build
	failed=0; \
	for run in $(ECO_OLD_RUNS); do $(call ECO_RUN,$$run,$(ECO_OLD_CASES)); done; \
	for run in $(ECO_NEW_RUNS); do $(call ECO_RUN,$$run,$(ECO_CASES)); done; \
	test $$failed = 0

# BAD INPUTS
# Each new run must fail once. Five of them on cases written by the frozen
# model, which ignores the entries, and the sweep, the entries run and the
# soft-reset run on RTL copies that tests/cases/eco/bad/MUTANT.patch breaks on
# top of the ECO.
# The generator's own checks of each scene's choice are skipped (python3 -O)
# for the frozen model, whose choices differ on purpose.
# The sweep's mutant is run once more without assertions, so that the
# testbench's own check at the ports is seen to fail as well. eco_window is
# also written with its early write 100 ns after cam_lv falls, outside the
# window, where the last peaks of the row take the new entry.
ECO_BAD := $(ECO_BUILD)/bad
ECO_BAD_MODEL_RUNS := eco_entries eco_outer eco_soft_reset eco_first_access eco_window
ECO_BAD_RTL := apply_at_once:eco_sweep apply_when_idle:eco_sweep pending_never_clears:eco_entries \
  pending_on_datapath_reset:eco_soft_reset readback_on_datapath_reset:eco_soft_reset

eco-bench-bad: eco-rtl
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)
	python3 -O $(ECO_CASES)/gen_eco_cases.py --model model --out $(ECO_BAD)/frozen_model $(ECO_BAD_MODEL_RUNS)
	python3 $(ECO_CASES)/gen_eco_cases.py --model $(ECO_BUILD)/model --out $(ECO_BAD)/early_write \
	  --window-after-fall 100 eco_window
	$(MAKE) --no-print-directory eco-bench-build
	passed=0; \
	for run in $(ECO_BAD_MODEL_RUNS); do \
	  $(ECO_BENCH)/obj/bench +test=$$run +cases=$(ECO_BAD)/frozen_model/ +period_ns=7.5 > $(ECO_BAD)/frozen_model_$$run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(ECO_BAD)/frozen_model_$$run.log; then echo "PASSED frozen model: $$run"; passed=1; \
	  else echo "failed as it must, frozen model: $$run: $$(grep -m 1 ERROR $(ECO_BAD)/frozen_model_$$run.log)"; fi; \
	done; \
	for pair in $(ECO_BAD_RTL); do \
	  mutant=$${pair%%:*}; run=$${pair#*:}; \
	  cp -r $(ECO_BUILD)/rtl $(ECO_BAD)/$$mutant; \
	  patch -d $(ECO_BAD)/$$mutant -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_CASES)/bad/$$mutant.patch || exit 1; \
	  $(MAKE) --no-print-directory eco-bench-build ECO_BENCH_RTL=$(ECO_BAD)/$$mutant ECO_BENCH=$(ECO_BAD)/$$mutant/bench || exit 1; \
	  $(ECO_BAD)/$$mutant/bench/obj/bench +test=$$run +cases=$(ECO_CASES)/ +period_ns=7.5 > $(ECO_BAD)/$${mutant}_$$run.log 2>&1; \
	  if grep -q "^BENCH PASS" $(ECO_BAD)/$${mutant}_$$run.log && ! grep -q "Assertion" $(ECO_BAD)/$${mutant}_$$run.log; then echo "PASSED $$mutant: $$run"; passed=1; \
	  else echo "failed as it must, $$mutant: $$run: $$(grep -m 1 "ERROR\|ssert" $(ECO_BAD)/$${mutant}_$$run.log)"; fi; \
	done; \
	$(MAKE) --no-print-directory eco-bench-build ECO_BENCH_RTL=$(ECO_BAD)/apply_at_once \
	  ECO_BENCH=$(ECO_BAD)/apply_at_once_ports/bench ECO_BENCH_FLAGS=--no-assert || exit 1; \
	log=$(ECO_BAD)/apply_at_once_ports_eco_sweep.log; \
	$(ECO_BAD)/apply_at_once_ports/bench/obj/bench +test=eco_sweep +cases=$(ECO_CASES)/ +period_ns=7.5 > $$log 2>&1; \
	if grep -q "^BENCH PASS" $$log; then echo "PASSED apply_at_once without assertions: eco_sweep"; passed=1; \
	else echo "failed as it must, apply_at_once without assertions: eco_sweep: $$(grep -m 1 ERROR $$log)"; fi; \
	log=$(ECO_BAD)/early_write_eco_window.log; \
	$(ECO_BENCH)/obj/bench +test=eco_window +cases=$(ECO_BAD)/early_write/ +period_ns=7.5 > $$log 2>&1; \
	if grep -q "^BENCH PASS" $$log; then echo "PASSED write outside the window: eco_window"; passed=1; \
	else echo "failed as it must, write outside the window: eco_window: $$(grep -m 1 ERROR $$log)"; fi; \
	test $$passed = 0

# SYNTHESIS
# The patched RTL through the core's own synthesis script, in a work folder of
# its own, to check that it elaborates and to count the cells it adds.
ECO_SYNTH := $(ECO_BUILD)/ple_core

eco-synth:
	test -f $(ECO_BUILD)/rtl/ple_core.sv
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CORE_CONFIG) WORK_HOME=$(ECO_SYNTH) \
	  RESULTS_DIR=$(ECO_SYNTH)/results REPORTS_DIR=$(ECO_SYNTH)/reports LOG_DIR=$(ECO_SYNTH)/logs \
	  OBJECTS_DIR=$(ECO_SYNTH)/objects NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(filter-out %/ple_chip.sv,$(sort $(wildcard $(ECO_BUILD)/rtl/*.sv)))" synth

# ECO ON THE CLOSED CORE
# The change is made on a copy of the closed core's final database in a build
# folder of its own. The closed build is only read.
ECO_CLOSED ?= $(CORE_BUILD)
ECO_CLOSED_ODB ?= $(ECO_CLOSED)/results/6_final.odb
ECO_CORE_SOURCES ?= $(ECO_BUILD)
ECO_CORE_RTL = $(filter-out %/ple_chip.sv,$(sort $(wildcard $(ECO_CORE_SOURCES)/rtl/*.sv)))
ECO_NUM_CORES ?= 8
# Cells of these units go into the ECO reserve, others beside their unit.
# None do: with u_scorer's new registers held in the reserve, which lies just
# above the lower pair of macro rows, their nets to the scorer's logic beside
# and below crossed that pair, and a global route of the ECO core left an
# overflow of 4,753; with every new cell beside the cells it is wired to, the
# same global route left none (run record 'Row slots in turn, and the core
# laid out again').
export ECO_RESERVE_UNITS ?= none

ECO_CORE_BUILD ?= $(CURDIR)/build/ple_core_eco
ECO_CORE_RESULTS := $(ECO_CORE_BUILD)/results
ECO_CORE_REPORTS := $(ECO_CORE_BUILD)/reports
ECO_CORE_LOGS := $(ECO_CORE_BUILD)/logs
ECO_CORE_OBJECTS := $(ECO_CORE_BUILD)/objects
ECO_CORE_VIEWS := $(ECO_CORE_BUILD)/views

ORFS_ECO_CORE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CORE_CONFIG) WORK_HOME=$(ECO_CORE_BUILD) VERILOG_FILES="$(ECO_CORE_RTL)" \
  RESULTS_DIR=$(ECO_CORE_RESULTS) REPORTS_DIR=$(ECO_CORE_REPORTS) LOG_DIR=$(ECO_CORE_LOGS) OBJECTS_DIR=$(ECO_CORE_OBJECTS) \
  NUM_CORES=$(ECO_NUM_CORES)
ECO_CORE_RUN = $(ORFS_ECO_CORE) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/$(2)

# Netlist comparison reads the slow corner's cells and SRAMs.
ECO_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBS := $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_CORE_FLATTEN = ECO_CELL_LIB=$(ECO_CELL_LIB) ECO_MACRO_LIBS="$(ECO_MACRO_LIBS)" ECO_NETLIST=$(1) ECO_JSON=$(2) \
  yosys -q -l $(ECO_CORE_LOGS)/$(3).log -c flow/ple_core_eco/flatten.tcl

# The netlist of an ECO database against the patched synthesis, in
# functional mode: $(call ECO_CORE_CHECK,database,name)
ECO_CORE_CHECK = ECO_IN=$(1) ECO_NETLIST=$(ECO_CORE_OBJECTS)/$(2).v $(call ECO_CORE_RUN,$(2)_netlist,flow/ple_core_eco/netlist.tcl) && \
  $(call ECO_CORE_FLATTEN,$(ECO_CORE_OBJECTS)/$(2).v,$(ECO_CORE_OBJECTS)/$(2).json,$(2)_flatten) && \
  ECO_CHECK=1 ECO_CELL_LIB=$(ECO_CELL_LIB) ECO_CLOSED_JSON=$(ECO_CORE_OBJECTS)/$(2).json \
  ECO_PATCHED_JSON=$(ECO_CORE_OBJECTS)/patched.json ECO_CHANGES=$(ECO_CORE_OBJECTS)/$(2)_left.json \
  $(PYTHON_EXE) flow/ple_core_eco/compare.py > $(ECO_CORE_LOGS)/$(2).log; status=$$?; grep "^ECO check" $(ECO_CORE_LOGS)/$(2).log; exit $$status

.PHONY: core-eco-change core-eco-change-edit core-eco-change-repair core-eco-change-finish core-eco-views core-eco-clean

core-eco-change: core-eco-change-edit core-eco-change-repair core-eco-change-finish core-eco-views

# SYNTHESIS, COMPARISON AND EDITS
core-eco-change-edit:
	@test -f $(ECO_CLOSED_ODB) || { echo "No closed core database $(ECO_CLOSED_ODB)"; exit 1; }
	@test -n "$(ECO_CORE_RTL)" || { echo "No patched RTL in $(ECO_CORE_SOURCES)/rtl: run make eco-rtl"; exit 1; }
	mkdir -p $(ECO_CORE_RESULTS) $(ECO_CORE_REPORTS) $(ECO_CORE_LOGS) $(ECO_CORE_OBJECTS)
	cp $(ECO_CLOSED_ODB) $(ECO_CORE_RESULTS)/5_0_closed.odb
	cp $(ECO_CLOSED)/results/1_2_yosys.v $(ECO_CORE_RESULTS)/1_2_closed.v
	$(ORFS_ECO_CORE) synth
	cp $(ECO_CORE_RESULTS)/1_synth.sdc $(ECO_CORE_RESULTS)/5_route.sdc
	$(call ECO_CORE_FLATTEN,$(ECO_CORE_RESULTS)/1_2_closed.v,$(ECO_CORE_OBJECTS)/closed.json,5_0_flatten_closed)
	$(call ECO_CORE_FLATTEN,$(ECO_CORE_RESULTS)/1_2_yosys.v,$(ECO_CORE_OBJECTS)/patched.json,5_0_flatten_patched)
	ECO_IN=$(ECO_CORE_RESULTS)/5_0_closed.odb ECO_NAMES=$(ECO_CORE_OBJECTS)/closed_names.txt \
	  $(call ECO_CORE_RUN,5_0_names,flow/ple_core_eco/names.tcl)
	ECO_CELL_LIB=$(ECO_CELL_LIB) ECO_NAMES=$(ECO_CORE_OBJECTS)/closed_names.txt ECO_CLOSED_JSON=$(ECO_CORE_OBJECTS)/closed.json \
	  ECO_PATCHED_JSON=$(ECO_CORE_OBJECTS)/patched.json ECO_CHANGES=$(ECO_CORE_OBJECTS)/changes.json \
	  $(PYTHON_EXE) flow/ple_core_eco/compare.py | tee $(ECO_CORE_LOGS)/5_0_compare.log
	ECO_IN=$(ECO_CORE_RESULTS)/5_0_closed.odb ECO_OUT=$(ECO_CORE_RESULTS)/5_1_eco_insert.odb ECO_CHANGES=$(ECO_CORE_OBJECTS)/changes.json \
	  $(call ECO_CORE_RUN,5_1_eco_insert,flow/ple_core_eco/insert.tcl)
	ECO_IN=$(ECO_CORE_RESULTS)/5_1_eco_insert.odb ECO_OUT=$(ECO_CORE_RESULTS)/5_2_eco_place.odb \
	  $(call ECO_CORE_RUN,5_2_eco_place,flow/ple_core_eco/place.tcl)
	ECO_IN=$(ECO_CORE_RESULTS)/5_2_eco_place.odb ECO_OUT=$(ECO_CORE_RESULTS)/5_3_eco_clock.odb \
	  $(call ECO_CORE_RUN,5_3_eco_clock,flow/ple_core_eco/clock.tcl)
	ECO_IN=$(ECO_CORE_RESULTS)/5_3_eco_clock.odb ECO_OUT=$(ECO_CORE_RESULTS)/5_3_eco_scan.odb ECO_CHAINS=$(ECO_CORE_REPORTS)/scan_chains.txt \
	  $(call ECO_CORE_RUN,5_3_eco_scan,flow/ple_core_eco/scan.tcl)
	ECO_IN=$(ECO_CORE_RESULTS)/5_3_eco_scan.odb ECO_OUT=$(ECO_CORE_RESULTS)/5_3_eco_guides.odb \
	  $(call ECO_CORE_RUN,5_3_eco_guides,flow/ple_core_eco/guides.tcl)
	$(call ECO_CORE_CHECK,$(ECO_CORE_RESULTS)/5_3_eco_guides.odb,5_3_eco_check)
	grep -h "^ECO" $(ECO_CORE_LOGS)/5_1_eco_insert.log $(ECO_CORE_LOGS)/5_2_eco_place.log $(ECO_CORE_LOGS)/5_3_eco_*.log

# TIMING AND EDGES
# The rounds of the closed core's timing ECO, in the same order and with the
# same script, then every net routed again, globally and in detail.
core-eco-change-repair:
	input=$(ECO_CORE_RESULTS)/5_3_eco_guides.odb; round=0; \
	for step in $(CORE_ECO_ROUNDS); do \
	  round=$$((round + 1)); corner=$${step%%:*}; rest=$${step#*:}; mode=$${rest%%:*}; repairs=$${rest#*:}; \
	  output=$(ECO_CORE_RESULTS)/5_4_eco_$$round.odb; \
	  ECO_CORNER=$$corner ECO_MODE=$$mode ECO_REPAIRS="$$(echo $$repairs | tr , ' ')" ECO_IN=$$input ECO_OUT=$$output \
	    $(call ECO_CORE_RUN,5_4_eco_$${round}_$${mode}_$$corner,flow/ple_core/eco.tcl) || exit 1; \
	  input=$$output; \
	done; \
	ECO_ROUTE_GLOBAL=1 ECO_IN=$$input ECO_OUT=$(ECO_CORE_RESULTS)/5_4_eco_routed.odb \
	  $(call ECO_CORE_RUN,5_4_eco_route,flow/ple_core/eco_route.tcl) || exit 1
	cp $(ECO_CORE_RESULTS)/5_4_eco_routed.odb $(ECO_CORE_RESULTS)/5_route.odb
	grep -h "^ECO\|^worst slack\|^tns" $(ECO_CORE_LOGS)/5_4_eco_*.log

# FINISH
core-eco-change-finish:
	$(ORFS_ECO_CORE) do-finish do-gds
	ECO_CLOSED_DB=$(ECO_CORE_RESULTS)/5_0_closed.odb ECO_FINAL_DB=$(ECO_CORE_RESULTS)/6_final.odb \
	  $(call ECO_CORE_RUN,6_eco_cells,flow/ple_core_eco/cells.tcl)
	grep -h "^ECO cells" $(ECO_CORE_LOGS)/6_eco_cells.log
	$(call ECO_CORE_CHECK,$(ECO_CORE_RESULTS)/6_final.odb,6_eco_check)

# The netlist check must fail on the closed database, which lacks the change.
.PHONY: test-eco-check-bad
test-eco-check-bad:
	! ( $(call ECO_CORE_CHECK,$(ECO_CORE_RESULTS)/5_0_closed.odb,bad_eco_check) )
	grep -h "^ECO check FAIL\|failed: SystemExit" $(ECO_CORE_LOGS)/bad_eco_check.log

# ECO VIEWS
# The closed core's view sessions, one corner and one mode each, on the ECO
# core's final database.
core-eco-views:
	mkdir -p $(ECO_CORE_VIEWS)
	for corner in slow typ fast; do \
	  for mode in shift func; do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DIR=$(ECO_CORE_VIEWS) \
	      $(call ECO_CORE_RUN,views_$${mode}_$$corner,flow/ple_core/views.tcl) || exit 1; \
	  done; \
	done
	cp $(ECO_CORE_RESULTS)/6_final.gds $(ECO_CORE_VIEWS)/ple_core.gds
	ls -l $(ECO_CORE_VIEWS)

core-eco-clean:
	rm -rf $(ECO_CORE_BUILD)

# CHIP AROUND THE ECO CORE
# The chip flow as it is, in a build folder of its own and on the ECO core's
# views and database. Pads, die and core placement follow from the core's
# outline and the pad script, which the ECO does not change.
ECO_CHIP_BUILD := $(CURDIR)/build/ple_chip_eco

.PHONY: chip-eco
chip-eco:
	@test -f $(ECO_CORE_VIEWS)/ple_core.gds || { echo "No ECO core views in $(ECO_CORE_VIEWS): run make core-eco-change"; exit 1; }
	$(MAKE) --no-print-directory chip-all CHIP_BUILD=$(ECO_CHIP_BUILD) CHIP_CORE_VIEWS=$(ECO_CORE_VIEWS) \
	  CHIP_CORE_RESULTS=$(ECO_CORE_RESULTS) CHIP_CORE_GDS=$(ECO_CORE_VIEWS)/ple_core.gds

# SIGN-OFF OF THE ECO
.PHONY: signoff-core-eco signoff-chip-eco

signoff-core-eco: pad-views
	signoff run signoff/ple_core_eco.toml --record

signoff-chip-eco: pad-views
	signoff run signoff/ple_chip_eco.toml --record


# OWN CHECKS ON THE ECO DESIGN
# The closed design's own checks on the ECO databases and their sign-off
# folders: scan shift through the ECO core's chains, four-state on the
# patched RTL and on the chip around the ECO core's synthesized netlist, flat
# timing, IR shares, supply current and clock structure. The starting
# utilization belongs to the closed floorplan, which the ECO keeps.
.PHONY: own-checks-eco
ECO_CHECKS = CHECKS_CORE_NAME=ple_core_eco CHECKS_CHIP_NAME=ple_chip_eco CHECKS_BUILD=build/checks_eco \
  CHECKS_CORE_RESULTS=$(ECO_CORE_RESULTS) CHECKS_CHIP_RESULTS=$(ECO_CHIP_BUILD)/results

own-checks-eco:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ECO_CORE_RESULTS)/6_final.odb SIM_BUILD=build/sims_eco
	bash scripts/sim/four_state.sh $(foreach file,$(ECO_CORE_RTL),-r $(file)) build/sims_eco/four_state
	bash scripts/sim/four_state.sh -n $(ECO_CORE_RESULTS)/1_2_yosys.v build/sims_eco/four_state_netlist
	$(MAKE) --no-print-directory -k flat-timing check-ir-share check-supply-current check-clock-structure $(ECO_CHECKS)
