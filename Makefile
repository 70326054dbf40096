FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
NUM_CORES ?= 6
REVISIONS = melrose_base melrose_final
BUILD_DIR = $(CURDIR)/build

# RTL FILE LISTS
# A revision is its "files" list in designs/REVISION.json. RTL_ROOT may
# point at a copy of the tree, so that a long run reads one consistent RTL.
RTL_ROOT ?= $(CURDIR)
rtl_files = $(addprefix $(RTL_ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/$(1).json))

# ORFS
# The flow ends with the post-route repair, which writes the variant eco,
# the last-violation rounds on it, which write the variant eco_fix, and
# the closing database eco_drc: eco_fix, with the nets at the sign-off
# DRC's markers routed again where it has any (DRC MARKERS below).
# Views, reports and sign-off read the last one.
VARIANT ?= eco_drc
work_home = $(BUILD_DIR)/$(1)
results = $(call work_home,$(1))/results/ihp-sg13g2/$(1)/base
final = $(call work_home,$(1))/results/ihp-sg13g2/$(1)/$(VARIANT)
reports = $(call work_home,$(1))/reports/ihp-sg13g2/$(1)/base
logs = $(call work_home,$(1))/logs/ihp-sg13g2/$(1)/base
# ORFS writes some results as side effects of other steps, so its make
# runs one job at a time, whatever -j the caller gave.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call work_home,$(1)) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(call rtl_files,$(1))"

.PHONY: help ci-place signoff $(foreach stage,synth floorplan place cts grt route gds clock-report power-sources signoff closing image early spare-list clock-image,\
  $(addprefix $(stage)-,$(REVISIONS)))

help:
	@echo "make synth-REVISION | floorplan-REVISION | place-REVISION | cts-REVISION | grt-REVISION | route-REVISION"
	@echo "     gds-REVISION | eco-REVISION | handoff-REVISION | clock-report-REVISION | signoff-REVISION | image-REVISION"
	@echo "     check-handoff-REVISION | closing-REVISION | early-REVISION | handoff | check-handoff | compare-revisions"
	@echo "     integration-tables | ci-place | spare-list-REVISION | clock-image-REVISION | signoff"
	@echo "ECO=NAME: eco-source | eco-synth-REVISION | eco-cone-REVISION | eco-nets-REVISION"
	@echo "REVISION: $(REVISIONS)"

# FLOW STAGES
$(addprefix synth-,$(REVISIONS)): synth-%:
	$(call orfs,$*) synth

$(addprefix floorplan-,$(REVISIONS)): floorplan-%:
	$(call orfs,$*) floorplan

$(addprefix place-,$(REVISIONS)): place-%:
	$(call orfs,$*) place

$(addprefix cts-,$(REVISIONS)): cts-%:
	$(call orfs,$*) cts

$(addprefix grt-,$(REVISIONS)): grt-%:
	$(call orfs,$*) grt

$(addprefix route-,$(REVISIONS)): route-%:
	$(call orfs,$*) route

$(addprefix gds-,$(REVISIONS)): gds-%:
	$(call orfs,$*) finish

# CLOCK TREE FIGURES
# After the tree from the CTS database, and after routing from the final
# database with its extracted parasitics, in each mode at each corner, one
# corner a session. The SRAM pin timing (code RAM redirect path, hold at
# every SRAM input) goes to a report of its own. CLOCK_PREFIX names the
# reports and logs of another variant's run (VARIANT), so that they stand
# beside release 1.1's.
CLOCK_PREFIX ?=
CLOCK_MODES = func shift
CLOCK_CORNERS = slow typ fast
$(addprefix clock-report-,$(REVISIONS)): clock-report-%:
	if [ -f $(call final,$*)/6_final.odb ]; then \
	  db=$(call final,$*)/6_final.odb; spef=$(call final,$*)/6_final.spef; stage=6_final; \
	else \
	  db=$(call results,$*)/4_cts.odb; spef=; stage=4_cts; \
	fi; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  report=$(call reports,$*)/$(CLOCK_PREFIX)$${stage}_$${mode}_$${corner}_clock.rpt; \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_report_$(CLOCK_PREFIX)$${mode}_$${corner} \
	    CORNERS=$$corner MELROSE_SDC=$(CURDIR)/constraints/melrose_$$mode.sdc \
	    CLOCK_DB=$$db CLOCK_SPEF=$$spef CLOCK_REPORT=$$report MELROSE_SCAN_FREE=0 >/dev/null || exit 1; \
	  echo "== $$mode $$corner"; cat $$report; \
	  grep "setup WNS\|^code RAM\|^SRAM inputs\|^Clock taps.*spread" $(call logs,$*)/clock_report_$(CLOCK_PREFIX)$${mode}_$${corner}.log; \
	done; done

