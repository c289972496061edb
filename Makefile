# Implementation flow of pce

DESIGN      ?= pce
DESIGN_JSON ?= design.json
LANES       ?= $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/pce.sv)
BUILD       ?= build/pce
THREADS     ?= 8
FUNC_SDC    ?= constraints/pce_func.sdc
SHIFT_SDC   ?= constraints/pce_shift.sdc
GRADE_DIR   ?= build/grade
SDC_HELPER_DIR ?= /opt/signoff
SIGNOFF_CONFIG ?= signoff/pce.toml
SIGNOFF_CORES  ?= 4
PYTHON_EXE     ?= python3

# Kit views: slow corner in three flavours, then the macros
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
VTS          = L R SL
slow_libs    = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib
SLOW_LIBS    = $(foreach vt,$(VTS),$(call slow_libs,$(vt)))
MACROS       = fakeram7_128x64 fakeram_256x64 fakeram_256x128
MACRO_SLOW_LIBS = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

RTL_FILES    = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
CLOCK_PORTS  = $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))

SYNTH_DIR   = $(BUILD)/synth
NETLIST     = $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN   = $(BUILD)/floorplan/$(DESIGN).odb
SCAN        = $(BUILD)/scan/$(DESIGN).odb
PDN         = $(BUILD)/pdn/$(DESIGN).odb
PLACED      = $(BUILD)/place/$(DESIGN).odb
PLACED_DEF  = $(BUILD)/place/$(DESIGN).def
PLACED_NETLIST = $(BUILD)/place/$(DESIGN).v
PICTURE     = $(BUILD)/place/$(DESIGN).png

# Every stage script reads these
FLOW_ENV = DESIGN=$(DESIGN) BUILD=$(BUILD) NETLIST=$(NETLIST) \
           TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
           SLOW_LIBS="$(SLOW_LIBS)" MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS)" \
           FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) GRADE_DIR=$(GRADE_DIR) \
           SDC_HELPER_DIR=$(SDC_HELPER_DIR) PLATFORM_DIR=$(PLATFORM_DIR)

include tools/tools.mk

.PHONY: synth floorplan scan pdn place report picture early check-floorplan check-floorplan-bad check-placed \
        cts route gds views versions clean equiv equiv-synth function ci ci-grade

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
scan: $(SCAN)
pdn: $(PDN)
place: $(PLACED_DEF) $(PLACED_NETLIST) $(BUILD)/place/timing.rpt
report: $(BUILD)/place/timing.rpt
picture: $(PICTURE)

