# ECO BUILD
# The change is made on a copy of the closed core's final database in a build
# folder of its own. The closed build is only read.
ECO_CLOSED ?= $(CORE_BUILD)
ECO_CLOSED_ODB ?= $(ECO_CLOSED)/results/6_final.odb
ECO_SOURCES ?= $(CURDIR)/build/tolerance/source
ECO_RTL = $(filter-out %/ple_chip.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))
ECO_NUM_CORES ?= 4
# Cells of these units go into the ECO reserve, others beside their unit.
export ECO_RESERVE_UNITS ?= u_scorer

ECO_BUILD := $(CURDIR)/build/ple_core_eco
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_OBJECTS := $(ECO_BUILD)/objects
ECO_VIEWS := $(ECO_BUILD)/views

ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CORE_CONFIG) WORK_HOME=$(ECO_BUILD) VERILOG_FILES="$(ECO_RTL)" \
  RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS) OBJECTS_DIR=$(ECO_OBJECTS) \
  NUM_CORES=$(ECO_NUM_CORES)
ECO_RUN = $(ORFS_ECO) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/$(2)

# Netlist comparison reads the slow corner's cells and SRAMs.
ECO_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBS := $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_FLATTEN = ECO_CELL_LIB=$(ECO_CELL_LIB) ECO_MACRO_LIBS="$(ECO_MACRO_LIBS)" ECO_NETLIST=$(1) ECO_JSON=$(2) \
  yosys -q -l $(ECO_LOGS)/$(3).log -c flow/ple_core_eco/flatten.tcl

# The netlist of an ECO database against the patched synthesis, in
# functional mode: $(call ECO_CHECK,database,name)
ECO_CHECK = ECO_IN=$(1) ECO_NETLIST=$(ECO_OBJECTS)/$(2).v $(call ECO_RUN,$(2)_netlist,flow/ple_core_eco/netlist.tcl) && \
  $(call ECO_FLATTEN,$(ECO_OBJECTS)/$(2).v,$(ECO_OBJECTS)/$(2).json,$(2)_flatten) && \
  ECO_CHECK=1 ECO_CELL_LIB=$(ECO_CELL_LIB) ECO_CLOSED_JSON=$(ECO_OBJECTS)/$(2).json \
  ECO_PATCHED_JSON=$(ECO_OBJECTS)/patched.json ECO_CHANGES=$(ECO_OBJECTS)/$(2)_left.json \
  $(PYTHON_EXE) flow/ple_core_eco/compare.py > $(ECO_LOGS)/$(2).log; status=$$?; grep "^ECO check" $(ECO_LOGS)/$(2).log; exit $$status

.PHONY: core-eco-change core-eco-change-edit core-eco-change-repair core-eco-change-finish core-eco-views core-eco-clean

core-eco-change: core-eco-change-edit core-eco-change-repair core-eco-change-finish core-eco-views

# SYNTHESIS, COMPARISON AND EDITS
core-eco-change-edit:
	@test -f $(ECO_CLOSED_ODB) || { echo "No closed core database $(ECO_CLOSED_ODB)"; exit 1; }
	@test -n "$(ECO_RTL)" || { echo "No patched RTL in $(ECO_SOURCES)/rtl: run make tolerance-sources"; exit 1; }
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_OBJECTS)
	cp $(ECO_CLOSED_ODB) $(ECO_RESULTS)/5_0_closed.odb
	cp $(ECO_CLOSED)/results/1_2_yosys.v $(ECO_RESULTS)/1_2_closed.v
	$(ORFS_ECO) synth
	cp $(ECO_RESULTS)/1_synth.sdc $(ECO_RESULTS)/5_route.sdc
	$(call ECO_FLATTEN,$(ECO_RESULTS)/1_2_closed.v,$(ECO_OBJECTS)/closed.json,5_0_flatten_closed)
	$(call ECO_FLATTEN,$(ECO_RESULTS)/1_2_yosys.v,$(ECO_OBJECTS)/patched.json,5_0_flatten_patched)
	ECO_IN=$(ECO_RESULTS)/5_0_closed.odb ECO_NAMES=$(ECO_OBJECTS)/closed_names.txt \
	  $(call ECO_RUN,5_0_names,flow/ple_core_eco/names.tcl)
	ECO_CELL_LIB=$(ECO_CELL_LIB) ECO_NAMES=$(ECO_OBJECTS)/closed_names.txt ECO_CLOSED_JSON=$(ECO_OBJECTS)/closed.json \
	  ECO_PATCHED_JSON=$(ECO_OBJECTS)/patched.json ECO_CHANGES=$(ECO_OBJECTS)/changes.json \
	  $(PYTHON_EXE) flow/ple_core_eco/compare.py | tee $(ECO_LOGS)/5_0_compare.log
	ECO_IN=$(ECO_RESULTS)/5_0_closed.odb ECO_OUT=$(ECO_RESULTS)/5_1_eco_insert.odb ECO_CHANGES=$(ECO_OBJECTS)/changes.json \
	  $(call ECO_RUN,5_1_eco_insert,flow/ple_core_eco/insert.tcl)
	ECO_IN=$(ECO_RESULTS)/5_1_eco_insert.odb ECO_OUT=$(ECO_RESULTS)/5_2_eco_place.odb \
	  $(call ECO_RUN,5_2_eco_place,flow/ple_core_eco/place.tcl)
	ECO_IN=$(ECO_RESULTS)/5_2_eco_place.odb ECO_OUT=$(ECO_RESULTS)/5_3_eco_clock.odb \
	  $(call ECO_RUN,5_3_eco_clock,flow/ple_core_eco/clock.tcl)
	ECO_IN=$(ECO_RESULTS)/5_3_eco_clock.odb ECO_OUT=$(ECO_RESULTS)/5_3_eco_scan.odb ECO_CHAINS=$(ECO_REPORTS)/scan_chains.txt \
	  $(call ECO_RUN,5_3_eco_scan,flow/ple_core_eco/scan.tcl)
	ECO_IN=$(ECO_RESULTS)/5_3_eco_scan.odb ECO_OUT=$(ECO_RESULTS)/5_3_eco_guides.odb \
	  $(call ECO_RUN,5_3_eco_guides,flow/ple_core_eco/guides.tcl)
	$(call ECO_CHECK,$(ECO_RESULTS)/5_3_eco_guides.odb,5_3_eco_check)
	grep -h "^ECO" $(ECO_LOGS)/5_1_eco_insert.log $(ECO_LOGS)/5_2_eco_place.log $(ECO_LOGS)/5_3_eco_*.log

