# Project checks beside sign-off: four-state run, placed-design metrics, scan shift
# Each -bad target runs its check on a bad input and succeeds only when the check fails.

DB ?= $(BUILD)/3_place.odb
# The clock tree stage orders the chains again, by leaf.
CHAINS ?= $(if $(filter 2_% 3_%,$(notdir $(DB))),$(BUILD)/scan_chains.txt,$(BUILD)/4_1_scan_chains.txt)
CHECKS := build/checks
CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

.PHONY: xcheck xcheck-bad metrics metrics-bad scan-sim scan-sim-bad checks checks-bad power power-activity power-bad \
  view-check view-check-bad \
  power-breakdown

checks: xcheck metrics scan-sim power

checks-bad: xcheck-bad metrics-bad scan-sim-bad power-bad view-check-bad

# Four-state run
xcheck:
	scripts/xcheck.sh

xcheck-bad:
	@mkdir -p $(CHECKS)
	@if scripts/xcheck.sh tests/cases/xcheck_no_head_reset.patch > $(CHECKS)/xcheck_bad.log 2>&1; then \
	  cat $(CHECKS)/xcheck_bad.log; echo "xcheck passed an RTL whose head_valid has no reset"; exit 1; \
	elif grep "^FAIL xcheck: control outputs X or Z" $(CHECKS)/xcheck_bad.log; then \
	  grep "^XCHECK" $(CHECKS)/xcheck_bad.log | head -3; echo "xcheck rejected the missing reset, as it must"; \
	else cat $(CHECKS)/xcheck_bad.log; echo "xcheck failed for another reason"; exit 1; fi

# Placed-design metrics
metrics: $(DB)
	@mkdir -p $(CHECKS)/logs
	METRICS_DB=$(DB) $(CHECK_OPENROAD) scripts/metrics.tcl > $(CHECKS)/logs/metrics.log 2>&1; \
	  status=$$?; grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^license" $(CHECKS)/logs/metrics.log; \
	  test $$status -eq 0 && grep -q "^PASS metrics$$" $(CHECKS)/logs/metrics.log

metrics-bad: tests/cases/metrics_ungated.def
	@mkdir -p $(CHECKS)/logs
	@if METRICS_DB=tests/cases/metrics_ungated.def $(CHECK_OPENROAD) scripts/metrics.tcl > $(CHECKS)/logs/metrics_bad.log 2>&1; then \
	  cat $(CHECKS)/logs/metrics_bad.log; echo "metrics passed a design with 2 of 5 flops gated"; exit 1; \
	elif grep "^FAIL gated_flops" $(CHECKS)/logs/metrics_bad.log && grep "^FAIL slvt_cells" $(CHECKS)/logs/metrics_bad.log; then \
	  echo "metrics rejected the hand-written design, as it must"; \
	else tail -20 $(CHECKS)/logs/metrics_bad.log; echo "metrics failed for another reason"; exit 1; fi

# Scan shift run on the stitched netlist
scan-sim: $(DB)
	@mkdir -p $(CHECKS)/scan
	SCAN_DB=$(DB) SCAN_NETLIST=$(CHECKS)/scan/sga.v $(CHECK_OPENROAD) scripts/scan_netlist.tcl > $(CHECKS)/scan/netlist.log 2>&1 \
	  || { tail -20 $(CHECKS)/scan/netlist.log; echo "FAIL scan-sim: no netlist from $(DB)"; exit 1; }
	python3 scripts/scan_sim.py $(CHECKS)/scan/sga.v $(CHAINS) $(CHECKS)/scan

