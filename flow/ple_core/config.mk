export DESIGN_NAME = ple_core
export DESIGN_NICKNAME = ple_core
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CORE_FLOW := $(PROJECT_ROOT)/flow/ple_core
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# DESIGN
# The chip top holds the pad ring and is left out.
export VERILOG_FILES = $(filter-out %/ple_chip.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
# The flow's constraints are the functional ones with scan_en left free.
export SDC_FILE = $(PROJECT_ROOT)/constraints/ple_core_flow.sdc
export CORE_SDC_FLOW = $(PROJECT_ROOT)/constraints/ple_core_flow.sdc
export CORE_SDC_FUNC = $(PROJECT_ROOT)/constraints/ple_core_func.sdc
export CORE_SDC_SHIFT = $(PROJECT_ROOT)/constraints/ple_core_shift.sdc

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
export CORNERS = slow fast

# Synthesis maps to the cells and SRAMs alone.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# The constraints drive the core's inputs from the input pad, so the timing
# steps read the I/O library at each corner as well.
PAD_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
export SLOW_LIB_FILES = $(LIB_FILES) $(PAD_VIEWS)/sg13g2_io_slow_1p08V_3p0V_125C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS) \
  $(PAD_VIEWS)/sg13g2_io_typ_1p2V_3p3V_25C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS) \
  $(PAD_VIEWS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# SYNTHESIS
# The default ABC script maps slow logic on this kit, so the area script is used.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(CORE_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export CLOCK_GATE_MIN_FLOPS = 8
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
  sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
  sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA \
  sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss

# FLOORPLAN
export FLOORPLAN_SETTINGS = $(CORE_FLOW)/floorplan.json
export CHIP_PAD_TCL = $(PROJECT_ROOT)/flow/ple_chip/pad.tcl
export PRE_FLOORPLAN_TCL = $(CORE_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(CORE_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(CORE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 15 15
export MAKE_TRACKS = $(CORE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(CORE_FLOW)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export TIE_SEPARATION = 5

# POWER GRID
export PDN_TCL = $(CORE_FLOW)/pdn.tcl

# PLACEMENT
# Output ports drive a pad's c2p pin and up to 1 mm of route, which the port
# budgets take with an edge of 0.4 ns at most. repair_design does not hold a
# port to its transition limit, and sg13g2_buf_1 gives 1.1 ns there, so the
# port buffers are sg13g2_buf_4 (0.28 ns into 0.21 pF at the slow corner).
export BUFFER_PORTS_ARGS = -buffer_cell sg13g2_buf_4
# Repair leaves a quarter of each capacitance limit spare: the SRAM data
# outputs (64 fF) read 95 fF after extraction on the second pass.
export CAP_MARGIN = 25
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(CORE_FLOW)/post_gpl.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Max RC extraction of a routed test block read 22 ohm a via against 2 and
# Metal5 at 0.135 fF/um against 0.086. The other layers read lower and stay.
export LAYER_PARASITICS_FILE = $(CORE_FLOW)/set_rc.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree as well. The SRAM clock pins are
# taken off before the tree is built and hung on a branch of their own after
# it, and timing is repaired once the constraints are read again with the tree.
# The tree's buffers keep off the macros, whose rows leave the central gap and
# the side columns as the only ways north and south.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 200 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -obstruction_aware
export PRE_CTS_TCL = $(CORE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CORE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
# Timing repair clones no gates. This was set against a second copy of the
# pixel clock's test mux, but that copy comes from the tree step's
# repair_clock_inverters, which this does not stop.
export SKIP_GATE_CLONING = 1
# Setup is repaired to 0.3 ns on estimated parasitics. On the third pass the
# worst path lost 1.1 ns between global and detailed routing, mostly on one
# long detour, and the wire RC that the estimate now uses follows the
# extraction's slow corner.
export SETUP_SLACK_MARGIN = 0.3
# Repair removes no buffers, which keeps the buffers at the SRAM pins. The
# same move crashed the resizer in the third pass's ECO.
export SKIP_BUFFER_REMOVAL = 1
export SKIP_REPORT_METRICS = 1

# ROUTING
# The layer adjustments are set at the floorplan and again ahead of global
# routing, which reads its own copy.
# A global route can leave a few single-cell overflows, the kind that the
# repair's incremental routes leave too and that detailed routing clears, so
# the stage goes on with them instead of stopping the flow. The RTL of
# 1bfff10 left 8 while the register fence still squeezed its units.
export PRE_GLOBAL_ROUTE_TCL = $(CORE_FLOW)/grt_pre.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The flow's own repair after global routing stops on the 18 to 42 overflows
# that its incremental routes leave where the central gap meets the macros'
# pin sides. Our hook repairs on the global routes and lets detailed routing
# clear those overflows.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(CORE_FLOW)/post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(CORE_FLOW)/drt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
