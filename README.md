# Helston-DACR

Helston-DACR is a deep-space telemetry receiver chip on IHP SG13G2. It takes
symbol-rate BPSK samples from the down-converter, tracks the carrier, decodes
the CCSDS concatenated code (rate-1/2 K=7 convolutional inside RS(255,223)
with interleave depth 2) and sends the corrected frames out of a byte-wide
port. Every frame is decoded twice: the corrected codewords of the first pass
are re-encoded into known symbols, and a data-aided second pass retracks the
buffered samples. The core runs at 100 MHz with ten SRAM macros inside a
79-pad ring, and scan shifts in four groups on staggered clocks.

![routed layout of release 1.0, which releases 1.1 and 1.2 keep but for their ECOs](runs/layout.png)
![routed layout of release 2.0, the compact derivative, drawn at half the width](runs/compact_layout.png)

The chip comes as two parts with the same function and pins:

- **Release 1.2** on the 2,790 um die, an ECO of release 1.1, which is an
  ECO of release 1.0 (left; `make gds eco1 eco2`).
- **Release 2.0, the compact derivative**, release 1.2's function laid out
  anew on a 2,570 um die at 65% utilisation, 15% less area, with a field of
  spare cells for a metal-only ECO (right, drawn by `make compact-picture`;
  `make compact`; specification, Compact derivative).

## Release 2.0, the compact derivative

Release 2.0 takes release 1.2's patched sources, their synthesis and release
1.2's chip testbench, and places them on a 2,570 um die: a core of 491 rows
(1,855.98 um), release 1.0's west block centred in height, and east of it the
RS band, the Viterbi block with a survivor bank on either side of its fence,
and the carrier loop. Clocks, modes, pads and their edges, the keep-out,
layers, uncertainty, OCV and every target are release 1.2's
(specification, Compact derivative). A field of 588 spare gates in 49 groups,
at the macros' pin edges and facing the held output pads, lets its next
logic ECO be made in metal. The nine plans tried on the way,
judged at global route, are in [runs/compact.rst](runs/compact.rst).
`make compact` builds it into `build/compact/` and `make handoff-compact`
its views (integration notes, Compact derivative).

Release 2.0's figures come from commit `45e76cb`, measured in run
signoff-14: `make signoff` of all four levels from a clean checkout with an
empty build folder, which rebuilt release 1.0's, 1.1's and 1.2's final DEFs
byte for byte. **Release 2.0 is not signed off.** Its sign-off run ends in
SIGNOFF FAIL on one item of 24 of the gate-level simulation, now listed in
`signoff/pending`, and every other check passes (28 passed), with the shift
variant passing bench, placement, routing, power, IR and goals. The failing
item is the chip bench's scan window at the end of the BIST run on the final
netlist: release 1.2's function holds the macros' write and read enables in
shift but not `MEN`, `BIST_MEN` or `BIST_EN`, and the compact layout's own
chain order carries changing data into the BIST engines' state flops, so 18
macro clock edges see `BIST_EN` change with `MEN` at 1. The release run
release-6 (`signoff run signoff/helston_compact.toml --release`) on the same
build passes every other check, 29 of them, and fails on the same item.

Since signoff-14 the Viterbi fence holds its members on the compact part, and
the spare field has a group facing each held output pad (design review, F15
and F16; commits `8684efc` to `f37839c`). The layout of run compact-12 and the
sign-off command's slack and electrical checks on it change the rows below;
the tables further down are signoff-14's, of the earlier layout, and the
compact record compares the two.

| figure | signoff-14 | compact-12 | run |
|---|---|---|---|
| spare gates | 540, 1.78% of 30,298 logic cells | 588, 1.94% of 30,296 logic cells | spare report and floorplan check, compact-12 |
| held pad pins with a suitable spare within 100 um (at least 80%) | 2 of 16 | 13 of 16 (81.2%) | spare report, compact-12 |
| held macro pins with a suitable spare within 100 um (at least 80%) | 499 of 572 | 487 of 572 (85.1%) | spare report, compact-12 |
| Viterbi registers in the fence | none | 1,272 of 1,272 | floorplan check, compact-12 |
| routed wire, route stage | 2.40 m | 2.99 m | router log |
| global route before detailed routing | no edge over | 1 edge over by 1 track | router log |
| setup, three modes, slow and fast | +0.233 ns | +0.248 ns (func and bist, slow) | slack check on compact-12 |
| hold, three modes, slow and fast | +0.116 ns | +0.101 ns (fast) | slack check on compact-12 |
| electrical | pass | pass | electrical check on compact-12 |

