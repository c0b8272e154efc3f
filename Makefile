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
SRAM_GDS := $(foreach sram,$(SRAMS),$(SKY130)/sky130_sram_macros/gds/$(sram).gds)
SRAM_MODELS := $(foreach sram,$(SRAMS),$(SKY130)/sky130_sram_macros/verilog/$(sram).v)
SDC := constraints/func.sdc
# The layout is built at the 90 MHz grade's period, and every stage's constraints read it (constraints/period.sdc).
CORE_PERIOD_NS ?= 11.111
SYNTH_SDC := constraints/synth.sdc
FLOW_SDC := constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

export TOP THREADS PLATFORM SLOW_LIB FAST_LIB TECH_LEF CELL_LEF SRAM_LIBS SRAM_LEFS CORE_PERIOD_NS

# CONTENT STAMPS
# A stage's stamp is rewritten only when the digest of its inputs changes, so make reruns a stage after a real change and never after a mere touch.
# A missing input stops the stage.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.files
	@{ cut -c1-64 $@.files; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan pdn scan place cts groute route spares final gds eco closure ihp-synth equiv ci picture handoff clean-flow FORCE
all: gds

# VIEWS
$(VIEWS)/inputs.sha: FORCE
	$(call stamp,flow/views.py $(foreach sram,$(SRAMS),$(SKY130)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib $(SKY130)/sky130_sram_macros/lef/$(sram).lef))
$(VIEWS)/done: $(VIEWS)/inputs.sha
	python3 flow/views.py --macros $(SKY130)/sky130_sram_macros --out $(VIEWS)
	touch $@

# SYNTHESIS
# Register banks with a load enable of four bits or more get an integrated clock gate with a scan test enable. The gate's
# own clock pin costs about as much as two flops' clock pins, so four bits pay even at half the cycles closed.
CLOCK_GATE := sky130_fd_sc_hd__sdlclkp_4
IHP_CLOCK_GATE := sg13g2_slgcp_1
CLOCK_GATE_BITS := 4
synth: $(BUILD)/synth/synth.v
$(BUILD)/synth/inputs.sha: $(VIEWS)/done FORCE
	$(call stamp,$(RTL) $(SDC_FILES) tools/synth.tcl $(SRAM_LIBS) $(SLOW_LIB),$(TOP) $(RTL) $(CORE_PERIOD_NS) $(SYNTH_DONT_USE) $(CLOCK_GATE) $(CLOCK_GATE_BITS) $(call SYNTHESIZE,$(@D)))
$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_FILES="$(RTL)" SYNTH_INCLUDES="" SYNTH_SDC="$(SYNTH_SDC)" \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_MACRO_MODELS="$(SRAM_MODELS)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_CLOCK_GATE_BITS=$(CLOCK_GATE_BITS) \
	$(call SYNTHESIZE,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

# FLOORPLAN
# The pin map; another plan can be tried with PIN_PLAN.
PIN_PLAN ?= flow/pins.toml
floorplan: $(BUILD)/floorplan/floorplan.odb
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/synth.v FORCE
	$(call stamp,$< flow/floorplan.py flow/pins.py $(PIN_PLAN) flow/floorplan.tcl flow/open.tcl flow/report.tcl $(SDC_FILES) $(SRAM_LEFS))
$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	python3 flow/floorplan.py --netlist $(BUILD)/synth/synth.v --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
	  --tcl $(@D)/geometry.tcl --json $(@D)/geometry.json
	python3 flow/pins.py --plan $(PIN_PLAN) --geometry $(@D)/geometry.json --tcl $(@D)/pins.tcl --json $(@D)/pins.json
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/synth/synth.v STAGE_OUT=$(@D) $(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }

# The table of pin centres in the integration notes is written from the pin map; CI holds the committed copy to it.
pin-map: $(BUILD)/floorplan/floorplan.odb
	python3 flow/pins.py --plan $(PIN_PLAN) --geometry $(BUILD)/floorplan/geometry.json --rst doc/pin_map.rst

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

# CLOCK TREE
cts: $(BUILD)/cts/cts.odb
$(BUILD)/cts/inputs.sha: $(BUILD)/place/place.odb FORCE
	$(call stamp,$< flow/clock_tree.tcl flow/open.tcl flow/report.tcl $(SDC_FILES))
$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/place/place.odb STAGE_OUT=$(@D) $(PNR) flow/clock_tree.tcl > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; exit 1; }

# GLOBAL ROUTE
groute: $(BUILD)/route/global.odb
$(BUILD)/route/global.sha: $(BUILD)/cts/cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/open.tcl flow/report.tcl $(CLOCK_BALANCE_HOOK) $(SDC_FILES))
$(BUILD)/route/global.odb: $(BUILD)/route/global.sha
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/cts/cts.odb STAGE_OUT=$(@D) $(PNR) flow/global_route.tcl > $(@D)/global.log 2>&1 || { tail -30 $(@D)/global.log; exit 1; }
	@if grep -E '$(ROUTE_OVERFLOW)' $(@D)/global.log; then rm -f $@; echo "global route: overflow, see $(@D)/congestion.rpt"; exit 1; fi

# DETAILED ROUTE
route: $(BUILD)/route/route.odb
$(BUILD)/route/detail.sha: $(BUILD)/route/global.odb FORCE
	$(call stamp,$< flow/detail_route.tcl flow/open.tcl flow/report.tcl $(SDC_FILES))
$(BUILD)/route/route.odb: $(BUILD)/route/detail.sha
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/route/global.odb STAGE_OUT=$(@D) $(PNR) flow/detail_route.tcl > $(@D)/detail.log 2>&1 || { tail -30 $(@D)/detail.log; exit 1; }

# SPARE CELLS
# Clusters of spare cells for metal-only changes take free sites of the routed layout, fixed and with their inputs tied
# (specification, "Spare cells"). Every other cell stays where it is.
spares: $(BUILD)/spares/spares.odb
$(BUILD)/spares/inputs.sha: $(BUILD)/route/route.odb FORCE
	$(call stamp,$< flow/spares.tcl flow/open.tcl flow/report.tcl $(SDC_FILES))
$(BUILD)/spares/spares.odb: $(BUILD)/spares/inputs.sha
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/route/route.odb STAGE_OUT=$(@D) $(PNR) flow/spares.tcl > $(@D)/spares.log 2>&1 || { tail -30 $(@D)/spares.log; exit 1; }
	@head -2 $(@D)/reach.rpt

# The spare inventory of the integration notes is written from the spare stage, and make checks holds the committed copy to it.
.PHONY: spare-inventory spare-inventory-check
spare-inventory: $(BUILD)/spares/spares.odb
	python3 scripts/spare_inventory.py --inventory $(BUILD)/spares/spares.tsv --rst doc/spare_inventory.rst
spare-inventory-check: $(BUILD)/spares/spares.odb
	python3 scripts/spare_inventory.py --inventory $(BUILD)/spares/spares.tsv --rst $(BUILD)/spares/spare_inventory.rst
	cmp doc/spare_inventory.rst $(BUILD)/spares/spare_inventory.rst

# FILL AND FINAL DATABASE
final: $(BUILD)/final/final.odb
$(BUILD)/final/inputs.sha: $(BUILD)/spares/spares.odb FORCE
	$(call stamp,$< flow/fill.tcl flow/open.tcl flow/report.tcl $(SDC_FILES))
