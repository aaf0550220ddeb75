FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = uakari_crw
export DESIGN_NICKNAME = uakari_crw
export PLATFORM = asap7
# The combined constraints leave scan_en free, so repair sees the shift paths too.
export SDC_FILE = $(REPO_DIR)/constraints/uakari_crw.sdc

# LIBRARIES
# The netlist mixes threshold flavors, so every flavor's views are loaded.
# RVT comes first and gives the taps, ties, fillers and hold buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_MASTERS = fakeram7_64x256 fakeram7_64x28 fakeram_256x64
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_TOLERANCE = 1
# The outline was fixed at RTL freeze from the measured area: 470 rows give a
# die of 193.59 x 129.06 um (1.5:1) at 53.8% utilization. The second drain
# lane and the deeper write buffers, added after the freeze, fill the same
# outline to 58.1%.
export FLOORPLAN_CORE_ROWS = 470
include $(FLOORPLAN_VALUES)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export SRAM_CHANNEL = 48
export SRAM_HOLD_ROOM = 10
export SRAM_ESCAPE_ROOM = 7
export STORE_DEPTH_GAP = 12
export STORE_CORNER_ROOM = 15
# Highest mean density of the rows between the bank columns at placement
export COURT_DENSITY_LIMIT = 67

# TAPS AND POWER
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hold_room.tcl
export ENABLE_DPO = 0
export SCAN_CHAINS_CLK = 16
export SCAN_CHAINS_REG_CLK = 1
export SCAN_ENABLE_MAX_FANOUT = 100

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Timing is repaired in the hook, once the constraints have seen the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10 # ps, the flow's own margin, above the constraints' hold uncertainty

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
