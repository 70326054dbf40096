# ECO 1
# The boot seed check as a late change to release 1.1. The RTL and model
# changes are patches under eco/eco1, applied to a copy of the sources in
# the build folder, never to the checkout. The test changes are in tb/,
# which equals the locked bench. Each revision's ECO starts from
# its release 1.1 closing database (variant eco_drc), and the levels
# REVISION_eco1 judge the result.
# The design files of the ECO levels name build/eco1/source, so the copy
# stays there whatever BUILD_DIR is.
ECO1_SOURCE = $(CURDIR)/build/eco1/source
ECO1_LEVELS = $(addsuffix _eco1,$(REVISIONS))
eco1_rtl_files = $(addprefix $(ECO1_SOURCE)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/$(1).json))
eco1_work_home = $(BUILD_DIR)/$(1)_eco1
orfs_eco1_synth = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call eco1_work_home,$(1)) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(call eco1_rtl_files,$(1))"

.PHONY: eco1-source $(addprefix eco1-synth-,$(REVISIONS))

eco1-source:
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -a rtl tb tests model $(ECO1_SOURCE)/
	for patch in eco/eco1/*.patch; do \
	  echo "applying $$patch"; patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch -s <$$patch || exit 1; \
	done

# The patched copy's synthesis, with release 1.1's settings, is what the ECO
# levels' equivalence check compares against (files.synth).
$(addprefix eco1-synth-,$(REVISIONS)): eco1-synth-%:
	test -d $(ECO1_SOURCE) || $(MAKE) --no-print-directory eco1-source
	$(call orfs_eco1_synth,$*) synth

# ECO STAGE
# flow/eco1.tcl on release 1.1's closing database (eco_drc), timed on the
# sign-off command's extraction of that database, writes the variant eco1.
eco1_variant = $(call work_home,$(1))/results/ihp-sg13g2/$(1)/$(2)
eco1_parasitics = $(BUILD_DIR)/signoff_pre_eco1/$(1)/parasitics
.PHONY: $(addprefix eco1-,$(REVISIONS))
$(addprefix eco1-,$(REVISIONS)): eco1-%:
	-signoff run signoff/$*_eco1.toml --only parasitics -D build=$(BUILD_DIR) -D variant=eco_drc --out $(BUILD_DIR)/signoff_pre_eco1/$*
	test -s $(call eco1_parasitics,$*)/slow_1p08V_125C.spef && test -s $(call eco1_parasitics,$*)/fast_1p32V_m40C.spef
	rm -rf $(call eco1_variant,$*,eco1)
	$(call orfs,$*) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 \
	  ECO_DB=$(call eco1_variant,$*,eco_drc)/6_final.odb ECO_SPEF_SLOW=$(call eco1_parasitics,$*)/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(call eco1_parasitics,$*)/fast_1p32V_m40C.spef
	cp $(call eco1_variant,$*,eco1)/6_1_fill.sdc $(call eco1_variant,$*,eco1)/6_final.sdc
	$(call orfs,$*) FLOW_VARIANT=eco1 do-6_report do-gds
	$(PYTHON) scripts/eco_nets.py $(call eco1_variant,$*,eco_drc)/6_final.def $(call eco1_variant,$*,eco1)/6_final.def \
	  --report $(call work_home,$*)/reports/ihp-sg13g2/$*/eco1/6_eco1_changes.rpt

# The ECO's bounds on cells and nets: the changed registers' fan-in cones in
# release 1.1's synthesis and in the patched copy's.
ECO1_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
$(addprefix eco1-cone-,$(REVISIONS)): eco1-cone-%:
	$(PYTHON) scripts/eco_cone.py $(call results,$*)/1_2_yosys.v \
	  $(call eco1_work_home,$*)/results/ihp-sg13g2/$*/base/1_2_yosys.v \
	  $(addprefix --liberty ,$(ECO1_LIBERTY)) --report $(call eco1_work_home,$*)/eco1_cone.rpt

# DRC MARKER ROUND
# As in the release flow, on the ECO's database, with the ECO level's
# configuration: eco1 becomes eco1_drc.
$(addprefix eco1-drc-,$(REVISIONS)): eco1-drc-%:
	$(MAKE) --no-print-directory drc-round-$* DRC_FROM=eco1 DRC_TO=eco1_drc DRC_LEVEL=$*_eco1

