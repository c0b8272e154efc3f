include tools/tools.mk

# DESIGN
TOP := iliamna_fec
BUILD ?= build
THREADS ?= 8
DESIGN ?= design.json
RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)

# KIT
SKY130 := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
SLOW_LIB := $(SKY130)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(SKY130)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS := $(BUILD)/views
SRAM_LIBS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)
SRAM_MODELS := $(foreach sram,$(SRAMS),$(SKY130)/sky130_sram_macros/verilog/$(sram).v)
SDC := constraints/func.sdc
FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

export TOP THREADS PLATFORM SLOW_LIB FAST_LIB TECH_LEF CELL_LEF SRAM_LIBS SRAM_LEFS

# CONTENT STAMPS
# A stage's stamp is rewritten only when the digest of its inputs changes, so make reruns a stage after a real change and never after a mere touch.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan pdn scan place clean-flow FORCE
all: place

# VIEWS
$(VIEWS)/inputs.sha: FORCE
	$(call stamp,flow/views.py $(foreach sram,$(SRAMS),$(SKY130)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib $(SKY130)/sky130_sram_macros/lef/$(sram).lef))
$(VIEWS)/done: $(VIEWS)/inputs.sha
	python3 flow/views.py --macros $(SKY130)/sky130_sram_macros --out $(VIEWS)
	touch $@

# SYNTHESIS
synth: $(BUILD)/synth/synth.v
$(BUILD)/synth/inputs.sha: $(VIEWS)/done FORCE
	$(call stamp,$(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(SRAM_LIBS) $(SLOW_LIB),$(TOP) $(RTL) $(SYNTH_DONT_USE))
$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_FILES="$(RTL)" SYNTH_INCLUDES="" SYNTH_SDC="$(SDC)" \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_MACRO_MODELS="$(SRAM_MODELS)" \
	$(call SYNTHESIZE,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

# FLOORPLAN
floorplan: $(BUILD)/floorplan/floorplan.odb
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/synth.v FORCE
	$(call stamp,$< flow/floorplan.py flow/floorplan.tcl flow/open.tcl flow/report.tcl $(SDC_FILES) $(SRAM_LEFS))
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	python3 flow/floorplan.py --netlist $(BUILD)/synth/synth.v --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	  --tcl $(@D)/geometry.tcl --json $(@D)/geometry.json
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/synth/synth.v STAGE_OUT=$(@D) $(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }

# POWER GRID
pdn: $(BUILD)/pdn/pdn.odb
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/floorplan.odb FORCE
	$(call stamp,$< $(BUILD)/floorplan/geometry.tcl flow/pdn.tcl flow/open.tcl)
$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/floorplan/floorplan.odb STAGE_OUT=$(@D) GEOMETRY=$(BUILD)/floorplan/geometry.tcl $(PNR) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -30 $(@D)/pdn.log; exit 1; }

# SCAN SWAP
scan: $(BUILD)/scan/scan.odb
$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/pdn.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl flow/open.tcl)
$(BUILD)/scan/scan.odb: $(BUILD)/scan/inputs.sha
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/pdn/pdn.odb STAGE_OUT=$(@D) $(PNR) flow/scan_swap.tcl > $(@D)/scan.log 2>&1 || { tail -30 $(@D)/scan.log; exit 1; }

# PLACEMENT
place: $(BUILD)/place/place.odb
$(BUILD)/place/global.sha: $(BUILD)/scan/scan.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/open.tcl flow/report.tcl $(SDC_FILES))
$(BUILD)/place/global.odb: $(BUILD)/place/global.sha
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/scan/scan.odb STAGE_OUT=$(@D) $(PNR) flow/global_place.tcl > $(@D)/global.log 2>&1 || { tail -30 $(@D)/global.log; exit 1; }
$(BUILD)/place/stitch.sha: $(BUILD)/place/global.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl flow/open.tcl)
$(BUILD)/place/stitch.odb: $(BUILD)/place/stitch.sha
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/place/global.odb STAGE_OUT=$(@D) $(PNR) flow/scan_stitch.tcl > $(@D)/stitch.log 2>&1 || { tail -30 $(@D)/stitch.log; exit 1; }
$(BUILD)/place/detail.sha: $(BUILD)/place/stitch.odb FORCE
	$(call stamp,$< flow/detail_place.tcl flow/open.tcl flow/report.tcl $(SDC_FILES))
$(BUILD)/place/place.odb: $(BUILD)/place/detail.sha
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/place/stitch.odb STAGE_OUT=$(@D) $(PNR) flow/detail_place.tcl > $(@D)/detail.log 2>&1 || { tail -30 $(@D)/detail.log; exit 1; }

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place
