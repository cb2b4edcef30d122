# Synthesis and physical flow of sga through placement

# Level: sga (24 rows, design.json) or sga32 (designs/sga32.json)
DESIGN := sga
BUILD := build/$(DESIGN)
DESIGN_FILE := $(if $(filter sga,$(DESIGN)),design.json,designs/$(DESIGN).json)
KIT := build/kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

ifeq ($(wildcard $(DESIGN_FILE)),)
$(error no design description $(DESIGN_FILE) for level $(DESIGN))
endif

# Sources
# The row count is the define SGA_ROWS in the design description, never a
# parameter override.
design_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("$(DESIGN_FILE)")).get("$(1)") or []; \
  print(value if isinstance(value, str) else " ".join(value))' 2>/dev/null)
TOP := $(call design_field,top)
RTL_FILES ?= $(call design_field,files)
RTL_INCLUDES ?= $(call design_field,inc)
DEFINES := $(call design_field,defines)
export TOP DEFINES DESIGN_FILE

# Kit views, slow corner
VT_TAGS := L R SL
LIB_NAMES := $(foreach vt,LVT RVT SLVT,\
  asap7sc7p5t_AO_$(vt)_SS_nldm_211120 \
  asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122 \
  asap7sc7p5t_OA_$(vt)_SS_nldm_211120 \
  asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120 \
  asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123)
MACROS := fakeregfile_128x64 fakeram_256x64
export CELL_LIBS := $(addprefix $(KIT)/lib/,$(addsuffix .lib,$(LIB_NAMES)))
export MACRO_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(addsuffix .lib,$(MACROS)))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))
export PLATFORM_DIR
export DESIGN BUILD

# Synthesis
export SYNTH_VT_LIBS := $(filter $(foreach vt,LVT RVT SLVT,%_$(vt)_SS_nldm_211120.lib %_$(vt)_SS_nldm_220122.lib),$(CELL_LIBS))
export FLOP_LIB := $(KIT)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export CLOCK_PERIOD_PS := 1176
export TIE_CELLS := TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L
export BUFFER_CELL := BUFx2_ASAP7_75t_L A Y

# Floorplan
export CORE_UTILIZATION := 52
export CORE_ASPECT := 1.4
# RTL freeze's outline: 52% of its netlist at 1.4:1, in whole rows and sites.
# A level before its RTL freeze has no outline yet, and its core is sized
# from its own netlist.
ifeq ($(DESIGN),sga)
export CORE_WIDTH := 235.332
export CORE_HEIGHT := 168.480
else
export CORE_WIDTH :=
export CORE_HEIGHT :=
endif
export CORE_MARGIN := 2.16
export WEST_ZONE := 45
export EAST_ZONE := 16
export TABLE_MACRO_WEST := 14.4
export CHANNEL_MIN := 14
export MACRO_HALO := 2.0
export TAP_CELL := TAPCELL_ASAP7_75t_R
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export M7_BUS_TRACKS := 20
export M7_BUS_PERIOD := 60
export PIN_LAYER_H := M4
export PIN_LAYER_V := M5

# Scan
export SCAN_CHAINS_CLK := 8
export SCAN_CHAINS_RING := 1
export SYNC_PATTERN := u_sync|sync_stage

# Placement
export PLACE_DENSITY := 0.62
export GPL_ARGS :=

FLOW_SETTINGS = $(foreach name,CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN WEST_ZONE EAST_ZONE \
  TABLE_MACRO_WEST CHANNEL_MIN MACRO_HALO TAP_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER M7_BUS_TRACKS \
  M7_BUS_PERIOD PIN_LAYER_H PIN_LAYER_V SCAN_CHAINS_CLK SCAN_CHAINS_RING SYNC_PATTERN PLACE_DENSITY \
  GPL_ARGS DONT_USE,$(name)=$($(name)))

SDC_FILES := constraints/sga_func.sdc constraints/sga_shift.sdc constraints/sga_common.sdc
COMMON_TCL := flow/common.tcl
UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|no valid objects)
RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -threads 8 -exit

# A stage reruns when the hash of its inputs or settings changes, so that a
# touched but unchanged file costs nothing.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(KIT)/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then \
	  gunzip -c $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@.tmp; \
	else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@.tmp; fi
	@mv -f $@.tmp $@

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/abc.script
SYNTH_SETTINGS = $(TOP) | $(RTL_FILES) | $(RTL_INCLUDES) | $(DEFINES) | $(DONT_USE) | $(CLOCK_PERIOD_PS)

