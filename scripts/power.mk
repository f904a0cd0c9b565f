IDLE_POWER_NETLIST ?= build/flow/final.v
IDLE_POWER_DEF ?= build/flow/final.def
IDLE_POWER_SPEF ?= build/signoff/lahti_bcd/parasitics/typ_1p20V_25C.spef
IDLE_POWER_OUT ?= build/power/idle
IDLE_POWER_CASE ?= tests/cases/lte_pdcch_k43_e72.case
IDLE_POWER_WINDOW ?= 2500
IDLE_POWER_SETTLE ?= 400
IDLE_POWER_MAX_UNANNOTATED ?= 0
IDLE_POWER_THREADS ?= 4
# half of release 2.1's idle power by this script, 12.562 mW (run R37)
IDLE_POWER_LIMIT ?= 6.281
POWER_UNITS_TSV ?= $(IDLE_POWER_OUT)/instances.tsv
POWER_UNITS_NETLIST ?= $(IDLE_POWER_NETLIST)
POWER_UNITS_OUT ?= $(IDLE_POWER_OUT)/units.tsv

.PHONY: idle-power power-units

# the layout session writes its log and instances.tsv into BUILD_DIR
idle-power: BUILD = $(IDLE_POWER_OUT)
idle-power: THREADS = $(IDLE_POWER_THREADS)

# gate-level run of one job, then the idle window dumped and weighed with the typical corner's parasitics
idle-power:
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@rm -f $(IDLE_POWER_OUT)/idle-power.summary $(IDLE_POWER_OUT)/window.vcd $(IDLE_POWER_OUT)/instances.tsv*
	@mkdir -p $(IDLE_POWER_OUT)
	@for file in $(IDLE_POWER_NETLIST) $(IDLE_POWER_DEF) $(IDLE_POWER_SPEF) $(IDLE_POWER_CASE); do \
	  [ -s $$file ] || { echo "idle-power: cannot read $$file"; exit 1; }; \
	done
	@printf '%s\n' $(IDLE_POWER_NETLIST) $(CHECK_MODELS) tests/power/idle_power_tb.sv > $(IDLE_POWER_OUT)/files.f
	@start=$$(date +%s); \
	$(call run_simulation,$(IDLE_POWER_OUT)/files.f,idle_power_tb,$(gate_simulation_options) \
	  +case=$(IDLE_POWER_CASE) +vcd=$(IDLE_POWER_OUT)/window.vcd +window_cycles=$(IDLE_POWER_WINDOW) \
	  +settle_cycles=$(IDLE_POWER_SETTLE),$(IDLE_POWER_OUT)/simulation.log) \
	  || { grep -v ': warning' $(IDLE_POWER_OUT)/simulation.log | tail -20; exit 1; }; \
	grep '^ID \|^header \|^window from' $(IDLE_POWER_OUT)/simulation.log; \
	[ "$$(grep -v ': warning' $(IDLE_POWER_OUT)/simulation.log | tail -1)" = "IDLE PASS" ] \
	  || { grep -v ': warning' $(IDLE_POWER_OUT)/simulation.log | tail -20; echo "idle-power: no pass line"; exit 1; }; \
	[ -s $(IDLE_POWER_OUT)/window.vcd ] || { echo "idle-power: no dump of the window"; exit 1; }; \
	echo "simulation $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	POWER_DEF=$(IDLE_POWER_DEF) POWER_SPEF=$(IDLE_POWER_SPEF) POWER_VCD=$(IDLE_POWER_OUT)/window.vcd \
	  POWER_SCOPE=idle_power_tb/dut POWER_CLOCKS="clk 8.138 cfg_clk 20.0" \
	  POWER_MAX_UNANNOTATED=$(IDLE_POWER_MAX_UNANNOTATED) $(call run_layout,scripts/idle_power.tcl,idle_power); \
	status=$$?; \
	grep '^power: ' $(IDLE_POWER_OUT)/idle_power.log || echo "idle-power: no report, see $(IDLE_POWER_OUT)/idle_power.log"; \
	[ $$status = 0 ] && grep -q '^power: total' $(IDLE_POWER_OUT)/idle_power.log || exit 1; \
	echo "power session $$(( $$(date +%s) - start )) s"
	@echo "$$(sed -n 's/^power: total \([0-9.]*\) mW, \([0-9]*\) pins.*/\1 mW idle at the typical corner, \2 pins without activity/p' \
	  $(IDLE_POWER_OUT)/idle_power.log) over $(IDLE_POWER_WINDOW) clk cycles (limit $(IDLE_POWER_LIMIT) mW)" > $(IDLE_POWER_OUT)/idle-power.summary
	@cat $(IDLE_POWER_OUT)/idle-power.summary
	@mkdir -p $(CHECKS_BUILD) && cp $(IDLE_POWER_OUT)/idle-power.summary $(CHECKS_BUILD)/idle-power.summary
	@total=$$(sed -n 's/^power: total \([0-9.]*\) mW.*/\1/p' $(IDLE_POWER_OUT)/idle_power.log); \
	  [ -n "$$total" ] && awk -v total=$$total -v limit=$(IDLE_POWER_LIMIT) 'BEGIN { exit !(total <= limit) }' \
	  || { echo "idle-power: $$total mW is above the limit of $(IDLE_POWER_LIMIT) mW"; rm -f $(CHECKS_BUILD)/idle-power.summary; exit 1; }

# power of one instances.tsv by unit, idle or workload
power-units:
	python3 scripts/power_units.py $(POWER_UNITS_TSV) $(POWER_UNITS_NETLIST) --tsv $(POWER_UNITS_OUT)
