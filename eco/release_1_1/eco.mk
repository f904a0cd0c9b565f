# release 1.1: the patches of eco/ applied to a copy of the project, and a functional ECO on the routed release
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE := Makefile design.json constraints flow model rtl scripts signoff tb tests tools
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_LIBS = $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
ECO_SIGNOFF_CONFIG = signoff/lahti_bcd_eco.toml
# the new registers' values under which the patched logic is that of release 1.0
ECO_OLD_VALUES = u_sched.desc_in_range=1 u_sched.rejected=0

.PHONY: eco-source eco-bench eco-synth eco-layout eco-gds eco-equivalence eco-views eco-views-check eco-signoff-scripts eco-ci eco-ci-checks eco-run-stage eco-run-equivalence

eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC) $(ECO_BUILD)/design.json

eco-bench: eco-source
	$(MAKE) -C $(ECO_SRC) bench

# the patched RTL synthesized alone, as the source of the new logic
eco-synth: eco-source
	$(MAKE) synth BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"

# the ECO's own files, left out where a stage of the release flow runs in the ECO's folder
ifneq ($(BUILD),$(ECO_FLOW))
$(ECO_FLOW)/eco_patch.inputs: $(BUILD)/final.v $(BUILD)/final.def $(ECO_FLOW)/synth.v scripts/eco_patch.py FORCE
	$(stamp)

$(ECO_FLOW)/patch.txt: $(ECO_FLOW)/eco_patch.inputs
	python3 scripts/eco_patch.py --routed $(BUILD)/final.v --def $(BUILD)/final.def --new $(ECO_FLOW)/synth.v \
	  $(foreach lib,$(ECO_LIBS),--lib $(lib)) $(foreach value,$(ECO_OLD_VALUES),--old-value $(value)) \
	  --constant scan_en=0 --constant scan_mode=0 --patch $@ --report $(ECO_FLOW)/patch.json

# the routed release with the patch, then the finished layout
$(ECO_FLOW)/eco_layout.inputs: $(BUILD)/7_finish.odb $(ECO_FLOW)/patch.txt $(FUNC_SDC) $(SETTINGS) flow/function_eco.tcl FORCE
	$(stamp)

$(ECO_FLOW)/6_eco.odb: $(ECO_FLOW)/eco_layout.inputs
	ECO_START=$(BUILD)/7_finish.odb ECO_PATCH=$(ECO_FLOW)/patch.txt \
	  $(MAKE) --no-print-directory eco-run-stage BUILD=$(ECO_FLOW) STAGE_SCRIPT=flow/function_eco.tcl STAGE_NAME=6_function_eco

$(ECO_FLOW)/eco_finish.inputs: $(ECO_FLOW)/6_eco.odb $(SETTINGS) flow/finish.tcl scripts/merge_gds.py FORCE
	$(stamp)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/eco_finish.inputs
	$(MAKE) --no-print-directory eco-run-stage BUILD=$(ECO_FLOW) STAGE_SCRIPT=flow/finish.tcl STAGE_NAME=7_finish
	python3 scripts/merge_gds.py $(ECO_FLOW)/final.def $@

endif

eco-layout: eco-synth
	$(MAKE) gds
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

eco-equivalence: eco-gds
	$(MAKE) $(ECO_FLOW)/eco_equivalence.pass

eco-run-stage:
	$(call run_layout,$(STAGE_SCRIPT),$(STAGE_NAME))

eco-run-equivalence:
	$(call run_equivalence,$(EQUIVALENCE_NETLIST))

# hand-off views of release 1.1, and their one-time check against the flat block
eco-views: eco-gds
	$(MAKE) --no-print-directory write-views BUILD=$(ECO_FLOW)

eco-views-check:
	$(MAKE) --no-print-directory views-check BUILD=$(ECO_FLOW) VIEWS_CHECK_BUILD=build/views_check_eco \
	  VIEWS_CHECK_VIEWS=$(ECO_FLOW)/views

# the project's own checks on the ECO layout and the parasitics of its sign-off run
eco-signoff-scripts:
	$(MAKE) --no-print-directory signoff-scripts CHECKS_BUILD=build/checks_eco CHECK_RTL="$(ECO_RTL)" \
	  SCAN_NETLIST=$(ECO_FLOW)/final.v XCHECK_NETLIST=$(ECO_FLOW)/final.v CLOCK_DEF=$(ECO_FLOW)/final.def \
	  CLOCK_SPEF_DIR=build/signoff/lahti_bcd-eco/parasitics UTILIZATION_NETLIST=$(ECO_FLOW)/synth.v \
	  REACH_NETLIST=$(ECO_FLOW)/synth.v

# continuous integration of release 1.1: the patched copy's model tests and bench, its synthesis and the early
# sign-off of the synthesized netlist; make ci makes the copy once and runs these beside its sign-off checks, which
# read the copy
eco-ci: eco-source
	$(MAKE) eco-ci-checks

eco-ci-checks:
	$(MAKE) -C $(ECO_SRC) model-test
	$(MAKE) -C $(ECO_SRC) bench
	$(MAKE) synth BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(ECO_FLOW)/synth.v --out build/signoff/eco_early

# the cells that the ECO added, on the routed layout around them
ECO_IMAGE_CELLS = eco_cell_* u_sched.desc_in_range* u_sched.rejected*

doc/eco_cells.png: $(ECO_FLOW)/final.def flow/image.tcl scripts/png_palette.py
	$(call draw_image,$<,$(IMAGES)/eco_cells.ppm,IMAGE_VIEW=eco IMAGE_CELLS="$(ECO_IMAGE_CELLS)" IMAGE_RESOLUTION=0.5)
	python3 scripts/png_palette.py $(IMAGES)/eco_cells.ppm $@
