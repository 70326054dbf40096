# OWN CHECKS
# What the sign-off command leaves to the project: scan shift through every
# chain, the four-state reset check, the match between revisions (outline,
# pins, macros and scan chain count), the layout targets and the antenna
# rule with the SRAM diodes counted. All but the reset check read the
# routed database, and the reset check runs on ECO 2's patched copy.
OWN_DIR = $(BUILD_DIR)/own
OWN_STAGE ?= 6_final
OWN_CHECKS = $(foreach check,scan-shift x-check layout-check antenna-strict,$(addprefix $(check)-,$(REVISIONS))) compare-revisions

.PHONY: own-checks $(OWN_CHECKS)

$(addprefix scan-shift-,$(REVISIONS)): scan-shift-%:
	$(PYTHON) scripts/scan_shift.py --odb $(call final,$*)/$(OWN_STAGE).odb --out $(OWN_DIR)/scan_$* --threads 2

$(addprefix x-check-,$(REVISIONS)): x-check-%:
	$(PYTHON) scripts/x_check.py --design designs/$*_eco2.json --root $(CURDIR) --out $(OWN_DIR)/x_$*

$(addprefix layout-check-,$(REVISIONS)): layout-check-%:
	$(PYTHON) scripts/check_layout.py --odb $(call final,$*)/$(OWN_STAGE).odb --config flow/$*/config.mk \
	  --stage $(if $(filter 5_% 6_%,$(OWN_STAGE)),routed,placed) $(if $(filter 6_final,$(OWN_STAGE)),--gds $(call final,$*)/6_final.gds)

$(addprefix antenna-strict-,$(REVISIONS)): antenna-strict-%:
	scripts/antenna_strict.sh $(call final,$*)/6_final.gds melrose $(OWN_DIR)/antenna_$*

compare-revisions:
	$(PYTHON) scripts/compare_revisions.py $(call final,melrose_base)/$(OWN_STAGE).odb \
	  $(call final,melrose_final)/$(OWN_STAGE).odb

# Every check runs, and the target fails if any of them did.
own-checks:
	@status=0; failed=; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "OWN CHECKS FAILED:$$failed"; else echo "OWN CHECKS PASSED"; fi; \
	exit $$status
