# top-level testbench

BENCH_BUILD := build/bench
BENCH_PERIOD_NS ?= 8.138
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES := tb/lahti_bcd_tb.sv

# kit models for the SRAM macros and the clock gate cell
BENCH_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS := \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(BENCH_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_CELL_MODELS)/sg13g2_stdcell.v \
	$(BENCH_CELL_MODELS)/sg13g2_udp.v

.PHONY: bench bench-files

bench-files:
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS) > $(BENCH_BUILD)/files.f

# one run: the plusargs line, its log, and pass only on a last line of BENCH PASS
define bench_run
	log=$(BENCH_BUILD)/$$(echo "$$line" | tr -c 'A-Za-z0-9\n' '_').log; \
	start=$$(date +%s.%N); \
	$(call run_simulation,$(BENCH_BUILD)/files.f,lahti_bcd_tb,$(simulation_options) $$line +period_ns=$(BENCH_PERIOD_NS),$$log); \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ "$$(grep -v '^\S*: warning' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  printf 'pass  %-28s %5.1f s\n' "$$line" "$$seconds"; \
	  passed=$$((passed + 1)); \
	else \
	  printf 'FAIL  %-28s %5.1f s  %s\n' "$$line" "$$seconds" "$$(grep -m 1 'BENCH FAIL\|rror\|FATAL' $$log)"; \
	  failed=$$((failed + 1)); \
	  status=1; \
	fi
endef

bench: bench-files
	@status=0; passed=0; failed=0; \
	while read -r line; do \
	  [ -n "$$line" ] || continue; \
	  $(bench_run); \
	done < tb/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; \
	exit $$status

bench-%: bench-files
	@status=0; found=0; passed=0; failed=0; \
	while read -r line; do \
	  case " $$line " in *" +test=$* "*) ;; *) continue ;; esac; \
	  found=1; \
	  $(bench_run); \
	done < tb/runs.txt; \
	[ $$found = 1 ] || { echo "no run named $*"; exit 1; }; \
	exit $$status
