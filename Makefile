DESIGN := singida_dc
BUILD := build/$(DESIGN)
FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(DESIGN)/base
FUNC_SDC := constraints/singida_dc_func.sdc
SHIFT_SDC := constraints/singida_dc_shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

include tools/tools.mk

RTL_FILES := $(shell cat rtl/files.f)
LAYOUT_SETTINGS := flow/config.mk tools/tools.mk $(FUNC_SDC)

.PHONY: coef-sweep all synth floorplan place placed-def early picture place-report eqcheck clean-layout FORCE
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

SYNTH_INPUTS := rtl/files.f $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/config.mk
FLOORPLAN_INPUTS := $(BUILD)/synth/$(DESIGN).v $(LAYOUT_SETTINGS) \
    flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS := $(BUILD)/floorplan.odb $(LAYOUT_SETTINGS) flow/scan_stitch.tcl

$(BUILD)/synth.inputs: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(BUILD)/floorplan.inputs: FORCE | $(BUILD)/synth/$(DESIGN).v
	$(call stamp,$(FLOORPLAN_INPUTS))

$(BUILD)/place.inputs: FORCE | $(BUILD)/floorplan.odb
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

# FLOORPLAN
# Macros, pins, scan flops and the power grid; the layout steps start afresh.
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	rm -rf $(FLOW_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/$(DESIGN) \
	    $(FLOW_WORK)/reports/ihp-sg13g2/$(DESIGN) $(FLOW_WORK)/objects/ihp-sg13g2/$(DESIGN)
	$(call layout,floorplan)
	cp $(FLOW_RESULTS)/2_floorplan.odb $@
	$(call write_def,$@,$(BUILD)/floorplan.def)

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
	signoff run $(SIGNOFF_CONFIG) --early $<

place-report: $(BUILD)/place_timing.txt

$(BUILD)/place_timing.txt: $(BUILD)/place.odb
	$(call place_report,$<,$@)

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

# EQUIVALENCE
eqcheck: $(BUILD)/synth/$(DESIGN).v
	$(call equivalence,rtl/files.f,$(BUILD)/synth,$(BUILD)/eqcheck)

clean-layout:
	rm -rf $(FLOW_WORK) $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.inputs

FORCE:
