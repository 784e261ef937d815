Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, and a second time later from the same documents.
Each row gives the failing case that was shown, its severity, the fix that
went into the specification, and the testbench run or layout run that covers
it. Runs of the testbench are named by their ``+test`` plusarg. A row whose
cover has not run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Pass one locks at theta + pi in half of all acquisitions. Pass two
       restores that phase with true known symbols and sits on the
       data-aided detector's unstable null, so it slips and fails a frame
       that pass one decoded.
     - serious
     - The start marker's polarity is kept with the loop state, and pass two
       adds pi to the restored phase when it was inverted.
     - ``polarity`` (inverted and upright carriers, frames from pass two)
   * - D2
     - The marker is recognised a traceback after the frame's first sample,
       so the loop state at that frame's start cannot be saved during
       acquisition.
     - serious
     - Acquisition runs the loop continuously and saves its state at the
       predicted next boundary; two-pass processing starts from that frame.
     - ``acquisition`` (random offset, and again after loss of lock)
   * - D3
     - A persistent pi slip at symbol 4,000 inverts every later byte, both
       codewords fail, and re-encoding the decoded bytes moves pass two's
       stable point to the same slip.
     - serious
     - Each pass runs 64 symbols into the next marker. When the two markers
       differ the slip is placed at the peak of path-metric growth, the bits
       after it are inverted and RS is tried again. Pass two uses Costas
       where a codeword stayed uncorrectable, and the output takes each
       codeword from the pass that corrected it.
     - ``slip``
   * - D4
     - After a datapath reset alone the read position returns to 0 while
       capture writes far ahead, so old samples are decoded again and sent as
       new frames.
     - serious
     - On release of either soft reset the read position is set to the
       capture write position, lock drops and the pass in progress ends.
     - ``resets`` (each soft reset mid-pass, no stale or repeated frame)
   * - D5
     - The locked cell figure allows 93,000 cells in the synthesised netlist
       against an estimate of 31,000.
     - serious
     - No change. The figure is a ceiling of twice the estimate. The count
       is tracked at every synthesis against 31,000, and ``NUM_ACS`` sizes
       the Viterbi decoder.
     - first synthesis, recorded in the runs table
   * - D6
     - Rotated sample macros have east-west Metal4 stripes, parallel to
       Metal5, so Metal5 straps cannot reach them.
     - serious
     - TopMetal1 straps cross the rotated macros' Metal4 stripes with stacked
       vias. Metal5 straps serve the upright macros.
     - the sign-off grid check (11 of 11 items) and macro check (27 of 27) on
       the first routed layout (Sign-off runs record)
   * - D7
     - Stacked survivor macros facing one way bury the lower one's 216 pins
       under the upper one's pinless edge.
     - serious
     - The survivor macros face each other across the fenced ACS array.
     - global route of the placed design (Global route record): 94 tracks
       of overflow at the survivor banks and the fence, of 2,726 in all,
       every edge with free tracks; detailed routing of the ECO layout ended
       with no violations (Sign-off runs record, signoff-5)
   * - D8
     - The last bits of each pass get a short traceback.
     - moderate
     - Covered by the run into the next marker, with the traceback started
       from the state that the marker's last six bits set.
     - ``workload`` (every byte of every frame checked)
   * - D9
     - The functional power window, pass two with every unit busy, never
       happens in a serial schedule.
     - moderate
     - Syndromes are computed as the codeword memory is written, and the
       previous frame drains from the output port during pass two. The
       window is printed by the workload run.
     - ``workload`` (``power_from_ns`` and ``power_to_ns``); the sign-off
       power check reads the activity of that window: 60.8 mW in signoff-5
       (Sign-off runs record)
   * - D10
     - The capture soft reset waits on ``sample_clk``, which the front end
       may have stopped.
     - moderate
     - The capture reset asserts the sample side asynchronously and each
       side releases through its own synchroniser.
     - ``resets`` (capture reset with ``sample_clk`` stopped, then
       restarted)
   * - D11
     - A ring access right after ``rst_n`` rises loses its first bits while
       the ring synchroniser still holds reset.
     - moderate
     - The ring's reset is specified to end 3 ``ring_clk`` edges after
       ``rst_n`` rises.
     - ``resets`` and ``ring`` (a write whose first bit is sampled on that
       edge)
   * - D12
     - Output data launched with the ``out_clk`` edge leaves about -0.5 ns
       of hold at the pins.
     - moderate
     - Data launch on the falling core edge 5 ns after ``out_clk`` rises;
       ``out_ready`` is a two-cycle path into a register enabled in one
       phase, with an assertion in the RTL.
     - ``flagged`` (random ``out_ready`` stalls); output port setup and hold
       met at the slow and fast corners in sign-off run signoff-5, whose
       slack check passed all 60 items (Sign-off runs record)
   * - D13
     - The north band does not fit beside the keep-out: 2,195 um of macros
       and keep-out on a 2,110 um core.
     - moderate
     - ``u_cw`` sits in the south band below the RS decoder, and every
       macro's place and orientation is set in the floorplan settings.
     - floorplan check in CI
   * - D14
     - Fourteen sample pads need 1,120 um of edge against a gap of at most
       541 um.
     - moderate
     - A 40 um channel between the core's west edge and the west macro
       column carries the pad wires to the FIFO.
     - global route of the placed design (Global route record): no overflow
       along the west channel
   * - L1
     - 8,288 samples are not a multiple of 10 soft symbols.
     - lesser
     - The carrier loop flushes its last part-filled word.
     - ``workload``
   * - L2
     - Clock gates tested by ``test_mode`` leave their enables untested in
       capture.
     - lesser
     - Clock gates take their test enable from ``scan_en``.
     - RTL structure
   * - L3
     - A macro's ``BIST_EN`` changing while ``MEN`` is active.
     - lesser
     - The engines idle ``MEN`` one cycle before and after each change.
     - ``bist``, and an assertion in the unit testbench of the engine
   * - L4
     - The re-encoder needs the previous frame's last six bits.
     - lesser
     - They are kept when a frame is output; on the first locked frame the
       first twelve symbols count as unknown.
     - ``workload``
   * - L5
     - SRAM views at the fast corner.
     - lesser
     - The macros' fast view, fast_1p32V_m55C, stands in for the fast
       corner.
     - fast-corner timing in the sign-off run
   * - L6
     - Utilisation has two readings.
     - lesser
     - Utilisation is cells plus macros over the core less the keep-out,
       measured after the scan swap.
     - floorplan check in CI
   * - L7
     - ``scan_en`` constant in every sign-off mode leaves the shift-to-capture
       gap unspecified.
     - lesser
     - The specification's modes section gives 40 ns, the constraints'
       bound on the ``scan_en`` path, between a change of ``scan_en`` and
       the next ``scan_clk`` edge (one period, 10 ns, until finding E2).
     - specification
   * - L8
     - The testbench's runs must fit 40 seconds.
     - lesser
     - Short runs use fast sample bursts; only the workload runs at 5 Msym/s.
     - sign-off bench check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A slip after data byte 10 leaves five true and 250 inverted bytes per
       codeword; RS decodes the complement, a valid codeword, and the
       inverted frame leaves as good. A second slip near the end makes the
       markers agree.
     - serious
     - Each pass takes its polarity from both markers. A pass whose
       codewords were corrected next to either marker takes neither
       codeword, and then neither does the other pass, so the frame is
       flagged (specification, RS decoder). A pass whose decode shows a
       turn next to both markers is left open in the same way (release
       2.3), where a marker shows a turn at a fixed excess or, from release
       2.4, at an excess a byte four times that of the whole pass, which
       from release 2.5 also needs four symbols against their sign next to
       the marker. Releases
       1.0 to 2.0 inverted a codeword corrected by 0xFF in both bytes next
       to each marker, release 2.1 needed corrections next to both markers
       where no slip was repaired, release 2.2 read no trace of a turn, and
       release 2.3 read it against the fixed figure alone, which F21, F22,
       F25, F26, F28 and F30 found wanting, and release 2.4 read channel
       errors as turns (F32).
     - ``slip`` (cases slip_edges, turn_return and turn_both, flagged
       since release 2.2, and noisy_turns, flagged since release 2.4),
       ``polarity`` (case turn_near, flagged since release 2.3, and
       slow_turns and soft_turns, flagged since release 2.4), ``make
       compact-decoder-case`` (case channel_errors, exact since release
       2.5)
   * - R2
     - Lock is never dropped, so a moved frame boundary or an overflow
       flags every frame until a host reset.
     - serious
     - Lock drops after ``LOCK_CONFIG.lose_frames`` consecutive frames with
       no marker and no corrected codeword, and at once on a capture
       overflow.
     - ``acquisition`` (case moved), ``overflow``
   * - R3
     - The tester cannot know the phase of the divided shift clocks.
     - serious
     - The divider is reset through a ``scan_clk`` synchroniser and
       ``status[0]`` shows ``shift_clk0`` in test mode.
     - ``test_mode``
   * - R4
     - The uncorrectable status cannot be matched to the frame on the port.
     - moderate
     - Each output slot keeps its frame's flag, and ``status[1]`` shows the
       flag of the frame on the port.
     - ``flagged`` (random stalls)
   * - R5
     - A capture reset clears the write position while the scheduler keeps
       running and starts a pass on old samples.
     - serious
     - The core side of the capture reset is synchronous, and the scheduler
       is held idle from its assertion until release.
     - ``resets``