$(BUILD)/final/final.odb: $(BUILD)/final/inputs.sha
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/spares/spares.odb STAGE_OUT=$(@D) $(PNR) flow/fill.tcl > $(@D)/fill.log 2>&1 || { tail -30 $(@D)/fill.log; exit 1; }

# EXTRACTION
# Routed layouts are extracted as sign-off extracts them: from the DEF, with the kit's rules for the corner and the kit's via
# resistances. The layout tool's own extractor read 5% more wire capacitance from the same rules, which cost 0.28 ns of slack.
KIT_TECH_LEF := $(SKY130)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
EXTRACTION_INPUTS := flow/extract.tcl $(KIT_TECH_LEF) $(RCX_RULES).max.calibre $(RCX_RULES).min.calibre $(SRAM_LEFS)
EXTRACT = /usr/bin/time -a -o $(BUILD)/stages.log -f '$@ %e s %M kB' openroad -no_splash -exit
define extract
	DEF=$(1) EXTRACTION_RULES=$(RCX_RULES).$(2).calibre KIT_TECH_LEF=$(KIT_TECH_LEF) SPEF=$(3) $(EXTRACT) flow/extract.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# ELECTRICAL ECO
# The routed layout is extracted at both corners. Each driver of a net still over its slew limit is upsized, and each
# endpoint under the hold margin gets a delay cell, in a scripted ECO round on the final database. With nothing to mend
# the round only copies the layout.
eco: $(BUILD)/eco/eco.odb
$(BUILD)/final/extract.sha: $(BUILD)/final/final.odb FORCE
	$(call stamp,$(BUILD)/final/final.def $(EXTRACTION_INPUTS))
$(BUILD)/final/final.%.spef: $(BUILD)/final/extract.sha
	$(call extract,$(BUILD)/final/final.def,$*,$@)
$(BUILD)/eco/inputs.sha: $(BUILD)/final/final.odb $(BUILD)/final/final.max.spef $(BUILD)/final/final.min.spef FORCE
	$(call stamp,$< $(BUILD)/final/final.max.spef $(BUILD)/final/final.min.spef flow/eco_electrical.tcl flow/eco.tcl flow/open.tcl $(SDC_FILES))
$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/final/final.odb STAGE_OUT=$(@D) ECO_EDITS=$(@D)/edits.tcl SLOW_SPEF=$(BUILD)/final/final.max.spef FAST_SPEF=$(BUILD)/final/final.min.spef $(PNR) flow/eco_electrical.tcl > $(@D)/find.log 2>&1 || { tail -30 $(@D)/find.log; exit 1; }
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/final/final.odb STAGE_OUT=$(@D) ECO_EDITS=$(@D)/edits.tcl $(PNR) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }

# CLOSURE REPORT
# Slack of the layout that sign-off reads, with sign-off's extraction and the functional constraints, at both corners.
closure: $(BUILD)/eco/closure.rpt
$(BUILD)/eco/extract.sha: $(BUILD)/eco/eco.odb FORCE
	$(call stamp,$(BUILD)/eco/eco.def $(EXTRACTION_INPUTS))
$(BUILD)/eco/eco.%.spef: $(BUILD)/eco/extract.sha
	$(call extract,$(BUILD)/eco/eco.def,$*,$@)
$(BUILD)/eco/closure.rpt: $(BUILD)/eco/eco.max.spef $(BUILD)/eco/eco.min.spef flow/closure_report.tcl flow/report.tcl $(SDC_FILES)
	REPORT=closure SDC=$(SDC) SLOW_SPEF=$(BUILD)/eco/eco.max.spef FAST_SPEF=$(BUILD)/eco/eco.min.spef STAGE_IN=$(BUILD)/eco/eco.odb STAGE_OUT=$(@D) \
	  $(PNR) flow/closure_report.tcl > $(@D)/closure.log 2>&1 || { tail -30 $(@D)/closure.log; exit 1; }
	@head -1 $@

# GDS
gds: $(BUILD)/eco/eco.gds $(BUILD)/eco/closure.rpt
$(BUILD)/eco/gds.sha: $(BUILD)/eco/eco.odb FORCE
	$(call stamp,$(BUILD)/eco/eco.def flow/stream.py $(SRAM_LEFS))
$(BUILD)/eco/eco.gds: $(BUILD)/eco/gds.sha
	klayout -zz -rd def_file=$(BUILD)/eco/eco.def -rd out=$@ -rd tech_lef=$(TECH_LEF) -rd cell_lef=$(CELL_LEF) \
	  -rd macro_lefs="$(SRAM_LEFS)" -rd layer_map=$(PLATFORM)/sky130hd.lyt \
	  -rd gds="$(PLATFORM)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -r flow/stream.py > $(BUILD)/eco/stream.log 2>&1 || { tail -30 $(BUILD)/eco/stream.log; exit 1; }

# METAL-ONLY ECO (RELEASE 2.1)
# Release 2.1 holds every SRAM port deselected, with its clock gate closed, while scan_en is 1 (specification, "SRAM test
# hold"). The patches in eco/ are applied to a copy of the sources, which is synthesized with the base's script and
# settings as the reference of the equivalence checks, and the change is made on the base's routed database with spare
# cells alone. Nothing above this section changes, so make gds still builds the base.
FIX := $(BUILD)/hold_eco
FIX_SOURCE := $(FIX)/source
FIX_PATCHES := eco/rtl.patch eco/tests.patch
FIX_COPIED := rtl model tb tests designs design.json
FIX_DESIGN := $(FIX)/design.json
FIX_IHP_DESIGN := $(FIX)/iliamna_fec_ihp.json
FIX_RTL := $(addprefix $(FIX_SOURCE)/,$(RTL))
FIX_LAYOUT := $(FIX)/layout
.PHONY: hold-source hold-synth hold-layout hold-gds
hold-source: $(FIX_DESIGN)
$(FIX)/source.sha: FORCE
	$(call stamp,$(FIX_PATCHES) eco/design_copy.py $(shell find $(FIX_COPIED) -type f -not -path '*/__pycache__/*' | sort))
$(FIX_DESIGN): $(FIX)/source.sha
	rm -rf $(FIX_SOURCE)
	mkdir -p $(FIX_SOURCE)
	cp -r $(FIX_COPIED) $(FIX_SOURCE)/
	rm -rf $(FIX_SOURCE)/model/__pycache__
	for patch in $(FIX_PATCHES); do patch --batch --fuzz=0 --no-backup-if-mismatch -d $(FIX_SOURCE) -p1 < $$patch || exit 1; done
	python3 eco/design_copy.py $(FIX_SOURCE)/designs/iliamna_fec_ihp.json $(FIX_SOURCE) $(FIX_IHP_DESIGN)
	python3 eco/design_copy.py $(FIX_SOURCE)/design.json $(FIX_SOURCE) $@

# Synthesis of the copy, with the base's script and settings
hold-synth: $(FIX)/synth/synth.v
$(FIX)/synth/inputs.sha: $(FIX_DESIGN) $(VIEWS)/done FORCE
	$(call stamp,$(FIX_RTL) $(SDC_FILES) tools/synth.tcl $(SRAM_LIBS) $(SLOW_LIB),$(TOP) $(CORE_PERIOD_NS) $(SYNTH_DONT_USE) $(CLOCK_GATE) $(CLOCK_GATE_BITS) $(call SYNTHESIZE,$(@D)))