$(BUILD)/1_synth.hash: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_FILE) has no file list"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash $(CELL_LIBS)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" TMPDIR=/tmp \
	  $(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(BUILD)/logs/1_synth.log; exit 1; }
	@grep -m1 "Chip area" $(BUILD)/reports/1_synth_stat.txt

# The same synthesis with the hierarchy kept, for the cell count by unit
$(BUILD)/reports/1_synth_units.txt: $(BUILD)/1_synth.hash $(CELL_LIBS)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	SYNTH_HIERARCHY=1 RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" TMPDIR=/tmp \
	  $(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/1_synth_units.log 2>&1 || { tail -30 $(BUILD)/logs/1_synth_units.log; rm -f $@; exit 1; }

# Floorplan: outline, macros, pins, taps, then scan flops, then the grid
define openroad_stage
$(BUILD)/$(1).hash: $(2) FORCE
	$$(call stamp,$(2) $(COMMON_TCL) $(SDC_FILES),$$(FLOW_SETTINGS))

$(BUILD)/$(1).odb: $(BUILD)/$(1).hash $(CELL_LIBS)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$$(RUN_OPENROAD) $(3) > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; rm -f $$@; exit 1; }
	@if grep -E "$$(UNMATCHED)" $(BUILD)/logs/$(1).log; then rm -f $$@; echo "a constraint matches nothing"; exit 1; fi
	@grep -h "^RESULT" $(BUILD)/logs/$(1).log || true
endef