Weaknesses found in testing
---------------------------

These were found by the model, the unit testbenches and the chip testbench
after both reviews. Their state after the first full pass is given here and
in the review of that pass below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 12 44

   * - id
     - case
     - severity
     - state
   * - W1
     - The slip locator takes the peak of the best path metric's growth over
       eight bytes. An abrupt pi jump costs only about six symbol errors, so
       the peak lands within four bytes of the jump in 20 to 24 of 30 seeds;
       a slip that builds up over 128 symbols, as a loop's own slip does, is
       placed correctly.
     - moderate
     - closed by F8 below.
   * - W2
     - In acquisition, a marker that arrives within about 100 symbols of the
       decoder's one-symbol skip (after 4,160 bits without a match) is missed,
       so lock takes one more frame.
     - lesser
     - see F9 below.
   * - W3
     - Five mutants of the sign-off draw (a best-state bit, one path-metric
       bit, the loop filter's carry clear, the slip locator's range, the
       carrier's saved pulse on stop) change nothing seen at the pins in any
       case tried.
     - lesser
     - see F7 below.

Review of the first full pass
-----------------------------

The sign-off command's run on the first routed, filled and sealed chip
(signoff-6) ended open, and the project's own checks left further gaps. Each
row gives the failing case, its severity, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The GDS had no Activ or GatPoly fill, so both global densities failed,
       and metal windows over the macros and beside the keep-out stayed
       under 25%. The kit's metal fill also entered the keep-out.
     - serious
     - The project's own fill script draws Activ, GatPoly and Metal1 to
       Metal5 fill clear of cells, macro obstructions and the keep-out, and
       Metal5 fill over the SRAMs.
     - sign-off drc check, signoff-7
   * - F2
     - ring_sdo, status, bist_done, bist_fail and scan_out, and the byte port
       in shift mode, had no board load, so their output paths were timed
       unloaded.
     - serious
     - 10 pF on every output pad in every mode, in the specification, the
       constraints and the sign-off configuration.
     - sign-off sdc, slack and electrical checks, signoff-7
   * - F3
     - The north and south supply pads fed the grid through up to 310 um of
       pad-ring bus, and the IR analysis was fed at hand-placed strap ends
       up to 255 um from the pads, two of them listed twice.
     - moderate
     - The core ring joins every core supply pad on all four edges, and the
       feed points are generated by query, one at each pad's connection.
     - sign-off grid and ir checks, signoff-7
   * - F4
     - The shift-workload IR drop came from a script of the project's own.
     - moderate
     - A shift variant of the sign-off configuration measures power and IR
       of the +test=shift run on the final netlist; the project's analysis
       is deleted.
     - sign-off power and ir checks of the shift variant, signoff-7 (shift variant)
   * - F5
     - The ECO timed hold with the router's extraction, whose vias had a
       tenth of their resistance and whose bond-pad nets carried 1.6 pF, so
       it read +0.100 ns where sign-off read +0.015 ns (shift, fast).
     - serious
     - The ECO reads OpenROAD's extraction with sign-off's rules and corner
       scaling, pads hold at both corners, repairs slew at the slow corner
       and pads hold again.
     - per-mode timing reports against the sign-off slack check
       (Timing correlation record), signoff-7
   * - F6
     - Global routing left overflow at the gap between u_smem2 and u_known
       and at the corner below u_surv0, where all north-south wires of the
       middle of the die had to pass.
     - moderate
     - u_known moves to x 900, y 520, and Metal4 and Metal5 keep no routing
       reserve.
     - global route of the final layout, no overflow (Global route record)
   * - F7
     - Five mutants survived, one more than the bar allows.
     - moderate
     - The corrected-codeword count is held to the model over the whole run.
       The remaining survivors change nothing at the pins in any case tried.
     - sign-off mutants check, signoff-7
   * - F8
     - The slip locator missed abrupt pi slips (W1), a failing unit test.
     - serious
     - Each byte is scored by five times the excess of its growth over the
       steps' smallest branch metrics plus a weight for each soft value by
       its distance from the nearer end, with the peak over four bytes
       (release 2.1; releases 1.0 to 2.0 scored the growth plus its excess,
       which F23 found wanting).
     - unit_viterbi_tb and make unit-slip-seeds (30 of 30), bench runs slip
       and slip_edges, ``make compact-unit`` and case slip_clean
   * - F9
     - A marker up to about 148 symbols after the decoder's one-symbol skip
       was missed in acquisition (W2), while the specification promises the
       first marker in the new alignment.
     - moderate
     - A trial stops at exactly 4,160 trellis steps and traces its last 64
       bits back from the best state, and the next trial starts at the
       symbol after the skipped one, so no symbol goes unsearched.
     - bench run acquisition with +offset=2845, and offsets 2745 to 2909
       (63 runs); the run is not among the twelve bench runs that sign-off
       allows
   * - F10
     - The byte port's phase assertion accepts the pins' reset value, and the
       scan_clock run dropped rst_n before test_mode rose, so the core's
       first test-mode reset was unchecked.
     - lesser
     - The bench checks at the pins that every change falls in the load
       phase unless a reset cleared them, and the scan_clock run raises
       test_mode first and checks the pins from that reset.
     - bench runs flagged and scan_clock
   * - F11
     - CI reused one fixed build folder, so a later run could pass on an
       earlier run's results.
     - lesser
     - Each CI run builds in a new empty folder, removed at its end.
     - CI

Review of release 1.0 and its ECO
---------------------------------

The review of release 1.0 found the faults below, and the runs of the
release 1.1 ECO found E7 to E9. Each row gives the failing case, its severity, the
fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``OVERFLOW_COUNT`` left out an overflow that met a datapath reset,
       while ``status[2]`` rose for it, so the operator's record of sample
       loss read low.
     - moderate
     - Release 1.1, an ECO of the 1.0 layout that moves one gate input
       (specification, Release 1.1 ECO).
     - the overflow run's new case (``make eco1-overflow-case``: fails on
       the 1.0 RTL, passes on 1.1), equiv, rtl and frozen in run
       signoff-10's ECO configuration
   * - E2
     - The specification's modes section gave a 10 ns stop point after
       ``scan_en`` changes, the constraints bound that path by 40 ns, and
       the slowest path takes 9.48 ns at the slow corner.
     - lesser
     - The specification and the integration notes state the 40 ns that
       the constraints bound.
     - constrained and slack checks in shift mode, signoff-10
   * - E3
     - Setup and hold were signed without the metal fill's capacitance,
       since sign-off's extraction reads the DEF, which holds no fill.
     - moderate
     - ``make fill-timing`` extracts a copy of the DEF with the GDS fill as
       a grounded net and times every mode at both corners. Grounded fill
       overstates floating fill, so its figures are an estimate. No slack
       goes negative.
     - fill timing of the ECO layout in signoff-10 (closure record, Release
       1.1 ECO)
   * - E4
     - The acquisition case with a marker right after the decoder's skip
       (``+offset=2845``) ran in nothing automatic.
     - lesser
     - ``make unit`` runs it, and fails if the offset no longer lands just
       after the skip.
     - ``make unit`` in CI
   * - E5
     - The scan shift simulation wrote a shift activity file that nothing
       read.
     - lesser
     - The file and its window are gone. The bench keeps its 400 random
       shifts, which check chain 0.
     - scan shift simulation, signoff-10
   * - E6
     - The README gave ``core_clk``'s skew at the fast corner, 0.109 ns,
       while the slow corner's is 0.359 ns.
     - lesser
     - The README gives the worst figure of each domain and shift group,
       with its corner.
     - clock check, signoff-10
   * - E7
     - The floorplan check asked a routed wire for shapes by a method that
       does not exist, so it could not run on the routed ECO layout.
     - lesser
     - It walks each wire with the wire decoder. It fails on a DEF with one
       signal wire moved to TopMetal1.
     - floorplan check of the ECO layout, signoff-10
   * - E8
     - The clock check used sign-off's parasitics only for the layout in
       ``build/pnr`` and extracted any other layout with the platform's
       rules, so on the ECO layout it read 0.333 ns of ``core_clk`` skew
       where sign-off's extraction gives 0.359 ns.
     - lesser
     - The make target hands the check the layout's extraction with
       sign-off's rules, and the check fails without it.
     - clock check of both layouts, signoff-10
   * - E9
     - In the first clean ``make signoff`` of release 1.1 (signoff-9) the
       ECO's configuration found no patched design or synthesis, since
       ``make eco1`` built only the layout, and the ECO checks' override of
       ``RTL`` reached the release 1.0 synthesis through the clock check's
       extraction prerequisites and rebuilt it from the patched RTL.
     - serious
     - ``make eco1`` builds the patched sources and their synthesis, and the
       reset check takes its own ``RESET_RTL``, so no check overrides
       ``RTL``.
     - signoff-10 from a clean checkout

