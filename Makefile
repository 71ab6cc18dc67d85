DESIGN := gharial_cce
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Part: empty for the 800 MHz part, 900 for the 900 MHz grade ('make GRADE=900 TARGET', or
# 'make TARGET-900'), tall for the derivative in a tall outline ('make GRADE=tall TARGET', or
# 'make TARGET-tall'). A part has its own design file, which holds its clock period and is
# the one place that the bench, power, reset and gate scripts read it from; its own layout
# settings over flow/settings.tcl; and its own build, measurement and sign-off folders and
# committed views, all named with the suffix. The grade has its own functional constraints;
# the derivative has its own floorplan, pin order and first placement, and is built from the
# revision-B sources (TALL_SRC).
GRADE ?=
SUFFIX := $(if $(GRADE),_$(GRADE))
DESIGN_FILE := design$(SUFFIX).json
PERIOD_NS := $(shell python3 scripts/design_period.py $(DESIGN_FILE))
ifeq ($(PERIOD_NS),)
$(error no clock period in $(DESIGN_FILE))
endif
GRADE_SETTINGS := $(if $(GRADE),flow/settings$(SUFFIX).tcl)
BUILD ?= build/flow$(SUFFIX)
MEASURE ?= build/measure$(SUFFIX)
# The part's sign-off configuration (signoff/gharial_cce.toml, signoff/gharial_cce_900.toml),
# whose runs write build/signoff/CONFIG, and the folder of its release tables
CONFIG := $(DESIGN)$(SUFFIX)
RELEASE := build/release$(SUFFIX)
# The grade's synthesis searches longer (about 50 s in place of 20), which keeps its cells at
# the 800 MHz part's area (the floorplan check allows the first placement 54% of the fixed
# core) and still meets 1.111 ns by the estimate; at the default effort the trial's first
# placement read 54.06%.
SYNTH_OPTIONS := $(if $(filter 900,$(GRADE)),-effort high)

RTL_SOURCES := rtl/cce_pkg.sv $(filter-out rtl/cce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The derivative's copy of the revision-B sources, made by 'make tall-src' (below)
TALL_SRC := build/tall_src
ifeq ($(GRADE),tall)
RTL := $(patsubst rtl/%,$(TALL_SRC)/rtl/%,$(RTL_SOURCES))
SDC_FUNC := constraints/gharial_cce_func.sdc
else
RTL := $(RTL_SOURCES)
SDC_FUNC := constraints/gharial_cce$(SUFFIX)_func.sdc
endif
SDC_SHIFT := constraints/gharial_cce_shift.sdc
# What the shift mode's Liberty views and endpoint reports add to the shift constraints
SDC_SHIFT_VIEW := constraints/gharial_cce_shift_view.sdc

.PHONY: all synth equiv-synth floorplan pdn scan global_place place cts global_route \
	route fill eco final views scan-arcs sdc gds image floorplan-image pins handoff handoff-commit handoff-repeat \
	release-views release-figures ci ci-flow signoff-early signoff-ci clean-flow model-check reset-x \
	reset-x-netlist scan-shift signoff signoff-part signoff-part-800 signoff-part-900 signoff-part-tall power-window-check gate-check assertion-check spare-checks floorplan-checks pin-order-checks \
	drc-draws drc-coverage drc-eco drc-eco-preview eco-metal eco-measure eco-nets
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

# Sources count by content, not by date, so that a fresh checkout redoes only the
# stages whose sources changed: each source has a stamp that is rewritten only when
# the file's hash changes, and the stages depend on the stamps.
STAMPS := $(BUILD)/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@; }
.PHONY: FORCE
FORCE:

include tools/tools.mk
include scripts/measure.mk

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(GRADE_SETTINGS) $(PNR_TOOL_TCL) $(SDC_FUNC)
# The stages whose scripts a floorplan of its own replaces: the derivative has its own
# floorplan, pin order and first placement
LAYOUT_SUFFIX := $(filter _tall,$(SUFFIX))
FLOORPLAN_TCL := flow/floorplan$(LAYOUT_SUFFIX).tcl
PIN_ORDER := flow/pin_order$(LAYOUT_SUFFIX).txt
GLOBAL_PLACE_TCL := flow/global_place$(LAYOUT_SUFFIX).tcl

all: handoff

synth: $(BUILD)/synth.v
equiv-synth: $(EQ_SYNTH)/pass

# Layout stages, each from the database of the one before
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/3_scan_swap.odb
global_place: $(BUILD)/4_global_place.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
global_route: $(BUILD)/7_global_route.odb
route: $(BUILD)/8_detail_route.odb
fill: $(BUILD)/9_fill.odb
eco: $(BUILD)/10_eco_shift.odb
final: $(BUILD)/final.def

$(BUILD)/1_floorplan.odb: $(BUILD)/synth.v $(call content,$(FLOORPLAN_TCL) flow/floorplan_outline.tcl $(PIN_ORDER) $(FLOW_COMMON))
	$(call run_pnr,$(FLOORPLAN_TCL),1_floorplan)

$(BUILD)/2_pdn.odb: $(BUILD)/1_floorplan.odb $(call content,flow/pdn.tcl $(FLOW_COMMON))
	$(call run_pnr,flow/pdn.tcl,2_pdn)

$(BUILD)/3_scan_swap.odb: $(BUILD)/2_pdn.odb $(call content,flow/scan_swap.tcl $(FLOW_COMMON))
	$(call run_pnr,flow/scan_swap.tcl,3_scan_swap)

$(BUILD)/4_global_place.odb: $(BUILD)/3_scan_swap.odb $(call content,$(GLOBAL_PLACE_TCL) flow/global_place_common.tcl flow/spares.tcl $(FLOW_COMMON))
	$(call run_pnr,$(GLOBAL_PLACE_TCL),4_global_place)

$(BUILD)/5_place.odb: $(BUILD)/4_global_place.odb $(call content,flow/place.tcl $(FLOW_COMMON))
	$(call run_pnr,flow/place.tcl,5_place)

$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb $(call content,flow/cts.tcl $(FLOW_COMMON))
	$(call run_pnr,flow/cts.tcl,6_cts)

$(BUILD)/7_global_route.odb: $(BUILD)/6_cts.odb $(call content,flow/global_route.tcl $(FLOW_COMMON))
	$(call run_pnr,flow/global_route.tcl,7_global_route)

$(BUILD)/8_detail_route.odb: $(BUILD)/7_global_route.odb $(call content,flow/detail_route.tcl $(FLOW_COMMON))
	$(call run_pnr,flow/detail_route.tcl,8_detail_route)

$(BUILD)/9_fill.odb: $(BUILD)/8_detail_route.odb $(call content,flow/fill.tcl $(FLOW_COMMON))
	$(call run_pnr,flow/fill.tcl,9_fill)

$(BUILD)/10_eco.odb: $(BUILD)/9_fill.odb $(call content,flow/eco.tcl $(FLOW_COMMON))
	$(call run_pnr,flow/eco.tcl,10_eco)

# The same ECO in the shift mode: hold only, to the same margin
$(BUILD)/10_eco_shift.odb: $(BUILD)/10_eco.odb $(call content,flow/eco.tcl $(SDC_SHIFT) $(FLOW_COMMON))
	$(call run_pnr,flow/eco.tcl,10_eco_shift,SDC_FILE=$(SDC_SHIFT) FLOW_MODE=shift)

$(BUILD)/final.def $(BUILD)/$(DESIGN).v $(BUILD)/$(DESIGN).spef $(BUILD)/$(DESIGN).lef &: \
		$(BUILD)/10_eco_shift.odb $(call content,flow/final.tcl $(FLOW_COMMON))
	$(call run_pnr,flow/final.tcl,final)

# Liberty of the block in each mode, one corner a session. The shift views read additions
# to the shift constraints, so that the flops behind clock gates are timed with scan_en held.
FUNC_VIEWS := $(BUILD)/$(DESIGN)_slow.lib $(BUILD)/$(DESIGN)_fast.lib
SHIFT_VIEWS := $(BUILD)/$(DESIGN)_shift_slow.lib $(BUILD)/$(DESIGN)_shift_fast.lib
views: $(FUNC_VIEWS) $(SHIFT_VIEWS)
$(FUNC_VIEWS): $(BUILD)/$(DESIGN)_%.lib: $(BUILD)/final.def $(call content,flow/views.tcl $(FLOW_COMMON))
	$(call run_pnr,flow/views.tcl,views_$*,FLOW_CORNERS=$* VIEW_LIBRARY=$(CONFIG))
$(SHIFT_VIEWS): $(BUILD)/$(DESIGN)_shift_%.lib: $(BUILD)/final.def \
		$(call content,flow/views.tcl $(SDC_SHIFT) $(SDC_SHIFT_VIEW) $(FLOW_COMMON))
	$(call run_pnr,flow/views.tcl,views_shift_$*,FLOW_CORNERS=$* FLOW_MODE=shift SDC_FILE=$(SDC_SHIFT) \
	    SDC_VIEW_ADDITIONS=$(SDC_SHIFT_VIEW) VIEW_LIBRARY=$(CONFIG))

# The shift views' arcs on the 32 scan ports beside the shift-mode slacks of the last
# sign-off run of this layout (SCAN_SLACKS: its output folder), as a table for the release
# notes; fails on a scan port without an arc
SCAN_SLACKS ?= build/signoff/$(CONFIG)
scan-arcs: $(SHIFT_VIEWS)
	@mkdir -p $(RELEASE)
	python3 scripts/scan_arcs.py --slow $(BUILD)/$(DESIGN)_shift_slow.lib --fast $(BUILD)/$(DESIGN)_shift_fast.lib \
	    --signoff $(SCAN_SLACKS) --output $(RELEASE)/scan_arcs.rst

# Constraints of each mode as timed on the layout, each written from the part's own
# constraints of that mode
sdc: $(BUILD)/$(DESIGN)_func.sdc $(BUILD)/$(DESIGN)_shift.sdc
$(BUILD)/$(DESIGN)_func.sdc: $(BUILD)/final.def $(BUILD)/$(DESIGN).spef $(call content,flow/sdc.tcl $(SDC_FUNC) $(FLOW_COMMON))
	$(call run_pnr,flow/sdc.tcl,sdc_func,SDC_FILE=$(SDC_FUNC) FLOW_MODE=func)
$(BUILD)/$(DESIGN)_shift.sdc: $(BUILD)/final.def $(BUILD)/$(DESIGN).spef $(call content,flow/sdc.tcl $(SDC_SHIFT) $(FLOW_COMMON))
	$(call run_pnr,flow/sdc.tcl,sdc_shift,SDC_FILE=$(SDC_SHIFT) FLOW_MODE=shift)

# Pins by edge and order, with layer and position, as the LEF abstract places them
pins: $(BUILD)/$(DESIGN)_pins.txt
$(BUILD)/$(DESIGN)_pins.txt: $(BUILD)/$(DESIGN).lef scripts/check_pin_order.py
	python3 scripts/check_pin_order.py $< --write $@

# GDS: the DEF merged with the cells' layouts; the SRAM abstracts have none
gds: $(BUILD)/$(DESIGN).gds
$(BUILD)/$(DESIGN).gds: $(BUILD)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/klayout.lyt \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	    --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; exit 1)

