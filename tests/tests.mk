# unit benches and the four-state reset check

.PHONY: unit reset-check

UNIT_BENCHES := $(sort $(basename $(notdir $(wildcard tb/unit/*_tb.sv))) chip_acquisition)
UNIT_OUT := $(BUILD)/tests/unit
UNIT_RESULTS := $(UNIT_BENCHES:%=$(UNIT_OUT)/%.result)
UNIT_SEED ?= 1
UNIT_SECONDS ?= 300

# the line each bench prints when all its checks passed, matched as a whole line
PASS_LINE_bist_tb := [0-9]+ passed, 0 failed
PASS_LINE_capture_tb := [0-9]+ passed, 0 failed
PASS_LINE_carrier_tb := PASS: carrier unit test, seed [0-9]+, .*
PASS_LINE_clocks_tb := clocks_tb: [0-9]+ passed, 0 failed
PASS_LINE_output_tb := PASS
PASS_LINE_ring_tb := ring_tb: [0-9]+ passed, 0 failed
PASS_LINE_rs_tb := PASS [0-9]+ checks
PASS_LINE_viterbi_tb := PASS viterbi_tb NUM_ACS=[0-9]+
PASS_LINE_chip_acquisition := BENCH PASS

# the carrier bench writes its soft symbols to a fixed folder, and the reference model recomputes them
CARRIER_VECTORS := build/carrier/vectors_pass_one.txt build/carrier/vectors_pass_two.txt
BEFORE_carrier_tb := mkdir -p build/carrier
AFTER_carrier_tb := for vectors in $(CARRIER_VECTORS); do \
	  test $$vectors -nt $(UNIT_OUT)/carrier_tb.start || { echo "FAIL: $$vectors not written"; exit 1; }; \
	  python3 tb/unit/carrier_ref.py check $$vectors || exit 1; \
	done

# The chip bench's acquisition from sample 2845 of case nominal puts the marker of frame 2 just after the decoder's
# skip. Sign-off's bench runs leave this case out, so it runs here, and fails if the offset no longer lands there.
CHIP_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
FILES_chip_acquisition = $(UNIT_OUT)/chip_acquisition.f
TOP_chip_acquisition := helston_tb
PLUSARGS_chip_acquisition := +test=acquisition +seed=3 +offset=2845
BEFORE_chip_acquisition = printf '%s\n' $(CHIP_BENCH_FILES) $(wildcard tb/models/*.v) $(RTL) $(PAD_MODELS) \
	  > $(FILES_chip_acquisition)
AFTER_chip_acquisition := grep -q 'its marker within 400 symbols after the skip' $(UNIT_OUT)/chip_acquisition.log || \
	  { echo "FAIL: no acquisition in this run has a marker just after the skip"; exit 1; }

# a bench passes on exit 0, its pass line and no line of its own that starts with FAIL
$(UNIT_OUT)/%.result: FORCE
	@mkdir -p $(UNIT_OUT)
	@rm -f $@ $(UNIT_OUT)/$*.log
	@$(or $(BEFORE_$*),true)
	@touch $(UNIT_OUT)/$*.start
	@start=$$(date +%s%N); \
	timeout $(UNIT_SECONDS) $(call simulate,$(or $(FILES_$*),tb/unit/$*.f),$(or $(TOP_$*),$*),$(UNIT_SEED),$(UNIT_OUT)/$*.log, \
	  $(or $(PLUSARGS_$*),+seed=$(UNIT_SEED))); \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	  ( $(or $(AFTER_$*),true) ) >> $(UNIT_OUT)/$*.log 2>&1; \
	  status=$$?; \
	fi; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	if [ $$status -eq 124 ]; then \
	  verdict="fail time-out after $(UNIT_SECONDS) s"; \
	elif [ ! -s $(UNIT_OUT)/$*.log ]; then \
	  verdict="fail no log"; \
	elif grep -q '^FAIL' $(UNIT_OUT)/$*.log; then \
	  verdict="fail $$(grep -m1 '^FAIL' $(UNIT_OUT)/$*.log)"; \
	elif [ $$status -ne 0 ]; then \
	  verdict="fail exit $$status, $$(tail -n 1 $(UNIT_OUT)/$*.log)"; \
	elif [ -z '$(PASS_LINE_$*)' ]; then \
	  verdict="fail no pass line is known for this bench"; \
	elif ! grep -Eqx '$(PASS_LINE_$*)' $(UNIT_OUT)/$*.log; then \
	  verdict="fail no pass line"; \
	else \
	  verdict="pass"; \
	fi; \
	printf '%-16s %6s s  %s\n' $* $$seconds "$$verdict" > $@

unit: $(UNIT_RESULTS)
	@for bench in $(UNIT_BENCHES); do \
	  cat $(UNIT_OUT)/$$bench.result 2>/dev/null || printf '%-16s %6s s  %s\n' $$bench - "fail no result"; \
	done | awk -v pending="$$(grep -s '^unit_' signoff/pending | cut -d' ' -f1 | sed 's/^unit_//' | tr '\n' ' ')" \
	  'BEGIN { split(pending, names, " "); for (i in names) listed[names[i]] = 1 } \
	  { print } $$4 == "pass" { passed++ } $$4 != "pass" { failed++; if (!($$1 in listed)) open++ } \
	  END { printf "%d passed, %d failed\n", passed, failed; \
	    if (failed > open) printf "%d of the failures stand in signoff/pending\n", failed - open; exit open > 0 }'

# the Viterbi bench over many seeds, judged on its four slip passes alone; the bench ORs 1 into the seed, so odd
# seeds are distinct
SLIP_SEEDS ?= $(shell seq 1 2 59)
SLIP_OUT := $(BUILD)/tests/slip_seeds

.PHONY: unit-slip-seeds

unit-slip-seeds:
	@mkdir -p $(SLIP_OUT)
	@for seed in $(SLIP_SEEDS); do \
	  log=$(SLIP_OUT)/viterbi_tb.$$seed.log; \
	  timeout $(UNIT_SECONDS) $(call simulate,tb/unit/viterbi_tb.f,viterbi_tb,$$seed,$$log,+seed=$$seed); \
	  located=$$(grep -c '^pass .*slip: bytes 518' $$log); \
	  missed=$$(grep -c '^FAIL: pass .*slip: ' $$log); \
	  if [ "$$located" -eq 4 ] && [ "$$missed" -eq 0 ]; then echo "seed $$seed: 4 slips located"; \
	  else echo "seed $$seed: FAIL, $$located of 4 slip passes ran, $$(grep -m1 '^FAIL: pass .*slip: ' $$log | sed 's/^FAIL: //')"; fi; \
	done | tee $(SLIP_OUT)/summary.txt | awk '{ print } / 4 slips located/ { passed++ } /FAIL/ { failed++ } \
	  END { printf "%d passed, %d failed\n", passed, failed; exit failed > 0 }'

# the scan stitch's chain order on six flops, by band and along each band in turn, and release 1.0's order
.PHONY: scan-order-test
scan-order-test:
	tclsh tests/flow/serpentine.tcl

# reset from the all-unknown state; the control pins must be known once rst_n was low for its minimum length
RESET_OUT := $(BUILD)/tests/reset_check
RESET_SECONDS ?= 300
PAD_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

# the pad models set their own time scale, so they come last and leave the other files at the default
RESET_RTL ?= $(RTL)
RESET_SOURCES = tb/models/sram_fault_pkg.sv $(wildcard tb/models/*.v) $(RESET_RTL) tests/reset_check/reset_check_tb.sv \
  $(PAD_MODELS)

reset-check:
	@test -n "$(strip $(RESET_RTL))" || { echo "reset check: no RTL files are listed"; exit 1; }
	@mkdir -p $(RESET_OUT)
	@rm -f $(RESET_OUT)/reset_check.log
	@printf '%s\n' $(RESET_SOURCES) > $(RESET_OUT)/files.f
	@timeout $(RESET_SECONDS) $(call simulate,$(RESET_OUT)/files.f,reset_check_tb,1,$(RESET_OUT)/reset_check.log); \
	status=$$?; \
	grep -E '(PASS|FAIL): ' $(RESET_OUT)/reset_check.log; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(RESET_OUT)/reset_check.log || \
	  ! grep -Eq '^PASS: reset check' $(RESET_OUT)/reset_check.log; then \
	  echo "reset check failed (exit $$status), see $(RESET_OUT)/reset_check.log"; \
	  exit 1; \
	fi

# gate-level runs on the final netlist

.PHONY: scan-sim bist-sim

GATE_OUT := $(BUILD)/gate
GATE_NETLIST ?= $(PNR)/final.v
GATE_STITCH_LOG ?= $(PNR)/5_stitch.log
GATE_SEED ?= 1
GATE_SECONDS ?= 300
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# the macros' models from tb/models and the kit's models for every cell and pad, last since they set their own time scale
GATE_SOURCES = tb/models/sram_fault_pkg.sv $(wildcard tb/models/RM_IHPSG13_*.v) tests/gate/bondpad_70x70.v \
  $(GATE_NETLIST) $(CELL_MODELS) $(PAD_MODELS)

# a missing input fails the target before the simulator starts
define gate_inputs
	@for file in $(1); do \
	  test -s $$file || { echo "FAIL: no file $$file"; echo "0 passed, 1 failed"; exit 1; }; \
	done
endef

# one run, $(call gate_run,name,bench,plusargs), whose name, log, exit and seconds go to name.run
define gate_run
	@printf '%s\n' tests/gate/$(2).sv $(GATE_SOURCES) > $(GATE_OUT)/$(1).f
	@rm -f $(GATE_OUT)/$(1).log $(GATE_OUT)/$(1).run
	@start=$$(date +%s%N); \
	timeout $(GATE_SECONDS) $(call simulate,$(GATE_OUT)/$(1).f,$(2),$(GATE_SEED),$(GATE_OUT)/$(1).log,$(3)); \
	status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	echo "$(1):$(GATE_OUT)/$(1).log:$$status:$$seconds" > $(GATE_OUT)/$(1).run
endef

# scan shift with random data in every chain and alternating bits in chain 0; SCAN_HOLD_CHECKS=1 adds the checks
# of the pins that release 1.2 holds at 0 while shifting
SCAN_HOLD_CHECKS ?=
# SCAN_DESELECT_CHECKS=1 adds those of the macro selects that the compact part holds at 0
SCAN_DESELECT_CHECKS ?=
SCAN_CHECKS = $(if $(SCAN_HOLD_CHECKS),+hold_checks) $(if $(SCAN_DESELECT_CHECKS),+deselect_checks)
# spare flops left off the chains, by name
SCAN_LEAVE_OUT ?=
scan-sim:
	$(call gate_inputs,tests/gate/scan_shift_tb.sv $(GATE_SOURCES) $(GATE_STITCH_LOG))
	@mkdir -p $(GATE_OUT)
	@python3 tests/gate/scan_chains.py $(GATE_STITCH_LOG) $(GATE_NETLIST) $(GATE_OUT)/scan_chains.args \
	  $(if $(SCAN_LEAVE_OUT),--leave-out '$(SCAN_LEAVE_OUT)') || \
	  { echo "0 passed, 1 failed"; exit 1; }
	$(call gate_run,scan_shift,scan_shift_tb,-f $(GATE_OUT)/scan_chains.args $(SCAN_CHECKS))
	@python3 tests/gate/tally.py $$(cat $(GATE_OUT)/scan_shift.run)

# memory BIST in functional mode, clean and with a stuck read-data bit chosen by the seed
bist-sim:
	$(call gate_inputs,tests/gate/bist_tb.sv $(GATE_SOURCES))
	@mkdir -p $(GATE_OUT)
	$(call gate_run,bist_clean,bist_tb,)
	$(call gate_run,bist_stuck,bist_tb,+stuck)
	@python3 tests/gate/tally.py $$(cat $(GATE_OUT)/bist_clean.run) $$(cat $(GATE_OUT)/bist_stuck.run)

# Release 1.2: the scan shift run on the 1.1 netlist, where every old check must pass and every hold check must
# fail, and on the 1.2 netlist, where every check must pass. The ECO adds no flop, so both take the same stitch log.
.PHONY: eco2-scan-case

ECO2_SCAN_OLD ?= $(ECO1)/pnr/final.v
ECO2_SCAN_NEW ?= $(BUILD)/eco2/pnr/final.v
ECO2_SCAN_OUT ?= $(BUILD)/eco2/scan_case

# status[0], eight chains and the alternating bits; ten macros and nine output groups
ECO2_SCAN_OLD_CHECKS := 10
ECO2_SCAN_HOLD_CHECKS := 19

# $(call eco2_scan_run,name,netlist): scan-sim in its own folder, its output kept in name.txt
define eco2_scan_run
	@mkdir -p $(ECO2_SCAN_OUT)
	@rm -f $(ECO2_SCAN_OUT)/$(1)/scan_shift.run $(ECO2_SCAN_OUT)/$(1)/scan_shift.log
	@$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(2) GATE_OUT=$(ECO2_SCAN_OUT)/$(1) SCAN_HOLD_CHECKS=1 \
	  > $(ECO2_SCAN_OUT)/$(1).txt 2>&1 || true
endef

eco2-scan-case:
	$(call eco2_scan_run,release_1.1,$(ECO2_SCAN_OLD))
	$(call eco2_scan_run,release_1.2,$(ECO2_SCAN_NEW))
	@status=0; \
	for release in 1.1 1.2; do \
	  folder=$(ECO2_SCAN_OUT)/release_$$release; \
	  log=$$folder/scan_shift.log; \
	  title="eco2 scan case, $$release netlist"; \
	  if [ ! -s $$folder/scan_shift.run ]; then \
	    echo "$$title: FAIL, the simulation did not start, $$(grep -m1 '^FAIL' $$folder.txt || tail -n 1 $$folder.txt)"; \
	    status=1; \
	    continue; \
	  fi; \
	  IFS=: read -r _ _ code seconds < $$folder/scan_shift.run; \
	  count=$$(grep -Ex '[0-9]+ passed, [0-9]+ failed' $$log | tail -n 1); \
	  old_passed=$$(grep -E '^PASS: ' $$log | grep -Evc '^PASS: (macro|output) '); \
	  old_failure=$$(grep -E '^FAIL: ' $$log | grep -Ev -m1 '^FAIL: (macro|output) '); \
	  hold_passed=$$(grep -Ec '^PASS: (macro|output) ' $$log); \
	  hold_failed=$$(grep -Ec '^FAIL: (macro|output) ' $$log); \
	  if [ $$code -eq 124 ]; then \
	    echo "$$title: FAIL, time-out after $(GATE_SECONDS) s"; status=1; \
	  elif [ $$code -ne 0 ] || [ -z "$$count" ]; then \
	    echo "$$title: FAIL, exit $$code without a count line, see $$log"; status=1; \
	  elif [ -n "$$old_failure" ]; then \
	    echo "$$title: FAIL, an old check failed, $$old_failure"; status=1; \
	  elif [ $$old_passed -ne $(ECO2_SCAN_OLD_CHECKS) ]; then \
	    echo "$$title: FAIL, $$old_passed of $(ECO2_SCAN_OLD_CHECKS) old checks passed, see $$log"; status=1; \
	  elif [ $$release = 1.1 ] && [ $$hold_failed -ne $(ECO2_SCAN_HOLD_CHECKS) ]; then \
	    echo "$$title: FAIL, $$hold_failed of $(ECO2_SCAN_HOLD_CHECKS) hold checks failed, so the run does not" \
	      "tell 1.1 from 1.2, $$(grep -Em1 '^PASS: (macro|output) ' $$log || echo 'see' $$log)"; \
	    status=1; \
	  elif [ $$release = 1.1 ]; then \
	    echo "$$title: fails as expected in $$seconds s ($$count, every hold check fails)"; \
	  elif [ $$hold_failed -ne 0 ]; then \
	    echo "$$title: FAIL, $$hold_failed of $(ECO2_SCAN_HOLD_CHECKS) hold checks failed," \
	      "$$(grep -Em1 '^FAIL: (macro|output) ' $$log)"; \
	    status=1; \
	  elif [ $$hold_passed -ne $(ECO2_SCAN_HOLD_CHECKS) ]; then \
	    echo "$$title: FAIL, $$hold_passed of $(ECO2_SCAN_HOLD_CHECKS) hold checks passed, see $$log"; status=1; \
	  else \
	    echo "$$title: passes as expected in $$seconds s ($$count)"; \
	  fi; \
	done; \
	exit $$status