$(FIX)/synth/synth.v: $(FIX)/synth/inputs.sha
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_FILES="$(FIX_RTL)" SYNTH_INCLUDES="" SYNTH_SDC="$(SYNTH_SDC)" \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_MACRO_MODELS="$(SRAM_MODELS)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_CLOCK_GATE_BITS=$(CLOCK_GATE_BITS) \
	$(call SYNTHESIZE,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

# The change on the base's routed database: spare gates in front of each SRAM port, and only the nets whose pins changed
# routed again
hold-layout: $(FIX_LAYOUT)/eco.odb
$(FIX_LAYOUT)/inputs.sha: $(BUILD)/eco/eco.odb FORCE
	$(call stamp,$(BUILD)/eco/eco.def flow/spare_eco.tcl flow/open.tcl $(SDC_FILES))
$(FIX_LAYOUT)/eco.odb: $(FIX_LAYOUT)/inputs.sha
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/eco/eco.odb STAGE_OUT=$(@D) $(PNR) flow/spare_eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	@grep -h '^spare eco: [0-9]* ports' $(@D)/eco.log

# Extraction, closure report and GDS of the ECO layout, as for the base
hold-gds: $(FIX_LAYOUT)/eco.gds $(FIX_LAYOUT)/closure.rpt $(FIX)/synth/synth.v
$(FIX_LAYOUT)/extract.sha: $(FIX_LAYOUT)/eco.odb FORCE
	$(call stamp,$(FIX_LAYOUT)/eco.def $(EXTRACTION_INPUTS))
$(FIX_LAYOUT)/eco.%.spef: $(FIX_LAYOUT)/extract.sha
	$(call extract,$(FIX_LAYOUT)/eco.def,$*,$@)
$(FIX_LAYOUT)/closure.rpt: $(FIX_LAYOUT)/eco.max.spef $(FIX_LAYOUT)/eco.min.spef flow/closure_report.tcl flow/report.tcl $(SDC_FILES)
	REPORT=closure SDC=$(SDC) SLOW_SPEF=$(FIX_LAYOUT)/eco.max.spef FAST_SPEF=$(FIX_LAYOUT)/eco.min.spef STAGE_IN=$(FIX_LAYOUT)/eco.odb STAGE_OUT=$(@D) \
	  $(PNR) flow/closure_report.tcl > $(@D)/closure.log 2>&1 || { tail -30 $(@D)/closure.log; exit 1; }
	@head -1 $@
$(FIX_LAYOUT)/gds.sha: $(FIX_LAYOUT)/eco.odb FORCE
	$(call stamp,$(FIX_LAYOUT)/eco.def flow/stream.py $(SRAM_LEFS))
$(FIX_LAYOUT)/eco.gds: $(FIX_LAYOUT)/gds.sha
	klayout -zz -rd def_file=$(FIX_LAYOUT)/eco.def -rd out=$@ -rd tech_lef=$(TECH_LEF) -rd cell_lef=$(CELL_LEF) \
	  -rd macro_lefs="$(SRAM_LEFS)" -rd layer_map=$(PLATFORM)/sky130hd.lyt \
	  -rd gds="$(PLATFORM)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -r flow/stream.py > $(FIX_LAYOUT)/stream.log 2>&1 || { tail -30 $(FIX_LAYOUT)/stream.log; exit 1; }

# METAL-ONLY ECO (RELEASE 2.3)
# Release 2.3 mends the register ring on the ECO layout of release 2.1 (specification, "Register ring mend"): its
# patch joins release 2.1's in a second copy of the sources, which is synthesized as the reference of the equivalence
# checks, and the change is made on release 2.1's ECO database with spare cells alone. Nothing above this section
# changes, so make hold-gds still builds the layout of release 2.1.
RING := $(BUILD)/ring_eco
RING_SOURCE := $(RING)/source
RING_PATCHES := $(FIX_PATCHES) eco/ring.patch
RING_DESIGN := $(RING)/design.json
RING_IHP_DESIGN := $(RING)/iliamna_fec_ihp.json
RING_RTL := $(addprefix $(RING_SOURCE)/,$(RTL))
RING_LAYOUT := $(RING)/layout
.PHONY: ring-source ring-synth ring-layout ring-gds
ring-source: $(RING_DESIGN)
$(RING)/source.sha: FORCE
	$(call stamp,$(RING_PATCHES) eco/design_copy.py $(shell find $(FIX_COPIED) -type f -not -path '*/__pycache__/*' | sort))
$(RING_DESIGN): $(RING)/source.sha
	rm -rf $(RING_SOURCE)
	mkdir -p $(RING_SOURCE)
	cp -r $(FIX_COPIED) $(RING_SOURCE)/
	rm -rf $(RING_SOURCE)/model/__pycache__
	for patch in $(RING_PATCHES); do patch --batch --fuzz=0 --no-backup-if-mismatch -d $(RING_SOURCE) -p1 < $$patch || exit 1; done
	python3 eco/design_copy.py $(RING_SOURCE)/designs/iliamna_fec_ihp.json $(RING_SOURCE) $(RING_IHP_DESIGN)
	python3 eco/design_copy.py $(RING_SOURCE)/design.json $(RING_SOURCE) $@

ring-synth: $(RING)/synth/synth.v
$(RING)/synth/inputs.sha: $(RING_DESIGN) $(VIEWS)/done FORCE
	$(call stamp,$(RING_RTL) $(SDC_FILES) tools/synth.tcl $(SRAM_LIBS) $(SLOW_LIB),$(TOP) $(CORE_PERIOD_NS) $(SYNTH_DONT_USE) $(CLOCK_GATE) $(CLOCK_GATE_BITS) $(call SYNTHESIZE,$(@D)))
$(RING)/synth/synth.v: $(RING)/synth/inputs.sha
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_FILES="$(RING_RTL)" SYNTH_INCLUDES="" SYNTH_SDC="$(SYNTH_SDC)" \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_MACRO_MODELS="$(SRAM_MODELS)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_CLOCK_GATE_BITS=$(CLOCK_GATE_BITS) \
	$(call SYNTHESIZE,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

# The change on release 2.1's ECO database: the count's load moved to the start bit, its reset pins to a high tie, and
# spare gates for the OR of stages 39 to 1 and the count's clear
ring-layout: $(RING_LAYOUT)/eco.odb
$(RING_LAYOUT)/inputs.sha: $(FIX_LAYOUT)/eco.odb FORCE
	$(call stamp,$(FIX_LAYOUT)/eco.def flow/ring_eco.tcl flow/open.tcl $(SDC_FILES))
$(RING_LAYOUT)/eco.odb: $(RING_LAYOUT)/inputs.sha
	SDC=$(FLOW_SDC) STAGE_IN=$(FIX_LAYOUT)/eco.odb STAGE_OUT=$(@D) $(PNR) flow/ring_eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	@grep -h '^ring eco: [0-9]* spares' $(@D)/eco.log

ring-gds: $(RING_LAYOUT)/eco.gds $(RING_LAYOUT)/closure.rpt $(RING)/synth/synth.v
$(RING_LAYOUT)/extract.sha: $(RING_LAYOUT)/eco.odb FORCE
	$(call stamp,$(RING_LAYOUT)/eco.def $(EXTRACTION_INPUTS))