# Layout picture
image: $(BUILD)/$(DESIGN).png
$(BUILD)/$(DESIGN).png: $(BUILD)/final.def flow/image.tcl scripts/layout_common.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD)/final.def IMAGE_FILE=$@ \
	    $(OPENROAD) -no_splash -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1 || (tail -20 $(BUILD)/logs/image.log; exit 1)

# Picture of the derivative's floorplan ('make floorplan-image-tall'): the units, rulers across its
# pin channels, bank channels and corridor, and a mark at each routing cell that the global
# route's congestion report lists
floorplan-image: $(BUILD)/$(DESIGN)_floorplan.png
$(BUILD)/$(DESIGN)_floorplan.png: $(BUILD)/final.def $(BUILD)/reports/7_congestion.rpt flow/image_floorplan.tcl scripts/layout_common.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD)/final.def IMAGE_FILE=$@ \
	    CONGESTION_FILE=$(BUILD)/reports/7_congestion.rpt $(OPENROAD) -no_splash -exit flow/image_floorplan.tcl \
	    > $(BUILD)/logs/image_floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/image_floorplan.log; exit 1)

HANDOFF_VIEWS := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(DESIGN)_slow.lib \
	$(DESIGN)_fast.lib $(DESIGN)_shift_slow.lib $(DESIGN)_shift_fast.lib $(DESIGN)_func.sdc \
	$(DESIGN)_shift.sdc $(DESIGN)_pins.txt
