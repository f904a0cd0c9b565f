SHELL = /bin/bash
TOP = lahti_bcd
BUILD ?= build/flow
THREADS ?= 8
SYNTH_THREADS ?= 4
# cores of the sign-off run of make signoff
SIGNOFF_CORES ?= 12
# cores of the sign-off run that make ci starts beside its other checks
CI_SIGNOFF_CORES ?= 12
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_SNAPSHOT = $(addprefix $(BUILD)/rtl/,$(notdir $(RTL_FILES)))

PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
STDCELL_SLOW_LIB = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS = $(foreach sram,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef
STDCELL_LEF = $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM)/lef/$(sram).lef)
SDC_HELPER_DIR = /opt/signoff
FUNC_SDC = constraints/lahti_bcd_func.sdc
SHIFT_SDC = constraints/lahti_bcd_shift.sdc
SETTINGS = flow/settings.tcl tools/layout_hooks.tcl
SIGNOFF_CONFIG = signoff/lahti_bcd.toml

comma = ,

.DEFAULT_GOAL := place
.PHONY: synth die-size floorplan place check equivalence images unit-placement ci-flow early cts route eco gds views write-views signoff clean unit ci ci-checks spare-trial FORCE
FORCE:

include tools/tools.mk

# a stage reruns only when the content of its inputs changes, whatever the file dates
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.inputs: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(TECH_LEF) FORCE
	$(stamp)

# synthesis and the equivalence reference read one copy of the RTL, whatever changes in the work tree meanwhile
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	rm -rf $(BUILD)/rtl
	mkdir -p $(BUILD)/rtl
	cp $(RTL_FILES) $(BUILD)/rtl/
	$(run_synthesis)
	python3 scripts/die_size.py $@ > $(BUILD)/synth_cells.txt

$(RTL_SNAPSHOT): $(BUILD)/synth.v ;

die-size: $(BUILD)/synth.v
	python3 scripts/die_size.py $<

# floorplan, scan flops and power grid
floorplan: $(BUILD)/3_pdn.odb

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v $(FUNC_SDC) $(SETTINGS) flow/floorplan.tcl flow/pins.tcl FORCE
	$(stamp)

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_layout,flow/floorplan.tcl,1_floorplan)

$(BUILD)/scan.inputs: $(BUILD)/1_floorplan.def $(SETTINGS) flow/scan_swap.tcl FORCE
	$(stamp)

$(BUILD)/2_scan.odb: $(BUILD)/scan.inputs
	$(call run_layout,flow/scan_swap.tcl,2_scan)

$(BUILD)/pdn.inputs: $(BUILD)/2_scan.def $(SETTINGS) flow/pdn.tcl FORCE
	$(stamp)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.inputs
	$(call run_layout,flow/pdn.tcl,3_pdn)

$(BUILD)/%.def: $(BUILD)/%.odb ;

# placement with the scan chains stitched
place: $(BUILD)/placed.def

$(BUILD)/place.inputs: $(BUILD)/3_pdn.def $(FUNC_SDC) $(SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl FORCE
	$(stamp)

$(BUILD)/placed.def: $(BUILD)/place.inputs
	$(call run_layout,flow/place.tcl,4_place)

# checks of the placed design
check: $(BUILD)/check.pass

$(BUILD)/check.inputs: $(BUILD)/placed.def $(FUNC_SDC) $(SHIFT_SDC) $(SETTINGS) flow/check.tcl scripts/check_floorplan.py FORCE
	$(stamp)

$(BUILD)/check.pass: $(BUILD)/check.inputs
	rm -f $@
	CHECK_STAGE=4_place CHECK_MODE=func $(call run_layout,flow/check.tcl,check_func)
	CHECK_STAGE=4_place CHECK_MODE=shift $(call run_layout,flow/check.tcl,check_shift)
	python3 scripts/check_floorplan.py $(BUILD)/placed.def | tee $(BUILD)/check_floorplan.txt; exit $${PIPESTATUS[0]}
	touch $@

equivalence: $(BUILD)/equivalence.pass

$(BUILD)/equivalence.inputs: $(BUILD)/placed.def $(RTL_SNAPSHOT) $(EQUIVALENCE_JOB) scripts/remove_port.py FORCE
	$(stamp)

$(BUILD)/equivalence.pass: $(BUILD)/equivalence.inputs
	rm -f $@
	$(call run_equivalence,$(BUILD)/placed.v)
	touch $@

# pictures of the layout, drawn by OpenROAD from the DEF files
IMAGES = build/images
IMAGE_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)
IMAGE_THREADS = 4
draw_image = mkdir -p $(IMAGES) && QT_QPA_PLATFORM=offscreen BUILD_DIR=$(IMAGES) IMAGE_DEF=$(1) IMAGE_FILE=$(2) $(3) \
  openroad -gui -exit -no_splash -threads $(IMAGE_THREADS) -log $(IMAGES)/$(basename $(notdir $(2))).log \
  flow/image.tcl > /dev/null

