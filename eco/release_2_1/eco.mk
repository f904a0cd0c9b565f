# release 2.1: the patches of eco/ applied to a copy of the project, and a metal-only change on release 2.0's
# finished layout
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE := Makefile design.json constraints flow model rtl scripts signoff tb tests tools
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SIGNOFF_CONFIG = signoff/lahti_bcd_2_1.toml
ECO_NAME = $(TOP)-2_1

.PHONY: eco-source eco-bench eco-synth eco-layout eco-gds eco-equivalence eco-views eco-views-check \
  eco-signoff-scripts eco-ci-checks eco-run-stage eco-run-equivalence eco-footprint

eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC) $(ECO_BUILD)/design.json

eco-bench: eco-source
	$(MAKE) -C $(ECO_SRC) bench

# the patched RTL synthesized alone: the reference of the equivalence proof and of the sign-off's equiv check
eco-synth: eco-source
	$(MAKE) synth BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

# the ECO's own files, left out where a stage of the release flow runs in the ECO's folder
ifneq ($(BUILD),$(ECO_FLOW))
$(ECO_FLOW)/metal_eco.inputs: $(BUILD)/final.gds flow/metal_eco.gates flow/metal_eco.tcl $(FUNC_SDC) $(SETTINGS) FORCE
	$(stamp)

$(ECO_FLOW)/6_eco.odb: $(ECO_FLOW)/metal_eco.inputs
	ECO_START=$(BUILD)/7_finish.odb \
	  $(MAKE) --no-print-directory eco-run-stage BUILD=$(ECO_FLOW) STAGE_SCRIPT=flow/metal_eco.tcl STAGE_NAME=6_metal_eco

$(ECO_FLOW)/eco_finish.inputs: $(ECO_FLOW)/6_eco.odb $(SETTINGS) flow/finish.tcl scripts/merge_gds.py FORCE
	$(stamp)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/eco_finish.inputs
	$(MAKE) --no-print-directory eco-run-stage BUILD=$(ECO_FLOW) STAGE_SCRIPT=flow/finish.tcl STAGE_NAME=7_finish
	python3 scripts/merge_gds.py $(ECO_FLOW)/final.def $@
	python3 scripts/base_layers.py $(BUILD)/final.gds $@

endif

eco-layout: gds
	$(MAKE) $(ECO_FLOW)/6_eco.odb

eco-gds: eco-layout
	$(MAKE) $(ECO_FLOW)/final.gds

# the routed ECO netlist proved equal to the patched RTL
ifneq ($(BUILD),$(ECO_FLOW))
$(ECO_FLOW)/eco_equivalence.inputs: $(ECO_FLOW)/final.gds $(ECO_FLOW)/synth.v $(EQUIVALENCE_JOB) scripts/remove_port.py FORCE
	$(stamp)

$(ECO_FLOW)/eco_equivalence.pass: $(ECO_FLOW)/eco_equivalence.inputs
	rm -f $@
	$(MAKE) --no-print-directory eco-run-equivalence BUILD=$(ECO_FLOW) EQUIVALENCE_NETLIST=$(ECO_FLOW)/final.v
	touch $@

endif

eco-equivalence: eco-gds eco-synth
	$(MAKE) $(ECO_FLOW)/eco_equivalence.pass

eco-run-stage:
	$(call run_layout,$(STAGE_SCRIPT),$(STAGE_NAME))

eco-run-equivalence:
	$(call run_equivalence,$(EQUIVALENCE_NETLIST))

# hand-off views of release 2.1, and their one-time check against the flat block
eco-views: eco-gds
	$(MAKE) --no-print-directory write-views BUILD=$(ECO_FLOW) SCAN_USED=flow/metal_eco.gates

eco-views-check:
	$(MAKE) --no-print-directory views-check BUILD=$(ECO_FLOW) VIEWS_CHECK_BUILD=build/views_check_eco \
	  VIEWS_CHECK_VIEWS=$(ECO_FLOW)/views

# the project's own checks on the ECO layout and the parasitics of its sign-off run
eco-signoff-scripts:
	$(MAKE) --no-print-directory signoff-scripts CHECKS_BUILD=build/checks_eco CHECK_RTL="$(ECO_RTL)" \
	  SCAN_NETLIST=$(ECO_FLOW)/final.v XCHECK_NETLIST=$(ECO_FLOW)/final.v XCHECK_TB=$(ECO_SRC)/tests/xcheck/xcheck_tb.sv CLOCK_DEF=$(ECO_FLOW)/final.def \
	  CLOCK_SPEF_DIR=build/signoff/$(ECO_NAME)/parasitics UTILIZATION_NETLIST=$(BUILD)/synth.v \
	  REACH_NETLIST=$(ECO_FLOW)/synth.v SPARE_DEF=$(ECO_FLOW)/final.def SPARE_USED=flow/metal_eco.gates SCAN_USED=flow/metal_eco.gates \
	  PORT_MODEL_LIB=$(ECO_FLOW)/views/$(TOP)_slow.lib

# continuous integration of release 2.1: the patched copy's model tests and bench
eco-ci-checks:
	$(MAKE) -C $(ECO_SRC) model-test
	$(MAKE) -C $(ECO_SRC) bench

# the spares that release 2.1 uses, on the routed layout around them
ECO_IMAGE_CELLS = $(shell awk '$$1 == "gate" { print $$3 }' flow/metal_eco.gates)

doc/metal_eco.png: $(ECO_FLOW)/final.def flow/image.tcl flow/metal_eco.gates scripts/png_palette.py
	$(call draw_image,$<,$(IMAGES)/metal_eco.ppm,IMAGE_VIEW=eco IMAGE_CELLS="$(ECO_IMAGE_CELLS)" IMAGE_RESOLUTION=0.5)
	python3 scripts/png_palette.py $(IMAGES)/metal_eco.ppm $@
