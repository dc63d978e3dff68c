FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
KLAYOUT ?= klayout
export TMPDIR := /tmp

# CHIP BUILD
# The chip level runs on four threads, whatever the core uses.
CHIP_NUM_CORES := 4
CHIP_CONFIG := $(CURDIR)/flow/ple_chip/config.mk
CHIP_BUILD ?= $(CURDIR)/build/ple_chip
CHIP_RESULTS := $(CHIP_BUILD)/results
CHIP_REPORTS := $(CHIP_BUILD)/reports
CHIP_LOGS := $(CHIP_BUILD)/logs
CHIP_OBJECTS := $(CHIP_BUILD)/objects

# CORE VIEWS
# The folder holds ple_core.lef, the Liberty views ple_core_slow.lib, ple_core_typ.lib and ple_core_fast.lib,
# and ple_core.gds. By default it is the chip's own folder, where chip-core-lef writes the abstract of a
# placed core. The routed core's views are given as CHIP_CORE_VIEWS=$(CURDIR)/build/ple_core/views.
CHIP_CORE_ABSTRACT := $(CHIP_BUILD)/core
CHIP_CORE_VIEWS ?= $(CHIP_CORE_ABSTRACT)
CHIP_CORE_LEF := $(CHIP_CORE_VIEWS)/ple_core.lef
CHIP_CORE_GDS ?= $(firstword $(wildcard $(CHIP_CORE_VIEWS)/ple_core.gds $(CURDIR)/build/ple_core/results/6_final.gds) \
  $(CHIP_CORE_VIEWS)/ple_core.gds)

# The core's latest database: routed, else placed, else its floorplan.
CHIP_CORE_RESULTS ?= $(CURDIR)/build/ple_core/results
CHIP_CORE_ODB ?= $(firstword $(wildcard $(CHIP_CORE_RESULTS)/6_final.odb $(CHIP_CORE_RESULTS)/3_place.odb \
  $(CHIP_CORE_RESULTS)/2_floorplan.odb))

# The chip flow and sign-off read the core's LEF with the antenna areas of its ports added.
CHIP_CORE_FLOW_LEF := $(CHIP_CORE_ABSTRACT)/ple_core_antenna.lef

ORFS_CHIP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CHIP_CONFIG) WORK_HOME=$(CHIP_BUILD) CHIP_CORE_VIEWS=$(CHIP_CORE_VIEWS) \
  CHIP_CORE_FLOW_LEF=$(CHIP_CORE_FLOW_LEF) CHIP_CORE_GDS=$(CHIP_CORE_GDS) \
  RESULTS_DIR=$(CHIP_RESULTS) REPORTS_DIR=$(CHIP_REPORTS) LOG_DIR=$(CHIP_LOGS) OBJECTS_DIR=$(CHIP_OBJECTS) \
  NUM_CORES=$(CHIP_NUM_CORES)

# Each stage's wall time is appended to one log.
CHIP_TIMED = /usr/bin/time -f "$(1): %e s" -a -o $(CHIP_LOGS)/chip_stages.log

.PHONY: chip-core-lef chip-core-antenna chip-synth chip-floorplan chip-place chip-cts chip-route chip-finish chip-seal chip-gds \
  chip-fill chip-density test-fill chip-all chip-picture chip-early chip-layout-signoff chip-clean

# CORE ABSTRACT
chip-core-lef:
	@test -n "$(CHIP_CORE_ODB)" || { echo "No placed or floorplanned ple_core database in $(CHIP_CORE_RESULTS)"; exit 1; }
	mkdir -p $(CHIP_CORE_ABSTRACT) $(CHIP_LOGS)
	CHIP_CORE_ODB=$(CHIP_CORE_ODB) CHIP_CORE_LEF=$(CHIP_CORE_ABSTRACT)/ple_core.lef \
	  $(OPENROAD) -threads $(CHIP_NUM_CORES) -no_init -exit flow/ple_chip/core_lef.tcl > $(CHIP_LOGS)/core_lef.log 2>&1 \
	  || { cat $(CHIP_LOGS)/core_lef.log; exit 1; }
	tail -1 $(CHIP_LOGS)/core_lef.log

$(CHIP_CORE_ABSTRACT)/ple_core.lef: $(CHIP_CORE_ODB)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) chip-core-lef

chip-core-antenna: $(CHIP_CORE_LEF)
	@test -n "$(CHIP_CORE_ODB)" || { echo "No ple_core database in $(CHIP_CORE_RESULTS) for the port antenna areas"; exit 1; }
	mkdir -p $(CHIP_CORE_ABSTRACT) $(CHIP_LOGS)
	CHIP_CORE_ODB=$(CHIP_CORE_ODB) CHIP_CORE_LEF_IN=$(CHIP_CORE_LEF) CHIP_CORE_LEF_OUT=$(CHIP_CORE_FLOW_LEF) \
	  $(OPENROAD) -python -no_init -exit flow/ple_chip/core_antenna.py > $(CHIP_LOGS)/core_antenna.log 2>&1 \
	  || { cat $(CHIP_LOGS)/core_antenna.log; exit 1; }
	tail -1 $(CHIP_LOGS)/core_antenna.log

