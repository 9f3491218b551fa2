DESIGN := singida_dc
BUILD := build/$(DESIGN)
FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
FUNC_SDC := constraints/singida_dc_func.sdc
SHIFT_SDC := constraints/singida_dc_shift.sdc
GRADE_TABLE := constraints/singida_dc_grades.tcl
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_COMMON := signoff/$(DESIGN).common.toml

# SPEED GRADE
# GRADE names a column of the grade table (base or fast) for every reader of
# the constraints, the timing scripts among them, and the design description
# and limits of that grade for the bench and workload runs. Left empty it is
# the base grade.
GRADE ?=
export GRADE
GRADE_SUFFIX = $(if $(filter-out base,$(GRADE)),_$(GRADE))

GRADE_STAMP := build/grade
GRADE_DESIGN = $(if $(GRADE_SUFFIX),signoff/$(DESIGN)$(GRADE_SUFFIX).design.json,design.json)

include tools/tools.mk

RTL_FILES := $(shell cat rtl/files.f)
LAYOUT_SETTINGS := flow/config.mk tools/tools.mk $(FUNC_SDC) $(GRADE_TABLE) $(GRADE_STAMP)

.PHONY: check check-bench check-cases flow-check floorplan-check coef-sweep unit-cells all synth floorplan place placed-def early early-fast picture place-report equivalence clean-layout FORCE
all: place

# INPUT STAMPS
# A stage runs again only when the content of its inputs changes. Each stamp
# holds the checksums of the inputs and is written only when they differ, so
# its time moves only then.
define stamp
@mkdir -p $(dir $@)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

# The grade that the stages are built at, in a file that every stage's stamp
# takes in, so that a change of GRADE builds them again. Releases are built
# at the base grade.
$(GRADE_STAMP): FORCE
	@mkdir -p $(dir $@)
	@echo "$(or $(GRADE),base)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "grade $(or $(GRADE),base)"; fi

SYNTH_INPUTS := rtl/files.f $(RTL_FILES) $(FUNC_SDC) $(GRADE_TABLE) $(GRADE_STAMP) tools/synth.tcl tools/tools.mk flow/config.mk
FLOORPLAN_INPUTS := $(BUILD)/synth/$(DESIGN).v $(LAYOUT_SETTINGS) \
    flow/floorplan.tcl flow/post_floorplan.tcl flow/tie_share.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/tracks.tcl \
    flow/spare_group.tcl flow/spares.tcl
PLACE_INPUTS := $(BUILD)/floorplan.odb $(LAYOUT_SETTINGS) flow/scan_stitch.tcl

$(BUILD)/synth.inputs: FORCE $(GRADE_STAMP)
	$(call stamp,$(SYNTH_INPUTS))

$(BUILD)/floorplan.inputs: FORCE $(GRADE_STAMP) | $(BUILD)/synth/$(DESIGN).v
	$(call stamp,$(FLOORPLAN_INPUTS))

$(BUILD)/place.inputs: FORCE $(GRADE_STAMP) | $(BUILD)/floorplan.odb
	$(call stamp,$(PLACE_INPUTS))

# SYNTHESIS
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth.inputs
	$(call synthesize,rtl/files.f,$(FUNC_SDC),$(BUILD)/synth)

# COEFFICIENT WIDTH STUDY
# Synthesizes the design at each COEF_W from 12 to 16, each in a folder of its
# own, and tabulates the instance counts (runs/coef_width.rst is written from it).
COEF_WIDTHS := 12 13 14 15 16
coef-sweep: $(foreach w,$(COEF_WIDTHS),build/coef_$(w)/synth/$(DESIGN).v)
	python3 scripts/coef_table.py $(foreach w,$(COEF_WIDTHS),build/coef_$(w)/synth)

build/coef_%/synth/$(DESIGN).v: $(BUILD)/synth.inputs
	$(call synthesize,rtl/files.f,$(FUNC_SDC),build/coef_$*/synth,$*)

# CELLS BY UNIT
# Synthesis with the RTL's modules kept, for the planned size by unit
# (the Size section of the plan is written from it).
unit-cells: build/units/synth/$(DESIGN).v
	python3 scripts/unit_cells.py $(DESIGN) $< $(SLOW_LIBS) > build/units/unit_cells.rst
	cat build/units/unit_cells.rst

build/units/synth/$(DESIGN).v: $(BUILD)/synth.inputs
	$(call synthesize,rtl/files.f,$(FUNC_SDC),build/units/synth,,1)

# FLOORPLAN
# Macros, pins, scan flops and the power grid; the layout steps start afresh.
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	rm -rf $(FLOW_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN) \
	    $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN) $(FLOW_WORK)/objects/ihp-sg13g2/$(DESIGN)
	$(call layout,floorplan)
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

$(BUILD)/floorplan.def: $(BUILD)/floorplan.odb
	$(call write_def,$<,$@)

# PLACEMENT
# Global placement, scan stitching, repair and detailed placement.
place: $(BUILD)/place.odb

$(BUILD)/place.odb: $(BUILD)/place.inputs
	rm -f $(FLOW_RESULTS)/3_*
	$(call layout,place,$(foreach file,1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb \
	    1_synth.sdc 2_floorplan.odb 2_floorplan.sdc,-o $(abspath $(FLOW_RESULTS)/$(file))))
	cp $(FLOW_RESULTS)/3_place.odb $@

placed-def: $(BUILD)/placed.def

$(BUILD)/placed.def: $(BUILD)/place.odb
	$(call write_def,$<,$@)

early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/check/early

early-fast: $(BUILD)/placed.def
	signoff run $(FAST_SIGNOFF_CONFIG) --early $< --out build/check/early_fast

place-report: $(BUILD)/place_timing.txt

$(BUILD)/place_timing.txt: $(BUILD)/place.odb
	$(call place_report,$<,$@)

# CLOCK TREE
# Clock trees, the scan spine, the SRAM clock pins and timing repair. Each
# stage from here on saves its database and constraints in $(BUILD) and puts
# them back into the flow's results if an earlier stage of the flow cleared
# them.
CAPTURE_SDC := constraints/singida_dc_capture.sdc
CTS_INPUTS := $(BUILD)/place.odb tools/tools.mk flow/after_place.mk flow/clock_tree.tcl flow/pre_cts.tcl flow/post_cts.tcl \
    flow/reset_tree.tcl flow/hold_at_loads.tcl $(SHIFT_SDC) $(wildcard $(CAPTURE_SDC)) $(GRADE_TABLE) $(GRADE_STAMP)
PLACE_RESULTS := 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc \
    2_floorplan.odb 2_floorplan.sdc 3_place.odb 3_place.sdc
old_results = $(foreach file,$(1),-o $(abspath $(FLOW_RESULTS)/$(file)))

# $(call restore,SAVED,RESULT)
define restore
mkdir -p $(FLOW_RESULTS)
cmp -s $(1) $(FLOW_RESULTS)/$(2) || cp $(1) $(FLOW_RESULTS)/$(2)
endef

.PHONY: cts cts-report grt grt-report route route-report final eco eco-report
cts: $(BUILD)/cts.odb

$(BUILD)/cts.inputs: FORCE $(GRADE_STAMP) | $(BUILD)/place.odb
	$(call stamp,$(CTS_INPUTS))

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(BUILD)/tree.log
	TREE_INPUT=$(abspath $(BUILD)/place.odb) TREE_OUTPUT=$(abspath $(BUILD)/tree.odb) SLOW_LIB_FILES="$(SLOW_LIBS)" \
	FUNC_SDC_FILE=$(abspath $(FUNC_SDC)) PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_TREE_ARGS="$(call orfs_setting,CLOCK_TREE_ARGS)" \
	DONT_USE_CELLS="$(call orfs_setting,DONT_USE_CELLS)" \
	CELL_PAD_IN_SITES_DETAIL_PLACEMENT=$(call orfs_setting,CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
	    $(call layout_script,flow/clock_tree.tcl,$(BUILD)/tree.log)
	grep -h 'CTS-0901' $(BUILD)/tree.log
	$(call restore,$(BUILD)/tree.odb,3_place.odb)
	test -e $(FLOW_RESULTS)/3_place.sdc || cp $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/3_place.sdc
	$(call layout,cts,$(call old_results,$(PLACE_RESULTS)))
	cp $(FLOW_RESULTS)/4_cts.sdc $(BUILD)/cts.sdc
	cp $(FLOW_RESULTS)/4_cts.odb $@

cts-report: $(BUILD)/cts_report.txt

$(BUILD)/cts_report.txt: $(BUILD)/cts.odb
	$(call stage_report,$<,estimate_parasitics -placement,$@)

# GLOBAL ROUTE
# Routes are judged here: the flow stops if global routing overflows, and the
# report gives the timing ahead of detailed routing.
GRT_INPUTS := $(BUILD)/cts.odb tools/tools.mk flow/after_place.mk flow/route.mk flow/pre_global_route.tcl \
    flow/post_global_route.tcl flow/hold_at_loads.tcl
CTS_RESULTS := $(PLACE_RESULTS) 4_1_cts.odb 4_cts.odb 4_cts.sdc

grt: $(BUILD)/grt.odb

$(BUILD)/grt.inputs: FORCE | $(BUILD)/cts.odb
	$(call stamp,$(GRT_INPUTS))

$(BUILD)/grt.odb: $(BUILD)/grt.inputs
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_RESULTS)/route.guide
	$(call restore,$(BUILD)/cts.odb,4_cts.odb)
	$(call restore,$(BUILD)/cts.sdc,4_cts.sdc)
	$(call layout,grt,$(call old_results,$(CTS_RESULTS)))
	grep -h -A9 'GRT-0096' $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN)/base/5_1_grt.log | tail -1
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(BUILD)/grt.sdc
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

grt-report: $(BUILD)/grt_report.txt

$(BUILD)/grt_report.txt: $(BUILD)/grt.odb
	$(call stage_report,$<,estimate_parasitics -global_routing,$@)

# DETAILED ROUTE
# Detailed routing on Metal2 to Metal5 over the Metal1 pins, antenna repair,
# and the filler cells.
ROUTE_INPUTS := $(BUILD)/grt.odb flow/route.mk
GRT_RESULTS := $(CTS_RESULTS) 5_1_grt.odb 5_1_grt.sdc

route: $(BUILD)/route.odb

$(BUILD)/route.inputs: FORCE | $(BUILD)/grt.odb
	$(call stamp,$(ROUTE_INPUTS))

$(BUILD)/route.odb: $(BUILD)/route.inputs
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(call restore,$(BUILD)/grt.odb,5_1_grt.odb)
	$(call restore,$(BUILD)/grt.sdc,5_1_grt.sdc)
	$(call layout,route,$(call old_results,$(GRT_RESULTS)))
	cp $(FLOW_RESULTS)/5_route.sdc $(BUILD)/route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

route-report: $(BUILD)/route_report.txt

