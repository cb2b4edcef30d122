SHELL := /bin/bash
.DEFAULT_GOAL := place

include flow/flow.mk
include scripts/checks.mk

.PHONY: synth floorplan place cts route eco final views signoff ci-flow check-shift check-floorplan check-floorplan-bad clock-slew-bad congestion budget-paths clock-report size-report layout-image clean

synth: $(BUILD)/1_synth.v

floorplan: $(BUILD)/2_floorplan.odb

place: $(BUILD)/3_place.odb

cts: $(BUILD)/4_cts.odb

route: $(BUILD)/5_route.odb

eco: $(BUILD)/5_eco.odb

final: $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.gds

views: $(VIEW_FILES)

# Committed views
# views/ keeps the LEF, Liberty and SDC of the release, and sign-off's rebuilt
# check compares them with those in $(BUILD). They are refreshed between the
# flow and sign-off: make final views, make views-update, commit views/, then
# make signoff on that commit in the same build folder. No stage or view rule
# reads views/, so the commit leaves every content hash as it was and the
# flow redoes nothing. The copy starts no flow, and refuses views older than
# the final database.
COMMITTED_VIEWS := sga.lef sga_SS.lib sga_FF.lib $(notdir $(HANDOFF_SDC))

.PHONY: views-update release-checksums
views-update:
	@test "$(DESIGN)" = sga || { echo "views/ holds the views of level sga alone"; exit 1; }
	@for view in $(COMMITTED_VIEWS); do \
	  test -s $(BUILD)/$$view || { echo "no $(BUILD)/$$view: run make views first"; exit 1; }; \
	  test $(BUILD)/$$view -nt $(BUILD)/6_final.odb || { echo "$(BUILD)/$$view is older than 6_final.odb: run make views first"; exit 1; }; \
	done
	@mkdir -p views
	cp $(addprefix $(BUILD)/,$(COMMITTED_VIEWS)) views/

# SHA-256 of the hand-off layout, netlist and parasitics, as a table for the
# release notes
RELEASE_FILES := 6_final.gds 6_final.v 6_final.spef

release-checksums:
	@for file in $(RELEASE_FILES); do \
	  test -s $(BUILD)/$$file || { echo "no $(BUILD)/$$file" >&2; exit 1; }; \
	done
	@rule="================  ================================================================"; \
	echo "$$rule"; printf '%-16s  %s\n' File SHA-256; echo "$$rule"; \
	for file in $(RELEASE_FILES); do \
	  sum=$$(sha256sum < $(BUILD)/$$file) || exit 1; \
	  printf '%-16s  %s\n' "\`\`$$file\`\`" "$${sum%% *}"; \
	done; \
	echo "$$rule"

# Sign-off runs every check even when the first fails, and fails after them.
# SIGNOFF_ARGS=--record writes runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff: final views
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) DB=$(BUILD)/6_final.odb checks || status=1; \
	$(MAKE) view-check || status=1; \
	exit $$status

check-floorplan: $(BUILD)/reports/check_floorplan.txt

check-shift: $(BUILD)/3_2_scan_stitch.odb
	$(RUN_OPENROAD) flow/check_shift.tcl > $(BUILD)/logs/check_shift.log 2>&1 || { tail -20 $(BUILD)/logs/check_shift.log; exit 1; }
	@if grep -E "$(UNMATCHED)" $(BUILD)/logs/check_shift.log; then echo "a shift constraint matches nothing"; exit 1; fi
	@grep -h "^RESULT\|^Warning" $(BUILD)/logs/check_shift.log

