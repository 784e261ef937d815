# the compact part: release 2.5's sources and their synthesis, laid out anew on the smaller die

.PHONY: compact compact-place compact-congestion compact-early compact-picture

COMPACT := $(BUILD)/compact
COMPACT_PNR := $(COMPACT)/pnr
COMPACT_SETTINGS := flow/compact/floorplan.tcl flow/compact/spares.tcl flow/compact/repair.tcl flow/compact/tree.tcl flow/compact/scan.tcl
COMPACT_NETLIST := $(COMPACT_SYNTH)/helston_chip.v

# the flow's constraints, and the held outputs' exception that release 1.2's gates need once they are placed by the flow
COMPACT_FLOW_SDC := constraints/flow.sdc constraints/flow_held_outputs.sdc
$(eval $(call layout_stages,$(COMPACT_PNR),$(COMPACT_NETLIST),$(COMPACT_SETTINGS),6_spares,$(COMPACT_FLOW_SDC)))

compact: $(COMPACT_PNR)/final.gds
compact-place: $(COMPACT_PNR)/6_spares.odb
compact-congestion: $(COMPACT_PNR)/6_congestion.rpt

# spare cells over the placed layout, so that the next logic ECO can be metal-only
.PHONY: compact-spares
$(COMPACT_PNR)/spares.stamp: FORCE
	@scripts/stamp.sh $@ flow/spares.tcl $(FLOW_COMMON) $(COMPACT_SETTINGS)
$(COMPACT_PNR)/6_spares.odb: $(COMPACT_PNR)/6_place.odb $(COMPACT_PNR)/spares.stamp
	$(call layout_env,$(COMPACT_PNR),$(COMPACT_NETLIST),$(COMPACT_SETTINGS),$(COMPACT_FLOW_SDC)) \
	  $(call place_route,flow/spares.tcl,$(COMPACT_PNR)/6_spares.log) || { tail -5 $(COMPACT_PNR)/6_spares.log; exit 1; }
	grep -E '^spares: [0-9]' $(COMPACT_PNR)/6_spares.log
$(COMPACT_PNR)/6_spares.def $(COMPACT_PNR)/6_spares.v: $(COMPACT_PNR)/6_spares.odb ;

# The spares of a compact layout, and their distance to the pins that release 1.2's ECO held. The build no longer
# makes release 1.2's layout, so its held pins are read from the list that scripts/eco_held_pins.py wrote of it.
SPARES_DEF ?= $(COMPACT_PNR)/final.def
SPARES_HELD_PINS ?= tests/cases/release_1.2_held_pins.txt
compact-spares: $(SPARES_DEF)
	@mkdir -p $(COMPACT)/checks
	DEF=$(SPARES_DEF) HELD_PINS=$(SPARES_HELD_PINS) LAYOUT_SETTINGS="$(COMPACT_SETTINGS)" \
	  $(LAYOUT_CHECK) scripts/spare_report.tcl > $(COMPACT)/checks/spares.log 2>&1; \
	  status=$$?; grep -E '^(spares|check spares)' $(COMPACT)/checks/spares.log; exit $$status

# the floorplan check of the compact outline, after the scan swap and on the routed layout
.PHONY: compact-check-floorplan compact-checks
COMPACT_CHECKS := $(COMPACT)/checks
COMPACT_PLACED_DEF ?= $(COMPACT_PNR)/final.def
COMPACT_PLACED_STAGE ?= routed
compact-check-floorplan: $(COMPACT_PLACED_DEF)
	@mkdir -p $(COMPACT_CHECKS)
	@status=0; \
	for stage in scan:$(COMPACT_PNR)/2_scan.def $(COMPACT_PLACED_STAGE):$(COMPACT_PLACED_DEF); do \
	  DEF=$${stage#*:} STAGE=$${stage%%:*} LAYOUT_SETTINGS="$(COMPACT_SETTINGS)" \
	    $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(COMPACT_CHECKS)/floorplan_$${stage%%:*}.log 2>&1 || status=1; \
	  grep -E '^(utilization|check |floorplan check)' $(COMPACT_CHECKS)/floorplan_$${stage%%:*}.log || status=1; \
	done; \
	exit $$status

# the project's checks on the compact netlist and layout, each in a folder of its own; spare flops stay off the chains
COMPACT_SPARE_PATTERN := $(shell sed -n 's/^set spare_prefix //p' flow/compact/spares.tcl)*
COMPACT_CHECK_VARIABLES := LAYOUT_SETTINGS="$(COMPACT_SETTINGS)" SCAN_HOLD_CHECKS=1 SCAN_DESELECT_CHECKS=1 SCAN_LEAVE_OUT='$(COMPACT_SPARE_PATTERN)' \
  GATE_NETLIST=$(COMPACT_PNR)/final.v GATE_STITCH_LOG=$(COMPACT_PNR)/5_stitch.log GATE_OUT=$(COMPACT)/gate \
  TARGETS_DEF=$(COMPACT_PNR)/final.def TARGETS_OUT=$(COMPACT)/targets POWER_SOURCES_CONFIG=signoff/helston_compact.common.toml \
  RESET_OUT=$(COMPACT)/reset_check RESET_RTL="$(COMPACT_RTL)" WIDE_SPACE_GDS=$(COMPACT_PNR)/final.gds
compact-checks: $(COMPACT_PNR)/final.gds $(COMPACT_PNR)/final_slow.spef $(COMPACT_PNR)/final_fast.spef $(COMPACT)/design.json
	status=0; \
	for check in compact-check-floorplan compact-spares compact-scan-case compact-decoder-case compact-unit compact-prove; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory fill-timing FILL_TIMING_LAYOUT=$(COMPACT_PNR) FILL_TIMING_OUT=$(COMPACT)/fill_timing \
	  FILL_TIMING_CONFIG=signoff/helston_compact.toml || status=1; \
	for check in check-wide-space power-sources scan-sim bist-sim reset-check check-clocks check-hold-buffers; do \
	  $(MAKE) --no-print-directory $$check $(COMPACT_CHECK_VARIABLES) || status=1; \
	done; \
	exit $$status

# constraints and taps of the placed compact layout, spares included
compact-early: $(COMPACT_PNR)/6_spares.def
	signoff run signoff/helston_compact.toml --early $< --out $(BUILD)/signoff/compact_early

# the compact layout's picture in runs/, half the width of release 1.0's
compact-picture: runs/compact_layout.png
runs/compact_layout.png: $(COMPACT_PNR)/final.def
	WIDTH=450 scripts/picture.sh $< $@