Review of release 1.1 and the release 1.2 ECO
---------------------------------------------

The review of release 1.1 found F1 to F3, the runs of the release 1.2
ECO found F4 to F12, and the review of release 1.2 found F13 and F14. Each
row gives the failing case, its severity, the fix and the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - In scan shift the macros drew 7.12 mW and the pads 38.51 mW, since
       the macros' enables and data and the functional outputs follow the
       chain data.
     - moderate
     - Release 1.2 holds the macros' write and read enables, their BIST
       write data and the functional outputs at 0 while ``scan_en`` is 1
       (specification, Release 1.2 ECO).
     - the shift variant of the 1.2 configuration, ``make eco2-scan-case``
       and ``make eco2-hold-case``
   * - F2
     - The README's size row said it counted the final netlist, but the
       size check counts the netlist that ``files.synth`` names. For 1.1
       that is the synthesis of the patched RTL, which the layout does not
       use, so it read 28,438 cells against 1.0's 28,430 while the layout
       kept the same instances.
     - lesser
     - The README's row names the synthesis netlist and gives each
       release's figure beside the layout's placed cells.
     - size check of each configuration
   * - F3
     - The extraction and GDS rules compared file dates, so a new checkout
       with a kept build folder redid release 1.0's ECO extractions and
       both GDS files.
     - lesser
     - Each layout declares stamps of its DEF and scripts, and the GDS,
       finish, timing, fill-timing and hand-off rules follow content.
     - a fresh clone over a kept build folder reran none of them
   * - F4
     - The first ECO netlist named each new net after its gate, and the
       frozen check could not read it, since a Verilog module may not hold a
       cell and a net of one name.
     - lesser
     - The output nets take the suffix ``_y``.
     - frozen, in a partial run of the development layout
   * - F5
     - The first gate placement took the fillers nearest to each pin, and
       the router moved 18 neighbouring nets to reach the new gates' pins.
     - moderate
     - Gates go only where no Metal1 or Metal2 wiring covers their first
       width (``scripts/eco_clear_sites.py``). The router then moved none
       for the 38-gate version of the ECO and two for the final one.
     - nets rerouted in the frozen check
   * - F6
     - The BIST write data chains also feed scan inputs of other flops, so
       a gate at the chain's register would have held those scan inputs in
       shift and broken the chains.
     - serious
     - The ECO cuts each chain only on branches that lead to data pins
       alone, and fails if anything else lies behind a cut.
     - the ECO's own check, ``make eco2-scan-case`` (all chains shift)
   * - F7
     - One branch of ``u_smem0``'s data chain lies behind an odd number of
       inverters, so a gate forcing 0 there held 62 data pins at 1.
     - lesser
     - That branch takes a gate that forces 1.
     - the hold checks of the scan shift simulation
   * - F8
     - With strength-1 gates on the data branches, 11 data pins of
       ``u_smem2`` broke the macro's slew limit at the slow corner.
     - moderate
     - Branches that drive several pins take strength-2 gates.
     - electrical, in a partial run of the development layout
   * - F9
     - No choice of held enables brings the macros under 1.0 mW in shift,
       since the data pins draw 1.88 mW whatever the enables are.
     - moderate
     - The BIST write data is held too, one gate for each chain branch.
       The functional write data has a register for each bit and stays
       unheld.
     - macro power in the shift variant
   * - F10
     - Routed with its neighbours free, the 87-gate ECO moved two nets that
       it does not change (``_00987_`` and ``net3723``) by a jog each, so
       the frozen check counted 232 rerouted nets against the 230 whose
       pins change; three gate placements all moved some.
     - lesser
     - The changed nets are routed in a router session of their own with
       every other net held as fixed shapes, and their wiring is spliced
       into the placed layout (``flow/eco2_route.tcl``,
       ``scripts/eco_splice_def.py``).
     - nets rerouted in the frozen check, signoff-12
   * - F11
     - Routed with every other net held, the new wires took tracks beside
       the clock leaf of ``u_smem1``, and the chip's worst setup path,
       which launches from that macro, lost 3.6 ps in the flow's timing with
       sign-off's extraction.
     - moderate
     - In the routing session each clock net's shapes on Metal3 to Metal5
       stand 0.22 um wider than its wires. The loss fell to about 1 ps,
       which stays open (Release 1.2 ECO in the closure record).
     - ``make eco2-timing`` and the slack check, signoff-12
   * - F12
     - With the changed nets routed around held wiring, the strength-1 gate
       82.8 um from ``u_smem3``'s ``A_BIST_REN`` gave that pin 0.623 ns of
       slew at the slow corner, over the macro's 0.595 ns limit.
     - moderate
     - A gate more than 50 um from its pins takes strength 2.
     - electrical, signoff-12
   * - F13
     - Release 1.2's configuration held its shift power bounds as
       variables that default to 1,000 mW, and only the Makefile's ``-D``
       gave the specification's 1.0 and 25.42 mW, so a shift run started by
       hand from the configuration held no bound.
     - moderate
     - The shift workloads of release 1.2 and of the compact part have
       configurations of their own that state the bounds, and the
       functional configuration states its own power bounds.
     - goals of the shift runs of ``make signoff``
   * - F14
     - The README's only layout picture was release 1.0's.
     - lesser
     - The compact part's picture stands beside it, drawn by
       ``make compact-picture``.
     - the README

