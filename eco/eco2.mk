# release 1.2: the ECO of the release 1.1 layout, its synthesis reference, its timing and its checks

.PHONY: eco2 eco2-bench eco2-timing eco2-check-floorplan eco2-checks eco2-picture

ECO2_PNR := $(ECO2)/pnr
ECO2_SYNTH := $(ECO2)/synth
ECO2_RTL := $(patsubst rtl/%,$(ECO2)/src/rtl/%,$(RTL))
ECO2_CHECKS := $(ECO2)/checks
eco2: $(ECO2_PNR)/final.gds $(ECO2_SYNTH)/helston_chip.v $(ECO2)/design.json

# the sign-off command's checks of the patched sources: design, testbench, coverage and mutants
ECO2_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
eco2-bench: $(ECO2)/design.json
	signoff run signoff/helston_eco2.toml --only $(ECO2_BENCH_CHECKS) --out $(BUILD)/signoff/eco2_bench

# the synthesis of the patched sources, which the ECO's netlist is proved equal to
$(ECO2_SYNTH)/inputs.stamp: FORCE
	@scripts/stamp.sh $@ eco/release-1.1.patch eco/release-1.2.patch $(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
$(ECO2_SYNTH)/helston_chip.v: $(ECO2_SYNTH)/inputs.stamp $(ECO2)/design.json
	$(call synthesize,$(ECO2_SYNTH),$(ECO2_RTL))

# the hold gates added in filler space on the database that release 1.1 was signed off on, clear of its wiring
$(ECO2)/clear_sites.stamp: $(ECO1_PNR)/final.def FORCE
	@scripts/stamp.sh $@ $< scripts/eco_clear_sites.py
$(ECO2)/clear_sites.txt: $(ECO2)/clear_sites.stamp
	mkdir -p $(ECO2)
	python3 scripts/eco_clear_sites.py $(ECO1_PNR)/final.def $@

# placed in one session; the changed nets routed in a second with every other net held, and spliced into the
# placed DEF; the database, DEF and netlist written from that in a third
$(ECO2_PNR)/eco2.stamp: FORCE
	@scripts/stamp.sh $@ flow/eco2.tcl flow/eco2_route.tcl flow/eco2_finish.tcl scripts/eco_splice_def.py \
	  scripts/eco_route_violations.py $(FLOW_COMMON)
$(ECO2_PNR)/9_final.odb: $(ECO1_PNR)/9_final.odb $(ECO2)/clear_sites.txt $(ECO2_PNR)/eco2.stamp
	mkdir -p $(ECO2_PNR)
	OUT=$(ECO2_PNR) START=$(ECO1_PNR) CLEAR_SITES=$(ECO2)/clear_sites.txt \
	  $(call place_route,flow/eco2.tcl,$(ECO2_PNR)/eco2.log) || \
	  { grep '^eco2:' $(ECO2_PNR)/eco2.log; exit 1; }
	OUT=$(ECO2_PNR) $(call place_route,flow/eco2_route.tcl,$(ECO2_PNR)/eco2_route.log) || \
	  { grep '^eco2 route:' $(ECO2_PNR)/eco2_route.log; exit 1; }
	python3 scripts/eco_route_violations.py $(ECO2_PNR)/eco2_drc.rpt $(ECO2_PNR)/eco2_nets.txt
	python3 scripts/eco_splice_def.py $(ECO2_PNR)/eco2_placed.def $(ECO2_PNR)/eco2_routed.def $(ECO2_PNR)/eco2_nets.txt \
	  $(ECO2_PNR)/eco2_spliced.def
	OUT=$(ECO2_PNR) $(call place_route,flow/eco2_finish.tcl,$(ECO2_PNR)/eco2_finish.log) || \
	  { grep '^eco2 finish:' $(ECO2_PNR)/eco2_finish.log; exit 1; }
	grep -h -e '^eco2: [0-9]' -e '^eco2 route: ' -e '^eco2 finish: ' $(ECO2_PNR)/eco2.log $(ECO2_PNR)/eco2_route.log \
	  $(ECO2_PNR)/eco2_finish.log
$(ECO2_PNR)/final.def $(ECO2_PNR)/final.v: $(ECO2_PNR)/9_final.odb ;
$(ECO2_PNR)/final.gds: $(ECO2_PNR)/gds.stamp
	$(call layout_gds,$(ECO2_PNR))
$(eval $(call extraction_stamps,$(ECO2_PNR)/final))

# every mode at both corners with sign-off's extraction, overall and through each held pin or group, on release
# 1.1 and on the ECO, where each of those paths runs through an added gate; the ECO's log names the pins
ECO2_POINTS = $(shell sed -n 's/^eco2: point //p' $(ECO2_PNR)/eco2.log 2>/dev/null)
ECO2_SLACKS := $(foreach layout,$(ECO1_PNR) $(ECO2_PNR),$(foreach mode,func bist shift,$(foreach role,slow fast, \
  $(layout)/eco2_slack_$(mode)_$(role).txt)))
$(ECO2)/slack.stamp: $(ECO2_PNR)/9_final.odb FORCE
	@scripts/stamp.sh $@ $(ECO2_PNR)/eco2.log scripts/eco_paths.tcl scripts/finished_layout.tcl $(FLOW_COMMON) \
	  $(CONSTRAINTS)
define eco2_slack_rule
$(1)/eco2_slack_%_$(2).txt: $(1)/final_$(2).spef $(ECO2)/slack.stamp
	@test -n "$$(ECO2_POINTS)" || { echo "eco2 timing: FAIL, $(ECO2_PNR)/eco2.log names no points"; exit 1; }
	OUT=$(1) MODE=$$* ROLE=$(2) MODE_SDC="$$(call MODE_SDC,$$*)" SPEF=$$< POINTS="$$(ECO2_POINTS)" \
	  $$(call place_route,scripts/eco_paths.tcl,$$(@:.txt=.log)) || { tail -5 $$(@:.txt=.log); exit 1; }
	grep '^slack ' $$(@:.txt=.log) > $$@
endef
$(foreach layout,$(ECO1_PNR) $(ECO2_PNR),$(foreach role,slow fast,$(eval $(call eco2_slack_rule,$(layout),$(role)))))
eco2-timing: $(ECO2_SLACKS) scripts/eco_slack_table.py
	@mkdir -p $(ECO2_CHECKS)
	python3 scripts/eco_slack_table.py --name eco2_slack --keep-margin --before $(ECO1_PNR) --after $(ECO2_PNR) \
	  --points "$(ECO2_POINTS)" | tee $(ECO2_CHECKS)/slack_change.txt; exit $${PIPESTATUS[0]}

# the floorplan check's placed stage on the routed ECO
eco2-check-floorplan: $(ECO2_PNR)/final.def
	@mkdir -p $(ECO2_CHECKS)
	DEF=$(ECO2_PNR)/final.def STAGE=placed $(LAYOUT_CHECK) scripts/check_floorplan.tcl > $(ECO2_CHECKS)/floorplan.log 2>&1; \
	  status=$$?; grep -E '^(check |floorplan check)' $(ECO2_CHECKS)/floorplan.log; exit $$status

# the project's checks on the ECO's netlist, layout and patched sources, each in a folder of its own
ECO2_CHECK_VARIABLES := SCAN_HOLD_CHECKS=1 GATE_NETLIST=$(ECO2_PNR)/final.v GATE_OUT=$(ECO2)/gate TARGETS_DEF=$(ECO2_PNR)/final.def \
  TARGETS_OUT=$(ECO2)/targets RESET_OUT=$(ECO2)/reset_check RESET_RTL="$(ECO2_RTL)"
eco2-checks: $(ECO2_PNR)/final.gds $(ECO2)/design.json
	status=0; \
	for check in eco2-hold-case eco2-scan-case eco2-check-floorplan eco2-timing; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory fill-timing FILL_TIMING_LAYOUT=$(ECO2_PNR) FILL_TIMING_OUT=$(ECO2)/fill_timing \
	  FILL_TIMING_CONFIG=signoff/helston_eco2.toml || status=1; \
	for check in power-sources scan-sim bist-sim reset-check check-clocks check-hold-buffers; do \
	  $(MAKE) --no-print-directory $$check $(ECO2_CHECK_VARIABLES) || status=1; \
	done; \
	exit $$status

# the picture of the added cells on the plan of the die
ECO2_PICTURE_LEFS := $(PLATFORM)/lef/sg13g2_io.lef $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
eco2-picture: $(ECO2_PNR)/final.def scripts/eco_map.py
	python3 scripts/eco_map.py $< eco2_hold runs/eco2_cells.png --lefs "$(ECO2_PICTURE_LEFS)"