images: doc/layout.png doc/placement_density.png $(IMAGES)/congestion.png $(IMAGES)/3_pdn.png $(IMAGES)/placed.png

# cells sorted into units, with where each unit lies
$(IMAGES)/units.txt: $(BUILD)/final.def scripts/cell_units.py
	mkdir -p $(IMAGES)
	python3 scripts/cell_units.py $< $(foreach lef,$(IMAGE_LEFS),--lef $(lef)) --units $@ \
	  --report $(IMAGES)/unit_placement.txt --json $(IMAGES)/unit_placement.json > /dev/null

unit-placement: $(IMAGES)/units.txt
	cat $(IMAGES)/unit_placement.txt

# committed pictures at 3 um a pixel, the floorplan through a small palette to keep the file small
doc/layout.png: $(BUILD)/final.def $(IMAGES)/units.txt flow/image.tcl scripts/png_palette.py
	$(call draw_image,$<,$(IMAGES)/layout.ppm,IMAGE_VIEW=units IMAGE_UNITS=$(IMAGES)/units.txt IMAGE_RESOLUTION=3)
	python3 scripts/png_palette.py $(IMAGES)/layout.ppm $@

doc/placement_density.png: $(BUILD)/placed.def flow/image.tcl
	$(call draw_image,$<,$@,IMAGE_VIEW=density IMAGE_RESOLUTION=3)

# congestion after global routing of the clock tree stage, which the picture script runs itself
$(IMAGES)/congestion.png: $(BUILD)/5_cts.def flow/image.tcl
	$(call draw_image,$<,$@,IMAGE_VIEW=congestion IMAGE_RESOLUTION=3)

$(IMAGES)/%.png: $(BUILD)/%.def flow/image.tcl
	$(call draw_image,$<,$@)

ci-flow:
	$(MAKE) check
	$(MAKE) equivalence
	$(MAKE) early

early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out build/signoff/early

# clock tree, routing and the finished layout
$(BUILD)/cts.inputs: $(BUILD)/placed.def $(FUNC_SDC) $(SETTINGS) flow/cts.tcl scripts/clock_report.tcl FORCE
	$(stamp)

cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.odb: $(BUILD)/cts.inputs
	$(call run_layout,flow/cts.tcl,5_cts)

route: $(BUILD)/6_route.odb

$(BUILD)/route.inputs: $(BUILD)/5_cts.def $(FUNC_SDC) $(SETTINGS) flow/route.tcl FORCE
	$(stamp)

$(BUILD)/6_route.odb: $(BUILD)/route.inputs
	$(call run_layout,flow/route.tcl,6_route)

# bank clock pins balanced again on the routed wires
eco: $(BUILD)/6_eco.odb

$(BUILD)/eco.inputs: $(BUILD)/6_route.def $(FUNC_SDC) $(SETTINGS) flow/eco.tcl scripts/clock_report.tcl FORCE
	$(stamp)

$(BUILD)/6_eco.odb: $(BUILD)/eco.inputs
	$(call run_layout,flow/eco.tcl,6_eco)

gds: $(BUILD)/final.gds

$(BUILD)/finish.inputs: $(BUILD)/6_eco.def $(SETTINGS) flow/finish.tcl scripts/merge_gds.py FORCE
	$(stamp)

$(BUILD)/final.gds: $(BUILD)/finish.inputs
	$(call run_layout,flow/finish.tcl,7_finish)
	python3 scripts/merge_gds.py $(BUILD)/final.def $@

# a trial metal-only fix with a spare buffer on the finished layout, and the proof that no base layer changed
spare-trial: $(BUILD)/final.gds flow/spare_trial.tcl scripts/base_layers.py
	$(call run_layout,flow/spare_trial.tcl,spare_trial)
	python3 scripts/merge_gds.py $(BUILD)/spare_trial.def $(BUILD)/spare_trial.gds
	python3 scripts/base_layers.py $(BUILD)/final.gds $(BUILD)/spare_trial.gds

# hand-off views, all written afresh from the routed database
VIEWS = $(BUILD)/views

views: gds
	$(MAKE) --no-print-directory write-views

