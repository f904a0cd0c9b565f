CHECKS_BUILD := build/checks
CHECKS := scan-shift xcheck clock-report utilization reset-reach bank-reset spare-cells port-model metal-revision idle-power
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SCAN_NETLIST ?= build/flow/final.v
XCHECK_NETLIST ?= build/flow/final.v
XCHECK_TB ?= tests/xcheck/xcheck_tb.sv
CLOCK_DEF ?= build/flow/final.def
CLOCK_SPEF_DIR ?= build/signoff/lahti_bcd/parasitics
CLOCK_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_INSERTION_LIMIT ?=
CLOCK_SKEW_LIMIT ?=
BANK_SKEW_LIMIT ?=
UTILIZATION_NETLIST ?= build/flow/synth.v
UTILIZATION_TARGET ?= 52.0
UTILIZATION_TOLERANCE ?= 0.5
REACH_NETLIST ?= build/flow/synth.v
BANK_NETLIST ?= build/flow/final.v
BANK_MACRO ?= RM_IHPSG13_1P_512x64_c2_bm_bist
SPARE_DEF ?= build/flow/final.def
SPARE_REFERENCE ?= build/flow/placed.def
SPARE_USED ?=
PORT_MODEL_LIB ?= build/flow/views/lahti_bcd_slow.lib
REVISION_NETLIST ?= build/flow/final.v
PORT_SETUP_MAX ?= 1.0
PORT_OUTPUT_MAX ?= 2.0

.PHONY: signoff-scripts $(CHECKS) check-models

check-models:
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/scan $(CHECKS_BUILD)/xcheck $(CHECKS_BUILD)/clock

# scan shift through every chain of the routed netlist, lengths traced from the netlist
scan-shift: check-models
	@rm -f $(CHECKS_BUILD)/scan-shift.summary
	@python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(CHECKS_BUILD)/scan/plusargs.txt $(if $(SCAN_USED),--used $(SCAN_USED)) \
	  | tee $(CHECKS_BUILD)/scan/chains.txt; exit $${PIPESTATUS[0]}
	@printf '%s\n' $(SCAN_NETLIST) $(CHECK_MODELS) tests/scan/scan_shift_tb.sv > $(CHECKS_BUILD)/scan/files.f
	@$(call run_simulation,$(CHECKS_BUILD)/scan/files.f,scan_shift_tb,$(gate_simulation_options) \
	  $$(cat $(CHECKS_BUILD)/scan/plusargs.txt),$(CHECKS_BUILD)/scan/shift.log) \
	  || { grep -v ': warning' $(CHECKS_BUILD)/scan/shift.log | tail -20; exit 1; }
	@grep '^chain [0-9]* on' $(CHECKS_BUILD)/scan/shift.log
	@grep -q '^SCAN PASS' $(CHECKS_BUILD)/scan/shift.log || { echo "scan-shift: no pass line"; exit 1; }
	@echo "$$(grep -c ': pass$$' $(CHECKS_BUILD)/scan/shift.log) chains shifted, lengths" \
	  "$$(sed -n 's/^chain [0-9]* on \([a-z_]*\): \([0-9]*\) flops.*/\2 (\1)/p' $(CHECKS_BUILD)/scan/shift.log | uniq -c \
	    | awk '{printf "%s%s x %s %s", (NR > 1 ? ", " : ""), $$1, $$2, $$3}')" \
	  > $(CHECKS_BUILD)/scan-shift.summary