$(BUILD)/route_report.txt: $(BUILD)/route.odb
	$(call stage_report,$<,define_process_corner -ext_model_index 0 X; extract_parasitics -ext_model_file $(PLATFORM_DIR)/rcx_patterns.rules; write_spef $(abspath $@).spef; read_spef $(abspath $@).spef,$@)

# FINAL
# The flow's final report, DEF and GDS merge. The DEF and GDS go where the
# sign-off reads them, and a picture of the routed layout is drawn.
FINAL_INPUTS := $(BUILD)/route.odb flow/route.mk
ROUTE_RESULTS := $(GRT_RESULTS) 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc
FINAL_DIR := $(BUILD)/final

final: $(FINAL_DIR)/$(DESIGN).gds $(BUILD)/routed.png

$(BUILD)/final.inputs: FORCE | $(BUILD)/route.odb
	$(call stamp,$(FINAL_INPUTS))

$(FINAL_DIR)/$(DESIGN).gds: $(BUILD)/final.inputs
	rm -f $(FLOW_RESULTS)/6_*
	$(call restore,$(BUILD)/route.odb,5_route.odb)
	$(call restore,$(BUILD)/route.sdc,5_route.sdc)
	$(call layout,finish,$(call old_results,$(ROUTE_RESULTS)))
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	cp $(FLOW_RESULTS)/6_final.gds $@

$(FINAL_DIR)/$(DESIGN).def: $(FINAL_DIR)/$(DESIGN).gds

$(BUILD)/routed.png: $(FINAL_DIR)/$(DESIGN).def
	$(call draw_layout,$<,$@)

# $(call draw_layout,DEF,PNG[,UM_PER_PIXEL]): the layout without its supply
# wires, so that the cells and signal wires show.
define draw_layout
printf '%s\n' \
    'read_lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef' \
    'read_lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef' \
    'read_lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef' \
    'read_def $(abspath $(1))' \
    'foreach net [[ord::get_db_block] getNets] {' \
    '    if {[$$net getSigType] in {POWER GROUND}} {' \
    '        foreach wire [$$net getSWires] { odb::dbSWire_destroy $$wire }' \
    '    }' \
    '}' \
    'save_image -resolution $(or $(3),1.0) $(abspath $(2))' > $(2).tcl
QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(2).tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
test -s $(2)
endef

# ECO
# Repair of the last misses on the routed layout, on extracted wires. The
# result takes the flow's final steps as a variant of its own, and its DEF and
# GDS replace those that the sign-off reads.
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/eco
stage_setting = $(shell sed -n 's/^export $(1) *[?:]*= *//p' $(2))

ECO_INPUTS := $(BUILD)/final.odb flow/eco.tcl flow/hold_at_loads.tcl tools/tools.mk flow/after_place.mk flow/route.mk \
    $(FUNC_SDC) $(SHIFT_SDC) $(wildcard $(CAPTURE_SDC)) $(GRADE_TABLE) $(GRADE_STAMP)

eco: $(BUILD)/eco.odb

$(BUILD)/eco.inputs: FORCE $(GRADE_STAMP) | $(FINAL_DIR)/$(DESIGN).gds
	$(call stamp,$(ECO_INPUTS))

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	rm -f $(BUILD)/eco.log
	ECO_INPUT=$(abspath $(BUILD)/final.odb) ECO_OUTPUT=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
	FAST_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" \
	FUNC_SDC_FILE=$(abspath $(FUNC_SDC)) SHIFT_SDC_FILE=$(abspath $(SHIFT_SDC)) CAPTURE_SDC_FILE=$(abspath $(CAPTURE_SDC)) \
	HOLD_SLACK_MARGIN=$(call stage_setting,HOLD_SLACK_MARGIN,flow/after_place.mk) \
	FILL_CELLS="$(call stage_setting,FILL_CELLS,flow/route.mk)" NUM_CORES=$(call flow_setting,NUM_CORES) \
	HOLD_TOOL_ARGS="$(HOLD_TOOL_ARGS)" $(call layout_script,flow/eco.tcl,$(BUILD)/eco.log)
	grep -h 'worst slack' $(BUILD)/eco.log
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS) $(FINAL_DIR)
	cp $@ $(ECO_RESULTS)/6_1_fill.odb
	cp $(BUILD)/eco.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call layout,do-6_report do-gds,FLOW_VARIANT=eco)
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	cp $(ECO_RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN).gds
	$(call draw_layout,$(FINAL_DIR)/$(DESIGN).def,$(BUILD)/routed.png)

eco-report: $(BUILD)/eco_report.txt

$(BUILD)/eco_report.txt: $(BUILD)/eco.odb
	$(call stage_report,$<,define_process_corner -ext_model_index 0 X; extract_parasitics -ext_model_file $(PLATFORM_DIR)/rcx_patterns.rules; write_spef $(abspath $@).spef; read_spef $(abspath $@).spef,$@)

# STAGE REPORTS
# $(call stage_report,ODB,PARASITICS,REPORT): timing, clock arrivals and size of a
# layout stage, once in each mode, with the parasitics command given.
define stage_report
rm -f $(3)
$(foreach mode,func:$(FUNC_SDC) shift:$(SHIFT_SDC) $(if $(wildcard $(CAPTURE_SDC)),capture:$(CAPTURE_SDC)),
printf '%s\n' \
    'define_corners slow fast' \
    'read_liberty -corner slow $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib' \
    'read_liberty -corner slow $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib' \
    'read_liberty -corner fast $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib' \
    'read_liberty -corner fast $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib' \
    'read_db $(abspath $(1))' \
    'set ::clock_tree_built 1' \
    'source $(abspath $(word 2,$(subst :, ,$(mode))))' \
    'source $(PLATFORM_DIR)/setRC.tcl' \
    '$(2)' \
    'puts "MODE $(word 1,$(subst :, ,$(mode)))"' \
    'source $(abspath flow/stage_report.tcl)' > $(3).$(word 1,$(subst :, ,$(mode))).tcl
$(call layout_script,$(3).$(word 1,$(subst :, ,$(mode))).tcl,$(3))
)
grep -h -A1 '^MODE\|^tns max\|^wns max\|^worst slack\|^Limit violations\|^Instances\|^Design area' $(3) | grep -v '^--'
endef

# VIEWS
# The hand-off views of the block, from the layout after the ECO. Each timing
# view is written in a session that holds only its corner, from the
# functional SDC without its driving cells. SPEF is sign-off's own extraction
# at each corner, from the parasitics folder under a sign-off run's --out.
# The pin order lists each edge from left to right or from bottom to top. The
# SDC of each mode is written out on the layout once for each corner, so that
# it reads without the sign-off installation and names that corner's
# reference registers.
.PHONY: views views-inputs views-workload views-cases

VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= build/views_work
VIEWS_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
VIEWS_SDC = $(VIEWS_WORK)/$(DESIGN)_func_views.sdc
VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift $(if $(wildcard $(CAPTURE_SDC)),capture)

corner_libs = $(if $(filter fast,$(1)),$(FAST_LIBS),$(SLOW_LIBS))
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(if $(filter shift,$(1)),$(SHIFT_SDC),$(CAPTURE_SDC)))

# INPUTS
# The layout is judged by content, as the stages judge theirs: every stage's
# stamp must still hold the checksums of its inputs, the DEF must be the one
# written from the ECO database, and the sign-off run whose parasitics are
# taken must have read this DEF and GDS. File dates count for nothing.
VIEWS_STAMPS ?= $(foreach stage,synth floorplan place cts grt route final eco,$(BUILD)/$(stage).inputs)
VIEWS_DEF ?= $(FINAL_DIR)/$(DESIGN).def
VIEWS_INPUTS = $(VIEWS_WORK)/inputs

views-inputs:
	@mkdir -p $(VIEWS_INPUTS)
	@test -s $(BUILD)/eco.odb || { echo "views: no $(BUILD)/eco.odb"; exit 1; }
	@for stamp in $(VIEWS_STAMPS); do \
	    changed=$$(sha256sum --check --quiet $$stamp 2>&1) \
	        || { echo "views: the layout is stale, $$stamp no longer holds its inputs:"; echo "$$changed" | head -5; exit 1; }; \
	done
	@$(call write_def,$(BUILD)/eco.odb,$(VIEWS_INPUTS)/eco.def)
	@sed -n '/^DIEAREA/,$$p' $(VIEWS_INPUTS)/eco.def > $(VIEWS_INPUTS)/eco.body
	@sed -n '/^DIEAREA/,$$p' $(VIEWS_DEF) > $(VIEWS_INPUTS)/final.body
	@cmp -s $(VIEWS_INPUTS)/eco.body $(VIEWS_INPUTS)/final.body \
	    || { echo "views: $(VIEWS_DEF) is not the layout of $(BUILD)/eco.odb"; \
	         diff $(VIEWS_INPUTS)/eco.body $(VIEWS_INPUTS)/final.body | head -4; exit 1; }
	@for corner in $(VIEWS_CORNERS); do \
	    test $$(ls $(VIEWS_SPEF_DIR)/$${corner}_*.spef 2>/dev/null | wc -l) -eq 1 \
	        || { echo "views: $(VIEWS_SPEF_DIR) holds no single $$corner SPEF"; exit 1; }; \
	done
	@python3 scripts/run_inputs.py $(VIEWS_SPEF_DIR)/../report.json $(VIEWS_DEF)=$(FINAL_DIR)/$(DESIGN).def \
	    $(FINAL_DIR)/$(DESIGN).gds
	@echo "views: the layout, the ECO database and the parasitics belong together"

# $(call timing_view,CORNER,LIBS)
define timing_view
VIEWS_LIBS="$(2)" VIEWS_ODB=$(abspath $(BUILD)/eco.odb) VIEWS_SPEF=$$(ls $(abspath $(VIEWS_SPEF_DIR))/$(1)_*.spef) \
VIEWS_SDC=$(abspath $(VIEWS_SDC)) VIEWS_LIBRARY=$(DESIGN)_$(1) VIEWS_LIB=$(abspath $(VIEWS_DIR)/$(DESIGN)_$(1).lib) \
    $(call layout_script,flow/views_timing.tcl,$(VIEWS_WORK)/timing_$(1).log)
endef

# $(call views_sdc,MODE,SDC,CORNER): the mode's SDC written out on the final
# layout in a session that holds only CORNER, with the sign-off procedure's
# reference pins as plain names. Sign-off times each corner in a session of
# its own, where the procedure picks the register nearest that corner's mean
# arrival, so each corner gets its own file. This runs in openroad on the DEF
# because the procedure picks the pin by the timer it runs in, and openroad's
# pick is that of sign-off.
define views_sdc
VIEWS_LEFS="$(LEFS)" VIEWS_LIBS="$(call corner_libs,$(3))" VIEWS_DEF=$(FINAL_DIR)/$(DESIGN).def VIEWS_CORNER=$(3) \
VIEWS_SPEF=$$(ls $(VIEWS_SPEF_DIR)/$(3)_*.spef) VIEWS_MODE_SDC=$(2) VIEWS_OUT_SDC=$(VIEWS_DIR)/$(DESIGN)_$(1)_$(3).sdc \
    openroad -no_splash -exit flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$(1)_$(3).log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$(1)_$(3).log; exit 1; }