Review of the compact derivative
--------------------------------

The plan of the compact derivative (specification, Compact derivative) was
reviewed before its layout, and found C1 to C5. The derivative's runs found
C6 to C10. Each row gives the failing case, its severity, the fix and the
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - In the first sketch the carrier loop and its macros stand west of
       the Viterbi block, as in release 1.0. East of the west block the
       core is about 1,013 um wide and the Viterbi block 784 um, which
       leaves under 230 um for ``u_soft`` (417 um wide), ``u_known`` and
       the carrier logic.
     - serious
     - The east region is stacked: the RS band at the bottom with
       ``u_cw``, ``u_known`` beside it and ``u_out`` at its east end, the
       Viterbi block above, and the carrier loop in the 205 um column
       west of the Viterbi block and the band above it, with ``u_soft`` at
       the top west of the keep-out.
     - the floorplan's fit check, the floorplan check's macro spacing, and
       the density and global-route overflow of each placement
       (compact plans in the placement record)
   * - C2
     - Moving the west block to the bottom of the smaller core would put its
       gap between the sample macros 250 um below the ``sample_clk`` and
       ``sample_valid`` pads, so their wires would run along the pad
       channel into the sample logic.
     - moderate
     - The west block is centred in height, and its 160.5 um gap faces
       both pads.
     - the floorplan check's sample gap
   * - C3
     - Spare flops are scan flops outside every chain, which the scan
       coverage check and the scan shift simulation count as unstitched.
     - moderate
     - Spare cells are named ``spare_*``, and the floorplan check and the
       scan chain script leave that pattern out, each saying how many it
       left out.
     - the floorplan check and the scan shift simulation of the compact
       netlist
   * - C4
     - Spare groups placed only on a grid over the logic stand up to
       250 um from the macros' pin edges and the pads, where the release
       1.2 ECO's held pins are, and a strength-1 gate that far away breaks
       the macros' 0.595 ns slew limit (F12).
     - moderate
     - Groups stand within 50 um of every macro's pin edge and along the
       east, south and north edges of the core, besides the grid.
     - the spare report
   * - C5
     - 490 rows give a core of 1,852.20 um, where the cells and macros
       after the scan swap fill 65.2%, above the plan.
     - lesser
     - The core has 491 rows, 1,855.98 um (64.9%).
     - the floorplan check's utilisation
   * - C6
     - With the survivor banks stacked, the 784 um wide bank ``u_surv1``
       stood between the fenced decoder and ``u_soft``, and the fetch and
       metric wires ran round its ends: the global route was 136 edges
       over capacity with ``u_surv1`` 20 um from the east edge, and 50 at
       40 um.
     - moderate
     - The banks stand side by side with the fence between them, so that
       its top and bottom face ``u_soft`` and the RS band. The global
       route came down to 3 edges, and the wire length from 3.00 to
       2.49 m.
     - the global route of each plan (placement record)
   * - C7
     - A 19.5 um channel between ``u_smem2`` and ``u_known`` took RS and
       carrier wires and overflowed.
     - lesser
     - ``u_known`` stands one halo from the west block.
     - global route
   * - C8
     - Under each TopMetal1 stripe the stacked rail vias leave the sample
       channel 9 vertical tracks a gcell, and the logic converging on the
       gap asked for 10 at one to six of them, with the channel 119.5 to
       139.5 um wide.
     - lesser
     - A partial placement blockage caps the channel beside the gap at 40%
       cell density. The global route then had no overflow.
     - global route
   * - C9
     - Rounded to the row grid, the banks at y 497 stood 8.9 um above
       ``u_out``, less than the 10 um halo.
     - lesser
     - The banks stand at y 500 (498.96 after rounding).
     - the floorplan check's macro spacing
   * - C10
     - The flow's repair merged the synthesis's tie cells and buffered the
       constant through inverters, and an ``sg13g2_inv_1`` at the end of
       one tree gave ``u_cw``'s mask pins 0.667 ns of slew at the slow
       corner, over the macro's 0.595 ns limit. The flow's own timing
       does not judge constant nets, so only sign-off saw it.
     - moderate
     - Before the placement stage's repairs, every load behind repeaters
       on a tie gets a tie cell of its own beside it and the 665 repeaters
       are removed, and each tie keeps one load.
     - electrical, in a partial run of the development layout

