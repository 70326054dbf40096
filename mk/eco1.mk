# ECO 1
# The boot seed check as a late change to release 1.1. The RTL and model
# changes are patches under eco/eco1, applied to a copy of the sources in
# the build folder, never to the checkout. The test changes are in tb/,
# which equals the locked bench. Each revision's ECO starts from
# its release 1.1 closing database (variant eco_drc). Its result, variant
# eco1_drc, is release 1.2's closing database, on which ECO 2 starts
# (mk/eco2.mk).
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

# The patched copy's synthesis, with release 1.1's settings, is release
# 1.2's netlist, against which ECO 2's bounds are taken.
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
	-signoff run signoff/$*.toml --only parasitics -D build=$(BUILD_DIR) -D variant=eco_drc --out $(BUILD_DIR)/signoff_pre_eco1/$*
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
# As in the release flow, on the ECO's database: eco1 becomes eco1_drc.
$(addprefix eco1-drc-,$(REVISIONS)): eco1-drc-%:
	$(MAKE) --no-print-directory drc-round-$* DRC_FROM=eco1 DRC_TO=eco1_drc

# LAYOUT PICTURES
# The ECO's cells highlighted on its closing database, around the expander
# gates (rng) and the ID gates (id).
$(addprefix eco1-image-,$(REVISIONS)): eco1-image-%:
	mkdir -p $(BUILD_DIR)/flow
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(call eco1_variant,$*,eco1_drc)/6_final.odb IMAGE_PREFIX=eco1 \
	  IMAGE_GROUPS='rng {eco1_boot* eco1_seed*} id {eco1_id* eco1_access* eco1_address* eco1_read*}' \
	  IMAGE_FILE=$(BUILD_DIR)/flow/$*_eco1_GROUP.png openroad -gui -no_splash -exit flow/eco_image.tcl
