# ECO 2
# Four RTL mends as a late change to release 1.2. The RTL, test and model
# changes are patches under eco/eco2, applied after ECO 1's to a copy of
# the sources in the build folder, never to the checkout. Each revision's
# ECO starts from release 1.2's closing database (variant eco1_drc), and the
# revision's own level judges the result (variant eco2_drc).
# The design files name build/eco2/source, so the copy stays there whatever
# BUILD_DIR is.
ECO2_SOURCE = $(CURDIR)/build/eco2/source
eco2_rtl_files = $(addprefix $(ECO2_SOURCE)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/$(1).json))
eco2_work_home = $(BUILD_DIR)/$(1)_eco2
orfs_eco2_synth = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call eco2_work_home,$(1)) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(call eco2_rtl_files,$(1))"

.PHONY: eco2-source $(foreach step,synth cone drc image,$(addprefix eco2-$(step)-,$(REVISIONS))) \
  $(addprefix eco2-,$(REVISIONS)) compare-release-1.2

eco2-source:
	rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE)
	cp -a rtl tb tests model $(ECO2_SOURCE)/
	for patch in eco/eco1/*.patch eco/eco2/*.patch; do \
	  echo "applying $$patch"; patch -d $(ECO2_SOURCE) -p1 --no-backup-if-mismatch -s <$$patch || exit 1; \
	done

# The patched copy's synthesis, with release 1.1's settings, is what the
# equivalence check compares against (files.synth).
$(addprefix eco2-synth-,$(REVISIONS)): eco2-synth-%:
	test -d $(ECO2_SOURCE) || $(MAKE) --no-print-directory eco2-source
	$(call orfs_eco2_synth,$*) synth

# The ECO's bounds on cells and nets: the changed registers' fan-in cones in
# release 1.2's synthesis (ECO 1's patched copy) and in this one.
$(addprefix eco2-cone-,$(REVISIONS)): eco2-cone-%:
	$(PYTHON) scripts/eco_cone.py $(call eco1_work_home,$*)/results/ihp-sg13g2/$*/base/1_2_yosys.v \
	  $(call eco2_work_home,$*)/results/ihp-sg13g2/$*/base/1_2_yosys.v \
	  $(addprefix --liberty ,$(ECO1_LIBERTY)) --report $(call eco2_work_home,$*)/eco2_cone.rpt

# ECO STAGE
# flow/eco2.tcl on release 1.2's closing database (eco1_drc), timed on the
# sign-off command's extraction of that database, writes the variant eco2.
# The nets that it changes are found first by their function in that
# database's netlist (flow/eco2.targets).
eco2_parasitics = $(BUILD_DIR)/signoff_pre_eco2/$(1)/parasitics
eco2_matches = $(BUILD_DIR)/signoff_pre_eco2/$(1)/eco2_matches.tcl
$(addprefix eco2-,$(REVISIONS)): eco2-%:
	-signoff run signoff/$*.toml --only parasitics -D build=$(BUILD_DIR) -D variant=eco1_drc --out $(BUILD_DIR)/signoff_pre_eco2/$*
	test -s $(call eco2_parasitics,$*)/slow_1p08V_125C.spef && test -s $(call eco2_parasitics,$*)/fast_1p32V_m40C.spef
	$(PYTHON) scripts/eco_find.py $(call eco1_variant,$*,eco1_drc)/6_final.v $(addprefix --liberty ,$(ECO1_LIBERTY)) \
	  --targets flow/eco2.targets --tcl $(call eco2_matches,$*)
	rm -rf $(call eco1_variant,$*,eco2)
	$(call orfs,$*) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco2 \
	  ECO_MATCHES=$(call eco2_matches,$*) \
	  ECO_DB=$(call eco1_variant,$*,eco1_drc)/6_final.odb ECO_SPEF_SLOW=$(call eco2_parasitics,$*)/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(call eco2_parasitics,$*)/fast_1p32V_m40C.spef
	cp $(call eco1_variant,$*,eco2)/6_1_fill.sdc $(call eco1_variant,$*,eco2)/6_final.sdc
	$(call orfs,$*) FLOW_VARIANT=eco2 do-6_report do-gds
	$(PYTHON) scripts/eco_nets.py $(call eco1_variant,$*,eco1_drc)/6_final.def $(call eco1_variant,$*,eco2)/6_final.def \
	  --report $(call work_home,$*)/reports/ihp-sg13g2/$*/eco2/6_eco2_changes.rpt

# DRC MARKER ROUND
# As in the release flow, on the ECO's database: eco2 becomes eco2_drc.
$(addprefix eco2-drc-,$(REVISIONS)): eco2-drc-%:
	$(MAKE) --no-print-directory drc-round-$* DRC_FROM=eco2 DRC_TO=eco2_drc

# RELEASE COMPARISON
# Each revision's ECO database against release 1.2's closing database.
compare-release-1.2:
	status=0; \
	for revision in $(REVISIONS); do \
	  $(PYTHON) scripts/compare_revisions.py --labels release_1.2 eco2 $(call eco1_variant,$$revision,eco1_drc)/6_final.odb \
	    $(call eco1_variant,$$revision,eco2_drc)/6_final.odb || status=1; \
	done; exit $$status

# LAYOUT PICTURES
# The ECO's cells highlighted on its closing database, one picture a mend.
$(addprefix eco2-image-,$(REVISIONS)): eco2-image-%:
	mkdir -p $(BUILD_DIR)/flow
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(call eco1_variant,$*,eco2_drc)/6_final.odb IMAGE_PREFIX=eco2 \
	  IMAGE_GROUPS='wfi eco2_wfi* counter eco2_counter* key eco2_key* start eco2_start*' \
	  IMAGE_FILE=$(BUILD_DIR)/flow/$*_eco2_GROUP.png openroad -gui -no_splash -exit flow/eco_image.tcl
