# layout targets beyond the sign-off command

.PHONY: check-clocks check-hold-buffers ir-maps power-sources check-wide-space wide-space-test

TARGETS_DEF ?= $(PNR)/final.def
# sign-off's extraction of that layout, made beside it
TARGETS_LAYOUT = $(patsubst %/,%,$(dir $(TARGETS_DEF)))
TARGETS_OUT := $(BUILD)/targets
# the clock check runs in OpenROAD, whose timer it needs (see tools/README.rst)
TARGETS_RUN := openroad -no_init -exit -threads 2
# the sign-off run whose voltage tables the IR maps are drawn from
IR_RUN ?= $(BUILD)/signoff/helston
# the drop drawn red, in mV; empty for each map's own worst
IR_RED_MV ?=
CORE_SUPPLY_V := 1.2
DIE_UM ?= 2790

# A session that ends without a verdict has crashed, so it fails under its own name. The fourth argument
# names another session command.
define targets_session
	$(2) $(or $(4),$(TARGETS_RUN)) $(3) > $(TARGETS_OUT)/$(1).log 2>&1 || status=1; \
	grep -E '^(check |parasitics: )' $(TARGETS_OUT)/$(1).log || \
	  { echo "check $(1): FAIL (no verdict, see $(TARGETS_OUT)/$(1).log)"; status=1; }
endef

# each mode and corner is timed in a session of its own
check-clocks: $(TARGETS_LAYOUT)/final_slow.spef $(TARGETS_LAYOUT)/final_fast.spef
	@mkdir -p $(TARGETS_OUT)
	@status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    $(call targets_session,clocks_$${mode}_$${corner},MODE=$$mode CORNER=$$corner DEF=$(TARGETS_DEF) \
	      SPEF=$(TARGETS_LAYOUT)/final_$${corner}.spef,scripts/check_clocks.tcl); \
	  done; \
	done; \
	exit $$status

check-hold-buffers:
	@mkdir -p $(TARGETS_OUT)
	@status=0; \
	$(call targets_session,hold_buffers,DEF=$(TARGETS_DEF),scripts/check_hold_buffers.tcl,$(LAYOUT_CHECK)); \
	exit $$status

# The maps of one sign-off run go to the targets folder, named after the run's folder, so that the functional
# and the shift workload's runs (-D workload=shift) keep their own: make ir-maps IR_RUN=build/signoff/shift
ir-maps:
	@mkdir -p $(TARGETS_OUT)
	@status=0; \
	for net in VDD VSS; do \
	  python3 scripts/ir_map.py $(IR_RUN)/ir/$$net.voltage.csv $$net $(CORE_SUPPLY_V) $(DIE_UM) \
	    $(TARGETS_OUT)/ir_$(notdir $(IR_RUN))_$$net.png $(IR_RED_MV) || status=1; \
	done; \
	exit $$status

# the IR feed points of the layout, one on each core supply pad's strap, which the sign-off configuration
# must list as they are
POWER_SOURCES_CONFIG ?= signoff/helston.power.toml
power-sources:
	@mkdir -p $(TARGETS_OUT)
	DEF=$(TARGETS_DEF) $(LAYOUT_CHECK) scripts/power_sources.tcl > $(TARGETS_OUT)/power_sources.log 2>&1 || \
	  { tail -5 $(TARGETS_OUT)/power_sources.log; exit 1; }
	@grep '^sources\.' $(TARGETS_OUT)/power_sources.log > $(TARGETS_OUT)/power_sources.toml
	@test $$(wc -l < $(TARGETS_OUT)/power_sources.toml) -eq 2 || { echo "check power_sources: FAIL (no feed points)"; exit 1; }
	@if grep -qxFf $(TARGETS_OUT)/power_sources.toml $(POWER_SOURCES_CONFIG) && \
	  [ $$(grep -cxFf $(TARGETS_OUT)/power_sources.toml $(POWER_SOURCES_CONFIG)) -eq 2 ]; then \
	  echo "check power_sources: pass ($(POWER_SOURCES_CONFIG) lists the layout's feed points)"; \
	else \
	  echo "check power_sources: FAIL (the layout's feed points differ from $(POWER_SOURCES_CONFIG):)"; \
	  cat $(TARGETS_OUT)/power_sources.toml; exit 1; \
	fi


# the kit's recommended space beside a wide TopMetal2 line (TM2.bR), which the sign-off's DRC leaves out, on the
# finished GDS; the test draws each case of tests/cases/wide_space.txt and runs the check on it
WIDE_SPACE_GDS ?= $(PNR)/final.gds
check-wide-space: $(WIDE_SPACE_GDS)
	python3 scripts/check_wide_space.py $(WIDE_SPACE_GDS)
wide-space-test:
	python3 tests/flow/wide_space_test.py $(BUILD)/tests/wide_space

# A sign-off run's power by cell group and wire, and its pads by pin. POWER_BEFORE and POWER_BEFORE_DEF set
# another run beside it, as in
#   make power-groups POWER_BEFORE=build/signoff/helston POWER_BEFORE_DEF=build/pnr/final.def
.PHONY: power-groups
POWER_RUN ?= $(BUILD)/signoff/helston_compact
POWER_DEF ?= $(COMPACT_PNR)/final.def
POWER_NAME ?= $(notdir $(POWER_RUN))
POWER_BEFORE ?=
POWER_BEFORE_DEF ?=
POWER_BEFORE_NAME ?= $(notdir $(POWER_BEFORE))
# pads whose power changes by this many uW or more are listed with their core side
POWER_PAD_UW ?= 0.01
POWER_GROUPS_OUT = $(TARGETS_OUT)/power_groups_$(notdir $(POWER_RUN)).txt
power-groups:
	@mkdir -p $(TARGETS_OUT)
	@python3 scripts/power_groups.py $(POWER_RUN) $(POWER_DEF) --name "$(POWER_NAME)" --pad-threshold $(POWER_PAD_UW) \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE) --before-def $(POWER_BEFORE_DEF) \
	  --before-name "$(POWER_BEFORE_NAME)") > $(POWER_GROUPS_OUT); \
	  status=$$?; cat $(POWER_GROUPS_OUT); exit $$status
