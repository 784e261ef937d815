# views of the finished chip for chip assembly, written from the final database: make handoff gives the compact
# part's, make handoff-1.0 those of release 1.0 and make handoff-1.1 those of the withdrawn release 1.1

.PHONY: handoff handoff-1.1 handoff-1.0

HANDOFF := $(BUILD)/handoff
HANDOFF_PNR := $(COMPACT_PNR)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func bist shift
HANDOFF_LAYOUT := $(HANDOFF_PNR)/final.def

HANDOFF_GDS := $(HANDOFF)/helston_chip.gds
HANDOFF_LEF := $(HANDOFF)/helston_chip.lef
HANDOFF_NETLISTS := $(HANDOFF)/helston_chip.v $(HANDOFF)/helston_chip.pg.v
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/helston_chip_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/helston_chip_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/helston_chip_$(mode).sdc)

handoff: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC)
handoff-1.1:
	$(MAKE) --no-print-directory handoff HANDOFF_PNR=$(ECO1_PNR) HANDOFF=$(BUILD)/handoff-1.1
handoff-1.0:
	$(MAKE) --no-print-directory handoff HANDOFF_PNR=$(PNR) HANDOFF=$(BUILD)/handoff-1.0

# $(call handoff_session,command,log): a failed session shows the end of its log
define handoff_session
	$(1) || { tail -20 $(2); echo "handoff: session failed, see $(2)"; exit 1; }
endef

# $(call handoff_filled,files): each output exists and holds something
define handoff_filled
	for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
endef

# the scripts of each view, followed by their content
$(HANDOFF_WORK)/lef.stamp: FORCE
	@scripts/stamp.sh $@ flow/handoff_lef.tcl flow/handoff_lef_check.tcl $(FLOW_COMMON)
$(HANDOFF_WORK)/netlist.stamp: FORCE
	@scripts/stamp.sh $@ flow/handoff_netlist.tcl $(FLOW_COMMON)
$(HANDOFF_WORK)/sdc.stamp: FORCE
	@scripts/stamp.sh $@ scripts/handoff_sdc.py signoff/helston.common.toml $(CONSTRAINTS)
$(HANDOFF_WORK)/timing.stamp: FORCE
	@scripts/stamp.sh $@ flow/handoff_timing.tcl $(FLOW_COMMON)

# GDS: the merged layout that sign-off judges
$(HANDOFF_GDS): $(HANDOFF_PNR)/final.gds
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_filled,$@)

# LEF abstract, read back by the router in a fresh session
$(HANDOFF_LEF): $(HANDOFF_LAYOUT) $(HANDOFF_WORK)/lef.stamp
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(call handoff_session,PNR=$(HANDOFF_PNR) LEF=$@ LEF_RECORD=$(HANDOFF_WORK)/lef_pins.txt \
	  $(call place_route,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log),$(HANDOFF_WORK)/lef.log)
	$(call handoff_filled,$@ $(HANDOFF_WORK)/lef_pins.txt)
	$(call handoff_session,TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef LEF=$@ LEF_RECORD=$(HANDOFF_WORK)/lef_pins.txt \
	  $(LAYOUT_CHECK) flow/handoff_lef_check.tcl > $(HANDOFF_WORK)/lef_check.log 2>&1,$(HANDOFF_WORK)/lef_check.log)
	grep '^abstract:' $(HANDOFF_WORK)/lef_check.log

# netlists without and with supply pins
$(HANDOFF_NETLISTS) &: $(HANDOFF_LAYOUT) $(HANDOFF_WORK)/netlist.stamp
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call handoff_session,PNR=$(HANDOFF_PNR) NETLIST=$(HANDOFF)/helston_chip.v SUPPLY_NETLIST=$(HANDOFF)/helston_chip.pg.v \
	  $(call place_route,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist.log),$(HANDOFF_WORK)/netlist.log)
	$(call handoff_filled,$(HANDOFF_NETLISTS))

# SPEF: sign-off's extraction of the finished layout for each corner
$(HANDOFF)/spef/helston_chip_slow_1p08V_125C.spef: $(HANDOFF_PNR)/final_slow.spef
$(HANDOFF)/spef/helston_chip_typ_1p20V_25C.spef: $(HANDOFF_PNR)/final_typical.spef
$(HANDOFF)/spef/helston_chip_fast_1p32V_m40C.spef: $(HANDOFF_PNR)/final_fast.spef
$(HANDOFF_SPEF):
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_filled,$@)

# SDC of each mode as sign-off reads it, and the functional one for the timing models without the drivers
# that name one corner's library
$(HANDOFF)/sdc/helston_chip_%.sdc: $(HANDOFF_WORK)/sdc.stamp
	mkdir -p $(@D)
	python3 scripts/handoff_sdc.py signoff/helston.common.toml $* $@
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_WORK)/sdc.stamp
	mkdir -p $(@D)
	python3 scripts/handoff_sdc.py signoff/helston.common.toml func $@ --no-library-drivers

# Liberty: each corner's timing model in a session of its own, with that corner's parasitics
$(HANDOFF)/lib/helston_chip_%.lib: $(HANDOFF)/spef/helston_chip_%.spef $(HANDOFF_WORK)/model.sdc $(HANDOFF_LAYOUT) \
  $(HANDOFF_WORK)/timing.stamp
	mkdir -p $(@D)
	$(call handoff_session,PNR=$(HANDOFF_PNR) CORNER=$* MODEL_SDC=$(HANDOFF_WORK)/model.sdc \
	  SPEF=$< LIBERTY=$@ $(call place_route,flow/handoff_timing.tcl,$(HANDOFF_WORK)/timing_$*.log),$(HANDOFF_WORK)/timing_$*.log)
	$(call handoff_filled,$@)