# SIGN-OFF AND OWN CHECKS
# The own checks read the ECO's closing database (eco1_drc) as they read
# release 1.1's, and the four-state reset check runs on the patched RTL.
eco1_own = $(MAKE) --no-print-directory VARIANT=eco1_drc OWN_DIR=$(BUILD_DIR)/own_eco1
.PHONY: $(addprefix signoff-,$(ECO1_LEVELS)) $(addprefix closing-,$(ECO1_LEVELS))
$(addprefix signoff-,$(ECO1_LEVELS)): signoff-%:
	signoff run signoff/$*.toml -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff/$* $(SIGNOFF_ARGS)

$(addprefix scan-shift-,$(ECO1_LEVELS)): scan-shift-%_eco1:
	$(eco1_own) scan-shift-$*

$(addprefix layout-check-,$(ECO1_LEVELS)): layout-check-%_eco1:
	$(eco1_own) layout-check-$*

$(addprefix antenna-strict-,$(ECO1_LEVELS)): antenna-strict-%_eco1:
	$(eco1_own) antenna-strict-$*

$(addprefix x-check-,$(ECO1_LEVELS)): x-check-%:
	$(PYTHON) scripts/x_check.py --design designs/$*.json --root $(CURDIR) --out $(BUILD_DIR)/own_eco1/x_$*

# HAND-OFF VIEWS
# From each revision's ECO database, into build/REVISION/handoff_eco1, dated
# by the last commit that changed the ECO level's inputs.
ECO1_VIEW_INPUTS = rtl constraints flow designs/REVISION.json designs/REVISION_eco1.json eco/eco1
eco1_views = $(MAKE) --no-print-directory VARIANT=eco1_drc HANDOFF_DIR=$(BUILD_DIR)/REVISION/handoff_eco1 \
  VIEW_INPUTS="$(ECO1_VIEW_INPUTS)" SIGNOFF_LEVEL_SUFFIX=_eco1
$(addprefix handoff-,$(ECO1_LEVELS)): handoff-%_eco1:
	$(eco1_views) handoff-$*

$(addprefix check-handoff-,$(ECO1_LEVELS)): check-handoff-%_eco1:
	$(eco1_views) check-handoff-$*

# REVISION COMPARISON
# Between the two ECO databases, and each against its release 1.1 database.
compare-revisions-eco1:
	status=0; \
	$(PYTHON) scripts/compare_revisions.py --labels base_eco1 final_eco1 $(call eco1_variant,melrose_base,eco1_drc)/6_final.odb \
	  $(call eco1_variant,melrose_final,eco1_drc)/6_final.odb || status=1; \
	for revision in $(REVISIONS); do \
	  $(PYTHON) scripts/compare_revisions.py --labels release_1.1 eco1 $(call eco1_variant,$$revision,eco_drc)/6_final.odb \
	    $(call eco1_variant,$$revision,eco1_drc)/6_final.odb || status=1; \
	done; exit $$status

# ECO 1 OF ONE REVISION
# From release 1.1's closing database of the revision to the ECO level's
# sign-off, views and own checks. Every step runs, and the target fails if
# any of them did.
eco1_checks_of = $(foreach check,signoff handoff scan-shift x-check layout-check antenna-strict,$(check)-$(1)_eco1)
$(addprefix closing-,$(ECO1_LEVELS)): closing-%_eco1:
	$(MAKE) --no-print-directory eco1-synth-$*
	$(MAKE) --no-print-directory eco1-cone-$*
	$(MAKE) --no-print-directory eco1-$*
	$(MAKE) --no-print-directory eco1-drc-$*
	status=0; \
	$(MAKE) --no-print-directory -k -j6 $(call eco1_checks_of,$*) || status=1; \
	$(MAKE) --no-print-directory check-handoff-$*_eco1 || status=1; \
	exit $$status

# LAYOUT PICTURES
# The ECO's cells highlighted on its closing database, around the expander
# gates (rng) and the ID gates (id).
$(addprefix eco1-image-,$(REVISIONS)): eco1-image-%:
	mkdir -p $(BUILD_DIR)/flow
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(call eco1_variant,$*,eco1_drc)/6_final.odb \
	  IMAGE_FILE=$(BUILD_DIR)/flow/$*_eco1_GROUP.png openroad -gui -no_splash -exit flow/eco1_image.tcl