# HAND-OFF VIEWS
# Each revision's views come from its closing database (VARIANT) and go to
# HANDOFF_DIR, where REVISION stands for the revision's name. Nothing is
# written into the build folder outside HANDOFF_DIR, the ORFS logs
# included. The SPEF is the sign-off command's extraction of that
# database, scaled per corner as its timing check reads it. The Liberty
# views are written one corner a session, without port drivers and loads
# (MELROSE_VIEWS), and the SDC of each mode and corner from the full
# constraints. The GDS and SPEF carry, in place of the time they were
# written, the time of the last commit that changed the database's design
# inputs (VIEW_INPUTS: RTL, constraints, flow scripts and design file, and
# for an ECO level its patches and stage), so that a build from any commit
# with the same inputs reproduces the manifest.
HANDOFF_DIR ?= $(BUILD_DIR)/REVISION/handoff
HANDOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
handoff_corner_names = $(foreach corner,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(corner))))
HANDOFF_FILES = melrose.gds melrose.lef melrose.v melrose_lvs.v \
  $(foreach corner,$(handoff_corner_names),melrose_$(corner).lib melrose_$(corner).spef \
    melrose_func_$(corner).sdc melrose_shift_$(corner).sdc)
handoff_dir = $(subst REVISION,$(1),$(HANDOFF_DIR))
VIEW_INPUTS ?= rtl constraints flow designs/REVISION.json
view_inputs = $(subst REVISION,$(1),$(VIEW_INPUTS))
view_commit = git -C $(CURDIR) log -1 --format=$(2) -- $(call view_inputs,$(1))
handoff_run = $(call orfs,$(1)) FLOW_VARIANT=$(VARIANT) LOG_DIR=$(call handoff_dir,$(1))/logs \
  REPORTS_DIR=$(call handoff_dir,$(1))/logs OBJECTS_DIR=$(call handoff_dir,$(1))/logs \
  HANDOFF_DIR=$(call handoff_dir,$(1)) run
.PHONY: handoff $(addprefix handoff-,$(REVISIONS))
handoff: $(addprefix handoff-,$(REVISIONS))

$(addprefix handoff-,$(REVISIONS)): handoff-%:
	mkdir -p $(call handoff_dir,$*)/logs
	cd $(call handoff_dir,$*) && rm -f $(HANDOFF_FILES) MANIFEST
	cp $(call final,$*)/6_final.gds $(call handoff_dir,$*)/melrose.gds
	$(call handoff_run,$*) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_lef >/dev/null
	$(call handoff_run,$*) RUN_SCRIPT=$(CURDIR)/flow/views_antenna.py RUN_LOG_NAME_STEM=views_antenna >/dev/null
	signoff run signoff/$*.toml --only parasitics -D build=$(BUILD_DIR) -D variant=$(VARIANT) \
	  --out $(call handoff_dir,$*)/signoff_parasitics >$(call handoff_dir,$*)/logs/signoff_parasitics.log; \
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(call handoff_dir,$*)/signoff_parasitics/parasitics/$${corner#*:}.spef \
	    $(call handoff_dir,$*)/melrose_$${corner%:*}.spef || exit 1; \
	done
	$(PYTHON) scripts/view_dates.py --epoch $$($(call view_commit,$*,%ct)) \
	  $(call handoff_dir,$*)/melrose.gds $(call handoff_dir,$*)/melrose_*.spef
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,$*) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_$${corner%:*} \
	    VIEW_CORNER=$${corner%:*} VIEW_SDC=constraints/melrose_func.sdc MELROSE_SCAN_FREE=0 MELROSE_VIEWS=1 >/dev/null || exit 1; \
	done
	for mode in func shift; do for corner in $(handoff_corner_names); do \
	  $(call handoff_run,$*) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_$${mode}_$${corner}_sdc \
	    VIEW_CORNER=$$corner VIEW_SDC=constraints/melrose_$${mode}.sdc MELROSE_SCAN_FREE=0 >/dev/null || exit 1; \
	done; done
	cd $(call handoff_dir,$*) && { \
	  echo "# $* from $(call final,$*)/6_final.odb, design inputs of $$($(call view_commit,$*,%h)), built at $$(git -C $(CURDIR) describe --always --dirty)"; \
	  echo "# file size sha256"; \
	  for file in $(HANDOFF_FILES); do \
	    test -s $$file || { echo "missing view $$file" >&2; exit 1; }; \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; \
	  done; } >MANIFEST.tmp && mv MANIFEST.tmp MANIFEST
	cat $(call handoff_dir,$*)/MANIFEST