# TIMING AND EDGES
# The rounds of the closed core's timing ECO, in the same order and with the
# same script, then one detailed route from the last round's guides.
core-eco-change-repair:
	input=$(ECO_RESULTS)/5_3_eco_guides.odb; round=0; \
	for step in $(CORE_ECO_ROUNDS); do \
	  round=$$((round + 1)); corner=$${step%%:*}; rest=$${step#*:}; mode=$${rest%%:*}; repairs=$${rest#*:}; \
	  output=$(ECO_RESULTS)/5_4_eco_$$round.odb; \
	  ECO_CORNER=$$corner ECO_MODE=$$mode ECO_REPAIRS="$$(echo $$repairs | tr , ' ')" ECO_IN=$$input ECO_OUT=$$output \
	    $(call ECO_RUN,5_4_eco_$${round}_$${mode}_$$corner,flow/ple_core/eco.tcl) || exit 1; \
	  input=$$output; \
	done; \
	ECO_IN=$$input ECO_OUT=$(ECO_RESULTS)/5_4_eco_routed.odb $(call ECO_RUN,5_4_eco_route,flow/ple_core/eco_route.tcl) || exit 1
	cp $(ECO_RESULTS)/5_4_eco_routed.odb $(ECO_RESULTS)/5_route.odb
	grep -h "^ECO\|^worst slack\|^tns" $(ECO_LOGS)/5_4_eco_*.log

# FINISH
core-eco-change-finish:
	$(ORFS_ECO) do-finish do-gds
	ECO_CLOSED_DB=$(ECO_RESULTS)/5_0_closed.odb ECO_FINAL_DB=$(ECO_RESULTS)/6_final.odb \
	  $(call ECO_RUN,6_eco_cells,flow/ple_core_eco/cells.tcl)
	grep -h "^ECO cells" $(ECO_LOGS)/6_eco_cells.log
	$(call ECO_CHECK,$(ECO_RESULTS)/6_final.odb,6_eco_check)

# The netlist check must fail on the closed database, which lacks the change.
.PHONY: test-eco-check-bad
test-eco-check-bad:
	! ( $(call ECO_CHECK,$(ECO_RESULTS)/5_0_closed.odb,bad_eco_check) )
	grep -h "^ECO check FAIL\|failed: SystemExit" $(ECO_LOGS)/bad_eco_check.log

# ECO VIEWS
# The closed core's view sessions, one corner and one mode each, on the ECO
# core's final database.
core-eco-views:
	mkdir -p $(ECO_VIEWS)
	for corner in slow typ fast; do \
	  for mode in shift func; do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DIR=$(ECO_VIEWS) \
	      $(call ECO_RUN,views_$${mode}_$$corner,flow/ple_core/views.tcl) || exit 1; \
	  done; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/ple_core.gds
	ls -l $(ECO_VIEWS)

core-eco-clean:
	rm -rf $(ECO_BUILD)

# CHIP AROUND THE ECO CORE
# The chip flow as it is, in a build folder of its own and on the ECO core's
# views and database. Pads, die and core placement follow from the core's
# outline and the pad script, which the ECO does not change.
ECO_CHIP_BUILD := $(CURDIR)/build/ple_chip_eco

.PHONY: chip-eco
chip-eco:
	@test -f $(ECO_VIEWS)/ple_core.gds || { echo "No ECO core views in $(ECO_VIEWS): run make core-eco-change"; exit 1; }
	$(MAKE) --no-print-directory chip-all CHIP_BUILD=$(ECO_CHIP_BUILD) CHIP_CORE_VIEWS=$(ECO_VIEWS) \
	  CHIP_CORE_RESULTS=$(ECO_RESULTS) CHIP_CORE_GDS=$(ECO_VIEWS)/ple_core.gds
