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
# generated clock, and spends skew on timing unless a bound is given. It also
# takes the constraints' clock transition limit (0.2 ns) as its aim at the
# register pins, and clk_core then came out with 0.34 ns of skew. Its own aim
# without that limit, 0.08 ns, gave 0.18 ns and is given explicitly. Its skew
# bound of 0.3 ns left clk_core at 0.26 ns after routing, with capture flops
# up to 0.24 ns ahead of their launch on the longest paths, and a bound of
# 0.2 ns gives about 0.2 ns. With the slow corner alone (flow/clock_tree.tcl)
# it builds with inverters, which the flow's clock tree stage then copies next
# to their loads and whose edges the flow's sizing of clock buffers leaves
# alone (the 0.2 ns clock edge broken at 2,968 pins), so -no_inverters keeps
# the tree to buffers as with both corners. Its own options reach the flow's
# settings through CTS_TOOL_ARGS, and -keep_tree, with which the flow's clock
# tree stage keeps the standing tree, through CTS_KEEP_ARGS.
LAYPNR_CTS_ARGS := -no_gate_clones -no_inverters -max_skew 0.2 -max_slew 0.08
LAYPNR_KEEP_TREE_ARGS := -keep_tree

# laypnr estimates a clock trunk by the layers that it expects the router to
# take, and needs its own command to know those of the scan spine
# (CLOCK_TRUNK_TCL, read after the spine is built).
LAYPNR_TRUNK_TCL := set_net_routing -layers Metal4-Metal5 [get_nets clk_scan_spine_*]

# laypnr's hold repair also pads ends that meet the margin narrowly, with
# buffers at places of its own choosing, which can be a shared stem. The
# flow puts hold delay at the failing pins first (flow/hold_at_loads.tcl),
# and the tool's repair is kept to the ends that still miss the margin.
LAYPNR_HOLD_ARGS := -hold_missed_only
HOLD_TOOL_ARGS := $(LAYPNR_HOLD_ARGS)

# $(call layout,TARGETS,EXTRA_WORDS)
define layout
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
    WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=$(LAYPNR) \
    CTS_TOOL_ARGS="$(LAYPNR_CTS_ARGS)" CTS_KEEP_ARGS="$(LAYPNR_KEEP_TREE_ARGS)" CLOCK_TRUNK_TCL="$(LAYPNR_TRUNK_TCL)" \
    HOLD_TOOL_ARGS="$(HOLD_TOOL_ARGS)" $(2) $(1)
endef

# $(call orfs_setting,NAME): a variable as the layout flow sets it.
orfs_setting = $(shell $(call layout,print-$(1)) | sed -n 's/^$(1): //p')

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

# $(call write_verilog,ODB,NETLIST)
define write_verilog
printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(1)) $(abspath $(2)) > $(2).tcl
$(LAYPNR) -no_splash -exit $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
test -s $(2)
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
# $(call equivalence,FILE_LIST,NETLIST,HINTS,OUT_DIR,CLOCKS[,HELD_INPUTS[,SCAN_OUTPUTS]]): a
# netlist against the RTL, with every clock port in CLOCKS. HELD_INPUTS are held at 0. SCAN_OUTPUTS,
# which the RTL ties off, are taken off the reference and off the copy of the netlist that is
# proved. eqcheck exits 0 on a proof, 1 on a difference and 2 when it finds no answer, and
# only 0 passes. verdict.txt says which in the project's words.
EQUIVALENCE_BUDGET ?= 1800

empty :=
space := $(empty) $(empty)
comma := ,
job_list = $(subst $(space),$(comma)$(space),$(strip $(1)))
held_at_zero = $(subst @,$(space),$(call job_list,$(addsuffix :@0,$(1))))

define equivalence
rm -rf $(4) && mkdir -p $(4)/in
$(GATESYN) ref --top singida_dc --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(foreach port,$(7),--remove-port $(port)) \
    --ignore-assertions -o $(4)/in/reference.v -f $(1) > $(4)/reference.log 2>&1 || { tail -20 $(4)/reference.log; exit 1; }
$(if $(7),python3 scripts/remove_outputs.py $(2) $(4)/in/netlist.v singida_dc $(7),cp $(2) $(4)/in/netlist.v)
cp -r $(3) $(4)/in/hints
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
    "clock: [$(call job_list,$(5))]" \
    $(if $(6),"constants: {$(call held_at_zero,$(6))}") \
    "hints: ['in/hints']" \
    "report_json: report.json" \
    "budget_wall_s: $(EQUIVALENCE_BUDGET)" > $(4)/job.yaml
cd "$$(realpath $(4))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
    case $$status in \
        0) echo "EQUIVALENCE PASS" ;; \
        1) echo "EQUIVALENCE FAIL: the netlist differs from the RTL" ;; \
        2) echo "EQUIVALENCE FAIL: no answer" ;; \
        *) echo "EQUIVALENCE FAIL: the check could not run (exit $$status)" ;; \
    esac | tee verdict.txt; exit $$status
endef

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED)
define simulate
$(POPPY) sim -f $(1) --top $(2) --seed $(3)
endef

# $(call simulate_cells,WORDS,TOP,SEED[,THREADS]): sources or a netlist with the kit's cell and SRAM models,
# without delays; THREADS caps the threads of the build and of the run.
define simulate_cells
$(POPPY) sim $(if $(4),--threads $(4) --build-threads $(4) )-nospecify -DFUNCTIONAL $(foreach model,$(CELL_MODELS),-v $(model)) $(SRAM_MODELS) $(1) --top $(2) --seed $(3)
endef