# Reads each view back against the closing database: LEF and GDS outline
# and pins, the netlists' cells, the flat timing of the netlist, SPEF and
# SDC against the sign-off command's report on the same database, and the
# Liberty views in a trial top against the flat block.
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
SIGNOFF_LEVEL_SUFFIX ?=
.PHONY: check-handoff $(addprefix check-handoff-,$(REVISIONS))
check-handoff: $(addprefix check-handoff-,$(REVISIONS))

$(addprefix check-handoff-,$(REVISIONS)): check-handoff-%:
	$(call orfs,$*) print-SLOW_LIB_FILES print-TYP_LIB_FILES print-FAST_LIB_FILES \
	  | sed -n 's/^SLOW_LIB_FILES: /slow /p; s/^TYP_LIB_FILES: /typ /p; s/^FAST_LIB_FILES: /fast /p' \
	  >$(call handoff_dir,$*)/libraries.txt
	$(PYTHON) scripts/check_handoff.py --handoff $(call handoff_dir,$*) --odb $(call final,$*)/6_final.odb \
	  --libs $(call handoff_dir,$*)/libraries.txt --report $(SIGNOFF_DIR)/$*$(SIGNOFF_LEVEL_SUFFIX)/report.json

# INTEGRATION TABLES
# The pin table and the figures of doc/integration.rst, from the closing
# databases, the hand-off views and the landed sign-off reports of one run.
# RUN names that run in the text.
RUN ?= $(notdir $(BUILD_DIR))
.PHONY: integration-tables
integration-tables:
	$(PYTHON) scripts/integration_tables.py --run $(RUN) \
	  --odb $(foreach revision,$(REVISIONS),$(call final,$(revision))/6_final.odb) \
	  --report $(foreach revision,$(REVISIONS),$(SIGNOFF_DIR)/$(revision)/report.json) \
	  --handoff $(foreach revision,$(REVISIONS),$(call handoff_dir,$(revision))) \
	  --pins doc/integration_pins.rst --figures doc/integration_figures.rst

# RELEASE COMPARISON
# The floorplan of an earlier release (outline, pins, macros with master,
# position and orientation, and the scan chain count) against this build's
# closing databases. The release is exported from its commit and built
# through placement, scan stitching included, under the build folder.
RELEASE_REF ?= 2d101ed
release_dir = $(BUILD_DIR)/release_$(RELEASE_REF)
.PHONY: compare-release
compare-release:
	rm -rf $(release_dir) && mkdir -p $(release_dir)/checkout
	git archive $(RELEASE_REF) | tar -x -C $(release_dir)/checkout
	$(MAKE) -C $(release_dir)/checkout --no-print-directory BUILD_DIR=$(release_dir)/build NUM_CORES=$(NUM_CORES) \
	  $(addprefix place-,$(REVISIONS)) >$(release_dir)/place.log
	status=0; \
	for revision in $(REVISIONS); do \
	  $(PYTHON) scripts/compare_revisions.py --labels $(RELEASE_REF) this \
	    $(release_dir)/build/$$revision/results/ihp-sg13g2/$$revision/base/3_place.odb \
	    $(call final,$$revision)/6_final.odb || status=1; \
	done; exit $$status