# The floorplan check must reject a placed design with a column macro moved
# into its neighbour's channel.
check-floorplan-bad: $(BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(BUILD)/logs
	@if CHECK_ODB=$(BUILD)/$(CHECK_STAGE).odb CHECK_EDIT=tests/cases/crowded_channel.tcl \
	    $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a crowded channel"; exit 1; \
	elif grep "^FAIL channels" $(BUILD)/logs/check_floorplan_bad.log; then \
	  echo "check_floorplan rejected the crowded channel, as it must"; \
	else tail -20 $(BUILD)/logs/check_floorplan_bad.log; echo "check_floorplan failed for another reason"; exit 1; fi

# The routed clock ECO's slew check on the routed database before the ECO,
# whose leaf clknet_4_7_0_clk_regs had 69.4 ps at TT in runs r21 and r23: it
# must fail there. A build whose routed database has no leaf over the limit
# gives no bad input, and the target fails.
clock-slew-bad: $(BUILD)/5_route.odb $(BUILD)/5_route.spef $(TYPICAL_CELL_LIBS)
	@mkdir -p $(BUILD)/logs
	@if SLEW_DB=5_route.odb SLEW_SPEF=$(BUILD)/5_route.spef \
	    $(RUN_OPENROAD) flow/check_clock_slew.tcl > $(BUILD)/logs/clock_slew_bad.log 2>&1; then \
	  grep "^RESULT" $(BUILD)/logs/clock_slew_bad.log; echo "no leaf over the limit before the ECO: no bad input in this build"; exit 1; \
	elif grep "leaf nets drive a flop with more than" $(BUILD)/logs/clock_slew_bad.log; then \
	  grep "^RESULT" $(BUILD)/logs/clock_slew_bad.log; echo "the clock slew check rejected the routed database before the ECO, as it must"; \
	else tail -20 $(BUILD)/logs/clock_slew_bad.log; echo "the clock slew check failed for another reason"; exit 1; fi

# CI stops at the legalized placement, before setup repair.
ci-flow: $(BUILD)/3_3_detail_place.odb check-shift check-floorplan check-floorplan-bad

congestion: $(BUILD)/3_place.odb
	$(RUN_OPENROAD) flow/congestion.tcl > $(BUILD)/logs/congestion.log 2>&1 || { tail -20 $(BUILD)/logs/congestion.log; exit 1; }
	@grep -h "^RESULT\|Total\|overflow" $(BUILD)/logs/congestion.log | tail -20

# Budgeted path groups, on the final database and its SPEF
BUDGET_DB ?= 6_final.odb
budget-paths: $(BUILD)/$(BUDGET_DB)
	BUDGET_DB=$(BUDGET_DB) BUDGET_SPEF=$(if $(filter 6_final.odb,$(BUDGET_DB)),$(BUILD)/6_final.spef) \
	  $(RUN_OPENROAD) flow/budget_paths.tcl > $(BUILD)/logs/budget_paths.log 2>&1 || { tail -20 $(BUILD)/logs/budget_paths.log; exit 1; }
	@grep -h "^RESULT" $(BUILD)/logs/budget_paths.log

# Clock arrival by kind of sink, and each SRAM's lead on its launching
# registers, on the final database and its SPEF. Like the checks, it starts
# no flow.
clock-report:
	@test -f $(BUILD)/6_final.odb -a -f $(BUILD)/6_final.spef || { echo "no final database and SPEF in $(BUILD)"; exit 1; }
	CLOCK_DB=6_final.odb CLOCK_SPEF=$(BUILD)/6_final.spef \
	  $(RUN_OPENROAD) scripts/clock_report.tcl > $(BUILD)/logs/clock_report.log 2>&1 || { tail -20 $(BUILD)/logs/clock_report.log; exit 1; }
	@grep -h "^CLOCK" $(BUILD)/logs/clock_report.log

# Size of a level from its synthesized netlist: cells by unit, counted with
# the hierarchy kept, standard-cell area after the scan swap, the macros, and
# the outline that the starting utilization gives (make size-report
# DESIGN=sga32). It judges nothing.
size-report: $(BUILD)/1_synth.v $(BUILD)/reports/1_synth_units.txt
	$(RUN_OPENROAD) scripts/size_report.tcl > $(BUILD)/logs/size_report.log 2>&1 || { tail -20 $(BUILD)/logs/size_report.log; exit 1; }
	@grep -h "^SIZE" $(BUILD)/logs/size_report.log | cut -c6-

layout-image: runs/sga_placed.jpg runs/sga_routed.jpg

# The images are drawn headless, through Qt's offscreen platform.
runs/sga_placed.jpg: $(BUILD)/3_place.odb scripts/layout_image.tcl
	IMAGE_DB=$< IMAGE_ROUTED=0 IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(RUN_OPENROAD) scripts/layout_image.tcl > $(BUILD)/logs/layout_image_placed.log 2>&1

runs/sga_routed.jpg: $(BUILD)/6_final.odb scripts/layout_image.tcl
	IMAGE_DB=$< IMAGE_ROUTED=1 IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(RUN_OPENROAD) scripts/layout_image.tcl > $(BUILD)/logs/layout_image_routed.log 2>&1

# Floorplan picture of the final database: row groups, macros, bus stripes
# and pins. KLayout draws it from rectangles that OpenROAD writes out, because
# OpenROAD's headless image cannot colour instance groups.
.PHONY: floorplan-image
IMAGE_DB ?= $(BUILD)/6_final.odb
FLOORPLAN_IMAGE ?= runs/sga_floorplan.png
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

floorplan-image: $(FLOORPLAN_IMAGE)

$(FLOORPLAN_IMAGE): $(IMAGE_DB) scripts/floorplan_dump.tcl scripts/floorplan_image.py
	@if [ -z "$(KLAYOUT_PYTHON)" ]; then echo "KLAYOUT_PYTHON names no Python with the klayout module"; exit 1; fi
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	IMAGE_DB=$< DUMP_FILE=$(BUILD)/reports/floorplan_rectangles.txt \
	  $(RUN_OPENROAD) scripts/floorplan_dump.tcl > $(BUILD)/logs/floorplan_dump.log 2>&1 || { tail -20 $(BUILD)/logs/floorplan_dump.log; exit 1; }
	@grep -h "^RESULT" $(BUILD)/logs/floorplan_dump.log
	$(KLAYOUT_PYTHON) scripts/floorplan_image.py $(BUILD)/reports/floorplan_rectangles.txt $@

clean:
	rm -rf $(BUILD) $(KIT)

# CI: sign-off of the sources and bench, the flow to legalized placement with
# its checks, the early sign-off run on that database, and the own checks
CI_DB := $(BUILD)/3_3_detail_place.odb

.PHONY: ci ci-signoff ci-early
ci: ci-signoff ci-flow ci-early xcheck xcheck-bad
	$(MAKE) DB=$(CI_DB) metrics metrics-bad

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage
	signoff run signoff/sga32.toml --only lock,design,bench,coverage --out build/signoff/sga32-ci

ci-early: $(CI_DB)
	signoff run signoff/$(DESIGN).toml --early $(CI_DB)
