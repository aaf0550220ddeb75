BUILD ?= build
include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES = 4
MODES = func shift

# CONFIGURATIONS
# Without GRADE the flow builds release 1.0 as released. GRADE=1200 builds the
# 1.2 GHz grade, release 1.1's sources at a core clock of 0.833 ns, in a folder
# of its own with its constraints, synthesis settings and spare cells.
GRADE ?=
ifeq ($(GRADE),)
BUILD_DIR := $(abspath $(BUILD))
RTL_FILES ?= rtl/files.f
SDC_STEM = constraints/uakari_crw
FLOW_CONFIG = flow/config.mk
SIGNOFF_CONFIG = signoff/uakari_crw.toml
SOURCE_STAGE =
GRADE_PLACE_TCL =
else ifeq ($(GRADE),1200)
BUILD_DIR := $(abspath $(BUILD))/grade_1200
RTL_FILES = $(ECO_DIR)/files.f
SDC_STEM = constraints/uakari_crw_1200
FLOW_CONFIG = flow/config_1200.mk
SIGNOFF_CONFIG = signoff/uakari_crw_1200.toml
SOURCE_STAGE = eco-source
ECO_SOURCE_OPTIONS = --period clk=0.833 --flow $(FLOW_CONFIG) $(SDC_STEM)_func.sdc
SYNTH_SETTINGS = SYNTH_SDC=$(abspath $(SDC_STEM)_func.sdc) $(GRADE_1200_SYNTH)
GRADE_PLACE_TCL = spare_cells.tcl detail_place_1200.tcl released_pins.tcl court_density.tcl port_buffers.tcl
GRADE_PLACE_FILES = views/uakari_crw.lef
# Synthesis would take these kinds with one net on two inputs, which sign-off times
# as if the inputs switched one at a time. Repair must not bring them back.
DONT_USE_GRADE = AO32x* AO33x* AO221x* AO222x* AO322x* AO331x* AO332x* AOI221x* OA33x* OA222x* OA331x* OA332x*
CHECK_CORE_PERIOD = 0.833
MODEL_BOUND = --pessimistic-ps 16.7
IDLE_RUN = +test=idle +period_ns=0.833
FULL_RUN = +test=workload +period_ns=0.833
else
$(error GRADE is 1200 or unset)
endif

# RELEASE=2.2 with GRADE=1200 lays the grade out again from release 2.1's sources,
# with the scan chains kept together by clock gate, in a folder of its own.
# RELEASE=2.3 builds that layout too, and its metal-* targets make release 2.3
# from it by a metal-only ECO.
RELEASE ?=
ifeq ($(RELEASE),)
RELEASE_PATCHES =
FINAL_CHAINS = $(SCAN_CHAIN_FILE)
else ifneq ($(filter 1200-2.2 1200-2.3,$(GRADE)-$(RELEASE)),)
BUILD_DIR := $(abspath $(BUILD))/grade_1200_recovery
FLOW_CONFIG = flow/config_1200_recovery.mk
FLOW_CONFIG_BASE = flow/config_1200.mk
SIGNOFF_CONFIG = signoff/uakari_crw_1200_recovery.toml
RELEASE_PATCHES = eco/status_wait.patch
GRADE_PLACE_TCL += port_places.tcl
CTS_SCAN_TCL = scan_common.tcl scan_leaf_order.tcl cts_scan_repair.tcl
export SCAN_CHAIN_CTS_FILE = $(BUILD_DIR)/scan_chains_cts.tsv
FINAL_CHAINS = $(SCAN_CHAIN_CTS_FILE)
else
$(error RELEASE is 2.2 or 2.3 with GRADE=1200, or unset)
endif
SDC = $(SDC_STEM).sdc
# $(call copy_sdc,FILE): the flow's constraints as FILE. A grade's file sources the common one
# from its own folder, so the flow gets a file that sources it there.
copy_sdc = $(if $(GRADE),echo "source $(abspath $(SDC))" > $(1),cp $(SDC) $(1))
FLOW_CONFIG_INPUTS = --input flow/config.mk $(if $(filter-out flow/config.mk,$(FLOW_CONFIG)),--input $(FLOW_CONFIG)) \
	$(if $(FLOW_CONFIG_BASE),--input $(FLOW_CONFIG_BASE))
NETLIST = $(BUILD_DIR)/synth/uakari_crw.v
WORK_HOME = $(BUILD_DIR)/flow
RESULTS = $(WORK_HOME)/results/asap7/uakari_crw/base
LOGS = $(WORK_HOME)/logs/asap7/uakari_crw/base
PLACED_DEF = $(BUILD_DIR)/uakari_crw.placed.def
PLACED_NETLIST = $(BUILD_DIR)/uakari_crw.placed.v
GLOBAL_DEF = $(BUILD_DIR)/uakari_crw.global.def
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

export FLOORPLAN_VALUES = $(BUILD_DIR)/floorplan.mk
export SCAN_CHAIN_FILE = $(BUILD_DIR)/scan_chains.tsv

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and scan flops stay free for sizing.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*$(if $(DONT_USE_GRADE), $(DONT_USE_GRADE))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(WORK_HOME) \
	OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

FLOORPLAN_TCL = rc.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl
PLACE_TCL = rc.tcl pins.tcl scan_common.tcl scan_stitch.tcl hold_room.tcl write_def.tcl $(GRADE_PLACE_TCL)
STAGE = $(PYTHON) scripts/stage.py --stamps $(BUILD_DIR)/stamps --times $(BUILD_DIR)/stage_times.tsv
FLOW_VALUES = --value '$(PNR_EXE)' --value '$(NUM_CORES)' --value '$(DONT_USE)' --value '$(FLOW_HOME)'

.PHONY: synth floorplan place picture final-picture check ci-place ci clean model function equiv mutant-equiv early views final-checks signoff eco-signoff cts grt route eco finish