scan-sim-bad: $(DB)
	@mkdir -p $(CHECKS)/scan_bad
	SCAN_DB=$(DB) SCAN_CHAINS=$(CHAINS) SCAN_EDIT=tests/cases/scan_broken_link.tcl SCAN_NETLIST=$(CHECKS)/scan_bad/sga.v \
	  $(CHECK_OPENROAD) scripts/scan_netlist.tcl > $(CHECKS)/scan_bad/netlist.log 2>&1 \
	  || { tail -20 $(CHECKS)/scan_bad/netlist.log; echo "the broken link was not made"; exit 1; }
	@grep "^broken link" $(CHECKS)/scan_bad/netlist.log
	@if python3 scripts/scan_sim.py $(CHECKS)/scan_bad/sga.v $(CHAINS) $(CHECKS)/scan_bad > $(CHECKS)/scan_bad/check.log 2>&1; then \
	  cat $(CHECKS)/scan_bad/check.log; echo "scan-sim passed a netlist with a broken chain"; exit 1; \
	elif grep "^SCAN chain 3: shifted" $(CHECKS)/scan_bad/check.log | grep -v " 0 mismatches" \
	    && grep "^FAIL scan-sim" $(CHECKS)/scan_bad/check.log; then \
	  echo "scan-sim rejected the broken chain, as it must"; \
	else cat $(CHECKS)/scan_bad/check.log; echo "scan-sim failed for another reason"; exit 1; fi

# Standard-cell power at full, quarter and idle load, from the bench's runs on
# the netlist. The routed database is the default, whatever DB the other checks
# take. It is no prerequisite, so that the check never starts the flow.
POWER_DB = $(if $(filter file,$(origin DB)),$(BUILD)/6_final.odb,$(DB))
POWER := build/power

power-activity:
	@test -f $(POWER_DB) || { echo "FAIL power: no database $(POWER_DB)"; exit 1; }
	@mkdir -p $(POWER)
	POWER_DB=$(POWER_DB) POWER_NETLIST=$(POWER)/sga.v $(CHECK_OPENROAD) scripts/power_netlist.tcl > $(POWER)/netlist.log 2>&1 \
	  || { tail -20 $(POWER)/netlist.log; echo "FAIL power: no netlist from $(POWER_DB)"; exit 1; }
	@echo $(POWER_DB) > $(POWER)/database.txt
	python3 scripts/power_sim.py $(POWER)/sga.v $(POWER)

power: power-activity
	POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(POWER)/activity.txt POWER_REPORTS=$(POWER)/reports \
	  $(CHECK_OPENROAD) scripts/power.tcl > $(POWER)/power.log 2>&1 \
	  || { tail -20 $(POWER)/power.log; echo "FAIL power: OpenROAD stopped ($(POWER)/power.log)"; exit 1; }
	python3 scripts/power_report.py $(POWER)/activity.txt $(POWER)/reports $(POWER)/power.log

# The idle activity is swapped for a dump of the block's ports alone, which
# leaves almost every pin to OpenSTA's default activity. The other loads'
# files come from the last power run, on the database that it used.
power-bad: tests/cases/power_idle_ports_only.vcd
	@test -f $(POWER)/activity.txt -a -f $(POWER)/database.txt || $(MAKE) power-activity
	@rm -rf $(POWER)/bad
	@mkdir -p $(POWER)/bad
	@awk '$$1 == "idle" {$$2 = "0.000"; $$3 = "117.600"; $$4 = "tests/cases/power_idle_ports_only.vcd"} {print}' $(POWER)/activity.txt > $(POWER)/bad/activity.txt
	@if POWER_DB=$$(cat $(POWER)/database.txt) POWER_ACTIVITY=$(POWER)/bad/activity.txt POWER_REPORTS=$(POWER)/bad/reports \
	    $(CHECK_OPENROAD) scripts/power.tcl > $(POWER)/bad/power.log 2>&1 \
	    && python3 scripts/power_report.py $(POWER)/bad/activity.txt $(POWER)/bad/reports $(POWER)/bad/power.log \
	    > $(POWER)/bad/check.log 2>&1; then \
	  cat $(POWER)/bad/check.log; echo "power passed an idle activity of the ports alone"; exit 1; \
	elif grep "^FAIL annotation idle" $(POWER)/bad/check.log && grep -q "^PASS annotation workload" $(POWER)/bad/check.log \
	    && grep -q "^PASS annotation quarter" $(POWER)/bad/check.log; then \
	  echo "power rejected the idle activity of the ports alone, as it must"; \
	else tail -20 $(POWER)/bad/power.log $(POWER)/bad/check.log; echo "power failed for another reason"; exit 1; fi

