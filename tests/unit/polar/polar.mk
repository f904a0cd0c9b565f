polar_unit := tests/unit/polar
polar_build := build/polar
polar_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref

polar_sources := \
  $(polar_unit)/tb_polar.sv \
  $(addprefix rtl/,bcd_polar.sv bcd_polar_ctrl.sv bcd_polar_path.sv bcd_polar_pe.sv \
    bcd_list_sort.sv bcd_path_ptr.sv bcd_clock_gate.sv bcd_sram_64x64.sv) \
  $(polar_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(polar_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(polar_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(polar_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: unit-polar

$(polar_build)/cases.hex: $(polar_unit)/polar_cases.py model/bcd_model.py $(wildcard tests/cases/*.case)
	mkdir -p $(polar_build)
	PYTHONDONTWRITEBYTECODE=1 python3 $(polar_unit)/polar_cases.py --random 12 --seed 1 --minus-128 6 --out $@ > $(polar_build)/cases.txt

# the same cases without and with a quarter of the edges frozen
unit-polar: $(polar_build)/cases.hex
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	printf '%s\n' $(polar_sources) > $(polar_build)/files.f
	$(call run_simulation,$(polar_build)/files.f,tb_polar,$(simulation_options) +cases=$< +freeze=0 --seed 1,$(polar_build)/freeze0.log) \
	  || { tail -20 $(polar_build)/freeze0.log; exit 1; }
	tail -1 $(polar_build)/freeze0.log
	$(call run_simulation,$(polar_build)/files.f,tb_polar,$(simulation_options) +cases=$< +freeze=25 --seed 2,$(polar_build)/freeze25.log) \
	  || { tail -20 $(polar_build)/freeze25.log; exit 1; }
	tail -1 $(polar_build)/freeze25.log
