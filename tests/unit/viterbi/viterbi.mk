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
  tests/unit/viterbi/viterbi_tb.sv

VITERBI_KIT := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# the kit models carry specify blocks and timing checks that the simulator ignores with a warning
VITERBI_FLAGS := --binary --timing -j 4 --top-module viterbi_tb +define+FUNCTIONAL \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

.PHONY: unit-viterbi

unit-viterbi: $(foreach units,$(VITERBI_UNITS),$(VITERBI_BUILD)/units$(units)/Vviterbi_tb) $(VITERBI_HEX)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@set -e; for units in $(VITERBI_UNITS); do \
	  log=$(VITERBI_BUILD)/units$$units.log; \
	  $(VITERBI_BUILD)/units$$units/Vviterbi_tb +hex=$(VITERBI_HEX) > $$log 2>&1 || { cat $$log; exit 1; }; \
	  cat $$log; \
	done

$(VITERBI_HEX): tests/unit/viterbi/case_to_hex.py $(wildcard $(VITERBI_CASES)/*.case) $(wildcard $(VITERBI_MODEL)/*.py)
	@mkdir -p $(@D)
	PYTHONDONTWRITEBYTECODE=1 python3 tests/unit/viterbi/case_to_hex.py --cases $(VITERBI_CASES) --model $(VITERBI_MODEL) --output $@

$(VITERBI_BUILD)/units%/Vviterbi_tb: $(VITERBI_SOURCES)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	verilator $(VITERBI_FLAGS) -GACS_UNITS=$* -Mdir $(@D) $(VITERBI_SOURCES) $(VITERBI_KIT) > $(@D).build.log 2>&1 \
	  || { tail -40 $(@D).build.log; exit 1; }