write-views:
	rm -rf $(VIEWS)
	VIEW_CORNER=slow $(call run_layout,flow/views.tcl,views_slow)
	VIEW_CORNER=fast $(call run_layout,flow/views.tcl,views_fast)
	VIEW_MODE=func $(call run_layout,flow/views.tcl,views_func)
	VIEW_MODE=shift $(call run_layout,flow/views.tcl,views_shift)
	python3 scripts/abstract_lef.py $(VIEWS)/$(TOP).raw.lef $(TECH_LEF) $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).lef
	rm $(VIEWS)/$(TOP).raw.lef
	python3 scripts/scan_chains.py $(VIEWS)/$(TOP).v --json $(VIEWS)/$(TOP)_scan.json \
	  --sdc func=$(VIEWS)/$(TOP)_func.sdc --sdc shift=$(VIEWS)/$(TOP)_shift.sdc $(if $(SCAN_USED),--used $(SCAN_USED))
	@grep -l 'at_mean_arrival\|$(SDC_HELPER_DIR)\|-library' $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc; \
	  [ $$? = 1 ] || { echo "views: constraints missing, or tied to the sign-off installation or to one library"; exit 1; }
	cp $(BUILD)/final.gds $(VIEWS)/$(TOP).gds

# earlier releases, each built from its release commit in a folder of its own; release 2.1's finished layout and
# abstract are the start against which release 3.0's sign-off and footprint checks hold the footprint
RELEASE_1_0_COMMIT = 6bfb631
RELEASE_2_0_COMMIT = 8c30a1d
RELEASE_2_1_COMMIT = 84d87b1
.PHONY: release-1.0 release-2.0 release-2.1

define release_source
	@git cat-file -e $(1)^{commit} 2>/dev/null \
	  || { echo "$@: commit $(1) is not in this clone; fetch the full history"; exit 1; }
	mkdir -p $(2)
	git archive $(1) | tar -x -C $(2)
endef

release-1.0:
	$(call release_source,$(RELEASE_1_0_COMMIT),build/release_1_0/src)
	$(MAKE) -C build/release_1_0/src gds THREADS=$(THREADS)

release-2.0:
	$(call release_source,$(RELEASE_2_0_COMMIT),build/release_2_0/src)
	$(MAKE) -C build/release_2_0/src views THREADS=$(THREADS)

# release 2.1 is a metal-only change on release 2.0's layout, so its commit builds release 2.0 first
release-2.1:
	$(call release_source,$(RELEASE_2_1_COMMIT),build/release_2_1/src)
	$(MAKE) -C build/release_2_1/src eco-views THREADS=$(THREADS)

# the whole sign-off run with the release bars, then the project's own checks on the layout
signoff: views
	$(MAKE) release-2.1
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES) > build/signoff/$(TOP).log 2>&1 || status=1; \
	cat build/signoff/$(TOP).log; \
	$(MAKE) signoff-scripts || status=1; \
	$(MAKE) footprint-supply || status=1; \
	$(MAKE) footprint-lef || status=1; \
	exit $$status

# the kit's extra DRC rules on release 2.0's layout, which the sign-off leaves out at a release of this size: a copy
# of the configuration that differs only in extra_rules, run for the drc check alone
EXTRA_RULES_CORES ?= 4
EXTRA_RULES_CONFIG = build/signoff/$(TOP)-extra_rules.toml
.PHONY: drc-extra-rules
drc-extra-rules: gds
	mkdir -p build/signoff
	sed -e 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_RULES_CONFIG)
	@[ "$$(diff $(SIGNOFF_CONFIG) $(EXTRA_RULES_CONFIG) | grep -c '^>')" = 1 ] \
	  || { echo "drc-extra-rules: the copy of $(SIGNOFF_CONFIG) does not differ in extra_rules alone"; exit 1; }
	signoff validate $(EXTRA_RULES_CONFIG)
	signoff run $(EXTRA_RULES_CONFIG) --only drc -j $(EXTRA_RULES_CORES) --out build/signoff/drc_extra_rules

# unit benches of the engines and the top
unit:
	$(MAKE) unit-polar
	$(MAKE) unit-viterbi
	$(MAKE) unit-top
	$(MAKE) unit-cfg-reset

# continuous integration: the sign-off's bench checks with coverage and mutants side by side with the model, the
# benches and the flow through global placement; the sign-off's build of the bench takes most of the time, so the
# rest runs while it builds
CI_CHECKS = lock,design,bench,coverage,mutants
ci:
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_CORES) --only $(CI_CHECKS) --out build/signoff/ci \
	  > build/signoff/ci.log 2>&1 & checks=$$!; \
	$(MAKE) ci-checks || status=1; \
	wait $$checks || status=1; \
	cat build/signoff/ci.log; \
	exit $$status

ci-checks:
	$(MAKE) model-test
	$(MAKE) unit
	$(MAKE) bench
	$(MAKE) lockstep
	$(MAKE) ci-flow

clean:
	rm -rf $(BUILD) build/signoff/early

-include tb/bench.mk model/model.mk $(wildcard tests/unit/*/*.mk) $(wildcard tests/lockstep/*.mk) scripts/checks.mk scripts/analysis.mk scripts/views.mk scripts/footprint.mk scripts/power.mk