handoff: $(addprefix $(BUILD)/,$(HANDOFF_VIEWS)) image

# The small views that chip integration reads first, committed in views/; the sign-off
# configuration lists each under [[rebuilt]], so every run proves them equal to the ones
# it has just built. Run on the layout that is released, and commit the folder.
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_shift_slow.lib \
	$(DESIGN)_shift_fast.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_pins.txt
handoff-commit: $(addprefix $(BUILD)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	for view in $(COMMITTED_VIEWS); do cp $(BUILD)/$$view views/$(DESIGN)$(SUFFIX)$${view#$(DESIGN)}; done

# Every view built a second time from the same routed database, in a folder of its own,
# and the table of sizes, SHA-256 sums and differences for the release notes. The copy
# of the database keeps make from building it again there.
REPEAT ?= build/repeat$(SUFFIX)
handoff-repeat: $(BUILD)/10_eco_shift.odb
	rm -rf $(REPEAT)
	@mkdir -p $(REPEAT)
	cp $< $(REPEAT)/10_eco_shift.odb
	$(MAKE) --no-print-directory BUILD=$(REPEAT) -o $(REPEAT)/10_eco_shift.odb $(addprefix $(REPEAT)/,$(HANDOFF_VIEWS))

release-views: handoff handoff-repeat
	@mkdir -p $(RELEASE)
	python3 scripts/view_digest.py $(BUILD) $(REPEAT) --output $(RELEASE)/views.rst

# Targets against results, from the last whole sign-off run and the measurement logs
release-figures:
	@mkdir -p $(RELEASE)
	python3 scripts/release_figures.py --design $(DESIGN_FILE) --report build/signoff/$(CONFIG)/report.json \
	    --limits signoff/$(CONFIG).limits.toml --config signoff/$(CONFIG).toml --measure $(MEASURE) \
	    --output $(RELEASE)/figures.rst

# Metal-only ECO on a signed-off layout (BASE, its build folder). The change file (format in
# eco/README.rst) maps new or rewired gates onto spare cells; only the nets it touches are routed again, in a session where
# every other net is held as fixed special wiring, and their new wiring is spliced into the base
# DEF. Every cell, fill cell and other wire stays as it is. The ECO layout and its views go to
# ECO_BUILD, which the ECO sign-off configuration reads.
BASE ?= $(BUILD)
ECO_BUILD ?= $(ECN_BUILD)
# The change that eco-metal makes and that the checks of its layout read: ECO_CHANGE when it is
# set, else the part's revision-B change. ECO_CHANGE itself stays empty for the released layouts.
ECO_METAL_CHANGE ?= $(or $(ECO_CHANGE),$(ECN_CHANGE))
ECO_THREADS ?= 4
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(ECO_BUILD)/reports SDC_FILE=$(SDC_FUNC) \
	PNR_TOOL_TCL=$(PNR_TOOL_TCL) ECO_BASE_DEF=$(BASE)/final.def ECO_CHANGE=$(ECO_METAL_CHANGE) ECO_DIR=$(ECO_BUILD)
ECO_OUT := final.def $(DESIGN).spef $(DESIGN).v $(DESIGN).lef
eco-metal:
	@test -f $(BASE)/final.def || { echo "FAIL eco-metal: $(BASE)/final.def is missing"; exit 1; }
	rm -rf $(ECO_BUILD)
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ENV) RESULTS_DIR=$(ECO_BUILD) $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit flow/eco_route.tcl \
	    > $(ECO_BUILD)/logs/eco_route.log 2>&1 || (tail -40 $(ECO_BUILD)/logs/eco_route.log; exit 1)
	@grep -E '^ECO' $(ECO_BUILD)/logs/eco_route.log
	python3 flow/eco_def.py splice $(BASE)/final.def $(ECO_BUILD)/route.def $(ECO_BUILD)/routed_nets.txt \
	    $(ECO_BUILD)/removed_nets.txt --output $(ECO_BUILD)/final.def
	python3 flow/eco_def.py check $(BASE)/final.def $(ECO_BUILD)/final.def $(ECO_BUILD)/routed_nets.txt \
	    $(ECO_BUILD)/removed_nets.txt --change $(ECO_METAL_CHANGE)
	$(ECO_ENV) RESULTS_DIR=$(ECO_BUILD) $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit flow/eco_final.tcl \
	    > $(ECO_BUILD)/logs/eco_final.log 2>&1 || (tail -40 $(ECO_BUILD)/logs/eco_final.log; exit 1)
	@grep -E '^(ECO|Stage|worst slack|tns|Design area)' $(ECO_BUILD)/logs/eco_final.log
	python3 flow/eco_def.py lef-order $(ECO_BUILD)/$(DESIGN).lef
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) $(addprefix -o $(ECO_BUILD)/,$(ECO_OUT)) $(ECO_BUILD)/$(DESIGN).gds

