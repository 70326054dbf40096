# CI
# Each step writes its verdict to build/ci/STEP.status; the summary line
# counts them, and a step that did not run counts as failed.
CI_DIR = $(BUILD_DIR)/ci
CI_STEPS = bench-base bench-final bench-base_eco1 bench-final_eco1 place-base early-base early-final \
  early-base_eco1 early-final_eco1
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
ECO1_CI_CHECKS ?= lock,design,bench
ci_checks = $(if $(findstring _eco1,$(1)),$(ECO1_CI_CHECKS),$(SIGNOFF_CI_CHECKS))

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	-$(MAKE) --no-print-directory eco1-source >$(CI_DIR)/eco1-source.log 2>&1
	-$(MAKE) --no-print-directory -j4 ci-bench-base ci-bench-final ci-bench-base_eco1 ci-bench-final_eco1
	-$(MAKE) --no-print-directory -j3 ci-place-base ci-eco1-synth-base ci-eco1-synth-final
	-$(MAKE) --no-print-directory ci-early-base ci-early-final ci-early-base_eco1 ci-early-final_eco1
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  status=$$(cat $(CI_DIR)/$$step.status 2>/dev/null || echo "not run"); \
	  echo "$$step: $$status"; \
	  if [ "$$status" = pass ]; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

$(addprefix ci-bench-,base final base_eco1 final_eco1): ci-bench-%:
	signoff run signoff/melrose_$*.toml --only $(call ci_checks,$*) --out $(CI_DIR)/signoff_$* > $(CI_DIR)/bench-$*.log 2>&1; \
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

# The ECO levels are judged on the patched copy's synthesized netlist, which
# has the scan ports already.
$(addprefix ci-eco1-synth-,base final): ci-eco1-synth-%:
	$(MAKE) --no-print-directory eco1-synth-melrose_$* > $(CI_DIR)/eco1-synth-$*.log 2>&1 || tail -20 $(CI_DIR)/eco1-synth-$*.log

$(addprefix ci-early-,base_eco1 final_eco1): ci-early-%_eco1:
	signoff run signoff/melrose_$*_eco1.toml --early $(call eco1_work_home,melrose_$*)/results/ihp-sg13g2/melrose_$*/base/1_2_yosys.v \
	  --out $(CI_DIR)/early_$*_eco1 > $(CI_DIR)/early-$*_eco1.log 2>&1; \
	  rc=$$?; tail -12 $(CI_DIR)/early-$*_eco1.log; \
	  if [ $$rc -eq 0 ] && tail -1 $(CI_DIR)/early-$*_eco1.log | grep -q "^SIGNOFF PARTIAL"; \
	  then echo pass > $(CI_DIR)/early-$*_eco1.status; else echo fail > $(CI_DIR)/early-$*_eco1.status; fi