endef

# $(call check_views_sdc,ORIGINAL,WRITTEN,LOG[,CORNER]): the written SDC read
# alone into a fresh session of CORNER (slow if not given) must give the
# slacks of the original, path group by path group.
check_sdc_env = CHECK_LEFS="$(LEFS)" CHECK_LIBS="$(call corner_libs,$(1))" CHECK_DEF=$(FINAL_DIR)/$(DESIGN).def \
    CHECK_SPEF=$$(ls $(VIEWS_SPEF_DIR)/$(1)_*.spef)

define check_views_sdc
$(call check_sdc_env,$(or $(4),slow)) CHECK_ORIGINAL=1 CHECK_SDC=$(1) CHECK_SLACKS=$(3:.log=.slacks) \
    openroad -no_splash -exit scripts/check_views_sdc.tcl > $(3) 2>&1 \
&& $(call check_sdc_env,$(or $(4),slow)) CHECK_SDC=$(2) CHECK_SLACKS=$(3:.log=.slacks) \
    openroad -no_splash -exit scripts/check_views_sdc.tcl >> $(3) 2>&1; status=$$?; \
    grep -h 'DIFFERS\|VIEWS SDC\|ERROR\|^Error' $(3); exit $$status
endef

# Every mode at every corner, each written SDC checked at its own corner.
define views_sdcs
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),
$(call views_sdc,$(mode),$(call mode_sdc,$(mode)),$(corner))
$(call check_views_sdc,$(call mode_sdc,$(mode)),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc,$(VIEWS_WORK)/check_sdc_$(mode)_$(corner).log,$(corner))))
endef

# $(call read_views,DIR,LOG): the netlist with both SPEF files, and both
# timing views, read back in openroad.
define read_views
LEFS="$(LEFS)" NETLIST=$(1)/$(DESIGN).v SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
SLOW_SPEF=$(1)/$(DESIGN)_slow.spef FAST_SPEF=$(1)/$(DESIGN)_fast.spef \
SLOW_VIEW=$(1)/$(DESIGN)_slow.lib FAST_VIEW=$(1)/$(DESIGN)_fast.lib \
    openroad -no_splash -exit scripts/read_views.tcl > $(2) 2>&1; status=$$?; \
    grep -h 'netlist:\|unannotated\|pins and buses\|READ VIEWS\|ERROR\|^Error' $(2); exit $$status
endef

views:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@$(MAKE) --no-print-directory views-inputs
	sed '/^[[:space:]]*set_driving_cell/d' $(FUNC_SDC) > $(VIEWS_SDC)
	! grep -n set_driving_cell $(VIEWS_SDC)
	VIEWS_LIBS="$(SLOW_LIBS)" VIEWS_ODB=$(abspath $(BUILD)/eco.odb) VIEWS_LEF=$(abspath $(VIEWS_DIR)/$(DESIGN).lef) \
	VIEWS_VERILOG=$(abspath $(VIEWS_DIR)/$(DESIGN).v) $(call layout_script,flow/views_abstract.tcl,$(VIEWS_WORK)/abstract.log)
	$(call timing_view,slow,$(SLOW_LIBS))
	$(call timing_view,fast,$(FAST_LIBS))
	awk '/^  PIN / && $$2 != "VDD" && $$2 != "VSS" { print $$2 }' $(VIEWS_DIR)/$(DESIGN).lef | sort > $(VIEWS_WORK)/lef_pins.txt
	python3 scripts/compare_views.py $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib $(DESIGN) \
	    $(VIEWS_WORK)/lef_pins.txt
	python3 scripts/pin_order.py $(FINAL_DIR)/$(DESIGN).def $(VIEWS_DIR)/$(DESIGN)_pin_order.cfg
	grep -v '^#' $(VIEWS_DIR)/$(DESIGN)_pin_order.cfg | sort | diff $(VIEWS_WORK)/lef_pins.txt -
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_SPEF_DIR)/$${corner}_*.spef $(VIEWS_DIR)/$(DESIGN)_$$corner.spef; done
	$(call read_views,$(VIEWS_DIR),$(VIEWS_WORK)/read_views.log)
	$(views_sdcs)
	cp $(FINAL_DIR)/$(DESIGN).gds $(VIEWS_DIR)/
	$(MAKE) --no-print-directory -o $(FINAL_DIR)/$(DESIGN).def gray-report SCRIPTS_OUT=$(VIEWS_WORK)/gray \
	    SCRIPT_DEF=$(FINAL_DIR)/$(DESIGN).def SCRIPT_SPEF_DIR=$(VIEWS_SPEF_DIR)
	cp $(VIEWS_WORK)/gray/gray_report.txt $(VIEWS_DIR)/
	$(MAKE) --no-print-directory views-workload
	ls -l $(VIEWS_DIR)

# FAST GRADE VIEWS
# The SDC of each mode and corner written again with the fast column of the
# grade table, into a folder of the views, and each checked as the base
# grade's are, and the workload report of the hand-off netlist against the
# fast limits. The other views serve both grades. The DEF is taken as it
# stands, so that GRADE never reaches the stage stamps.
.PHONY: views-fast views-sdcs
VIEWS_FAST_DIR ?= $(VIEWS_DIR)/fast

ifneq ($(filter views-fast,$(MAKECMDGOALS)),)
ifneq ($(GRADE_SUFFIX),)
$(error views-fast: the layout is built at the base grade, run it without GRADE)
endif
endif

views-fast:
	rm -rf $(VIEWS_FAST_DIR) build/views_work_fast
	mkdir -p $(VIEWS_FAST_DIR) build/views_work_fast
	@$(MAKE) --no-print-directory views-inputs
	$(MAKE) --no-print-directory -o $(FINAL_DIR)/$(DESIGN).def views-sdcs GRADE=fast VIEWS_DIR=$(VIEWS_FAST_DIR) \
	    VIEWS_WORK=build/views_work_fast
	VIEWS_LIBS="$(SLOW_LIBS)" VIEWS_ODB=$(abspath $(BUILD)/eco.odb) VIEWS_LEF=$(abspath build/views_work_fast/$(DESIGN).lef) \
	VIEWS_VERILOG=$(abspath build/views_work_fast/$(DESIGN).v) $(call layout_script,flow/views_abstract.tcl,build/views_work_fast/abstract.log)
	$(MAKE) --no-print-directory views-workload GRADE=fast VIEWS_DIR=$(VIEWS_FAST_DIR) VIEWS_WORK=build/views_work_fast \
	    WORKLOAD_NETLIST=build/views_work_fast/$(DESIGN).v
	ls -l $(VIEWS_FAST_DIR)

views-sdcs:
	$(views_sdcs)

# WORKLOAD
# The bench's workload run on the hand-off netlist, with the kit's cell
# models and the bench's own SRAM model, which records each access for the
# bench. Its figures and switches go into a report against the limits of the
# specification.
WORKLOAD_NETLIST ?= $(VIEWS_DIR)/$(DESIGN).v
WORKLOAD_LIMITS := signoff/$(DESIGN)$(GRADE_SUFFIX).limits.toml
WORKLOAD_DESIGN ?= $(GRADE_DESIGN)

views-workload: SRAM_MODELS := tb/sram_2p_256x32_model.sv
views-workload:
	@mkdir -p $(VIEWS_WORK)
	python3 scripts/workload_report.py arguments $(WORKLOAD_DESIGN) $(WORKLOAD_NETLIST) $(VIEWS_WORK)/workload.f
	$(call simulate_cells,-f $(VIEWS_WORK)/workload.f,$(DESIGN)_tb,1) > $(VIEWS_WORK)/workload.log 2>&1; \
	    echo $$? > $(VIEWS_WORK)/workload.status
	python3 scripts/workload_report.py report $(VIEWS_WORK)/workload.log $(WORKLOAD_LIMITS) $(WORKLOAD_NETLIST) \
	    $(VIEWS_DIR)/$(DESIGN)_workload.rst
	@test $$(cat $(VIEWS_WORK)/workload.status) -eq 0 || { echo "views: the workload run exited $$(cat $(VIEWS_WORK)/workload.status)"; exit 1; }

# Each check of the views must fail on its bad input, for the reason given,
# and the input checks must pass good inputs whatever their dates. The cases
# take the built views, so that they run after make views.
VIEWS_CASES := $(VIEWS_WORK)/cases
ZERO_SUM := $(subst $() ,,$(foreach n,1 2 3 4 5 6 7 8,00000000))