Review of release 2.0
---------------------

The review of the compact part's sign-off runs signoff-14 and release-6
found F15 to F19, and the item that those runs failed is F20. Each row
gives the failing case, its severity, the fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F15
     - The Viterbi fence bounds nothing. The synthesis names only registers
       by their hierarchy, so the fence's members at the floorplan were all
       registers, and the scan swap replaced every one of them, in release
       1.0 as well. In signoff-14's compact layout 605 of the 1,272 Viterbi
       registers stood outside it.
     - moderate
     - The compact part takes the fence's members after the swap, the
       registers and the logic that feeds their data inputs, and the fence
       keeps 40 um clear of the banks' halos. The floorplan check requires
       every Viterbi register in the fence and every member inside it.
       Release 1.0's layout stays as it is (placement record).
     - the floorplan check, signoff-16 (compact record); its wire cost,
       F17
   * - F16
     - Of the 16 pad pins that release 1.2's ECO held, 2 had a suitable
       spare within 100 um, and the spare report passed on all held pins
       together, 501 of 588.
     - moderate
     - A spare group stands at the core edge facing each of the east output
       pads, the south status pads and the north BIST done and fail pads
       that a row reaches, and the report holds pad pins and macro pins to
       80% each: 13 of 16 and 497 of 572 in signoff-16.
     - the spare report and the floorplan check's spare share, signoff-16
   * - F17
     - Functional power of the compact part rose to 62.16 mW from release
       1.2's 60.66 mW on a smaller die, over the specification's 61.27 mW,
       which the compact part keeps. The clock tree took larger leaves for
       the same loads (+0.91 mW), and four scan-out pads followed busier
       chain ends into their board loads (+0.55 mW).
     - moderate
     - The compact part's tree leaves aim at 100 ps (120 ps since release
       2.2, whose tree at 100 ps took buf_16 leaves and drew 61.33 mW), and
       every chain ends on
       a memory BIST engine's step or address register, which holds still
       in functional operation. Once the fence held its members (F15), the
       leaves of the fenced registers stood at its edges with 162 um of
       wire each on average, and the power was 61.40 mW in signoff-15:
       after the tree they now move to the middle of their loads inside
       the fence, and the floorplan check requires it. ``make
       power-groups`` splits a run's power by group and its pads by pin.
     - the power check of signoff-16 (61.27 mW), closure record (Compact
       derivative)
   * - F18
     - Shift pad power stood 4 uW under its bound of 25.42 mW, with no
       account by pin.
     - lesser
     - The shift power record gives every pad by pin. The scan-in pads
       drive 1,074 fF of core-side wire against release 1.2's 633 fF, which
       is the loss. A repeater beside each pad gave 6.3 uW back in a trial
       and was not taken (shift power record). The bound stays.
     - the shift variant of signoff-16
   * - F19
     - The four sign-off levels of ``make signoff`` ran side by side and held
       up to 44 GB of the machine's 47 GB, and signoff-14 needed a swap
       file to finish.
     - moderate
     - ``make signoff`` runs two levels at a time, the compact part and
       release 1.2 first, each with half the cores, and records the peak of
       the machine's used memory beside the level logs.
     - signoff-15 and signoff-16: two levels at a time, peak 33.0 and
       32.3 GiB, no swap
   * - F20
     - In shift the macros' selects ``MEN`` and ``BIST_MEN`` and each port's
       ``BIST_EN`` follow the chain data in releases 1.0 to 1.2, so a port is
       selected around a change of ``BIST_EN``, which the macro model forbids.
       The chip testbench's scan window at the end of its BIST run found 18
       such edges on signoff-14's compact netlist, and release 2.0's scan
       case (random data through every chain in test mode, at the end of
       the ``scan_clock`` run) finds 1,494 on release 1.2's netlist.
       Releases 1.0 to 1.2 keep it: a test program must take their
       memories' contents as undefined after a shift.
     - major
     - Release 2.0 holds ``MEN`` and ``BIST_MEN`` of every port at 0 while
       ``scan_en`` is 1 (specification, Macro selects in shift), proved
       equal to release 1.2 with ``scan_en`` at 0. The capture cycles still
       run the function from the loaded state (integration notes, Scan
       procedure).
     - ``make compact-scan-case``, the gate-level runs of signoff-16 and release-8, the scan
       shift simulation's select checks, ``make compact-prove``

