# $(SYNTH) OUT_DIR [FILE_LIST]: synthesis of rtl/files.f into OUT_DIR (uakari_crw.v, stages/, reports)
SYNTH = gatesyn $(TOOLS_DIR)/synth.tcl
# place-and-route executable, for the flow's OPENROAD_EXE
PNR_EXE = /usr/local/bin/laypnr
# $(SIM) -f FILES.f --top TB [--seed N]: compile and run a simulation
SIM = poppy sim
# $(SIM_VERILATE) OPTIONS..: the simulator's build with Verilator's options and C++ harnesses
SIM_VERILATE = poppy verilate
# $(call sim_two_state,TOP,FILES.f,DIR): a two-state build of bench TOP, registers from zero as the
# sign-off command builds a bench, run as DIR/TOP; its log is DIR.log
define sim_two_state
$(SIM_VERILATE) --binary --timing -Wno-fatal -j 4 --top-module $(1) -f $(2) --Mdir $(3) -o $(1) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef
# $(EQUIVALENCE) NETLIST WORK_DIR [--stages DIR] [--files LIST]: prove a netlist equal to the RTL
EQUIVALENCE = python3 $(TOOLS_DIR)/equiv.py

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SLVT_SHARE = python3 $(TOOLS_DIR)/../scripts/slvt_share.py

# $(call synthesize,OUT_DIR,FILE_LIST): synthesis with its log, then the SLVT share of its netlist
define synthesize
mkdir -p $(1)
$(SYNTH) $(1) $(2) 2> $(1)/synth.log || (tail -20 $(1)/synth.log; exit 1)
$(SLVT_SHARE) $(1)/uakari_crw.v
endef

# $(call check_tool_versions): fails when an installed tool is not the version in README.rst
define check_tool_versions
gatesyn --version | grep -q '^gatesyn 0.19.0 '
laypnr --version | grep -q '^laypnr 0.25.0 '
poppy --version | grep -q '^poppy 2026-12-14 '
eqcheck --version | grep -q '^eqcheck 0.14.0 '
endef

# The 1.2 GHz grade's own synthesis settings, read by synth.tcl
GRADE_1200_SYNTH = SYNTH_GRADE_SETTINGS=$(abspath $(TOOLS_DIR)/synth_1200.tcl)