### Targets of release 2.0

| target | specification | measured | run |
|---|---|---|---|
| frame processing time | at most 160,000 core cycles | 136,861 | bench check, signoff-14 |
| cells | about 31,000 (ceiling 62,000) | 28,464 logic cells in the synthesis of the 1.2 patched sources, buffers and ties aside; 594,035 um² of cells in the layout | size check, signoff-14 |
| die | 2,570 um square, at most 6,604,900 um² | 6,604,900 um² | goals, signoff-14 |
| utilisation at the floorplan | 65%, within 1 point | 64.91% | floorplan check, signoff-14 |
| spare gates | 1% to 2% of the logic cells | 540 (1.78% of the layout's 30,298 logic cells), 45 flops among them off the chains | spare report and floorplan check, signoff-14 |
| held pins of release 1.2 with a suitable spare within 100 um | at least 80% | 501 of 588 (85.2%), median 57.0 um | spare report, signoff-14 |
| signal layers | Metal1 to Metal5 | 0 um of signal wire on TopMetal1 and TopMetal2 | routing check, signoff-14 |
| setup, three modes, slow and fast | met | +0.233 ns (func and bist, slow) | slack check, signoff-14 |
| hold, three modes, slow and fast | met | +0.116 ns (func and bist, fast) | slack check, signoff-14 |
| setup and hold with the metal fill | setup positive | +0.189 ns setup (func and bist, slow), +0.128 ns hold (fast); estimate, fill counted as grounded | `make fill-timing` on the compact layout, signoff-14 |
| static IR drop, functional workload | 1.6% at its own power | 0.179% VDD at 62.16 mW | ir check, signoff-14 |
| static IR drop, shift workload | 1.6% at its own power | 0.123% VDD, 0.100% VSS at 42.61 mW | ir check, shift variant of signoff-14 |
| shift power | macros at most 1.0 mW, pads at most 25.42 mW | macros 0.964 mW, pads 25.416 mW | power check and goals, shift variant of signoff-14 |
| clock skew, `core_clk` | 0.6 ns | 0.185 ns (slow), 4,052 sinks, latency 2.069 to 2.254 ns | clock check, signoff-14 |
| clock skew, `sample_clk` and `ring_clk` | 0.6 ns | 0.009 and 0.011 ns (slow) | clock check, signoff-14 |
| clock skew, shift groups 0 to 3 | 0.6 ns | 0.185, 0.123, 0.092 and 0.262 ns (all slow) | clock check, signoff-14 |
| shift-edge offset | within 1 ns of 10 ns | 9.740 to 10.168 ns (slow), 9.916 to 10.065 ns (fast) | clock check, signoff-14 |
| hold buffers | under 8% of cell area | 2.51% (1,413 cells) | hold-buffer check, signoff-14 |
| global route | no overflow before detailed routing | none | router log of signoff-14's build (compact-9) |
| DRC and LVS | clean | 0 markers (density included); LVS 29 of 29 | drc and lvs checks, signoff-14 |
| scan chains | every chain shifts | 8 of 8 (555, 554, 537, 536, 543, 542, 541, 541 flops), 29 of 29 with the hold checks | scan shift simulation of the compact netlist, signoff-14 |
| memory BIST on the final netlist | passes, catches a fault | 14 of 14, catches a stuck bit | BIST simulation of the compact netlist, signoff-14 |
| gate-level bench | passes | 23 of 24: the BIST run's scan window fails on the final netlist (open, above) | gatesim check, signoff-14 |
| coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | coverage check, signoff-14 |
| mutants | 85% of all, 70% of control | 27 of 30, 15 of 20 | mutants check, signoff-14 |

### The two parts

| figure | release 1.2 | release 2.0 | run |
|---|---|---|---|
| die | 2,790 um, 7,784,100 um² | 2,570 um, 6,604,900 um² (-15.2%) | goals, signoff-14 |
| utilisation at the floorplan | 51.8% | 64.9% | floorplan checks, signoff-14 |
| cells | 582,843 um², no spares | 594,035 um², 540 spare gates and 225 ties | recorded figures and spare report, signoff-14 |
| worst setup | +0.276 ns | +0.233 ns | slack check, signoff-14 |
| worst hold | +0.135 ns | +0.116 ns | slack check, signoff-14 |
| power, functional workload | 60.66 mW | 62.16 mW | power check, signoff-14 |
| power, shift workload | 42.37 mW | 42.61 mW | power check, shift variants of signoff-14 |
| IR drop, functional and shift | 0.174%, 0.112% | 0.179%, 0.123% | ir checks, signoff-14 |
| signal wire | 2.41 m | 2.42 m | routing check, signoff-14 |

The setup loss is on the sample macros' read paths into their own BIST
comparators and the carrier's sample fetch, which stand further from the
macros since the sample channel beside the gap is capped at 40% density; the
hold loss is on the capture data into the sample macros, which the routed
hold repair brings to its 0.1 ns margin. The closure record (Compact
derivative) gives every mode and corner.

### Closed and open, release 2.0

Closed in signoff-14: every check of the sign-off command on
`helston_compact` but the one gate-level item, the shift variant's power,
IR and goals, the floorplan check (3 of 3 after the scan swap, 34 of 34 on
the routed layout), IR feed points, scan shift simulation 29 of 29 with the
hold checks, memory BIST simulation 14 of 14, the four-state reset check,
clock skew and shift-edge offsets, hold buffers, fill timing and the spare
report. The clock check's four parasitics items failed in signoff-14,
since they counted the spares' 540 open outputs as nets without parasitics;
the check now leaves out driver pins with no net, and on signoff-14's
compact layout it passes (it still fails with a SPEF of the layout before
its ECO stages, on 2,458 nets).

Open:

- The gate-level bench's BIST run fails on the compact netlist (above and
  `signoff/pending`). The fix, holding `BIST_EN` or `MEN` while `scan_en` is
  1, changes the function and is a metal ECO for the spare field.
