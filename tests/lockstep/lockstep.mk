# lock-step runs against release 2.1's RTL

LOCKSTEP_BUILD ?= build/lockstep
LOCKSTEP_RTL_DIR ?= rtl
LOCKSTEP_REFERENCE ?= f9164cc
LOCKSTEP_WRAPPER := tests/lockstep/lockstep_wrapper.sv

.PHONY: lockstep lockstep-files

# every run reads one renamed copy of each, whatever changes in the work tree meanwhile
lockstep-files:
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@git cat-file -e $(LOCKSTEP_REFERENCE)^{commit} 2>/dev/null \
	  || { echo "$@: commit $(LOCKSTEP_REFERENCE) is not in this clone; fetch the full history"; exit 1; }
	@rm -rf $(LOCKSTEP_BUILD)/reference $(LOCKSTEP_BUILD)/reference_rtl $(LOCKSTEP_BUILD)/current_rtl
	@mkdir -p $(LOCKSTEP_BUILD)/reference
	@git archive $(LOCKSTEP_REFERENCE) design.json rtl | tar -x -C $(LOCKSTEP_BUILD)/reference
	@python3 tests/lockstep/prefix_modules.py --prefix ref_ --out $(LOCKSTEP_BUILD)/reference_rtl \
	  --design $(LOCKSTEP_BUILD)/reference/design.json --rtl-dir $(LOCKSTEP_BUILD)/reference/rtl \
	  --ports $(LOCKSTEP_WRAPPER) > $(LOCKSTEP_BUILD)/reference.f
	@python3 tests/lockstep/prefix_modules.py --prefix cur_ --out $(LOCKSTEP_BUILD)/current_rtl \
	  --design design.json --rtl-dir $(LOCKSTEP_RTL_DIR) --ports $(LOCKSTEP_WRAPPER) > $(LOCKSTEP_BUILD)/current.f
	@{ echo $(LOCKSTEP_WRAPPER); cat $(LOCKSTEP_BUILD)/reference.f $(LOCKSTEP_BUILD)/current.f; \
	  printf '%s\n' tb/lahti_bcd_tb.sv $(BENCH_MODELS); } > $(LOCKSTEP_BUILD)/files.f

# one run passes on the bench's verdict and on a lock-step summary with no difference
define lockstep_run
	log=$(LOCKSTEP_BUILD)/$$(echo "$$line" | tr -c 'A-Za-z0-9\n' '_').log; \
	start=$$(date +%s.%N); \
	$(call run_simulation,$(LOCKSTEP_BUILD)/files.f,lahti_bcd_tb,$(simulation_options) $$line +period_ns=$(BENCH_PERIOD_NS),$$log); \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	summary=$$(grep -E '^LOCKSTEP: [0-9]+ edges compared, [0-9]+ differences$$' $$log | tail -n 1); \
	verdict=$$(grep -v '^\S*: warning' $$log | grep -v '^LOCKSTEP' | tail -n 1); \
	reason=$$(grep -m 1 'LOCKSTEP FAIL\|BENCH FAIL' $$log); \
	if [ -z "$$reason" ]; then \
	  if [ $$code != 0 ]; then reason="exit code $$code $$(grep -m 1 'rror\|FATAL' $$log)"; \
	  elif [ -z "$$summary" ]; then reason="no LOCKSTEP summary"; \
	  elif ! echo "$$summary" | grep -qE '^LOCKSTEP: [1-9][0-9]* edges compared, 0 differences$$'; then reason="$$summary"; \
	  elif [ "$$verdict" != "BENCH PASS" ]; then reason="last line: $$verdict"; fi; \
	fi; \
	if [ -z "$$reason" ]; then \
	  printf 'pass  %-28s %6.1f s  %s\n' "$$line" "$$seconds" "$${summary#LOCKSTEP: }"; \
	  passed=$$((passed + 1)); \
	else \
	  printf 'FAIL  %-28s %6.1f s  %s\n' "$$line" "$$seconds" "$$reason"; \
	  [ -z "$$summary" ] || [ "$$reason" = "$$summary" ] || echo "      $$summary"; \
	  failed=$$((failed + 1)); \
	  status=1; \
	fi
endef

lockstep: lockstep-files
	@status=0; passed=0; failed=0; \
	while read -r line; do \
	  [ -n "$$line" ] || continue; \
	  $(lockstep_run); \
	done < tb/runs.txt; \
	echo "lockstep: $$passed passed, $$failed failed"; \
	exit $$status

lockstep-%: lockstep-files
	@status=0; found=0; passed=0; failed=0; \
	while read -r line; do \
	  case " $$line " in *" +test=$* "*) ;; *) continue ;; esac; \
	  found=1; \
	  $(lockstep_run); \
	done < tb/runs.txt; \
	[ $$found = 1 ] || { echo "no run named $*"; exit 1; }; \
	exit $$status
