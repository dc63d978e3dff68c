FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
KLAYOUT ?= klayout
export TMPDIR := /tmp

# CHIP BUILD
# The chip level runs on four threads, whatever the core uses.
CHIP_NUM_CORES := 4
CHIP_CONFIG := $(CURDIR)/flow/ple_chip/config.mk
CHIP_BUILD := $(CURDIR)/build/ple_chip
CHIP_RESULTS := $(CHIP_BUILD)/results
CHIP_REPORTS := $(CHIP_BUILD)/reports
CHIP_LOGS := $(CHIP_BUILD)/logs
CHIP_OBJECTS := $(CHIP_BUILD)/objects
CHIP_CORE_VIEWS := $(CHIP_BUILD)/core
CHIP_CORE_LEF := $(CHIP_CORE_VIEWS)/ple_core.lef

# The core's latest placed database, else its floorplan.
CHIP_CORE_RESULTS := $(CURDIR)/build/ple_core/results
CHIP_CORE_ODB ?= $(firstword $(wildcard $(CHIP_CORE_RESULTS)/3_place.odb $(CHIP_CORE_RESULTS)/2_floorplan.odb))

ORFS_CHIP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CHIP_CONFIG) WORK_HOME=$(CHIP_BUILD) CHIP_CORE_VIEWS=$(CHIP_CORE_VIEWS) \
  RESULTS_DIR=$(CHIP_RESULTS) REPORTS_DIR=$(CHIP_REPORTS) LOG_DIR=$(CHIP_LOGS) OBJECTS_DIR=$(CHIP_OBJECTS) \
  NUM_CORES=$(CHIP_NUM_CORES)

.PHONY: chip-core-lef chip-synth chip-floorplan chip-place chip-picture chip-early chip-clean

# CORE ABSTRACT
chip-core-lef:
	@test -n "$(CHIP_CORE_ODB)" || { echo "No placed or floorplanned ple_core database in $(CHIP_CORE_RESULTS)"; exit 1; }
	mkdir -p $(CHIP_CORE_VIEWS) $(CHIP_LOGS)
	CHIP_CORE_ODB=$(CHIP_CORE_ODB) CHIP_CORE_LEF=$(CHIP_CORE_LEF) \
	  $(OPENROAD) -threads $(CHIP_NUM_CORES) -no_init -exit flow/ple_chip/core_lef.tcl > $(CHIP_LOGS)/core_lef.log 2>&1 \
	  || { cat $(CHIP_LOGS)/core_lef.log; exit 1; }
	tail -1 $(CHIP_LOGS)/core_lef.log

$(CHIP_CORE_LEF): $(CHIP_CORE_ODB)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) chip-core-lef

# FLOW STAGES
chip-synth: $(CHIP_CORE_LEF)
	$(ORFS_CHIP) synth

chip-floorplan: $(CHIP_CORE_LEF)
	$(ORFS_CHIP) floorplan

chip-place: $(CHIP_CORE_LEF)
	$(ORFS_CHIP) place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) chip-picture

# LAYOUT PICTURE
# Pads, the core and the supply ring and straps as outlines, from the placed database.
chip-picture:
	mkdir -p $(CHIP_REPORTS)
	PICTURE_ODB=$(CHIP_RESULTS)/3_place.odb PICTURE_BOXES=$(CHIP_REPORTS)/ple_chip_place.boxes \
	  $(OPENROAD) -no_init -exit flow/ple_core/layout_boxes.tcl > $(CHIP_LOGS)/layout_boxes.log 2>&1
	$(KLAYOUT) -zz -r flow/ple_core/picture.py -rd boxes=$(CHIP_REPORTS)/ple_chip_place.boxes \
	  -rd picture=$(CHIP_REPORTS)/ple_chip_place.png -rd size=900

# EARLY SIGN-OFF
chip-early:
	signoff run signoff/ple_chip.toml --early $(CHIP_RESULTS)/3_place.odb --out build/chipearly

chip-clean:
	rm -rf $(CHIP_BUILD)