# no unknown control output after reset, on the RTL and on the routed netlist
xcheck: check-models
	@rm -f $(CHECKS_BUILD)/xcheck.summary
	@printf '%s\n' $(CHECK_RTL) $(CHECK_MODELS) $(XCHECK_TB) > $(CHECKS_BUILD)/xcheck/rtl.f
	@printf '%s\n' $(XCHECK_NETLIST) $(CHECK_MODELS) $(XCHECK_TB) > $(CHECKS_BUILD)/xcheck/netlist.f
	@status=0; \
	for view in rtl netlist; do \
	  options='$(simulation_options)'; \
	  [ $$view = rtl ] || options='$(gate_simulation_options)'; \
	  log=$(CHECKS_BUILD)/xcheck/$$view.log; \
	  if $(call run_simulation,$(CHECKS_BUILD)/xcheck/$$view.f,xcheck_tb,$$options,$$log) \
	    && grep -q '^XCHECK PASS' $$log; then \
	    echo "xcheck $$view: $$(grep '^XCHECK PASS' $$log)"; \
	  else \
	    echo "xcheck $$view: FAIL"; \
	    grep -v ': warning' $$log | tail -15; \
	    status=1; \
	  fi; \
	done; \
	[ $$status = 0 ] && echo "rtl and routed netlist free of unknown controls over $$(grep -o '[0-9]* edges' \
	  $(CHECKS_BUILD)/xcheck/netlist.log) each" > $(CHECKS_BUILD)/xcheck.summary; \
	exit $$status

# insertion delay and skew of clk and the bank skew at each corner, three corners side by side on one thread each
clock-report: check-models
	@rm -f $(CHECKS_BUILD)/clock-report.summary
	@for corner in $(CLOCK_CORNERS); do \
	  BUILD_DIR=$(BUILD) CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	    CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    BANK_SKEW_LIMIT=$(BANK_SKEW_LIMIT) \
	    openroad -exit -no_splash -threads 1 -log $(CHECKS_BUILD)/clock/$$corner.log scripts/clock_check.tcl \
	    > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(CLOCK_CORNERS); do \
	  grep '^corner \|^clock \|^bank ' $(CHECKS_BUILD)/clock/$$corner.log \
	    || echo "corner $$corner: no report, see $(CHECKS_BUILD)/clock/$$corner.log"; \
	done; \
	[ $$status = 0 ] && echo "limits met at $(words $(CLOCK_CORNERS)) corners, worst insertion" \
	  "$$(cat $(foreach corner,$(CLOCK_CORNERS),$(CHECKS_BUILD)/clock/$(corner).log) \
	    | sed -n 's/.*insertion delay \([0-9.]*\) ns max.*/\1/p' | sort -n | tail -1) ns, worst skew" \
	  "$$(cat $(foreach corner,$(CLOCK_CORNERS),$(CHECKS_BUILD)/clock/$(corner).log) \
	    | sed -n 's/.*, skew \([0-9.]*\) ns.*/\1/p' | sort -n | tail -1) ns" \
	  "$$(grep -q "no extracted parasitics" $(CHECKS_BUILD)/clock/*.log && echo "(estimated wires)")" | sed "s/ *$$//" \
	  > $(CHECKS_BUILD)/clock-report.summary; \
	exit $$status

utilization: check-models
	@rm -f $(CHECKS_BUILD)/utilization.summary
	@python3 scripts/utilization.py $(UTILIZATION_NETLIST) --target $(UTILIZATION_TARGET) \
	  --tolerance $(UTILIZATION_TOLERANCE) | tee $(CHECKS_BUILD)/utilization.txt; exit $${PIPESTATUS[0]}
	@tail -1 $(CHECKS_BUILD)/utilization.txt > $(CHECKS_BUILD)/utilization.summary

# the configuration reset reaches nothing on clk, so it cannot change what the core samples
reset-reach: check-models
	@rm -f $(CHECKS_BUILD)/reset-reach.summary
	@STDCELL_SLOW_LIB=$(STDCELL_SLOW_LIB) SRAM_SLOW_LIBS="$(SRAM_SLOW_LIBS)" REACH_NETLIST=$(REACH_NETLIST) \
	  REACH_SDC=$(FUNC_SDC) sta -no_init -no_splash -threads 1 -exit \
	  scripts/reset_reach.tcl > $(CHECKS_BUILD)/reach.log 2>&1; status=$$?; \
	  grep '^reach: ' $(CHECKS_BUILD)/reach.log || echo "reset-reach: no report, see $(CHECKS_BUILD)/reach.log"; \
	  grep -q '^reach: PASS' $(CHECKS_BUILD)/reach.log && [ $$status = 0 ] || exit 1
	@sed -n 's/^reach: PASS, //p' $(CHECKS_BUILD)/reach.log > $(CHECKS_BUILD)/reset-reach.summary