Review of release 2.0's decoder and chains
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F21
     - Frames left unflagged as the complement of their data: a pi turn
       inside data byte 1 or 2 with the end marker 5 bits from the other
       polarity, a turn inside data byte 0 or 508 with both markers intact,
       and low-SNR frames whose start marker was not found. The bytes took
       the start marker's polarity alone, pass two never repaired, the
       output choice took pass two's codeword whatever its markers, and the
       complement check read only exact 0xFF corrections in two bytes at
       each end.
     - serious
     - Release 2.1 decides each pass's polarity from both markers and leaves
       it open where they disagree without both being found, repairs slips
       in both passes, fires the complement rule on corrections of symbols
       0 and 254, and takes no codeword that the two passes hold as
       complements. This mended the frames shown, but not an end marker
       decoded more than 8 bits from the other polarity, nor a turn exactly
       at a marker (F25, F26), which release 2.2 mends (specification, RS
       decoder).
     - ``make compact-decoder-case`` (cases turn_markers, turn_ends,
       lowsnr_polarity: unflagged complements on release 2.0's RTL, exact
       or flagged on 2.1's), rs_tb
   * - F22
     - Genuine 0xFF errors in the two bytes of each codeword next to both
       markers sent the frame inverted and unflagged, and next to one marker
       only flagged a frame with two correctable errors a codeword.
     - serious
     - Nothing is inverted in place. Release 2.1 flagged the frame for
       corrections next to both markers and corrected those next to one.
       Release 2.2 flags it for a correction next to either marker, since
       such errors cannot be told from a complement that starts or ends at
       the other marker (F26).
     - ``make compact-decoder-case`` (case edge_bytes), rs_tb
   * - F23
     - Without noise, quantisation with a frequency offset moved the growth
       of the best path metric by up to 16 a byte, more than an abrupt slip
       adds, so 5 of 11 clean slips were placed far away and flagged.
     - moderate
     - The slip score of F8 as release 2.1 has it.
     - ``make compact-unit`` (viterbi_tb, 11 turns without noise), case
       slip_clean in ``make compact-decoder-case``
   * - F24
     - The scan stitch sorted by the position along the band with the band
       breaking ties only, so a chain's links spanned its group's height,
       198 um a link on the compact layout.
     - moderate
     - The compact part stitches band by band in serpentine order, 39 um a
       link; release 1.0's placement, which 1.1 and 1.2 keep, stays as
       stitched (compact record, Serpentine chains).
     - ``make scan-order-test``, the floorplan check's scan_order item

Review of release 2.1's decoder and shift power
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F25
     - A pi turn that stays, inside data byte 1 or 2, with the end marker
       sent with 5 bit errors, one of them among its last six bits. The
       traceback at the end of the pass started from a marker state, which
       that error makes wrong, so the end marker decoded 10 or 11 bits from
       the other polarity, beyond the 8 bits within which an end marker
       that is not found counted against the start marker. The pass took
       the start marker's polarity and the frame left as its complement.
     - serious
     - Release 2.2 starts the pass-end traceback from the best state where
       its metric is smaller than the better marker state's, and an end
       marker that is not found must lean to the start marker's polarity
       (specification, Viterbi decoder and RS decoder).
     - ``make compact-decoder-case`` (cases turn_end_errors and
       end_markers), viterbi_tb
   * - F26
     - A turn and a return, one of them exactly at a marker. The decode
       has corrections next to the other marker only, or, with the loop
       locked upright, both markers exact and corrections next to one
       (case turn_return, frames 3, 7 and 9), or, for a turn right after the
       start marker and a return right at the end marker, no correction
       and the start marker's last six bits turned (case turn_both,
       frame 8). The output copy took the codewords of a pass whose rule
       did not fire, whatever the other pass's rule did.
     - serious
     - Release 2.2 fires the complement rule on a correction of symbol 0 or
       254 of either codeword, takes no codeword from either pass when it
       fired in one, and leaves a pass open when its start marker reads
       turned. Genuine errors next to a marker now flag the frame, which
       the model puts at 8 and 17 flagged frames in 199 at -0.5 and -1 dB,
       against 0 and 1 under release 2.1's rules (model notes).
     - ``make compact-decoder-case`` (cases turn_return, turn_both and
       edge_bytes), rs_tb
   * - F27
     - Release 2.1's layout read 25.4241 mW of pad power in the shift
       workload, 4.1 uW over the bound. The scan-out pads toggle with the
       random data that the chain lengths bring into the window, and each
       scan-in pad drove 60 to 146 fF of wire to its chain.
     - moderate
     - Each scan-in pad of the compact part drives a repeater in the top
       row about 50 um away, and the scan clock's root buffer is a buf_2,
       which puts less input capacitance on its pad (shift power record,
       Release 2.2).
     - the shift configuration's pad power goal, signoff-18 (25.41983 mW)

