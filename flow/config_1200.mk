include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CONSTRAINTS
export SDC_FILE = $(REPO_DIR)/constraints/uakari_crw_1200.sdc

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
export SETUP_SLACK_MARGIN = 30
export ECO_SETUP_MARGIN = 5
