Sign-off runs
=============

The sign-off command ran on the routed chip six times in the first pass,
and then on the closed layout (signoff-7, release-1, signoff-8), on release
1.1 (signoff-9, signoff-10, release-2) and on release 1.2 (signoff-11,
signoff-12, release-3, release-4), and again on all three from a clean
checkout (signoff-13, release-5). Each run below names
what it found and the fix that went into the next.

signoff-1: the layout's views
-----------------------------

The first run on ``final.def`` could not read the layout::

    error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced
    (bondpad_70x70) for instance (IO_BOND_u_pad_east_iovdd_0)

A full run reads the platform's cell views, which leave out the pads and bond
pads that an early run adds by itself. The configuration now lists the
views, pads and bond pads included. The run also showed the mutants check at
23 of 30 and 12 of 20, and coverage passing.

signoff-2: pads, crossings, board loads and supplies
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix
   * - crossings
     - 1,660 crossings with no listed scheme
     - the FIFO pointers, ring toggles and resets listed as synchronisers and
       resets; the held ring words and FIFO storage as qualified
   * - grid
     - VDD and VSS had no block pin and no feed points
     - the pad ring's abutment nets joined to the core supplies, and feed
       points given where the grid's straps enter the pad ring
   * - electrical
     - the output pads' 10 pF board load over their Liberty limits
     - the pads' outside pins listed, as the board's load
   * - power, ir
     - the workload named without its seed
     - ``test=workload,seed=1``
   * - drc
     - no Activ or GatPoly fill; metal density low in a few 800 um windows;
       79 bond pads with Metal2 to Metal5 wider than 30 um without slits
     - open
   * - lvs
     - the GDS lost routed wires: the merge script had stopped on the
       reader's via cells without a visible error, and an old merged layout
       went into the GDS
     - the merge keeps via cells and fails loudly
   * - slack
     - scan-input hold in shift mode, -1.05 ns
     - see signoff-3

signoff-3: hold
---------------

Grid, crossings, electrical, power, IR drop, LVS (29 of 29) and the
equivalence checks passed. Setup met in every mode and corner. Hold did not::

    fail hold/shift/slow_1p08V_125C: -1.0481 ns (at least 0), scan_in[3] to
        u_core.u_carrier.u_nco.sine[4]$_DFFE_PN0P_/SCD; 5 of 10039 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.05426 ns (at least 0), u_core.u_viterbi.u_acs.decision_word[59]$_DFFE_PN0P_/Q
        to u_core.u_viterbi.u_surv0.u_macro/A_DIN[59]; 4 of 9963 endpoints miss

The layout's repair had reported a worst hold slack of +0.10 ns. Reading the
same database in a new session gave -0.71 ns on the scan input: the tree
stage's session kept the generated shift clocks' source latency from before
the tree. The repair now runs in a session of its own behind the tree, which
brought the scan inputs to +0.42 ns, and the hold margin rose from 0.1 to
0.25 ns for the SRAMs' data inputs at the fast corner.

The byte port's registers failed port skew (0.64 ns against 0.5 ns) because
they clock on the falling edge, which the ``core_clk`` input pad delays by
0.84 ns against 0.13 ns for the rising edge. They are listed as registers
clocked apart for pin timing.

Functional power over the workload's window was 60.8 mW, with a static drop
of 0.16% fed at the supply pads' straps.

signoff-4: hold after the repair in its own session
---------------------------------------------------

Layout of commit ``114a534``. The scan inputs improved but still missed hold,
and the survivor memory's data input still missed at the fast corner::

    fail hold/shift/slow_1p08V_125C: -0.39547 ns (at least 0), scan_in[4] to
        u_core.u_rs.u_writer.held[2][7]$_DFFE_PN0P_/SCD; 2 of 10039 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.064483 ns (at least 0), u_core.u_viterbi.u_acs.decision_word[59]$_DFFE_PN0P_/Q
        to u_core.u_viterbi.u_surv0.u_macro/A_DIN[59]; 5 of 9963 endpoints miss
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.64834 ns (at most 0.5),
        u_core.u_output_port.out_data[1]$_DFFE_NN0P_/CLK at 2.781, mean 2.132

The run was stopped after the IR check, before DRC and LVS, since the layout
had to change. Fix: a scripted ECO stage on the routed database times it at
the slow and fast corners together with extracted wires under the flow's
constraints, pads the hold misses and routes the changed nets incrementally
(ECO log: worst hold -0.954 ns before, +0.100 ns after; worst setup
+0.707 ns), and the byte port's falling-edge registers are listed as clocked
apart for pin timing.

signoff-5: the ECO layout
-------------------------

Layout of commit ``825b5ff``, with the output port assertion of ``44a53b1``.
Slack, clocks, LVS (29 of 29), power and IR drop passed; three checks failed::

    FAIL  routing      5 of 6 items passed
            fail top_layer: 59 nets above Metal5: bist_done on TopMetal2 at 1870.000 2685.000 um, ...
    FAIL  drc          3 of 11 items passed
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
            fail rule/M5Fil.h: 14 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio
                for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for helston: run once with --record, and commit it
    figures: ... power_mw=60.799 period_ns=10 setup_slack_ns=0.74283 hold_slack_ns=0.014606 ...