# Power by unit and clock-tree section, a report on the database and the
# activity of the last power run. It judges nothing. POWER_SPEF, when given,
# stands in for the SPEF beside the database.
BREAKDOWN := $(POWER)/breakdown
POWER_SPEF ?=

power-breakdown:
	@test -f $(POWER)/activity.txt -a -f $(POWER)/database.txt || { echo "FAIL power-breakdown: no power activity in $(POWER)"; exit 1; }
	@test "$$(cat $(POWER)/database.txt)" = "$(POWER_DB)" || { echo "FAIL power-breakdown: the activity in $(POWER) is of $$(cat $(POWER)/database.txt), not $(POWER_DB)"; exit 1; }
	@mkdir -p $(BREAKDOWN)
	POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(POWER)/activity.txt POWER_SPEF=$(POWER_SPEF) BREAKDOWN_DIR=$(BREAKDOWN) \
	  $(CHECK_OPENROAD) scripts/power_breakdown.tcl > $(BREAKDOWN)/breakdown.log 2>&1 \
	  || { tail -20 $(BREAKDOWN)/breakdown.log; echo "FAIL power-breakdown: OpenROAD stopped ($(BREAKDOWN)/breakdown.log)"; exit 1; }
	python3 scripts/power_breakdown.py $(POWER)/activity.txt $(BREAKDOWN) > $(BREAKDOWN)/breakdown.txt; \
	  status=$$?; cat $(BREAKDOWN)/breakdown.txt; exit $$status

# Hand-off views read back together. Like power, it starts no flow: a missing
# view is a failure of the check.
VIEW_DIR ?= $(BUILD)

view-check:
	@mkdir -p $(CHECKS)/views
	VIEW_DIR=$(VIEW_DIR) $(CHECK_OPENROAD) scripts/check_views.tcl > $(CHECKS)/views/check.log 2>&1; \
	  status=$$?; grep "^PASS\|^FAIL\|^Error\|ERROR" $(CHECKS)/views/check.log; \
	  test $$status -eq 0 && grep -q "^PASS views$$" $(CHECKS)/views/check.log

# The LEF loses the pin of result_valid, which the netlist still has.
view-check-bad: tests/cases/lef_missing_pin.sed
	@mkdir -p $(CHECKS)/views_bad
	@test -f $(VIEW_DIR)/sga.lef || { echo "FAIL view-check-bad: no LEF in $(VIEW_DIR)"; exit 1; }
	@sed -f tests/cases/lef_missing_pin.sed $(VIEW_DIR)/sga.lef > $(CHECKS)/views_bad/sga.lef
	@if cmp -s $(VIEW_DIR)/sga.lef $(CHECKS)/views_bad/sga.lef; then echo "the edit removed no pin"; exit 1; fi
	@if VIEW_DIR=$(VIEW_DIR) VIEW_LEF=$(CHECKS)/views_bad/sga.lef $(CHECK_OPENROAD) scripts/check_views.tcl \
	    > $(CHECKS)/views_bad/check.log 2>&1; then \
	  cat $(CHECKS)/views_bad/check.log; echo "view-check passed a LEF without result_valid"; exit 1; \
	elif grep "^FAIL lef pins: .*ports without a pin: result_valid," $(CHECKS)/views_bad/check.log \
	    && [ $$(grep -c "^FAIL" $(CHECKS)/views_bad/check.log) -eq 2 ]; then \
	  echo "view-check rejected the LEF without result_valid, as it must"; \
	else cat $(CHECKS)/views_bad/check.log; echo "view-check failed for another reason"; exit 1; fi
