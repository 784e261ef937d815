# Helston-DACR

Helston-DACR is a deep-space telemetry receiver chip on IHP SG13G2. It takes
symbol-rate BPSK samples from the down-converter, tracks the carrier, decodes
the CCSDS concatenated code (rate-1/2 K=7 convolutional inside RS(255,223)
with interleave depth 2) and sends the corrected frames out of a byte-wide
port. Every frame is decoded twice: the corrected codewords of the first pass
are re-encoded into known symbols, and a data-aided second pass retracks the
buffered samples. The core runs at 100 MHz with ten SRAM macros inside a
79-pad ring, and scan shifts in four groups on staggered clocks.

![routed layout of release 1.0, which release 1.1 keeps but for two nets](runs/layout.png)

**Release 1.1.** The chip is release 1.1, an ECO of release 1.0. It
counts in `OVERFLOW_COUNT` every overflow that raises `status[2]`, including
one that meets a datapath reset, which release 1.0 left out (interface, Register
ring; specification, Release 1.1 ECO). `make eco1` makes the change on
the database that release 1.0 was signed off on, as a metal-only edit: one
input pin of one gate moves to the inverted `capture_clear` net beside it,
and the two nets are routed again. Run signoff-10 (`make signoff` from a
clean checkout of commit `7d1c505` with an empty build folder) ends in
SIGNOFF PASS for release 1.0 (`helston`, unchanged) and for release 1.1
(`helston_eco1`, 30 passed, with `frozen` passing), their shift variants
pass power and IR, and every project check passes on both. The release run
release-2 (`signoff run signoff/helston_eco1.toml --release` on that build)
ends in SIGNOFF PASS, 31 passed, record 19 of 19. `make handoff` builds the 1.1 views and `make handoff-1.0`
those of 1.0 (integration notes, Hand-off views).

Release 1.0 is signed off on the layout that commit `1c18762` builds (runs
signoff-7 and release-1), and run signoff-8 rebuilt it byte for byte from
the release commit `6f4fb0e`. The 1.0 RTL, chip testbench, constraints and
layout scripts are unchanged since, and signoff-10 rebuilt the same 1.0
database (`runs/signoff.rst`). The 1.1 change lives as a patch of the
sources (`eco/release-1.1.patch`) that the build applies to a copy of them.
The outline is fixed at the RTL freeze's 2,071.44 um core (548 rows) and
2,790 um die (specification, Floorplan, Core and die).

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

## Targets

Figures come from release 1.1's layout, built by commit `7d1c505` and measured
by the sign-off command in run signoff-10 (`make signoff`, configuration
`helston_eco1` and its shift-workload variant, figures recorded in
`runs/signoff.csv`), confirmed by release-2 under the release bars, and by the
project's checks in the same `make signoff`. The design is flat, so no
hierarchical timing script applies.

| target | specification | measured | run |
|---|---|---|---|
| frame processing time | at most 160,000 core cycles | 136,861 | bench check, workload run, signoff-10 |
| cells | about 31,000 (ceiling 62,000) | 28,438 in the final netlist, buffers and ties aside (28,430 in release 1.0, with the same instances) | size check, signoff-10 |
| die | 2,790 um square, at most 7,784,100 um² | 7,784,100 um² | goals, signoff-10 |
| utilisation at the floorplan | 52% | 51.8% | floorplan check, signoff-10 |
| signal layers | Metal1 to Metal5 | 0 um of signal wire on TopMetal1 and TopMetal2 | goals, signoff-10 |
| setup, three modes, slow and fast | met | +0.277 ns (func and bist, slow) | slack check, signoff-10 |
| hold, three modes, slow and fast | met | +0.135 ns (func, bist and shift, fast) | slack check, signoff-10 |
| setup and hold with the metal fill | met | +0.192 ns setup (func and bist, slow), +0.125 ns hold (fast); estimate, fill counted as grounded | `make fill-timing` on the 1.1 layout, signoff-10 |
| flow against sign-off timing | hold within 10 ps | within 1 ps in every mode and corner | `make eco1-timing` beside signoff-10 |
| board load | 10 pF on every output in every mode | set and timed | sdc and slack checks, signoff-10 |
| static IR drop, functional workload | 1.6% at its own power | 0.174% VDD at 60.66 mW | ir check, signoff-10 |
| static IR drop, shift workload | 1.6% at its own power | 0.137% VDD at 61.68 mW | ir check, shift variant of signoff-10 |
| shift charge per `scan_clk` edge | staggered groups | about 193 pC per edge, against 772 pC for one unstaggered edge (estimate from average power) | integration notes, from the shift variant of signoff-7 |
| clock skew, `core_clk` | 0.6 ns | 0.359 ns (slow), 4,052 sinks, latency 2.097 to 2.456 ns | clock check, signoff-10 |
| clock skew, `sample_clk` | 0.6 ns | 0.020 ns (slow), 230 sinks | clock check, signoff-10 |
| clock skew, `ring_clk` | 0.6 ns | 0.007 ns (slow), 107 sinks | clock check, signoff-10 |
| clock skew, shift groups 0 to 3 | 0.6 ns | 0.304, 0.188, 0.094 and 0.410 ns (all slow) | clock check, signoff-10 |
| shift-edge offset | within 1 ns of 10 ns | 9.840 to 10.184 ns (slow), 9.931 to 10.076 ns (fast) | clock check, signoff-10 |
| hold buffers | under 8% of cell area | 2.59% (1,360 cells) | hold-buffer check, signoff-10 |
| global route | no overflow before detailed routing | none | router log of release 1.0, whose routing the ECO keeps but for two nets |
| DRC and LVS | clean | 0 markers (density included); LVS 29 of 29 | drc and lvs checks, signoff-10 |
| scan chains | every chain shifts | 8 of 8 (555, 554, 537, 536, 543, 542, 541, 541 flops) | scan shift simulation of the 1.1 netlist, signoff-10 |
| memory BIST on the final netlist | passes, catches a fault | passes, catches a stuck bit | BIST simulation of the 1.1 netlist, signoff-10 |
| coverage | 90% of lines and branches | 98.8% lines, 98.1% branches | coverage check, signoff-10 |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | mutants check, signoff-10 |