$(NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(GRADE_DIR)/derate_slow.sdc
	@echo "synthesis: $(DESIGN) with LANES=$(LANES)"
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	$(call run_synthesis,$(SYNTH_DIR))
	python3 scripts/cell_counts.py $(SYNTH_DIR) $(LANES) $(CELL_LEFS) > $(SYNTH_DIR)/counts.txt
	cat $(SYNTH_DIR)/counts.txt

$(FLOORPLAN): $(NETLIST) flow/floorplan.tcl flow/settings.tcl
	@echo "floorplan: $@"
	mkdir -p $(dir $@)
	$(call run_layout,flow/floorplan.tcl,$(dir $@)floorplan.log)

$(SCAN): $(FLOORPLAN) flow/scan_swap.tcl flow/settings.tcl
	@echo "scan flops: $@"
	mkdir -p $(dir $@)
	$(call run_layout,flow/scan_swap.tcl,$(dir $@)scan_swap.log)

$(PDN): $(SCAN) flow/pdn.tcl flow/settings.tcl
	@echo "power grid: $@"
	mkdir -p $(dir $@)
	$(call run_layout,flow/pdn.tcl,$(dir $@)pdn.log)

$(PLACED) $(PLACED_DEF) $(PLACED_NETLIST): $(PDN) flow/place.tcl flow/settings.tcl $(FUNC_SDC)
	@echo "placement: $(PLACED)"
	mkdir -p $(dir $(PLACED))
	$(call run_layout,flow/place.tcl,$(dir $(PLACED))place.log)

$(GRADE_DIR)/derate_slow.sdc $(GRADE_DIR)/transition.sdc: scripts/grade.tcl
	tclsh scripts/grade.tcl -out $(GRADE_DIR)

$(BUILD)/place/timing.rpt: $(PLACED) flow/report_placed.tcl $(GRADE_DIR)/derate_slow.sdc $(GRADE_DIR)/transition.sdc
	@echo "placed timing: $@"
	$(call run_layout,flow/report_placed.tcl,$(dir $@)report_placed.log)

$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	@echo "picture: $@"
	@$(FLOW_ENV) PICTURE_STAGE=place QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -exit flow/picture.tcl > $(dir $@)picture.log 2>&1 || \
	  (tail -20 $(dir $@)picture.log; exit 1)

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early --early $(PLACED_DEF)

# RTL checks, the testbench and its mutants
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function --only lock,design,bench,coverage,mutants

check-floorplan: $(PLACED_DEF)
	@$(FLOW_ENV) python3 scripts/check_floorplan.py $(PLACED_DEF)

# Feed the check a layout with planted faults; it must fail
check-floorplan-bad: $(PLACED_DEF)
	@echo "check-floorplan-bad: the check must fail on tests/cases/floorplan_bad.json"
	@if $(FLOW_ENV) python3 scripts/check_floorplan.py --mutate tests/cases/floorplan_bad.json $(PLACED_DEF); then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else echo "check-floorplan-bad: failed as it must"; fi

# Equivalence of the last netlist of the flow, and of the synthesized one, with the RTL
EQUIV_DIR           = $(BUILD)/equiv
EQUIV_HELD_LOW      = scan_en test_mode
EQUIV_DROPPED_PORTS = scan_out

equiv: $(EQUIV_DIR)/place/equal
equiv-synth: $(EQUIV_DIR)/synth/equal
equiv-final: $(EQUIV_DIR)/final/equal

$(EQUIV_DIR)/place/equal: $(PLACED_NETLIST) $(NETLIST) $(RTL_FILES) $(EQUIV_JOB) scripts/drop_ports.py
	$(call run_equivalence,$(PLACED_NETLIST),$(EQUIV_DIR)/place)
	touch $@

$(EQUIV_DIR)/final/equal: $(BUILD)/final/$(DESIGN).v $(NETLIST) $(RTL_FILES) $(EQUIV_JOB) scripts/drop_ports.py
	$(call run_equivalence,$(BUILD)/final/$(DESIGN).v,$(EQUIV_DIR)/final)
	touch $@

$(EQUIV_DIR)/synth/equal: $(NETLIST) $(RTL_FILES) $(EQUIV_JOB) scripts/drop_ports.py
	$(call run_equivalence,$(NETLIST),$(EQUIV_DIR)/synth)
	touch $@

# Continuous integration (scripts/ci.sh runs the steps, some side by side)
CI_THREADS = 4

ci:
	CI_THREADS=$(CI_THREADS) MAKE="$(MAKE)" sh scripts/ci.sh

check-placed: $(BUILD)/place/timing.rpt
	python3 scripts/check_placed.py $(BUILD)/place/summary.rpt

ci-grade:
	$(MAKE) -C tests/cases/grade

# Fast-corner views, for hold
fast_libs    = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_FF_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_FF_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_FF_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_FF_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_FF_nldm_220123.lib
FAST_LIBS    = $(foreach vt,$(VTS),$(call fast_libs,$(vt)))
typical_libs = $(subst _FF_,_TT_,$(call fast_libs,$(1)))
TYPICAL_LIBS = $(foreach vt,$(VTS),$(call typical_libs,$(vt)))
CELL_GDS     = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
FLOW_ENV    += FAST_LIBS="$(FAST_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" FINAL_FROM=$(FINAL_FROM) VIEW_CORNER=$(VIEW_CORNER)

# Stages after placement; final takes the marker repair's database unless FINAL_FROM names another stage
CTS_DB      = $(BUILD)/cts/$(DESIGN).odb
ROUTED_DB   = $(BUILD)/route/$(DESIGN).odb
ECO_DB      = $(BUILD)/eco/$(DESIGN).odb
REPAIR_DB   = $(BUILD)/repair/$(DESIGN).odb
FINAL_FROM ?= repair
FINAL_DIR   = $(BUILD)/final
FINAL_DB    = $(FINAL_DIR)/$(DESIGN).odb
FINAL_DEF   = $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS   = $(FINAL_DIR)/$(DESIGN).gds
VIEWS_DIR   = $(BUILD)/views
VIEW_CORNERS = slow typical fast
SIGNOFF_ONLY ?=

.PHONY: eco repair final signoff routed-checks equiv-final final-picture check-final

cts: $(CTS_DB)
route: $(ROUTED_DB)
eco: $(ECO_DB)
repair: $(REPAIR_DB)
final: $(FINAL_DEF)
gds: $(FINAL_GDS)
views: $(VIEWS_DIR)/$(DESIGN).lef $(foreach c,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(c).lib)

$(CTS_DB): $(PLACED) flow/cts.tcl flow/settings.tcl $(FUNC_SDC) $(GRADE_DIR)/derate_slow.sdc $(GRADE_DIR)/transition.sdc
	@echo "clock tree: $@"
	mkdir -p $(dir $@)
	$(call run_layout,flow/cts.tcl,$(dir $@)cts.log)

$(ROUTED_DB): $(CTS_DB) flow/route.tcl flow/settings.tcl $(FUNC_SDC)
	@echo "routing: $@"
	mkdir -p $(dir $@)
	$(call run_layout,flow/route.tcl,$(dir $@)route.log)

$(ECO_DB): $(ROUTED_DB) flow/eco.tcl flow/settings.tcl $(FUNC_SDC)
	@echo "timing ECO: $@"
	mkdir -p $(dir $@)
	$(call run_layout,flow/eco.tcl,$(dir $@)eco.log)

# Markers of OpenROAD's route checker, which sign-off's routing check uses, on a routed stage
MARKER_THREADS ?= 4
$(BUILD)/%/markers.rpt: $(BUILD)/%/$(DESIGN).odb flow/markers.tcl
	@echo "markers: $@"
	@$(FLOW_ENV) MARKERS_STAGE=$* timeout 3600 openroad -no_splash -threads $(MARKER_THREADS) -exit flow/markers.tcl \
	  > $(BUILD)/$*/markers.log 2>&1 || (tail -20 $(BUILD)/$*/markers.log; exit 1)
	tail -1 $(BUILD)/$*/markers.log

# Route again the nets that the checker marks on the ECO's design
$(REPAIR_DB): $(ECO_DB) $(BUILD)/eco/markers.rpt scripts/marker_nets.py flow/repair.tcl flow/settings.tcl $(FUNC_SDC)
	@echo "marker repair: $@"
	mkdir -p $(dir $@)
	python3 scripts/marker_nets.py $(BUILD)/eco/markers.rpt > $(dir $@)nets.txt
	$(call run_layout,flow/repair.tcl,$(dir $@)repair.log)

$(FINAL_DEF) $(FINAL_DB) $(FINAL_DIR)/$(DESIGN).v &: $(BUILD)/$(FINAL_FROM)/$(DESIGN).odb flow/finish.tcl flow/settings.tcl
	@echo "final: $(FINAL_DEF) from $(FINAL_FROM)"
	mkdir -p $(FINAL_DIR)
	$(call run_layout,flow/finish.tcl,$(FINAL_DIR)/finish.log)

# The LEFs are named to the merge, since the technology file's own path counts from the DEF's folder
$(FINAL_GDS): $(FINAL_DEF) scripts/gds_merge.py
	@echo "GDS: $@"
	$(PYTHON_EXE) scripts/gds_merge.py --def $(FINAL_DEF) --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --black-box ,$(MACROS)) \
	  --top $(DESIGN) --out $@ $(CELL_GDS) > $(FINAL_DIR)/gds.log 2>&1 || (tail -20 $(FINAL_DIR)/gds.log; exit 1)
	tail -1 $(FINAL_DIR)/gds.log

