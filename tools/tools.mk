GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
POPPY ?= poppy

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SYNTH_THREADS ?= 4

flow_setting = $(shell sed -n 's/^export $(1) *[?:]*= *//p' flow/config.mk)

# SYNTHESIS
# $(call synthesize,FILE_LIST,SDC,OUT_DIR[,COEF_W[,KEEP_UNITS]]): an empty width keeps the RTL
# default; KEEP_UNITS 1 keeps the modules of the RTL in the netlist.
define synthesize
mkdir -p $(3)
TMPDIR=/tmp PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) COEF_W=$(4) KEEP_UNITS=$(5) \
GPL_TIMING_DRIVEN=$(call flow_setting,GPL_TIMING_DRIVEN) REMOVE_ABC_BUFFERS=$(call flow_setting,REMOVE_ABC_BUFFERS) \
$(GATESYN) --run-record $(3)/run.json tools/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1 \
    || { tail -30 $(3)/synth.log; exit 1; }
grep -h 'FLOW-040\|PROOF-001' $(3)/synth.log
endef

# LAYOUT
# The layout flow runs OpenROAD-flow-scripts with laypnr in place of openroad.
# laypnr's tree builder copies clock gates, whose copies would not carry a
# generated clock, and spends skew on timing unless a bound is given. Its own
# options for both reach the flow's CTS_ARGS through CTS_TOOL_ARGS.
LAYPNR_CTS_ARGS := -no_gate_clones -max_skew 0.3

# laypnr estimates a clock trunk by the layers that it expects the router to
# take, and needs its own command to know those of the scan spine
# (CLOCK_TRUNK_TCL, read after the spine is built).
LAYPNR_TRUNK_TCL := set_net_routing -layers Metal4-Metal5 [get_nets clk_scan_spine_*]

# The router's repair in a functional ECO keeps every cell where it stands,
# rebuilds no logic, and pads for hold only the ends that miss the margin
# (by default it also pads ends that meet it narrowly).
ECO_REPAIR_ARGS := -skip_cell_moves -skip_remap -hold_missed_only

# $(call layout,TARGETS,EXTRA_WORDS)
define layout
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=$(LAYPNR) \
    CTS_TOOL_ARGS="$(LAYPNR_CTS_ARGS)" CLOCK_TRUNK_TCL="$(LAYPNR_TRUNK_TCL)" $(2) $(1)
endef

# $(call layout_script,SCRIPT,LOG): a script of OpenROAD commands, its output
# added to LOG.
define layout_script
$(LAYPNR) -no_splash -exit $(1) >> $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# $(call write_def,ODB,DEF)
define write_def
printf 'read_db %s\nwrite_def %s\n' $(abspath $(1)) $(abspath $(2)) > $(2).tcl
$(LAYPNR) -no_splash -exit $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# $(call place_report,ODB,REPORT): slow-corner timing of a placed design, ideal clocks.
define place_report
printf '%s\n' \
    'define_corners slow fast' \
    'read_liberty -corner slow $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib' \
    'read_liberty -corner slow $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib' \
    'read_liberty -corner fast $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib' \
    'read_liberty -corner fast $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib' \
    'read_db $(abspath $(1))' \
    'read_sdc $(abspath $(FUNC_SDC))' \
    'source $(PLATFORM_DIR)/setRC.tcl' \
    'estimate_parasitics -placement' \
    'report_tns -max' \
    'report_wns -max' \
    'report_worst_slack -max' \
    'report_worst_slack -min' \
    'report_checks -path_delay max -corner slow -group_path_count 12 -format end' \
    'report_checks -path_delay max -corner slow -fields {fanout capacitance slew}' \
    'report_checks -path_delay min -corner fast -group_path_count 5 -format end' \
    'report_design_area' > $(2).tcl
$(LAYPNR) -no_splash -exit $(2).tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
grep -A1 'tns\|wns\|worst slack\|Design area' $(2) | head -20
endef

# EQUIVALENCE
# $(call equivalence,FILE_LIST,SYNTH_DIR,OUT_DIR): the synthesized netlist against the RTL.
define equivalence
rm -rf $(3) && mkdir -p $(3)/in
$(GATESYN) ref --top singida_dc --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    --ignore-assertions -o $(3)/in/reference.v -f $(1) > $(3)/reference.log 2>&1 || { tail -20 $(3)/reference.log; exit 1; }
cp $(2)/singida_dc.v $(3)/in/netlist.v
cp -r $(2)/hints $(3)/in/hints
printf '%s\n' \
    "input_paths:" \
    "  - ['in/reference.v', 'in/reference.v.boxes']" \
    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: singida_dc" \
    "verilog_design2_top: singida_dc" \
    "liberty_files: ['$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib']" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "control_rule: off" \
    "clock: [clk_core, bclk0, bclk1, bclk2, bclk3]" \
    "hints: ['in/hints']" \
    "report_json: report.json" \
    "budget_wall_s: 1800" > $(3)/job.yaml
cd "$$(realpath $(3))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED)
define simulate
$(POPPY) sim -f $(1) --top $(2) --seed $(3)
endef

# $(call simulate_cells,WORDS,TOP,SEED): sources or a netlist with the kit's cell and SRAM models, without delays
define simulate_cells
$(POPPY) sim -nospecify -DFUNCTIONAL $(foreach model,$(CELL_MODELS),-v $(model)) $(SRAM_MODELS) $(1) --top $(2) --seed $(3)
endef
