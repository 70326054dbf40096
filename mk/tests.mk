# CI
# Each step writes its verdict to build/ci/STEP.status; the summary line
# counts them, and a step that did not run counts as failed.
CI_DIR = $(BUILD_DIR)/ci
# The levels judge ECO 2's patched copy, which the bench runs on.
CI_STEPS = bench-base bench-final place-base early-base early-final
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	-$(MAKE) --no-print-directory eco2-source >$(CI_DIR)/eco2-source.log 2>&1
	-$(MAKE) --no-print-directory -j3 ci-bench-base ci-bench-final ci-place-base
	-$(MAKE) --no-print-directory ci-early-base ci-early-final
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  status=$$(cat $(CI_DIR)/$$step.status 2>/dev/null || echo "not run"); \
	  echo "$$step: $$status"; \
	  if [ "$$status" = pass ]; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

$(addprefix ci-bench-,base final): ci-bench-%:
	signoff run signoff/melrose_$*.toml --only $(SIGNOFF_CI_CHECKS) --out $(CI_DIR)/signoff_$* > $(CI_DIR)/bench-$*.log 2>&1; \
	  rc=$$?; tail -12 $(CI_DIR)/bench-$*.log; \
	  if [ $$rc -eq 0 ] && tail -1 $(CI_DIR)/bench-$*.log | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"; \
	  then echo pass > $(CI_DIR)/bench-$*.status; else echo fail > $(CI_DIR)/bench-$*.status; fi

ci-place-base:
	$(MAKE) --no-print-directory ci-place > $(CI_DIR)/place-base.log 2>&1; \
	  rc=$$?; tail -20 $(CI_DIR)/place-base.log; \
	  if [ $$rc -eq 0 ]; then echo pass > $(CI_DIR)/place-base.status; else echo fail > $(CI_DIR)/place-base.status; fi

# Each level is judged on a database placed through global placement, so
# that the scan ports drive the stitched chains that their exceptions name.
ci-early-base:
	signoff run signoff/melrose_base.toml --early $(call results,melrose_base)/3_3_place_gp.odb \
	  --out $(CI_DIR)/early_base > $(CI_DIR)/early-base.log 2>&1; \
	  rc=$$?; tail -12 $(CI_DIR)/early-base.log; \
	  if [ $$rc -eq 0 ] && tail -1 $(CI_DIR)/early-base.log | grep -q "^SIGNOFF PARTIAL"; \
	  then echo pass > $(CI_DIR)/early-base.status; else echo fail > $(CI_DIR)/early-base.status; fi

ci-early-final:
	$(call orfs,melrose_final) 3_3_place_gp > $(CI_DIR)/place-final.log 2>&1 && \
	signoff run signoff/melrose_final.toml --early $(call results,melrose_final)/3_3_place_gp.odb \
	  --out $(CI_DIR)/early_final > $(CI_DIR)/early-final.log 2>&1; \
	  rc=$$?; tail -12 $(CI_DIR)/early-final.log; \
	  if [ $$rc -eq 0 ] && tail -1 $(CI_DIR)/early-final.log | grep -q "^SIGNOFF PARTIAL"; \
	  then echo pass > $(CI_DIR)/early-final.status; else echo fail > $(CI_DIR)/early-final.status; fi
