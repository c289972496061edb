# Tool commands of the pce flow

SYNTH_TOOL  = gatesyn
PNR_TOOL    = laypnr
SIM_TOOL    = poppy
EQUIV_TOOL  = eqcheck

# Synthesis reads its settings from the environment
SYNTH_DONT_USE = DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*

define run_synthesis
	mkdir -p $(1)
	@SYNTH_DIR=$(1) DESIGN_TOP=$(DESIGN) LANES=$(LANES) THREADS=$(THREADS) \
	  SLOW_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(MACRO_SLOW_LIBS)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" RTL_LIST=$(1)/rtl.f RTL_INCLUDES="$(RTL_INCLUDES)" \
	  FUNC_SDC=$(FUNC_SDC) SDC_HELPER_DIR=$(SDC_HELPER_DIR) GRADE_DIR=$(GRADE_DIR) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	grep -q "DFFHQx4" $(1)/$(DESIGN).v && { echo "synthesis: flop without scan twin in netlist"; exit 1; } || true
endef

# Layout stages: $(1) stage script, $(2) log file
define run_layout
	@$(FLOW_ENV) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || \
	  (tail -30 $(2); exit 1)
endef

# Simulation of a bench file list, in four states: $(1) file list, $(2) top, $(3) plusargs
SIMULATE    = $(SIM_TOOL) sim
SIM_SEED    = 1
SIM_THREADS = 4
simulate_list = $(SIMULATE) -f $(1) --top $(2) --seed $(SIM_SEED) $(3)

# Two-state build of a bench file list into an executable: $(1) file list, $(2) top, $(3) folder
verilate_list = $(SIM_TOOL) verilate --binary --timing -j $(SIM_THREADS) -Wno-fatal --timescale 1ns/1ps \
  --top-module $(2) -Mdir $(3) -o bench -f $(1)

# A netlist runs with the kit's cell models, their timing checks and path delays off
simulate_netlist = $(SIMULATE) -f $(1) --top $(2) --seed $(SIM_SEED) -nospecify \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3)

# Equivalence of a netlist with the RTL. The checker refuses paths through a symbolic link and
# inputs in its working folder, so it runs in the resolved folder with its inputs in in/ below it.
EQUIV_JOB      = tools/equiv.job
EQUIV_BUDGET_S = 2400
EQUIV_THREADS  = 4
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBERTY   = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SLOW_LIBS) $(MACRO_SLOW_LIBS))))
EQUIV_CLOCKS    = $(subst $(space),$(comma)$(space),$(strip $(CLOCK_PORTS)))
EQUIV_CONSTANTS = $(subst :,: ,$(subst $(space),$(comma)$(space),$(patsubst %,%:0,$(strip $(EQUIV_HELD_LOW)))))

# $(1) netlist, $(2) work folder
define run_equivalence
	@echo "equivalence: $(1) against the RTL, in $(2)"
	rm -rf $(2)
	mkdir -p $(2)/in
	@work=$$(cd $(2) && pwd -P) && \
	  echo "equivalence: reference from the RTL" && \
	  $(SYNTH_TOOL) ref --top $(DESIGN) -G LANES=$(LANES) $(addprefix -I ,$(RTL_INCLUDES)) \
	    $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_SLOW_LIBS)) $(addprefix --remove-port ,$(EQUIV_DROPPED_PORTS)) \
	    --threads $(EQUIV_THREADS) --findings $$work/in/ref.findings -o $$work/in/ref.v \
	    $(RTL_FILES) > $$work/ref.log 2>&1 || { tail -20 $$work/ref.log; exit 1; }
	python3 scripts/drop_ports.py --top $(DESIGN) $(addprefix --port ,$(EQUIV_DROPPED_PORTS)) $(1) $(2)/in/net.v
	cp -al $(SYNTH_DIR)/stages $(2)/in/stages 2>/dev/null || cp -a $(SYNTH_DIR)/stages $(2)/in/stages
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" \
	  -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	  $(EQUIV_JOB) > $(2)/job.yaml
	@if grep -q @ $(2)/job.yaml; then echo "equivalence: job file not filled in"; exit 1; fi
	@work=$$(cd $(2) && pwd -P) && cd $$work && \
	  echo "equivalence: checking in $$work, at most $(EQUIV_BUDGET_S) s" && \
	  status=0 && /usr/bin/time -f "equivalence: %e s wall, %M kB peak" -o time.txt \
	    $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	  cat time.txt; grep -h "Verdict" run.log | tail -1; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAILED, exit $$status"; tail -20 run.log; exit 1; fi
	@echo "equivalence: $(1) is equal to the RTL"
endef

TOOL_VERSIONS = for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
  $$tool --version > /dev/null 2>&1 || { echo "$$tool: missing or broken"; exit 1; }; $$tool --version | head -1; done
