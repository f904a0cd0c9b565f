polar_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
polar_unit := $(polar_root)/tests/unit/polar
polar_build := $(polar_root)/build/polar
polar_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref

polar_sources := \
  $(polar_unit)/tb_polar.sv \
  $(addprefix $(polar_root)/rtl/,bcd_polar.sv bcd_polar_ctrl.sv bcd_polar_path.sv bcd_polar_pe.sv \
    bcd_list_sort.sv bcd_path_ptr.sv bcd_clock_gate.sv bcd_sram_64x64.sv) \
  $(polar_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(polar_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(polar_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(polar_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: unit-polar

$(polar_build)/cases.hex: $(polar_unit)/polar_cases.py $(polar_root)/model/bcd_model.py $(wildcard $(polar_root)/tests/cases/*.case)
	mkdir -p $(polar_build)
	PYTHONDONTWRITEBYTECODE=1 python3 $(polar_unit)/polar_cases.py --random 12 --seed 1 --out $@ > $(polar_build)/cases.txt

$(polar_build)/obj/Vtb_polar: $(polar_sources)
	mkdir -p $(polar_build)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  --top-module tb_polar -Mdir $(polar_build)/obj $(polar_sources) > $(polar_build)/verilator.log

# the same cases without and with a quarter of the edges frozen
unit-polar: $(polar_build)/obj/Vtb_polar $(polar_build)/cases.hex
	cd $(polar_build) && ./obj/Vtb_polar +cases=cases.hex +freeze=0 +verilator+seed+1
	cd $(polar_build) && ./obj/Vtb_polar +cases=cases.hex +freeze=25 +verilator+seed+2