- Shift pad power is 25.416 mW against the bound of 25.42 mW, a margin of
  4 uW. The scan-in pads drive 1,074 fF of core-side wire against release
  1.2's 633 fF, and a repeater beside each of them would give about 9 uW
  back (Shift power of the macros and pads, Release 2.0, the compact part).
- Functional power in signoff-14 is 62.16 mW against release 1.2's 60.66 mW,
  0.89 mW over the specification's 61.27 mW, which the compact targets keep
  from release 1.2 and the compact sign-off configuration does not check.
  The clock tree's larger leaves give 0.91 mW of the rise and four scan-out
  pads on busier chain ends 0.55 mW. Leaves aiming at 100 ps and chains
  ending on quiet registers would take back an estimated 1.3 to 1.5 mW
  (Closure of the first full pass, Compact derivative). `make power-groups`
  makes the tables again from a sign-off run.
- The working Viterbi fence costs 0.59 m of routed wire against signoff-14's
  layout, and the global route before detailed routing has one edge one
  track over capacity at the south-east corner of `u_out`.
- `bist_done` and `bist_fail` face `u_soft`'s halo, where no row reaches the
  core edge, and `ring_sdo` was not named, so 3 of the 16 held pad pins have
  no spare within 100 um; a fourth miss fails the 80% bar.
- compact-12 has had the slack and electrical checks only, not a sign-off
  run.

## Release 1.2

Release 1.2 is an ECO of release 1.1. While
`scan_en` is 1 the SRAM macros do no access and their BIST write data holds
still, and the functional outputs hold at 0 (interface, Outputs during scan
shift; specification, Release 1.2 ECO). In release 1.1's shift workload the
macros drew 7.12 mW and the pads 38.51 mW, since the macros' enables and
data and the outputs followed the chain data. `make eco2` adds 87 gates in
filler space on the database that release 1.1 was signed off on and routes
only the nets whose pins change, with every other net held in place.
Release 1.2's figures come from commit `b255891`, whose layouts equal
those of `357dbbe` byte for byte: run signoff-13 (`make signoff` of the
three releases from a clean checkout with an empty build folder) gives
SIGNOFF PASS for releases 1.0, 1.1 and 1.2, and the release run release-5
(`signoff run signoff/helston_eco2.toml --release`) on the same build
ends in SIGNOFF PASS, 31 passed. Runs signoff-12, release-3 and release-4
on an earlier build of the same layouts read the same figures, and run
signoff-14 at commit `45e76cb` rebuilt all three layouts byte for byte and
gave SIGNOFF PASS for each again.
`make handoff` builds the 1.2 views, and `make handoff-1.1` and
`make handoff-1.0` those of the earlier releases (integration notes,
Hand-off views).