synth: $(SOURCE_STAGE)
	@$(STAGE) synth --list $(RTL_FILES) --input tools/synth.tcl --input tools/tools.mk \
		$(foreach file,$(wildcard constraints/*.sdc),--input $(file)) \
		--value '$(SYNTH)' --output $(NETLIST) \
		--command 'mkdir -p $(BUILD_DIR)/synth && $(SYNTH_SETTINGS) $(SYNTH) $(BUILD_DIR)/synth $(RTL_FILES) 2> $(BUILD_DIR)/synth/synth.log \
			|| { tail -20 $(BUILD_DIR)/synth/synth.log; exit 1; }; $(SLVT_SHARE) $(NETLIST)'

floorplan: synth
	@$(STAGE) floorplan --input $(NETLIST) --input $(SDC) $(FLOW_CONFIG_INPUTS) --input flow/floorplan.py \
		$(foreach file,$(FLOORPLAN_TCL),--input flow/$(file)) $(FLOW_VALUES) \
		--output $(RESULTS)/2_floorplan.odb \
		--command '$(PYTHON) flow/floorplan.py --netlist $(NETLIST) \
			--lef $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_LEF)/fakeram*.lef \
			--config $(FLOW_CONFIG) \
			--output $(FLOORPLAN_VALUES) \
		&& mkdir -p $(RESULTS) && cp $(NETLIST) $(RESULTS)/1_2_yosys.v && $(call copy_sdc,$(RESULTS)/1_2_yosys.sdc) \
		&& $(ORFS) do-1_synth do-floorplan'

place: floorplan
	@$(STAGE) place --input $(RESULTS)/2_floorplan.odb --input $(RESULTS)/2_floorplan.sdc $(FLOW_CONFIG_INPUTS) \
		$(foreach file,$(PLACE_TCL),--input flow/$(file)) $(foreach file,$(GRADE_PLACE_FILES),--input $(file)) $(FLOW_VALUES) \
		--output $(RESULTS)/3_place.odb --output $(PLACED_DEF) --output $(PLACED_NETLIST) --output $(SCAN_CHAIN_FILE) \
		--output $(GLOBAL_DEF) \
		--command '$(ORFS) do-place && PLACED_ODB=$(RESULTS)/3_place.odb PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) \
			$(PNR_EXE) -exit -no_init -threads $(NUM_CORES) -no_splash flow/write_def.tcl > $(LOGS)/3_6_write_def.log 2>&1 \
			&& PLACED_ODB=$(RESULTS)/3_3_place_gp.odb PLACED_DEF=$(GLOBAL_DEF) \
			$(PNR_EXE) -exit -no_init -threads $(NUM_CORES) -no_splash flow/write_def.tcl > $(LOGS)/3_6_write_global_def.log 2>&1'

picture: place
	@$(STAGE) picture --input $(PLACED_DEF) --input flow/picture.tcl --output $(BUILD_DIR)/placed.png \
		--command 'QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) PLATFORM_LEF=$(PLATFORM_LEF) PICTURE=$(BUILD_DIR)/placed.png PICTURE_RESOLUTION=0.25 \
			openroad -no_init -no_splash -threads $(NUM_CORES) -gui -exit flow/picture.tcl > $(LOGS)/3_7_picture.log 2>&1'

# The flow's run target pipes the session through tee, which hides its exit
# status, so the check script writes a verdict file.
check-%: place
	@rm -f $(BUILD_DIR)/check_$*.verdict
	-@$(ORFS) run RUN_SCRIPT=$(abspath flow/check_placed.tcl) RUN_LOG_NAME_STEM=3_8_check_$* \
		PLACED_ODB=$(RESULTS)/3_place.odb CHECK_SDC=$(abspath $(SDC_STEM)_$*.sdc) \
		CHECK_VERDICT=$(BUILD_DIR)/check_$*.verdict CHECK_REPORT=$(BUILD_DIR)/check_$*.rpt > /dev/null 2>&1
	@if [ "$$(head -1 $(BUILD_DIR)/check_$*.verdict 2>/dev/null)" = pass ]; then echo "check $*: pass"; \
	else echo "check $*: failed, see $(LOGS)/3_8_check_$*.log"; cat $(BUILD_DIR)/check_$*.verdict 2>/dev/null; exit 1; fi

# A grade's netlist has no cell with one net on two inputs.
shared_inputs = $(PYTHON) scripts/shared_inputs.py $(1) --lef $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_LEF)/fakeram*.lef

check: $(addprefix check-,$(MODES))
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --global-def $(GLOBAL_DEF) --config $(FLOW_CONFIG) \
		--floorplan $(FLOORPLAN_VALUES) --netlist $(NETLIST) --chains $(SCAN_CHAIN_FILE) \
		--lef $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_LEF)/fakeram*.lef
	$(if $(GRADE),$(call shared_inputs,$(PLACED_NETLIST)))

# SCAN PATHS
# Release 2.2 keeps each clock gate's flops together on the chains. At most one
# hop a gate group crosses to another gate, less one a domain, and two more a
# chain whose end moved off a synchronizer's first stage: 481 groups in two
# domains and 17 chains give 513. No chain is longer than release 2.1's
# longest, and on the final netlist at most 1,000 hold buffers lie on scan paths.
SCAN_HOPS_ACROSS = 513
SCAN_LENGTH = 1012
SCAN_HOLDS = 1000
scan_paths = $(PYTHON) scripts/scan_paths.py $(1) --chains $(2) \
	--lef $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_LEF)/fakeram*.lef $(3)

.PHONY: scan-hops scan-holds

scan-hops: place
	$(call scan_paths,$(PLACED_NETLIST),$(SCAN_CHAIN_FILE),--max-hops-across $(SCAN_HOPS_ACROSS) --max-length $(SCAN_LENGTH))

scan-holds: $(LAYOUT_STAGE)
	$(call scan_paths,$(LAYOUT_NETLIST),$(LAYOUT_CHAINS),--max-hops-across $(SCAN_HOPS_ACROSS) --max-length $(SCAN_LENGTH) --max-scan-holds $(SCAN_HOLDS))

ci-place: check picture

# CLOCK TREE, ROUTING AND FINISH
# Routing may take twice the threads of the other stages.
ROUTE_CORES = 8
REPORTS = $(WORK_HOME)/reports/asap7/uakari_crw/base
CTS_TCL = rc.tcl cts_setup.tcl cts_repair.tcl $(CTS_SCAN_TCL)
FINAL_DEF = $(BUILD_DIR)/uakari_crw.final.def
FINAL_NETLIST = $(BUILD_DIR)/uakari_crw.final.v
FINAL_GDS = $(BUILD_DIR)/uakari_crw.final.gds

# $(call clock_tree,LOG,ODB,SDC,REPORT[,SETTINGS]): insertion and skew per clock,
# written to REPORT only if every clock has a tree
clock_tree = rm -f $(4) && $(ORFS) run RUN_SCRIPT=$(abspath scripts/clock_tree.tcl) RUN_LOG_NAME_STEM=$(1) \
	CLOCK_ODB=$(2) CLOCK_SDC=$(3) CLOCK_REPORT=$(4) $(5) > /dev/null 2>&1 && cat $(4)

cts: place
	@$(STAGE) cts --input $(RESULTS)/3_place.odb --input $(RESULTS)/3_place.sdc --input $(SDC) $(FLOW_CONFIG_INPUTS) \
		$(foreach file,$(CTS_TCL),--input flow/$(file)) --input scripts/clock_tree.tcl $(FLOW_VALUES) \
		--output $(RESULTS)/4_cts.odb --output $(RESULTS)/4_cts.sdc --output $(BUILD_DIR)/clock_tree_cts.rpt \
		$(if $(filter-out $(SCAN_CHAIN_FILE),$(FINAL_CHAINS)),--input $(SCAN_CHAIN_FILE) --output $(FINAL_CHAINS)) \
		--command '$(ORFS) do-cts && $(call clock_tree,4_2_clock_tree,$(RESULTS)/4_cts.odb,$(RESULTS)/4_cts.sdc,$(BUILD_DIR)/clock_tree_cts.rpt)'

grt: cts
	@$(STAGE) grt --input $(RESULTS)/4_cts.odb --input $(RESULTS)/4_cts.sdc $(FLOW_CONFIG_INPUTS) --input flow/rc.tcl \
		$(FLOW_VALUES) --value '$(ROUTE_CORES)' --output $(RESULTS)/5_1_grt.odb --output $(RESULTS)/5_1_grt.sdc \
		--command '$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_1_grt'

route: grt
	@$(STAGE) route --input $(RESULTS)/5_1_grt.odb --input $(RESULTS)/5_1_grt.sdc $(FLOW_CONFIG_INPUTS) --input flow/rc.tcl \
		$(FLOW_VALUES) --value '$(ROUTE_CORES)' --output $(RESULTS)/5_2_route.odb --output $(RESULTS)/5_3_fillcell.odb \
		--command '$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route && markers=$$(grep -c "violation type" $(REPORTS)/5_route_drc.rpt); \
			echo "detailed route: $$markers markers in $(REPORTS)/5_route_drc.rpt"; test "$$markers" = 0 \
			&& $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_3_fillcell'

# The flow's run target hides the exit status, so the database written is the verdict.
eco: route
	@$(STAGE) eco --input $(RESULTS)/5_3_fillcell.odb --input $(RESULTS)/5_1_grt.sdc $(FLOW_CONFIG_INPUTS) --input flow/rc.tcl \
		--input flow/eco.tcl $(FLOW_VALUES) --value '$(ROUTE_CORES)' --output $(RESULTS)/5_route.odb --output $(RESULTS)/5_route.sdc \
		--command 'rm -f $(RESULTS)/5_route.odb && $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(abspath flow/eco.tcl) \
			RUN_LOG_NAME_STEM=5_4_eco > /dev/null 2>&1; test -f $(RESULTS)/5_route.odb || { tail -20 $(LOGS)/5_4_eco.log; exit 1; }'

finish: eco
	@$(STAGE) finish --input $(RESULTS)/5_route.odb --input $(RESULTS)/5_route.sdc $(FLOW_CONFIG_INPUTS) --input flow/rc.tcl \
		--input scripts/clock_tree.tcl $(FLOW_VALUES) \
		--output $(RESULTS)/6_final.odb --output $(FINAL_DEF) --output $(FINAL_NETLIST) --output $(FINAL_GDS) \
		--output $(BUILD_DIR)/clock_tree_final.rpt \
		--command '$(ORFS) do-finish do-gds && cp $(RESULTS)/6_final.def $(FINAL_DEF) && cp $(RESULTS)/6_final.v $(FINAL_NETLIST) \
			&& cp $(RESULTS)/6_final.gds $(FINAL_GDS) \
			&& $(call clock_tree,6_2_clock_tree,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.sdc,$(BUILD_DIR)/clock_tree_final.rpt,CLOCK_SPEF=$(RESULTS)/6_final.spef)'

final-picture: finish
	@$(STAGE) final-picture --input $(FINAL_DEF) --input flow/picture.tcl --output $(BUILD_DIR)/final.png \
		--command 'QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FINAL_DEF) PLATFORM_LEF=$(PLATFORM_LEF) PICTURE=$(BUILD_DIR)/final.png PICTURE_RESOLUTION=0.25 \
			openroad -no_init -no_splash -threads $(NUM_CORES) -gui -exit flow/picture.tcl > $(LOGS)/6_3_picture.log 2>&1'

# SIGN-OFF AND EQUIVALENCE
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
# The sign-off configuration reads the SRAM views from here, whatever BUILD is.
SRAM_VIEWS = build/views
SRAM_LIBERTY = $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

views:
	$(PYTHON) scripts/sram_views.py --out $(SRAM_VIEWS) $(SRAM_LIBERTY)

model:
	$(PYTHON) -m pytest -q tests

function: $(SOURCE_STAGE)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/function

equiv: place
	@$(STAGE) equiv --input $(PLACED_NETLIST) $(foreach file,$(shell cat $(RTL_FILES)),--input $(file)) \
		--output $(BUILD_DIR)/equiv/verdict \
		--command 'rm -f $(BUILD_DIR)/equiv/verdict && $(EQUIVALENCE) $(PLACED_NETLIST) $(BUILD_DIR)/equiv --stages $(BUILD_DIR)/synth/stages --files $(RTL_FILES) \
			> $(BUILD_DIR)/equiv.log 2>&1 && echo pass > $(BUILD_DIR)/equiv/verdict || { tail -20 $(BUILD_DIR)/equiv.log; exit 1; }'

# The evaluator's accept compare reads only the sign of its sum, and the sign-off command leaves the
# mutant that inverts bit 32 of one such sum undecided. The mutated RTL is synthesized, and its
# netlist is proved equal to the mutated RTL and to the design's. ACCEPT_MUTANT='--bit 41' inverts
# the sign instead, which the second proof must reject.
ACCEPT_MUTANT ?= --bit 32
MUTANT_DIR = $(BUILD_DIR)/mutant_accept
MUTANT_FILES = rtl/files.f

mutant-equiv:
	$(PYTHON) scripts/accept_mutant.py $(MUTANT_DIR) --files $(MUTANT_FILES) $(ACCEPT_MUTANT)
	$(call synthesize,$(MUTANT_DIR)/synth,$(MUTANT_DIR)/files.f)
	$(EQUIVALENCE) $(MUTANT_DIR)/synth/uakari_crw.v $(MUTANT_DIR)/against_mutant --files $(MUTANT_DIR)/files.f \
		> $(MUTANT_DIR)/against_mutant.log 2>&1 || { tail -20 $(MUTANT_DIR)/against_mutant.log; exit 1; }
	@tail -1 $(MUTANT_DIR)/against_mutant.log
	$(EQUIVALENCE) $(MUTANT_DIR)/synth/uakari_crw.v $(MUTANT_DIR)/against_design --files $(MUTANT_FILES) \
		> $(MUTANT_DIR)/against_design.log 2>&1 || { tail -20 $(MUTANT_DIR)/against_design.log; exit 1; }
	@tail -1 $(MUTANT_DIR)/against_design.log

early: place views
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff/early

# The same proof on the patched sources, which release 1.1 and the grade sign off.
eco-mutant-equiv: eco-source
	@$(MAKE) --no-print-directory mutant-equiv MUTANT_FILES=$(ECO_DIR)/files.f MUTANT_DIR=$(ECO_DIR)/mutant_accept

# The grade's steps of CI: its function checks, and its flow through placement with
# the proof and the early sign-off run. Release 2.0's placement must fail the
# bound on scan hops that release 2.2's is held to.
GRADE_CI_STEPS = grade-function grade-ci-place grade-equiv grade-early grade-scan-hops-old
METAL_CI_STEPS = grade-metal-function grade-metal-bench-old grade-metal-mutant-equiv
RECOVERY_CI_STEPS = recovery-ci-place recovery-scan-hops recovery-equiv recovery-early
# Release 2.3's sources: their function checks, its bench must fail on release 2.2's RTL,
# and the accept-sum mutant proof on them.
RESET_CI_STEPS = reset-metal-function reset-metal-bench-old reset-metal-mutant-equiv

.PHONY: eco-mutant-equiv grade-signoff final-equiv scan-hops-old $(GRADE_CI_STEPS) $(METAL_CI_STEPS) $(RECOVERY_CI_STEPS) $(RESET_CI_STEPS)

$(GRADE_CI_STEPS) $(METAL_CI_STEPS):
	@$(MAKE) --no-print-directory GRADE=1200 FUNCTION_CHECKS=lock,design,bench $(patsubst grade-%,%,$@)

$(RECOVERY_CI_STEPS):
	@$(MAKE) --no-print-directory GRADE=1200 RELEASE=2.2 $(patsubst recovery-%,%,$@)

$(RESET_CI_STEPS):
	@$(MAKE) --no-print-directory GRADE=1200 RELEASE=2.3 FUNCTION_CHECKS=lock,design,bench $(patsubst reset-%,%,$@)

scan-hops-old: place
	@if $(MAKE) --no-print-directory scan-hops > $(BUILD_DIR)/scan_hops_old.log 2>&1; then \
		cat $(BUILD_DIR)/scan_hops_old.log; echo "scan-hops-old: this placement passed release 2.2's bound on scan hops"; exit 1; fi
	@grep -q "^scan paths: FAIL: hops across" $(BUILD_DIR)/scan_hops_old.log || { tail -5 $(BUILD_DIR)/scan_hops_old.log; exit 1; }
	@echo "scan-hops-old: release 2.0's placement fails release 2.2's bound as it must: $$(grep '^scan paths' $(BUILD_DIR)/scan_hops_old.log)"

# CI runs five lanes side by side, each in build folders of its own: release 1.0 and the
# 1.1 ECO, the grade, the 2.1 ECO's sources, release 2.2, and the 2.3 ECO's sources.
CI_LANES = base grade metal recovery reset
CI_STEPS_base = model function eco-function mutant-equiv eco-mutant-equiv stall-bench-fault
CI_STEPS_grade = $(GRADE_CI_STEPS)
CI_STEPS_metal = $(METAL_CI_STEPS)
CI_STEPS_recovery = $(RECOVERY_CI_STEPS)
CI_STEPS_reset = $(RESET_CI_STEPS)
CI_STEPS = $(foreach lane,$(CI_LANES),$(CI_STEPS_$(lane)))

# STALLED RESPONSE BENCH
# The second bench must catch a drain lane that leaves the beats its read cursor has still
# to start out of the room it reserves. The fault goes into a copy of the sources with the
# RTL's assertions taken out, as the sign-off command reads a mutant, so that the bench has
# to see the fault at the ports. Its pass on the design is judged by the sign-off run.
STALL_BENCH = tb/response_stall_tb.sv
STALL_FAULT = tests/faults/drain_reserve.patch
STALL_FAULT_DIR = $(BUILD_DIR)/stall_fault

.PHONY: stall-bench-fault

stall-bench-fault:
	@rm -rf $(STALL_FAULT_DIR) && mkdir -p $(STALL_FAULT_DIR) && cp -r rtl $(STALL_FAULT_DIR)/ \
		&& patch -s -d $(STALL_FAULT_DIR) -p1 < $(STALL_FAULT) \
		&& sed -i 's/^\( *\)assert (/\1if (0) assert (/' $(STALL_FAULT_DIR)/rtl/*.sv
	@! grep -q "^ *assert (" $(STALL_FAULT_DIR)/rtl/*.sv || { echo "stall-bench-fault: an assertion is left in the copy"; exit 1; }
	@{ echo models/cells/ICGx1_ASAP7_75t_R.sv; $(foreach macro,$(SRAM_MACROS),echo models/$(macro).sv;) \
		sed 's|^rtl/|$(STALL_FAULT_DIR)/rtl/|' rtl/files.f; echo $(STALL_BENCH); } > $(STALL_FAULT_DIR)/bench.f
	@$(call sim_two_state,response_stall_tb,$(STALL_FAULT_DIR)/bench.f,$(STALL_FAULT_DIR)/obj)
	@log=$(STALL_FAULT_DIR)/run.log; \
	if timeout 300 $(STALL_FAULT_DIR)/obj/response_stall_tb +period_ns=0.888 > $$log 2>&1 && ! grep -q "^BENCH FAIL" $$log; then \
		tail -5 $$log; echo "stall-bench-fault: the bench passed with the fault planted"; exit 1; fi; \
	grep -q "^BENCH FAIL" $$log && grep -q "ERROR" $$log || { tail -5 $$log; echo "stall-bench-fault: the run failed without a bench verdict"; exit 1; }; \
	echo "stall-bench-fault: the bench fails with the fault planted as it must, $$(grep -c ERROR $$log) error lines, the first:"; \
	grep -m 1 "ERROR" $$log | cut -c 1-200

# FUNCTIONAL ECO OF RELEASE 1.1
# The released RTL, bench and flow stay as they are. The patches in eco/ are applied to a
# copy of the sources, whose synthesis gives the logic that the ECO puts into the routed
# release 1.0 layout.
ECO_SIGNOFF_CONFIG = signoff/uakari_crw_eco.toml
ECO_DIR = $(BUILD_DIR)/eco
ECO_RESULTS = $(WORK_HOME)/results/asap7/uakari_crw/eco
ECO_PATCHES = eco/register_port.patch $(RELEASE_PATCHES)
ECO_SOURCES = design.json $(wildcard rtl/* tb/* tests/*.py model/*.py)
ECO_NETLIST = $(ECO_DIR)/synth/uakari_crw.v

.PHONY: eco-source eco-synth eco-function

eco-source:
	@$(STAGE) eco-source $(foreach file,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_source.py,--input $(file)) \
		--output $(ECO_DIR)/design.json --output $(ECO_DIR)/files.f \
		--command 'mkdir -p $(ECO_DIR) && $(PYTHON) scripts/eco_source.py --out $(patsubst $(CURDIR)/%,%,$(ECO_DIR)) $(foreach patch,$(ECO_PATCHES),--patch $(patch)) $(ECO_SOURCE_OPTIONS) \
			> $(ECO_DIR)/source.log 2>&1 || { tail -20 $(ECO_DIR)/source.log; exit 1; }'

eco-synth: eco-source
	@$(STAGE) eco-synth --list $(ECO_DIR)/files.f --input tools/synth.tcl --input tools/tools.mk \
		$(foreach file,$(wildcard constraints/*.sdc),--input $(file)) \
		--value '$(SYNTH)' --output $(ECO_NETLIST) \
		--command 'mkdir -p $(ECO_DIR)/synth && $(SYNTH) $(ECO_DIR)/synth $(ECO_DIR)/files.f 2> $(ECO_DIR)/synth/synth.log \
			|| { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }; $(SLVT_SHARE) $(ECO_NETLIST)'

# The routed, hold-repaired 1.0 layout takes on the patched netlist as the flow variant
# eco. Only the logic whose function changed is rebuilt, and no old cell moves.
ECO_LOGS = $(WORK_HOME)/logs/asap7/uakari_crw/eco
ECO_EDITS = $(ECO_RESULTS)/functional_eco_edits.tsv
ECO_CHAINS = $(ECO_RESULTS)/scan_chains.tsv
ECO_FINAL = $(foreach kind,def v gds spef,$(ECO_DIR)/uakari_crw.final.$(kind))

.PHONY: functional-eco eco-finish eco-equiv eco-picture

functional-eco: eco eco-synth
	@$(STAGE) functional-eco --input $(RESULTS)/5_route.odb --input $(RESULTS)/5_route.sdc --input $(SCAN_CHAIN_FILE) \
		--input $(NETLIST) --input $(ECO_NETLIST) --input tools/liberty.f --input scripts/functional_eco.py \
		--input flow/functional_eco.tcl --input flow/config.mk --input flow/rc.tcl $(FLOW_VALUES) --value '$(ROUTE_CORES)' \
		--output $(ECO_RESULTS)/5_route.odb --output $(ECO_RESULTS)/5_route.sdc --output $(ECO_EDITS) --output $(ECO_CHAINS) \
		--command 'mkdir -p $(ECO_RESULTS) && rm -f $(ECO_RESULTS)/5_route.odb \
			&& $(PYTHON) scripts/functional_eco.py --old $(NETLIST) --new $(ECO_NETLIST) --edits $(ECO_EDITS) \
			&& ECO_BASE=../base ECO_EDITS=$(ECO_EDITS) ECO_CHAINS_IN=$(SCAN_CHAIN_FILE) ECO_CHAINS_OUT=$(ECO_CHAINS) \
			$(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/functional_eco.tcl) \
			RUN_LOG_NAME_STEM=5_4_functional_eco > /dev/null 2>&1; \
			test -f $(ECO_RESULTS)/5_route.odb || { tail -20 $(ECO_LOGS)/5_4_functional_eco.log; exit 1; }; \
			grep -h "FLW-09[789]" $(ECO_LOGS)/5_4_functional_eco.log | grep -v "FLW-098[34]"'

eco-finish: functional-eco
	@$(STAGE) eco-finish --input $(ECO_RESULTS)/5_route.odb --input $(ECO_RESULTS)/5_route.sdc --input $(ECO_CHAINS) \
		--input flow/config.mk --input flow/rc.tcl $(FLOW_VALUES) \
		--output $(ECO_RESULTS)/6_final.odb $(foreach file,$(ECO_FINAL),--output $(file)) --output $(ECO_DIR)/scan_chains.tsv \
		--command '$(ORFS) FLOW_VARIANT=eco do-finish do-gds \
			&& $(foreach kind,def v gds spef,cp $(ECO_RESULTS)/6_final.$(kind) $(ECO_DIR)/uakari_crw.final.$(kind) &&) \
			cp $(ECO_CHAINS) $(ECO_DIR)/scan_chains.tsv'

# The ECO'd netlist against the patched RTL. The hints come from the synthesis of the
# patched RTL: with those of the 1.0 synthesis the proof had not ended after eight minutes.
eco-equiv: eco-finish
	@$(STAGE) eco-equiv --input $(ECO_DIR)/uakari_crw.final.v --list $(ECO_DIR)/files.f --input $(ECO_NETLIST) \
		--output $(ECO_DIR)/equiv/verdict \
		--command 'rm -f $(ECO_DIR)/equiv/verdict && $(EQUIVALENCE) $(ECO_DIR)/uakari_crw.final.v $(ECO_DIR)/equiv \
			--stages $(ECO_DIR)/synth/stages --files $(ECO_DIR)/files.f > $(ECO_DIR)/equiv.log 2>&1 \
			&& echo pass > $(ECO_DIR)/equiv/verdict || { tail -20 $(ECO_DIR)/equiv.log; exit 1; }; tail -1 $(ECO_DIR)/equiv.log'

# The whole ECO'd layout, and the area of the ECO with its new cells highlighted.
eco-picture: eco-finish
	@$(STAGE) eco-picture --input $(ECO_DIR)/uakari_crw.final.def --input $(ECO_EDITS) --input flow/picture.tcl \
		--input flow/eco_picture.tcl --output $(ECO_DIR)/final.png --output $(ECO_DIR)/eco_area.png \
		--command 'QT_QPA_PLATFORM=offscreen PLACED_DEF=$(ECO_DIR)/uakari_crw.final.def PLATFORM_LEF=$(PLATFORM_LEF) \
			PICTURE=$(ECO_DIR)/final.png PICTURE_RESOLUTION=0.25 \
			openroad -no_init -no_splash -threads $(NUM_CORES) -gui -exit flow/picture.tcl > $(ECO_LOGS)/6_3_picture.log 2>&1 \
		&& QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/uakari_crw.final.def PICTURE_EDITS=$(ECO_EDITS) \
			PLATFORM_LEF=$(PLATFORM_LEF) PICTURE=$(ECO_DIR)/eco_area.png PICTURE_RESOLUTION=0.04 PICTURE_MARGIN=4 \
			openroad -no_init -no_splash -threads $(NUM_CORES) -gui -exit flow/eco_picture.tcl > $(ECO_LOGS)/6_4_eco_picture.log 2>&1 \
		|| { tail -5 $(ECO_LOGS)/6_4_eco_picture.log; exit 1; }'

# The ECO configuration's lock, design and bench checks on the patched copy.
eco-function: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/eco_function

# METAL-ONLY ECOS OF THE 1.2 GHZ GRADE
# Release 2.1 adds the input-wait flag of STATUS to the routed 2.0 layout of the
# grade from its spare cells, with GRADE=1200. Release 2.3 mends the register
# port's start and operation load on the routed 2.2 layout, with GRADE=1200
# RELEASE=2.3. The base layers and the wiring of M6 and above stay as released.
# The patches go on a copy of the sources, whose synthesis is the reference that
# the ECO'd netlist is proved against.
METAL_DIR = $(BUILD_DIR)/metal
METAL_RESULTS = $(WORK_HOME)/results/asap7/uakari_crw/metal
METAL_LOGS = $(WORK_HOME)/logs/asap7/uakari_crw/metal
ifeq ($(RELEASE),2.3)
METAL_PATCHES = eco/register_port.patch eco/status_wait.patch eco/register_reset.patch eco/register_reset_bench.patch
METAL_SCRIPT = flow/spare_eco_reset.tcl
METAL_SIGNOFF_CONFIG = signoff/uakari_crw_1200_reset.toml
METAL_EQUIV_OPTIONS =
METAL_OLD_TESTS = resets order
else
METAL_PATCHES = eco/register_port.patch eco/status_wait.patch
METAL_SCRIPT = flow/spare_eco.tcl
METAL_SIGNOFF_CONFIG = signoff/uakari_crw_1200_eco.toml
# The spare flop that holds the flag is named after its register for the proof alone.
METAL_EQUIV_OPTIONS = --register $$(awk -F "\t" "\$$1 == \"input_wait\" { print \$$2 }" $(METAL_EDITS))=u_core_regs.input_wait
METAL_OLD_TESTS = resets
endif
METAL_NETLIST = $(METAL_DIR)/synth/uakari_crw.v
METAL_EDITS = $(METAL_RESULTS)/spare_eco_edits.tsv
METAL_NETS = $(METAL_RESULTS)/spare_eco_edits_nets.tsv
METAL_CHAINS = $(METAL_RESULTS)/scan_chains.tsv
METAL_FINAL = $(foreach kind,def v gds spef,$(METAL_DIR)/uakari_crw.final.$(kind))
METAL_SIGNOFF_FLAGS ?= --release

.PHONY: metal-source metal-synth metal-eco metal-finish metal-equiv metal-function metal-mutant-equiv metal-bench-old metal-picture metal-signoff

metal-source:
	@$(STAGE) metal-source $(foreach file,$(ECO_SOURCES) $(METAL_PATCHES) scripts/eco_source.py,--input $(file)) \
		--output $(METAL_DIR)/design.json --output $(METAL_DIR)/files.f \
		--command 'mkdir -p $(METAL_DIR) && $(PYTHON) scripts/eco_source.py --out $(patsubst $(CURDIR)/%,%,$(METAL_DIR)) \
			$(foreach patch,$(METAL_PATCHES),--patch $(patch)) $(ECO_SOURCE_OPTIONS) \
			> $(METAL_DIR)/source.log 2>&1 || { tail -20 $(METAL_DIR)/source.log; exit 1; }'

metal-synth: metal-source
	@$(STAGE) metal-synth --list $(METAL_DIR)/files.f --input tools/synth.tcl --input tools/tools.mk $(if $(GRADE),--input tools/synth_$(GRADE).tcl) \
		$(foreach file,$(wildcard constraints/*.sdc),--input $(file)) \
		--value '$(SYNTH)' --output $(METAL_NETLIST) \
		--command 'mkdir -p $(METAL_DIR)/synth && $(SYNTH_SETTINGS) $(SYNTH) $(METAL_DIR)/synth $(METAL_DIR)/files.f 2> $(METAL_DIR)/synth/synth.log \
			|| { tail -20 $(METAL_DIR)/synth/synth.log; exit 1; }; $(SLVT_SHARE) $(METAL_NETLIST)'

# The routed, signed-off layout takes the new logic as the flow variant metal.
# The stage writes no database if the routing left markers, moved or changed a
# cell, or changed a wire on the held layers.
metal-eco: finish
	@$(STAGE) metal-eco --input $(RESULTS)/6_final.odb --input $(RESULTS)/6_final.sdc --input $(FINAL_CHAINS) \
		--input $(METAL_SCRIPT) --input flow/spare_common.tcl $(FLOW_CONFIG_INPUTS) --input flow/rc.tcl $(FLOW_VALUES) --value '$(ROUTE_CORES)' \
		--output $(METAL_RESULTS)/6_1_fill.odb --output $(METAL_RESULTS)/6_1_fill.sdc --output $(METAL_EDITS) --output $(METAL_NETS) \
		--output $(METAL_CHAINS) \
		--command 'mkdir -p $(METAL_RESULTS) && rm -f $(METAL_RESULTS)/6_1_fill.odb \
			&& ECO_BASE=../base ECO_EDITS=$(METAL_EDITS) ECO_CHAINS_IN=$(FINAL_CHAINS) ECO_CHAINS_OUT=$(METAL_CHAINS) \
			$(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_VARIANT=metal run RUN_SCRIPT=$(abspath $(METAL_SCRIPT)) \
			RUN_LOG_NAME_STEM=6_0_spare_eco > /dev/null 2>&1; \
			grep -h "FLW-09[0-2]" $(METAL_LOGS)/6_0_spare_eco.log; \
			test -f $(METAL_RESULTS)/6_1_fill.odb || { tail -20 $(METAL_LOGS)/6_0_spare_eco.log; exit 1; }'

metal-finish: metal-eco
	@$(STAGE) metal-finish --input $(METAL_RESULTS)/6_1_fill.odb --input $(METAL_RESULTS)/6_1_fill.sdc --input $(METAL_CHAINS) \
		$(FLOW_CONFIG_INPUTS) --input flow/rc.tcl --input scripts/clock_tree.tcl $(FLOW_VALUES) \
		--output $(METAL_RESULTS)/6_final.odb $(foreach file,$(METAL_FINAL),--output $(file)) --output $(METAL_DIR)/scan_chains.tsv \
		--output $(METAL_DIR)/clock_tree_final.rpt \
		--command 'mkdir -p $(METAL_DIR) && $(ORFS) FLOW_VARIANT=metal do-6_report do-gds && cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc \
			&& $(foreach kind,def v gds spef,cp $(METAL_RESULTS)/6_final.$(kind) $(METAL_DIR)/uakari_crw.final.$(kind) &&) \
			cp $(METAL_CHAINS) $(METAL_DIR)/scan_chains.tsv \
			&& $(call clock_tree,6_2_clock_tree,$(METAL_RESULTS)/6_final.odb,$(METAL_RESULTS)/6_final.sdc,$(METAL_DIR)/clock_tree_final.rpt,FLOW_VARIANT=metal CLOCK_SPEF=$(METAL_RESULTS)/6_final.spef)'

# The ECO'd netlist against the patched RTL, with the hints of its synthesis.
metal-equiv: metal-finish metal-synth
	@$(STAGE) metal-equiv --input $(METAL_DIR)/uakari_crw.final.v --list $(METAL_DIR)/files.f --input $(METAL_NETLIST) \
		--input $(METAL_EDITS) --input tools/equiv.py \
		--output $(METAL_DIR)/equiv/verdict \
		--command 'rm -f $(METAL_DIR)/equiv/verdict && $(EQUIVALENCE) $(METAL_DIR)/uakari_crw.final.v $(METAL_DIR)/equiv \
			--stages $(METAL_DIR)/synth/stages --files $(METAL_DIR)/files.f \
			$(METAL_EQUIV_OPTIONS) > $(METAL_DIR)/equiv.log 2>&1 \
			&& echo pass > $(METAL_DIR)/equiv/verdict || { tail -20 $(METAL_DIR)/equiv.log; exit 1; }; tail -1 $(METAL_DIR)/equiv.log'

# The ECO configuration's lock, design and bench checks on the twice-patched copy,
# and the accept-sum mutant proof on those sources.
metal-function: metal-source
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/metal_function

metal-mutant-equiv: metal-source
	@$(MAKE) --no-print-directory mutant-equiv MUTANT_FILES=$(METAL_DIR)/files.f MUTANT_DIR=$(METAL_DIR)/mutant_accept

# Each release's bench must fail on the RTL of the release before it: release 2.1's
# on 2.0's, which has no input_wait, and release 2.3's on 2.2's, whose register port
# starts an access at a register reset and whose assertions fire in a scan shift. A
# run fails with BENCH FAIL or with a failed assertion of the RTL. The old RTL is
# patched into a folder of its own, so that this step shares no stage with the grade's.
METAL_OLD_DIR = $(METAL_DIR)/bench_old
METAL_OLD_RELEASE = $(if $(filter 2.3,$(RELEASE)),2.2,2.0)

metal-bench-old: metal-source
	@rm -rf $(METAL_OLD_DIR) && mkdir -p $(METAL_OLD_DIR) \
		&& $(PYTHON) scripts/eco_source.py --out $(patsubst $(CURDIR)/%,%,$(METAL_OLD_DIR)) $(foreach patch,$(ECO_PATCHES),--patch $(patch)) \
			> $(METAL_OLD_DIR)/source.log 2>&1 || { tail -20 $(METAL_OLD_DIR)/source.log; exit 1; }
	@{ echo models/cells/ICGx1_ASAP7_75t_R.sv; $(foreach macro,$(SRAM_MACROS),echo models/$(macro).sv;) \
		cat $(METAL_OLD_DIR)/files.f; echo $(METAL_DIR)/src/tb/uakari_crw_tb.sv; } > $(METAL_OLD_DIR)/bench.f
	@for test in $(METAL_OLD_TESTS); do \
		log=$(METAL_OLD_DIR)/$$test.log; \
		if $(SIM) -f $(METAL_OLD_DIR)/bench.f --top uakari_crw_tb +test=$$test +period_ns=0.833 +cases=$(METAL_DIR)/src/tests/cases > $$log 2>&1 \
			&& ! grep -q "^BENCH FAIL" $$log; then \
			echo "metal-bench-old: test=$$test passed on release $(METAL_OLD_RELEASE)'s RTL"; exit 1; fi; \
		grep -q "^BENCH FAIL\|$(SIM_ASSERTION_FAILED)" $$log || { tail -5 $$log; echo "metal-bench-old: test=$$test failed without a bench verdict or an assertion"; exit 1; }; \
		echo "metal-bench-old: test=$$test fails on release $(METAL_OLD_RELEASE)'s RTL as it must, $$(grep -c "ERROR\|[Ee]rror:\|$(SIM_ASSERTION_FAILED)" $$log) error lines, the first:"; \
		grep -m 1 "ERROR\|[Ee]rror:\|$(SIM_ASSERTION_FAILED)" $$log | cut -c 1-200; \
	done

# Views first, since the sign-off run holds the committed ones equal to them.
metal-signoff: metal-finish metal-synth views
	$(MAKE) --no-print-directory LAYOUT=metal handoff-abstract; status=$$?; \
	signoff run $(METAL_SIGNOFF_CONFIG) $(METAL_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory metal-equiv || status=1; \
	$(MAKE) --no-print-directory LAYOUT=metal final-checks || status=1; \
	$(MAKE) --no-print-directory LAYOUT=metal handoff || status=1; \
	exit $$status

# WHOLE SIGN-OFF
# The own checks run on the final netlist, with the flow's extracted parasitics for power.
# LAYOUT=eco takes them, and the hand-off views below, from the functional ECO's layout.
LAYOUT ?= base
ifeq ($(LAYOUT),metal)
LAYOUT_DIR = $(METAL_DIR)
LAYOUT_RESULTS = $(METAL_RESULTS)
LAYOUT_STAGE = metal-finish
LAYOUT_PREFIX = metal-
LAYOUT_CHAINS = $(METAL_DIR)/scan_chains.tsv
LAYOUT_BENCH_DIR = $(METAL_DIR)/src/tb
LAYOUT_SCAN_OPTIONS = --cancel
else ifeq ($(LAYOUT),eco)
LAYOUT_DIR = $(ECO_DIR)
LAYOUT_RESULTS = $(ECO_RESULTS)
LAYOUT_STAGE = eco-finish
LAYOUT_PREFIX = eco-
LAYOUT_CHAINS = $(ECO_DIR)/scan_chains.tsv
LAYOUT_BENCH_DIR = $(ECO_DIR)/src/tb
LAYOUT_SCAN_OPTIONS = --cancel
else
LAYOUT_DIR = $(BUILD_DIR)
LAYOUT_RESULTS = $(RESULTS)
LAYOUT_STAGE = finish
LAYOUT_PREFIX =
LAYOUT_CHAINS = $(FINAL_CHAINS)
LAYOUT_BENCH_DIR = $(if $(GRADE),$(ECO_DIR)/src/tb,tb)
LAYOUT_SCAN_OPTIONS = $(if $(GRADE),--cancel)
endif
LAYOUT_NETLIST = $(LAYOUT_DIR)/uakari_crw.final.v
LAYOUT_DEF = $(LAYOUT_DIR)/uakari_crw.final.def
LAYOUT_GDS = $(LAYOUT_DIR)/uakari_crw.final.gds
FINAL_CHECKS = CHECK_NETLIST=$(LAYOUT_NETLIST) CHECK_CHAINS=$(LAYOUT_CHAINS) CHECK_DEF=$(LAYOUT_DEF) \
	CHECK_SPEF=$(LAYOUT_RESULTS)/6_final.spef CHECK_BENCH_DIR=$(LAYOUT_BENCH_DIR) CHECK_WORK=$(LAYOUT_DIR)/gate_checks \
	CHECK_SCAN_OPTIONS=$(LAYOUT_SCAN_OPTIONS)

final-checks: $(LAYOUT_STAGE)
	@passed=0; failed=0; \
	for check in scan-sim xprop bounds power-ratio; do \
		if $(MAKE) --no-print-directory $$check $(FINAL_CHECKS); then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "final check $$check failed"; fi; \
	done; \
	$(SLVT_SHARE) $(LAYOUT_DEF) || failed=$$((failed + 1)); \
	$(if $(GRADE),$(call shared_inputs,$(LAYOUT_NETLIST)) || failed=$$((failed + 1));) \
	$(if $(RELEASE),$(MAKE) --no-print-directory scan-holds || failed=$$((failed + 1));) \
	echo "final checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A release run fails on any open item. Release 1.0 is rebuilt and signed off first, then
# the functional ECO of release 1.1 is signed off on its layout, then the 1.2 GHz grade,
# its metal-only ECO of release 2.1, its new layout of release 2.2 and the metal-only ECO
# of release 2.3 on that layout. Each release's hand-off views are built first, since the
# sign-off run holds the committed ones equal to them, and checked last.
SIGNOFF_FLAGS ?= --release
ECO_SIGNOFF_FLAGS ?= --release

signoff: finish views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory GRADE=1200 grade-signoff || status=1; \
	$(MAKE) --no-print-directory GRADE=1200 metal-signoff || status=1; \
	$(MAKE) --no-print-directory GRADE=1200 RELEASE=2.2 grade-signoff || status=1; \
	$(MAKE) --no-print-directory GRADE=1200 RELEASE=2.3 metal-signoff || status=1; \
	exit $$status

eco-signoff: eco-finish views
	$(MAKE) --no-print-directory LAYOUT=eco handoff-abstract; status=$$?; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory LAYOUT=eco final-checks || status=1; \
	$(MAKE) --no-print-directory LAYOUT=eco handoff || status=1; \
	exit $$status

# The 1.2 GHz grade, with GRADE=1200: its views first, then the sign-off run, the proof
# of its final netlist, the own checks and the hand-off check.
GRADE_SIGNOFF_FLAGS ?= --release

# Release 2.2's frozen check reads release 2.1's final layout, which is built first.
grade-signoff: finish views
	$(if $(RELEASE),$(MAKE) --no-print-directory GRADE=1200 RELEASE= metal-finish || exit 1;) \
	$(MAKE) --no-print-directory handoff-abstract; status=$$?; \
	signoff run $(SIGNOFF_CONFIG) $(GRADE_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory final-equiv || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

final-equiv: finish
	@$(STAGE) final-equiv --input $(FINAL_NETLIST) --list $(RTL_FILES) --output $(BUILD_DIR)/final_equiv/verdict \
		--command 'rm -f $(BUILD_DIR)/final_equiv/verdict && $(EQUIVALENCE) $(FINAL_NETLIST) $(BUILD_DIR)/final_equiv \
			--stages $(BUILD_DIR)/synth/stages --files $(RTL_FILES) > $(BUILD_DIR)/final_equiv.log 2>&1 \
			&& echo pass > $(BUILD_DIR)/final_equiv/verdict || { tail -20 $(BUILD_DIR)/final_equiv.log; exit 1; }; tail -1 $(BUILD_DIR)/final_equiv.log'

ci-lane-%:
	@passed=0; failed=0; \
	for step in $(CI_STEPS_$*); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci step $$step passed in $$(( $$(date +%s) - start )) s"; \
		else failed=$$((failed + 1)); echo "ci step $$step failed"; fi; \
	done; \
	echo "ci lane $*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci:
	@mkdir -p $(BUILD); \
	jobs=""; \
	for lane in $(CI_LANES); do \
		$(MAKE) --no-print-directory ci-lane-$$lane > $(BUILD)/ci_$$lane.log 2>&1 & jobs="$$jobs $$!"; \
	done; \
	failed=0; \
	for job in $$jobs; do wait $$job || failed=$$((failed + 1)); done; \
	for lane in $(CI_LANES); do echo "=== ci lane $$lane"; cat $(BUILD)/ci_$$lane.log; done; \
	grep -h "^ci step" $(foreach lane,$(CI_LANES),$(BUILD)/ci_$(lane).log); \
	echo "ci: $$(cat $(foreach lane,$(CI_LANES),$(BUILD)/ci_$(lane).log) | grep -c '^ci step .* passed') of $(words $(CI_STEPS)) steps passed, $$failed lanes failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/flow $(BUILD_DIR)/stamps $(BUILD_DIR)/stage_times.tsv $(FLOORPLAN_VALUES) \
		$(PLACED_DEF) $(SCAN_CHAIN_FILE) $(BUILD_DIR)/placed.png $(BUILD_DIR)/check_* \
		$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(BUILD_DIR)/clock_tree_*.rpt

# NETLIST CHECKS
include scripts/checks.mk

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, since with
# several corners loaded every model gets the slow clock-to-output. The models
# are written without the constraints' driving cells, which OpenROAD's
# write_timing_model counts into every arc through the clock port.
HANDOFF = $(LAYOUT_DIR)/handoff
HANDOFF_WORK = $(LAYOUT_DIR)/handoff_work
HANDOFF_CORNERS = slow typ fast
FINAL_ODB = $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_TIMING = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/uakari_crw_$(corner).lib $(HANDOFF)/uakari_crw_$(corner).spef)
HANDOFF_ABSTRACT = $(HANDOFF)/uakari_crw.lef $(foreach mode,$(MODES),$(HANDOFF)/uakari_crw_$(mode).sdc)
HANDOFF_COPIES = $(HANDOFF)/uakari_crw.gds $(HANDOFF)/uakari_crw.v

# $(call corner_liberty,SS): the cells of every threshold flavor at one corner, and the SRAMs.
# The kit's later SIMPLE view at FF (250407) is left out, as in the flow and sign-off, because
# a library read last gives the delays of every cell that it shares with an earlier one.
corner_liberty = $(filter-out %_250407.lib.gz,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*VT_$(1)_nldm_2*.lib*)) $(SRAM_LIBERTY)
LIBERTY_slow = $(call corner_liberty,SS)
LIBERTY_typ = $(call corner_liberty,TT)
LIBERTY_fast = $(call corner_liberty,FF)
HANDOFF_SESSION = DESIGN_NAME=uakari_crw HANDOFF_ODB=$(FINAL_ODB) \
	RCX_RULES=$(ASAP7)/rcx_patterns.rules SLOW_LIB_FILES="$(LIBERTY_slow)" \
	TYP_LIB_FILES="$(LIBERTY_typ)" FAST_LIB_FILES="$(LIBERTY_fast)" \
	$(PNR_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)
# $(call handoff_log,NAME): the session's log, shown in part if it fails
handoff_log = > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }

# The models against flat timing, one corner a session, with one thread each.
MODEL_CHECK = $(PYTHON) scripts/check_models.py --views $(HANDOFF) --top uakari_crw --rtl rtl/uakari_crw.sv --netlist $(LAYOUT_NETLIST) \
	$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(LIBERTY_$(corner))) \
	--sta "sta -threads 1" --jobs $(NUM_CORES) --work $(HANDOFF_WORK)/models $(MODEL_BOUND)

# A top with only the macro, placed in each mirrored orientation and routed to
# ports on its edges, from the kit's LEFs, the macro's LEF and its slow model.
TRIAL_ORIENTATIONS = R0 MX MY R180
TRIAL_SESSION = TRIAL_TECH_LEF=$(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	TRIAL_CELL_LEFS="$(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef)" \
	TRIAL_MACRO_LEF=$(HANDOFF)/uakari_crw.lef TRIAL_LIBERTY=$(HANDOFF)/uakari_crw_slow.lib \
	TRIAL_NETLIST=$(HANDOFF_WORK)/trial/trial_top.v TRIAL_TOP=trial_top TRIAL_INSTANCE=u_block \
	TRIAL_SITE=asap7sc7p5t TRIAL_TRACKS=$(ASAP7)/openRoad/make_tracks.tcl TRIAL_MARGIN=20 \
	TRIAL_PIN_LAYER_H=M4 TRIAL_PIN_LAYER_V=M5 TRIAL_ROUTING_LAYERS=M2-M7 \
	$(PNR_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: handoff-timing handoff-abstract handoff-models handoff-trial handoff

handoff-timing: $(LAYOUT_STAGE)
	@$(STAGE) $(LAYOUT_PREFIX)handoff-timing --input $(FINAL_ODB) --input $(LAYOUT_RESULTS)/6_final.sdc --input flow/timing_model.tcl --input flow/corners.tcl \
		--input flow/view_header.tcl \
		$(FLOW_VALUES) --value '$(HANDOFF_CORNERS)' $(foreach file,$(HANDOFF_TIMING),--output $(file)) \
		--command 'mkdir -p $(HANDOFF) $(HANDOFF_WORK) && rm -f $(HANDOFF_TIMING) \
			&& grep -v "^set_driving_cell .*-library " $(LAYOUT_RESULTS)/6_final.sdc > $(HANDOFF_WORK)/model.sdc \
			&& for corner in $(HANDOFF_CORNERS); do \
				CORNERS=$$corner HANDOFF_SDC=$(HANDOFF_WORK)/model.sdc HANDOFF_SPEF=$(HANDOFF)/uakari_crw_$$corner.spef \
				HANDOFF_LIBERTY=$(HANDOFF)/uakari_crw_$$corner.lib $(HANDOFF_SESSION) flow/timing_model.tcl \
				$(call handoff_log,timing_$$corner); done'

handoff-abstract: handoff-timing
	@$(STAGE) $(LAYOUT_PREFIX)handoff-abstract --input $(FINAL_ODB) --input $(HANDOFF)/uakari_crw_slow.spef \
		--input flow/mode_sdc.tcl --input flow/abstract_lef.tcl --input flow/view_header.tcl --input flow/corners.tcl \
		$(foreach file,$(wildcard constraints/*.sdc),--input $(file)) \
		$(FLOW_VALUES) $(foreach file,$(HANDOFF_ABSTRACT),--output $(file)) \
		--command 'rm -f $(HANDOFF_ABSTRACT) \
			&& HANDOFF_LEF=$(HANDOFF)/uakari_crw.lef $(HANDOFF_SESSION) flow/abstract_lef.tcl $(call handoff_log,abstract_lef) \
			&& for mode in $(MODES); do \
				CORNERS="slow fast" HANDOFF_SPEF=$(HANDOFF)/uakari_crw_slow.spef \
				HANDOFF_MODE_SDC=$(SDC_STEM)_$$mode.sdc HANDOFF_SDC=$(HANDOFF)/uakari_crw_$$mode.sdc \
				$(HANDOFF_SESSION) flow/mode_sdc.tcl $(call handoff_log,sdc_$$mode); done'

handoff-models: handoff-abstract
	@$(STAGE) $(LAYOUT_PREFIX)handoff-models $(foreach file,$(HANDOFF_TIMING) $(HANDOFF_ABSTRACT),--input $(file)) --input $(LAYOUT_NETLIST) \
		--input scripts/check_models.py --input scripts/top_wrapper.py --input rtl/uakari_crw.sv \
		--value '$(HANDOFF_CORNERS)' --value '$(FLOW_HOME)' --output $(HANDOFF_WORK)/models.rpt \
		--command 'rm -f $(HANDOFF_WORK)/models.rpt && $(MODEL_CHECK) --report $(HANDOFF_WORK)/models.rpt'

handoff-trial: handoff-abstract
	@$(STAGE) $(LAYOUT_PREFIX)handoff-trial --input $(HANDOFF)/uakari_crw.lef --input $(HANDOFF)/uakari_crw_slow.lib \
		--input flow/top_trial.tcl --input scripts/top_wrapper.py --input rtl/uakari_crw.sv \
		--value '$(TRIAL_ORIENTATIONS)' $(FLOW_VALUES) --output $(HANDOFF_WORK)/trial.rpt \
		--command 'rm -rf $(HANDOFF_WORK)/trial.rpt $(HANDOFF_WORK)/trial && mkdir -p $(HANDOFF_WORK)/trial \
			&& $(PYTHON) scripts/top_wrapper.py --rtl rtl/uakari_crw.sv --top uakari_crw --wrapper trial_top \
				--output $(HANDOFF_WORK)/trial/trial_top.v \
			&& failed=0; for orientation in $(TRIAL_ORIENTATIONS); do \
				TRIAL_ORIENTATION=$$orientation TRIAL_DRC=$(HANDOFF_WORK)/trial/drc_$$orientation.rpt \
				TRIAL_VERDICT=$(HANDOFF_WORK)/trial/verdict_$$orientation $(TRIAL_SESSION) flow/top_trial.tcl \
				> $(HANDOFF_WORK)/trial/$$orientation.log 2>&1; \
				if [ "$$(head -1 $(HANDOFF_WORK)/trial/verdict_$$orientation 2>/dev/null)" = pass ]; then \
					tail -1 $(HANDOFF_WORK)/trial/verdict_$$orientation; \
				else echo "top trial $$orientation: failed, see $(HANDOFF_WORK)/trial/$$orientation.log"; \
					tail -n +2 $(HANDOFF_WORK)/trial/verdict_$$orientation 2>/dev/null | head -10; failed=1; fi; \
			done; test $$failed = 0 && grep -h "^strap " $(HANDOFF_WORK)/trial/R0.log > $(HANDOFF_WORK)/trial.rpt \
			&& cat $(HANDOFF_WORK)/trial/verdict_* | grep -v "^pass" >> $(HANDOFF_WORK)/trial.rpt'

handoff: handoff-models handoff-trial
	@$(STAGE) $(LAYOUT_PREFIX)handoff --input $(LAYOUT_GDS) --input $(LAYOUT_NETLIST) --input $(LAYOUT_DEF) $(foreach file,$(HANDOFF_TIMING) $(HANDOFF_ABSTRACT),--input $(file)) \
		--input scripts/check_handoff.py --input scripts/check_floorplan.py --input scripts/gate_level.py --input flow/floorplan.py \
		--input rtl/uakari_crw.sv \
		$(foreach file,$(HANDOFF_COPIES) $(HANDOFF_WORK)/check.rpt,--output $(file)) \
		--command 'rm -f $(HANDOFF_WORK)/check.rpt && cp $(LAYOUT_GDS) $(HANDOFF)/uakari_crw.gds && cp $(LAYOUT_NETLIST) $(HANDOFF)/uakari_crw.v \
			&& $(PYTHON) scripts/check_handoff.py --views $(HANDOFF) --top uakari_crw --rtl rtl/uakari_crw.sv --def $(LAYOUT_DEF) \
				--modes $(MODES) $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(LIBERTY_$(corner))) \
				--sta "sta -threads $(NUM_CORES)" \
				--work $(HANDOFF_WORK)/check --report $(HANDOFF_WORK)/check.rpt'

# PATH CLASSES
# Worst path of each path class, setup at SS and hold at FF in mode func, timed
# as sign-off times it. The parasitics are the sign-off run's where that run
# is newer than the layout, and the layout's own extraction otherwise.
PATH_CLASSES_TCL ?= scripts/path_classes.tcl
PATH_CLASSES_WORK = $(LAYOUT_DIR)/path_classes
PATH_CLASSES_REPORT = $(LAYOUT_DIR)/path_classes.rpt
# A sign-off run writes to a folder named after its configuration's name key.
SIGNOFF_NAME ?= $(if $(filter metal,$(LAYOUT)),$(if $(filter 2.3,$(RELEASE)),uakari_crw_1200-reset,uakari_crw_1200-eco),$(if $(RELEASE),uakari_crw_1200-recovery,$(notdir $(basename $(SIGNOFF_CONFIG)))))
SIGNOFF_SPEF ?= $(abspath $(BUILD))/signoff/$(SIGNOFF_NAME)/parasitics
path_classes_spef = $(if $(shell test $(SIGNOFF_SPEF)/$(1).spef -nt $(LAYOUT_DEF) && echo newer),$(SIGNOFF_SPEF)/$(1).spef,$(LAYOUT_RESULTS)/6_final.spef)
PATH_CLASSES_LEF = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(foreach macro,$(SRAM_MACROS),$(PLATFORM_LEF)/$(macro).lef)

# The kit's clock gates put a when condition on their falling CLK to GCLK arc.
# Sign-off reads the sequential views without it, so the copies here do too.
GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";
path_classes_liberty = $(foreach library,$(filter-out $(SRAM_LIBERTY),$(call corner_liberty,$(1))), \
	$(if $(findstring _SEQ_,$(library)),$(PATH_CLASSES_WORK)/liberty/$(notdir $(library:.gz=)),$(library))) \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lib)

# $(call path_classes_session,CORNER,DELAY): one corner's rows and full paths in the work folder
path_classes_session = for library in $(filter %.lib,$(filter $(PATH_CLASSES_WORK)/liberty/%,$(call path_classes_liberty,$(1)))); do \
		kit=$(ASAP7)/lib/NLDM/$$(basename $$library); \
		grep -q '$(GATE_CONDITION)' $$kit || { echo "path classes: no clock-gate condition in $$kit"; exit 1; }; \
		{ echo "/* Written by make path-classes: $$kit without the clock-gate condition */"; \
			sed 's/$(GATE_CONDITION)//' $$kit; } > $$library; \
	done && PATHS_CORNER=$(1) PATHS_DELAY=$(2) PATHS_LEF="$(PATH_CLASSES_LEF)" PATHS_LIBERTY="$(call path_classes_liberty,$(1))" \
	PATHS_DEF=$(LAYOUT_DEF) PATHS_SPEF=$(call path_classes_spef,$(1)) PATHS_SDC=$(SDC_STEM)_func.sdc \
	PATHS_ROWS=$(PATH_CLASSES_WORK)/$(1).rows PATHS_DETAIL=$(PATH_CLASSES_WORK)/$(1).paths \
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(PATH_CLASSES_TCL) > $(PATH_CLASSES_WORK)/$(1).log 2>&1 \
	|| { grep -h 'PATH CLASSES FAIL\|ERROR' $(PATH_CLASSES_WORK)/$(1).log; echo "path classes: $(1) failed, see $(PATH_CLASSES_WORK)/$(1).log"; exit 1; }

.PHONY: path-classes

path-classes: $(LAYOUT_STAGE) views
	@rm -f $(PATH_CLASSES_REPORT) && mkdir -p $(PATH_CLASSES_WORK)/liberty
	@$(call path_classes_session,SS,max)
	@$(call path_classes_session,FF,min)
	@{ echo "# Written by make path-classes (scripts/path_classes.tcl), mode func, from $(LAYOUT_DEF)"; \
		echo "# with parasitics $(call path_classes_spef,SS) and $(call path_classes_spef,FF)"; \
		echo "# Stages are the cell outputs on the data path, the launch included. 7a and 7b have no hold check."; \
		echo; \
		printf "%-9s %-6s %-5s %8s %6s  %s\n" class corner check "slack ps" stages "start -> end"; \
		cat $(PATH_CLASSES_WORK)/SS.rows $(PATH_CLASSES_WORK)/FF.rows \
			| awk -F '\t' '!/^#/ { printf "%-9s %-6s %-5s %8s %6s  %s\n", $$1, $$2, $$3, $$4, $$5, $$6 }'; \
		echo; \
		echo "Modules passed, slowest cell and slowest wire (ps)"; \
		cat $(PATH_CLASSES_WORK)/SS.rows $(PATH_CLASSES_WORK)/FF.rows \
			| awk -F '\t' '!/^#/ { printf "%-9s %-6s %s\n                 cell %s, wire %s\n", $$1, $$2, $$7, $$8, $$9 }'; \
	} > $(PATH_CLASSES_REPORT)
	@cat $(PATH_CLASSES_REPORT)

# GATE CONDITION
# The clock gates' when condition, which the flow's timer reads and sign-off
# leaves out: the worst 50 setup endpoints at SS and hold endpoints at FF, timed
# by the flow's timer with the kit's views and by OpenROAD with and without the
# condition, on sign-off's parasitics where they are newer than the layout.
GATE_CONDITION_TCL ?= scripts/gate_condition.tcl
GATE_CONDITION_WORK ?= $(LAYOUT_DIR)/gate_condition
GATE_CONDITION_REPORT ?= $(LAYOUT_DIR)/gate_condition.rpt
gate_condition_kit = $(filter-out $(SRAM_LIBERTY),$(call corner_liberty,$(1))) $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/$(macro).lib)
gate_condition_copies = $(foreach library,$(call gate_condition_kit,$(1)), \
	$(if $(findstring _SEQ_,$(library)),$(GATE_CONDITION_WORK)/liberty/$(notdir $(library:.gz=)),$(library)))

# $(call gate_condition_run,EXECUTABLE,RUN,CORNER,DELAY,LIBERTY): one run's endpoints in the work folder
gate_condition_run = GATE_STEP=time GATE_RUN=$(2) GATE_CORNER=$(3) GATE_DELAY=$(4) GATE_LEF="$(PATH_CLASSES_LEF)" \
	GATE_LIBERTY="$(5)" GATE_DEF=$(LAYOUT_DEF) GATE_SPEF=$(call path_classes_spef,$(3)) GATE_SDC=$(SDC_STEM)_func.sdc \
	GATE_WORK=$(GATE_CONDITION_WORK) $(1) -exit -no_init -no_splash -threads $(NUM_CORES) $(GATE_CONDITION_TCL) \
	> $(GATE_CONDITION_WORK)/$(2).$(3).log 2>&1 \
	|| { grep -h 'GATE CONDITION FAIL\|ERROR' $(GATE_CONDITION_WORK)/$(2).$(3).log; \
		echo "gate condition: run $(2) at $(3) failed, see $(GATE_CONDITION_WORK)/$(2).$(3).log"; exit 1; }

.PHONY: gate-condition

gate-condition: $(LAYOUT_STAGE) views
	@rm -f $(GATE_CONDITION_REPORT) $(GATE_CONDITION_WORK)/*.tsv && mkdir -p $(GATE_CONDITION_WORK)/liberty
	@for library in $(filter $(GATE_CONDITION_WORK)/liberty/%,$(call gate_condition_copies,SS) $(call gate_condition_copies,FF)); do \
		kit=$(ASAP7)/lib/NLDM/$$(basename $$library); \
		grep -q '$(GATE_CONDITION)' $$kit || { echo "gate condition: no clock-gate condition in $$kit"; exit 1; }; \
		{ echo "/* Written by make gate-condition: $$kit without the clock-gate condition */"; \
			sed 's/$(GATE_CONDITION)//' $$kit; } > $$library; \
	done
	@$(call gate_condition_run,$(PNR_EXE),flow,SS,max,$(call gate_condition_kit,SS))
	@$(call gate_condition_run,$(PNR_EXE),flow,FF,min,$(call gate_condition_kit,FF))
	@$(call gate_condition_run,openroad,kit,SS,max,$(call gate_condition_kit,SS))
	@$(call gate_condition_run,openroad,kit,FF,min,$(call gate_condition_kit,FF))
	@$(call gate_condition_run,openroad,signoff,SS,max,$(call gate_condition_copies,SS))
	@$(call gate_condition_run,openroad,signoff,FF,min,$(call gate_condition_copies,FF))
	@GATE_STEP=report GATE_CORNERS="SS FF" GATE_WORK=$(GATE_CONDITION_WORK) GATE_REPORT=$(GATE_CONDITION_REPORT) \
		openroad -exit -no_init -no_splash $(GATE_CONDITION_TCL) > $(GATE_CONDITION_WORK)/report.log 2>&1 \
		|| { grep -h 'GATE CONDITION FAIL\|ERROR' $(GATE_CONDITION_WORK)/report.log; \
			echo "gate condition: report failed, see $(GATE_CONDITION_WORK)/report.log"; exit 1; }
	@cat $(GATE_CONDITION_REPORT)

# PICTURES
# The floorplan at a glance: macros, each unit's cells in a colour of its own and
# the rooms, read from the placed DEF. For the 2.1 ECO, the whole area that it
# wired and the register port's corner of it, with the spares that it took and
# their new nets highlighted.
FLOORPLAN_PICTURE = QT_QPA_PLATFORM=offscreen PLATFORM_LEF=$(PLATFORM_LEF) \
	openroad -no_init -no_splash -threads $(NUM_CORES) -gui -exit flow/floorplan_picture.tcl

.PHONY: floorplan-picture

floorplan-picture: $(LAYOUT_STAGE)
	@$(STAGE) $(LAYOUT_PREFIX)floorplan-picture --input $(LAYOUT_DEF) --input $(PLACED_DEF) --input flow/floorplan_picture.tcl \
		--output $(LAYOUT_DIR)/floorplan.png \
		--command 'PLACED_DEF=$(LAYOUT_DEF) PICTURE_ROOMS=$(PLACED_DEF) PICTURE=$(LAYOUT_DIR)/floorplan.png PICTURE_RESOLUTION=0.215 \
			$(FLOORPLAN_PICTURE) > $(LAYOUT_DIR)/floorplan_picture.log 2>&1 || { tail -5 $(LAYOUT_DIR)/floorplan_picture.log; exit 1; }'

metal-picture: metal-finish
	@$(STAGE) metal-picture --input $(METAL_DIR)/uakari_crw.final.def --input $(METAL_EDITS) --input $(METAL_NETS) \
		--input flow/floorplan_picture.tcl --output $(METAL_DIR)/eco_area.png --output $(METAL_DIR)/eco_port.png \
		--command 'awk -F "\t" "NR > 1 && \$$2 ~ /^spare_/ { print \$$2 }" $(METAL_EDITS) > $(METAL_DIR)/eco_cells.txt \
			&& awk -F "\t" "NR > 1 && \$$1 ~ /^eco_/ { print \$$1 }" $(METAL_NETS) > $(METAL_DIR)/eco_nets.txt \
			&& awk -F "\t" "NR > 1 && \$$2 ~ /^spare_/ && \$$4 > 80 { print \$$2 }" $(METAL_EDITS) > $(METAL_DIR)/eco_port_cells.txt \
			&& PLACED_DEF=$(METAL_DIR)/uakari_crw.final.def PICTURE_CELLS=$(METAL_DIR)/eco_cells.txt PICTURE_NETS=$(METAL_DIR)/eco_nets.txt \
				PICTURE_MARGIN=3 PICTURE=$(METAL_DIR)/eco_area.png PICTURE_RESOLUTION=0.1 $(FLOORPLAN_PICTURE) > $(METAL_DIR)/eco_picture.log 2>&1 \
			&& PLACED_DEF=$(METAL_DIR)/uakari_crw.final.def PICTURE_CELLS=$(METAL_DIR)/eco_port_cells.txt PICTURE_NETS=$(METAL_DIR)/eco_nets.txt \
				PICTURE_MARGIN=2 PICTURE=$(METAL_DIR)/eco_port.png PICTURE_RESOLUTION=0.015 $(FLOORPLAN_PICTURE) >> $(METAL_DIR)/eco_picture.log 2>&1 \
			|| { tail -5 $(METAL_DIR)/eco_picture.log; exit 1; }'
