CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(CHECKS_DIR)/../tools/sim.mk

FLOW_HOME ?= /opt/orfs/flow
ASAP7 = $(FLOW_HOME)/platforms/asap7
SRAM_MACROS = fakeram7_64x256 fakeram7_64x28 fakeram_256x64

# INPUTS
# The placed netlist by default. Give the routed one, its chain file and its SPEF on the command line.
CHECK_NETLIST ?= $(BUILD_DIR)/uakari_crw.placed.v
CHECK_CHAINS ?= $(BUILD_DIR)/scan_chains.tsv
CHECK_DEF ?= $(BUILD_DIR)/uakari_crw.placed.def
CHECK_SPEF ?=
CHECK_WORK ?= $(BUILD_DIR)/gate_checks
CHECK_BENCH_DIR ?= tb
CHECK_SCAN_OPTIONS ?=
# Core clock period of the gate-level runs in ns, where it is not the bench's own
CHECK_CORE_PERIOD ?=

# SIMULATION MODELS
# The kit has RVT models only, and the scripts map the other flavours onto them.
CELL_MODELS = $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v) $(ASAP7)/verilog/stdcell/empty.v
SIM_MODELS = $(CELL_MODELS) $(foreach macro,$(SRAM_MACROS),models/$(macro).sv)

# TYPICAL CORNER
TYPICAL_LIBERTY = $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*) \
	$(foreach macro,$(SRAM_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
POWER_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(foreach macro,$(SRAM_MACROS),$(ASAP7)/lef/$(macro).lef)
# OpenROAD's power commands run in the layout tool, which gives the same figures in seconds where
# openroad itself takes minutes.
POWER_EXE ?= $(PNR_EXE)

# LIMITS AND RUNS
LATENCY_LIMIT ?= 14
IDLE_LIMIT ?= 15
IDLE_RUN ?= +test=idle
FULL_RUN ?= +test=workload

CHECK_COMMON = --netlist $(CHECK_NETLIST) --bench-dir $(CHECK_BENCH_DIR) --models $(SIM_MODELS) --simulator '$(GATE_SIM)'

.PHONY: scan-sim xprop bounds power-ratio

scan-sim:
	@$(PYTHON) $(CHECKS_DIR)/scan_shift.py $(CHECK_COMMON) --chains $(CHECK_CHAINS) --work $(CHECK_WORK)/scan $(CHECK_SCAN_OPTIONS) \
		$(if $(CHECK_CORE_PERIOD),--core-period $(CHECK_CORE_PERIOD))

xprop bounds:
	@$(PYTHON) $(CHECKS_DIR)/netlist_checks.py $@ $(CHECK_COMMON) --work $(CHECK_WORK)/$@ \
		--latency-limit $(LATENCY_LIMIT) $(if $(CHECK_CORE_PERIOD),--core-period $(CHECK_CORE_PERIOD))

power-ratio:
	@PLATFORM_DIR=$(ASAP7) $(PYTHON) $(CHECKS_DIR)/power_ratio.py $(CHECK_COMMON) --work $(CHECK_WORK)/power \
		$(if $(CHECK_SPEF),--spef $(CHECK_SPEF),--def $(CHECK_DEF)) \
		--openroad '$(POWER_EXE)' --liberty $(TYPICAL_LIBERTY) --lef $(POWER_LEF) \
		--sdc $(SDC_STEM)_func.sdc --rc flow/rc.tcl \
		--idle '$(IDLE_RUN)' --full '$(FULL_RUN)' --limit $(IDLE_LIMIT)
