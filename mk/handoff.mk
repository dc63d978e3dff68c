# HAND-OFF
# The closed design is built in build/ple_core and build/ple_chip, the ECO in
# build/ple_core_eco and build/ple_chip_eco, and each level's sign-off writes
# build/signoff/LEVEL (LEVEL_eco for the ECO).
HANDOFF_DESIGNS ?= closed eco
HANDOFF_BUILD ?= build
HANDOFF_OUT ?= $(HANDOFF_BUILD)/handoff
HANDOFF_SIGNOFF ?= $(HANDOFF_BUILD)/signoff
HANDOFF_RUNS ?= runs/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD ?= openroad
HANDOFF_THREADS := 2
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_CASES := $(HANDOFF_BUILD)/cases

HANDOFF_ODB_PYTHON = $(HANDOFF_OPENROAD) -python -no_splash -exit

.PHONY: handoff handoff-reports pad-list test-handoff test-handoff-reports test-pad-list

handoff:
	$(HANDOFF_PYTHON) scripts/handoff/collect.py --designs "$(HANDOFF_DESIGNS)" --build $(HANDOFF_BUILD) \
	  --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF_OUT) --openroad $(HANDOFF_OPENROAD) --threads $(HANDOFF_THREADS) \
	  --rcx-rules $(HANDOFF_RCX_RULES)

handoff-reports:
	$(HANDOFF_PYTHON) scripts/handoff/reports.py --designs "$(HANDOFF_DESIGNS)" --signoff $(HANDOFF_SIGNOFF) \
	  --out $(HANDOFF_RUNS)

# PAD LIST
pad-list:
	$(HANDOFF_ODB_PYTHON) scripts/pad_list.py --database $(HANDOFF_BUILD)/ple_chip/results/6_final.odb \
	  --out $(HANDOFF_OUT)/pad_list.rst

# Five pads and a corner on a 1 mm die must give the table typed in
# expected.rst. The same die without pads, and with one pad that reaches no
# port, must fail.
test-pad-list:
	$(HANDOFF_ODB_PYTHON) tests/cases/pad_list/generate.py $(HANDOFF_CASES)/pad_list
	$(HANDOFF_ODB_PYTHON) scripts/pad_list.py --database $(HANDOFF_CASES)/pad_list/pads.odb \
	  --out $(HANDOFF_CASES)/pad_list/pads.rst
	tail -n +3 $(HANDOFF_CASES)/pad_list/pads.rst | diff tests/cases/pad_list/expected.rst -
	! $(HANDOFF_ODB_PYTHON) scripts/pad_list.py --database $(HANDOFF_CASES)/pad_list/no_pads.odb \
	  --out $(HANDOFF_CASES)/pad_list/no_pads.rst > $(HANDOFF_CASES)/pad_list/no_pads.log
	grep "^FAIL pad-list: .* has no pads" $(HANDOFF_CASES)/pad_list/no_pads.log
	! $(HANDOFF_ODB_PYTHON) scripts/pad_list.py --database $(HANDOFF_CASES)/pad_list/open_pad.odb \
	  --out $(HANDOFF_CASES)/pad_list/open_pad.rst > $(HANDOFF_CASES)/pad_list/open_pad.log
	grep "^FAIL pad-list: u_pad_host_clk reaches 0 chip ports" $(HANDOFF_CASES)/pad_list/open_pad.log

# A closed build of two small databases and stand-in views, with sign-off
# parasitics of the slow corner alone and no ECO build, must be collected
# with the ECO skipped, a netlist without the filler, decap and diode, and a
# manifest whose checksums hold. An empty build folder must fail.
HANDOFF_TEST := $(HANDOFF_CASES)/handoff

test-handoff:
	rm -rf $(HANDOFF_TEST)
	$(HANDOFF_ODB_PYTHON) tests/cases/handoff/generate.py $(HANDOFF_TEST)
	$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(HANDOFF_TEST)/closed HANDOFF_OUT=$(HANDOFF_TEST)/out \
	  > $(HANDOFF_TEST)/closed.log
	grep "^NOTE handoff: eco skipped" $(HANDOFF_TEST)/closed.log
	grep -c "extracted with the flow's rules" $(HANDOFF_TEST)/out/closed/MANIFEST.txt | grep -x 2
	grep "u_inverter" $(HANDOFF_TEST)/out/closed/netlist/ple_core.v
	! grep "u_fill\|u_decap\|u_antenna" $(HANDOFF_TEST)/out/closed/netlist/ple_core.v
	awk 'NR > 1 { print $$3 "  " $$1 }' $(HANDOFF_TEST)/out/closed/MANIFEST.txt | (cd $(HANDOFF_TEST)/out/closed && sha256sum -c --quiet)
	! $(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(HANDOFF_TEST)/empty HANDOFF_OUT=$(HANDOFF_TEST)/empty_out \
	  > $(HANDOFF_TEST)/empty.log
	grep "^FAIL handoff: closed: no build" $(HANDOFF_TEST)/empty.log

# The reports were written by hand in the form of signoff's report.json: both
# levels of the closed design with setup, hold and pulse-width items and two
# rails, and no ECO. The second pair has no slack check at the core.
HANDOFF_REPORTS_TEST := $(HANDOFF_CASES)/handoff_reports

test-handoff-reports:
	rm -rf $(HANDOFF_REPORTS_TEST)
	$(MAKE) --no-print-directory handoff-reports HANDOFF_SIGNOFF=tests/cases/handoff_reports/closed \
	  HANDOFF_RUNS=$(HANDOFF_REPORTS_TEST)/closed > $(HANDOFF_REPORTS_TEST).log
	grep "^NOTE handoff-reports: eco ple_chip skipped" $(HANDOFF_REPORTS_TEST).log
	grep -c "^  setup\|^  hold" $(HANDOFF_REPORTS_TEST)/closed/closed-ple_core.txt | grep -x 4
	grep "^  drop  VSS  pass  0.4 % (at most 2)" $(HANDOFF_REPORTS_TEST)/closed/closed-ple_chip.txt
	! $(MAKE) --no-print-directory handoff-reports HANDOFF_SIGNOFF=tests/cases/handoff_reports/no_slack \
	  HANDOFF_RUNS=$(HANDOFF_REPORTS_TEST)/no_slack > $(HANDOFF_REPORTS_TEST)_bad.log
	grep "^FAIL handoff-reports: .*ple_core/report.json has no slack section" $(HANDOFF_REPORTS_TEST)_bad.log