# POST-ROUTE REPAIR
# One repair round on the routed database, written as the flow variant eco
# and finished by the stock final steps. The base results stay as they are.
# The repair times the nets with the sign-off command's extraction of
# 6_final.odb at the slow and fast corners. The command's verdict on that
# run is not read here, only its parasitics. A second round on the first
# round's extraction made r07 worse, since the nets that it changed were
# timed on placement estimates, and was dropped.
eco_results = $(call work_home,$(1))/results/ihp-sg13g2/$(1)/eco
eco_parasitics = $(BUILD_DIR)/signoff_pre_eco/$(1)/parasitics
.PHONY: $(addprefix eco-,$(REVISIONS))
$(addprefix eco-,$(REVISIONS)): eco-%: gds-%
	-signoff run signoff/$*.toml --only parasitics -D build=$(BUILD_DIR) -D variant=base --out $(BUILD_DIR)/signoff_pre_eco/$*
	test -s $(call eco_parasitics,$*)/slow_1p08V_125C.spef && test -s $(call eco_parasitics,$*)/fast_1p32V_m40C.spef
	$(call orfs,$*) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_DB=$(call results,$*)/6_final.odb ECO_SPEF_SLOW=$(call eco_parasitics,$*)/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(call eco_parasitics,$*)/fast_1p32V_m40C.spef
	cp $(call eco_results,$*)/6_1_fill.sdc $(call eco_results,$*)/6_final.sdc
	$(call orfs,$*) FLOW_VARIANT=eco do-6_report do-gds

# LAST VIOLATIONS
# A round on the repaired database (variant eco), timed on the sign-off
# command's extraction of it, that repairs the setup endpoints left, gives
# the hold endpoints left a delay cell, moves far-end loads over the slew
# limit behind a repeater and routes again the nets that the extraction
# reads as open (scripts/open_nets.py). It writes the flow variant eco_fix,
# on which the DRC marker round below runs. With nothing to mend it only
# reroutes and writes the same cells.
# Each round's result is extracted and timed by the sign-off command
# (parasitics, electrical and slack). Where one of those fails, another
# round runs on that result and its extraction, up to ECO_FIX_ROUNDS; the
# previous round's database is kept as the variant eco_fix_prev. A round
# that leaves a miss after the last one is reported, and sign-off judges
# the result.
ECO_FIX_ROUNDS ?= 3
fix_variant = $(call work_home,$(1))/results/ihp-sg13g2/$(1)/$(2)
check_status = $(PYTHON) -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
  print(" ".join(checks[name]["status"] for name in sys.argv[2:]))'
$(addprefix eco-fix-,$(REVISIONS)): eco-fix-%:
	-signoff run signoff/$*.toml --only parasitics -D build=$(BUILD_DIR) -D variant=eco --out $(BUILD_DIR)/signoff_pre_fix/$*
	from=eco; check=$(BUILD_DIR)/signoff_pre_fix/$*; round=1; \
	while :; do \
	  test -s $$check/parasitics/slow_1p08V_125C.spef && test -s $$check/parasitics/fast_1p32V_m40C.spef || exit 1; \
	  $(PYTHON) scripts/open_nets.py $$check/report.json $$check/open_nets.txt || exit 1; \
	  if [ $$from = eco_fix ]; then \
	    rm -rf $(call fix_variant,$*,eco_fix_prev) && mv $(call fix_variant,$*,eco_fix) $(call fix_variant,$*,eco_fix_prev) || exit 1; \
	    from=eco_fix_prev; \
	  fi; \
	  echo "Last-violation round $$round on $$from"; \
	  $(call orfs,$*) FLOW_VARIANT=eco_fix run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_fix_$$round \
	    ECO_DB=$(call fix_variant,$*,$$from)/6_final.odb ECO_SPEF_SLOW=$$check/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_FAST=$$check/parasitics/fast_1p32V_m40C.spef ECO_OPEN_NETS=$$check/open_nets.txt || exit 1; \
	  cp $(call fix_variant,$*,eco_fix)/6_1_fill.sdc $(call fix_variant,$*,eco_fix)/6_final.sdc || exit 1; \
	  $(call orfs,$*) FLOW_VARIANT=eco_fix do-6_report do-gds || exit 1; \
	  check=$(BUILD_DIR)/signoff_fix/$*_$$round; \
	  signoff run signoff/$*.toml --only parasitics,electrical,slack -D build=$(BUILD_DIR) -D variant=eco_fix --out $$check; \
	  verdict=$$($(check_status) $$check/report.json parasitics electrical slack) || exit 1; \
	  echo "Last-violation round $$round, sign-off parasitics electrical slack: $$verdict"; \
	  for status in $$verdict; do \
	    case $$status in pass|fail) ;; *) exit 1 ;; esac; \
	  done; \
	  [ "$$verdict" = "pass pass pass" ] && break; \
	  if [ $$round -ge $(ECO_FIX_ROUNDS) ]; then \
	    echo "WARNING: the last-violation rounds leave a miss after $$round rounds: $$verdict"; break; \
	  fi; \
	  round=$$((round + 1)); from=eco_fix; \
	done

