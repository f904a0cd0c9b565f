ANALYSIS_BUILD := build/analysis
AREA_STAGES = $(BUILD)/synth.v \
	$(addprefix $(BUILD)/,1_floorplan.def 2_scan.def 3_pdn.def 4_place.def 5_cts.def 6_route.def 6_eco.def final.def)
SIGNOFF_OUT ?= build/signoff/lahti_bcd
EXCEPTION_NETLIST ?= $(BUILD)/final.v

.PHONY: area-growth worst-paths exception-endpoints

# cell growth of the layout by stage and class, as an RST table
area-growth:
	@mkdir -p $(ANALYSIS_BUILD)
	@python3 scripts/area_growth.py $(foreach lef,$(STDCELL_LEF) $(SRAM_LEFS),--lef $(lef)) $(AREA_STAGES) \
	  > $(ANALYSIS_BUILD)/area_growth.rst; status=$$?; cat $(ANALYSIS_BUILD)/area_growth.rst; exit $$status

# worst endpoints of a sign-off run, such as SIGNOFF_OUT=build/signoff/lahti_bcd
worst-paths:
	@python3 scripts/worst_paths.py $(SIGNOFF_OUT)

# endpoints that each exception covers in each mode, on the routed netlist
exception-endpoints:
	@mkdir -p $(ANALYSIS_BUILD)
	@status=0; \
	for mode in func shift; do \
	  STDCELL_SLOW_LIB=$(STDCELL_SLOW_LIB) SRAM_SLOW_LIBS="$(SRAM_SLOW_LIBS)" EXCEPTION_NETLIST=$(EXCEPTION_NETLIST) \
	    EXCEPTION_SDC=constraints/lahti_bcd_$$mode.sdc EXCEPTION_MODE=$$mode \
	    sta -no_init -no_splash -threads 4 -exit scripts/exception_endpoints.tcl \
	    > $(ANALYSIS_BUILD)/exceptions_$$mode.log 2>&1 || status=1; \
	  grep '^exceptions: ' $(ANALYSIS_BUILD)/exceptions_$$mode.log \
	    || { echo "exception-endpoints: no count for $$mode, see $(ANALYSIS_BUILD)/exceptions_$$mode.log"; status=1; }; \
	  grep -q "^exceptions: $$mode, " $(ANALYSIS_BUILD)/exceptions_$$mode.log || status=1; \
	done; \
	exit $$status
