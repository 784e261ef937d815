# release 2.5, the compact part: the synthesis of its sources, the chip bench's scan and decoder cases, and its equivalence

.PHONY: compact-synth compact-bench compact-scan-case compact-prove compact-decoder-case compact-unit

COMPACT_SYNTH := $(COMPACT)/synth
COMPACT_RTL := $(patsubst rtl/%,$(COMPACT_SOURCES)/rtl/%,$(RTL))

$(COMPACT_SYNTH)/inputs.stamp: FORCE
	@scripts/stamp.sh $@ $(COMPACT_PATCHES) $(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
$(COMPACT_SYNTH)/helston_chip.v: $(COMPACT_SYNTH)/inputs.stamp $(COMPACT)/design.json
	$(call synthesize,$(COMPACT_SYNTH),$(COMPACT_RTL))
compact-synth: $(COMPACT_SYNTH)/helston_chip.v

# the sign-off command's checks of the compact sources: design, testbench, coverage and mutants
COMPACT_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
compact-bench: $(COMPACT)/design.json
	signoff run signoff/helston_compact.toml --only $(COMPACT_BENCH_CHECKS) --out $(BUILD)/signoff/compact_bench

# The chip bench's scan case, which ends the test-mode part of its scan_clock run, on netlists: it must fail on
# release 1.0's routed netlist, whose macro selects follow the chain data, and pass on the compact part's. Release
# 1.0's netlist also shows write collisions on u_cw's two ports in the window, where release 1.2's showed none, so
# the run's closing lines that count the same accesses and collisions again are the only other failures allowed, and
# the case's line must count at least one access. Each netlist is simulated with the chip bench of the compact
# sources, the macros' models and the kit's cell and pad models.
SCAN_CASE_FAILING ?= $(PNR)/final.v
SCAN_CASE_PASSING ?= $(COMPACT)/pnr/final.v
SCAN_CASE_OUT ?= $(COMPACT)/scan_case
SCAN_CASE_SECONDS ?= 1200
SCAN_CASE_MESSAGE := scan macros: [0-9]+ macro accesses around a change of BIST_EN, [0-9]+ write collisions
SCAN_CASE_PASS := scan macros: no macro access around a change of BIST_EN through [0-9]+ shifts of toggling data
SCAN_CASE_RUN = $(shell python3 -c 'import json; \
  print(*[run for run in json.load(open("$(COMPACT)/design.json"))["bench"]["plusargs"] if "+test=scan_clock" in run.split()])')
SCAN_CASE_SEED = $(patsubst +seed=%,%,$(filter +seed=%,$(SCAN_CASE_RUN)))
SCAN_CASE_FILES = $(COMPACT_SOURCES)/tb/models/sram_fault_pkg.sv $(COMPACT_SOURCES)/tb/helston_tb.sv \
  $(wildcard $(COMPACT_SOURCES)/tb/models/RM_IHPSG13_*.v) tests/gate/bondpad_70x70.v

# $(call scan_case_run,name,netlist): the run's exit and seconds go to name.run
define scan_case_run
	@test -s $(2) || { echo "compact scan case: FAIL, no netlist $(2)"; exit 1; }
	@printf '%s\n' $(SCAN_CASE_FILES) $(2) $(CELL_MODELS) $(PAD_MODELS) > $(SCAN_CASE_OUT)/$(1).f
	@rm -f $(SCAN_CASE_OUT)/$(1).log $(SCAN_CASE_OUT)/$(1).run
	@start=$$(date +%s%N); \
	timeout $(SCAN_CASE_SECONDS) $(call simulate,$(SCAN_CASE_OUT)/$(1).f,helston_tb,$(SCAN_CASE_SEED),$(SCAN_CASE_OUT)/$(1).log,$(SCAN_CASE_RUN)); \
	status=$$?; \
	echo "$$status $$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }")" > $(SCAN_CASE_OUT)/$(1).run
endef

