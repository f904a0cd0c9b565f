model_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: cases model-test

cases:
	python3 $(model_root)/model/gen_cases.py --out $(model_root)/tests/cases

# keep bytecode and the pytest cache out of the source tree
model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(model_root)/tests/test_model.py
