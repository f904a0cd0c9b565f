# top-level testbench

BENCH_BUILD := build/bench
BENCH_BINARY := $(BENCH_BUILD)/obj/Vlahti_bcd_tb
BENCH_PERIOD_NS ?= 8.138
BENCH_RTL ?= $(wildcard rtl/*.sv)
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

BENCH_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	--top-module lahti_bcd_tb --Mdir $(BENCH_BUILD)/obj -o Vlahti_bcd_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_RTL)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(BENCH_BUILD)
	verilator $(BENCH_FLAGS) $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MODELS)

# one run: the plusargs line, its log, and pass only on a last line of BENCH PASS
define bench_run
	log=$(BENCH_BUILD)/$$(echo "$$line" | tr -c 'A-Za-z0-9\n' '_').log; \
	start=$$(date +%s.%N); \
	$(BENCH_BINARY) +verilator+quiet $$line +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  printf 'pass  %-28s %5.1f s\n' "$$line" "$$seconds"; \
	else \
	  printf 'FAIL  %-28s %5.1f s  %s\n' "$$line" "$$seconds" "$$(grep -m 1 'BENCH FAIL\|Error' $$log)"; \
	  status=1; \
	fi
endef

bench: $(BENCH_BINARY)
	@status=0; \
	while read -r line; do \
	  [ -n "$$line" ] || continue; \
	  $(bench_run); \
	done < tb/runs.txt; \
	exit $$status

bench-%: $(BENCH_BINARY)
	@status=0; found=0; \
	while read -r line; do \
	  case " $$line " in *" +test=$* "*) ;; *) continue ;; esac; \
	  found=1; \
	  $(bench_run); \
	done < tb/runs.txt; \
	[ $$found = 1 ] || { echo "no run named $*"; exit 1; }; \
	exit $$status
