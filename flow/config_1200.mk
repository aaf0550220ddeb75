include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CONSTRAINTS
export SDC_FILE = $(REPO_DIR)/constraints/uakari_crw_1200.sdc

# PINS
# The grade keeps release 1.1's pins exactly. They are placed from its LEF
# before the pin placer runs, which then has none left to place.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/released_pins.tcl
export RELEASED_PINS_LEF = $(REPO_DIR)/views/uakari_crw.lef

# BANK COURT
# The grade's larger writer packed the rows between the bank columns to 68.4%
# at global placement, over the floorplan's bound of 67%. A partial blockage
# with the placer's density at 70% holds them to about 50% by the floorplan
# check's count, which takes only cells over free rows. At 62 and 66 the court
# came out at 47% and 50%, with worst setup at +20.8 and +8.6 ps against +32.5.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/court_density.tcl
export COURT_PLACE_DENSITY = 70

# PORT BUFFERS
# Inputs that placement left without a buffer get one of the kind that the
# flow's port buffering takes, and every port buffer is kept from repair.
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL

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