## Closed and open

Closed in runs signoff-10 and release-2: every check of the sign-off command
on release 1.0 and on release 1.1 (frozen included for 1.1; rebuilt, levels
and faults not applicable), both shift variants' power and IR, and on both
layouts the project's checks: floorplan (2 of 2 at the scan swap and 32
of 32 at placement of the shared floorplan, 32 of 32 on the routed 1.1
layout),
IR feed points, scan shift simulation (10 of 10), memory BIST simulation (14
of 14), four-state reset check (on the 1.0 and on the patched RTL), clock
skew and shift-edge offsets, hold buffers. The overflow case fails on the
1.0 RTL and passes on 1.1's (`make eco1-overflow-case`), and the slack
through the edit and with fill is positive in every mode and corner.

Open, not on the pending list but known:

- Three mutants of the whole draw survive (a best-state bit, the loop
  filter's carry clear, the carrier's saved pulse on stop), and five of the
  control draw (the RS writer's clear, the sample fetch's read request, the
  scheduler's bad-frame count, its hold or overflow term before a carrier
  start, and the RS unit's command region); no bench run shows them at the
  pins. Both bars are met with one mutant to spare.
- Setup at the slow corner is +0.277 ns on an SRAM read path, and the
  metal fill's capacitance takes it to about +0.20 ns (grounded-fill
  estimate; sign-off's timing check on the filled DEF read +0.205 ns on the
  1.0 layout). The flow's own reports read setup 14 ps lower, since they
  take the platform's SRAM views.
- The fill-timing figures count the fill as grounded metal, which overstates
  the capacitance of floating fill; Activ and GatPoly fill are not in the
  extraction rules.
- The overflow case expects the 1.0 RTL to read exactly 3 overflows at its
  end; a change to the overflow run's earlier steps needs the expected
  message changed too.

The design review's last section lists each finding of the review of
release 1.0 and of the ECO's runs, with its fix and covering run.

## Use

The project needs the `signoff` command, which is the project's sign-off, and
the tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2
kit under `$PDK_ROOT` and the flow platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off checks of the 1.0 and of the patched sources (design, testbench, coverage, mutants), the overflow case on both, the unit testbenches, the flow through placement, equivalence of the placed core with the RTL, the sign-off command's early checks and the floorplan check |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, power grid, placement and chain stitching into `build/pnr/` |
| `make gds` | clock trees, routing, the ECO stages, finishing, and the GDS with seal ring and fill |
| `make timing` | the finished layout timed per mode at the slow and fast corners with sign-off's extraction |
| `make eco1` | release 1.1: the patched sources and their synthesis, the ECO on the 1.0 database into `build/eco1/pnr/`, and its GDS |
| `make eco1-timing`, `make eco1-overflow-case`, `make eco1-checks` | every mode and corner before and after the ECO, overall and through the edit; the overflow case on the 1.0 and 1.1 RTL; all the project's checks on the 1.1 netlist and layout |
| `make fill-timing` | setup and hold with the metal fill's capacitance (`FILL_TIMING_LAYOUT` names the layout folder) |
| `make handoff`, `make handoff-1.0` | the hand-off views of release 1.1 in `build/handoff/` or of release 1.0 in `build/handoff-1.0/`: GDS, LEF abstract, Liberty per corner, netlist with and without supply pins, SPEF per corner, SDC per mode |
| `make signoff` | both releases from a clean checkout to GDS and hand-off views, the sign-off command on `helston` and `helston_eco1` and on each one's shift workload for power and IR, the IR maps, and the project's own checks on both layouts; `SIGNOFF_FLAGS=--record` records the figures |
| `make unit`, `make unit-slip-seeds`, `make reset-check` | unit testbenches, the slip locator over 30 seeds, and the four-state reset simulation of the chip |
| `make scan-sim`, `make bist-sim` | scan shift and memory BIST simulations of the final netlist |
| `make check-floorplan`, `make power-sources`, `make check-clocks`, `make check-hold-buffers` | floorplan and scan targets, the IR feed points against the configuration, clock skew and shift-edge offsets, hold-buffer share |
| `make ir-maps IR_RUN=FOLDER` | IR maps drawn from a sign-off run's voltage tables |
| `make picture` | the layout picture in `runs/` |

`build/` may be a link to a folder elsewhere; each stage is redone when the
content of its inputs changes. The documents are in `doc/`: the
specification, the interface, the unit contracts, the design review and the
integration notes. `runs/` holds the table of runs and their records.