views-cases:
	rm -rf $(VIEWS_CASES) && mkdir -p $(VIEWS_CASES)/old_spef $(VIEWS_CASES)/other_def/parasitics \
	    $(VIEWS_CASES)/renamed_net $(VIEWS_CASES)/cut_view
	cp $(VIEWS_SPEF_DIR)/*.spef $(VIEWS_CASES)/old_spef/
	cp $(VIEWS_SPEF_DIR)/../report.json $(VIEWS_CASES)/
	touch -d 2000-01-01 $(VIEWS_CASES)/old_spef/*.spef $(VIEWS_CASES)/report.json
	$(MAKE) --no-print-directory views-inputs VIEWS_SPEF_DIR=$(VIEWS_CASES)/old_spef VIEWS_WORK=$(VIEWS_CASES)/work \
	    > $(VIEWS_CASES)/old_spef.log 2>&1
	grep -q 'belong together' $(VIEWS_CASES)/old_spef.log
	ln -s $(abspath $(VIEWS_SPEF_DIR))/*.spef $(VIEWS_CASES)/other_def/parasitics/
	sed 's/"\($(subst /,\/,$(FINAL_DIR))\/$(DESIGN).def": "\)[0-9a-f]*/"\1$(ZERO_SUM)/' $(VIEWS_SPEF_DIR)/../report.json \
	    > $(VIEWS_CASES)/other_def/report.json
	! $(MAKE) --no-print-directory views-inputs VIEWS_SPEF_DIR=$(VIEWS_CASES)/other_def/parasitics \
	    VIEWS_WORK=$(VIEWS_CASES)/work > $(VIEWS_CASES)/other_def.log 2>&1
	grep -q '$(DESIGN).def is not the file that the sign-off run .* read' $(VIEWS_CASES)/other_def.log
	sed '1s/^[0-9a-f]*/$(ZERO_SUM)/' $(BUILD)/eco.inputs > $(VIEWS_CASES)/eco.inputs
	! $(MAKE) --no-print-directory views-inputs VIEWS_STAMPS=$(VIEWS_CASES)/eco.inputs VIEWS_WORK=$(VIEWS_CASES)/work \
	    > $(VIEWS_CASES)/changed_input.log 2>&1
	grep -q 'the layout is stale, .*eco.inputs no longer holds its inputs' $(VIEWS_CASES)/changed_input.log
	grep -q "^$$(head -1 $(BUILD)/eco.inputs | cut -d' ' -f3-): FAILED" $(VIEWS_CASES)/changed_input.log
	sed '/^COMPONENTS/,/^END COMPONENTS/ { 0,/PLACED ( [0-9]* /s//PLACED ( 0 / }' $(FINAL_DIR)/$(DESIGN).def \
	    > $(VIEWS_CASES)/moved_cell.def
	! $(MAKE) --no-print-directory views-inputs VIEWS_DEF=$(VIEWS_CASES)/moved_cell.def VIEWS_WORK=$(VIEWS_CASES)/work \
	    > $(VIEWS_CASES)/moved_cell.log 2>&1
	grep -q 'moved_cell.def is not the layout of $(BUILD)/eco.odb' $(VIEWS_CASES)/moved_cell.log
	sed '0,/^set_driving_cell/s//set clock_ports $$clock_ports; set_driving_cell/' $(FUNC_SDC) > $(VIEWS_CASES)/driver_kept.sdc
	! $(MAKE) --no-print-directory views VIEWS_SPEF_DIR=$(VIEWS_SPEF_DIR) FUNC_SDC=$(VIEWS_CASES)/driver_kept.sdc \
	    VIEWS_DIR=$(VIEWS_CASES)/views VIEWS_WORK=$(VIEWS_CASES)/work > $(VIEWS_CASES)/driver_kept.log 2>&1
	grep -q '^[0-9]*:set clock_ports .*; set_driving_cell' $(VIEWS_CASES)/driver_kept.log
	! python3 scripts/compare_views.py $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_slow.lib $(DESIGN) \
	    $(VIEWS_WORK)/lef_pins.txt > $(VIEWS_CASES)/slow_as_fast.log
	grep -q '^VIEWS COMPARE FAIL' $(VIEWS_CASES)/slow_as_fast.log
	sed '/^s_axi_rdata\[0\]$$/d' $(VIEWS_WORK)/lef_pins.txt > $(VIEWS_CASES)/missing_pin.txt
	! python3 scripts/compare_views.py $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib $(DESIGN) \
	    $(VIEWS_CASES)/missing_pin.txt > $(VIEWS_CASES)/missing_pin.log
	grep -q "^FAIL slow view pins differ .*'s_axi_rdata\[0\]'" $(VIEWS_CASES)/missing_pin.log
	ln -s $(abspath $(VIEWS_DIR))/* $(VIEWS_CASES)/renamed_net/
	rm $(VIEWS_CASES)/renamed_net/$(DESIGN)_slow.spef
	sed '0,/^\(\*[0-9]*\) b0_i\[0\]$$/s//\1 b0_i_renamed/' $(VIEWS_DIR)/$(DESIGN)_slow.spef > $(VIEWS_CASES)/renamed_net/$(DESIGN)_slow.spef
	! ( $(call read_views,$(VIEWS_CASES)/renamed_net,$(VIEWS_CASES)/renamed_net.log) )
	grep -q 'net b0_i_renamed not found' $(VIEWS_CASES)/renamed_net.log
	ln -s $(abspath $(VIEWS_DIR))/* $(VIEWS_CASES)/cut_view/
	rm $(VIEWS_CASES)/cut_view/$(DESIGN)_fast.lib
	head -c 400000 $(VIEWS_DIR)/$(DESIGN)_fast.lib > $(VIEWS_CASES)/cut_view/$(DESIGN)_fast.lib
	! ( $(call read_views,$(VIEWS_CASES)/cut_view,$(VIEWS_CASES)/cut_view.log) )
	grep -q 'ERROR.*cut_view/$(DESIGN)_fast.lib' $(VIEWS_CASES)/cut_view.log
	awk '/^DIEAREA/; /^PINS/,/^END PINS/' $(FINAL_DIR)/$(DESIGN).def \
	    | sed '/- b0_i\[0\] /,/FIXED/ s/FIXED ( [0-9]* [0-9]* )/FIXED ( 500000 500000 )/' > $(VIEWS_CASES)/pin_off_edge.def
	! python3 scripts/pin_order.py $(VIEWS_CASES)/pin_off_edge.def $(VIEWS_CASES)/pin_off_edge.cfg > $(VIEWS_CASES)/pin_off_edge.log 2>&1
	grep -q 'b0_i\[0\] .* touches 0 edges' $(VIEWS_CASES)/pin_off_edge.log
	! ( $(call check_views_sdc,$(FUNC_SDC),$(FUNC_SDC),$(VIEWS_CASES)/unwritten_sdc.log) )
	grep -q 'singida_dc_func.sdc:[0-9]* is not self-contained: source constraints/singida_dc_grades.tcl' $(VIEWS_CASES)/unwritten_sdc.log
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_DIR)/$(DESIGN)_func_fast.sdc > $(VIEWS_CASES)/no_reference.sdc
	! ( $(call check_views_sdc,$(FUNC_SDC),$(VIEWS_CASES)/no_reference.sdc,$(VIEWS_CASES)/no_reference.log,fast) )
	grep -q '^VIEWS SDC FAIL no_reference.sdc: [0-9]* slacks differ' $(VIEWS_CASES)/no_reference.log
	sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_missing\/CLK}]/' \
	    $(VIEWS_DIR)/$(DESIGN)_func_slow.sdc > $(VIEWS_CASES)/missing_reference.sdc
	! ( $(call check_views_sdc,$(FUNC_SDC),$(VIEWS_CASES)/missing_reference.sdc,$(VIEWS_CASES)/missing_reference.log) )
	grep -q "pin 'u_missing/CLK' not found" $(VIEWS_CASES)/missing_reference.log
	grep -q '^Error: .*missing_reference.sdc, [0-9]* ' $(VIEWS_CASES)/missing_reference.log
	sed '$$a set_load 0.010 [get_ports no_such_port]' $(VIEWS_DIR)/$(DESIGN)_capture_slow.sdc > $(VIEWS_CASES)/unknown_port.sdc
	! ( $(call check_views_sdc,$(CAPTURE_SDC),$(VIEWS_CASES)/unknown_port.sdc,$(VIEWS_CASES)/unknown_port.log) )
	grep -q "^Error: .*unknown_port.sdc: \[WARNING .*port 'no_such_port' not found" $(VIEWS_CASES)/unknown_port.log
	sed '/^FIGURE latency_cycles /d' $(VIEWS_WORK)/workload.log > $(VIEWS_CASES)/no_latency.log
	! python3 scripts/workload_report.py report $(VIEWS_CASES)/no_latency.log $(WORKLOAD_LIMITS) $(WORKLOAD_NETLIST) \
	    $(VIEWS_CASES)/no_latency.rst > $(VIEWS_CASES)/no_latency.out
	grep -q '^WORKLOAD REPORT FAIL: .*no FIGURE line for latency_cycles' $(VIEWS_CASES)/no_latency.out
	sed '0,/^SWITCH 3 \(.*\) shift/s//SWITCH 3 \1 shift by/' $(VIEWS_WORK)/workload.log > $(VIEWS_CASES)/cut_switch.log
	! python3 scripts/workload_report.py report $(VIEWS_CASES)/cut_switch.log $(WORKLOAD_LIMITS) $(WORKLOAD_NETLIST) \
	    $(VIEWS_CASES)/cut_switch.rst > $(VIEWS_CASES)/cut_switch.out
	grep -q '^WORKLOAD REPORT FAIL: .*unparsed switch line .SWITCH 3 ' $(VIEWS_CASES)/cut_switch.out
	sed 's/^FIGURE cycles_per_symbol .*/FIGURE cycles_per_symbol 8.125/' $(VIEWS_WORK)/workload.log > $(VIEWS_CASES)/slow_output.log
	! python3 scripts/workload_report.py report $(VIEWS_CASES)/slow_output.log $(WORKLOAD_LIMITS) $(WORKLOAD_NETLIST) \
	    $(VIEWS_CASES)/slow_output.rst > $(VIEWS_CASES)/slow_output.out
	grep -q '^WORKLOAD REPORT FAIL: cycles_per_symbol 8.125 against max 8' $(VIEWS_CASES)/slow_output.out
	grep -q '^cycles_per_symbol .* MISSED' $(VIEWS_CASES)/slow_output.rst
	@echo "views cases: every check failed on its bad input, and the input checks passed old dates"

# EXCEPTIONS
# The table of what each timing exception covers, in runs/, from a sign-off
# run's report and the audits beside it. The cases give it a report without
# the figure and an audit with a damaged line. The run is named by its path
# inside the project, so a run kept elsewhere is linked under build/ first.
# A run folder does not record its commit, so the table must be given it
# (EXCEPTIONS_COMMIT), and the cases take HEAD unless told.
EXCEPTIONS_RUN ?= $(SIGNOFF_OUT)
EXCEPTIONS_COMMIT ?=
EXCEPTIONS_CASES := build/exceptions_cases

.PHONY: exceptions-table exceptions-cases
exceptions-table:
	@test -n "$(EXCEPTIONS_COMMIT)" || { echo "exceptions-table: EXCEPTIONS_COMMIT must name the commit of the run"; exit 1; }
	python3 scripts/exception_table.py $(EXCEPTIONS_RUN)/report.json runs/exceptions.rst $(EXCEPTIONS_COMMIT) \
	    "make exceptions-table"