$(RING_LAYOUT)/eco.%.spef: $(RING_LAYOUT)/extract.sha
	$(call extract,$(RING_LAYOUT)/eco.def,$*,$@)
$(RING_LAYOUT)/closure.rpt: $(RING_LAYOUT)/eco.max.spef $(RING_LAYOUT)/eco.min.spef flow/closure_report.tcl flow/report.tcl $(SDC_FILES)
	REPORT=closure SDC=$(SDC) SLOW_SPEF=$(RING_LAYOUT)/eco.max.spef FAST_SPEF=$(RING_LAYOUT)/eco.min.spef STAGE_IN=$(RING_LAYOUT)/eco.odb STAGE_OUT=$(@D) \
	  $(PNR) flow/closure_report.tcl > $(@D)/closure.log 2>&1 || { tail -30 $(@D)/closure.log; exit 1; }
	@head -1 $@
$(RING_LAYOUT)/gds.sha: $(RING_LAYOUT)/eco.odb FORCE
	$(call stamp,$(RING_LAYOUT)/eco.def flow/stream.py $(SRAM_LEFS))
$(RING_LAYOUT)/eco.gds: $(RING_LAYOUT)/gds.sha
	klayout -zz -rd def_file=$(RING_LAYOUT)/eco.def -rd out=$@ -rd tech_lef=$(TECH_LEF) -rd cell_lef=$(CELL_LEF) \
	  -rd macro_lefs="$(SRAM_LEFS)" -rd layer_map=$(PLATFORM)/sky130hd.lyt \
	  -rd gds="$(PLATFORM)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -r flow/stream.py > $(RING_LAYOUT)/stream.log 2>&1 || { tail -30 $(RING_LAYOUT)/stream.log; exit 1; }

# IHP REFERENCE
# The RTL of release 2.3, the copy with both patches, with the IHP wrappers, synthesized at the slow corner only.
IHP := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_DESIGN := $(RING_IHP_DESIGN)
IHP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(IHP_DESIGN))
IHP_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
IHP_LIBS := $(IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(IHP_SRAMS),$(IHP)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
IHP_LEFS := $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach sram,$(IHP_SRAMS),$(IHP)/sg13g2_sram/lef/$(sram).lef)
IHP_MODELS := $(foreach sram,$(IHP_SRAMS),$(IHP)/sg13g2_sram/verilog/$(sram).v)
IHP_SDC := constraints/ihp.sdc
IHP_SYNTH_SDC := constraints/ihp_synth.sdc
ihp-synth: $(BUILD)/ihp/synth/synth.v
$(BUILD)/ihp/synth/inputs.sha: $(RING_DESIGN) FORCE
	$(call stamp,$(IHP_DESIGN) $(IHP_RTL) $(IHP_SDC) $(IHP_SYNTH_SDC) tools/synth.tcl $(IHP_LIBS),$(IHP_RTL) $(IHP_DONT_USE) $(IHP_CLOCK_GATE) $(CLOCK_GATE_BITS) $(call SYNTHESIZE,$(@D)))
$(BUILD)/ihp/synth/synth.v: $(BUILD)/ihp/synth/inputs.sha
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_FILES="$(IHP_RTL)" SYNTH_INCLUDES="" SYNTH_SDC="$(IHP_SYNTH_SDC)" \
	SYNTH_LIBS="$(IHP_LIBS)" SYNTH_LEFS="$(IHP_LEFS)" SYNTH_DONT_USE="$(IHP_DONT_USE)" SYNTH_MACRO_MODELS="$(IHP_MODELS)" \
	SYNTH_CLOCK_GATE=$(IHP_CLOCK_GATE) SYNTH_CLOCK_GATE_BITS=$(CLOCK_GATE_BITS) \
	$(call SYNTHESIZE,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

# IHP REFERENCE TIMING
# The synthesized netlist is timed with ideal wires and with wires estimated on a global placement, each as synthesized,
# after electrical repair and after timing repair. The netlist is only read, so a change of the RTL never starts a synthesis here.
IHP_SYNTH_NETLIST := $(BUILD)/ihp/synth/synth.v
IHP_TIMING := $(BUILD)/ihp/timing
.PHONY: ihp-timing
ihp-timing: $(IHP_TIMING)/ideal_sized.rpt $(IHP_TIMING)/placed_sized.rpt
$(IHP_TIMING)/inputs.sha: FORCE
	@test -s $(IHP_SYNTH_NETLIST) || { echo "ihp-timing: $(IHP_SYNTH_NETLIST) is missing (make ihp-synth builds it)"; exit 1; }
	$(call stamp,$(IHP_SYNTH_NETLIST) flow/ihp_timing.tcl flow/report.tcl $(IHP_SDC) $(IHP_LIBS) $(IHP_LEFS))
$(IHP_TIMING)/ideal_sized.rpt $(IHP_TIMING)/placed_sized.rpt: $(IHP_TIMING)/%_sized.rpt: $(IHP_TIMING)/inputs.sha
	rm -f $(@D)/$*.rpt $(@D)/$*_repaired.rpt $@
	WIRES=$* SDC=$(IHP_SDC) STAGE_IN=$(IHP_SYNTH_NETLIST) STAGE_OUT=$(@D) IHP_PLATFORM=$(IHP_PLATFORM) IHP_LIBS="$(IHP_LIBS)" IHP_LEFS="$(IHP_LEFS)" \
	$(PNR) flow/ihp_timing.tcl > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }
	@grep -h 'setup wns' $(@D)/$*.rpt $(@D)/$*_repaired.rpt $@

# EQUIVALENCE
equiv: $(BUILD)/equiv/pass
$(BUILD)/equiv/inputs.sha: $(BUILD)/place/place.odb FORCE
	$(call stamp,$< $(RTL) flow/netlist.tcl tools/equiv.yaml tools/tools.mk)
$(BUILD)/equiv/pass: $(BUILD)/equiv/inputs.sha
	mkdir -p $(@D)/net
	STAGE_IN=$(BUILD)/place/place.odb NETLIST=$(@D)/net/place.v $(PNR) flow/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	$(call EQUIVALENCE,$(@D),$(SLOW_LIB) $(SRAM_LIBS),$(BUILD)/synth/stages)
	touch $@

# CI
# The 90 MHz grade first, then the 80 MHz grade, both on the same layout.
SIGNOFF_CONFIGS ?= signoff/iliamna_fec_90.toml signoff/iliamna_fec.toml
# The floorplan check must also fail on a flipped north macro, a ring pin moved to the south edge, a sample pin moved 2 um
# along the west edge, the byte_ready pin buffer moved 105 um into the die, and the ring chain ending on the first stage
# of the ring's reset synchronizer.
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --geometry $(BUILD)/floorplan/geometry.json --pins $(BUILD)/floorplan/pins.json \
  --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef))