Release 1.1 (runs signoff-10 and release-2, commit `7d1c505`) counts in
`OVERFLOW_COUNT` every overflow that raises `status[2]`, as a metal-only ECO
of release 1.0 (specification, Release 1.1 ECO). Release 1.0 is signed off
on the layout that commit `1c18762` builds (runs signoff-7 and release-1).
The 1.0 RTL, chip testbench, constraints and layout scripts are unchanged
since release 1.0, and each later release's change lives as a patch of the
sources (`eco/release-1.1.patch`, `eco/release-1.2.patch`) that the build
applies to a copy of them. The outline is fixed at the RTL freeze's
2,071.44 um core (548 rows) and 2,790 um die (specification, Floorplan, Core
and die).

## Release 1.2 ECO

![the 87 added gates (red) with lines to the cells that they drive, macros grey, pads blue](runs/eco2_cells.png)

| figure | release 1.1 | release 1.2 | run |
|---|---|---|---|
| cells added, removed, resized, moved | | 87, 0, 0, 0 (fill cells aside: 76 added, 128 removed) | frozen check, release-3 |
| nets rerouted | | 229, the nets whose pins change (87 held signals, 55 scan-enable nets, 87 new) | frozen check and goals, release-3 |
| kept | | pins, pin order, outline, clock tree, placement | frozen check, release-3 |
| macro power in shift | 7.12 mW | 0.965 mW (at most 1.0) | power check, shift variants of signoff-10 and signoff-12 |
| pad power in shift | 38.51 mW | 25.41 mW (at most 25.42) | power check, shift variants of signoff-10 and signoff-12 |
| power, functional workload | 60.66 mW | 60.66 mW (60.05 to 61.27) | power check, signoff-10 and signoff-12 |
| worst setup | +0.27738 ns (func and bist, slow) | +0.27641 ns (func and bist, slow); open, about 1 ps lost | slack check, signoff-10 and signoff-12 |
| worst hold | +0.1349 ns (fast) | +0.1349 ns (fast) | slack check, signoff-10 and signoff-12 |
| DRC | 0 | 0 (591 rules, density included) | drc check, signoff-10 and release-3 |
| LVS | 29 of 29 | 29 of 29 | lvs check, signoff-10 and release-3 |
| equivalence | | with the patched RTL and its synthesis, `scan_en` at 0 | rtl and equiv checks, release-3 |
| scan shift hold | every held pin active in shift | every held pin at 0 through the shift, all chains shifting | `make eco2-scan-case`, signoff-12 |

The slack of every mode and corner before and after, and the lowest slack
through the added gates, are in the closure record (Release 1.2 ECO). The
macro and pad power breakdown is in the shift power record.

## Release 1.1 ECO

| figure | release 1.0 | release 1.1 | run |
|---|---|---|---|
| cells added, removed, resized, moved | | 0, 0, 0, 0 | frozen check, signoff-10 |
| nets rerouted | | 2 (`net2519`, `net10481`) | frozen check, signoff-10 |
| kept | | pins, pin order, outline, clock tree, base layers | frozen check, signoff-10 |
| worst setup | +0.277 ns (func and bist, slow) | +0.277 ns (func and bist, slow) | slack check, signoff-10 |
| worst hold | +0.135 ns (fast) | +0.135 ns (fast) | slack check, signoff-10 |
| worst slack through the gate's output | setup +6.809 ns, hold +0.192 ns | setup +7.407 ns, hold +0.192 ns | `make eco1-timing`, signoff-10 |
| worst slack through the moved pin | setup +6.809 ns, hold +0.382 ns | setup +7.705 ns, hold +0.474 ns | `make eco1-timing`, signoff-10 |
| DRC | 0 | 0 | drc check, signoff-10 |
| LVS | 29 of 29 | 29 of 29 | lvs check, signoff-10 |
| equivalence | | with the patched RTL and with its synthesis | rtl and equiv checks, signoff-10 |