compact-scan-case: $(COMPACT)/design.json
	@test -n "$(SCAN_CASE_SEED)" || { echo "compact scan case: FAIL, the compact design lists no scan_clock run"; exit 1; }
	@mkdir -p $(SCAN_CASE_OUT)
	$(call scan_case_run,failing,$(SCAN_CASE_FAILING))
	$(call scan_case_run,passing,$(SCAN_CASE_PASSING))
	@status=0; \
	read code seconds < $(SCAN_CASE_OUT)/failing.run; \
	log=$(SCAN_CASE_OUT)/failing.log; \
	title="compact scan case, $(SCAN_CASE_FAILING)"; \
	line=$$(grep -Em1 '^BENCH FAIL [0-9.]+ ns: $(SCAN_CASE_MESSAGE)$$' $$log); \
	accesses=$$(echo "$$line" | sed -nE 's/.*: scan macros: ([0-9]+) macro accesses .*/\1/p'); \
	collisions=$$(echo "$$line" | sed -nE 's/.* ([0-9]+) write collisions$$/\1/p'); \
	failures=$$(grep -E '^BENCH FAIL [0-9.]+ ns: ' $$log | grep -Ev ': $(SCAN_CASE_MESSAGE)$$' | grep -Evx \
	  "BENCH FAIL [0-9.]+ ns: ($$accesses macro accesses around a change of BIST_EN|$$collisions write collisions on the two ports of u_cw)"); \
	if [ $$code -eq 124 ]; then \
	  echo "$$title: FAIL, time-out after $(SCAN_CASE_SECONDS) s"; status=1; \
	elif grep -qx 'BENCH PASS' $$log; then \
	  echo "$$title: FAIL, the run passed, so it does not tell release 1.0's function from the compact part's"; status=1; \
	elif [ -z "$$line" ]; then \
	  echo "$$title: FAIL, the run failed without the scan case's message, see $$log"; status=1; \
	elif [ "$${accesses:-0}" -eq 0 ]; then \
	  echo "$$title: FAIL, the scan case's line counts no macro access, so the selects do not follow the chain data" \
	    "($${line#*ns: })"; status=1; \
	elif [ -n "$$failures" ]; then \
	  echo "$$title: FAIL, other checks failed too: $$(echo "$$failures" | head -1)"; status=1; \
	else \
	  echo "$$title: fails as expected in $$seconds s ($${line#*ns: })"; \
	fi; \
	read code seconds < $(SCAN_CASE_OUT)/passing.run; \
	log=$(SCAN_CASE_OUT)/passing.log; \
	title="compact scan case, $(SCAN_CASE_PASSING)"; \
	if [ $$code -eq 124 ]; then \
	  echo "$$title: FAIL, time-out after $(SCAN_CASE_SECONDS) s"; status=1; \
	elif grep -q '^BENCH FAIL' $$log; then \
	  echo "$$title: FAIL, $$(grep -m1 '^BENCH FAIL' $$log)"; status=1; \
	elif [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $$log; then \
	  echo "$$title: FAIL, exit $$code without BENCH PASS, see $$log"; status=1; \
	elif ! line=$$(grep -E ': $(SCAN_CASE_PASS)$$' $$log); then \
	  echo "$$title: FAIL, the run passed without the scan case's line"; status=1; \
	else \
	  echo "$$title: passes as expected in $$seconds s ($${line#*ns: })"; \
	fi; \
	exit $$status

# The routed compact core proved equal to its RTL with scan_en and test_mode held at 0.
COMPACT_PROVE := $(COMPACT)/prove
compact-prove: $(COMPACT)/pnr/final.v $(COMPACT_SYNTH)/helston_chip.v
	@mkdir -p $(COMPACT_PROVE)
	python3 scripts/core_netlist.py $(COMPACT_PNR)/final.v $(COMPACT_PROVE)/core.v --top helston_core --drop scan_out
	$(call prove_core,$(COMPACT_PROVE)/release_2.5,$(COMPACT_PROVE)/core.v,$(filter-out %/helston_chip.sv,$(COMPACT_RTL)),$(realpath $(COMPACT_SYNTH))/stages)

# The chip bench's decoder case of release 2.5, inside its polarity run, on release 2.4's RTL, where the run must fail
# on that case alone, and on release 2.5's, where it must pass. Both take the bench of the 2.5 sources.
DECODER_CASE_OUT ?= $(COMPACT)/decoder_case
DECODER_CASE_SECONDS ?= 300
DECODER_CASE_TESTS := polarity
DECODER_CASES := channel_errors
DECODER_CASE_PATTERN := $(shell echo $(DECODER_CASES) | tr ' ' '|')
DECODER_CASE_FILES = $(COMPACT_SOURCES)/tb/models/sram_fault_pkg.sv $(COMPACT_SOURCES)/tb/helston_tb.sv \
  $(wildcard $(COMPACT_SOURCES)/tb/models/*.v)
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
decoder_case_run = $(shell python3 -c 'import json; \
  print(*[run for run in json.load(open("$(COMPACT)/design.json"))["bench"]["plusargs"] if "+test=$(1)" in run.split()])')

# $(call decoder_case_sim,release,test,design.json): the run's exit goes to release.test.run
define decoder_case_sim
	@printf '%s\n' $(DECODER_CASE_FILES) $(call DESIGN_FILES,$(3)) $(PAD_MODELS) > $(DECODER_CASE_OUT)/$(1).$(2).f
	@rm -f $(DECODER_CASE_OUT)/$(1).$(2).log
	@run='$(call decoder_case_run,$(2))'; seed=$${run##*+seed=}; \
	test -n "$$run" || { echo "decoder case: FAIL, the 2.5 design lists no $(2) run" > $(DECODER_CASE_OUT)/$(1).$(2).log; }; \
	timeout $(DECODER_CASE_SECONDS) $(call simulate,$(DECODER_CASE_OUT)/$(1).$(2).f,helston_tb,$$seed,$(DECODER_CASE_OUT)/$(1).$(2).log,$$run); \
	echo $$? > $(DECODER_CASE_OUT)/$(1).$(2).run
endef

compact-decoder-case: $(COMPACT)/design.json $(RELEASE24)/design.json
	@mkdir -p $(DECODER_CASE_OUT)
	$(call decoder_case_sim,release_2.4,polarity,$(RELEASE24)/design.json)
	$(call decoder_case_sim,release_2.5,polarity,$(COMPACT)/design.json)
	@status=0; seen=""; \
	for test in $(DECODER_CASE_TESTS); do \
	  log=$(DECODER_CASE_OUT)/release_2.4.$$test.log; code=$$(cat $(DECODER_CASE_OUT)/release_2.4.$$test.run); \
	  lines=$$(grep -E '^BENCH FAIL [0-9.]+ ns: ' $$log); \
	  other=$$(echo "$$lines" | grep -Ev ': case ($(DECODER_CASE_PATTERN)) |: (FLAGGED|CORRECTED|SLIP)_COUNT reads ' | grep .); \
	  if [ $$code -eq 124 ]; then \
	    echo "decoder case, 2.4 rtl, $$test: FAIL, time-out after $(DECODER_CASE_SECONDS) s"; status=1; \
	  elif grep -qx 'BENCH PASS' $$log; then \
	    echo "decoder case, 2.4 rtl, $$test: FAIL, the run passed, so it does not tell 2.4's decoder from 2.5's"; status=1; \
	  elif ! grep -Eq "^BENCH FAIL [0-9]+ errors in test $$test\$$" $$log; then \
	    echo "decoder case, 2.4 rtl, $$test: FAIL, the run ended without a verdict (exit $$code), see $$log"; status=1; \
	  elif [ -n "$$other" ]; then \
	    echo "decoder case, 2.4 rtl, $$test: FAIL, other checks failed too: $$(echo "$$other" | head -1)"; status=1; \
	  else \
	    cases=$$(echo "$$lines" | grep -Eo ': case [a-z_]+ ' | cut -d' ' -f3 | sort -u | tr '\n' ' '); seen="$$seen $$cases"; \
	    echo "decoder case, 2.4 rtl, $$test: fails as expected, on $$cases($$(echo "$$lines" | wc -l) lines)"; \
	  fi; \
	  log=$(DECODER_CASE_OUT)/release_2.5.$$test.log; code=$$(cat $(DECODER_CASE_OUT)/release_2.5.$$test.run); \
	  if [ $$code -eq 124 ]; then \
	    echo "decoder case, 2.5 rtl, $$test: FAIL, time-out after $(DECODER_CASE_SECONDS) s"; status=1; \
	  elif grep -q '^BENCH FAIL' $$log; then \
	    echo "decoder case, 2.5 rtl, $$test: FAIL, $$(grep -m1 '^BENCH FAIL' $$log)"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $$log; then \
	    echo "decoder case, 2.5 rtl, $$test: FAIL, exit $$code without BENCH PASS, see $$log"; status=1; \
	  else \
	    echo "decoder case, 2.5 rtl, $$test: passes as expected"; \
	  fi; \
	done; \
	for name in $(DECODER_CASES); do \
	  echo " $$seen " | grep -q " $$name " || { echo "decoder case, 2.4 rtl: FAIL, case $$name did not fail"; status=1; }; \
	done; \
	exit $$status

# the unit benches that releases 2.1 to 2.5 change, on the compact sources
COMPACT_UNIT_OUT := $(COMPACT)/unit
COMPACT_UNIT_BENCHES := rs_tb viterbi_tb
compact-unit: $(COMPACT)/design.json
	@mkdir -p $(COMPACT_UNIT_OUT)
	@status=0; \
	for bench in $(COMPACT_UNIT_BENCHES); do \
	  log=$(abspath $(COMPACT_UNIT_OUT))/$$bench.log; \
	  ( cd $(COMPACT_SOURCES) && timeout $(UNIT_SECONDS) $(call simulate,tb/unit/$$bench.f,$$bench,$(UNIT_SEED),$$log,+seed=$(UNIT_SEED)) ); \
	  code=$$?; \
	  if [ $$code -ne 0 ] || grep -q '^FAIL' $$log || ! grep -q '^PASS' $$log; then \
	    echo "compact unit, $$bench: FAIL, exit $$code, $$(grep -m1 '^FAIL' $$log || tail -n 1 $$log)"; status=1; \
	  else \
	    echo "compact unit, $$bench: $$(grep -m1 '^PASS' $$log)"; \
	  fi; \
	done; \
	exit $$status
