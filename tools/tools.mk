SYNTH_STAGES = $(BUILD)/synth_stages

run_synthesis = THREADS=$(SYNTH_THREADS) TOP=$(TOP) RTL_FILES="$(abspath $(RTL_SNAPSHOT))" \
  STDCELL_SLOW_LIB=$(STDCELL_SLOW_LIB) SRAM_SLOW_LIBS="$(SRAM_SLOW_LIBS)" \
  TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
  SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_SDC=$(FUNC_SDC) \
  SYNTH_STAGES=$(SYNTH_STAGES) SYNTH_NETLIST=$(BUILD)/synth.v \
  gatesyn --run-record $(BUILD)/synth.record.json tools/synth.tcl > $(BUILD)/synth.log 2>&1

run_layout = BUILD_DIR=$(BUILD) LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(2).log $(1) > /dev/null

EQUIVALENCE_DIR = $(shell realpath -m $(BUILD))/equivalence
EQUIVALENCE_JOB = tools/eqcheck/job.yaml.in
run_equivalence = rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/golden $(EQUIVALENCE_DIR)/candidate && \
  gatesyn ref --top $(TOP) $(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
    --findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/golden/ref.v $(abspath $(RTL_SNAPSHOT)) \
    > $(EQUIVALENCE_DIR)/ref.log 2>&1 && \
  python3 scripts/remove_port.py $(1) scan_out $(EQUIVALENCE_DIR)/candidate/netlist.v && \
  cp -r $(SYNTH_STAGES) $(EQUIVALENCE_DIR)/hints && \
  sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
    -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),'$(lib)'))|" \
    $(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/job.yaml && \
  cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1

# simulation: one call compiles and runs four-state; $(1) file list, $(2) top, $(3) plusargs, $(4) log
run_simulation = poppy sim -f $(1) +define+FUNCTIONAL --top $(2) $(3) > $(4) 2>&1

# every run on at most four threads; gate-level netlists run with the cells' timing left out
simulation_options = --threads 4
gate_simulation_options = $(simulation_options) -nospecify