# DRC MARKERS
# The router's checker passes a few spacings that the sign-off deck does
# not (one Metal2 M2.b on the final revision in r11b). In make signoff the
# last-violation round's database (variant DRC_FROM, eco_fix) is copied as
# the variant DRC_TO (eco_drc), and the sign-off run's own DRC of it decides:
# where the deck passes, it is the closing database; where it has markers,
# the signal nets whose pins span a marker lose their wires and are routed
# again (flow/drc_fix.tcl), the result replaces DRC_TO, and the sign-off
# run, views, clock reports and own checks run again on it (closing-REVISION
# below). drc-round-REVISION does the same with a sign-off run of DRC and
# extraction alone, for a level whose sign-off runs apart (mk/eco2.mk).
# Any other outcome of the DRC run (no report, no verdict) fails the target.
# eco_drc is the closing database that sign-off, views and own checks read.
# DRC_LEVEL names the sign-off configuration when it is not the revision's,
# and DRC_MARKERS the sign-off run whose markers and extraction drc-fix reads.
DRC_FROM ?= eco_fix
DRC_TO ?= eco_drc
DRC_LEVEL ?=
DRC_MARKERS ?=
drc_level = $(or $(DRC_LEVEL),$(1))
drc_out = $(BUILD_DIR)/signoff_drc/$(call drc_level,$(1))
drc_markers = $(or $(DRC_MARKERS),$(call drc_out,$(1)))
drc_variant = $(call work_home,$(1))/results/ihp-sg13g2/$(1)/$(2)
drc_status = $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["drc"]["status"])'
$(addprefix drc-round-,$(REVISIONS)): drc-round-%:
	-signoff run signoff/$(call drc_level,$*).toml --only drc,parasitics -D build=$(BUILD_DIR) -D variant=$(DRC_FROM) --out $(call drc_out,$*)
	status=$$($(drc_status) $(call drc_out,$*)/report.json) || exit 1; \
	echo "sign-off DRC of $(DRC_FROM): $$status"; \
	case $$status in \
	  pass) rm -rf $(call drc_variant,$*,$(DRC_TO)) && \
	    cp -a $(call drc_variant,$*,$(DRC_FROM)) $(call drc_variant,$*,$(DRC_TO)) ;; \
	  fail) $(MAKE) --no-print-directory drc-fix-$* ;; \
	  *) exit 1 ;; \
	esac