$(eval $(call openroad_stage,2_1_floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl flow/outline.tcl,flow/floorplan.tcl))
$(eval $(call openroad_stage,2_2_scan_swap,$(BUILD)/2_1_floorplan.odb flow/scan_swap.tcl,flow/scan_swap.tcl))
$(eval $(call openroad_stage,2_floorplan,$(BUILD)/2_2_scan_swap.odb flow/pdn.tcl,flow/pdn.tcl))
$(eval $(call openroad_stage,3_1_global_place,$(BUILD)/2_floorplan.odb flow/global_place.tcl,flow/global_place.tcl))
$(eval $(call openroad_stage,3_2_scan_stitch,$(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl,flow/scan_stitch.tcl))
$(eval $(call openroad_stage,3_3_detail_place,$(BUILD)/3_2_scan_stitch.odb flow/detail_place.tcl,flow/detail_place.tcl))
$(eval $(call openroad_stage,3_place,$(BUILD)/3_3_detail_place.odb flow/repair_timing.tcl,flow/repair_timing.tcl))

# Checks
CHECK_STAGE ?= 3_3_detail_place
$(BUILD)/reports/check_floorplan.txt: $(BUILD)/$(CHECK_STAGE).odb scripts/check_floorplan.tcl signoff/pending
	CHECK_ODB=$(BUILD)/$(CHECK_STAGE).odb $(RUN_OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1 \
	  || { grep "^FAIL\|^CHECK\|rror" $(BUILD)/logs/check_floorplan.log; exit 1; }
	@cp $(BUILD)/logs/check_floorplan.log $@
	@grep "^OPEN\|^CHECK" $@

# Kit views, fast corner, for hold from the clock tree on
FAST_LIB_NAMES := $(subst _SS_,_FF_,$(LIB_NAMES))
export FAST_CELL_LIBS := $(addprefix $(KIT)/lib/,$(addsuffix .lib,$(FAST_LIB_NAMES)))

# Kit views, typical corner, for clock slew alone, which sign-off judges at TT
TYPICAL_LIB_NAMES := $(subst _SS_,_TT_,$(LIB_NAMES))
export TYPICAL_CELL_LIBS := $(addprefix $(KIT)/lib/,$(addsuffix .lib,$(TYPICAL_LIB_NAMES)))

# Clock tree
export CLOCK_WIRE_LAYER := M5
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
export CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_L
export DELAY_REACH := 40
export MACRO_CLOCK_BUFFER := BUFx8_ASAP7_75t_L
export MACRO_CLOCK_LEAD := 50
export LEAF_REACH := 35
export PORT_SKEW_TARGET := 35
export PORT_CLOCK_BUFFER := BUFx4_ASAP7_75t_L
export SETUP_MARGIN := 0

# The hold margin at the tree covers the shift from the tree's placement
# estimate to the routed extraction. Of the endpoints that hold repair left
# near its margin, the worst shifted by 13.6 ps on a scan hop and 12.6 ps on
# a data input (run r12). The ECO on the routed database mends the rest.
export HOLD_MARGIN := 14
export RING_DELAY_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export RING_DELAY_BUDGET := 2000

# Routing
export MIN_CLOCK_LAYER := M4
export GRT_ADJUSTMENT := 0.25
export DETAILED_ROUTE_ITERATIONS := 64

# Routed timing ECO
export LEAKAGE_RECOVERY_SLACK := 200 100

# Finishing
export FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

LATE_SETTINGS = $(foreach name,CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_DELAY_BUFFER DELAY_REACH \
  MACRO_CLOCK_BUFFER MACRO_CLOCK_LEAD LEAF_REACH PORT_SKEW_TARGET PORT_CLOCK_BUFFER SETUP_MARGIN HOLD_MARGIN \
  RING_DELAY_CELLS RING_DELAY_BUDGET MIN_CLOCK_LAYER GRT_ADJUSTMENT \
  DETAILED_ROUTE_ITERATIONS LEAKAGE_RECOVERY_SLACK FILL_CELLS,$(name)=$($(name)))
LATE_TCL := flow/corners.tcl

# Clock tree, routing and finishing, at the slow and fast corners
define late_stage
$(BUILD)/$(1).hash: $(2) FORCE
	$$(call stamp,$(2) $(COMMON_TCL) $(LATE_TCL) $(SDC_FILES),$$(FLOW_SETTINGS) $$(LATE_SETTINGS))

$(BUILD)/$(1).odb: $(BUILD)/$(1).hash $(CELL_LIBS) $(FAST_CELL_LIBS)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$$(RUN_OPENROAD) $(3) > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; rm -f $$@; exit 1; }
	@if grep -E "$$(UNMATCHED)" $(BUILD)/logs/$(1).log; then rm -f $$@; echo "a constraint matches nothing"; exit 1; fi
	@grep -h "^RESULT" $(BUILD)/logs/$(1).log || true
endef

$(eval $(call late_stage,4_1_clock_tree,$(BUILD)/3_place.odb flow/clock_tree.tcl,flow/clock_tree.tcl))

# The tree stage orders the chains by leaf and lists them in a file of its own.
$(BUILD)/4_1_scan_chains.txt: $(BUILD)/4_1_clock_tree.odb
	@test -f $@

$(eval $(call late_stage,4_2_ring_hold,$(BUILD)/4_1_clock_tree.odb flow/ring_hold.tcl,flow/ring_hold.tcl))
$(eval $(call late_stage,4_cts,$(BUILD)/4_2_ring_hold.odb flow/cts_repair.tcl,flow/cts_repair.tcl))
$(eval $(call late_stage,5_1_global_route,$(BUILD)/4_cts.odb flow/global_route.tcl,flow/global_route.tcl))
$(eval $(call late_stage,5_route,$(BUILD)/5_1_global_route.odb flow/detail_route.tcl flow/router_report.tcl,flow/detail_route.tcl))

# Parasitics of the routed database, then timing repair on them
# The SPEF carries its date, so it is remade only when the content of its
# inputs changes, or every stage after it would run again.
EXTRACT_INPUTS := $(BUILD)/5_route.odb flow/extract.tcl $(COMMON_TCL) $(LATE_TCL) $(PLATFORM_DIR)/rcx_patterns.rules

$(BUILD)/5_route_extract.hash: $(EXTRACT_INPUTS) FORCE
	$(call stamp,$(EXTRACT_INPUTS),)

$(BUILD)/5_route.spef: $(BUILD)/5_route_extract.hash
	@mkdir -p $(BUILD)/logs
	EXTRACT_STAGE=5_route $(RUN_OPENROAD) flow/extract.tcl > $(BUILD)/logs/5_route_extract.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/5_route_extract.log; rm -f $@; exit 1; }

