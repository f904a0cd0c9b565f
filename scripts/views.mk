VIEWS_CHECK_BUILD ?= build/views_check
VIEWS_CHECK_VIEWS ?= build/flow/views
VIEWS_CHECK_CORNERS ?= slow fast
VIEWS_CHECK_TOLERANCE ?= 0.02

.PHONY: views-check views-check-pins views-check-timing

# a one-time check of the views: pins against the GDS, and the timing models against the flat block
views-check:
	@status=0; \
	$(MAKE) --no-print-directory views-check-pins || status=1; \
	$(MAKE) --no-print-directory views-check-timing || status=1; \
	exit $$status

views-check-pins:
	@mkdir -p $(VIEWS_CHECK_BUILD)
	@python3 scripts/lef_gds_pins.py $(VIEWS_CHECK_VIEWS)/$(TOP).lef $(VIEWS_CHECK_VIEWS)/$(TOP).gds \
	  | tee $(VIEWS_CHECK_BUILD)/pins.txt; exit $${PIPESTATUS[0]}

# each corner is timed three times: the flat block under the constraints view, which also gives the budgets counted
# from the clock pins, then the flat block and the model with the block's LEF under those budgets
views-check-timing:
	@status=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  dir=$(VIEWS_CHECK_BUILD)/$$corner; \
	  rm -rf $$dir && mkdir -p $$dir; \
	  export BUILD_DIR=$(BUILD) CHECK_CORNER=$$corner CHECK_VIEWS=$(VIEWS_CHECK_VIEWS) CHECK_DIR=$$dir; \
	  CHECK_SIDE=flat CHECK_SDC=$(VIEWS_CHECK_VIEWS)/$(TOP)_func.sdc CHECK_BUDGETS=$$dir/budgets.sdc \
	    CHECK_FIGURES=$$dir/reference.txt sta -no_init -no_splash -threads 4 -exit scripts/views_check.tcl \
	    > $$dir/reference.log 2>&1 \
	  && CHECK_SIDE=flat CHECK_SDC=$$dir/budgets.sdc CHECK_FIGURES=$$dir/flat.txt \
	    sta -no_init -no_splash -threads 4 -exit scripts/views_check.tcl > $$dir/flat.log 2>&1 \
	  && CHECK_SIDE=model CHECK_SDC=$$dir/budgets.sdc CHECK_FIGURES=$$dir/model.txt \
	    openroad -no_init -no_splash -threads 4 -exit scripts/views_check.tcl > $$dir/model.log 2>&1 \
	  || { echo "corner $$corner: a timing run failed, see the logs in $$dir"; status=1; continue; }; \
	  python3 scripts/views_compare.py $$corner $$dir/flat.txt $$dir/model.txt $$dir/reference.txt \
	    $$dir/budgets.sdc --tolerance $(VIEWS_CHECK_TOLERANCE) | tee $$dir/compare.txt; \
	  [ $${PIPESTATUS[0]} = 0 ] || status=1; \
	done; \
	exit $$status