The slack through the edited gate and through the drivers of both nets, per
mode and corner, is in the closure record (Release 1.1 ECO).

## Targets of release 1.2

Figures come from release 1.2's layout, built by commit `357dbbe` and
measured by the sign-off command in run signoff-12 (configuration
`helston_eco2`, figures recorded in `runs/signoff.csv`) and its shift
variant, in the release run release-3, and by the project's checks in
signoff-12 (`make eco2-checks`). Run signoff-13 rebuilt the same layout
byte for byte from a clean checkout of commit `b255891` and read the same
figures for every row below that names signoff-12 or release-3. The design
is flat, so no hierarchical timing script applies.

| target | specification | measured | run |
|---|---|---|---|
| frame processing time | at most 160,000 core cycles | 136,861 | bench check, workload run, signoff-12 |
| cells | about 31,000 (ceiling 62,000) | 28,464 logic cells in the synthesis of the 1.2 patched sources that the size check reads, buffers and ties aside (28,430 for 1.0 and 28,438 for 1.1, each its own synthesis); the 1.2 layout places 37,074 cells | size check, signoff-12 |
| die | 2,790 um square, at most 7,784,100 um² | 7,784,100 um² | goals, release-3 |
| utilisation at the floorplan | 52% | 51.8% | floorplan check of the shared floorplan, signoff-10 |
| signal layers | Metal1 to Metal5 | 0 um of signal wire on TopMetal1 and TopMetal2 | routing check, signoff-12 |
| setup, three modes, slow and fast | met | +0.276 ns (func and bist, slow) | slack check, signoff-12 and release-3 |
| hold, three modes, slow and fast | met | +0.135 ns (func, bist and shift, fast) | slack check, signoff-12 and release-3 |
| setup and hold with the metal fill | met | +0.191 ns setup (func and bist, slow), +0.125 ns hold (fast); estimate, fill counted as grounded | `make fill-timing` on the 1.2 layout, signoff-12 |
| board load | 10 pF on every output in every mode | set and timed | sdc and slack checks, release-3 |
| static IR drop, functional workload | 1.6% at its own power | 0.174% VDD at 60.66 mW | ir check, release-3 |
| static IR drop, shift workload | 1.6% at its own power | 0.112% VDD, 0.100% VSS at 42.37 mW | ir check, shift variant of signoff-12 |
| shift power | macros at most 1.0 mW, pads at most 25.42 mW (specification, Release 1.2 ECO) | macros 0.965 mW, pads 25.41 mW (core and pads 42.37 mW; 7.12 and 38.51 mW in release 1.1) | power check and goals, shift variant of signoff-12 |
| shift charge per `scan_clk` edge | staggered groups | about 141 pC per edge, against 565 pC for one unstaggered edge (estimate from average power) | integration notes, from the shift variant of signoff-12 |
| clock skew, `core_clk` | 0.6 ns | 0.359 ns (slow), 4,052 sinks, latency 2.097 to 2.455 ns | clock check, signoff-12 |
| clock skew, `sample_clk` | 0.6 ns | 0.020 ns (slow), 230 sinks | clock check, signoff-12 |
| clock skew, `ring_clk` | 0.6 ns | 0.007 ns (slow), 107 sinks | clock check, signoff-12 |
| clock skew, shift groups 0 to 3 | 0.6 ns | 0.303, 0.188, 0.094 and 0.410 ns (all slow) | clock check, signoff-12 |
| shift-edge offset | within 1 ns of 10 ns | 9.840 to 10.184 ns (slow), 9.931 to 10.076 ns (fast) | clock check, signoff-12 |
| hold buffers | under 8% of cell area | 2.59% (1,360 cells) | hold-buffer check, signoff-12 |
| global route | no overflow before detailed routing | none | router log of release 1.0, whose routing the ECOs keep but for their changed nets |
| DRC and LVS | clean | 0 markers (density included); LVS 29 of 29 | drc and lvs checks, release-3 |
| scan chains | every chain shifts | 8 of 8 (555, 554, 537, 536, 543, 542, 541, 541 flops), and every held pin holds through the shift | scan shift simulation of the 1.2 netlist, signoff-12 |
| memory BIST on the final netlist | passes, catches a fault | passes, catches a stuck bit | BIST simulation of the 1.2 netlist, signoff-12 |
| coverage | 90% of lines and branches | 98.8% lines, 98.1% branches, of the 1.2 patched sources | coverage check, release-3 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | mutants check, release-3 |