exceptions-cases:
	rm -rf $(EXCEPTIONS_CASES) && mkdir -p $(EXCEPTIONS_CASES)/no_figure $(EXCEPTIONS_CASES)/bad_audit
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["exceptions"]["figures"]["excepted_endpoints"]; \
	    json.dump(report, open(sys.argv[2], "w"))' $(EXCEPTIONS_RUN)/report.json $(EXCEPTIONS_CASES)/no_figure/report.json
	ln -s $(abspath $(EXCEPTIONS_RUN))/timing $(EXCEPTIONS_CASES)/no_figure/
	! python3 scripts/exception_table.py $(EXCEPTIONS_CASES)/no_figure/report.json $(EXCEPTIONS_CASES)/no_figure.rst \
	    $(or $(EXCEPTIONS_COMMIT),HEAD) > $(EXCEPTIONS_CASES)/no_figure.log
	grep -q '^EXCEPTION TABLE FAIL: report.json has no checks/exceptions/figures/excepted_endpoints' $(EXCEPTIONS_CASES)/no_figure.log
	cp $(EXCEPTIONS_RUN)/report.json $(EXCEPTIONS_CASES)/bad_audit/
	cd $(EXCEPTIONS_RUN) && cp --parents timing/*/*/audit.tsv $(abspath $(EXCEPTIONS_CASES))/bad_audit/
	audit=$$(ls $(EXCEPTIONS_CASES)/bad_audit/timing/func/*/audit.tsv) && \
	    sed -i '0,/^covers\t\([^\t]*\)\t\([^\t]*\)\t[0-9]*$$/s//covers\t\1\t\2\tmany/' $$audit
	! python3 scripts/exception_table.py $(EXCEPTIONS_CASES)/bad_audit/report.json $(EXCEPTIONS_CASES)/bad_audit.rst \
	    $(or $(EXCEPTIONS_COMMIT),HEAD) > $(EXCEPTIONS_CASES)/bad_audit.log
	grep -q '^EXCEPTION TABLE FAIL: .*audit.tsv:[0-9]*: unparsed covers line' $(EXCEPTIONS_CASES)/bad_audit.log
	@echo "exception cases: the table failed on each damaged input"

# The README's picture, committed: the routed layout at 3 um a pixel in 64
# colors.
# The placed layout goes into runs/ the same way.
readme-picture: $(FINAL_DIR)/$(DESIGN).def $(BUILD)/placed.png
	$(call draw_layout,$<,$(BUILD)/layout_small.png,3.0)
	convert $(BUILD)/layout_small.png -colors 64 doc/layout.png
	convert $(BUILD)/placed.png -resize 748x -colors 64 runs/placed.png

# PICTURE
# The supply wires are dropped from the session before the image is taken, so
# that the cells show. Files are left as they are.
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/placed.def
	printf '%s\n' \
	    'read_lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef' \
	    'read_lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef' \
	    'read_lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef' \
	    'read_def $(abspath $<)' \
	    'foreach net [[ord::get_db_block] getNets] {' \
	    '    if {[$$net getSigType] in {POWER GROUND}} {' \
	    '        foreach wire [$$net getSWires] { odb::dbSWire_destroy $$wire }' \
	    '    }' \
	    '}' \
	    'save_image -resolution 1.0 $(abspath $@)' > $@.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $@.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	test -s $@

# SIGN-OFF
# Every stage to the GDS, the full sign-off run in both modes at every
# corner, then the project's own scripts and the hand-off views on the same
# layout and the parasitics that sign-off extracted. The exit status is that
# of the sign-off run, or of the first own script that fails.
SIGNOFF_OUT := build/signoff/$(DESIGN)

.PHONY: signoff own-scripts readme-picture
signoff: eco
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT); echo $$? > build/signoff.status
	$(MAKE) --no-print-directory own-scripts
	$(MAKE) --no-print-directory views VIEWS_SPEF_DIR=$(SIGNOFF_OUT)/parasitics
	exit $$(cat build/signoff.status)

own-scripts: $(BUILD)/floorplan.def
	$(MAKE) --no-print-directory -k skew-report gray-report gate-enables capture-hold launch-capture scan-flush four-state \
	    counter-saturation SCRIPT_DEF=$(FINAL_DIR)/$(DESIGN).def SCRIPT_SPEF_DIR=$(SIGNOFF_OUT)/parasitics
	STAGE=floorplan DEF=$(abspath $(BUILD)/floorplan.def) LEFS="$(LEFS)" FLOW_CONFIG=flow/config.mk \
	    openroad -no_splash -exit scripts/check_floorplan.tcl
	STAGE=placed DEF=$(abspath $(FINAL_DIR)/$(DESIGN).def) LEFS="$(LEFS)" FLOW_CONFIG=flow/config.mk \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# FAST GRADE SIGN-OFF
# The layout judged in full under the fast grade's configuration, the own
# timing scripts with the fast column of the grade table on its parasitics,
# and the fast grade's SDC views.
# The layout is built at the base grade, so run this without GRADE. The
# scripts take the DEF as it stands (-o), so that their GRADE never reaches
# the stage stamps.
FAST_SIGNOFF_CONFIG := signoff/$(DESIGN)_fast.toml
FAST_SIGNOFF_OUT := build/signoff/$(DESIGN)_fast_signoff
FAST_SCRIPTS_OUT := build/scripts_fast

ifneq ($(filter signoff-fast,$(MAKECMDGOALS)),)
ifneq ($(GRADE_SUFFIX),)
$(error signoff-fast: the layout is built at the base grade, run it without GRADE)
endif
endif

.PHONY: signoff-fast
signoff-fast: eco
	signoff run $(FAST_SIGNOFF_CONFIG) --out $(FAST_SIGNOFF_OUT); echo $$? > build/signoff_fast.status
	$(MAKE) --no-print-directory -k -o $(FINAL_DIR)/$(DESIGN).def skew-report gray-report gate-enables capture-hold \
	    GRADE=fast SCRIPTS_OUT=$(FAST_SCRIPTS_OUT) SCRIPT_DEF=$(FINAL_DIR)/$(DESIGN).def SCRIPT_SPEF_DIR=$(FAST_SIGNOFF_OUT)/parasitics
	$(MAKE) --no-print-directory views-fast VIEWS_SPEF_DIR=$(FAST_SIGNOFF_OUT)/parasitics
	exit $$(cat build/signoff_fast.status)

# FAST GRADE TRIAL
# Sign-off's timing checks of the layout under the fast grade's limits, every
# mode at every corner, in a folder of its own, and the tables of runs/ made
# from that run: WNS and TNS by mode and corner, and setup by path class with
# the shortest core period at which each class would still meet. The trial
# measures the layout against the next grade and is no bar of this release, so
# a failing verdict is recorded and does not stop the target. The tables must
# be told the commit of the layout (TRIAL_COMMIT).
FAST_TRIAL_OUT := build/signoff/$(DESIGN)_fast
TRIAL_COMMIT ?=

.PHONY: fast-trial fast-trial-tables
fast-trial: $(FINAL_DIR)/$(DESIGN).def
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,timing --out $(FAST_TRIAL_OUT) > build/fast_trial.log 2>&1; \
	    echo $$? > build/fast_trial.status; tail -4 build/fast_trial.log
	$(MAKE) --no-print-directory fast-trial-tables

fast-trial-tables:
	@test -n "$(TRIAL_COMMIT)" || { echo "fast-trial-tables: TRIAL_COMMIT must name the commit of the layout"; exit 1; }
	python3 scripts/grade_trial.py $(FAST_TRIAL_OUT) signoff/$(DESIGN)_fast.limits.toml $(TRIAL_COMMIT) \
	    "make fast-trial" > runs/fast_grade_trial.rst

# CHECKS
# The test command: the bench with its mutants, the bench at the fast grade,
# the bench again with the RTL's assertions and the case that shows them on,
# the grade's design descriptions against the grade table, the counter saturation
# run, the flow through placement with its own checks, equivalence of the
# synthesized and the placed netlists, and the early sign-off. The bench
# check takes about 16 minutes alone, so it runs in the background while the
# other steps run one after another. A parallel make is not used for this,
# because the layout flow's own make then takes job slots and breaks.
CHECK_OUT := build/check
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: check-steps check-bench-fast
check:
	@mkdir -p $(CHECK_OUT)
	$(MAKE) --no-print-directory check-bench > $(CHECK_OUT)/check-bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory check-steps; steps=$$?; \
	wait $$bench; status=$$?; cat $(CHECK_OUT)/check-bench.log; \
	test $$steps -eq 0 && test $$status -eq 0

check-steps:
	$(MAKE) --no-print-directory grade-design-check check-bench-fast bench-four-state bench-four-state-case release-time-case counter-saturation \
	    flow-check floorplan-check equivalence equivalence-placed early early-fast

check-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)/bench

# Every run of the bench at the fast grade's periods, in Verilator as
# sign-off runs it. Coverage and mutants are judged at the base grade alone.
check-bench-fast:
	signoff run $(FAST_SIGNOFF_CONFIG) --only lock,design,bench --out $(CHECK_OUT)/bench_fast

flow-check: $(BUILD)/placed.def
	DEF=$(abspath $<) LEFS="$(LEFS)" LIBS="$(SLOW_LIBS)" SDC=$(abspath $(FUNC_SDC)) \
	    openroad -no_splash -exit scripts/check_flow.tcl

floorplan-check: $(BUILD)/floorplan.def $(BUILD)/placed.def
	STAGE=floorplan DEF=$(abspath $(BUILD)/floorplan.def) LEFS="$(LEFS)" FLOW_CONFIG=flow/config.mk \
	    openroad -no_splash -exit scripts/check_floorplan.tcl
	STAGE=placed DEF=$(abspath $(BUILD)/placed.def) LEFS="$(LEFS)" FLOW_CONFIG=flow/config.mk \
	    openroad -no_splash -exit scripts/check_floorplan.tcl

# The fast configuration's design description is design.json with the clock
# periods of the grade table's fast column. It is committed and make
# fast-design writes it. The check fails while it is stale, and while the
# periods of design.json differ from the base column.
FAST_DESIGN := signoff/$(DESIGN)_fast.design.json

.PHONY: fast-design grade-design-check
fast-design:
	python3 scripts/grade_design.py fast design.json $(GRADE_TABLE) $(FAST_DESIGN)

grade-design-check:
	python3 scripts/grade_design.py --check base design.json $(GRADE_TABLE) design.json
	python3 scripts/grade_design.py --check fast design.json $(GRADE_TABLE) $(FAST_DESIGN)

# Each spare rule of the floorplan check must fail on its case in tests/cases,
# a script that damages a copy of the floorplan or the placed DEF.
FLOORPLAN_CASES := build/floorplan_cases

# $(call floorplan_case,CASE,STAGE,DEF,FAILING ITEMS)
define floorplan_case
LEFS="$(LEFS)" IN=$(abspath $(3)) OUT=$(abspath $(FLOORPLAN_CASES)/$(1).def) \
    openroad -no_splash -exit tests/cases/$(1).tcl > $(FLOORPLAN_CASES)/$(1).damage.log 2>&1 \
    || { tail -5 $(FLOORPLAN_CASES)/$(1).damage.log; exit 1; }
! STAGE=$(2) DEF=$(abspath $(FLOORPLAN_CASES)/$(1).def) LEFS="$(LEFS)" FLOW_CONFIG=flow/config.mk \
    openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOORPLAN_CASES)/$(1).log 2>&1
$(foreach item,$(4),grep '^FAIL $(item):' $(FLOORPLAN_CASES)/$(1).log
)
endef

.PHONY: floorplan-cases
floorplan-cases: $(BUILD)/floorplan.def $(BUILD)/placed.def
	rm -rf $(FLOORPLAN_CASES) && mkdir -p $(FLOORPLAN_CASES)
	$(call floorplan_case,spare_outline_without,floorplan,$(BUILD)/floorplan.def,outline/utilization)
	$(call floorplan_case,spare_missing_cell,floorplan,$(BUILD)/floorplan.def,spares/count spares/groups)
	$(call floorplan_case,spare_resized_flop,floorplan,$(BUILD)/floorplan.def,spares/area)
	$(call floorplan_case,spare_unfixed,floorplan,$(BUILD)/floorplan.def,spares/fixed)
	$(call floorplan_case,spare_split_tie,placed,$(BUILD)/placed.def,spares/ties)
	$(call floorplan_case,spare_off_chain,placed,$(BUILD)/placed.def,spares/chains)
	$(call floorplan_case,spare_off_clock,placed,$(BUILD)/placed.def,spares/clock)
	@echo "floorplan cases: every spare rule failed on its damaged input"

# Each check above is shown to fail on a damaged copy of its input.
check-cases: $(BUILD)/placed.def
	LEFS="$(LEFS)" LIBS="$(SLOW_LIBS)" python3 scripts/flow_check_cases.py $< $(FUNC_SDC) $(CHECK_OUT)/cases

# SCRIPTS
# Checks that sign-off does not make. The timing scripts take the latest
# layout: the routed one once it exists, else the tree, else the placed one
# with ideal clocks. SCRIPT_SPEF_DIR can point at sign-off's parasitics
# (one CORNER_*.spef a corner) for a routed layout.
.PHONY: skew-report gray-report gate-enables capture-hold launch-capture scan-flush four-state script-cases

SCRIPTS_OUT ?= build/scripts
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

SCRIPT_DEF ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).def $(BUILD)/cts.def) $(BUILD)/placed.def)
SCRIPT_TREE ?= $(if $(filter %/placed.def,$(SCRIPT_DEF)),0,1)
SCRIPT_EXTRA_SDC ?=
SCRIPT_SPEF_DIR ?=

# The mapping table of a metal-only change: the floorplan check, the chain
# script and the skew report then hold the used spare cells to their mapped
# nets and count a used spare flop as a function flop.
SPARE_MAP ?=
export SPARE_MAP

# $(call timing_script,SCRIPT,MODE,CORNER,REPORT)
define timing_script
DEF=$(abspath $(SCRIPT_DEF)) LEFS="$(LEFS)" LIBS="$$(test $(3) = slow && echo '$(SLOW_LIBS)' || echo '$(FAST_LIBS)')" CORNER=$(3) \
MODE=$(2) SDC=$(abspath constraints/singida_dc_$(2).sdc) GRADE=$(GRADE) PLATFORM_DIR=$(PLATFORM_DIR) TREE=$(SCRIPT_TREE) \
EXTRA_SDC=$(SCRIPT_EXTRA_SDC) SPEF=$(if $(SCRIPT_SPEF_DIR),"$$(ls $(abspath $(SCRIPT_SPEF_DIR))/$(3)_*.spef)") REPORT=$(abspath $(4)) \
openroad -no_splash -exit scripts/$(1).tcl > $(4).log 2>&1; status=$$?; tail -1 $(4).log; exit $$status
endef

skew-report: $(SCRIPT_DEF)
	@mkdir -p $(SCRIPTS_OUT)
	@status=0; \
	for run in func-slow func-fast shift-slow shift-fast; do \
	    ( $(call timing_script,clock_skew,$${run%-*},$${run#*-},$(SCRIPTS_OUT)/skew_$$run.txt) ) || status=1; \
	done; \
	cat $(foreach run,func-slow func-fast shift-slow shift-fast,$(SCRIPTS_OUT)/skew_$(run).txt) \
	    > $(SCRIPTS_OUT)/skew_report.txt 2>/dev/null; \
	exit $$status

gray-report: $(SCRIPT_DEF)
	@mkdir -p $(SCRIPTS_OUT)
	@status=0; \
	for corner in slow fast; do \
	    ( $(call timing_script,gray_report,func,$${corner},$(SCRIPTS_OUT)/gray_$${corner}.txt) ) || status=1; \
	done; \
	cat $(SCRIPTS_OUT)/gray_slow.txt $(SCRIPTS_OUT)/gray_fast.txt > $(SCRIPTS_OUT)/gray_report.txt 2>/dev/null; \
	exit $$status

# Setup and hold of every clock gate's enable, in each mode at both corners.
gate-enables: $(SCRIPT_DEF)
	@mkdir -p $(SCRIPTS_OUT)
	@status=0; \
	for run in func-slow func-fast shift-slow shift-fast capture-slow capture-fast; do \
	    ( $(call timing_script,gate_enables,$${run%-*},$${run#*-},$(SCRIPTS_OUT)/gates_$$run.txt) ) || status=1; \
	done; \
	cat $(foreach run,func-slow func-fast shift-slow shift-fast capture-slow capture-fast,$(SCRIPTS_OUT)/gates_$(run).txt) \
	    > $(SCRIPTS_OUT)/gate_enables.txt 2>/dev/null; \
	exit $$status

capture-hold: $(SCRIPT_DEF)
	@mkdir -p $(SCRIPTS_OUT)
	@$(call timing_script,capture_hold,capture,fast,$(SCRIPTS_OUT)/capture_hold.txt)

# Launch and capture clock arrivals of the hundred worst setup paths at the
# slow corner: a report, which fails only when it cannot be made.
launch-capture: $(SCRIPT_DEF)
	@mkdir -p $(SCRIPTS_OUT)
	@$(call timing_script,launch_capture,func,slow,$(SCRIPTS_OUT)/launch_capture.txt)
	@tail -2 $(SCRIPTS_OUT)/launch_capture.txt

# The chains and the netlist come from the layout, and the flush shifts
# random bits through them with the kit's cell models.
SCRIPT_NETLIST_EDIT ?=

scan-flush: $(SCRIPT_DEF)
	@mkdir -p $(SCRIPTS_OUT)/flush
	DEF=$(abspath $(SCRIPT_DEF)) LEFS="$(LEFS)" NETLIST=$(abspath $(SCRIPTS_OUT)/flush/netlist.v) \
	    CHAINS=$(abspath $(SCRIPTS_OUT)/flush/chains.svh) \
	    openroad -no_splash -exit scripts/scan_chains.tcl > $(SCRIPTS_OUT)/flush/chains.log 2>&1 \
	    || { tail -5 $(SCRIPTS_OUT)/flush/chains.log; exit 1; }
	grep '^chain\|^scan chains' $(SCRIPTS_OUT)/flush/chains.log
	$(if $(SCRIPT_NETLIST_EDIT),sed -i -f $(SCRIPT_NETLIST_EDIT) $(SCRIPTS_OUT)/flush/netlist.v)
	$(call simulate_cells,+incdir+$(SCRIPTS_OUT)/flush $(SCRIPTS_OUT)/flush/netlist.v scripts/scan_flush_tb.sv,scan_flush_tb,1) \
	    > $(SCRIPTS_OUT)/flush/flush.log 2>&1; status=$$?; grep '^chain\|SCAN FLUSH' $(SCRIPTS_OUT)/flush/flush.log; \
	    test $$status -eq 0 && grep -q '^SCAN FLUSH PASS' $(SCRIPTS_OUT)/flush/flush.log

# Four-state run of the RTL from reset; SCRIPT_RTL_DIR lets it run on a patched copy.
SCRIPT_RTL_DIR ?= .

four-state:
	@mkdir -p $(SCRIPTS_OUT)
	cd $(SCRIPT_RTL_DIR) && $(call simulate_cells,-f scripts/four_state.f,four_state_tb,1) \
	    > $(abspath $(SCRIPTS_OUT))/four_state.log 2>&1; status=$$?; \
	    grep 'unknown\|four-state run\|FOUR-STATE' $(abspath $(SCRIPTS_OUT))/four_state.log | head -20; \
	    test $$status -eq 0 && grep -q '^FOUR-STATE PASS' $(abspath $(SCRIPTS_OUT))/four_state.log

# BENCH WITH ASSERTIONS
# Every run of the sign-off bench in the four-state simulator, where the
# RTL's assertions are checked; sign-off runs the bench in Verilator, which
# checks none of them. Sources, runs and the clock period come from
# design.json, the SRAM model from the sign-off configuration's macro. Each
# run takes one thread, BENCH_JOBS at a time, the longest first. A run
# passes when the simulator exits 0 and the bench's last verdict is
# BENCH PASS.
.PHONY: bench-four-state
BENCH_OUT ?= $(SCRIPTS_OUT)/bench
BENCH_JOBS ?= 3
BENCH_SRAM_MODEL := tb/sram_2p_256x32_model.sv
BENCH_LONGEST := branch_enable counters   # started first
BENCH_SOURCES = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(design["files"] + design["bench"]["files"]))')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_TESTS = $(shell python3 -c 'import json, re; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
    print(" ".join(run[6:] if re.fullmatch(r"\+test=\w+", run) else "UNREAD:" + run.replace(" ", "_") for run in runs))')

bench-four-state:
	@case "$(BENCH_TESTS)" in ""|*UNREAD:*) echo "bench-four-state: design.json's bench runs are not all +test=NAME: $(BENCH_TESTS)"; exit 1;; esac
	@grep -q '^model = \["$(BENCH_SRAM_MODEL)"\]' $(SIGNOFF_COMMON) || { echo "bench-four-state: $(SIGNOFF_COMMON) names another SRAM model"; exit 1; }
	rm -rf $(BENCH_OUT) && mkdir -p $(BENCH_OUT)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(BENCH_JOBS) $(foreach test,$(filter $(BENCH_LONGEST),$(BENCH_TESTS)) $(filter-out $(BENCH_LONGEST),$(BENCH_TESTS)),$(BENCH_OUT)/$(test).log); \
	echo "bench-four-state: $(words $(BENCH_TESTS)) runs in $$(( $$(date +%s) - start )) s with $(BENCH_JOBS) jobs"
	@status=0; \
	for test in $(BENCH_TESTS); do \
	    code=$$(cat $(BENCH_OUT)/$$test.status 2>/dev/null || echo none); \
	    verdict=$$(grep '^BENCH \(PASS\|FAIL\)' $(BENCH_OUT)/$$test.log | tail -1); \
	    echo "$$test: exit $$code, $${verdict:-no verdict}"; \
	    if [ "$$code" != 0 ] || [ "$$verdict" != "BENCH PASS" ]; then status=1; grep -i -m 6 'error\|fail' $(BENCH_OUT)/$$test.log; fi; \
	done; \
	if [ $$status = 0 ]; then echo "BENCH WITH ASSERTIONS PASS"; else echo "BENCH WITH ASSERTIONS FAIL"; fi; \
	exit $$status

# The deskew's set_sample loaded in every cycle but the slot's last, a
# change that no output shows because the equalizer reads the register only
# in slot cycle 0. The registers run must then fail on the assertion that
# holds the issued set for the slot, while the bench itself passes.
.PHONY: bench-four-state-case
BENCH_CASE = $(CASES_OUT)/bench_assertion

bench-four-state-case:
	rm -rf $(BENCH_CASE) && mkdir -p $(BENCH_CASE)/copy
	cp -r rtl tb $(BENCH_CASE)/copy/
	patch -s -d $(BENCH_CASE)/copy -p1 < tests/cases/bench_set_sample_early.patch
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-four-state BENCH_TESTS=registers \
	    BENCH_OUT=$(abspath $(BENCH_CASE))/runs SCRIPT_RTL_DIR=$(BENCH_CASE)/copy > $(BENCH_CASE)/make.log 2>&1
	grep -q 'u_deskew.issue_held_for_slot' $(BENCH_CASE)/runs/registers.log
	test "$$(grep '^BENCH \(PASS\|FAIL\)' $(BENCH_CASE)/runs/registers.log | tail -1)" = "BENCH PASS"
	@echo "bench four-state case: the registers run failed on the RTL's assertion alone"

# The bench's search for a reset release clear of every clock edge must fail
# the run when it finds none: with a guard of 20 ns on each side of every
# branch clock edge no time is clear (tests/cases/release_time_no_room.patch),
# and reset_core, whose release uses the search, must end in BENCH FAIL on
# that message.
.PHONY: release-time-case
RELEASE_TIME_CASE = $(CASES_OUT)/release_time

release-time-case:
	rm -rf $(RELEASE_TIME_CASE) && mkdir -p $(RELEASE_TIME_CASE)/copy
	cp -r rtl tb $(RELEASE_TIME_CASE)/copy/
	patch -s -d $(RELEASE_TIME_CASE)/copy -p1 < tests/cases/release_time_no_room.patch
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-four-state BENCH_TESTS=reset_core \
	    BENCH_OUT=$(abspath $(RELEASE_TIME_CASE))/runs SCRIPT_RTL_DIR=$(RELEASE_TIME_CASE)/copy > $(RELEASE_TIME_CASE)/make.log 2>&1
	grep -q 'BENCH ERROR .*release_time: no release clear of every clock edge' $(RELEASE_TIME_CASE)/runs/reset_core.log
	test "$$(grep '^BENCH \(PASS\|FAIL\)' $(RELEASE_TIME_CASE)/runs/reset_core.log | tail -1 | cut -d" " -f1-2)" = "BENCH FAIL"
	@echo "release time case: reset_core failed when no release time was clear of the clock edges"

$(BENCH_OUT)/%.log: SRAM_MODELS := $(BENCH_SRAM_MODEL)
$(BENCH_OUT)/%.log:
	cd $(SCRIPT_RTL_DIR) && $(call simulate_cells,$(BENCH_SOURCES) +test=$* +period_ns=$(BENCH_PERIOD),singida_dc_tb,1,1) \
	    > $(abspath $@) 2>&1; echo $$? > $(abspath $(@:.log=.status))

# Counters loaded just below their top and driven past it through the ports,
# and SETS through its wrap, all read over AXI. The run reaches into the
# design, so it stays out of the sign-off bench.
.PHONY: counter-saturation counter-saturation-case

counter-saturation:
	@mkdir -p $(SCRIPTS_OUT)
	cd $(SCRIPT_RTL_DIR) && $(call simulate_cells,-f tb/counter_saturation.f,counter_saturation_tb,1) \
	    > $(abspath $(SCRIPTS_OUT))/counter_saturation.log 2>&1; status=$$?; \
	    grep ' MISMATCH \|counter saturation\|COUNTER SATURATION' $(abspath $(SCRIPTS_OUT))/counter_saturation.log | head -60; \
	    test $$status -eq 0 && grep -q '^COUNTER SATURATION PASS' $(abspath $(SCRIPTS_OUT))/counter_saturation.log

# BAD INPUTS
# Each check must fail on its case in tests/cases, for the reason given.
# The Gray report under GRADE=fast must state the fast max delay of 6.61 ns,
# and each bus's max-delay slack must be its base slack less 0.66 ns; under
# a grade that the table lacks it must stop. The fast design description
# must fail its check once a period differs from the table's.
CASES_OUT := build/scripts/cases
GRAY_SLACK_SHIFT := FNR == NR { if ($$5 == "->") base[$$1 $$3] = $$11; next } \
    $$5 == "->" { rows++; lower = base[$$1 $$3] - $$11; if (lower < 0.6585 || lower > 0.6615) wrong++ } \
    END { exit !(rows == 8 && !wrong) }

script-cases:
	rm -rf $(CASES_OUT) && mkdir -p $(CASES_OUT)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) skew-report SCRIPTS_OUT=$(CASES_OUT)/skew SCRIPT_EXTRA_SDC=$(abspath tests/cases/skew_late_bclk0_mux.sdc)
	grep -q '^bclk0 .* FAIL' $(CASES_OUT)/skew/skew_func-slow.txt
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gray-report SCRIPTS_OUT=$(CASES_OUT)/gray SCRIPT_EXTRA_SDC=$(abspath tests/cases/gray_slow_pointer_bit.sdc)
	grep -q '^write pointer 0 .* FAIL' $(CASES_OUT)/gray/gray_slow.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gray-report SCRIPTS_OUT=$(CASES_OUT)/gray_base GRADE=
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gray-report SCRIPTS_OUT=$(CASES_OUT)/gray_fast GRADE=fast
	for corner in slow fast; do \
	    grep -q 'against 6.61 ns' $(CASES_OUT)/gray_fast/gray_$$corner.txt \
	    && awk '$(GRAY_SLACK_SHIFT)' $(CASES_OUT)/gray_base/gray_$$corner.txt $(CASES_OUT)/gray_fast/gray_$$corner.txt \
	    || { echo "gray report: no fast bound of 6.61 ns at the $$corner corner"; exit 1; }; \
	done
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gray-report SCRIPTS_OUT=$(CASES_OUT)/gray_unknown GRADE=turbo
	grep -q "speed grade 'turbo' is not in the grade table" $(CASES_OUT)/gray_unknown/gray_slow.txt.log
	sed 's/"period_ns": 6.6115/"period_ns": 6.6116/' $(FAST_DESIGN) > $(CASES_OUT)/stale_fast_design.json
	! python3 scripts/grade_design.py --check fast design.json $(GRADE_TABLE) $(CASES_OUT)/stale_fast_design.json \
	    > $(CASES_OUT)/stale_fast_design.log 2>&1
	grep -q '^GRADE DESIGN FAIL: .*stale_fast_design.json is not what design.json' $(CASES_OUT)/stale_fast_design.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gate-enables SCRIPTS_OUT=$(CASES_OUT)/gates SCRIPT_EXTRA_SDC=$(abspath tests/cases/gate_enable_late.sdc)
	grep -q '^setup .*u_registers/g_profile.*/GATE FAIL' $(CASES_OUT)/gates/gates_func-slow.txt
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) capture-hold SCRIPTS_OUT=$(CASES_OUT)/capture SCRIPT_EXTRA_SDC=$(abspath tests/cases/capture_late_bclk0.sdc)
	grep -q '^read pointer 0 .* -[0-9]' $(CASES_OUT)/capture/capture_hold.txt
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush SCRIPTS_OUT=$(CASES_OUT)/flush SCRIPT_NETLIST_EDIT=tests/cases/scan_flush_stuck_scan_input.sed
	grep -q 'bits differ from those shifted in' $(CASES_OUT)/flush/flush/flush.log
	mkdir -p $(CASES_OUT)/rtl && cp -r rtl scripts $(CASES_OUT)/rtl/
	patch -s -d $(CASES_OUT)/rtl -p1 < tests/cases/four_state_bvalid_unreset.patch
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) four-state SCRIPTS_OUT=$(CASES_OUT)/four_state SCRIPT_RTL_DIR=$(CASES_OUT)/rtl
	grep -q 's_axi_bvalid is unknown' $(CASES_OUT)/four_state/four_state.log
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-four-state-case
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-time-case
	@echo "script cases: every check failed on its bad input"