# Clock skew, the worst paths of each mode, the cell mix and the spare cells on the ECO layout,
# with the spares that its change uses judged as ordinary cells
eco-measure:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) MEASURE=$(ECO_BUILD)/measure ECO_CHANGE=$(ECO_METAL_CHANGE) \
	    $(addprefix -o $(ECO_BUILD)/,$(ECO_OUT)) clock-report worst-paths cell-mix spare-report

# The nets that the ECO sign-off run found rerouted against the change's own list, and the
# clock nets among them against the ones that the change declares
ECO_SIGNOFF ?= $(ECN_SIGNOFF)
eco-nets:
	python3 scripts/eco_nets.py $(ECO_SIGNOFF)/report.json $(ECO_BUILD)/routed_nets.txt \
	    $(ECO_BUILD)/removed_nets.txt --base-def $(BASE)/final.def --eco-def $(ECO_BUILD)/final.def \
	    --eco-change $(ECO_METAL_CHANGE)

# $(call source_copy,FOLDER,PATCHES): copies of rtl/ and tb/ in FOLDER with the patches applied
# in the order given; a patch that does not apply exactly stops here. Each revision's copy names
# its own patches, so that a patch in eco/ for one revision leaves the others' copies as they are.
define source_copy
	rm -rf $(1)
	@mkdir -p $(1)
	cp -r rtl tb $(1)/
	@for patch in $(2); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < $$patch || { echo "FAIL source copy $(1): $$patch does not apply to rtl/ and tb/"; rm -rf $(1); exit 1; }; \
	done
	@touch $(1)/applied
endef
# A stamp rule of a source copy's own, written under a name of the writer's process, so that
# two parts' runs side by side see one copy
define copy_stamps
$(1)/%.sha: FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $$* > $$@.new.$$$$$$$$ && { cmp -s $$@.new.$$$$$$$$ $$@ && rm -f $$@.new.$$$$$$$$ || mv $$@.new.$$$$$$$$ $$@; }
endef

# Revision B of the two parts: the revision-B patches applied to copies of rtl/ and tb/ in
# $(ECN_SRC). The revision-B design files (design_ecn.json, design_900_ecn.json) name these copies.
ECN_SRC ?= build/ecn
ECN_PATCHES := eco/rtl.patch eco/tb.patch
.PHONY: ecn-src tall-src
# Its stamps are shared by both parts, so that the two parts' runs side by side see one copy
ECN_STAMPS := build/ecn_stamps
$(eval $(call copy_stamps,$(ECN_STAMPS)))
ecn-src: $(ECN_SRC)/applied
$(ECN_SRC)/applied: $(addprefix $(ECN_STAMPS)/,$(addsuffix .sha,$(ECN_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*)))
	$(call source_copy,$(ECN_SRC),$(ECN_PATCHES))

# The derivative: the revision-B patches named again for its own copy in $(TALL_SRC), with its
# own stamps; design_tall.json names this copy
TALL_PATCHES := eco/rtl.patch eco/tb.patch
TALL_STAMPS := build/tall_src_stamps
$(eval $(call copy_stamps,$(TALL_STAMPS)))
tall-src: $(TALL_SRC)/applied
$(TALL_SRC)/applied: $(addprefix $(TALL_STAMPS)/,$(addsuffix .sha,$(TALL_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*)))
	$(call source_copy,$(TALL_SRC),$(TALL_PATCHES))
# The derivative's stages read the copy's RTL through content stamps, which need the copy first
ifeq ($(GRADE),tall)
$(addprefix $(STAMPS)/,$(addsuffix .sha,$(RTL))): $(TALL_SRC)/applied
endif

# The revision-B RTL synthesized at the part's period, as the reference of the revision-B
# configuration's equivalence check (files.synth)
ECN_RTL := $(patsubst rtl/%,$(ECN_SRC)/rtl/%,$(RTL_SOURCES))
ECN_SYNTH := build/ecn_synth$(SUFFIX)
.PHONY: ecn-synth
ecn-synth: ecn-src
	$(MAKE) --no-print-directory BUILD=$(ECN_SYNTH) RTL="$(ECN_RTL)" $(ECN_SYNTH)/synth.v