ci:
	$(MAKE) place
	signoff run signoff/iliamna_fec_90.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench
	$(MAKE) hold-source
	signoff run signoff/iliamna_fec_90_eco.toml --only lock,design,bench --out build/signoff/ci-hold-bench
	$(MAKE) ring-source
	signoff run signoff/iliamna_fec_90_ring.toml --only lock,design,bench --out build/signoff/ci-ring-bench
	$(MAKE) hold-unit
	$(MAKE) hold-fanin-netlist
	$(MAKE) unit-block-control
	$(MAKE) ring-unit
	SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/place/place.odb STAGE_OUT=$(BUILD)/place $(PNR) flow/checks.tcl > $(BUILD)/place/checks.log 2>&1 || { tail -30 $(BUILD)/place/checks.log; exit 1; }
	test -s $(BUILD)/place/checks.log && ! grep -E '$(UNMATCHED_CONSTRAINT)' $(BUILD)/place/checks.log
	{ CORE_PERIOD_NS=12.5 SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/place/place.odb STAGE_OUT=$(BUILD)/place/period_test $(PNR) flow/checks.tcl > $(BUILD)/place/period_test.log 2>&1; test $$? -ne 0; } \
	  && grep -q 'not at the 90 MHz grade' $(BUILD)/place/period_test.log
	$(FLOORPLAN_CHECK) --def $(BUILD)/place/place.def --chains $(BUILD)/place/chains.tsv --flow flow/*.tcl
	sed -e 's/^\(    - u_sova_decoder.u_surv.u_macro [a-z0-9_]* + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' \
	  -e '/^    - ring_in + NET/,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 0 )/' \
	  -e '/^    - sample_data\[5\] + NET/,/FIXED/s/FIXED ( \([0-9]*\) 1118940 )/FIXED ( \1 1120940 )/' \
	  -e 's/^\(    - pin_byte_ready [a-z0-9_]* + FIXED ( \)[0-9]*/\12900000/' $(BUILD)/place/place.def > $(BUILD)/place/bad.def
	{ $(FLOORPLAN_CHECK) --def $(BUILD)/place/bad.def > $(BUILD)/place/bad.log; test $$? -eq 1; } && grep 'FAIL macro SURV is N' $(BUILD)/place/bad.log \
	  && grep 'FAIL pin ring_in' $(BUILD)/place/bad.log && grep 'FAIL pin sample_data\[5\] on met3 at 0.000 1120.790' $(BUILD)/place/bad.log \
	  && grep 'FAIL pin byte_ready: its buffer pin_byte_ready stands' $(BUILD)/place/bad.log
	awk -F '\t' '$$3 ~ /^u_ring_reset[.]stage1/ { moved = $$0; next } { print } END { print moved }' $(BUILD)/place/chains.tsv > $(BUILD)/place/bad_chains.tsv
	{ $(FLOORPLAN_CHECK) --def $(BUILD)/place/place.def --chains $(BUILD)/place/bad_chains.tsv > $(BUILD)/place/bad_chains.log; test $$? -eq 1; } \
	  && grep 'FAIL chain 7 ends on the synchronizer stage u_ring_reset.stage1' $(BUILD)/place/bad_chains.log \
	  && test $$(grep -c FAIL $(BUILD)/place/bad_chains.log) -eq 1
	python3 flow/pins.py --plan $(PIN_PLAN) --geometry $(BUILD)/floorplan/geometry.json --rst $(BUILD)/floorplan/pin_map.rst
	cmp doc/pin_map.rst $(BUILD)/floorplan/pin_map.rst
	$(MAKE) equiv
	for config in $(SIGNOFF_CONFIGS); do signoff run $$config --early $(BUILD)/place/place.def --out build/signoff/ci-early-$$(basename $$config .toml) || exit 1; done
	$(MAKE) clock-verdict-test
	$(MAKE) ihp-synth
	signoff run signoff/iliamna_fec_ihp.toml --early $(BUILD)/ihp/synth/synth.v --out build/signoff/ci-ihp-early

# PROJECT CHECKS
# Scan shift, reset X check and clock report: what the sign-off command does not measure.
CHECKS := $(BUILD)/checks
SCAN_NETLIST ?= $(BUILD)/eco/eco.odb
CLOCK_DEF ?= $(BUILD)/eco/eco.def
.PHONY: scan-shift xcheck-rtl xcheck-netlist xcheck-routed clock-report clock-picture pin-picture pin-check pin-map checks tools-present signoff
scan-shift: $(SCAN_NETLIST)
	$(SCAN_SHIFT) $(SCAN_NETLIST) $(BUILD)/place/chains.tsv $(CHECKS)/scan
xcheck-rtl:
	$(XCHECK) $(CHECKS)/xcheck_rtl rtl $(RTL)
xcheck-netlist: $(BUILD)/synth/synth.v
	$(XCHECK) $(CHECKS)/xcheck_synth netlist $<
xcheck-routed: $(BUILD)/eco/eco.odb
	$(XCHECK) $(CHECKS)/xcheck_routed netlist $<
CLOCK_SLOW_SPEF ?= $(BUILD)/eco/eco.max.spef
CLOCK_FAST_SPEF ?= $(BUILD)/eco/eco.min.spef
clock-report: $(CLOCK_DEF) $(CLOCK_SLOW_SPEF) $(CLOCK_FAST_SPEF)
	mkdir -p $(CHECKS)/clock
	CORNER=slow SPEF=$(CLOCK_SLOW_SPEF) SDC=$(SDC) STAGE_IN=$(CLOCK_DEF) STAGE_OUT=$(CHECKS)/clock $(PNR) flow/clock_report.tcl > $(CHECKS)/clock_slow.log 2>&1 || { tail -5 $(CHECKS)/clock_slow.log; exit 1; }
	CORNER=fast SPEF=$(CLOCK_FAST_SPEF) SDC=$(SDC) STAGE_IN=$(CLOCK_DEF) STAGE_OUT=$(CHECKS)/clock $(PNR) flow/clock_report.tcl > $(CHECKS)/clock_fast.log 2>&1 || { tail -5 $(CHECKS)/clock_fast.log; exit 1; }
	@grep -h '^clock target' $(CHECKS)/clock_slow.log $(CHECKS)/clock_fast.log
	python3 scripts/clock_verdict.py --pending signoff/pending slow=$(CHECKS)/clock/clock_slow.tsv fast=$(CHECKS)/clock/clock_fast.tsv
# The verdict must fail on a missed target that has no pending row, and on release 2.2's tree, which is worse than
# release 2.0's, with only the tree's own targets pending.
.PHONY: clock-verdict-test
clock-verdict-test:
	mkdir -p $(CHECKS)/clock_verdict_test
	printf 'figure\tvalue\tbound\tverdict\ninsertion_ns\t3.000\t3.500\tPASS\nskew_ns\t0.250\t0.200\tFAIL\nsram_offset_ns\t0.100\t0.200\tPASS\nsink_slew_ns\t0.200\t0.250\tPASS\n' > $(CHECKS)/clock_verdict_test/slow.tsv
	printf 'clock_report_skew_ss  missed\n' > $(CHECKS)/clock_verdict_test/pending
	python3 scripts/clock_verdict.py --pending $(CHECKS)/clock_verdict_test/pending slow=$(CHECKS)/clock_verdict_test/slow.tsv
	printf 'other_row  missed\n' > $(CHECKS)/clock_verdict_test/pending
	! python3 scripts/clock_verdict.py --pending $(CHECKS)/clock_verdict_test/pending slow=$(CHECKS)/clock_verdict_test/slow.tsv
	printf 'figure\tvalue\tbound\tverdict\ninsertion_ns\t4.947\t3.500\tFAIL\nskew_ns\t1.022\t0.200\tFAIL\nsram_offset_ns\t0.156\t0.200\tPASS\nsink_slew_ns\t0.223\t0.250\tPASS\n' > $(CHECKS)/clock_verdict_test/worse.tsv
	printf 'clock_report_insertion_ss  missed\nclock_report_skew_ss  missed\n' > $(CHECKS)/clock_verdict_test/pending
	! python3 scripts/clock_verdict.py --pending $(CHECKS)/clock_verdict_test/pending slow=$(CHECKS)/clock_verdict_test/worse.tsv