# no asynchronous reset clear reaches an llr bank's inputs
bank-reset: check-models
	@rm -f $(CHECKS_BUILD)/bank-reset.summary
	@STDCELL_SLOW_LIB=$(STDCELL_SLOW_LIB) SRAM_SLOW_LIBS="$(SRAM_SLOW_LIBS)" BANK_NETLIST=$(BANK_NETLIST) \
	  BANK_MACRO=$(BANK_MACRO) BANK_SDC=$(FUNC_SDC) sta -no_init -no_splash -threads 1 -exit \
	  scripts/bank_reset.tcl > $(CHECKS_BUILD)/bank.log 2>&1; status=$$?; \
	  grep '^bank: ' $(CHECKS_BUILD)/bank.log | head -60 || echo "bank-reset: no report, see $(CHECKS_BUILD)/bank.log"; \
	  grep -q '^bank: PASS' $(CHECKS_BUILD)/bank.log && [ $$status = 0 ] || exit 1
	@sed -n 's/^bank: PASS, //p' $(CHECKS_BUILD)/bank.log > $(CHECKS_BUILD)/bank-reset.summary

# every spare cell of the placed layout still in the finished one, whole, tied off and with its outputs open
spare-cells: check-models
	@rm -f $(CHECKS_BUILD)/spare-cells.summary
	@python3 scripts/spare_cells.py $(SPARE_DEF) --reference $(SPARE_REFERENCE) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	  | tee $(CHECKS_BUILD)/spare.txt; exit $${PIPESTATUS[0]}
	@head -1 $(CHECKS_BUILD)/spare.txt | sed 's/^spare cells: //' > $(CHECKS_BUILD)/spare-cells.summary

# setup and clock-to-output of the register port in the slow timing model of the views
port-model: check-models
	@rm -f $(CHECKS_BUILD)/port-model.summary
	@python3 scripts/port_model.py $(PORT_MODEL_LIB) --setup-max $(PORT_SETUP_MAX) --output-max $(PORT_OUTPUT_MAX) \
	  > $(CHECKS_BUILD)/port_model.txt; status=$$?; tail -1 $(CHECKS_BUILD)/port_model.txt; exit $$status
	@echo "worst setup $$(grep ' setup ' $(CHECKS_BUILD)/port_model.txt | awk '{print $$3}' | sort -n | tail -1) ns," \
	  "worst clock to output $$(grep 'clock to output' $(CHECKS_BUILD)/port_model.txt | awk '{print $$5}' | sort -n \
	  | tail -1) ns (limits $(PORT_SETUP_MAX), $(PORT_OUTPUT_MAX))" > $(CHECKS_BUILD)/port-model.summary

# the metal revision's tie cells and the gates that read them, kept to the finished layout
metal-revision: check-models
	@rm -f $(CHECKS_BUILD)/metal-revision.summary
	@python3 scripts/metal_revision.py $(REVISION_NETLIST) | tee $(CHECKS_BUILD)/metal_revision.txt; exit $${PIPESTATUS[0]}
	@sed -n 's/^metal revision: pass, //p' $(CHECKS_BUILD)/metal_revision.txt > $(CHECKS_BUILD)/metal-revision.summary

# every check runs, whatever the one before it gave
signoff-scripts:
	@mkdir -p $(CHECKS_BUILD)
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS_BUILD)/$$check.log 2>&1; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  printf '%-5s %-13s %s\n' $$result $$check "$$(cat $(CHECKS_BUILD)/$$check.summary 2>/dev/null \
	    || echo "see $(CHECKS_BUILD)/$$check.log")"; \
	done; \
	echo "signoff-scripts: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
