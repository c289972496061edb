# Project checks beside the sign-off run

CHECKS_DIR ?= $(BUILD)/checks

# Read the layout's files through links in the checks folder. A stage's file named directly would
# bring in its rule from the Makefile, and a check could then remake that stage in the build.
INPUT_DIR = $(CHECKS_DIR)/inputs

$(INPUT_DIR)/%:
	@test -e $(BUILD)/$* || { echo "checks: $(BUILD)/$* is missing"; exit 1; }
	@mkdir -p $(dir $@)
	ln -sfn $(abspath $(BUILD)/$*) $@

ROUTED_DEF    ?= $(INPUT_DIR)/route/$(DESIGN).def
TREE_DB       ?= $(INPUT_DIR)/cts/$(DESIGN).odb
PLACED_INPUT   = $(INPUT_DIR)/place/$(DESIGN).odb
PLACED_DEF_INPUT = $(INPUT_DIR)/place/$(DESIGN).def
SLVT_LAYOUT   ?= $(PLACED_DEF_INPUT)
SCAN_NETLIST  ?= $(INPUT_DIR)/place/$(DESIGN).v
SCAN_REPORT   ?= $(INPUT_DIR)/place/place.log

MACRO_MODELS     = model/fakeram7_128x64.sv model/fakeram_256x64.sv model/fakeram_256x128.sv
CLOCK_GATE_MODEL = model/ICGx1_ASAP7_75t_R.sv

.PHONY: checks checks-bad check-trunk check-trunk-placed check-trunk-bad clock-report clock-report-placed \
        clock-report-bad slvt-share slvt-share-bad scan-shift scan-shift-bad reset-x reset-x-bad latency-seeds \
        sparse-throughput

checks: check-trunk clock-report slvt-share scan-shift reset-x
checks-bad: check-trunk-bad clock-report-bad slvt-share-bad scan-shift-bad reset-x-bad

# Clock trunk layers and reserved M7 tracks
TRUNK_BAD_DEF = tests/cases/trunk_bad/trunk_bad.def

check-trunk: $(ROUTED_DEF) scripts/check_trunk.py
	@mkdir -p $(CHECKS_DIR)
	@status=0; $(FLOW_ENV) python3 scripts/check_trunk.py $(ROUTED_DEF) > $(CHECKS_DIR)/trunk.rpt || status=$$?; \
	  cat $(CHECKS_DIR)/trunk.rpt; exit $$status

# Before the clock tree only the M7 tracks can be checked
check-trunk-placed: $(PLACED_DEF_INPUT) scripts/check_trunk.py
	@mkdir -p $(CHECKS_DIR)
	@status=0; $(FLOW_ENV) python3 scripts/check_trunk.py --before-tree $(PLACED_DEF_INPUT) > $(CHECKS_DIR)/trunk_placed.rpt || status=$$?; \
	  cat $(CHECKS_DIR)/trunk_placed.rpt; exit $$status

check-trunk-bad: scripts/check_trunk.py $(TRUNK_BAD_DEF)
	@mkdir -p $(CHECKS_DIR)
	@echo "check-trunk-bad: the check must fail on $(TRUNK_BAD_DEF)"
	@if $(FLOW_ENV) python3 scripts/check_trunk.py --clock clk $(TRUNK_BAD_DEF) > $(CHECKS_DIR)/trunk_bad.rpt; then \
	  cat $(CHECKS_DIR)/trunk_bad.rpt; echo "check-trunk-bad: the check passed a bad DEF"; exit 1; fi
	@cat $(CHECKS_DIR)/trunk_bad.rpt
	@grep -q "trunk net clknet_0_clk (clk) has 1 wires on M4" $(CHECKS_DIR)/trunk_bad.rpt && \
	  grep -q "reserved M7 track at x=0.208: signal data" $(CHECKS_DIR)/trunk_bad.rpt || \
	  { echo "check-trunk-bad: the check failed, but not on the planted faults"; exit 1; }
	@echo "check-trunk-bad: failed as it must"

# Clock insertion delay and skew after the tree, each corner in a session of its own
CLOCK_DIR     = $(CHECKS_DIR)/clock
CLOCK_CORNERS = slow fast

