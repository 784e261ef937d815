# release 1.1: the ECO of the release 1.0 layout, its synthesis reference, its timing and its checks

.PHONY: eco1 eco1-bench eco1-timing eco1-check-floorplan eco1-checks

ECO1_PNR := $(ECO1)/pnr
ECO1_SYNTH := $(ECO1)/synth
ECO1_RTL := $(patsubst rtl/%,$(ECO1)/src/rtl/%,$(RTL))
ECO1_CHECKS := $(ECO1)/checks
ECO1_POINTS := _51030_/A _51030_/X rebuffer10481/Y rebuffer2519/Y

eco1: $(ECO1_PNR)/final.gds $(ECO1_SYNTH)/helston_chip.v $(ECO1)/design.json

# the sign-off command's checks of the patched sources: design, testbench, coverage and mutants
ECO1_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
eco1-bench: $(ECO1)/design.json
	signoff run signoff/helston_eco1.toml --only $(ECO1_BENCH_CHECKS) --out $(BUILD)/signoff/eco1_bench

# the synthesis of the patched sources, which the ECO's netlist is proved equal to
$(ECO1_SYNTH)/inputs.stamp: FORCE
	@scripts/stamp.sh $@ eco/release-1.1.patch $(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
$(ECO1_SYNTH)/helston_chip.v: $(ECO1_SYNTH)/inputs.stamp $(ECO1)/design.json
	$(call synthesize,$(ECO1_SYNTH),$(ECO1_RTL))

# the netlist edit on the database that release 1.0 was signed off on, its two nets routed again
$(ECO1_PNR)/eco1.stamp: FORCE
	@scripts/stamp.sh $@ flow/eco1.tcl $(FLOW_COMMON)
$(ECO1_PNR)/9_final.odb: $(PNR)/9_final.odb $(ECO1_PNR)/eco1.stamp
	mkdir -p $(ECO1_PNR)
	OUT=$(ECO1_PNR) START=$(PNR) $(call place_route,flow/eco1.tcl,$(ECO1_PNR)/eco1.log) || \
	  { grep '^eco1:' $(ECO1_PNR)/eco1.log; exit 1; }
	grep '^eco1:' $(ECO1_PNR)/eco1.log
$(ECO1_PNR)/final.def $(ECO1_PNR)/final.v: $(ECO1_PNR)/9_final.odb ;
$(eval $(call extraction_stamps,$(ECO1_PNR)/final))
$(ECO1_PNR)/final.gds: $(ECO1_PNR)/gds.stamp
	$(call layout_gds,$(ECO1_PNR))

# every mode at both corners with sign-off's extraction, overall and through the edited gate and the drivers
# of its old and new input nets, on release 1.0 and on the ECO
ECO1_SLACKS := $(foreach layout,$(PNR) $(ECO1_PNR),$(foreach mode,func bist shift,$(foreach role,slow fast, \
  $(layout)/eco1_slack_$(mode)_$(role).txt)))
define eco1_slack_rule
$(1)/eco1_slack_%_$(2).txt: $(1)/final_$(2).spef scripts/eco_paths.tcl scripts/finished_layout.tcl $(CONSTRAINTS)
	OUT=$(1) MODE=$$* ROLE=$(2) MODE_SDC="$$(call MODE_SDC,$$*)" SPEF=$$< POINTS="$(ECO1_POINTS)" \
	  $$(call place_route,scripts/eco_paths.tcl,$$(@:.txt=.log)) || { tail -5 $$(@:.txt=.log); exit 1; }
	grep '^slack ' $$(@:.txt=.log) > $$@
endef
$(foreach layout,$(PNR) $(ECO1_PNR),$(foreach role,slow fast,$(eval $(call eco1_slack_rule,$(layout),$(role)))))
eco1-timing: $(ECO1_SLACKS) scripts/eco_slack_table.py
	@mkdir -p $(ECO1_CHECKS)
	python3 scripts/eco_slack_table.py --before $(PNR) --after $(ECO1_PNR) --points "$(ECO1_POINTS)" \
	  | tee $(ECO1_CHECKS)/slack_change.txt

# the floorplan check's placed stage on the routed ECO; the scan stage holds for the ECO's shared floorplan
eco1-check-floorplan: $(ECO1_PNR)/final.def
	@mkdir -p $(ECO1_CHECKS)
	DEF=$(ECO1_PNR)/final.def STAGE=placed $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(ECO1_CHECKS)/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(check |floorplan check)' $(ECO1_CHECKS)/floorplan.log; exit $$status

# the project's checks on the ECO's netlist, layout and patched sources, each in a folder of its own; RTL itself
# is never overridden, since the release 1.0 synthesis follows it
ECO1_CHECK_VARIABLES := GATE_NETLIST=$(ECO1_PNR)/final.v GATE_OUT=$(ECO1)/gate TARGETS_DEF=$(ECO1_PNR)/final.def \
  TARGETS_OUT=$(ECO1)/targets RESET_OUT=$(ECO1)/reset_check RESET_RTL="$(ECO1_RTL)"
eco1-checks: $(ECO1_PNR)/final.gds $(ECO1)/design.json
	status=0; \
	for check in eco1-overflow-case eco1-check-floorplan eco1-timing; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory fill-timing FILL_TIMING_LAYOUT=$(ECO1_PNR) FILL_TIMING_OUT=$(ECO1)/fill_timing \
	  FILL_TIMING_CONFIG=signoff/helston_eco1.toml || status=1; \
	for check in power-sources scan-sim bist-sim reset-check check-clocks check-hold-buffers; do \
	  $(MAKE) --no-print-directory $$check $(ECO1_CHECK_VARIABLES) || status=1; \
	done; \
	exit $$status