$(addprefix drc-fix-,$(REVISIONS)): drc-fix-%:
	test -s $(call drc_markers,$*)/parasitics/slow_1p08V_125C.spef && test -s $(call drc_markers,$*)/parasitics/fast_1p32V_m40C.spef
	$(PYTHON) scripts/drc_nets.py --odb $(call drc_variant,$*,$(DRC_FROM))/6_final.odb \
	  --out $(call drc_markers,$*)/drc_nets.txt $(call drc_markers,$*)/drc/*.lyrdb
	rm -rf $(call drc_variant,$*,$(DRC_TO))
	$(call orfs,$*) FLOW_VARIANT=$(DRC_TO) run RUN_SCRIPT=$(CURDIR)/flow/drc_fix.tcl RUN_LOG_NAME_STEM=6_0_drc_fix \
	  ECO_DB=$(call drc_variant,$*,$(DRC_FROM))/6_final.odb DRC_NETS=$(call drc_markers,$*)/drc_nets.txt \
	  ECO_SPEF_SLOW=$(call drc_markers,$*)/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(call drc_markers,$*)/parasitics/fast_1p32V_m40C.spef
	cp $(call drc_variant,$*,$(DRC_TO))/6_1_fill.sdc $(call drc_variant,$*,$(DRC_TO))/6_final.sdc
	$(call orfs,$*) FLOW_VARIANT=$(DRC_TO) do-6_report do-gds

# SUPPLY FEED POINTS
# Prints the [power] sources of the sign-off configuration for the current
# floorplan: the chip's TopMetal2 straps are taken as horizontal pairs at
# CHIP_STRAP_PITCH, crossing our TopMetal1 straps.
CHIP_STRAP_PITCH ?= 151.2
CHIP_STRAP_OFFSET ?= 75.6
$(addprefix power-sources-,$(REVISIONS)): power-sources-%:
	@SOURCES_DB=$(call results,$*)/2_floorplan.odb CHIP_STRAP_PITCH=$(CHIP_STRAP_PITCH) \
	  CHIP_STRAP_OFFSET=$(CHIP_STRAP_OFFSET) openroad -no_init -no_splash -exit flow/power_sources.tcl \
	  | sed -n '/^sources/,/^]/p'

# SIGN-OFF
# signoff-REVISION judges the routed database as it stands. make signoff
# builds both revisions side by side from synthesis. Once a revision is
# repaired, its sign-off run, views, clock reports and own checks run side
# by side, and the views are read back against the sign-off report. The
# target fails if any step fails, after every step has run.
SIGNOFF_SCRIPTS ?=
SIGNOFF_ARGS ?=
$(addprefix signoff-,$(REVISIONS)): signoff-%:
	signoff run signoff/$*.toml -D build=$(BUILD_DIR) -D variant=$(VARIANT) --out $(BUILD_DIR)/signoff/$* $(SIGNOFF_ARGS)

own_checks_of = $(foreach check,scan-shift x-check layout-check antenna-strict spare-list,$(check)-$(1))
closing_set = signoff-$(1) handoff-$(1) clock-report-$(1) $(call own_checks_of,$(1))
$(addprefix closing-,$(REVISIONS)): closing-%:
	$(MAKE) --no-print-directory eco-$*
	$(MAKE) --no-print-directory eco-fix-$*
	rm -rf $(call drc_variant,$*,$(DRC_TO)) && cp -a $(call drc_variant,$*,$(DRC_FROM)) $(call drc_variant,$*,$(DRC_TO))
	status=0; \
	$(MAKE) --no-print-directory -k -j6 $(call closing_set,$*) || status=1; \
	drc=$$($(drc_status) $(BUILD_DIR)/signoff/$*/report.json) || drc=unread; \
	echo "sign-off DRC of $(DRC_FROM): $$drc"; \
	case $$drc in \
	  pass) ;; \
	  fail) status=0; \
	    $(MAKE) --no-print-directory drc-fix-$* DRC_MARKERS=$(BUILD_DIR)/signoff/$* || status=1; \
	    if [ $$status -eq 0 ]; then $(MAKE) --no-print-directory -k -j6 $(call closing_set,$*) || status=1; fi ;; \
	  *) status=1 ;; \
	esac; \
	$(MAKE) --no-print-directory check-handoff-$* || status=1; \
	exit $$status

# A full run writes about 15 GB under the build folder. r12 stopped when the
# disk filled during the DRC marker round, so the run checks first.
SIGNOFF_MIN_FREE_GB ?= 25
.PHONY: disk-check
disk-check:
	@mkdir -p $(BUILD_DIR); free=$$(df --output=avail -BG $(BUILD_DIR) | tail -1 | tr -dc 0-9); \
	if [ -z "$$free" ] || [ "$$free" -lt $(SIGNOFF_MIN_FREE_GB) ]; then \
	  echo "disk-check: $${free:-unknown} GB free under $(BUILD_DIR), make signoff needs $(SIGNOFF_MIN_FREE_GB) GB"; exit 1; \
	fi; echo "disk-check: $$free GB free under $(BUILD_DIR)"

# The closing stage runs both revisions' sign-off runs, hand-off views,
# clock reports and own checks side by side, and their memory adds up. The
# run checks first that SIGNOFF_MIN_MEM_GB (GiB) are available; the README
# (Building) gives the measured peak.
SIGNOFF_MIN_MEM_GB ?= 44
.PHONY: mem-check
mem-check:
	@avail=$$(awk '/^MemAvailable:/ { print int($$2 / 1048576) }' /proc/meminfo); \
	if [ -z "$$avail" ] || [ "$$avail" -lt $(SIGNOFF_MIN_MEM_GB) ]; then \
	  echo "mem-check: $${avail:-unknown} GiB of memory available, make signoff needs $(SIGNOFF_MIN_MEM_GB) GiB"; exit 1; \
	fi; echo "mem-check: $$avail GiB of memory available"

