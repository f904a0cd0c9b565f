top_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
top_build := $(top_root)/build/unit/top
top_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
top_rtl := $(addprefix $(top_root)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(top_root)/design.json"))["files"]))'))

# functional models of the srams and the clock gate cell
top_models := \
	$(top_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(top_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(top_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(top_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(top_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(top_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: unit-top

unit-top:
	@mkdir -p $(top_build)
	verilator --binary --timing -j 4 --top-module top_tb +define+FUNCTIONAL \
		-Wno-SPECIFYIGN -Wno-INITIALDLY -Wno-TIMESCALEMOD \
		--Mdir $(top_build)/obj_dir -o top_tb \
		$(top_rtl) $(top_models) $(top_root)/tests/unit/top/top_tb.sv
	$(top_build)/obj_dir/top_tb