# Revision B on a part's released layout: the change file eco/ecn_PART.change (made from that
# layout's DEF by scripts/ecn_change.py; ecn-change-check makes it again and compares), the
# metal-only ECO layout in ECN_BUILD, its views, its sign-off, the rerouted nets against the
# change, the project's own measurements with the used spares read from the change, and the slack
# of every register that the change touches or whose clock net it reroutes, before and after.
ECN_PART := $(if $(GRADE),$(GRADE),800)
ECN_CHANGE := eco/ecn_$(ECN_PART).change
ECN_BUILD := build/eco_ecn$(SUFFIX)
ECN_CONFIG := $(CONFIG)_ecn
ECN_SIGNOFF := build/signoff/$(CONFIG)-ecn
ECN_ENDPOINTS := $(ECN_BUILD)/endpoints
.PHONY: ecn-change ecn-change-check ecn-eco ecn-views ecn-image ecn-mutants ecn-handoff-commit ecn-measure ecn-endpoints ecn-lef ecn-signoff

ecn-change: $(BUILD)/final.def
	@mkdir -p $(ECN_BUILD)
	python3 scripts/ecn_change.py --def $< --part $(ECN_PART) --platform $(PLATFORM_DIR) --output $(ECN_CHANGE)

ecn-change-check: $(BUILD)/final.def
	@mkdir -p build/ecn_change
	python3 scripts/ecn_change.py --def $< --part $(ECN_PART) --platform $(PLATFORM_DIR) \
	    --output build/ecn_change/ecn_$(ECN_PART).change > /dev/null
	@cmp build/ecn_change/ecn_$(ECN_PART).change $(ECN_CHANGE) && echo "PASS ecn-change-check: $(ECN_CHANGE) is made from $<" \
	    || { echo "FAIL ecn-change-check: $(ECN_CHANGE) differs from the one made from $<"; exit 1; }

ecn-eco: $(BUILD)/final.def
	$(MAKE) --no-print-directory eco-metal BASE=$(BUILD) ECO_BUILD=$(ECN_BUILD) ECO_CHANGE=$(ECN_CHANGE)

ECN_KEEP := $(addprefix -o $(ECN_BUILD)/,$(ECO_OUT) final.odb)
# The Liberty library of a revision-B layout is named after its configuration (gharial_cce_ecn,
# gharial_cce_900_ecn); the cell is gharial_cce, as in every part
# Picture of the revision-B change: the rerouted nets and the used spares over the outlines
ecn-image: $(ECN_BUILD)/$(DESIGN)_ecn.png
$(ECN_BUILD)/$(DESIGN)_ecn.png: $(ECN_BUILD)/final.def $(ECN_BUILD)/routed_nets.txt $(ECN_CHANGE) flow/image_eco.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$< NETS_FILE=$(ECN_BUILD)/routed_nets.txt \
	    CHANGE_FILE=$(ECN_CHANGE) IMAGE_FILE=$@ $(OPENROAD) -no_splash -exit flow/image_eco.tcl \
	    > $(ECN_BUILD)/logs/image_eco.log 2>&1 || (tail -20 $(ECN_BUILD)/logs/image_eco.log; exit 1)

ecn-views:
	$(MAKE) --no-print-directory BUILD=$(ECN_BUILD) CONFIG=$(ECN_CONFIG) $(ECN_KEEP) $(addprefix $(ECN_BUILD)/,$(COMMITTED_VIEWS))

