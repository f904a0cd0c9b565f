VITERBI_BUILD ?= build/viterbi
VITERBI_CASES ?= tests/cases
VITERBI_MODEL ?= model
VITERBI_UNITS ?= 64 32
VITERBI_HEX := $(VITERBI_BUILD)/cases.hex

VITERBI_SOURCES := \
  rtl/bcd_acs.sv \
  rtl/bcd_viterbi.sv \
  rtl/bcd_clock_gate.sv \
  rtl/bcd_sram_256x64.sv \
  tests/unit/viterbi/viterbi_tb.sv \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: unit-viterbi

# both array sizes, each with and without frozen edges as the bench draws them
unit-viterbi: $(VITERBI_HEX)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@printf '%s\n' $(VITERBI_SOURCES) > $(VITERBI_BUILD)/files.f
	@set -e; for units in $(VITERBI_UNITS); do \
	  log=$(VITERBI_BUILD)/units$$units.log; \
	  $(call run_simulation,$(VITERBI_BUILD)/files.f,viterbi_tb,$(simulation_options) -GACS_UNITS=$$units +hex=$(VITERBI_HEX),$$log) \
	    || { tail -20 $$log; exit 1; }; \
	  grep -v 'warning' $$log | tail -2; \
	done

$(VITERBI_HEX): tests/unit/viterbi/case_to_hex.py $(wildcard $(VITERBI_CASES)/*.case) $(wildcard $(VITERBI_MODEL)/*.py)
	@mkdir -p $(@D)
	PYTHONDONTWRITEBYTECODE=1 python3 tests/unit/viterbi/case_to_hex.py --cases $(VITERBI_CASES) --model $(VITERBI_MODEL) --output $@