# A SEQGAP counter that wraps past 0xFFFF must fail the counter saturation run.
COUNTER_CASE := $(CASES_OUT)/counter_wrap

counter-saturation-case:
	rm -rf $(COUNTER_CASE) && mkdir -p $(COUNTER_CASE)
	cp -r rtl tb $(COUNTER_CASE)/
	patch -s -d $(COUNTER_CASE) -p1 < tests/cases/counter_seqgap_wraps.patch
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) counter-saturation SCRIPTS_OUT=$(COUNTER_CASE) SCRIPT_RTL_DIR=$(COUNTER_CASE)
	grep -q 'SEQGAP reads 0x00000000, expected 0x0000ffff' $(COUNTER_CASE)/counter_saturation.log
	@echo "counter saturation case: the run failed on a wrapping SEQGAP"

# EQUIVALENCE
# Every clock port is listed. The synthesized netlist is proved with the scan
# inputs free, which covers scan_en on the clock gates. The placed netlist,
# the last of the flow that CI runs, carries the stitched chains and the
# placement's repair. It is proved with scan_en and test_mode held at 0, and
# scan_out, which the RTL ties to 0, is taken off both sides.
CLOCK_PORTS := clk_core bclk0 bclk1 bclk2 bclk3
PLACED_NETLIST ?= $(BUILD)/placed.v
PLACED_PROOF ?= $(BUILD)/equivalence_placed

