include $(dir $(lastword $(MAKEFILE_LIST)))config_1200.mk

# SCAN ORDER
# The flops of one clock gate are kept together on their chain, since a hop
# between two gates' subtrees needs hold buffers at FF and a hop within one
# almost never does. Placement strings the gate groups by place, and once
# the tree stands each gate's run is ordered again by leaf.
export SCAN_ORDER = gates
# Release 2.1's chains 9 and 15 are one flop longer than the rest. 2.2's are
# too, so that every chain has 2.1's length and inverts its data as often.
export SCAN_LONG_CHAINS_CLK = 9 15
export POST_CTS_TCL = $(FLOW_DIR)/cts_scan_repair.tcl

# PORT BUFFERS
# Every port buffer is placed at its pin before legalization (port_places.tcl).
export PORT_BUFFERS_AT_PINS = 1