The top-layer markers are the chip's ports: each is the 70 um TopMetal2
square of a bond pad, and the check's trace holds no signal wire above
Metal5. The density markers come from the fill step, which draws no Activ or
GatPoly fill, and from windows over the macros and the keep-out. The slit
markers of earlier runs on the bond pads were not reported by this run: it
counts the 973 markers where a bond pad meets its I/O cell as inside black
boxes. Each failing item went into the pending list with its figure; the
record needs a run with ``--record``.

Worst slacks of the run, from its timing reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - func, bist
     - +0.743
     - +0.213
     - +3.366
     - +0.050
   * - shift
     - +2.026
     - +0.213
     - +2.452
     - +0.015

The functional IR maps of this run, drawn by ``scripts/ir_map.py`` from its
voltage tables and since replaced in ``runs/`` by those of signoff-7, showed a worst
2.51 mV (0.209%) on VDD and 2.08 mV (0.174%) on VSS, both east of the core's
centre, farthest from the supply pads' straps.

signoff-6: recorded
-------------------

Commit ``53cafe8``, the same layout, run with ``--record``, which wrote
``runs/signoff.csv``::

    SIGNOFF OPEN helston (not signed off): 25 passed; open: mutants, routing, drc, sdc;
        not applicable: frozen, rebuilt, levels, faults, record
    figures: ... bench_frame_cycles=1.3686e+05 ... power_mw=60.799 period_ns=10
        setup_slack_ns=0.74283 hold_slack_ns=0.014606 ...

Every failing item of signoff-5 now stands in the pending list, and the
record holds the figures that later runs are compared with.

signoff-7: make signoff from a clean checkout
---------------------------------------------