# Clock arrivals on the global routes, for judging a tree before detailed routing.
.PHONY: clock-report-groute
clock-report-groute: $(BUILD)/route/global.odb
	mkdir -p $(CHECKS)/clock_groute
	for corner in slow fast; do CORNER=$$corner STAGE_IN=$< $(PNR) flow/groute_clock_report.tcl > $(CHECKS)/clock_groute/$$corner.log 2>&1 || { tail -5 $(CHECKS)/clock_groute/$$corner.log; exit 1; }; grep -h '^groute clock report' $(CHECKS)/clock_groute/$$corner.log; done
# The trunk drawn in the picture ends at the buffers of level TRUNK_LEVEL (4 unless given).
clock-picture: $(CLOCK_DEF)
	mkdir -p $(CHECKS)/clock
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLOCK_DEF) PICTURE_PNG=$(CHECKS)/clock/clock_tree.png openroad -no_splash -exit flow/clock_picture.tcl > $(CHECKS)/clock_picture.log 2>&1 || { tail -5 $(CHECKS)/clock_picture.log; exit 1; }
# The pins of the west, east and north edges with their nets and pin buffers, one picture per edge.
pin-picture: $(CLOCK_DEF)
	mkdir -p $(CHECKS)/pins
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CLOCK_DEF) PICTURE_DIR=$(CHECKS)/pins openroad -no_splash -exit flow/pin_picture.tcl > $(CHECKS)/pin_picture.log 2>&1 || { tail -5 $(CHECKS)/pin_picture.log; exit 1; }
# Closed fractions of every clock gate and SRAM port in the workload run, on the synthesized netlist (the power plan's
# figures) or on any other netlist given as ACTIVITY_NETLIST.
ACTIVITY_NETLIST ?= $(BUILD)/synth/synth.v
.PHONY: activity
activity: $(ACTIVITY_NETLIST)
	$(ACTIVITY) $(ACTIVITY_NETLIST) $(CHECKS)/activity
# The model's own tests, which also hold the committed cases to the generator, and the RS unit bench.
.PHONY: model-test unit-rs unit-block-control
# The block control unit bench resets the unit in the cycle of each start pulse, which the top-level bench never does,
# and must catch the lost reset of pass_start that the control mutant draw of the patched RTL holds.
unit-block-control:
	python3 tests/unit/block_control/run.py --work $(CHECKS)/unit_block_control --jobs 4
model-test:
	python3 -m model.test_model
unit-rs:
	python3 tests/unit/rs/run.py
# Every bench run on the RTL with the core clock at the 90 MHz grade's period, whose crossings and waits differ from 80 MHz.
.PHONY: bench-90
bench-90:
	$(BENCH_PERIOD) 11.111 $(CHECKS)/bench_90
# Every output change in every bench run, on this checkout's sources and on the patched copy; the two must be equal
# cycle by cycle. Each side runs its own bench, so a commit whose locked bench differs from this one's cannot be the
# other side.
PORT_TRACE_BEFORE ?= .
PORT_TRACE_AFTER ?= $(RING_SOURCE)
.PHONY: port-trace
port-trace: $(RING_DESIGN)
	$(PORT_TRACE) $(PORT_TRACE_BEFORE) $(PORT_TRACE_AFTER) $(CHECKS)/port_trace
checks: bench-90 spare-inventory-check scan-shift xcheck-rtl xcheck-netlist xcheck-routed clock-report clock-picture pin-picture activity model-test unit-rs unit-block-control

# PROJECT CHECKS OF THE ECO LAYOUT
# The test-mode bench: known SRAM contents, ten chain lengths of random shift and the exit from test mode in the stated
# order, on the layout for the chip. It must fail on the base layout, and on the ECO layout left with rst_n high, where
# the scanned state writes the SRAMs at the first functional edges. The wrappers' own bench and its mutants, the ring's
# unit bench and its short power-up reset on the patched sources, the port trace against this checkout's sources, and
# scan shift, reset X checks, clock report and pin check of the ECO layout as for the base.
ECO_CHECKS := $(RING)/checks
.PHONY: sram-hold sram-hold-fails hold-unit hold-mutants hold-fanin-netlist hold-fanin spare-picture ring-unit ring-short-reset eco-checks
# The layout with every spare cluster marked, and those whose spares the ECOs use
spare-picture: $(RING_LAYOUT)/eco.odb
	mkdir -p $(ECO_CHECKS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RING_LAYOUT)/eco.def PICTURE_PNG=$(ECO_CHECKS)/spares.png openroad -no_splash -exit flow/spare_picture.tcl > $(ECO_CHECKS)/spare_picture.log 2>&1 || { tail -5 $(ECO_CHECKS)/spare_picture.log; exit 1; }
	@grep -h '^spare picture:' $(ECO_CHECKS)/spare_picture.log
sram-hold: $(RING_LAYOUT)/eco.odb
	$(SRAM_HOLD) $(RING_LAYOUT)/eco.odb $(BUILD)/place/chains.tsv $(ECO_CHECKS)/sram_hold ordered
sram-hold-fails: $(BUILD)/eco/eco.odb $(RING_LAYOUT)/eco.odb
	{ $(SRAM_HOLD) $(BUILD)/eco/eco.odb $(BUILD)/place/chains.tsv $(ECO_CHECKS)/sram_hold_base ordered; test $$? -eq 1; } \
	  && grep -q 'sram hold: FAIL$$' $(ECO_CHECKS)/sram_hold_base/sram_hold.log
	{ $(SRAM_HOLD) $(RING_LAYOUT)/eco.odb $(BUILD)/place/chains.tsv $(ECO_CHECKS)/sram_hold_reset_high reset_high; test $$? -eq 1; } \
	  && grep -q 'sram hold: FAIL$$' $(ECO_CHECKS)/sram_hold_reset_high/sram_hold.log
# The equivalence checks hold scan_en at 0, so the wiring of the hold is checked apart: scan_en must reach every SRAM select
# pin and port gate enable of the patched netlist and of the ECO layout, and must be seen to miss all 36 in the base's netlist.
define hold_fanin
	mkdir -p $(ECO_CHECKS)/fanin
	SDC=$(FLOW_SDC) STAGE_IN=$(1) $(PNR) flow/hold_fanin.tcl > $(ECO_CHECKS)/fanin/$(2).log 2>&1 || { tail -5 $(ECO_CHECKS)/fanin/$(2).log; exit 1; }
	grep -h '^hold fanin: PASS' $(ECO_CHECKS)/fanin/$(2).log
endef
hold-fanin-netlist: $(RING)/synth/synth.v $(BUILD)/synth/synth.v
	$(call hold_fanin,$(RING)/synth/synth.v,synth)
	{ SDC=$(FLOW_SDC) STAGE_IN=$(BUILD)/synth/synth.v $(PNR) flow/hold_fanin.tcl > $(ECO_CHECKS)/fanin/base.log 2>&1; test $$? -ne 0; } \
	  && grep -q 'hold fanin: FAIL, 36 of 36 pins' $(ECO_CHECKS)/fanin/base.log