signoff: disk-check mem-check
	status=0; \
	$(MAKE) --no-print-directory -k -j2 $(addprefix closing-,$(REVISIONS)) || status=1; \
	$(MAKE) --no-print-directory compare-revisions || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  echo "== $$script"; $$script || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "MAKE SIGNOFF FAILED"; else echo "MAKE SIGNOFF PASSED"; fi; \
	exit $$status

# SPARE CELLS AND CLOCK PICTURES
# The spare cell list with every standard cell's distance to its nearest
# group, and two pictures: the whole die with the top clock tree and taps,
# and one spare group close up. CLOCK_IMAGE_DB defaults to the closing
# database.
SPARE_IMAGE_GROUP ?= spare_x07_y03
clock_image_db = $(or $(CLOCK_IMAGE_DB),$(call final,$(1))/6_final.odb)
$(addprefix spare-list-,$(REVISIONS)): spare-list-%:
	mkdir -p $(BUILD_DIR)/flow
	openroad -python -no_init -no_splash -exit scripts/spare_cells.py $(call final,$*)/6_final.odb \
	  $(BUILD_DIR)/flow/$*_spare_cells.txt

$(addprefix clock-image-,$(REVISIONS)): clock-image-%:
	mkdir -p $(BUILD_DIR)/flow
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(call clock_image_db,$*) IMAGE_FILE=$(BUILD_DIR)/flow/$*_clock_PART.png \
	  IMAGE_SPARE_GROUP=$(SPARE_IMAGE_GROUP) openroad -gui -no_splash -exit flow/clock_image.tcl

IMAGE_STAGE ?= 6_final
$(addprefix image-,$(REVISIONS)): image-%:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(call results,$*)/$(IMAGE_STAGE).odb \
	  IMAGE_FILE=$(BUILD_DIR)/flow/$*_$(IMAGE_STAGE).png openroad -no_init -no_splash -exit flow/save_image.tcl

# EARLY SIGN-OFF
$(addprefix early-,$(REVISIONS)): early-%:
	signoff run signoff/$*.toml --early $(call results,$*)/3_3_place_gp.odb --out $(BUILD_DIR)/flow/early_$(patsubst melrose_%,%,$*)

# CI
# The base revision through global placement, then the checks that must hold
# on every landing: a constrained design whose SDC names only what exists,
# legal macros, a connected grid, and the floorplan and scan targets.
ci-place:
	$(call orfs,melrose_base) 3_3_place_gp
	for mode in func shift; do \
	  CI_SDC=$(CURDIR)/constraints/melrose_$$mode.sdc CI_ENDPOINTS=$(call reports,melrose_base)/ci_unconstrained_$$mode.txt \
	    $(call orfs,melrose_base) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode >/dev/null; \
	  log=$(call logs,melrose_base)/ci_checks_$$mode.log; \
	  grep "CI FAIL\|WARNING STA-\|ERROR" $$log; \
	  grep -q "^CI CHECKS PASSED" $$log && ! grep -q "WARNING STA-" $$log || exit 1; \
	  echo "$$mode: CI CHECKS PASSED"; \
	done
	cd $(call reports,melrose_base) && for mode in func shift; do LC_ALL=C sort -o ci_unconstrained_$$mode.txt ci_unconstrained_$$mode.txt; done && \
	  LC_ALL=C comm -12 ci_unconstrained_func.txt ci_unconstrained_shift.txt > ci_unconstrained.txt
	@if grep -q '[^[:space:]]' $(call reports,melrose_base)/ci_unconstrained.txt; then \
	  echo "Endpoints unconstrained in every mode:"; head -20 $(call reports,melrose_base)/ci_unconstrained.txt; exit 1; fi
	$(PYTHON) scripts/check_floorplan.py --odb $(call results,melrose_base)/3_3_place_gp.odb \
	  --config flow/melrose_base/config.mk

# OWN CHECKS, TESTS AND CI
include mk/own_checks.mk
include mk/tests.mk
include mk/eco.mk