$(eval $(call late_stage,5_eco,$(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/route_eco.tcl,flow/route_eco.tcl))

# The tree builder can leave a leaf buffer far from its flops (run r22): such
# leaves move to their flops and are routed again, on the routed database,
# and the stage writes the parasitics of its wires.
$(eval $(call late_stage,5_clock_eco,$(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/clock_eco.tcl flow/clock_slew.tcl flow/port_skew.tcl flow/router_report.tcl,flow/clock_eco.tcl))
$(BUILD)/5_clock_eco.odb: $(TYPICAL_CELL_LIBS)

$(BUILD)/5_clock_eco.spef: $(BUILD)/5_clock_eco.odb
	@test -f $@

# The timing ECO's detailed routing stopped with DRT-1231 (run r10), so
# timing is mended on the final wires by threshold-voltage swaps, which need
# no routing.
$(eval $(call late_stage,5_vt_eco,$(BUILD)/5_clock_eco.odb $(BUILD)/5_clock_eco.spef flow/vt_eco.tcl,flow/vt_eco.tcl))
$(eval $(call late_stage,6_final,$(BUILD)/5_vt_eco.odb flow/finish.tcl,flow/finish.tcl))

$(BUILD)/6_final.v $(BUILD)/6_final.def $(BUILD)/6_final.spef: $(BUILD)/6_final.odb
	@test -f $@

# Stream
# KLayout finds the LEFs relative to the DEF's folder, so its technology file
# is written beside the DEF. The fake SRAMs have no layout and stay empty. The
# GDS is written without timestamps, so equal builds give equal checksums.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(BUILD) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/klayout.lyt flow/stream.py
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(BUILD)/6_stream.gds -rd tech_file=$(BUILD)/klayout.lyt \
	  -rd layer_map="" -rd def2stream=$(FLOW_HOME)/util/def2stream.py -r flow/stream.py > $(BUILD)/logs/6_stream.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/6_stream.log; rm -f $(BUILD)/6_stream.gds; exit 1; }
	@if grep -E "^Warning: (Macro not found in LEF|Cannot determine routing layers for via)" $(BUILD)/logs/6_stream.log | head -5 | grep .; then \
	  rm -f $(BUILD)/6_stream.gds; echo "the stream lost cells or vias: is $(BUILD)/klayout.lyt from another folder?"; exit 1; fi
	@mv -f $(BUILD)/6_stream.gds $@
	@grep -h "ERROR\|WARNING" $(BUILD)/logs/6_stream.log || true

# Timing views, one corner a session, with the LEF abstract
$(BUILD)/sga_SS.lib: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl $(CELL_LIBS)
	@mkdir -p $(BUILD)/logs
	VIEW_CORNER=SS $(RUN_OPENROAD) flow/views.tcl > $(BUILD)/logs/6_views_SS.log 2>&1 || { tail -20 $(BUILD)/logs/6_views_SS.log; rm -f $@; exit 1; }
	@grep -h "^RESULT" $(BUILD)/logs/6_views_SS.log

$(BUILD)/sga.lef: $(BUILD)/sga_SS.lib
	@test -f $@

$(BUILD)/sga_FF.lib: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl $(FAST_CELL_LIBS)
	@mkdir -p $(BUILD)/logs
	VIEW_CORNER=FF $(RUN_OPENROAD) flow/views.tcl > $(BUILD)/logs/6_views_FF.log 2>&1 || { tail -20 $(BUILD)/logs/6_views_FF.log; rm -f $@; exit 1; }
	@grep -h "^RESULT" $(BUILD)/logs/6_views_FF.log

# Stand-alone constraints for the chip, one mode and corner a session
VIEW_MODES := func shift
VIEW_CORNERS := SS FF
HANDOFF_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/sga_$(mode)_$(corner).sdc))

define handoff_sdc
$(BUILD)/sga_$(1)_$(2).sdc: $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/handoff_sdc.tcl $(SDC_FILES) $(3)
	@mkdir -p $(BUILD)/logs
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(RUN_OPENROAD) flow/handoff_sdc.tcl > $(BUILD)/logs/6_sdc_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/logs/6_sdc_$(1)_$(2).log; rm -f $$@; exit 1; }
	@if grep -E "$$(UNMATCHED)" $(BUILD)/logs/6_sdc_$(1)_$(2).log; then rm -f $$@; echo "a constraint matches nothing"; exit 1; fi
	@grep -h "^RESULT" $(BUILD)/logs/6_sdc_$(1)_$(2).log
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_sdc,$(mode),SS,$$(CELL_LIBS))))
$(foreach mode,$(VIEW_MODES),$(eval $(call handoff_sdc,$(mode),FF,$$(FAST_CELL_LIBS))))

VIEW_FILES := $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/sga.lef \
  $(BUILD)/sga_SS.lib $(BUILD)/sga_FF.lib $(HANDOFF_SDC)