Review of release 2.3's decoder
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F30
     - A pi turn next to the start marker and a return next to the end
       marker, both markers sent intact, whose trace stays below 18: a slow
       turn of 21 to 32 symbols, which passes its quarter turn where the
       soft values lie near the middle; ``soft_shift`` 12, where every soft
       value is 3 or 4 and an abrupt turn leaves 6; and light noise (about
       2 LSB at 12 to 14 LSB), which moves a trace either way. The markers
       then decide the polarity, and RS takes both codewords as their
       complements without a correction.
     - serious
     - Release 2.4 also sums the excess over the whole pass, which without
       a decision error is the turns' own, and a marker shows a turn when
       its trace a byte is more than four times the pass's, besides the
       fixed figure of release 2.3 (specification, Viterbi decoder).
     - ``make compact-decoder-case`` (cases slow_turns, noisy_turns and
       soft_turns, which release 2.3's RTL sends as complements in 2, 1 and
       2 of their 4 turned frames), viterbi_tb, the model's selftest (turn
       rules)

Review of release 2.2's decoder
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F28
     - A pi turn at data bit 0 or 6 and a return at bit 0 or 6 of the end
       marker, both markers sent intact, without noise. Across an abrupt
       turn the decode keeps one of two paths of equal metric, inverted
       from the turn or from six bits before it. Where both paths end the
       inversion at a marker's edge, the markers decode exact, within
       ``marker_errors`` or leaning to the start marker's polarity, RS
       decodes both codewords to their complements without a correction,
       and the frame leaves unflagged. The start marker rule of F26 saw
       only the one pattern in which exactly its last six bits are turned.
     - serious
     - Release 2.3 sums the excess of the best metric next to each marker,
       where a turn without noise leaves 18 within 20 bits at soft values of
       2 and 5, and leaves a pass open, and
       takes no codeword from either pass, when both markers show a turn
       (specification, Viterbi decoder and RS decoder). The rule for the
       turned start marker is removed, since the traces cover it.
     - ``make compact-decoder-case`` (case turn_near, which release 2.2's
       RTL sends as complements in 5 of 10 frames), viterbi_tb
   * - F29
     - A return that the previous frame places at its end marker's last bit
       and a turn at this frame's data bit 1 leave two upright bits between
       an inverted start marker and inverted data, and a return at the end
       marker. The start shows less excess than one turn, the slip score
       places the slip at data byte 0, and the repair inverts every data
       byte, which RS takes without a correction (found by the model over
       1,024 frames with a turn and a return drawn near the markers).
     - serious
     - A pass with a slip repaired from data byte 0 (slip byte 4) whose end
       marker shows a turn is left open.
     - ``make compact-decoder-case`` (case return_turn, which release 2.2's
       RTL sends as complements in frames 3, 5 and 7), the model's selftest
       (turn rules)