## Closed and open, release 1.2

Closed for release 1.2 in runs signoff-13 and release-5 (commit
`b255891`; the same figures in signoff-12 and release-4 at `357dbbe`):
`make signoff` from a clean checkout gives SIGNOFF PASS for `helston`
(29 passed), `helston_eco1` (30 passed) and `helston_eco2` (30 passed),
with every shift variant passing power and IR; every check of the
sign-off command on `helston_eco2` under the release bars (release-5: SIGNOFF PASS, 31 passed; rebuilt, levels and faults
not applicable), the shift variant's power, IR and goals (macro
power at most 1.0 mW, pad power at most 25.42 mW), frozen with every kept
item and 87 cells added, none removed, resized or moved, and 229 nets
rerouted, and on the 1.2 netlist and layout the project's checks:
floorplan 32 of 32, IR feed points, scan shift simulation 29 of 29 with the
hold checks, memory BIST simulation 14 of 14, four-state reset check on the
patched RTL, clock skew and shift-edge offsets, hold buffers, and fill
timing with no negative slack. The scan hold case fails on the 1.1 RTL and
passes on 1.2's (`make eco2-hold-case`), and the scan shift case with hold
checks fails on the 1.1 netlist (every hold check) and passes on 1.2's
(`make eco2-scan-case`). On releases 1.0 and 1.1 the project's checks
passed again in signoff-13.

Open:

- The ECO gives away about 1 ps of setup: sign-off's worst setup of func
  and bist at the slow corner reads +0.27641 ns against release 1.1's
  +0.27738 ns, on `u_smem1`'s read path, whose clock leaf and read net gain
  crossing capacitance from the wires that reach the macro's held pins.
  Four ECO layouts lost 1 to 2 ps; it stays listed in `signoff/pending` as a
  project row, and `make eco2-checks` fails on the ECO slack table for it.

Open, not on the pending list but known:

- Three mutants of the whole draw survive (a best-state bit, the loop
  filter's carry clear, the carrier's saved pulse on stop), and five of the
  control draw (the RS writer's clear, the sample fetch's read request, the
  scheduler's bad-frame count, its hold or overflow term before a carrier
  start, and the RS unit's command region); no bench run shows them at the
  pins. Both bars are met with one mutant to spare.
- Setup at the slow corner is +0.276 ns on an SRAM read path, and the
  metal fill's capacitance takes it to about +0.19 ns (grounded-fill
  estimate on the 1.2 layout; sign-off's timing check on the filled DEF read
  +0.205 ns on the 1.0 layout). The flow's own reports read setup 14 ps lower, since they
  take the platform's SRAM views.
- The fill-timing figures count the fill as grounded metal, which overstates
  the capacitance of floating fill; Activ and GatPoly fill are not in the
  extraction rules.
- The overflow case expects the 1.0 RTL to read exactly 3 overflows at its
  end; a change to the overflow run's earlier steps needs the expected
  message changed too.
- The chip bench's scan-enable window of the 1.2 patch (800 cycles at the
  end of the BIST run) catches only 7 of 23 single-hold removals; the scan
  shift case on the netlist checks every held pin.
- The ECO's new wires keep off the tracks beside clock wires only on Metal3
  to Metal5; Metal2 and crossings still couple, which is the 1 ps above.

The design review's last two sections list each finding of the reviews of
releases 1.0 and 1.1 and of the ECOs' runs, with its fix and covering run.

## Use