final-picture: $(FINAL_DIR)/$(DESIGN).png

$(FINAL_DIR)/$(DESIGN).png: $(FINAL_DEF) flow/picture.tcl
	@echo "picture: $@"
	@$(FLOW_ENV) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen timeout 900 openroad -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || \
	  (tail -20 $(FINAL_DIR)/picture.log; exit 1)

# Views: the abstract and netlist in one session, each corner's timing model in a session of its own
$(VIEWS_DIR)/$(DESIGN).lef: VIEW_CORNER = none
$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL_DB) flow/views.tcl flow/settings.tcl
	@echo "views: abstract, netlist, parasitics and constraints in $(VIEWS_DIR)"
	mkdir -p $(VIEWS_DIR)
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views.log)

$(VIEWS_DIR)/$(DESIGN)_%.lib: VIEW_CORNER = $*
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_DB) flow/views.tcl flow/settings.tcl
	@echo "views: timing model at the $* corner"
	mkdir -p $(VIEWS_DIR)
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log)

# Sign-off reads the paths of [files] in $(SIGNOFF_CONFIG); SIGNOFF_ONLY narrows the checks.
# The project's own checks run first, on the same final layout.
signoff: $(FINAL_DEF) $(FINAL_GDS)
	$(MAKE) --no-print-directory checks checks-bad
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/full $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY))

# The routed design's checks in CI: sign-off's checks of macros, supplies, routes and constraints,
# and the flow's own slack of the final design at both corners against signoff/pending. Sign-off's
# slack check takes over an hour at this size, so it runs with make signoff alone.
ROUTED_CHECKS = macros,grid,routing,constrained,sdc,exceptions
routed-checks: $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/routed --only $(ROUTED_CHECKS)

check-final: $(FINAL_DEF)
	python3 scripts/check_placed.py --stage final $(FINAL_DIR)/summary.rpt

# The project's checks read the final layout
ROUTED_DEF   = $(INPUT_DIR)/final/$(DESIGN).def
SLVT_LAYOUT  = $(INPUT_DIR)/final/$(DESIGN).def
SCAN_NETLIST = $(INPUT_DIR)/final/$(DESIGN).v
TREE_DB      = $(INPUT_DIR)/final/$(DESIGN).odb
include checks.mk

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