ecn-handoff-commit: ecn-views
	for view in $(COMMITTED_VIEWS); do cp $(ECN_BUILD)/$$view views/$(DESIGN)$(SUFFIX)_ecn$${view#$(DESIGN)}; done

# The revision-B layout's abstract must be the released part's, byte for byte
ecn-lef:
	@cmp $(ECN_BUILD)/$(DESIGN).lef views/$(DESIGN)$(SUFFIX).lef && \
	    echo "PASS ecn-lef: the revision-B LEF equals views/$(DESIGN)$(SUFFIX).lef" || \
	    { echo "FAIL ecn-lef: the revision-B LEF differs from views/$(DESIGN)$(SUFFIX).lef"; exit 1; }

# The revision-B layout measured with its own design file (the revision-B bench drives the power
# workload) and the used spares read from its change
ecn-measure: ecn-src
	$(MAKE) --no-print-directory -k BUILD=$(ECN_BUILD) MEASURE=$(ECN_BUILD)/measure ECO_CHANGE=$(ECN_CHANGE) \
	    DESIGN_FILE=design$(SUFFIX)_ecn.json CONFIG=$(ECN_CONFIG) $(ECN_KEEP) measure reset-x-netlist

ECN_SESSIONS := $(foreach layout,base eco,$(foreach mode,func shift,$(foreach corner,SS FF,$(layout).$(mode).$(corner))))
ecn-endpoints:
	@mkdir -p $(ECN_ENDPOINTS)
	@echo $(ECN_SESSIONS) | tr ' ' '\n' | xargs -P 4 -I{} sh -c 'set -- $$(echo {} | tr . " "); \
	    folder=$$( [ $$1 = base ] && echo $(BUILD) || echo $(ECN_BUILD) ); \
	    sdc=$$( [ $$2 = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT) ); \
	    $(MEASURE_ENV) DEF_FILE=$$folder/final.def SPEF_FILE=$$folder/$(DESIGN).spef SDC_FILE=$$sdc \
	        SDC_VIEW_ADDITIONS=$(SDC_SHIFT_VIEW) CORNER=$$3 MODE=$$2 \
	        CHANGE_FILE=$(ECN_CHANGE) REPORT_FILE=$(ECN_ENDPOINTS)/{}.txt \
	        $(OPENROAD) -threads 2 -no_splash -exit scripts/eco_endpoints.tcl > $(ECN_ENDPOINTS)/{}.log 2>&1 \
	        || { echo "FAIL ecn-endpoints: session {}"; tail -5 $(ECN_ENDPOINTS)/{}.log; exit 1; }'
	python3 scripts/eco_endpoint_table.py $(ECN_ENDPOINTS) --output $(ECN_ENDPOINTS)/table.rst

ecn-signoff: ecn-src ecn-synth
	@status=0; \
	$(MAKE) --no-print-directory ecn-change-check || status=1; \
	$(MAKE) --no-print-directory ecn-eco && $(MAKE) --no-print-directory ecn-views || status=1; \
	signoff run signoff/$(ECN_CONFIG).toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k eco-nets ecn-lef ecn-measure ecn-endpoints || status=1; \
	exit $$status

# Own checks of the function: the reference model against the hand-checked vectors, and
# the four-state reset simulation of the RTL and of a netlist
model-check:
	@mkdir -p build/model
	verilator --binary --timing -Wno-fatal model/cce_model_pkg.sv tests/model_check_tb.sv \
	    --top-module cce_model_check_tb -Mdir build/model/obj > build/model/build.log 2>&1 \
	    || (tail -20 build/model/build.log; exit 1)
	build/model/obj/Vcce_model_check_tb +cases_dir=tests/cases

# Registers that the reset and shift simulations name on their own: the derivative's ECN_OFF,
# an ordinary scan flop there (the reset simulation requires it known after reset, the shift
# simulation loads and unloads it through its chain)
NAMED_FLOPS := $(if $(filter tall,$(GRADE)),u_csr.ecn_off)

reset-x:
	DESIGN_FILE=$(DESIGN_FILE) VERIF_BUILD=build/verif$(SUFFIX) RESET_FLOPS='$(NAMED_FLOPS)' scripts/reset_x/run.sh

reset-x-netlist: $(BUILD)/$(DESIGN).v
	DESIGN_FILE=$(DESIGN_FILE) VERIF_BUILD=build/verif$(SUFFIX) ECO_CHANGE=$(ECO_CHANGE) RESET_FLOPS='$(NAMED_FLOPS)' \
	    scripts/reset_x/run.sh $<

scan-shift: $(BUILD)/$(DESIGN).v
	VERIF_BUILD=build/verif$(SUFFIX) SCAN_FLOPS='$(NAMED_FLOPS)' scripts/scan_shift/run.sh $<

# The clock gates of the lanes and the cube root, judged by probes bound into the bench from
# tests/gate_check in every bench run: no gated-clock edge while the block is idle, and the cube
# root's step gate closed once a root has had its eleven steps
gate-check:
	FLOW_HOME=$(FLOW_HOME) DESIGN_FILE=$(DESIGN_FILE) GATE_BUILD=build/gate_check$(SUFFIX) tests/gate_check/run.sh

# The flop checks that leave the spare flops out (floorplan check, placed design, cell mix),
# each passing the layout and failing on a copy with one spare flop renamed out of the pattern;
# then those that read a metal-only change file (floorplan check, cell mix, spare report, reset
# simulation, ECO nets) on a copy with one spare flop on a clock leaf, each passing with a change
# file that lists it and failing without
spare-checks: $(BUILD)/4_global_place.def $(BUILD)/4_global_place.odb $(BUILD)/$(DESIGN).v $(BUILD)/final.def
	BUILD=$(BUILD) DESIGN_FILE=$(DESIGN_FILE) PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD=$(OPENROAD) PNR="$(LAYPNR)" \
	    MEASURE_THREADS=$(MEASURE_THREADS) FLOW_HOME=$(FLOW_HOME) tests/spare_checks/run.sh

# The floorplan check passing the part's first placement and failing copies of it, of the part's
# settings and of its pin order with one fault each ('make floorplan-checks-tall' for the derivative)
floorplan-checks: $(BUILD)/4_global_place.def
	BUILD=$(BUILD) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) PIN_ORDER=$(PIN_ORDER) PLATFORM_DIR=$(PLATFORM_DIR) \
	    OPENROAD=$(OPENROAD) MEASURE_THREADS=$(MEASURE_THREADS) tests/floorplan_checks/run.sh

# The pin-order check passing the part's LEF abstract against its own integration notes, and
# failing on a copy of the LEF with two pins exchanged, on a pin order that lists a port twice,
# on the other floorplan's notes and on notes that publish the other pin order file
pin-order-checks: $(BUILD)/$(DESIGN).lef $(PIN_ORDER_DOC) $(PIN_ORDER)
	LEF_FILE=$< PIN_ORDER_DOC=$(PIN_ORDER_DOC) PIN_ORDER=$(PIN_ORDER) WORK=build/pin_order_checks$(SUFFIX) \
	    tests/pin_order_checks/run.sh