The project needs the `signoff` command, which is the project's sign-off, and
the tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2
kit under `$PDK_ROOT` and the flow platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command, in five lanes side by side after the patched sources are made (clean runs of commits `45e76cb` and `67791ed` took 478 s and 789 s beside whole sign-off runs): the sign-off checks of the 1.0 sources (design, testbench, coverage, mutants), of the 1.1 patched sources (the same) and of the 1.2 patched sources (design and testbench), the overflow case and the scan hold case on the RTL of both sides of each ECO, the unit testbenches, the flow through placement, equivalence of the placed core with the RTL, the sign-off command's early checks and the floorplan check, and the compact part's flow through its spare field, its early checks and its floorplan check |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, power grid, placement and chain stitching into `build/pnr/` |
| `make gds` | clock trees, routing, the ECO stages, finishing, and the GDS with seal ring and fill |
| `make timing` | the finished layout timed per mode at the slow and fast corners with sign-off's extraction |
| `make eco1` | release 1.1: the patched sources and their synthesis, the ECO on the 1.0 database into `build/eco1/pnr/`, and its GDS |
| `make eco1-timing`, `make eco1-overflow-case`, `make eco1-checks` | every mode and corner before and after the ECO, overall and through the edit; the overflow case on the 1.0 and 1.1 RTL; all the project's checks on the 1.1 netlist and layout |
| `make eco2` | release 1.2: the patched sources and their synthesis, the hold gates placed on the 1.1 database and the changed nets routed with every other net held into `build/eco2/pnr/`, and its GDS |
| `make eco2-timing`, `make eco2-hold-case`, `make eco2-scan-case`, `make eco2-checks`, `make eco2-picture` | every mode and corner before and after the ECO, overall and through each added gate; the RTL case that shift holds the macros and outputs, on the 1.1 and 1.2 RTL; the scan shift simulation with hold checks on the 1.1 and 1.2 netlists; all the project's checks on the 1.2 netlist and layout; the picture of the added gates |
| `make fill-timing` | setup and hold with the metal fill's capacitance (`FILL_TIMING_LAYOUT` names the layout folder) |
| `make handoff`, `make handoff-1.1`, `make handoff-1.0` | the hand-off views of release 1.2 in `build/handoff/`, or of release 1.1 or 1.0 in `build/handoff-1.1/` or `build/handoff-1.0/`: GDS, LEF abstract, Liberty per corner, netlist with and without supply pins, SPEF per corner, SDC per mode |
| `make signoff` | the three releases and the compact part from a clean checkout to GDS with the 1.2 and compact hand-off views, then the four levels side by side (`make signoff-1.0`, `signoff-1.1`, `signoff-1.2`, `signoff-compact`, each with a log in `build/signoff/levels/`): the sign-off command on `helston`, `helston_eco1`, `helston_eco2` and `helston_compact` and on each one's shift workload (power and IR; for 1.2 and the compact part through the shift configurations, also bench, placement, routing and goals with the specification's shift power bounds), the IR maps, and the project's own checks on each layout; `SIGNOFF_FLAGS=--record` records the figures. Run signoff-14 took 111 minutes, and its four sign-off runs together held up to 44 GB of memory |
| `make unit`, `make unit-slip-seeds`, `make reset-check` | unit testbenches, the slip locator over 30 seeds, and the four-state reset simulation of the chip |
| `make scan-sim`, `make bist-sim` | scan shift and memory BIST simulations of the final netlist |
| `make check-floorplan`, `make power-sources`, `make check-clocks`, `make check-hold-buffers` | floorplan and scan targets, the IR feed points against the configuration, clock skew and shift-edge offsets, hold-buffer share |
| `make ir-maps IR_RUN=FOLDER` | IR maps drawn from a sign-off run's voltage tables |
| `make compact`, `make compact-place`, `make compact-early`, `make compact-checks`, `make compact-spares`, `make compact-picture`, `make handoff-compact` | release 2.0: its layout to GDS in `build/compact/`, through the spare field, sign-off's early checks on the placed layout, the project's checks on its netlist and layout, the spare report, its picture in `runs/`, and its hand-off views in `build/handoff-compact/` |
| `make picture` | the layout picture in `runs/` |

`build/` may be a link to a folder elsewhere; each stage is redone when the
content of its inputs changes. The documents are in `doc/`: the
specification, the interface, the unit contracts, the design review and the
integration notes. `runs/` holds the table of runs and their records.
