# Tools of the flow: gatesyn (synthesis), laypnr (place and route), eqcheck
# (equivalence); openroad and KLayout draw the picture and stream the GDS.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout

SYNTH_THREADS ?= 4
PNR_THREADS ?= 8
EQ_THREADS ?= 4
EQ_WALL_S ?= 3600

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(filter-out %FAKE.lib,$(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*)))) \
	$(LIB_DIR)/fakeram_256x128.lib

# Synthesis, with the stages that guide the equivalence checker; a change of the grade's
# options (SYNTH_OPTIONS) synthesizes again
$(STAMPS)/synth_options: FORCE
	@mkdir -p $(dir $@)
	@echo '$(SYNTH_OPTIONS)' > $@.new && { cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@; }

$(BUILD)/synth.v: $(call content,tools/synth.tcl $(RTL) $(SDC_FUNC)) $(STAMPS)/synth_options
	@mkdir -p $(BUILD)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OPTIONS='$(SYNTH_OPTIONS)' \
	$(GATESYN) --run-record $(BUILD)/synth.run.json tools/synth.tcl $(BUILD) $(SDC_FUNC) $(RTL) \
	    > $(BUILD)/logs/synth.log 2>&1 || (tail -40 $(BUILD)/logs/synth.log; exit 1)
	@grep -A3 'FLOW-040' $(BUILD)/logs/synth.log || true
	@cat $(BUILD)/synth_units.tsv

# A layout stage: $(call run_pnr,SCRIPT,LOG NAME,MORE ENVIRONMENT)
PNR_TOOL_TCL := tools/laypnr.tcl
PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BUILD) REPORTS_DIR=$(BUILD)/reports \
	SDC_FILE=$(SDC_FUNC) PNR_TOOL_TCL=$(PNR_TOOL_TCL) FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS)
define run_pnr
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_ENV) $(3) $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit $(1) \
	    > $(BUILD)/logs/$(2).log 2>&1 || (tail -40 $(BUILD)/logs/$(2).log; exit 1)
	@grep -E '^(Floorplan|Region|Clock root|Scan|Placed design|ECO|Stage|worst slack|tns|Design area)' $(BUILD)/logs/$(2).log || true
endef

# Equivalence of a netlist with the RTL: $(call run_eqcheck,FOLDER,NETLIST,REFERENCE OPTIONS,JOB LINES).
# eqcheck takes no path through a link and no input in its working folder, so it
# runs in the real folder with its inputs one level below. The proof starts from
# both resets held for 10 clocks, as every flop resets synchronously behind the
# two-stage synchronizers. The control rule is off because the control clock is
# gated from clk inside the block.
define run_eqcheck
	rm -rf $(1)
	@mkdir -p $(1)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) $(3) -o $(1)/in/ref.v \
	    --findings $(1)/in/ref.findings $(RTL) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	cp $(2) $(1)/in/net.v
	cp -r $(BUILD)/stages $(1)/in/st
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]" \
	    "mode: replace" \
	    "reset: {rst_n: 0, ctl_rst_n: 0}" \
	    "reset_cycles: 10" \
	    "golden_x: free" \
	    "control_rule: off" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "hints: ['in/st']" \
	    "threads: $(EQ_THREADS)" \
	    "budget_wall_s: $(EQ_WALL_S)" \
	    "report_json: 'report.json'" \
	    $(4) > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
endef
space := $(subst ,, )
comma := ,

EQ_SYNTH := $(BUILD)/eq_synth
EQ_PLACE := $(BUILD)/eq_place

$(EQ_SYNTH)/pass: $(BUILD)/synth.v
	$(call run_eqcheck,$(EQ_SYNTH),$(BUILD)/synth.v,,)
	touch $@

$(EQ_PLACE)/pass: $(BUILD)/4_global_place_eq.v
	$(call run_eqcheck,$(EQ_PLACE),$(BUILD)/4_global_place_eq.v,--remove-port scan_out,"constants: {scan_en: 0}")
	touch $@