# $(1) database, $(2) report name with its corner, as in tree_slow
define run_clock_report
	@mkdir -p $(CLOCK_DIR)
	@echo "clock-report: $(2) from $(1)"
	@rm -f $(CLOCK_DIR)/$(2).rpt.tmp
	$(call run_layout,scripts/clock_report.tcl,$(CLOCK_DIR)/$(2).log)
	@mv $(CLOCK_DIR)/$(2).rpt.tmp $(CLOCK_DIR)/$(2).rpt
endef

$(CLOCK_DIR)/tree_%.rpt: export CLOCK_DB = $(TREE_DB)
$(CLOCK_DIR)/tree_%.rpt: export CLOCK_CORNER = $*
$(CLOCK_DIR)/tree_%.rpt: export CLOCK_REPORT = $(CLOCK_DIR)/tree_$*.rpt.tmp
$(CLOCK_DIR)/tree_%.rpt: $(TREE_DB) scripts/clock_report.tcl $(FUNC_SDC)
	$(call run_clock_report,$(TREE_DB),tree_$*)

clock-report: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/tree_$(corner).rpt)
	@for corner in $(CLOCK_CORNERS); do cat $(CLOCK_DIR)/tree_$$corner.rpt; echo; done

# The placed database has no tree: this only shows that the report runs
$(CLOCK_DIR)/placed_%.rpt: export CLOCK_DB = $(PLACED_INPUT)
$(CLOCK_DIR)/placed_%.rpt: export CLOCK_CORNER = $*
$(CLOCK_DIR)/placed_%.rpt: export CLOCK_REPORT = $(CLOCK_DIR)/placed_$*.rpt.tmp
$(CLOCK_DIR)/placed_%.rpt: export CLOCK_IDEAL = 1
$(CLOCK_DIR)/placed_%.rpt: $(PLACED_INPUT) scripts/clock_report.tcl $(FUNC_SDC)
	$(call run_clock_report,$(PLACED_INPUT),placed_$*)

clock-report-placed: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/placed_$(corner).rpt)
	@for corner in $(CLOCK_CORNERS); do cat $(CLOCK_DIR)/placed_$$corner.rpt; echo; done

# Clocks on no port reach no clock pin, and the report must fail. The leading minus lets the
# recipe go on to check why it failed.
clock-report-bad: export CLOCK_DB = $(PLACED_INPUT)
clock-report-bad: export CLOCK_CORNER = slow
clock-report-bad: export CLOCK_REPORT = $(CLOCK_DIR)/virtual.rpt
clock-report-bad: export CLOCK_SDC = $(CLOCK_DIR)/virtual_clocks.sdc
clock-report-bad: export CLOCK_IDEAL = 1
clock-report-bad: $(PLACED_INPUT) scripts/clock_report.tcl
	@mkdir -p $(CLOCK_DIR)
	@echo "clock-report-bad: the report must fail with clocks that reach no clock pin"
	printf 'create_clock -name clk -period 689\ncreate_clock -name ring_clk -period 8000\n' > $(CLOCK_DIR)/virtual_clocks.sdc
	@rm -f $(CLOCK_DIR)/virtual.log
	-$(call run_layout,scripts/clock_report.tcl,$(CLOCK_DIR)/virtual.log)
	@if grep -q "clock_report: done" $(CLOCK_DIR)/virtual.log; then echo "clock-report-bad: the report passed"; exit 1; fi
	@grep "clock_report: FAIL" $(CLOCK_DIR)/virtual.log || \
	  { tail -20 $(CLOCK_DIR)/virtual.log; echo "clock-report-bad: failed, but not for want of clock pins"; exit 1; }
	@grep -q "FAIL no register clock pin on clk" $(CLOCK_DIR)/virtual.log || \
	  { echo "clock-report-bad: failed, but not for want of clock pins"; exit 1; }
	@echo "clock-report-bad: failed as it must"

# SLVT share of the standard cells
slvt-share: $(SLVT_LAYOUT) scripts/slvt_share.py
	python3 scripts/slvt_share.py $(SLVT_LAYOUT)