hold-fanin: hold-fanin-netlist $(RING_LAYOUT)/eco.odb
	$(call hold_fanin,$(RING_LAYOUT)/eco.odb,layout)
hold-unit: $(RING_DESIGN)
	python3 tests/unit/memory/run.py --source $(RING_SOURCE) --work $(ECO_CHECKS)/unit_memory
hold-mutants: $(RING_DESIGN)
	python3 eco/hold_mutants.py --source $(RING_SOURCE) --work $(ECO_CHECKS)/mutants
# The ring unit bench on the mended ring, and on this checkout's ring, where it must fail.
ring-unit: $(RING_DESIGN)
	mkdir -p $(ECO_CHECKS)
	python3 tests/unit/ring/run.py --source $(RING_SOURCE) --work $(ECO_CHECKS)/unit_ring
	{ python3 tests/unit/ring/run.py --source . --work $(ECO_CHECKS)/unit_ring_base > $(ECO_CHECKS)/unit_ring_base.log 2>&1; test $$? -eq 1; } \
	  && grep -q '^ring bench .*: [0-9]* checks, [1-9][0-9]* errors' $(ECO_CHECKS)/unit_ring_base.log
# One ring_clk edge short of the power-up minimum, ring_out must show the pass-through register's unknown power-up bit.
ring-short-reset: $(RING_DESIGN)
	{ XCHECK_PLUSARGS=+ring_reset_edges=39 $(XCHECK) $(ECO_CHECKS)/xcheck_short_ring rtl $(RING_RTL); test $$? -eq 1; } \
	  && grep '^xcheck: ring_out unknown' $(ECO_CHECKS)/xcheck_short_ring/xcheck.log
eco-checks: port-trace hold-fanin spare-picture sram-hold sram-hold-fails hold-unit hold-mutants ring-unit ring-short-reset $(RING)/synth/synth.v $(RING_LAYOUT)/eco.max.spef $(RING_LAYOUT)/eco.min.spef
	$(SCAN_SHIFT) $(RING_LAYOUT)/eco.odb $(BUILD)/place/chains.tsv $(ECO_CHECKS)/scan
	$(XCHECK) $(ECO_CHECKS)/xcheck_rtl rtl $(RING_RTL)
	$(XCHECK) $(ECO_CHECKS)/xcheck_synth netlist $(RING)/synth/synth.v
	$(XCHECK) $(ECO_CHECKS)/xcheck_routed netlist $(RING_LAYOUT)/eco.odb
	$(MAKE) clock-report CHECKS=$(ECO_CHECKS) CLOCK_DEF=$(RING_LAYOUT)/eco.def CLOCK_SLOW_SPEF=$(RING_LAYOUT)/eco.max.spef CLOCK_FAST_SPEF=$(RING_LAYOUT)/eco.min.spef
	$(MAKE) pin-check

# SIGN-OFF
# The base is built from a clean build to GDS, then the SRAM test hold's ECO on it and the register ring mend on that,
# and each of the three layouts is judged in one whole sign-off run at each grade, with its log in the build folder: the
# 90 MHz runs, then the 80 MHz runs. The runs of a grade go side by side only where memory allows: two side by side were
# killed for memory on a machine with 47 GB (run record 24), so they run side by side only when the machine has
# SIGNOFF_SIDE_BY_SIDE_GB available, and one after the other otherwise. The IHP reference is synthesized only: its bench
# and gate-level runs, its constraints on the synthesized netlist, and the timing of its netlist with ideal and placed
# wires. The project's own checks of the base and of the layout for the chip follow.
# SIGNOFF_FLAGS passes --release or --record to the block's runs.
SIGNOFF_90 ?= signoff/iliamna_fec_90.toml signoff/iliamna_fec_90_eco.toml signoff/iliamna_fec_90_ring.toml
SIGNOFF_80 ?= signoff/iliamna_fec.toml signoff/iliamna_fec_eco.toml signoff/iliamna_fec_ring.toml
SIGNOFF_SIDE_BY_SIDE_GB ?= 64
SIGNOFF_SIDE_BY_SIDE ?= $(shell awk '/^MemAvailable:/ { print ($$2 >= $(SIGNOFF_SIDE_BY_SIDE_GB) * 1048576) ? 1 : 0 }' /proc/meminfo)
define signoff_pair
	@if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then echo "signoff: $(1) side by side"; else echo "signoff: $(1) one after the other"; fi
	failed=0; pids=""; for config in $(1); do \
	  if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then \
	    signoff run $$config $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$$(basename $$config .toml).log 2>&1 & pids="$$pids $$!"; \
	  else \
	    signoff run $$config $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$$(basename $$config .toml).log 2>&1 || failed=1; \
	  fi; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for config in $(1); do tail -n 1 $(BUILD)/signoff_$$(basename $$config .toml).log; done; \
	test $$failed -eq 0
endef
signoff: gds hold-gds ring-gds ihp-synth
	$(call signoff_pair,$(SIGNOFF_90))
	$(call signoff_pair,$(SIGNOFF_80))
	signoff run signoff/iliamna_fec_ihp.toml --only design,bench,gatesim,size --out build/signoff/iliamna_fec_ihp
	signoff run signoff/iliamna_fec_ihp.toml --early $(BUILD)/ihp/synth/synth.v --out build/signoff/iliamna_fec_ihp.early
	$(MAKE) ihp-timing
	$(MAKE) checks
	$(MAKE) handoff
	$(MAKE) eco-checks

tools-present:
	@for command in $(REQUIRED_COMMANDS); do command -v $$command > /dev/null || { echo "missing: $$command"; exit 1; }; done

# PICTURE
picture: $(BUILD)/place/place.png
$(BUILD)/place/place.png: $(BUILD)/place/place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/place.def PICTURE_PNG=$@ openroad -exit -no_splash flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 || { tail -20 $(BUILD)/place/picture.log; exit 1; }

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/spares $(BUILD)/final $(BUILD)/eco

# HAND-OFF
# Views for chip integration from the ECO layout of release 2.3 and the IHP netlist of the same sources. This section never rebuilds its inputs, and stops when one is missing.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_DB := $(RING_LAYOUT)/eco.odb
HANDOFF_DEF := $(RING_LAYOUT)/eco.def
HANDOFF_GDS := $(RING_LAYOUT)/eco.gds
IHP_NETLIST := $(BUILD)/ihp/synth/synth.v
SLOW_CORNER := ss_100C_1v60
FAST_CORNER := ff_n40C_1v95
CORNER_LIB_$(SLOW_CORNER) := $(SLOW_LIB)
CORNER_LIB_$(FAST_CORNER) := $(FAST_LIB)
HANDOFF_SPEF_$(SLOW_CORNER) := $(RING_LAYOUT)/eco.max.spef
HANDOFF_SPEF_$(FAST_CORNER) := $(RING_LAYOUT)/eco.min.spef
HANDOFF_INPUTS := $(HANDOFF_DB) $(HANDOFF_GDS) $(IHP_NETLIST) $(SLOW_LIB) $(FAST_LIB) $(SRAM_LIBS) $(HANDOFF_SPEF_$(SLOW_CORNER)) $(HANDOFF_SPEF_$(FAST_CORNER))
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v .pg.v .func.sdc .shift.sdc .capture.sdc _90.func.sdc _90.shift.sdc _90.capture.sdc \
  .$(SLOW_CORNER).spef .$(FAST_CORNER).spef .$(SLOW_CORNER).lib .$(FAST_CORNER).lib) \
  $(HANDOFF)/ihp/$(TOP).v
