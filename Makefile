# Helston-DACR build: synthesis, layout stages, simulation and sign-off

SHELL := /bin/bash
BUILD := build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PDK_ROOT FLOW_HOME

include tools/tools.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_512x16_c2_bm_bist
FUNC_SDC := constraints/clocks_functional.sdc constraints/mode_func.sdc constraints/board.sdc \
  constraints/ports_functional.sdc constraints/scan_idle.sdc constraints/crossings.sdc constraints/derates.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)
export SRAM_MACROS

SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
FLOW_COMMON := flow/settings.tcl flow/procs.tcl tools/pnr_hooks.tcl

.PHONY: signoff all synth floorplan scan pdn gplace stitch place congestion cts repair route eco finish timing gds prove check-floorplan early bench ci picture clean
.DELETE_ON_ERROR:

all: place

# stamps follow the content of each stage's inputs, so a fresh checkout reuses a kept build folder
$(SYNTH)/inputs.stamp: FORCE
	@scripts/stamp.sh $@ $(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
FORCE:

# synthesis
synth: $(SYNTH)/helston_chip.v
$(SYNTH)/helston_chip.v: $(SYNTH)/inputs.stamp
	$(call synthesize,$(SYNTH),$(RTL))
	python3 scripts/cell_count.py $(SYNTH)/cells.rpt > $(SYNTH)/cell_count.txt

# layout stages, each saving its database
floorplan: $(PNR)/1_floorplan.odb
scan: $(PNR)/2_scan.odb
pdn: $(PNR)/3_pdn.odb
gplace: $(PNR)/4_gplace.odb
stitch: $(PNR)/5_stitch.odb
place: $(PNR)/6_place.odb
congestion: $(PNR)/6_congestion.rpt
cts: $(PNR)/7_cts.odb
repair: $(PNR)/7_repair.odb
route: $(PNR)/8_route.odb

# sign-off's extraction of a routed layout, nominal and scaled to each corner's capacitance; OpenROAD's
# extraction stands in for the router's here
EXTRACT := openroad -no_splash -no_init -exit -threads 4
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CAPACITANCE_slow := 1.12
CAPACITANCE_typical := 1
CAPACITANCE_fast := 0.88
# $(call extraction_stamps,DEFs without .def): the stamps beside each DEF, which follow its content and the
# scripts'. Each layout declares its own, since make 4.4 extracts again for the second corner of one run when a
# pattern rule makes the stamp.
define extraction_stamps
$(addsuffix _extract.stamp,$(1)): %_extract.stamp: %.def FORCE
	@scripts/stamp.sh $$@ $$< flow/extract.tcl $(FLOW_COMMON)
$(addsuffix _scale.stamp,$(1)): %_scale.stamp: FORCE
	@scripts/stamp.sh $$@ scripts/scale_spef.py
endef
%_nominal.spef: %_extract.stamp
	DEF=$*.def RCX_RULES=$(RCX_RULES) SPEF=$@ $(EXTRACT) flow/extract.tcl > $(@:.spef=.log) 2>&1 || \
	  { tail -20 $(@:.spef=.log); exit 1; }
	test -s $@
%_slow.spef: %_nominal.spef %_scale.stamp
	python3 scripts/scale_spef.py $< $(CAPACITANCE_slow) $@
%_typical.spef: %_nominal.spef %_scale.stamp
	python3 scripts/scale_spef.py $< $(CAPACITANCE_typical) $@
%_fast.spef: %_nominal.spef %_scale.stamp
	python3 scripts/scale_spef.py $< $(CAPACITANCE_fast) $@

eco: $(PNR)/8_eco.odb
finish: $(PNR)/final.def

# the finished layout timed in each mode at the slow and fast corners, one session each, as sign-off times it
MODE_SDC = $(shell python3 scripts/mode_sdc.py signoff/helston.common.toml $(1))
TIMING_REPORTS := $(foreach mode,func bist shift,$(foreach role,slow fast,$(PNR)/timing_$(mode)_$(role).rpt))
timing: $(TIMING_REPORTS)
# $(call timing_session,layout folder,mode,role)
define timing_session
	OUT=$(1) MODE=$(2) ROLE=$(3) MODE_SDC="$(call MODE_SDC,$(2))" SPEF=$(1)/final_$(3).spef \
	  $(call place_route,flow/timing_report.tcl,$(1)/timing_$(2)_$(3).log)
endef
$(PNR)/timing.stamp: FORCE
	@scripts/stamp.sh $@ flow/timing_report.tcl $(FLOW_COMMON) $(CONSTRAINTS)
$(PNR)/timing_%_slow.rpt: $(PNR)/final_slow.spef $(PNR)/timing.stamp
	$(call timing_session,$(PNR),$*,slow)
$(PNR)/timing_%_fast.rpt: $(PNR)/final_fast.spef $(PNR)/timing.stamp
	$(call timing_session,$(PNR),$*,fast)

# GDS: the routed layout with the cells' own layouts, the seal ring and fill
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
  $(PLATFORM)/lef/bondpad_70x70.lef $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
GDS_LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
  $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
KLAYOUT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
gds: $(PNR)/final.gds
# the kit's fill draws the top metals only: its Activ fill ran for over 27 minutes on this die and its metal fill
# enters the keep-out, so scripts/fill.py draws Activ, GatPoly and Metal1 to Metal5
# $(call layout_gds,layout folder): final.def there to final.gds, whose rule depends on gds.stamp in that folder
define layout_gds
	rm -f $(1)/merged.gds $(1)/sealed.gds $(1)/topfill.gds
	klayout -zz -r scripts/gds_merge.py -rd def=$(1)/final.def -rd output=$(1)/merged.gds \
	  -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" -rd tech=$(PLATFORM)/sg13g2.lyt
	die=$$(awk '/^DIEAREA/ { print $$7 / 1000; exit }' $(1)/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die -rd input=$(1)/merged.gds \
	  -rd output=$(1)/sealed.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(1)/topfill.gds $(1)/sealed.gds
	python3 scripts/fill.py --input $(1)/topfill.gds --output $(1)/final.gds --def $(1)/final.def --lefs "$(GDS_LEFS)" --jobs 3
endef
%/gds.stamp: %/final.def FORCE
	@scripts/stamp.sh $@ $< scripts/gds_merge.py scripts/fill.py

# release 1.0's layout
include flow/layout.mk
$(eval $(call layout_stages,$(PNR),$(SYNTH)/helston_chip.v,,6_place,constraints/flow.sdc))

# the placed core proved equal to its rtl
CORE_RTL := $(filter-out rtl/helston_chip.sv,$(RTL))
prove: $(BUILD)/prove/passed
$(BUILD)/prove/passed: $(PNR)/6_place.odb
	python3 scripts/core_netlist.py $(PNR)/6_place.v $(BUILD)/prove_core.v --top helston_core --drop scan_out
	$(call prove_core,$(BUILD)/prove,$(BUILD)/prove_core.v,$(CORE_RTL),$(realpath $(SYNTH))/stages)
	touch $@

# floorplan and scan targets on the scan-swapped and the placed layout
check-floorplan: $(PNR)/6_place.odb
	DEF=$(PNR)/2_scan.def STAGE=scan $(LAYOUT_CHECK) scripts/check_floorplan.tcl
	DEF=$(PNR)/6_place.def STAGE=placed $(LAYOUT_CHECK) scripts/check_floorplan.tcl

# constraints and taps of the placed layout in every mode
early: $(PNR)/6_place.odb
	signoff run signoff/helston.toml --early $(PNR)/6_place.def --out $(BUILD)/signoff/early

# the sign-off command's checks of the sources: design, testbench, coverage and mutants
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	signoff run signoff/helston.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

# The whole chip from a clean checkout: the layouts of release 1.0 and of the compact part, the compact part's
# hand-off views, and for both levels the sign-off command on its main configuration and on the shift workload, both
# workloads' IR maps and the project's own checks of what the command does not measure. The two levels run side by
# side, each with half the cores and a log of its own. The peak of the machine's used memory goes to memory.txt
# beside the logs. Every step runs, and the target fails if any of them failed. SIGNOFF_FLAGS=--record writes the
# main runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 2
SIGNOFF_CORES ?= 7
SIGNOFF_LEVELS := compact 1.0
SIGNOFF_LOGS := $(BUILD)/signoff/levels
SHIFT_WORKLOAD := -D workload=shift -D workload_run="+test=shift +seed=13"
# the shift runs of release 1.2 and the compact part have configurations of their own with the specification's shift power
# bounds, and also run the checks whose figures the goals read
SHIFT_CHECKS := bench,frozen,placement,routing,power,ir,goals
COMPACT_SHIFT_CHECKS := bench,placement,routing,power,ir,goals
.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff: gds compact handoff
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.log $(SIGNOFF_LOGS)/*.status $(SIGNOFF_LOGS)/memory.txt
	@scripts/memory_peak.sh $(SIGNOFF_LOGS)/memory.txt & sampler=$$!; \
	start=$$(date +%s); \
	printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_JOBS) -I LEVEL sh -c \
	  '$(MAKE) --no-print-directory signoff-LEVEL > $(SIGNOFF_LOGS)/LEVEL.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/LEVEL.status'; \
	kill $$sampler; \
	wait $$sampler 2>/dev/null; \
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "== level $$level"; cat $(SIGNOFF_LOGS)/$$level.log; \
	  code=$$(cat $(SIGNOFF_LOGS)/$$level.status 2>/dev/null || echo missing); \
	  echo "== level $$level: exit $$code"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	echo "== sign-off levels: $$(( ($$(date +%s) - start) / 60 )) minutes, $$(cat $(SIGNOFF_LOGS)/memory.txt)"; \
	exit $$status

signoff-1.0:
	status=0; \
	signoff run signoff/helston.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/helston || status=1; \
	signoff run signoff/helston.toml -j $(SIGNOFF_CORES) $(SHIFT_WORKLOAD) --only power,ir --out $(BUILD)/signoff/shift || \
	  status=1; \
	$(MAKE) --no-print-directory ir-maps IR_RUN=$(BUILD)/signoff/helston || status=1; \
	$(MAKE) --no-print-directory ir-maps IR_RUN=$(BUILD)/signoff/shift || status=1; \
	for check in check-floorplan check-wide-space power-sources scan-sim bist-sim reset-check check-clocks check-hold-buffers; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

signoff-compact:
	status=0; \
	signoff run signoff/helston_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/helston_compact || \
	  status=1; \
	signoff run signoff/helston_compact_shift.toml -j $(SIGNOFF_CORES) --only $(COMPACT_SHIFT_CHECKS) \
	  --out $(BUILD)/signoff/compact_shift || status=1; \
	$(MAKE) --no-print-directory ir-maps IR_RUN=$(BUILD)/signoff/helston_compact DIE_UM=2570 || status=1; \
	$(MAKE) --no-print-directory ir-maps IR_RUN=$(BUILD)/signoff/compact_shift DIE_UM=2570 || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	exit $$status

# The levels of releases 1.1 and 1.2, withdrawn, which make signoff no longer runs. Each reads its ECO layout, so
# make eco1 or make eco2 comes first.
.PHONY: signoff-1.1 signoff-1.2
signoff-1.1:
	status=0; \
	signoff run signoff/helston_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/helston_eco1 || \
	  status=1; \
	signoff run signoff/helston_eco1.toml -j $(SIGNOFF_CORES) $(SHIFT_WORKLOAD) --only power,ir \
	  --out $(BUILD)/signoff/eco1_shift || status=1; \
	$(MAKE) --no-print-directory ir-maps IR_RUN=$(BUILD)/signoff/helston_eco1 || status=1; \
	$(MAKE) --no-print-directory ir-maps IR_RUN=$(BUILD)/signoff/eco1_shift || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

signoff-1.2:
	status=0; \
	signoff run signoff/helston_eco2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/helston_eco2 || \
	  status=1; \
	signoff run signoff/helston_eco2_shift.toml -j $(SIGNOFF_CORES) --only $(SHIFT_CHECKS) \
	  --out $(BUILD)/signoff/eco2_shift || status=1; \
	$(MAKE) --no-print-directory ir-maps IR_RUN=$(BUILD)/signoff/helston_eco2 || status=1; \
	$(MAKE) --no-print-directory ir-maps IR_RUN=$(BUILD)/signoff/eco2_shift || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

# continuous integration: sources, the flow through placement, equivalence and the layout targets
ci:
	scripts/ci.sh

# layout picture
picture: runs/layout.png
runs/layout.png: $(PNR)/final.def
	scripts/picture.sh $(PNR)/final.def $@

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr

include tests/tests.mk
include tests/targets.mk
include eco/sources.mk
include eco/compact.mk
include flow/compact.mk
include flow/handoff.mk
include flow/fill_timing.mk

# the ECO layouts of releases 1.1 and 1.2, run by hand only
include eco/eco1.mk
include eco/eco2.mk
