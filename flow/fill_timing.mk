# setup and hold of a finished layout with the metal fill's capacitance, beside the same timing without it

.PHONY: fill-timing

FILL_TIMING_LAYOUT ?= $(PNR)
FILL_TIMING_OUT ?= $(BUILD)/fill_timing
FILL_TIMING_CONFIG ?= signoff/helston.toml
FILL_TIMING_MODES := func bist shift
FILL_TIMING_CORNERS := slow fast
FILL_TIMING_REPORTS := $(foreach kind,nofill fill,$(foreach mode,$(FILL_TIMING_MODES),\
  $(foreach corner,$(FILL_TIMING_CORNERS),$(FILL_TIMING_OUT)/$(kind)_$(mode)_$(corner).rpt)))

fill-timing: $(FILL_TIMING_REPORTS)
	python3 scripts/fill_timing.py table --reports $(FILL_TIMING_OUT) --output $(FILL_TIMING_OUT)/table.txt

# the layout's files are followed by their digest and are no prerequisites, so that no rule of the build
# remakes them in a layout folder that is only read
$(FILL_TIMING_OUT)/layout.stamp: FORCE
	@scripts/stamp.sh $@ $(foreach file,final.def final.gds final_slow.spef final_fast.spef,$(FILL_TIMING_LAYOUT)/$(file))

# the scripts of each step, followed by their content
$(FILL_TIMING_OUT)/fill_def.stamp: FORCE
	@scripts/stamp.sh $@ scripts/fill_timing.py
$(FILL_TIMING_OUT)/extract.stamp: FORCE
	@scripts/stamp.sh $@ flow/extract.tcl $(FLOW_COMMON)
$(FILL_TIMING_OUT)/scale.stamp: FORCE
	@scripts/stamp.sh $@ scripts/scale_spef.py
$(FILL_TIMING_OUT)/sessions.stamp: FORCE
	@scripts/stamp.sh $@ flow/fill_timing.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(wildcard signoff/*.toml)

# the GDS fill as a grounded special net of a copy of the DEF
$(FILL_TIMING_OUT)/filled.def: $(FILL_TIMING_OUT)/layout.stamp $(FILL_TIMING_OUT)/fill_def.stamp
	python3 scripts/fill_timing.py def --gds $(FILL_TIMING_LAYOUT)/final.gds --def $(FILL_TIMING_LAYOUT)/final.def \
	  --map $(PLATFORM)/sg13g2.map --output $@ > $(@:.def=.log) 2>&1 || { cat $(@:.def=.log); exit 1; }
	cat $(@:.def=.log)

# sign-off's extraction of both DEFs runs alone, one after the other and before the timing sessions, so that
# its threads never run beside other jobs
# $(call fill_timing_extract,def)
define fill_timing_extract
	DEF=$(1) RCX_RULES=$(RCX_RULES) SPEF=$@ $(EXTRACT) flow/extract.tcl > $(@:.spef=.log) 2>&1 || \
	  { tail -20 $(@:.spef=.log); exit 1; }
	test -s $@
endef
$(FILL_TIMING_OUT)/unfilled_nominal.spef: $(FILL_TIMING_OUT)/layout.stamp $(FILL_TIMING_OUT)/extract.stamp | \
  $(FILL_TIMING_OUT)/filled.def
	$(call fill_timing_extract,$(FILL_TIMING_LAYOUT)/final.def)
$(FILL_TIMING_OUT)/filled_nominal.spef: $(FILL_TIMING_OUT)/filled.def $(FILL_TIMING_OUT)/extract.stamp | \
  $(FILL_TIMING_OUT)/unfilled_nominal.spef
	$(call fill_timing_extract,$<)
$(FILL_TIMING_OUT)/filled_%.spef: $(FILL_TIMING_OUT)/filled_nominal.spef $(FILL_TIMING_OUT)/scale.stamp
	python3 scripts/scale_spef.py $< $(CAPACITANCE_$*) $@

# the layout's corner files must be the extraction of its DEF, or the change in slack is not the fill's alone
$(FILL_TIMING_OUT)/layout_spef.ok: $(FILL_TIMING_OUT)/unfilled_nominal.spef $(FILL_TIMING_OUT)/scale.stamp
	$(foreach corner,$(FILL_TIMING_CORNERS),\
	  python3 scripts/scale_spef.py $< $(CAPACITANCE_$(corner)) $(@D)/unfilled_$(corner).spef && \
	  cmp -s <(grep -v '^\*DATE' $(@D)/unfilled_$(corner).spef) \
	    <(grep -v '^\*DATE' $(FILL_TIMING_LAYOUT)/final_$(corner).spef) || \
	  { echo "fill_timing: $(FILL_TIMING_LAYOUT)/final_$(corner).spef is not the extraction of final.def"; exit 1; }; \
	  rm $(@D)/unfilled_$(corner).spef;)
	touch $@

# one session per mode and corner, each on one thread
# $(call fill_timing_session,corner,parasitics)
define fill_timing_session
	sdc=$$(python3 scripts/fill_timing.py sdc --config $(FILL_TIMING_CONFIG) --mode $*) || exit 1; \
	DEF=$(FILL_TIMING_LAYOUT)/final.def MODE=$* ROLE=$(1) MODE_SDC="$$sdc" SPEF=$(2) REPORT=$@ \
	  $(call place_route,flow/fill_timing.tcl,$(@:.rpt=.log)) || { tail -20 $(@:.rpt=.log); exit 1; }
	test -s $@
endef
FILL_TIMING_SESSION_INPUTS := $(FILL_TIMING_OUT)/layout.stamp $(FILL_TIMING_OUT)/sessions.stamp
$(FILL_TIMING_OUT)/%.rpt: PNR_THREADS := 1
$(FILL_TIMING_OUT)/nofill_%_slow.rpt: $(FILL_TIMING_OUT)/layout_spef.ok $(FILL_TIMING_SESSION_INPUTS) | \
  $(FILL_TIMING_OUT)/filled_nominal.spef
	$(call fill_timing_session,slow,$(FILL_TIMING_LAYOUT)/final_slow.spef)
$(FILL_TIMING_OUT)/nofill_%_fast.rpt: $(FILL_TIMING_OUT)/layout_spef.ok $(FILL_TIMING_SESSION_INPUTS) | \
  $(FILL_TIMING_OUT)/filled_nominal.spef
	$(call fill_timing_session,fast,$(FILL_TIMING_LAYOUT)/final_fast.spef)
$(FILL_TIMING_OUT)/fill_%_slow.rpt: $(FILL_TIMING_OUT)/filled_slow.spef $(FILL_TIMING_SESSION_INPUTS)
	$(call fill_timing_session,slow,$<)
$(FILL_TIMING_OUT)/fill_%_fast.rpt: $(FILL_TIMING_OUT)/filled_fast.spef $(FILL_TIMING_SESSION_INPUTS)
	$(call fill_timing_session,fast,$<)