# Feed the count a netlist with every RVT cell made SLVT, and a DEF cut short
slvt-share-bad: $(SCAN_NETLIST) $(PLACED_DEF_INPUT) scripts/slvt_share.py
	@mkdir -p $(CHECKS_DIR)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(SCAN_NETLIST) > $(CHECKS_DIR)/slvt_heavy.v
	head -c 20000000 $(PLACED_DEF_INPUT) > $(CHECKS_DIR)/slvt_cut.def
	@for bad in slvt_heavy.v slvt_cut.def; do \
	  if python3 scripts/slvt_share.py $(CHECKS_DIR)/$$bad; then echo "slvt-share-bad: $$bad passed"; exit 1; fi; \
	done
	@echo "slvt-share-bad: failed on both as it must"

# Scan shift through every chain of the stitched netlist
SCAN_DIR           = $(CHECKS_DIR)/scan
CELL_MODEL_DIR     = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES   = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
SCAN_CLOCK_TO_Q_NS = 0.01

# Write the kit's RVT models once for each threshold flavour, into the checks folder. Every flop
# gets one time step (the kit's files state 1ns/10ps) of clock-to-output delay, so that a flop
# behind a clock gate or clock buffer never samples its neighbour's new value at the same edge.
$(SCAN_DIR)/cells.f: $(wildcard $(CELL_MODEL_DIR)/*.v)
	@echo "scan: cell models from $(CELL_MODEL_DIR) for $(VTS)"
	@mkdir -p $(SCAN_DIR)/cells
	@rm -f $@.tmp
	@for vt in $(VTS); do \
	  for file in $(CELL_MODEL_FILES) empty; do \
	    source=$(CELL_MODEL_DIR)/asap7sc7p5t_$$file.v; [ $$file = empty ] && source=$(CELL_MODEL_DIR)/empty.v; \
	    model=$(SCAN_DIR)/cells/$${file%%_*}_$$vt.v; \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/^(\s*altos_dff(_r|_s|_sr_0|_sr_1)?) \(/\1 #$(SCAN_CLOCK_TO_Q_NS) (/' $$source > $$model || exit 1; \
	    echo $$model >> $@.tmp; \
	  done; \
	  grep -q "^module SDFHx1_ASAP7_75t_$$vt " $(SCAN_DIR)/cells/SEQ_$$vt.v || { echo "scan: no SDFHx1 model for $$vt"; exit 1; }; \
	done
	@flops=$$(grep -c "^module \(DFF\|SDF\)" $(SCAN_DIR)/cells/SEQ_R.v); delayed=$$(grep -c "altos_dff\w* #" $(SCAN_DIR)/cells/SEQ_R.v); \
	  echo "scan: $$delayed of $$flops flop models delayed by $(SCAN_CLOCK_TO_Q_NS) ns"; \
	  [ $$delayed -ge $$flops ] || { echo "scan: a flop model has no delay"; exit 1; }
	@mv $@.tmp $@

$(SCAN_DIR)/chains.txt: $(SCAN_NETLIST) $(SCAN_REPORT) tests/scan/scan_chains.py
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/scan_chains.py trace $(SCAN_NETLIST) --report $(SCAN_REPORT) --out $@

# $(1) netlist, $(2) run name. The log goes to $(2).log and the exit code to $(2).status.
define run_scan
	@cat $(SCAN_DIR)/cells.f > $(SCAN_DIR)/$(2).f
	@printf '%s\n' $(abspath $(MACRO_MODELS) $(1) tests/scan/scan_tb.sv) >> $(SCAN_DIR)/$(2).f
	@echo "scan: simulating $(1) with $(SIM_THREADS) threads, log $(SCAN_DIR)/$(2).log"
	@start=$$(date +%s); status=0; \
	  $(call simulate_netlist,$(SCAN_DIR)/$(2).f,scan_tb,+chains=$(SCAN_DIR)/chains.txt) > $(SCAN_DIR)/$(2).log 2>&1 || status=$$?; \
	  grep -E "scan: (shifting|chain|PASS|FAIL)|FATAL|[Ee]rror" $(SCAN_DIR)/$(2).log | grep -v " cycle " | head -40; \
	  echo "scan: $(2) built and ran in $$(( $$(date +%s) - start )) s, exit $$status"; \
	  echo $$status > $(SCAN_DIR)/$(2).status
endef

scan-shift: $(SCAN_DIR)/cells.f $(SCAN_DIR)/chains.txt $(SCAN_NETLIST) $(MACRO_MODELS) tests/scan/scan_tb.sv
	$(call run_scan,$(SCAN_NETLIST),good)
	@test "$$(cat $(SCAN_DIR)/good.status)" = 0 || { echo "scan-shift: FAIL"; exit 1; }
	@grep -q "scan: PASS all 17 chains" $(SCAN_DIR)/good.log || { echo "scan-shift: FAIL no pass line"; exit 1; }

# Swap the SI pins of two flops on chains 0 and 1: the lengths stay, the order does not
$(SCAN_DIR)/swapped.v: $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt tests/scan/scan_chains.py
	python3 tests/scan/scan_chains.py swap $(SCAN_NETLIST) $@ --chains $(SCAN_DIR)/chains.txt

scan-shift-bad: $(SCAN_DIR)/cells.f $(SCAN_DIR)/chains.txt $(SCAN_DIR)/swapped.v $(MACRO_MODELS) tests/scan/scan_tb.sv
	@echo "scan-shift-bad: the shift must fail on chains 0 and 1 of $(SCAN_DIR)/swapped.v"
	$(call run_scan,$(SCAN_DIR)/swapped.v,swapped)
	@if [ "$$(cat $(SCAN_DIR)/swapped.status)" = 0 ]; then echo "scan-shift-bad: the shift passed"; exit 1; fi
	@grep -q "FAIL 2 chains" $(SCAN_DIR)/swapped.log || { echo "scan-shift-bad: failed, but not on two chains"; exit 1; }
	@echo "scan-shift-bad: failed as it must"

# Four-state reset of the RTL top
RESET_X_DIR = $(CHECKS_DIR)/reset_x

$(RESET_X_DIR)/files.f: $(DESIGN_JSON)
	@mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RTL_FILES) $(CLOCK_GATE_MODEL) $(MACRO_MODELS) tests/reset_x/reset_x_tb.sv > $@

reset-x: $(RESET_X_DIR)/files.f tests/reset_x/reset_x_tb.sv $(RTL_FILES) $(CLOCK_GATE_MODEL) $(MACRO_MODELS)
	$(call simulate_list,$(RESET_X_DIR)/files.f,reset_x_tb,) > $(RESET_X_DIR)/good.log 2>&1 || { cat $(RESET_X_DIR)/good.log; exit 1; }
	@grep "reset_x:" $(RESET_X_DIR)/good.log

# Start the checks before reset has acted: the bench must see X and fail
reset-x-bad: $(RESET_X_DIR)/files.f tests/reset_x/reset_x_tb.sv $(RTL_FILES) $(CLOCK_GATE_MODEL) $(MACRO_MODELS)
	@echo "reset-x-bad: the bench must fail when it checks from the first clock edge"
	@if $(call simulate_list,$(RESET_X_DIR)/files.f,reset_x_tb,+check_from=1) > $(RESET_X_DIR)/bad.log 2>&1; then \
	  cat $(RESET_X_DIR)/bad.log; echo "reset-x-bad: the bench passed"; exit 1; fi
	@grep "reset_x:" $(RESET_X_DIR)/bad.log
	@grep -q "reset_x: FAIL control outputs are unknown" $(RESET_X_DIR)/bad.log || \
	  { echo "reset-x-bad: failed, but not on unknown outputs"; exit 1; }
	@echo "reset-x-bad: failed as it must"

# Latency run of the bench over seeds 1 to 12, in a two-state build of its own. LATENCY_LANES=N builds
# it with a copy of the top whose lane count is N, for a comparison; the design itself has the top's own.
LATENCY_LANES =
LATENCY_DIR   = $(CHECKS_DIR)/latency$(if $(LATENCY_LANES),-lanes$(LATENCY_LANES))
LATENCY_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12
LATENCY_RTL   = $(call lanes_rtl,$(LATENCY_LANES))
BENCH_FILES   = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
LANES_LINE    = ^  parameter int LANES = [0-9]*$$

# RTL files with the top swapped for a copy whose lane count is $(1), or the design's own if $(1) is empty
lanes_rtl = $(if $(1),$(patsubst rtl/pce.sv,$(CHECKS_DIR)/lanes$(1)/pce.sv,$(RTL_FILES)),$(RTL_FILES))

$(CHECKS_DIR)/lanes%/pce.sv: rtl/pce.sv
	@mkdir -p $(dir $@)
	@test "$$(grep -c '$(LANES_LINE)' $<)" = 1 || { echo "lanes: rtl/pce.sv has no single LANES parameter line"; exit 1; }
	sed 's/$(LANES_LINE)/  parameter int LANES = $*/' $< > $@

$(LATENCY_DIR)/files.f: $(DESIGN_JSON)
	@mkdir -p $(LATENCY_DIR)
	printf '%s\n' $(LATENCY_RTL) $(CLOCK_GATE_MODEL) $(MACRO_MODELS) $(BENCH_FILES) > $@

latency-seeds: $(LATENCY_DIR)/files.f $(LATENCY_RTL) $(BENCH_FILES) $(CLOCK_GATE_MODEL) $(MACRO_MODELS)
	$(call verilate_list,$(LATENCY_DIR)/files.f,pce_tb,$(LATENCY_DIR)/obj) > $(LATENCY_DIR)/build.log 2>&1 || { tail -20 $(LATENCY_DIR)/build.log; exit 1; }
	@failed=""; for seed in $(LATENCY_SEEDS); do \
	  $(LATENCY_DIR)/obj/bench +test=latency +seed=$$seed +period_ns=0.689 > $(LATENCY_DIR)/seed$$seed.log 2>&1; \
	  status=$$?; \
	  figure=$$(sed -n 's/^FIGURE intra_latency_cycles //p' $(LATENCY_DIR)/seed$$seed.log); \
	  miss=$$(grep -m1 -o 'verdict [0-9]* cycles after its last beat, limit [0-9]*' $(LATENCY_DIR)/seed$$seed.log); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(LATENCY_DIR)/seed$$seed.log; then \
	    echo "latency: seed $$seed, $$figure cycles, pass"; \
	  else \
	    echo "latency: seed $$seed, FAIL $${miss:-no figure}"; failed="$$failed $$seed"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "latency: FAIL on seeds$$failed"; exit 1; fi; \
	echo "latency: PASS on seeds $(LATENCY_SEEDS)"

# Sparse-node run of the bench over a few seeds, in a two-state build of its own. SPARSE_LANES=N
# builds it with a copy of the top whose lane count is N, as LATENCY_LANES does.
SPARSE_LANES =
SPARSE_DIR   = $(CHECKS_DIR)/sparse$(if $(SPARSE_LANES),-lanes$(SPARSE_LANES))
SPARSE_SEEDS = 1 2 3
SPARSE_RTL   = $(call lanes_rtl,$(SPARSE_LANES))

$(SPARSE_DIR)/files.f: $(DESIGN_JSON)
	@mkdir -p $(SPARSE_DIR)
	printf '%s\n' $(SPARSE_RTL) $(CLOCK_GATE_MODEL) $(MACRO_MODELS) $(BENCH_FILES) > $@

# A run passes only with exit 0, its figure and the bench's pass line
sparse-throughput: $(SPARSE_DIR)/files.f $(SPARSE_RTL) $(BENCH_FILES) $(CLOCK_GATE_MODEL) $(MACRO_MODELS)
	$(call verilate_list,$(SPARSE_DIR)/files.f,pce_tb,$(SPARSE_DIR)/obj) > $(SPARSE_DIR)/build.log 2>&1 || { tail -20 $(SPARSE_DIR)/build.log; exit 1; }
	@failed=""; for seed in $(SPARSE_SEEDS); do \
	  log=$(SPARSE_DIR)/seed$$seed.log; \
	  $(SPARSE_DIR)/obj/bench +test=sparse +seed=$$seed +period_ns=0.689 > $$log 2>&1; \
	  status=$$?; \
	  figure=$$(sed -n 's/^FIGURE sparse_evaluation_cycles \([0-9][0-9]*\)$$/\1/p' $$log); \
	  grep "^sparse: superblock" $$log; \
	  if [ $$status -eq 0 ] && [ -n "$$figure" ] && grep -q "^BENCH PASS" $$log; then \
	    echo "sparse: seed $$seed, FIGURE sparse_evaluation_cycles $$figure, pass"; \
	  else \
	    grep -m 3 "^ERROR" $$log; \
	    echo "sparse: seed $$seed, FIGURE sparse_evaluation_cycles $${figure:-missing}, FAIL (exit $$status)"; \
	    failed="$$failed $$seed"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "sparse-throughput: FAIL on seeds$$failed"; exit 1; fi; \
	echo "sparse-throughput: PASS on seeds $(SPARSE_SEEDS)"