Review of the supply ring on TopMetal2
--------------------------------------

The kit's recommended rule TM2.bR, which the sign-off command's DRC does
not run, was measured on the GDS of release 1.0's layout and of the compact
part's.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F31
     - The core ring's pair of 10 um lines on TopMetal2 stood 4 um apart
       along the south and north edges, and on the east and west edges pad
       straps stood 4 um from the ring's own 13 um pad connections over
       51 um. Rule TM2.bR asks 5 um between TopMetal2 lines where one is
       wider than 5 um and they run side by side for more than 50 um: 6
       markers on release 1.0's GDS and 2 on the compact part's.
     - moderate
     - The ring's TopMetal2 pair keeps 5 um, and pad straps keep 5 um on
       TopMetal2. A pad that finds no room for a strap at that spacing is
       joined to its ring by the ring's own pad connection alone
       (specification, Floorplan and Supply pads). Nothing below TopMetal1
       moves.
     - ``make check-wide-space`` on both finished layouts in ``make
       signoff``, ``make wide-space-test``

Review of release 2.4's decoder
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F32
     - One channel symbol received against its sign in data bits 8 to 23
       and one in end-marker bits 4 to 18, on a clean channel at 16 LSB.
       Each adds ``|7 - 2s|`` to the excess as a turn's symbols do, and
       with nothing else in the pass both traces stand above four times its
       excess a byte, so both markers show a turn and the frame is flagged
       though RS has nothing to correct.
     - serious
     - Release 2.5 counts the symbols that the decoded bits put against
       their sign next to each marker, and the relative rule needs four of
       them, where a turn's crossing puts six and a corrected channel error
       one (specification, Viterbi decoder).
     - ``make compact-decoder-case`` (case channel_errors, whose frames 2,
       4 and 6 release 2.4's RTL sends flagged), viterbi_tb (count passes),
       the model's selftest (turn rules)
