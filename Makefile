BUILD ?= build
include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES = 4
RTL_FILES ?= rtl/files.f
SDC = constraints/uakari_crw.sdc
MODES = func shift

BUILD_DIR := $(abspath $(BUILD))
NETLIST = $(BUILD_DIR)/synth/uakari_crw.v
WORK_HOME = $(BUILD_DIR)/flow
RESULTS = $(WORK_HOME)/results/asap7/uakari_crw/base
LOGS = $(WORK_HOME)/logs/asap7/uakari_crw/base
PLACED_DEF = $(BUILD_DIR)/uakari_crw.placed.def
PLACED_NETLIST = $(BUILD_DIR)/uakari_crw.placed.v
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

export FLOORPLAN_VALUES = $(BUILD_DIR)/floorplan.mk
export SCAN_CHAIN_FILE = $(BUILD_DIR)/scan_chains.tsv

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and scan flops stay free for sizing.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(WORK_HOME) \
	OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

FLOORPLAN_TCL = rc.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl
PLACE_TCL = rc.tcl pins.tcl scan_stitch.tcl hold_room.tcl write_def.tcl
STAGE = $(PYTHON) scripts/stage.py --stamps $(BUILD_DIR)/stamps --times $(BUILD_DIR)/stage_times.tsv
FLOW_VALUES = --value '$(PNR_EXE)' --value '$(NUM_CORES)' --value '$(DONT_USE)' --value '$(FLOW_HOME)'

.PHONY: synth floorplan place picture check ci-place ci clean model function equiv early

synth:
	@$(STAGE) synth --list $(RTL_FILES) --input tools/synth.tcl --input tools/tools.mk \
		$(foreach file,$(wildcard constraints/*.sdc),--input $(file)) \
		--value '$(SYNTH)' --output $(NETLIST) \
		--command 'mkdir -p $(BUILD_DIR)/synth && $(SYNTH) $(BUILD_DIR)/synth $(RTL_FILES) 2> $(BUILD_DIR)/synth/synth.log \
			|| { tail -20 $(BUILD_DIR)/synth/synth.log; exit 1; }; $(SLVT_SHARE) $(NETLIST)'

floorplan: synth
	@$(STAGE) floorplan --input $(NETLIST) --input $(SDC) --input flow/config.mk --input flow/floorplan.py \
		$(foreach file,$(FLOORPLAN_TCL),--input flow/$(file)) $(FLOW_VALUES) \
		--output $(RESULTS)/2_floorplan.odb \
		--command '$(PYTHON) flow/floorplan.py --netlist $(NETLIST) \
			--lef $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_LEF)/fakeram*.lef \
			--config flow/config.mk \
			--output $(FLOORPLAN_VALUES) \
		&& mkdir -p $(RESULTS) && cp $(NETLIST) $(RESULTS)/1_2_yosys.v && cp $(SDC) $(RESULTS)/1_2_yosys.sdc \
		&& $(ORFS) do-1_synth do-floorplan'

place: floorplan
	@$(STAGE) place --input $(RESULTS)/2_floorplan.odb --input $(RESULTS)/2_floorplan.sdc --input flow/config.mk \
		$(foreach file,$(PLACE_TCL),--input flow/$(file)) $(FLOW_VALUES) \
		--output $(RESULTS)/3_place.odb --output $(PLACED_DEF) --output $(PLACED_NETLIST) --output $(SCAN_CHAIN_FILE) \
		--command '$(ORFS) do-place && PLACED_ODB=$(RESULTS)/3_place.odb PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) \
			$(PNR_EXE) -exit -no_init -threads $(NUM_CORES) -no_splash flow/write_def.tcl > $(LOGS)/3_6_write_def.log 2>&1'

picture: place
	@$(STAGE) picture --input $(PLACED_DEF) --input flow/picture.tcl --output $(BUILD_DIR)/placed.png \
		--command 'QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) PLATFORM_LEF=$(PLATFORM_LEF) PICTURE=$(BUILD_DIR)/placed.png PICTURE_RESOLUTION=0.25 \
			openroad -no_init -no_splash -threads $(NUM_CORES) -gui -exit flow/picture.tcl > $(LOGS)/3_7_picture.log 2>&1'

# The flow's run target pipes the session through tee, which hides its exit
# status, so the check script writes a verdict file.
check-%: place
	@rm -f $(BUILD_DIR)/check_$*.verdict
	-@$(ORFS) run RUN_SCRIPT=$(abspath flow/check_placed.tcl) RUN_LOG_NAME_STEM=3_8_check_$* \
		PLACED_ODB=$(RESULTS)/3_place.odb CHECK_SDC=$(abspath constraints/uakari_crw_$*.sdc) \
		CHECK_VERDICT=$(BUILD_DIR)/check_$*.verdict CHECK_REPORT=$(BUILD_DIR)/check_$*.rpt > /dev/null 2>&1
	@if [ "$$(head -1 $(BUILD_DIR)/check_$*.verdict 2>/dev/null)" = pass ]; then echo "check $*: pass"; \
	else echo "check $*: failed, see $(LOGS)/3_8_check_$*.log"; cat $(BUILD_DIR)/check_$*.verdict 2>/dev/null; exit 1; fi

check: $(addprefix check-,$(MODES))
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
		--floorplan $(FLOORPLAN_VALUES) --netlist $(NETLIST) --chains $(SCAN_CHAIN_FILE) \
		--lef $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_LEF)/fakeram*.lef

ci-place: check picture

# SIGN-OFF AND EQUIVALENCE
SIGNOFF_CONFIG = signoff/uakari_crw.toml
FUNCTION_CHECKS ?= lock,design,bench,mutants

model:
	$(PYTHON) -m pytest -q tests

function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/function

equiv: place
	@$(STAGE) equiv --input $(PLACED_NETLIST) $(foreach file,$(shell cat $(RTL_FILES)),--input $(file)) \
		--output $(BUILD_DIR)/equiv/verdict \
		--command 'rm -f $(BUILD_DIR)/equiv/verdict && $(EQCHECK) $(PLACED_NETLIST) $(BUILD_DIR)/equiv --stages $(BUILD_DIR)/synth/stages \
			> $(BUILD_DIR)/equiv.log 2>&1 && echo pass > $(BUILD_DIR)/equiv/verdict || { tail -20 $(BUILD_DIR)/equiv.log; exit 1; }'

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff/early

CI_STEPS = model function ci-place equiv early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/flow $(BUILD_DIR)/stamps $(BUILD_DIR)/stage_times.tsv $(FLOORPLAN_VALUES) \
		$(PLACED_DEF) $(SCAN_CHAIN_FILE) $(BUILD_DIR)/placed.png $(BUILD_DIR)/check_*
