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