$(CHIP_CORE_FLOW_LEF): $(CHIP_CORE_LEF) $(CHIP_CORE_ODB)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) chip-core-antenna

# FLOW STAGES
chip-synth: $(CHIP_CORE_FLOW_LEF)
	$(ORFS_CHIP) synth

chip-floorplan: $(CHIP_CORE_FLOW_LEF)
	mkdir -p $(CHIP_LOGS)
	$(call CHIP_TIMED,floorplan) $(ORFS_CHIP) floorplan

chip-place: chip-floorplan
	$(call CHIP_TIMED,place) $(ORFS_CHIP) place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) chip-picture CHIP_PICTURE=place

chip-cts: chip-place
	$(call CHIP_TIMED,cts) $(ORFS_CHIP) cts

chip-route: chip-cts
	$(call CHIP_TIMED,route) $(ORFS_CHIP) route

chip-finish: chip-route
	$(call CHIP_TIMED,finish) $(ORFS_CHIP) $(CHIP_LOGS)/6_report.log $(CHIP_RESULTS)/6_final.sdc

# SEAL RING
# The kit's seal ring cell takes its width along y, so the die's height is passed as the width.
CHIP_KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_SEAL_GDS := $(CHIP_OBJECTS)/sealring.gds
CHIP_KIT_KLAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_KIT_KLAYOUT)
CHIP_DIE = $(shell awk '$$1 == "DIEAREA" { print $$7 / 1000, $$8 / 1000; exit }' $(CHIP_RESULTS)/6_final.def)