# Each part's committed SDC views against the constraints of each mode that its sign-off
# configuration times the layout with: clocks, port budgets, reset bound, case values, derates,
# drivers and loads
SDC_VIEW_CONFIGS := $(DESIGN) $(DESIGN)_ecn $(DESIGN)_900 $(DESIGN)_900_ecn $(DESIGN)_tall
.PHONY: check-sdc-views sdc-view-checks
check-sdc-views:
	python3 scripts/check_sdc_view.py $(foreach config,$(SDC_VIEW_CONFIGS),--config signoff/$(config).toml)

# The SDC view check passing a committed view against its own constraints and failing on it
# against another part's constraints and on copies with one fault each
sdc-view-checks:
	WORK=build/sdc_view_checks tests/sdc_view_checks/run.sh

# Each patch in tests/assertions is a deliberate bug, applied to a copy of the RTL, that the
# RTL assertions named in its header must catch in bench runs; the RTL as it stands must pass
# those runs without an assertion message
# The power measurement's window check seen to fail on windows of the other part's period
power-window-check:
	FLOW_HOME=$(FLOW_HOME) tests/power_window/run.sh

# The mutants of the revision-B logic (tests/ecn_mutants), each caught by the revision-B run
ecn-mutants: ecn-src
	DESIGN_FILE=design_ecn.json FLOW_HOME=$(FLOW_HOME) tests/ecn_mutants/run.sh

assertion-check:
	FLOW_HOME=$(FLOW_HOME) DESIGN_FILE=$(DESIGN_FILE) tests/assertions/run.sh

# The revision-B copies in a scratch copy of the repository (tests/source_copies): the two
# configurations of the revision-B bench shown equal, and a patch in eco/ taken only by the copy
# whose list names it, each step also failing once on a wrong input
.PHONY: source-copy-checks
source-copy-checks:
	SYNTH_THREADS=$(SYNTH_THREADS) tests/source_copies/run.sh

# Continuous integration: the sign-off command's lock, design, bench, coverage and
# mutant checks; the model, reset, clock-gate and assertion checks; the flow through global placement, which
# stops on an unconstrained endpoint, a constraint that matches nothing, an illegal SRAM
# or an unconnected supply, and the equivalence of its netlist with the RTL; the placed
# design held to the floorplan and scan targets; and the sign-off command's early checks
# on that layout; the power window check; the 900 MHz grade's lock, design and bench checks (in
# signoff-ci) and its first placement held to the floorplan check; the derivative's synthesis,
# first placement and equivalence (ci-flow-tall), its floorplan check and the early checks on its
# placed DEF, with the floorplan check's own failing cases on that DEF (floorplan-checks-tall) and
# the independence of the two revision-B source copies (source-copy-checks); every part's
# committed SDC views against its constraints, and that check's own failing cases. Every step
# runs even when an earlier one fails; the last line counts them.
# The derivative's steps (CI_STEPS_TALL, about 7 minutes) run from the start beside the others
# on at most 4 cores, and each one's output is held in $(CI_LANE) and shown after the other
# steps. The revision-B copies are made first, so that the two lanes never make them together.
CI_STEPS := signoff-ci model-check reset-x gate-check assertion-check power-window-check ci-flow \
	check-floorplan signoff-early check-floorplan-900 check-sdc-views sdc-view-checks