.PHONY: placed-netlist equivalence-placed equivalence-cases
equivalence: $(BUILD)/synth/$(DESIGN).v
	$(call equivalence,rtl/files.f,$<,$(BUILD)/synth/hints,$(BUILD)/equivalence,$(CLOCK_PORTS))

placed-netlist: $(BUILD)/placed.v

$(BUILD)/placed.v: $(BUILD)/place.odb
	$(call write_verilog,$<,$@)

equivalence-placed: $(PLACED_NETLIST) $(BUILD)/synth/$(DESIGN).v
	$(call equivalence,rtl/files.f,$(PLACED_NETLIST),$(BUILD)/synth/hints,$(PLACED_PROOF),$(CLOCK_PORTS),scan_en test_mode,scan_out)

# The placed proof must fail on a netlist with one gate swapped, and on a
# proof that runs out of time, which gives no answer.
EQUIVALENCE_CASES := build/equivalence_cases

equivalence-cases: $(BUILD)/placed.v
	rm -rf $(EQUIVALENCE_CASES) && mkdir -p $(EQUIVALENCE_CASES)
	sed -f tests/cases/equivalence_swapped_gate.sed $< > $(EQUIVALENCE_CASES)/swapped_gate.v
	! cmp -s $< $(EQUIVALENCE_CASES)/swapped_gate.v
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-placed \
	    PLACED_NETLIST=$(EQUIVALENCE_CASES)/swapped_gate.v PLACED_PROOF=$(EQUIVALENCE_CASES)/swapped_gate
	grep -q '^EQUIVALENCE FAIL: the netlist differs from the RTL' $(EQUIVALENCE_CASES)/swapped_gate/verdict.txt
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-placed \
	    PLACED_PROOF=$(EQUIVALENCE_CASES)/no_answer EQUIVALENCE_BUDGET=2
	grep -q '^EQUIVALENCE FAIL: no answer' $(EQUIVALENCE_CASES)/no_answer/verdict.txt
	@echo "equivalence cases: the placed proof failed on a swapped gate and on no answer"

