include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CONSTRAINTS
export SDC_FILE = $(REPO_DIR)/constraints/uakari_crw_1200.sdc

# PINS
# The grade keeps release 1.1's pins exactly. They are placed from its LEF
# before the pin placer runs, which then has none left to place.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/released_pins.tcl
export RELEASED_PINS_LEF = $(REPO_DIR)/views/uakari_crw.lef

# BANK COURT
# The rows between the bank columns are held to 62% in global placement, below
# the floorplan's bound of 67%, which the grade's larger writer passed (68.4%).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/court_density.tcl
export COURT_PLACE_DENSITY = 62

# SPARE CELLS
# Groups of ten (a tie cell, a scan flop and eight gates) on a 9 x 7 grid over
# the rows, of which the macros take about a quarter, and 30 more near the
# register port, merge, writer and drain lanes: about 76 groups, 1% of the
# placed cells. They go in after global placement and repair, before the
# rooms in front of the SRAMs are made soft.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_1200.tcl
export SPARE_GRID_COLUMNS = 9
export SPARE_GRID_ROWS = 7
export SPARE_DENSE_GROUPS = 30

# TIMING REPAIR
# Repair after the tree and after global routing aims above the clock, since
# detailed routing took up to 20 ps from the worst paths of the broadcast and
# the intake's rebase products. The ECO on the routed wires repairs what is left.
export SETUP_SLACK_MARGIN = 40
export ECO_SETUP_MARGIN = 30