HANDOFF_RUN = STAGE_IN=$(HANDOFF_DB) STAGE_OUT=$(HANDOFF) $(PNR)

handoff: $(HANDOFF)/SHA256SUMS
	$(call HANDOFF_CHECK,$(TOP)_90_ring,$(TOP)_90) --handoff $(HANDOFF) > $(HANDOFF_WORK)/check_90.log 2>&1; status=$$?; cat $(HANDOFF_WORK)/check_90.log; test $$status -eq 0
	$(call HANDOFF_CHECK,$(TOP)_ring,$(TOP)) --handoff $(HANDOFF) > $(HANDOFF_WORK)/check.log 2>&1; status=$$?; cat $(HANDOFF_WORK)/check.log; exit $$status
$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > $(@F)
	@cat $@

$(HANDOFF_WORK)/inputs.sha: FORCE
	@for file in $(HANDOFF_INPUTS); do test -s $$file || { echo "handoff: $$file is missing (make gds and make ihp-synth build the inputs)"; exit 1; }; done
	$(call stamp,$(HANDOFF_INPUTS) $(wildcard flow/handoff_*.tcl) $(SDC_FILES))

$(HANDOFF)/$(TOP).gds: $(HANDOFF_WORK)/inputs.sha
	cp $(HANDOFF_GDS) $@

$(HANDOFF)/ihp/$(TOP).v: $(HANDOFF_WORK)/inputs.sha
	mkdir -p $(@D)
	cp $(IHP_NETLIST) $@

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).pg.v &: $(HANDOFF_WORK)/inputs.sha
	$(HANDOFF_RUN) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }

# The parasitics are those of the closure report, extracted from the same layout as sign-off extracts it. Their date line
# is left empty, as the GDS has no record dates, so that a rebuild gives the same checksum.
$(HANDOFF)/$(TOP).%.spef: $(HANDOFF_WORK)/inputs.sha
	sed -e 's/^\*DATE .*/*DATE ""/' $(HANDOFF_SPEF_$*) > $@

# Each mode's SDC is written with its port budgets resolved against the routed clock trees, so it needs neither these scripts nor the sign-off helper.
# The 80 MHz grade's views keep release 1.3's names, and the 90 MHz grade's carry _90.
$(HANDOFF)/$(TOP).%.sdc: constraints/%.sdc $(HANDOFF)/$(TOP).$(SLOW_CORNER).spef $(HANDOFF)/$(TOP).$(FAST_CORNER).spef
	CORE_PERIOD_NS=12.5 VIEW=$(TOP).$* MODE=$* SDC=$< $(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	@grep 'handoff:' $(HANDOFF_WORK)/sdc_$*.log
$(HANDOFF)/$(TOP)_90.%.sdc: constraints/%.sdc $(HANDOFF)/$(TOP).$(SLOW_CORNER).spef $(HANDOFF)/$(TOP).$(FAST_CORNER).spef
	CORE_PERIOD_NS=11.111 VIEW=$(TOP)_90.$* MODE=$* SDC=$< $(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_90_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_90_$*.log; exit 1; }
	@grep 'handoff:' $(HANDOFF_WORK)/sdc_90_$*.log

$(HANDOFF_WORK)/$(TOP).func.sdc: $(HANDOFF)/$(TOP).func.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/$(TOP).%.lib: $(HANDOFF)/$(TOP).%.spef $(HANDOFF_WORK)/$(TOP).func.sdc
	CORNER=$* CORNER_LIB=$(CORNER_LIB_$*) MODEL_SDC=$(HANDOFF_WORK)/$(TOP).func.sdc $(HANDOFF_RUN) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/lib_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/lib_$*.log; exit 1; }
	@grep 'handoff:' $(HANDOFF_WORK)/lib_$*.log

# VIEW CHECKS
# The abstract, the timing views, the netlist and the parasitics are held to the layout and to the sign-off run that judged it.
# Each grade's functional SDC is held to that grade's sign-off run.
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CHECK = python3 scripts/check_handoff.py --top $(TOP) --signoff $(HANDOFF_SIGNOFF)/$(1) --layout $(HANDOFF_DEF) \
  --sdc $(HANDOFF)/$(2).func.sdc --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
  --corner $(SLOW_CORNER) $(SLOW_LIB) --corner $(FAST_CORNER) $(FAST_LIB)

# PIN CHECK
# The ECO layout's pins against the pin map, and its pin buffers and pin loads, the latter from the hand-off timing views.
pin-check: $(HANDOFF_DEF) $(HANDOFF)/$(TOP).$(SLOW_CORNER).lib $(HANDOFF)/$(TOP).$(FAST_CORNER).lib
	$(FLOORPLAN_CHECK) --def $(HANDOFF_DEF) --chains $(BUILD)/place/chains.tsv \
	  --liberty $(SLOW_CORNER)=$(HANDOFF)/$(TOP).$(SLOW_CORNER).lib --liberty $(FAST_CORNER)=$(HANDOFF)/$(TOP).$(FAST_CORNER).lib

# The check must also fail on a copy of the views with ring_in moved 20 um along the abstract's north edge and the late
# clock-to-output arc of byte_valid gone from the slow view.
HANDOFF_DAMAGED := $(HANDOFF_WORK)/damaged
.PHONY: handoff-check-damaged
handoff-check-damaged: $(HANDOFF)/SHA256SUMS
	rm -rf $(HANDOFF_DAMAGED)
	mkdir -p $(HANDOFF_DAMAGED)
	for file in $(TOP).v $(TOP).$(SLOW_CORNER).spef $(TOP).$(FAST_CORNER).spef $(TOP).$(FAST_CORNER).lib; do ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_DAMAGED)/$$file; done
	awk '/^  PIN ring_in$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 20; $$4 += 20; $$0 = "        " $$0; pin = 0 } { print }' \
	  $(HANDOFF)/$(TOP).lef > $(HANDOFF_DAMAGED)/$(TOP).lef
	awk '/^    pin\("byte_valid"\)/ { pin = 1 } pin && /^      timing\(\) \{/ && ++arcs == 2 { skip = 1 } !skip { print } skip && /^      \}$$/ { skip = 0; pin = 0 }' \
	  $(HANDOFF)/$(TOP).$(SLOW_CORNER).lib > $(HANDOFF_DAMAGED)/$(TOP).$(SLOW_CORNER).lib
	{ $(call HANDOFF_CHECK,$(TOP)_ring,$(TOP)) --handoff $(HANDOFF_DAMAGED) --lef $(HANDOFF_DAMAGED)/$(TOP).lef > $(HANDOFF_DAMAGED)/check.log 2>&1; test $$? -eq 1; } \
	  && grep 'FAIL lef pin ring_in' $(HANDOFF_DAMAGED)/check.log && grep 'FAIL liberty $(SLOW_CORNER) byte_valid: 0 late' $(HANDOFF_DAMAGED)/check.log