CI_STEPS_TALL := ci-flow-tall check-floorplan-tall floorplan-checks-tall signoff-early-tall source-copy-checks
CI_LANE := build/ci_lane
ci:
	@$(MAKE) --no-print-directory ecn-src tall-src || echo "the revision-B copies could not be made"
	@rm -rf $(CI_LANE); mkdir -p $(CI_LANE); \
	for step in $(CI_STEPS_TALL); do \
	    $(MAKE) --no-print-directory PNR_THREADS=4 SIGNOFF_EARLY_CORES=4 $$step > $(CI_LANE)/$$step.log 2>&1; \
	    echo $$? > $(CI_LANE)/$$step.status; \
	done & lane=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI step $$step: PASS"; \
	    else failed=$$((failed + 1)); echo "CI step $$step: FAIL"; fi; \
	done; \
	wait $$lane; \
	for step in $(CI_STEPS_TALL); do \
	    cat $(CI_LANE)/$$step.log; \
	    if [ "$$(cat $(CI_LANE)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "CI step $$step: PASS"; \
	    else failed=$$((failed + 1)); echo "CI step $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-flow: $(BUILD)/4_global_place.def $(EQ_PLACE)/pass
$(BUILD)/4_global_place.def $(BUILD)/4_global_place_eq.v &: $(BUILD)/4_global_place.odb $(call content,flow/check_placed.tcl $(FLOW_COMMON))
	$(call run_pnr,flow/check_placed.tcl,check_placed)

# The derivative and the 800 MHz part's revision B run the same bench at the same period on two
# copies of the same sources, so once same_bench.py shows them equal the bench runs for the
# derivative alone. If they differ, the step fails and both benches run.
signoff-ci: ecn-src tall-src
	@status=0; \
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci || status=1; \
	signoff run signoff/$(DESIGN)_900.toml --only lock,design,bench -j 4 --out build/signoff/ci_900 || status=1; \
	signoff run signoff/$(DESIGN)_tall.toml --only lock,design,bench -j 4 --out build/signoff/ci_tall || status=1; \
	if python3 scripts/same_bench.py signoff/$(DESIGN)_tall.toml signoff/$(DESIGN)_ecn.toml; then \
	    signoff run signoff/$(DESIGN)_ecn.toml --only lock,design -j 4 --out build/signoff/ci_ecn || status=1; \
	else \
	    status=1; \
	    signoff run signoff/$(DESIGN)_ecn.toml --only lock,design,bench -j 4 --out build/signoff/ci_ecn || status=1; \
	fi; \
	signoff run signoff/$(DESIGN)_900_ecn.toml --only lock,design,bench -j 4 --out build/signoff/ci_900_ecn || status=1; \
	exit $$status

# The whole sign-off of a part's layout built from this checkout, then the project's own
# checks of what the command does not measure (the pin order and the LEF abstract among
# them), then, for the two released parts, the revision-B layout with its own sign-off and
# checks (ecn-signoff); the status is the worst of them. The derivative is revision B from its
# synthesis and has no metal-only change.
# 'make signoff' signs off every part; 'make signoff-900' the grade alone, 'make signoff-tall'
# the derivative alone.
# SIGNOFF_FLAGS passes more options to the sign-off command, for example --release.
SIGNOFF_FLAGS ?=
signoff-part: handoff
	@status=0; \
	signoff run signoff/$(CONFIG).toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k measure reset-x-netlist scan-shift || status=1; \
	$(if $(filter tall,$(GRADE)),,$(MAKE) --no-print-directory ecn-signoff || status=1;) \
	exit $$status

# The three parts are built in their own folders and signed off side by side (three jobs).
ifeq ($(GRADE),)
signoff:
	$(MAKE) --no-print-directory ecn-src tall-src
	$(MAKE) --no-print-directory -k -j 3 signoff-part-800 signoff-part-900 signoff-part-tall
signoff-part-800:
	$(MAKE) --no-print-directory signoff-part
signoff-part-900:
	$(MAKE) --no-print-directory GRADE=900 signoff-part
signoff-part-tall:
	$(MAKE) --no-print-directory GRADE=tall signoff-part
else
signoff: signoff-part
endif

# SIGNOFF_EARLY_CORES, when set, caps the cores of the early checks (by default every core)
SIGNOFF_EARLY_CORES ?=
signoff-early: $(BUILD)/4_global_place.def
	signoff run signoff/$(CONFIG).toml --early $< --out $(BUILD)/signoff_early $(if $(SIGNOFF_EARLY_CORES),-j $(SIGNOFF_EARLY_CORES))

# Draws of the sign-off drc check beyond its default sample, each in its own folder,
# then the windows that they covered by region. DRC_LAYOUT names the layout's folder, which
# goes to the configuration as its [vars] entry layout; DRC_DEF and DRC_GDS must be the files
# that the configuration reads. Draws already run on the same GDS are kept.
DRC ?= build/drc$(SUFFIX)
DRC_CONFIG ?= signoff/$(CONFIG).toml
DRC_LAYOUT ?= $(BUILD)
DRC_DEF ?= $(DRC_LAYOUT)/final.def
DRC_GDS ?= $(DRC_LAYOUT)/$(DESIGN).gds
DRC_VARS ?= layout=$(DRC_LAYOUT)
DRC_SEEDS ?= default 1 2 3 4
DRC_PARALLEL ?= 5
DRC_SCRIPT = $(MEASURE_PYTHON) scripts/drc_draws.py --out $(DRC) --gds $(DRC_GDS) --seeds '$(DRC_SEEDS)'

drc-draws:
	@status=0; \
	$(DRC_SCRIPT) run --config $(DRC_CONFIG) $(addprefix -D ,$(DRC_VARS)) --parallel $(DRC_PARALLEL) || status=1; \
	$(DRC_SCRIPT) table --def $(DRC_DEF) --platform $(PLATFORM_DIR) --write $(DRC)/coverage.rst || status=1; \
	exit $$status

drc-coverage:
	$(DRC_SCRIPT) table --def $(DRC_DEF) --platform $(PLATFORM_DIR) --write $(DRC)/coverage.rst

# The windows that hold a wire of the ECO's changed nets (ECO_NETS, one name a line), each
# checked by one of the draws or the target fails
drc-eco:
	$(DRC_SCRIPT) eco --def $(DRC_DEF) --platform $(PLATFORM_DIR) --nets $(ECO_NETS)

# Seeds (DRC_CANDIDATES, in order) whose draws would take a window of the changed wires that the
# draws in DRC_SEEDS have not taken ("none" before the first), found from each draw's cuts,
# which the check writes before its deck runs; each preview is stopped there and the chosen
# seeds are then run in full with drc-draws
DRC_CANDIDATES ?= 1 2 3 4 5 6 7 8 9 10 11 12
drc-eco-preview:
	$(DRC_SCRIPT) preview --config $(DRC_CONFIG) $(addprefix -D ,$(DRC_VARS)) --def $(DRC_DEF) \
	    --platform $(PLATFORM_DIR) --nets $(ECO_NETS) --candidates '$(DRC_CANDIDATES)' \
	    --scratch $(DRC)/preview --parallel $(DRC_PARALLEL)

clean-flow:
	rm -rf $(BUILD)

# Any target of the 900 MHz grade, such as 'make route-900' or 'make signoff-900', or of the
# derivative, such as 'make global_place-tall'
%-900:
	$(MAKE) --no-print-directory GRADE=900 $*
%-tall:
	$(MAKE) --no-print-directory GRADE=tall $*