chip-seal: chip-finish
	mkdir -p $(CHIP_OBJECTS)
	$(CHIP_KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(CHIP_KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(word 2,$(CHIP_DIE)) -rd height=$(word 1,$(CHIP_DIE)) -rd output=$(CHIP_SEAL_GDS) \
	  > $(CHIP_LOGS)/6_sealring.log 2>&1 || { cat $(CHIP_LOGS)/6_sealring.log; exit 1; }
	@echo "Seal ring for a die of $(word 1,$(CHIP_DIE)) x $(word 2,$(CHIP_DIE)) um in $(CHIP_SEAL_GDS)"

# GDS MERGE
# The flow streams the pads, bond pads and row cells and places the core's own GDS and the seal ring. The
# merge stops on any cell without a layout, so a missing core GDS fails here rather than leaving a hole.
chip-gds: chip-seal
	@test -f "$(CHIP_CORE_GDS)" || { echo "No ple_core GDS at $(CHIP_CORE_GDS): route the core or set CHIP_CORE_GDS"; exit 1; }
	$(call CHIP_TIMED,gds) $(ORFS_CHIP) do-klayout_tech do-klayout do-gds-merged SEAL_GDS=$(CHIP_SEAL_GDS)
	! grep -n "^\[ERROR\]" $(CHIP_LOGS)/6_1_merge.log

# METAL AND ACTIVE FILL
chip-fill: chip-gds
	$(CHIP_KIT_KLAYOUT_ENV) $(call CHIP_TIMED,fill) $(KLAYOUT) -n sg13g2 -zz -r flow/ple_chip/fill.py \
	  -rd input=$(CHIP_RESULTS)/6_1_merged.gds -rd output=$(CHIP_RESULTS)/6_final.gds -rd top=ple_chip \
	  > $(CHIP_LOGS)/6_fill.log 2>&1 || { tail -20 $(CHIP_LOGS)/6_fill.log; exit 1; }
	tail -12 $(CHIP_LOGS)/6_fill.log

# The kit's density rules alone, on the final GDS.
chip-density:
	mkdir -p $(CHIP_REPORTS)/density
	$(CHIP_KIT_KLAYOUT_ENV) python3 $(CHIP_KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(CHIP_RESULTS)/6_final.gds \
	  --topcell=ple_chip --run_dir=$(CHIP_REPORTS)/density --density_only --density_thr=$(CHIP_NUM_CORES) \
	  > $(CHIP_LOGS)/6_density.log 2>&1 || { tail -20 $(CHIP_LOGS)/6_density.log; exit 1; }
	grep -h "Density %" $(CHIP_REPORTS)/density/6_final_ple_chip_density.log | tail -10 | sed 's/.*) : //'
	grep -h "DRC Check" $(CHIP_LOGS)/6_density.log

# FILL TEST
# A small chip of the same build, with the seal ring's sloped corners, pads, SRAM stand-ins and channels
# with 2 um gaps, is filled and held to the kit's fill tables, the grid of the fill layers, the density
# rules and the extra rules. FILL_TEST_SCRIPT selects another fill script.
FILL_TEST_BUILD ?= $(CURDIR)/build/fill_test
FILL_TEST_SCRIPT ?= flow/ple_chip/fill.py
FILL_TEST_THREADS := 3
FILL_TEST_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_TEST_GDS := $(FILL_TEST_BUILD)/filled.gds
FILL_TEST_TABLES := offgrid activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler
FILL_TEST_TABLES_RUN := $(FILL_TEST_BUILD)/tables/filled_ple_chip_$(subst $() ,_,$(FILL_TEST_TABLES))
FILL_TEST_DENSITY_RUN := $(FILL_TEST_BUILD)/density/filled_ple_chip_density
CHIP_KIT_DRC := $(CHIP_KIT_KLAYOUT)/tech/drc

test-fill:
	rm -rf $(FILL_TEST_BUILD)
	mkdir -p $(FILL_TEST_BUILD)/extra
	$(FILL_TEST_PYTHON) tests/cases/fill/generate.py $(FILL_TEST_BUILD)/chip.gds
	$(CHIP_KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(FILL_TEST_SCRIPT) -rd input=$(FILL_TEST_BUILD)/chip.gds \
	  -rd output=$(FILL_TEST_GDS) -rd top=ple_chip > $(FILL_TEST_BUILD)/fill.log 2>&1 \
	  || { tail -20 $(FILL_TEST_BUILD)/fill.log; exit 1; }
	$(CHIP_KIT_KLAYOUT_ENV) python3 $(CHIP_KIT_DRC)/run_drc.py --path=$(FILL_TEST_GDS) --topcell=ple_chip \
	  --run_dir=$(FILL_TEST_BUILD)/tables --density_thr=$(FILL_TEST_THREADS) $(addprefix --table=,$(FILL_TEST_TABLES)) \
	  > $(FILL_TEST_BUILD)/tables.log 2>&1 || echo "fill tables: run_drc.py exit $$?"
	$(CHIP_KIT_KLAYOUT_ENV) python3 $(CHIP_KIT_DRC)/run_drc.py --path=$(FILL_TEST_GDS) --topcell=ple_chip \
	  --run_dir=$(FILL_TEST_BUILD)/density --density_thr=$(FILL_TEST_THREADS) --density_only \
	  > $(FILL_TEST_BUILD)/density.log 2>&1 || echo "density: run_drc.py exit $$?"
	$(CHIP_KIT_KLAYOUT_ENV) $(KLAYOUT) -b -r $(CHIP_KIT_DRC)/rule_decks/sg13g2_maximal.drc -rd input=$(FILL_TEST_GDS) \
	  -rd topcell=ple_chip -rd report=$(FILL_TEST_BUILD)/extra/extra.lyrdb -rd log=$(FILL_TEST_BUILD)/extra/extra.log \
	  -rd threads=$(FILL_TEST_THREADS) > $(FILL_TEST_BUILD)/extra.log 2>&1 || echo "extra rules: klayout exit $$?"
	grep -h "Density %" $(FILL_TEST_BUILD)/density/*_density.log | sed 's/.*) : //'
	python3 tests/cases/fill/check.py --expected tests/cases/fill/expected.txt \
	  --report $(FILL_TEST_TABLES_RUN).lyrdb --report $(FILL_TEST_DENSITY_RUN).lyrdb --report $(FILL_TEST_BUILD)/extra/extra.lyrdb \
	  --log $(FILL_TEST_TABLES_RUN).log --log $(FILL_TEST_DENSITY_RUN).log --log $(FILL_TEST_BUILD)/extra.log

chip-all: chip-fill
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) chip-picture CHIP_PICTURE=final
	cat $(CHIP_LOGS)/chip_stages.log

# LAYOUT PICTURE
# Pads, the core and the supply ring and straps as outlines, from the placed or the final database.
CHIP_PICTURE ?= place
CHIP_PICTURE_ODB = $(CHIP_RESULTS)/$(if $(filter final,$(CHIP_PICTURE)),6_final,3_place).odb

chip-picture:
	mkdir -p $(CHIP_REPORTS)
	PICTURE_ODB=$(CHIP_PICTURE_ODB) PICTURE_BOXES=$(CHIP_REPORTS)/ple_chip_$(CHIP_PICTURE).boxes \
	  $(OPENROAD) -no_init -exit flow/ple_core/layout_boxes.tcl > $(CHIP_LOGS)/layout_boxes.log 2>&1
	$(KLAYOUT) -zz -r flow/ple_core/picture.py -rd boxes=$(CHIP_REPORTS)/ple_chip_$(CHIP_PICTURE).boxes \
	  -rd picture=$(CHIP_REPORTS)/ple_chip_$(CHIP_PICTURE).png -rd size=900

# SIGN-OFF
chip-early:
	signoff run signoff/ple_chip.toml --early $(CHIP_RESULTS)/3_place.odb --out build/chipearly

chip-layout-signoff:
	signoff run signoff/ple_chip.toml --only routing,antenna,grid -j $(CHIP_NUM_CORES) \
	  -D core_views=$(CHIP_CORE_VIEWS) -D core_gds=$(CHIP_CORE_GDS) --out build/so_chip_layout

chip-clean:
	rm -rf $(CHIP_BUILD)
