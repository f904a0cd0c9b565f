cfg_reset_build ?= build/unit/cfg_reset
cfg_reset_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# another copy of the register port can stand in for the work tree's
cfg_reset_port ?= rtl/bcd_cfg_port.sv
cfg_reset_rtl := $(patsubst rtl/bcd_cfg_port.sv,$(cfg_reset_port), \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# functional models of the srams and the clock gate cell
cfg_reset_models := \
	$(cfg_reset_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(cfg_reset_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(cfg_reset_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(cfg_reset_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(cfg_reset_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(cfg_reset_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: unit-cfg-reset

unit-cfg-reset:
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(cfg_reset_build)
	@printf '%s\n' $(cfg_reset_rtl) $(cfg_reset_models) tests/unit/cfg_reset/cfg_reset_tb.sv > $(cfg_reset_build)/files.f
	$(call run_simulation,$(cfg_reset_build)/files.f,cfg_reset_tb,$(simulation_options),$(cfg_reset_build)/run.log) || { tail -20 $(cfg_reset_build)/run.log; exit 1; }
	@grep -v 'warning' $(cfg_reset_build)/run.log | tail -1
