# Helston-DACR

Helston-DACR is a deep-space telemetry receiver chip on IHP SG13G2. It takes
symbol-rate BPSK samples from the down-converter, tracks the carrier, decodes
the CCSDS concatenated code (rate-1/2 K=7 convolutional inside RS(255,223)
with interleave depth 2) and sends the corrected frames out of a byte-wide
port. Every frame is decoded twice: the corrected codewords of the first pass
are re-encoded into known symbols, and a data-aided second pass retracks the
buffered samples. The core runs at 100 MHz with ten SRAM macros inside a
79-pad ring, and scan shifts in four groups on staggered clocks.

![routed layout](runs/layout.png)

**Release 1.0.** The chip is signed off on the layout that commit
`1c18762` builds. Run signoff-7 (`make signoff` from a clean checkout with an
empty build folder) ends in SIGNOFF PASS with nothing on the pending list,
and its shift-workload variant passes power and IR on the same layout. The
release run release-1 (`signoff run --release` on that build) ends in
SIGNOFF PASS, 30 checks passed, its record matching signoff-7's figures.
Run signoff-8, `make signoff` from a clean checkout of the release commit
`6f4fb0e`, rebuilt the same netlist and layout byte for byte and ended in
SIGNOFF PASS (30 passed, record included), with the shift variant and every
project check passing (`runs/signoff.rst`). The hand-off views are built by
`make handoff` (integration notes, Hand-off views).

RTL freeze: the RTL of commit `44a53b1`, changed since for two failing tests
(the slip locator, commit `519ff73`, and acquisition after the decoder's skip,
commit `ccd01d0`). The outline is fixed at the freeze's 2,071.44 um core (548
rows) and 2,790 um die (specification, Floorplan, Core and die).

## Targets

Figures come from the layout that commit `1c18762` builds, measured by the
sign-off command in run signoff-7 (`make signoff`, main configuration and its
shift-workload variant, figures recorded in `runs/signoff.csv`), confirmed by
release-1 under the release bars, and by the project's checks in the same
`make signoff`. The design is flat, so no
hierarchical timing script applies.

| target | specification | measured | run |
|---|---|---|---|
| frame processing time | at most 160,000 core cycles | 136,861 | bench check, workload run, signoff-7 |
| cells | about 31,000 (ceiling 62,000) | 28,430 in the final netlist, buffers and ties aside | size check, signoff-7 |
| die | 2,790 um square, at most 7,784,100 um² | 7,784,100 um² | goals, signoff-7 |
| utilisation at the floorplan | 52% | 51.8% | floorplan check, signoff-7 |
| signal layers | Metal1 to Metal5 | 0 um of signal wire on TopMetal1 and TopMetal2 | goals, signoff-7 |
| setup, three modes, slow and fast | met | +0.277 ns (func and bist, slow) | slack check, signoff-7 |
| hold, three modes, slow and fast | met | +0.135 ns (func, bist and shift, fast) | slack check, signoff-7 |
| shift-mode hold, fast corner | met | +0.135 ns | slack check, signoff-7 |
| flow against sign-off timing | hold within 10 ps | within 1 ps in every mode and corner | `make timing` beside signoff-7 |
| board load | 10 pF on every output in every mode | set and timed | sdc and slack checks, signoff-7 |
| static IR drop, functional workload | 1.6% at its own power | 0.174% VDD, 0.163% VSS at 60.66 mW (25.69 mW core) | ir check, signoff-7 |
| static IR drop, shift workload | 1.6% at its own power | 0.137% VDD, 0.125% VSS at 61.68 mW (23.17 mW core) | ir check, shift variant of signoff-7 |
| shift charge per `scan_clk` edge | staggered groups | about 193 pC per edge, against 772 pC for one unstaggered edge (estimate from average power) | integration notes, from the shift variant of signoff-7 |
| clock skew per domain and shift group | 0.6 ns | shift groups 0.094 to 0.410 ns (slow), core_clk 0.109 ns (fast) | clock check, signoff-7 |
| shift-edge offset | within 1 ns of 10 ns | 9.840 to 10.184 ns (slow), 9.931 to 10.076 ns (fast) | clock check, signoff-7 |
| hold buffers | under 8% of cell area | 2.59% (1,360 cells) | hold-buffer check, signoff-7 |
| global route | no overflow before detailed routing | none | router log, signoff-7 |
| DRC and LVS | clean | 0 markers (density included); LVS 29 of 29 | drc and lvs checks, signoff-7 |
| scan chains | every chain shifts | 8 of 8 (555, 554, 537, 536, 543, 542, 541, 541 flops) | scan shift simulation of the signoff-7 netlist, bench of `6ccefae` |
| memory BIST on the final netlist | passes, catches a fault | passes, catches a stuck bit | BIST simulation, signoff-7 |
| coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | coverage check, signoff-7 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | mutants check, signoff-7 |

