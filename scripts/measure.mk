# Measurements of the targets that the sign-off command does not check. Included by the
# Makefile after tools/tools.mk, which names OPENROAD; each target fails on a miss.

MEASURE ?= build/measure
MEASURE_THREADS ?= 4
MEASURE_ENV = PLATFORM_DIR=$(PLATFORM_DIR)
MEASURE_PYTHON = PYTHONDONTWRITEBYTECODE=1 python3
BENCH_ACTIVITY ?= tools/bench_activity.sh
# The change file of a metal-only ECO layout, whose used spares the cell mix and the spare report
# judge as ordinary cells; empty for the released layouts, where every spare keeps the spare rules
ECO_CHANGE ?=

.PHONY: check-floorplan check-pin-order check-lef cell-mix spare-report clock-report worst-paths hold-cells power power-early power-stage measure eco-cones endpoint-report

# $(call measure_run,LOG NAME,COMMAND): the command's output is kept and shown, its status passed on
define measure_run
	@mkdir -p $(MEASURE)
	@$(2) > $(MEASURE)/$(1).log 2>&1; status=$$?; grep -v '^\[INFO' $(MEASURE)/$(1).log; exit $$status
endef

# Floorplan and scan targets on the placed design, in continuous integration
check-floorplan: $(BUILD)/4_global_place.def
	$(call measure_run,check_floorplan,$(MEASURE_ENV) DEF_FILE=$< FLOW_GRADE_SETTINGS=$(GRADE_SETTINGS) PIN_ORDER_FILE=$(PIN_ORDER) \
	    $(OPENROAD) -threads $(MEASURE_THREADS) -no_splash -exit scripts/check_floorplan.tcl)

# The LEF abstract against the pin order that the part's integration notes publish: the two
# parts share doc/integration.rst, and the derivative, whose ports have the same names, has its
# own notes. The document must publish the part's pin order file (PIN_ORDER, set in the Makefile)
# and no other.
PIN_ORDER_DOC := doc/integration$(filter _tall,$(SUFFIX)).rst
check-pin-order: $(BUILD)/$(DESIGN).lef $(PIN_ORDER_DOC)
	$(call measure_run,check_pin_order,$(MEASURE_PYTHON) scripts/check_pin_order.py $< $(PIN_ORDER_DOC) \
	    --pin-order $(PIN_ORDER))

# The LEF abstract read back alone and compared with the final DEF, which another session reads
check-lef: $(BUILD)/$(DESIGN).lef $(BUILD)/final.def
	$(call measure_run,check_lef_def,$(MEASURE_ENV) DEF_FILE=$(BUILD)/final.def SHAPES_FILE=$(MEASURE)/def_shapes.txt \
	    $(OPENROAD) -threads $(MEASURE_THREADS) -no_splash -exit scripts/check_lef.tcl)
	$(call measure_run,check_lef,$(MEASURE_ENV) LEF_FILE=$< SHAPES_FILE=$(MEASURE)/def_shapes.txt \
	    $(OPENROAD) -threads $(MEASURE_THREADS) -no_splash -exit scripts/check_lef.tcl)

cell-mix: $(BUILD)/$(DESIGN).v $(BUILD)/final.def
	$(call measure_run,cell_mix,ECO_CHANGE=$(ECO_CHANGE) $(MEASURE_PYTHON) scripts/cell_mix.py $< --def $(BUILD)/final.def \
	    --platform $(PLATFORM_DIR))

# Spare groups of the final layout: complete, fixed, tied, and near every logic cell
spare-report: $(BUILD)/final.def scripts/spare_report.tcl
	$(call measure_run,spare_report,$(MEASURE_ENV) DEF_FILE=$< REPORT_FILE=$(MEASURE)/spare_groups.txt ECO_CHANGE=$(ECO_CHANGE) \
	    $(OPENROAD) -threads $(MEASURE_THREADS) -no_splash -exit scripts/spare_report.tcl)

clock-report: $(BUILD)/final.def $(BUILD)/$(DESIGN).spef $(SDC_FUNC)
	$(call measure_run,clock_report,$(MEASURE_ENV) DEF_FILE=$< SPEF_FILE=$(BUILD)/$(DESIGN).spef \
	    SDC_FILE=$(SDC_FUNC) PERIOD_NS=$(PERIOD_NS) REPORT_FILE=$(MEASURE)/clock_levels.txt \
	    $(OPENROAD) -threads $(MEASURE_THREADS) -no_splash -exit scripts/clock_report.tcl)

