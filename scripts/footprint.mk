FOOTPRINT_BUILD ?= build/checks
FOOTPRINT_DEF ?= build/flow/final.def
FOOTPRINT_REFERENCE_DEF ?= build/release_2_1/src/build/eco/flow/final.def
FOOTPRINT_LEF ?= build/flow/views/lahti_bcd.lef
FOOTPRINT_REFERENCE_LEF ?= build/release_2_1/src/build/eco/flow/views/lahti_bcd.lef

.PHONY: footprint-supply footprint-lef

# supply pins and die of the routed layout against release 2.1's
footprint-supply:
	@mkdir -p $(FOOTPRINT_BUILD)
	@rm -f $(FOOTPRINT_BUILD)/footprint-supply.summary
	@python3 scripts/footprint.py def $(FOOTPRINT_DEF) $(FOOTPRINT_REFERENCE_DEF) \
	  | tee $(FOOTPRINT_BUILD)/footprint_supply.txt; exit $${PIPESTATUS[0]}
	@tail -1 $(FOOTPRINT_BUILD)/footprint_supply.txt | sed 's/^footprint: pass, //' \
	  > $(FOOTPRINT_BUILD)/footprint-supply.summary

# the whole abstract against the reference layout's, supply pins and obstructions included
footprint-lef:
	@mkdir -p $(FOOTPRINT_BUILD)
	@rm -f $(FOOTPRINT_BUILD)/footprint-lef.summary
	@python3 scripts/footprint.py lef $(FOOTPRINT_LEF) $(FOOTPRINT_REFERENCE_LEF) \
	  | tee $(FOOTPRINT_BUILD)/footprint_lef.txt; exit $${PIPESTATUS[0]}
	@tail -1 $(FOOTPRINT_BUILD)/footprint_lef.txt | sed 's/^footprint: pass, //' \
	  > $(FOOTPRINT_BUILD)/footprint-lef.summary