clean-layout:
	rm -rf $(FLOW_WORK) $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.inputs

FORCE:

# EARLIER RELEASES
# The earlier releases are rebuilt from their own commits: the commit is
# cloned under build/ and its own make target is run there, and the DEF it
# gives is compared with the checksum recorded for the release
# (runs/release_1_0.rst, runs/eco_1_1.rst, runs/release_2_0_signoff.rst,
# runs/release_2_1_signoff.rst). Release 2.1 is release 2.0's database with
# the settle rule as a metal-only ECO, so its target builds both. The layout
# target of each release is used, not its sign-off: the limits locked at its
# time are not those of today.
.PHONY: release-1.0 release-1.1 release-2.0 release-2.1
RELEASE_1_0_COMMIT := 271a356
RELEASE_1_0_DEF_SHA := 0b429267af5185ed26a817600639e65a3090274ae74dc22cb3264f98cf9ee5bf
RELEASE_1_1_COMMIT := e76bb70
RELEASE_1_1_DEF_SHA := 9efc254b1612288551da77ea368cd032634c406717b08965e7ce86e98cbe614a
RELEASE_2_0_COMMIT := 29c94d4
RELEASE_2_0_DEF_SHA := 9dba4cd205d3a7b49970fad559fc694a17f1419680bd33c929c6c80cb2d44b22
RELEASE_2_1_COMMIT := 826dc16
RELEASE_2_1_DEF_SHA := 876a2ad36488279558929d2b01de1b8c44aa90e283ded9f1aafbee4c9918aa66

# $(call rebuild_release,NAME,COMMIT,TARGET,DEF,SHA256 OR ITS START)
define rebuild_release
rm -rf build/release-$(1) && mkdir -p build/release-$(1)
git clone -q --no-checkout $(CURDIR) build/release-$(1)/src
git -C build/release-$(1)/src checkout -q $(2)
$(MAKE) -C build/release-$(1)/src --no-print-directory $(3) > build/release-$(1)/make.log 2>&1 \
    || { tail -30 build/release-$(1)/make.log; echo "release $(1): make $(3) failed"; exit 1; }
sha256sum build/release-$(1)/src/$(4) | tee build/release-$(1)/def.sha256
case "$$(cut -d' ' -f1 build/release-$(1)/def.sha256)" in $(5)*) echo "release $(1): DEF checksum matches the record";; \
    *) echo "release $(1): DEF checksum differs from the record ($(5))"; exit 1;; esac
endef

release-1.0:
	$(call rebuild_release,1.0,$(RELEASE_1_0_COMMIT),eco,build/$(DESIGN)/final/$(DESIGN).def,$(RELEASE_1_0_DEF_SHA))

release-1.1:
	$(call rebuild_release,1.1,$(RELEASE_1_1_COMMIT),eco1,build/$(DESIGN)_eco1/final/$(DESIGN).def,$(RELEASE_1_1_DEF_SHA))

release-2.0:
	$(call rebuild_release,2.0,$(RELEASE_2_0_COMMIT),eco,build/$(DESIGN)/final/$(DESIGN).def,$(RELEASE_2_0_DEF_SHA))

release-2.1:
	$(call rebuild_release,2.1,$(RELEASE_2_1_COMMIT),eco2,build/$(DESIGN)_eco2/final/$(DESIGN).def,$(RELEASE_2_1_DEF_SHA))

# BENCH AGAINST A RELEASE
# The bench runs of a reference commit and of the working tree, both in the
# four-state simulator at the design description's period, compared run by
# run: every line that the bench prints must be equal. Release 2.1's bench
# and RTL are those of its commit with its own eco/settle_rule.patch
# applied. The reference runs take this design description's sources and
# runs, which must equal the reference's own. BENCH_COMPARE_TREE points the
# comparison at another copy of rtl/ and tb/.
.PHONY: bench-compare bench-compare-case
BENCH_REFERENCE_COMMIT ?= $(RELEASE_2_1_COMMIT)
BENCH_REFERENCE_PATCH ?= eco/settle_rule.patch
BENCH_COMPARE ?= build/bench_compare
BENCH_COMPARE_TREE ?= .

bench-compare:
	rm -rf $(BENCH_COMPARE) && mkdir -p $(BENCH_COMPARE)
	git clone -q --no-checkout $(CURDIR) $(BENCH_COMPARE)/reference
	git -C $(BENCH_COMPARE)/reference checkout -q $(BENCH_REFERENCE_COMMIT)
	$(if $(BENCH_REFERENCE_PATCH),patch -s -p1 -d $(BENCH_COMPARE)/reference < $(BENCH_COMPARE)/reference/$(BENCH_REFERENCE_PATCH))
	python3 scripts/compare_bench_logs.py --designs $(BENCH_COMPARE)/reference/design.json design.json
	@status=0; \
	for pair in reference:$(BENCH_COMPARE)/reference current:$(BENCH_COMPARE_TREE); do \
	    side=$${pair%%:*}; tree=$${pair#*:}; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-four-state SCRIPT_RTL_DIR=$$tree \
	        BENCH_OUT=$(abspath $(BENCH_COMPARE))/$${side}_runs < /dev/null > $(BENCH_COMPARE)/$$side.log 2>&1 \
	        || { echo "bench-compare: the $$side runs did not all pass ($(BENCH_COMPARE)/$$side.log)"; status=1; }; \
	    grep '^bench-four-state:' $(BENCH_COMPARE)/$$side.log; \
	done; \
	python3 scripts/compare_bench_logs.py $(BENCH_COMPARE)/reference_runs $(BENCH_COMPARE)/current_runs $(BENCH_TESTS) \
	    > $(BENCH_COMPARE)/compare.txt || status=1; \
	cat $(BENCH_COMPARE)/compare.txt; \
	exit $$status

# The comparison must fail on a bench that takes its branch clocks as
# 34.0/137.5 of the frequency of a 7.2727 ns core period, which moves branch
# 2's period by 1 ps at the base grade (tests/cases/bench_clock_from_core.patch).
# Of the two runs, reset_branch shows it and skew does not.
BENCH_COMPARE_CASE = $(CASES_OUT)/bench_compare
BENCH_COMPARE_CASE_RUNS := reset_branch skew

bench-compare-case:
	rm -rf $(BENCH_COMPARE_CASE) && mkdir -p $(BENCH_COMPARE_CASE)/copy
	cp -r rtl tb $(BENCH_COMPARE_CASE)/copy/
	patch -s -p1 -d $(BENCH_COMPARE_CASE)/copy < tests/cases/bench_clock_from_core.patch
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-compare BENCH_TESTS="$(BENCH_COMPARE_CASE_RUNS)" \
	    BENCH_COMPARE=$(BENCH_COMPARE_CASE)/compare BENCH_COMPARE_TREE=$(BENCH_COMPARE_CASE)/copy > $(BENCH_COMPARE_CASE)/make.log 2>&1
	grep -q '^reset_branch: differs' $(BENCH_COMPARE_CASE)/compare/compare.txt
	grep -q '^skew: equal' $(BENCH_COMPARE_CASE)/compare/compare.txt
	grep -q '^BENCH LOGS DIFFER' $(BENCH_COMPARE_CASE)/compare/compare.txt
	@echo "bench compare case: the comparison failed on branch clocks taken from the core frequency"


# SETTLE RULE CASES
# Variants of the RTL, each breaking the settle rule of the snapshot bits at
# one point (tests/cases/settle_*.patch): the clear at the end of the save
# slot, one slot early, one slot late or never, and sum_changed kept through
# rst_n. The run named beside each must fail in the bench's own checks, on
# the line given.
.PHONY: settle-rule-cases settle-assertion-case
SETTLE_RULE_CASES := $(CASES_OUT)/settle_rule
SETTLE_RULE_VARIANTS := tests/cases/settle_rule_variants.txt

settle-rule-cases:
	rm -rf $(SETTLE_RULE_CASES) && mkdir -p $(SETTLE_RULE_CASES)
	@status=0; \
	while read -r variant run line; do \
	    copy=$(SETTLE_RULE_CASES)/$$variant; \
	    mkdir -p $$copy/src && cp -r rtl tb $$copy/src/; \
	    if ! patch -s -p1 -d $$copy/src < tests/cases/$$variant.patch; then echo "$$variant: the patch does not apply"; status=1; continue; fi; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-four-state SCRIPT_RTL_DIR=$$copy/src BENCH_TESTS=$$run \
	        BENCH_OUT=$(abspath $(SETTLE_RULE_CASES))/$$variant/runs < /dev/null > $$copy/make.log 2>&1; \
	    if [ "$$(cat $$copy/runs/$$run.status 2>/dev/null)" != 0 ] && grep -q "^BENCH FAIL" $$copy/runs/$$run.log \
	        && grep -qF -- "$$line" $$copy/runs/$$run.log; then echo "$$variant: $$run fails with: $$line"; \
	    else echo "$$variant: $$run was expected to fail with: $$line"; status=1; fi; \
	done < $(SETTLE_RULE_VARIANTS); \
	if [ $$status = 0 ]; then echo "SETTLE RULE CASES PASS"; else echo "SETTLE RULE CASES FAIL"; fi; \
	exit $$status

# The clear of sum_changed taken in every cycle of the last dropped slot,
# not only at its end. No port shows it, because a set in slot cycle 0 of
# that slot is cleared again before any save reads it, so the settle
# scenario passes the bench and must fail on the RTL's assertion alone.
SETTLE_ASSERTION_CASE := $(CASES_OUT)/settle_assertion

settle-assertion-case:
	rm -rf $(SETTLE_ASSERTION_CASE) && mkdir -p $(SETTLE_ASSERTION_CASE)/copy
	cp -r rtl tb $(SETTLE_ASSERTION_CASE)/copy/
	patch -s -p1 -d $(SETTLE_ASSERTION_CASE)/copy < tests/cases/settle_clear_any_cycle.patch
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-four-state BENCH_TESTS=settle_leave_window \
	    BENCH_OUT=$(abspath $(SETTLE_ASSERTION_CASE))/runs SCRIPT_RTL_DIR=$(SETTLE_ASSERTION_CASE)/copy > $(SETTLE_ASSERTION_CASE)/make.log 2>&1
	grep -q 'u_profile.settle_never_meets_clear' $(SETTLE_ASSERTION_CASE)/runs/settle_leave_window.log
	test "$$(grep '^BENCH \(PASS\|FAIL\)' $(SETTLE_ASSERTION_CASE)/runs/settle_leave_window.log | tail -1)" = "BENCH PASS"
	@echo "settle assertion case: settle_leave_window failed on the RTL's assertion alone"
