top_build := build/unit/top
top_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
top_rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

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
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(top_build)
	@printf '%s\n' $(top_rtl) $(top_models) tests/unit/top/top_tb.sv > $(top_build)/files.f
	$(call run_simulation,$(top_build)/files.f,top_tb,$(simulation_options),$(top_build)/run.log) || { tail -20 $(top_build)/run.log; exit 1; }
	@grep -v 'warning' $(top_build)/run.log | tail -1