## Closed and open

Closed in runs signoff-7, release-1 and signoff-8: every check of the
sign-off command (30 passed under the release bars; frozen, rebuilt, levels
and faults not applicable), and the shift variant's power and IR. The
project's checks in signoff-8's `make signoff`: floorplan (32 of 32), IR feed
points, scan shift simulation (12 of 12), memory BIST simulation (14 of 14),
four-state reset check, clock skew and shift-edge offsets, hold buffers. In
signoff-7 the scan shift simulation had failed on chain 6, the RS syndromes
behind their clock gate, because the four-state bench released reset before
the gate's latch had ever been open; the bench now starts reset in
functional mode (commit `6ccefae`).

Open, not on the pending list but known:

- The acquisition case with a marker right after the decoder's skip
  (`+test=acquisition +seed=3 +offset=2845`) passes, but it is not among the
  twelve bench runs that sign-off allows, and the bench runs already take
  about 40 s together.
- The path from the `scan_en` pad to the slowest scan enable takes 9.48 ns
  at the slow corner, so the specification's 10 ns stop point between the
  last shift and capture has almost no margin; the integration notes ask
  the tester for 40 ns.
- Three mutants of the whole draw survive (a best-state bit, the loop
  filter's carry clear, the carrier's saved pulse on stop), and five of the
  control draw (the RS writer's clear, the sample fetch's read request, the
  scheduler's bad-frame count, its hold or overflow term before a carrier
  start, and the RS unit's command region); no bench run shows them at the
  pins. Both bars are met with one mutant to spare.
- Setup at the slow corner is +0.277 ns, down from +0.743 ns before the
  closure, on an SRAM read path; the flow's own report reads it 14 ps lower.

The design review's last section lists each finding of the closure with its
fix and covering run.

## Use

The project needs the `signoff` command, which is the project's sign-off, and
the tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2
kit under `$PDK_ROOT` and the flow platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off checks of the sources (design, testbench, coverage, mutants), the unit testbenches, the flow through placement, equivalence of the placed core with the RTL, the sign-off command's early checks and the floorplan check |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, power grid, placement and chain stitching into `build/pnr/` |
| `make gds` | clock trees, routing, the ECO stages, finishing, and the GDS with seal ring and fill |
| `make timing` | the finished layout timed per mode at the slow and fast corners with sign-off's extraction |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF abstract, Liberty per corner, netlist with and without supply pins, SPEF per corner, SDC per mode |
| `make signoff` | the whole chip from a clean checkout to GDS and hand-off views, the sign-off command on the main configuration and on the shift workload's power and IR, both workloads' IR maps, and the project's own checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make unit`, `make unit-slip-seeds`, `make reset-check` | unit testbenches, the slip locator over 30 seeds, and the four-state reset simulation of the chip |
| `make scan-sim`, `make bist-sim` | scan shift and memory BIST simulations of the final netlist |
| `make check-floorplan`, `make power-sources`, `make check-clocks`, `make check-hold-buffers` | floorplan and scan targets, the IR feed points against the configuration, clock skew and shift-edge offsets, hold-buffer share |
| `make ir-maps IR_RUN=FOLDER` | IR maps drawn from a sign-off run's voltage tables |
| `make picture` | the layout picture in `runs/` |

`build/` may be a link to a folder elsewhere; each stage is redone when the
content of its inputs changes. The documents are in `doc/`: the
specification, the interface, the unit contracts, the design review and the
integration notes. `runs/` holds the table of runs and their records.