# Worst setup path at SS and worst hold path at FF of each mode, one session a mode and corner.
# The table in worst_paths.txt is what a run record quotes; the full paths are beside it. Each
# session fails if the functional SDC times clk at another period than the design file's.
WORST_PATH_MODES := func:$(SDC_FUNC) shift:$(SDC_SHIFT)
worst-paths: $(BUILD)/final.def $(BUILD)/$(DESIGN).spef $(SDC_FUNC) $(SDC_SHIFT) scripts/worst_paths.tcl
	@mkdir -p $(MEASURE)/worst_paths
	@status=0; \
	printf 'clk period %s ns (%s)\n' $(PERIOD_NS) $(DESIGN_FILE) > $(MEASURE)/worst_paths.txt; \
	printf '%-6s %-6s %-3s %9s %5s  %-9s %-9s %s\n' mode check corner 'slack ps' cells 'from unit' 'to unit' 'startpoint -> endpoint' \
	    >> $(MEASURE)/worst_paths.txt; \
	for entry in $(WORST_PATH_MODES); do \
	    mode=$${entry%%:*}; \
	    for corner in SS FF; do \
	        log=$(MEASURE)/worst_paths/$$mode.$$corner.log; \
	        $(MEASURE_ENV) DEF_FILE=$< SPEF_FILE=$(BUILD)/$(DESIGN).spef MODE=$$mode SDC_FILE=$${entry#*:} \
	            CORNER=$$corner PERIOD_NS=$(PERIOD_NS) REPORT_FILE=$(MEASURE)/worst_paths/$$mode.$$corner.rpt \
	            $(OPENROAD) -threads $(MEASURE_THREADS) -no_splash -exit scripts/worst_paths.tcl > $$log 2>&1 || status=1; \
	        grep -E '^(func|shift) ' $$log >> $(MEASURE)/worst_paths.txt; \
	        grep -E '^(worst_|error|FAIL)' $$log; \
	    done; \
	done; \
	cat $(MEASURE)/worst_paths.txt; \
	if [ $$status -eq 0 ]; then echo "PASS worst paths: no negative slack in either mode"; \
	else echo "FAIL worst paths: a session failed or found negative slack"; fi; \
	exit $$status

# Hold cells of the final layout traced to the ends they delay, by unit (LEVELS=2 for units
# inside the lanes): a diagnosis of the hold repair, with no target of its own
LEVELS ?= 1
hold-cells: $(BUILD)/final.def scripts/hold_cells.tcl
	$(call measure_run,hold_cells,$(MEASURE_ENV) DEF_FILE=$< LEVELS=$(LEVELS) REPORT_FILE=$(MEASURE)/hold_cells.txt \
	    $(OPENROAD) -threads $(MEASURE_THREADS) -no_splash -exit scripts/hold_cells.tcl)

power: $(BUILD)/$(DESIGN).v $(BUILD)/$(DESIGN).spef
	$(call measure_run,power,OPENROAD=$(OPENROAD) $(MEASURE_PYTHON) scripts/power_ratios.py $< --design $(DESIGN_FILE) \
	    --spef $(BUILD)/$(DESIGN).spef --platform $(PLATFORM_DIR) --build $(MEASURE)/power \
	    --bench-hook $(BENCH_ACTIVITY) --jobs $(MEASURE_THREADS))

# The same table on the synthesized netlist, without parasitics, as soon as it exists
power-early: $(BUILD)/synth.v
	$(call measure_run,power_early,OPENROAD=$(OPENROAD) $(MEASURE_PYTHON) scripts/power_ratios.py $< --design $(DESIGN_FILE) \
	    --platform $(PLATFORM_DIR) --build $(MEASURE)/power_synth --bench-hook $(BENCH_ACTIVITY) \
	    --jobs $(MEASURE_THREADS))

# The same table on a saved stage before routing (STAGE=5_place, 6_cts or 7_global_route), with
# wires estimated from the placement or the global routes (those of the slow corner): a layout
# change is judged there
STAGE ?= 6_cts
# The stage is read as it is in the build folder: this target never builds one, so that a
# judgment never starts the layout again.
power-stage:
	@test -f $(BUILD)/$(STAGE).odb || { echo "FAIL power-stage: $(BUILD)/$(STAGE).odb is missing"; exit 1; }
	$(call run_pnr,flow/stage_views.tcl,stage_views_$(STAGE),STAGE=$(STAGE) VIEWS_DIR=$(BUILD)/stage_views)
	$(call measure_run,power_$(STAGE),OPENROAD=$(OPENROAD) $(MEASURE_PYTHON) scripts/power_ratios.py \
	    $(BUILD)/stage_views/$(STAGE).v --design $(DESIGN_FILE) --spef $(BUILD)/stage_views/$(STAGE)_slow.spef --platform $(PLATFORM_DIR) --build $(MEASURE)/power_$(STAGE) \
	    --bench-hook $(BENCH_ACTIVITY) --jobs $(MEASURE_THREADS))

measure: check-pin-order check-lef cell-mix spare-report clock-report worst-paths power

# Registers whose input cone one spare group can rebuild, with the nearest group: the
# candidates for a metal-only change (make eco-metal)
eco-cones: $(BUILD)/final.def scripts/eco_cones.tcl
	$(call measure_run,eco_cones,$(MEASURE_ENV) DEF_FILE=$< REPORT_FILE=$(MEASURE)/eco_cones.txt \
	    $(OPENROAD) -threads $(MEASURE_THREADS) -no_splash -exit scripts/eco_cones.tcl)

# Setup slack of every endpoint of a saved stage at SS (STAGE=5_place or 6_cts), by unit and
# pipeline stage against the threshold plan's margin; the same ends with the logic in RVT, LVT
# and SLVT, and the leakage of the cones that close them; every port group's worst path
# against its budget. The stage is read as it is in the build folder and never written.
endpoint-report: scripts/endpoint_report.tcl scripts/endpoint_summary.py
	@test -f $(BUILD)/$(STAGE).odb || { echo "FAIL endpoint-report: $(BUILD)/$(STAGE).odb is missing"; exit 1; }
	@mkdir -p $(MEASURE)/endpoints$(SUFFIX)
	$(call measure_run,endpoints_$(STAGE),$(PNR_ENV) FLOW_CORNERS=slow STAGE=$(STAGE) \
	    OUT_DIR=$(MEASURE)/endpoints$(SUFFIX) REPORTS_DIR=$(MEASURE)/endpoints$(SUFFIX) \
	    $(LAYPNR) -threads $(MEASURE_THREADS) -no_splash -exit scripts/endpoint_report.tcl)
	$(MEASURE_PYTHON) scripts/endpoint_summary.py $(MEASURE)/endpoints$(SUFFIX) $(STAGE) \
	    > $(MEASURE)/endpoints$(SUFFIX)/$(STAGE).txt; status=$$?; cat $(MEASURE)/endpoints$(SUFFIX)/$(STAGE).txt; exit $$status