Commit ``1c18762``, a clean checkout with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` (52 minutes on 12 cores for the sign-off
command's runs). The layout has the fixed outline, the new supply-pad
straps, ``u_known`` at x 900, y 520, the ECO stages with sign-off's
extraction, the own fill, and the RTL with the slip-locator and acquisition
fixes. The main configuration::

    SIGNOFF PASS helston: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_cycles=1.3686e+05 synth_cells=29969 die_area_um2=7.7841e+06
        cell_area_um2=5.8181e+05 wire_length_um=2.402e+06 power_mw=60.659 period_ns=10
        setup_slack_ns=0.27738 hold_slack_ns=0.1349 ...
    PASS  drc          3 of 3 items passed, 2450 s
    PASS  lvs          29 of 29 items passed, 1662 s
    PASS  mutants      2 of 2 items passed (27 of 30, 15 of 20)
    PASS  goals        4 of 4 items passed (wire_length_TopMetal1_um 0, wire_length_TopMetal2_um 0,
        die_area_um2 7.7841e+06, bench_frame_cycles 1.3686e+05)

The record check was not applicable, since the run wrote ``runs/signoff.csv``.
The shift variant (``-D workload=shift -D workload_run="+test=shift +seed=13"
--only power,ir``)::

    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
        drop/VDD 0.13683 % (at most 1.6), 1.64 mV
        drop/VSS 0.12517 % (at most 1.6), 1.5 mV
    figures: power_mw=61.68 (pad_power_mw=38.51)

The functional run gave 2.09 mV (0.174%) on ``VDD`` and 1.95 mV (0.163%) on
``VSS`` at 60.66 mW, of which 34.97 mW in the pads. The maps of both runs
are ``runs/ir_func_*.png`` and ``runs/ir_shift_*.png``. The shift power in
the core, 23.17 mW, agrees with OpenROAD's 23.26 mW of the earlier project
check and not with the router's 20.06 mW (tools README, Power).

Worst slacks, and the flow's per-mode timing reports of the same layout
(``make timing``, ``scripts/timing_correlation.py``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - hold, flow (ns)
     - hold, sign-off (ns)
     - setup, flow (ns)
     - setup, sign-off (ns)
   * - func, bist
     - slow
     - +0.375
     - +0.375
     - +0.264
     - +0.277
   * - func, bist
     - fast
     - +0.135
     - +0.135
     - +3.314
     - +3.314
   * - shift
     - slow
     - +0.375
     - +0.375
     - +2.155
     - +2.154
   * - shift
     - fast
     - +0.135
     - +0.135
     - +2.454
     - +2.454

Hold agrees within 1 ps; setup at the slow corner in func mode reads 14 ps
pessimistic in the flow.

The project's checks in the same ``make signoff``: floorplan 32 of 32
(utilisation 0.518), IR feed points as configured, memory BIST simulation
14 of 14, reset check, clock skew and shift-edge offsets (all pass, shift
groups 0.094 to 0.410 ns of skew at the slow corner, offsets 9.840 to
10.184 ns), hold buffers 2.59%. The scan shift simulation failed on chain 6
(251 unknown bits, the RS syndromes behind their clock gate), a four-state
start-up effect of the bench described in its commit ``6ccefae``; with the
bench fixed it passed 12 of 12 on the same netlist (excerpts in `Gate-level
simulations <gate_sims.rst>`__).

release-1: release bars
-----------------------

The same checkout and build folder as signoff-7 (commit ``1c18762`` with the
figures that signoff-7 recorded), ``signoff run signoff/helston.toml
--release -j 12`` with its own ``--out`` (26 minutes)::

    PASS  record       19 of 19 items passed
    figures: bench_frame_cycles=1.3686e+05 synth_cells=29969 die_area_um2=7.7841e+06
        cell_area_um2=5.8181e+05 wire_length_um=2.402e+06 power_mw=60.659 period_ns=10
        setup_slack_ns=0.27738 hold_slack_ns=0.1349 ...
    SIGNOFF PASS helston: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of signoff-7 passed again under the release bars, and the
figures equal those recorded. This is release 1.0.

signoff-8: make signoff of the release commit
---------------------------------------------

Commit ``6f4fb0e``, a clean checkout with an empty build folder, ``make
signoff`` (39 minutes in all). Synthesis and layout came out identical to
signoff-7's, byte for byte in the netlist and the final DEF. The main
configuration::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS helston: 30 passed; not applicable: frozen, rebuilt, levels, faults

The shift variant passed power (61.68 mW) and IR, and every project check
passed in the same run: floorplan 32 of 32, IR feed points, scan shift
simulation 12 of 12, memory BIST simulation 14 of 14, reset check, clock
skew and shift-edge offsets, and hold buffers (2.59%).


signoff-9: first make signoff of release 1.1
--------------------------------------------

Commit ``e8b16ea``, a clean checkout with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record``. Synthesis and the release 1.0 layout came
out identical to signoff-8's, byte for byte in the netlist and the final
DEF, and the main configuration passed::

    SIGNOFF PASS helston: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO's configuration failed at once::

    error run: design: there is no file build/eco1/design.json
    error run: files.synth: there is no file build/eco1/synth/helston_chip.v

``make eco1`` had built only the layout, not the patched sources and their
synthesis. The ECO checks then overrode ``RTL`` for the reset check, which
reached the release 1.0 synthesis through the clock check's extraction
prerequisites and rebuilt 1.0 from the patched RTL, so the ECO stage
stopped on the changed netlist (design review, E9). ``make eco1`` now
builds the patched sources and their synthesis, and the reset check takes
``RESET_RTL``.

signoff-10: make signoff of release 1.1
---------------------------------------

Commit ``7d1c505``, a clean checkout with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record`` (81 minutes in all). The release 1.0
netlist and final DEF again equal signoff-8's byte for byte. Release 1.0::

    SIGNOFF PASS helston: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.1, the ECO::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          29 of 29 items passed
    SIGNOFF PASS helston_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: cells added, removed, resized and moved 0, nets rerouted 2,
setup +0.277 ns, hold +0.135 ns, power 60.66 mW, IR drop 0.174%. Both shift
variants passed power (61.68 mW) and IR (0.137%). The project's checks
passed on both layouts: floorplan, IR feed points, scan shift simulation 10
of 10, memory BIST simulation 14 of 14, reset check (on the 1.0 and on the
patched RTL), clock skew and shift-edge offsets, hold buffers (2.59%), and
on 1.1 also the overflow case (fails on the 1.0 RTL with ``OVERFLOW_COUNT
... reads 3, expected 4``, passes on 1.1), the ECO slack table and the fill
timing (closure record, Release 1.1 ECO).

release-2: release bars of release 1.1
--------------------------------------

``signoff run signoff/helston_eco1.toml --release`` on signoff-10's build
(26 minutes)::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS helston_eco1: 31 passed; not applicable: rebuilt, levels, faults

signoff-11: make signoff of the three releases, stopped after 1.0
-----------------------------------------------------------------

Commit ``a1dec87``, a clean checkout with an empty build folder, ``make
signoff SIGNOFF_FLAGS=--record``. It built the three layouts (1.0, 1.1 and
1.2), each equal byte for byte to the development build's final DEF, and
judged release 1.0::

    PASS  drc          3 of 3 items passed, 4596 s
    SIGNOFF PASS helston: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable since that checkout had no lock folder beside
it; the runs below had one. The drc check alone took 77 minutes, so the run
was stopped by hand after this verdict, before the 1.0 shift variant, the
1.0 project checks and the whole release 1.1 part, which were not run in
this build. A whole run of ``helston_eco2`` then started on the same build
failed electrical on one pin (design review, F12); it was stopped, and the
gates far from their pins took strength 2 (commit ``357dbbe``).

signoff-12: release 1.2 on signoff-11's build
---------------------------------------------

Commit ``357dbbe`` pulled into signoff-11's checkout, then ``make eco2``,
which rebuilt only the 1.2 layout (equal byte for byte to the development
build's). On that build:

- ``signoff run signoff/helston_eco2.toml --record --only
  bench,size,placement,sdc,constrained,exceptions,slack,power,routing``
  recorded the figures that release-3's record check reads (9 passed,
  ``runs/signoff.csv``): power 60.66 mW, setup +0.2764 ns, hold +0.1349 ns,
  136,861 frame cycles.
- ``make eco2-checks``: the hold case fails on the 1.1 RTL (``BENCH FAIL
  ... functional outputs or macro reads while scan_en was high``) and passes
  on 1.2's; the scan case fails on the 1.1 netlist (10 passed, 19 failed,
  every hold check fails) and passes on 1.2's (29 passed); floorplan 32 of
  32; IR feed points; scan shift simulation 29 of 29 with hold checks;
  memory BIST simulation 14 of 14; reset check on the patched RTL; clock
  skew and shift-edge offsets as in release 1.1; hold buffers 2.59%; fill
  timing with no negative slack (+0.191 ns setup, +0.125 ns hold). The ECO
  slack table fails, as listed: the worst setup of func and bist at the
  slow corner falls from 0.264 to 0.263 ns.
- the shift variant (``ECO2_SHIFT_CHECKS`` with the specification's
  bounds): bench, frozen, placement, routing, power, IR and goals all pass
  (7 passed): 42.37 mW, of which the macros draw 0.9653 mW (at most 1.0)
  and the pads 25.4144 mW (at most 25.42); IR drop 0.112% on ``VDD`` and
  0.100% on ``VSS``; 229 nets rerouted.
- release 1.1's shift variant again (``--only power,ir``, both pass), as
  the "before" of the shift power record.

release-3: release bars of release 1.2
--------------------------------------

``signoff run signoff/helston_eco2.toml --release`` on signoff-12's build::

    PASS  frozen       5 of 5 items passed, 503 s
    PASS  coverage     3 of 3 items passed, 758 s
    PASS  mutants      2 of 2 items passed, 2970 s
    PASS  drc          3 of 3 items passed, 3359 s
    PASS  lvs          29 of 29 items passed, 3400 s
    PASS  goals        15 of 15 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): macro_power_margin_mw, pad_power_margin_mw, power_high_margin_mw, power_low_margin_mw
    SIGNOFF FAIL helston_eco2-func (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

57 minutes. Every other check passed: lock, electrical (the slew fix of
F12 holds), slack (+0.27641 ns setup, +0.13491 ns hold), equiv and rtl with
``scan_en`` at 0, IR 0.174%, coverage 98.8% of lines and 98.1% of branches,
mutants 27 of 30 and 15 of 20. The record check failed because signoff-12's
recording run left out the goals check, whose four margin figures the
record reads. A recording run of ``bench,power,goals`` then recorded them
(``runs/signoff.csv``); it ends in FAIL on goals, whose other figures come
from checks that it left out.

release-4: release bars of release 1.2, again
---------------------------------------------

``signoff run signoff/helston_eco2.toml --release`` on the same build, with
the goal margins recorded (49 minutes)::

    PASS  lvs          29 of 29 items passed, 2911 s
    PASS  drc          3 of 3 items passed, 2927 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS helston_eco2-func: 31 passed; not applicable: rebuilt, levels, faults


signoff-13: make signoff of the three releases from a clean checkout
--------------------------------------------------------------------

Commit ``b255891``, a clean checkout with an empty build folder and the
lock folder beside it, ``make signoff SIGNOFF_FLAGS=--record`` (152
minutes). It built the three layouts, whose final DEFs equal signoff-11's
and the development build's byte for byte, and ran every step of the
target. Release 1.0::

    PASS  lvs          29 of 29 items passed, 1544 s
    PASS  drc          3 of 3 items passed, 2323 s
    SIGNOFF PASS helston: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.1::

    PASS  frozen       5 of 5 items passed, 269 s
    PASS  lvs          29 of 29 items passed, 1598 s
    PASS  drc          3 of 3 items passed, 2460 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS helston_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.2::

    PASS  frozen       5 of 5 items passed, 232 s
    PASS  gatesim      24 of 24 items passed, 1244 s
    PASS  rtl          7 of 7 items passed, 1550 s
    PASS  lvs          29 of 29 items passed, 1797 s
    PASS  drc          3 of 3 items passed, 2322 s
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS helston_eco2-func: 30 passed; not applicable: rebuilt, levels, faults, record

The shift variants of 1.0 and 1.1 passed power and IR (2 passed each);
1.2's passed bench, frozen, placement, routing, power, IR and goals (7
passed): 42.37 mW, macros 0.9653 mW, pads 25.4144 mW, IR drop 0.112%, 229
nets rerouted. The figures that ``--record`` wrote to ``runs/signoff.csv``
equal the committed ones (setup +0.27641 ns, hold +0.13491 ns, power 60.66
mW, 136,861 frame cycles). The project's checks passed on each layout:
floorplan 32 of 32, IR feed points, scan shift simulation (10 of 10 on 1.0
and 1.1, 29 of 29 with hold checks on 1.2), memory BIST simulation 14 of
14, reset check, clock skew (``core_clk`` 0.359 ns slow) and shift-edge
offsets (9.840 to 10.184 ns slow), hold buffers 2.59%, and on the ECOs
the overflow case (fails on the 1.0 RTL, passes on 1.1), the hold case
(fails on the 1.1 RTL, passes on 1.2), the scan case (fails on the 1.1
netlist with 10 passed and 19 failed, passes on 1.2's with 29 passed), the
fill timing with no negative slack (1.2: +0.191 ns setup, +0.125 ns hold)
and 1.1's ECO slack table. The target ended with exit 2 on one step alone,
1.2's ECO slack table, the listed miss: the worst setup of func and bist
at the slow corner falls from 0.264 to 0.263 ns in the flow's timing.

release-5: release bars of release 1.2 on signoff-13's build
------------------------------------------------------------

``signoff run signoff/helston_eco2.toml --release`` on signoff-13's build
(30 minutes)::

    PASS  mutants      2 of 2 items passed, 1550 s
    PASS  drc          3 of 3 items passed, 1636 s
    PASS  lvs          29 of 29 items passed, 1798 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS helston_eco2-func: 31 passed; not applicable: rebuilt, levels, faults

signoff-14: make signoff of the four levels from a clean checkout
-----------------------------------------------------------------

Commit ``45e76cb``, a clean checkout with an empty build folder and the
lock folder beside it, ``make signoff SIGNOFF_FLAGS=--record`` (111 minutes,
the four levels side by side after 17 minutes of builds). The final DEFs of
releases 1.0, 1.1 and 1.2 equal signoff-13's byte for byte (``165621b9dd80``,
``ecf51daa7c00``, ``f55960007c08``), and the compact part's equals the
development build of compact-9 (``c4a65816346c``)::

    SIGNOFF PASS helston: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS helston_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS helston_eco2-func: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL  gatesim      23 of 24 items passed, 3665 s
            fail final/test=bist,seed=10: fails from seed1, seed2, seed3, ones: BENCH FAIL 2451640.1 ns: 18 macro accesses around a change of BIST_EN
    SIGNOFF FAIL helston_compact (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record

Every shift variant passed: power and IR on 1.0 and 1.1, bench, frozen,
placement, routing, power, IR and goals on 1.2 (7 passed, goals 13 of 13,
from its own shift configuration), and bench, placement, routing, power, IR
and goals on the compact part (6 passed; macros 0.964 mW, pads 25.416 mW,
42.61 mW in all, IR drop 0.123%). The figures of 1.0, 1.1 and 1.2 that
``--record`` wrote equal the committed ones; release 1.2's functional run no
longer records the shift margins, which its shift configuration now holds,
and the compact part's rows are new.

The project's checks passed on 1.0 and 1.1, and on 1.2 but for its listed
ECO slack table (the 1 ps setup loss). On the compact layout the floorplan
check (3 of 3 after the scan swap, 34 of 34 routed), the spare report (501
of 588 held pins within 100 um), fill timing (setup +0.189 ns, hold
+0.128 ns with fill), IR feed points, scan shift simulation 29 of 29, BIST
simulation 14 of 14, the reset check and the hold-buffer check (2.51%)
passed. The clock check's skew and offset items passed, and its four
parasitics items failed on the spares' 540 open outputs. Commit ``65cc133``
mends that check, and the fixed check run on signoff-14's compact layout
passes all 28 items.

The compact part's gate-level failure is the chip bench's scan window at the
end of the BIST run on the final netlist. Its gate-level runs on the
synthesis netlist, which has no chains, pass, and the same run on the
development layout compact-6 passed. Each of the 18 reports is a macro clock
edge with ``MEN`` or ``BIST_MEN`` at 1 while ``BIST_EN`` changes, from the
first cycles of the window on::

    helston_tb.dut.u_u_core.u_capture.u_buffer.u_smem0.u_macro: access around a change of A_BIST_EN at 2443668000

``BIST_EN`` is decoded from the BIST engine's state flops, which shift in
the window, and release 1.2 holds neither ``BIST_EN`` nor ``MEN`` in shift.
The compact chains, stitched by its own placement, bring changing data into
those flops. The row in ``signoff/pending`` gives the cause and the fix.

release-6: release bars of the compact part on signoff-14's build
-----------------------------------------------------------------

``signoff run signoff/helston_compact.toml --release`` on signoff-14's build
at commit ``45e76cb`` (35 minutes)::

    PASS  mutants      2 of 2 items passed, 1459 s
    PASS  lvs          29 of 29 items passed, 1697 s
    PASS  drc          3 of 3 items passed, 1845 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL helston_compact (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults

Every check but the gate-level one passed under the release bars, and the
recorded figures equal signoff-14's. The gate-level item fails as in
signoff-14, since the release bars allow nothing open, and the part is not
signed off.

signoff-15: make signoff of the four levels from a clean checkout
-----------------------------------------------------------------

Commit ``ff8529d``, a clean checkout with an empty build folder and the
lock folder beside it, ``make signoff SIGNOFF_FLAGS=--record`` (131
minutes: 15 of builds, then 116 with the levels two at a time, the compact
part and release 1.2 first). The machine's used memory peaked at 33.0 GiB
without swap, development runs of the compact part beside it in its second
hour included. The final DEFs of releases 1.0, 1.1 and 1.2 equal
signoff-14's byte for byte (``165621b9dd80``, ``ecf51daa7c00``,
``f55960007c08``), and the compact part's equals the development build of
the same commit (``b27219c7f9f6``)::

    SIGNOFF PASS helston: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS helston_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS helston_eco2-func: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL  design       13 of 14 items passed, 3 s
            fail bench/runs: 13 runs (at most 12)
    PASS  gatesim      26 of 26 items passed, 2006 s
    SIGNOFF FAIL helston_compact (not signed off): 28 passed; failed: design; not applicable: frozen, rebuilt, levels, faults, record

The compact part is release 2.0's synthesis on plan compact-9 with the
working Viterbi fence, the spares facing the pads, the tree leaves at
100 ps and the quiet chain ends. Its one failure is the chip testbench's
run count: the scan case stood as a thirteenth run, over the
specification's twelve. Every gate-level run passed, the BIST run's scan
window among them, so the pending row of signoff-14's item asked to go.
Commit ``ea38485`` moves the case into the ``scan_clock`` run.

Every shift variant passed, the compact part's with macros at 0.933 mW and
pads at 25.415 mW (43.58 mW in all, IR drop 0.110%). The project's checks
passed on 1.0, 1.1 and the compact part, and on 1.2 but for its listed ECO
slack table (the 1 ps setup loss). On the compact layout: the floorplan
check (4 of 4 after the scan swap, 37 of 37 routed), the spare report (13
of 16 pad pins, 496 of 572 macro pins), the scan case (fails on release
1.2's netlist with 1,619 accesses in its form of that commit, passes on the
compact netlist), both proofs, fill timing (setup +0.166 ns, hold
+0.098 ns with fill), IR feed points, the scan shift simulation 39 of 39,
the BIST simulation 14 of 14, the reset check, the clock check and the
hold-buffer check (2.63%). Functional power is 61.40 mW, over the 61.27 mW
that the part keeps from release 1.2 (closure record, Release 2.0's
closure). The figures of 1.0, 1.1 and 1.2 that ``--record`` wrote equal the
committed ones, and the compact part's rows are new.

release-7: release bars of the compact part on signoff-15's build
-----------------------------------------------------------------

signoff-15's build, brought to commit ``ea38485``'s patch and case target:
``make compact`` made the 2.0 sources, their synthesis and the layout again,
and the final DEF came out equal (``b27219c7f9f6``). Then
``signoff run signoff/helston_compact.toml --release`` (30 minutes)::

    PASS  design       14 of 14 items passed, 3 s
    PASS  gatesim      24 of 24 items passed, 1066 s
    PASS  mutants      2 of 2 items passed, 1371 s
    PASS  drc          3 of 3 items passed, 1763 s
    PASS  lvs          29 of 29 items passed, 1786 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS helston_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The chip testbench has twelve runs again, the scan case closing the
``scan_clock`` run, and every gate-level run passes on the synthesis and the
final netlist from every start state. The recorded figures equal
signoff-15's. The project's checks were not run again on this build; the
scan case in its final form was run on the same netlists in the
development build (compact record, Macro selects in shift).

signoff-16: make signoff of the four levels from a clean checkout
-----------------------------------------------------------------

Commit ``a78d691``, a clean checkout with an empty build folder and the
lock folder beside it, ``make signoff SIGNOFF_FLAGS=--record`` (113
minutes: 13 of builds, then 100 with the levels two at a time, the compact
part and release 1.2 first). The machine's used memory peaked at 32.3 GiB
without swap, with a clean CI run of the same commit beside the builds
(420 s, 15 of 15 steps passed). The final DEFs of releases 1.0, 1.1 and 1.2
equal signoff-15's byte for byte (``165621b9dd80``, ``ecf51daa7c00``,
``f55960007c08``, MD5), and the compact part's equals the development
build compact-14 of the same flow (``68160a67dd41``; ``d4ddf957f29f`` by
SHA-256)::

    SIGNOFF PASS helston_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS helston_eco2-func: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS helston: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS helston_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    == sign-off levels: 100 minutes, peak memory 32.3 GiB

The compact part is release 2.0's synthesis on plan compact-9 with the
working Viterbi fence and the leaves of its registers inside it, the spares
facing the pads, the tree leaves at 100 ps and the quiet chain ends. Its
gate-level runs passed 24 of 24, DRC 3 of 3 and LVS 29 of 29. Every shift
variant passed, the compact part's with macros at 0.933 mW and pads at
25.415 mW (43.56 mW in all, IR drop 0.110%). The project's checks passed on
1.0, 1.1 and the compact part, and on 1.2 but for its listed ECO slack
table (the 1 ps setup loss), so ``make signoff`` ended with exit status 2
on that level alone, as in signoff-15. On the compact layout: the floorplan
check (4 of 4 after the scan swap, 38 of 38 routed, ``fence_leaves``
among them), the spare report (13 of 16 pad pins, 497 of 572 macro pins),
the scan case (fails on release 1.2's netlist with 1,494 accesses, passes
on the compact netlist), both proofs, fill timing (setup +0.190 ns, hold
+0.129 ns with fill), IR feed points, the scan shift simulation 39 of 39,
the BIST simulation 14 of 14, the reset check, the clock check and the
hold-buffer check (2.67%). Functional power is 61.27 mW (61.267), inside
the 60.05 to 61.27 mW that the part keeps from release 1.2. The figures of
1.0, 1.1 and 1.2 that ``--record`` wrote equal the committed ones, and the
compact part's rows moved with the new layout (setup 0.261 to 0.252 ns,
hold 0.103 to 0.128 ns, power 61.396 to 61.267 mW, wire 3.03 to 2.99 m,
excepted endpoints 10,316 to 10,310).

release-8: release bars of the compact part on signoff-16's build
-----------------------------------------------------------------

signoff-16's build as it stood, ``signoff run signoff/helston_compact.toml
--release -j 14`` (25 minutes)::

    PASS  design       14 of 14 items passed, 3 s
    PASS  gatesim      24 of 24 items passed, 817 s
    PASS  mutants      2 of 2 items passed, 1042 s
    PASS  lvs          29 of 29 items passed, 1243 s
    PASS  drc          3 of 3 items passed, 1472 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS helston_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passes under the release bars, and the figures equal those
that signoff-16 recorded. Release 2.0 is signed off on commit ``a78d691``.

signoff-17: make signoff of the four levels from a clean checkout
-----------------------------------------------------------------

Commit ``ec02b73``, a clean checkout with an empty build folder and the
lock folder beside it, ``make signoff SIGNOFF_FLAGS=--record`` (124
minutes: 13 of builds, then 111 with the levels two at a time, the compact
part and release 1.2 first). The machine's used memory peaked at 31.6 GiB
without swap. The final DEFs of releases 1.0, 1.1 and 1.2 equal
signoff-16's byte for byte (``165621b9dd80``, ``ecf51daa7c00``,
``f55960007c08``, MD5), and the compact part's equals the development build
compact-16 (``f146a515b0bf``; ``e397bbb5261b`` by SHA-256)::

    SIGNOFF PASS helston_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL helston_compact-shift (not signed off): 5 passed; failed: goals; not run: ...
    SIGNOFF PASS helston_eco2-func: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS helston: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS helston_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    == sign-off levels: 111 minutes, peak memory 31.6 GiB

The compact part is release 2.1: release 2.0's plan and flow with the
chains in serpentine order, on the synthesis of the 2.1 sources. Its
gate-level runs passed 24 of 24, DRC 3 of 3 and LVS 29 of 29, mutants 26 of
30 and 16 of 20, coverage 99.1% of lines and 98.3% of branches. Its shift
variant passed bench, placement, routing, power and IR, and failed one goal::

    FAIL  goals        5 of 6 items passed, 0 s
            fail pad_power_margin_mw: -0.0040953 (at least 0)

Shift pad power reads 25.4241 mW against the bound of 25.42 mW, with macros
at 0.917 mW (42.12 mW in all, IR drop 0.098%). ``make power-groups`` on the
shift variants of release 1.2 and 2.1 puts the difference in the scan-out
pads, which toggle a few times more in the workload's window with the
longer chains (shift power record, Release 2.1). The compact level
therefore ended with exit status 2, and release 1.2's level with exit
status 2 on its listed ECO slack table, as in signoff-16; releases 1.0 and
1.1 ended with 0.

The project's checks passed on the compact layout: the floorplan check (4
of 4 after the scan swap, 39 of 39 routed, ``scan_order`` and
``fence_leaves`` among them), the spare report (13 of 16 pad pins, 487 of
572 macro pins), the scan case, the decoder cases (fail on release 2.0's
RTL on their six cases alone, pass on 2.1's), the changed unit benches,
the proof, fill timing (setup +0.122 ns, hold +0.110 ns with fill), IR feed
points, the scan shift simulation 39 of 39, the BIST simulation 14 of 14,
the reset check, the clock check and the hold-buffer check (2.84%).
Functional power is 61.18 mW (61.184), 86 uW inside 60.05 to 61.27 mW. The
figures of 1.0, 1.1 and 1.2 that ``--record`` wrote equal the committed
ones, and the compact part's rows moved with the new layout (setup 0.252 to
0.190 ns, hold 0.128 to 0.109 ns, power 61.267 to 61.184 mW, wire 2.99 to
2.31 m, excepted endpoints 10,310 to 10,104).

release-9: release bars of the compact part on signoff-17's build
-----------------------------------------------------------------

signoff-17's build as it stood, ``signoff run signoff/helston_compact.toml
--release -j 14`` (31 minutes)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  gatesim      24 of 24 items passed, 1112 s
    PASS  mutants      2 of 2 items passed, 1448 s
    PASS  lvs          29 of 29 items passed, 1694 s
    PASS  drc          3 of 3 items passed, 1834 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS helston_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the compact configuration passes under the release bars,
and the figures equal those that signoff-17 recorded. Release 2.1 is not
signed off, since its shift configuration failed the pad power goal in
signoff-17.

signoff-18: make signoff of both levels from a clean checkout
-------------------------------------------------------------

Commit ``eb4b379``, a clean checkout with an empty build folder and the
lock folder beside it, ``make signoff SIGNOFF_FLAGS=--record`` (104
minutes: 11 of builds, then 93 with both levels side by side). The ECO
flows of releases 1.1 and 1.2 are no longer part of it. The machine's used
memory peaked at 26.1 GiB without swap. Release 1.0's final DEF equals
signoff-17's byte for byte (``165621b9dd80``, MD5), and the compact part's
equals the development build compact-22 (``197a66f7ae82``;
``4a27dba092c5`` by SHA-256)::

    SIGNOFF PASS helston_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PARTIAL helston_compact-shift (not signed off): 6 passed; not run: ...
    SIGNOFF PASS helston: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    == sign-off levels: 93 minutes, peak memory 26.1 GiB

The compact part is release 2.2: release 2.1's plan and flow with a
repeater under each scan-in pad, the scan clock's root a buf_2 under its
pad and the tree's leaves at 120 ps, on the synthesis of the 2.2 sources.
Its gate-level runs passed 24 of 24, DRC 3 of 3 and LVS 29 of 29, mutants
27 of 30 and 16 of 20, coverage 99.1% of lines and 98.3% of branches. Its
shift configuration passed every check it runs (placement, bench, power,
routing, IR and goals), the partial status naming the checks that it does
not run::

    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=42.083 macro_power_margin_mw=0.086863 pad_power_margin_mw=0.00016658

Shift pad power reads 25.41983 mW against the bound of 25.42 mW, with
macros at 0.913 mW (42.08 mW in all, IR drop 0.108%). Both levels ended
with exit status 0, and ``make signoff`` with 0.

The project's checks passed on the compact layout: the floorplan check (4
of 4 after the scan swap, 39 of 39 routed), the spare report (13 of 16 pad
pins, 496 of 572 macro pins), the scan case (fails on release 1.0's
netlist with 1,494 accesses and 3 write collisions, passes on the compact
netlist), the decoder cases (fail on release 2.1's RTL on their cases
alone, pass on 2.2's), the changed unit benches, the proof, fill timing
(setup +0.238 ns, hold +0.108 ns with fill), IR feed points, the scan shift
simulation 39 of 39, the BIST simulation 14 of 14, the reset check, the
clock check and the hold-buffer check (2.79%). Functional power is 61.08 mW
(61.077), 193 uW inside 60.05 to 61.27 mW. The figures of 1.0 that
``--record`` wrote equal the committed ones, and the compact part's rows
moved with the new layout (setup 0.190 to 0.306 ns, hold 0.109 to 0.101
ns, power 61.184 to 61.077 mW, cells 30,441 to 30,429 in the synthesis,
excepted endpoints 10,104 to 10,090).

release-10: release bars of the compact part on signoff-18's build
------------------------------------------------------------------

signoff-18's build as it stood, ``signoff run signoff/helston_compact.toml
--release -j 14`` (43 minutes)::

    PASS  design       14 of 14 items passed, 3 s
    PASS  gatesim      24 of 24 items passed, 1847 s
    PASS  drc          3 of 3 items passed, 1849 s
    PASS  mutants      2 of 2 items passed, 2216 s
    PASS  lvs          29 of 29 items passed, 2564 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS helston_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the compact configuration passes under the release bars, and
the figures equal those that signoff-18 recorded. With the shift
configuration's goals met in signoff-18, release 2.2 is signed off on commit
``eb4b379``.

signoff-19: make signoff of both levels from a clean checkout
-------------------------------------------------------------

Commit ``367b531``, a clean checkout with an empty build folder and the
lock folder beside it, ``make signoff SIGNOFF_FLAGS=--record`` (92
minutes: 10 of builds, then 82 with both levels side by side). The
machine's used memory peaked at 28.9 GiB without swap. Release 1.0's final
DEF equals signoff-18's byte for byte (``165621b9dd80``, MD5), and the
compact part's equals the development build compact-24 (``7654752e8c1c``;
``3280e78d6f60`` by SHA-256)::

    SIGNOFF PASS helston_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PARTIAL helston_compact-shift (not signed off): 5 passed; open: goals; not run: ...
    SIGNOFF PASS helston: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    == sign-off levels: 82 minutes, peak memory 28.9 GiB

The compact part is release 2.3: release 2.2's plan and flow on the
synthesis of the 2.3 sources. Its gate-level runs passed 24 of 24, DRC 3 of
3 and LVS 29 of 29, mutants 27 of 30 and 16 of 20, coverage 99.1% of lines
and 98.1% of branches. Its shift configuration passed placement, bench,
power, routing and IR, and 5 of its 6 goals; the pad power goal is open on
the pending list::

    OPEN  goals        5 of 6 items passed, 0 s
            fail pad_power_margin_mw: -0.014995 (at least 0) [open: release 2.3's shift pad power reads 25.43500 mW ...]
    figures: ... power_mw=42.125 macro_power_margin_mw=0.078746 pad_power_margin_mw=-0.014995

Shift pad power reads 25.43500 mW against the bound of 25.42 mW, with
macros at 0.921 mW (42.13 mW in all, IR drop 0.107%). Both levels ended
with exit status 0, and ``make signoff`` with 0, since the one miss is on
the pending list.

The project's checks passed on the compact layout: the floorplan check (4
of 4 after the scan swap, 39 of 39 routed), the spare report (13 of 16 pad
pins, 491 of 572 macro pins), the scan case (fails on release 1.0's netlist
with 1,494 accesses and 3 write collisions, passes on the compact netlist),
the decoder cases (the ``polarity`` and ``slip`` runs fail on release 2.2's
RTL on ``turn_near`` and ``return_turn`` alone, and pass on 2.3's), the
changed unit benches, the proof, fill timing (setup +0.282 ns, hold +0.110
ns with fill), IR feed points, the scan shift simulation 39 of 39, the BIST
simulation 14 of 14, the reset check, the clock check and the hold-buffer
check (2.78%). Functional power is 60.85 mW (60.854), 416 uW inside 60.05
to 61.27 mW. The figures of 1.0 that ``--record`` wrote equal the committed
ones, and the compact part's rows moved with the new sources and layout
(setup 0.306 to 0.344 ns, hold 0.101 to 0.106 ns, power 61.077 to 60.854
mW, cells 30,429 to 30,623 in the synthesis, excepted endpoints 10,090 to
10,170).

release-11: release bars of the compact part on signoff-19's build
------------------------------------------------------------------

signoff-19's build as it stood, ``signoff run signoff/helston_compact.toml
--release -j 14`` (36 minutes)::

    PASS  design       14 of 14 items passed, 3 s
    PASS  lvs          29 of 29 items passed, 1757 s
    PASS  drc          3 of 3 items passed, 2032 s
    PASS  gatesim      24 of 24 items passed, 2098 s
    PASS  mutants      2 of 2 items passed, 2139 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS helston_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the compact configuration passes under the release bars, and
the figures equal those that signoff-19 recorded. The shift configuration's
pad power goal stays open in signoff-19, so release 2.3 is not signed off.

