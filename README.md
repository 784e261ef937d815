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
![routed layout of release 2.5, the compact part, drawn at half the width](runs/compact_layout.png)

The part offered is **release 2.5, the compact part** (right; `make
compact`, drawn by `make compact-picture`; specification, Compact
derivative): the function of release 1.2 with every macro port deselected
while `scan_en` is 1, as in release 2.0, and with the decoder mended, laid
out anew on a 2,570 um die at 65% utilisation with a field of spare cells
for a metal-only ECO and its scan chains in serpentine order.

**Release 2.5 is not signed off.** Run signoff-22 (`make signoff` from a
clean checkout of commit `b4fb3ba`) gives SIGNOFF PASS for the compact part
and for release 1.0, and the compact part's shift configuration meets all 6
of its goals, its pads now 1.3 uW inside their bound. The release run
release-14 on the same build gives SIGNOFF PASS, 30 passed, the lock check
among them. But the compact part's functional workload draws 61.67 mW
against the specification's 60.05 to 61.27 mW, 397 uW over, since the
decoder's 137 new registers take their clock whenever the decoder runs, and
no sign-off goal judges that range (Closed and open, release 2.5). The
project's scan shift simulation, which at `b4fb3ba` failed on the start
state of the count's registers without a reset, passes 39 of 39 on
signoff-22's build with the check of commit `ad70814`. Later commits change
only that check, documents, records and pictures.

Release 1.2, an ECO of releases 1.1 and 1.0 on the 2,790 um die (left), is
withdrawn. Its decoder, which every release up to 2.0 shares, can send a
frame unflagged as the complement of its data and misses clean abrupt slips
(design review, F21 to F23), and that logic cannot be mended in metal.
Releases 2.0 to 2.4 are superseded by release 2.5. `make signoff` builds
and signs off release 1.0's layout (`make gds`) and the compact part. The
ECO flows of releases 1.1 and 1.2 (`eco/eco1.mk`, `eco/eco2.mk`,
`flow/eco*.tcl` and the scripts that only they call) stay in the tree
but are outside `make signoff` and CI: they run, as part of `make
signoff`, at commit `a5e9f56`, and last ran in signoff-17 at commit
`ec02b73`. Their RTL patches (`eco/release-1.1.patch`,
`eco/release-1.2.patch`) stay in use, since the compact part's sources
stack on them. The records of the earlier releases stand below, under
Superseded releases.

## Release 2.5, the compact part

Release 2.5's sources are release 2.4's with one more patch,
`eco/release-2.5.patch`, which changes the decoder and the clocks of two of
its units (specification, Viterbi decoder and RS decoder). The part sends a
frame unflagged only when each of its codewords comes from a pass that RS
decoded it in, whose two markers decided its polarity, and when neither
pass corrected symbol 0 or 254 of either codeword or showed a turn next to
both markers, or next to the end marker after a slip repaired from data
byte 0 (interface, Output port). A marker shows a turn when the excess of
the best path metric in the bytes next to it reaches 18 (9 for an end
marker with errors), the excess of an abrupt pi turn at soft values 2 and 5
without noise, or when that excess a byte is more than four times the
excess a byte of the whole pass and the decoded bits put at least four
symbols against their sign next to the marker. A turn makes the best path
cross from the data's path to its complement's, which puts six of its
symbols against their sign without noise, and a channel error that the
code corrects puts one, so one channel error next to each marker leaves the
frame exact at any amplitude and `soft_shift`, and wherever a pass's
decisions have no error, every turn next to both of its markers that costs
the best path a symbol in each marker's window, with at least four of its
crossing's symbols against their sign, flags the frame. Where decisions
err, a turn that noise hides from both rules can still leave a frame
unflagged as its complement, and genuine errors in the four bytes next to
the markers, or channel errors that reach a fixed figure, flag the frame.
The decoder counts the symbols as the decoded bits leave, so
`frame_cycles` stays 136,864. The symbol fetch shifts with group 1 and the
best-state search with group 3, so that the four shift groups hold equal
register counts within 10%. Release 2.0's change is kept: while `scan_en`
is 1 every macro port is deselected, so no port is selected around a change
of `BIST_EN` in shift (specification, Macro selects in shift).

The chip testbench is release 2.4's, reading one more case,
`channel_errors`, at the end of its `polarity` run. The case fails on
release 2.4's RTL and passes on 2.5's (`make compact-decoder-case`; decoder
record, Release 2.5), and the decoder cases of releases 2.1 to 2.4 pass on
2.5's RTL in the bench's runs. The routed core is proved equal to its own
RTL with `scan_en` and `test_mode` at 0 (`make compact-prove`). The scan
case at the end of the `scan_clock` run fails on release 1.0's netlist,
whose macro selects follow the chain data, and passes on the compact
netlist (`make compact-scan-case`).

The layout flow and its settings are release 2.2's: a core of 491 rows
(1,855.98 um), release 1.0's west block centred in height, and east of it
the RS band, the Viterbi block with a survivor bank on either side of its
fence, and the carrier loop. The fence holds every Viterbi register and the
logic that feeds them, taken after the scan swap, and the tree's leaf
buffers of those registers, and it keeps 40 um clear of the banks' halos.
The clock tree's leaves aim at 120 ps. The chains are stitched band by band
in serpentine order, and each ends on a memory BIST engine's step or
address register, which holds still in functional operation. Each scan-in
pad drives a repeater in the core's top row under it, and the scan clock's
root, a buf_2, stands there under its pad. Clocks, modes, pads and their
edges, the keep-out, layers, uncertainty, OCV and every target are release
1.2's. A field of 588 spare gates in 49 groups, at the macros' pin edges
and facing the held output pads, lets its next logic ECO be made in metal.
`make compact` builds it into `build/compact/` and `make handoff` its views
into `build/handoff/` (integration notes, Compact derivative).

Release 2.5's figures come from run signoff-22, `make signoff` of both
levels from a clean checkout of commit `b4fb3ba` with an empty build folder
and the lock folder beside it, which gave **SIGNOFF PASS for
`helston_compact`** (29 passed, the lock check among them) and SIGNOFF PASS
again for `helston` (29 passed). Release 1.0's final DEF is unchanged
(`f9d972f754fe` by MD5). The compact part's (`c4d8d60027a8`) equals the
development build compact-30 byte for byte. The shift configuration passed
placement, bench, power, routing, IR and all 6 goals (SIGNOFF PARTIAL, with
nothing open, since it runs only those checks). The project's checks passed
on the compact netlist and layout, but for the scan shift simulation, whose
check read the unknown start state of the count's registers without a reset
as a fault (chain 0, 79 unknown bits in its first 564 shifts). Commit
`ad70814` lets the start state hold unknown bits at registers without a
reset alone, and the simulation then passes 39 of 39 on signoff-22's build.
The release run release-14 (`signoff run signoff/helston_compact.toml
--release`) on signoff-22's build ends in **SIGNOFF PASS, 30 passed**, with
the lock, DRC, LVS, mutants, record and the gate-level bench among them.

### Targets of release 2.5

| target | specification | measured | run |
|---|---|---|---|
| frame processing time | at most 160,000 core cycles | 136,864 | bench check, signoff-22 |
| frames exact or flagged | as the specification's RS decoder section gives it | the decoder case fails on release 2.4's RTL and passes on 2.5's, and the cases of releases 2.1 to 2.4 pass | `make compact-decoder-case` and bench check, signoff-22 |
| cells | about 31,000 (ceiling 62,000) | 29,707 logic cells in the synthesis of the 2.5 sources; 622,183 um² of cells in the layout | size check, signoff-22 |
| die | 2,570 um square, at most 6,604,900 um² | 6,604,900 um² | goals, signoff-22 |
| utilisation at the floorplan | 65%, within 1 point | 65.64% | floorplan check, signoff-22 |
| spare gates | 1% to 2% of the logic cells | 588 (1.87% of the layout's 31,432 logic cells), 49 flops among them off the chains | spare report and floorplan check, signoff-22 |
| held pad pins of release 1.2 with a suitable spare within 100 um | at least 80% | 13 of 16 (81.2%) | spare report, signoff-22 |
| held macro pins of release 1.2 with a suitable spare within 100 um | at least 80% | 491 of 572 (85.8%), median of all 55.5 um | spare report, signoff-22 |
| Viterbi fence | every member inside, the registers' tree leaves too | 1,457 of 1,457 registers and 13,441 members in all inside; 250 of 250 leaf nets of the fenced registers driven from inside | floorplan check, signoff-22 |
| shift groups | equal register counts within 10% | 1,130, 1,173, 1,126 and 1,158 | floorplan check, signoff-22 |
| chain order | serpentine (specification, Hold on short scan connections) | 39.3 um a link on average | floorplan check, signoff-22 |
| signal layers | Metal1 to Metal5 | 0 um of signal wire on TopMetal1 and TopMetal2 | routing check, signoff-22 |
| setup, three modes, slow and fast | met | +0.222 ns (func and bist, slow) | slack check, signoff-22 |
| hold, three modes, slow and fast | met | +0.097 ns (shift, fast) | slack check, signoff-22 |
| setup and hold with the metal fill | setup positive | +0.182 ns setup (func and bist, slow), +0.099 ns hold (shift, fast); estimate, fill counted as grounded | `make fill-timing` on the compact layout, signoff-22 |
| power, functional workload | 60.05 to 61.27 mW, as release 1.2 | **61.67 mW (61.667), 397 uW over, open** | power check, signoff-22 |
| static IR drop, functional workload | 1.6% at its own power | 0.174% at 61.67 mW (2.08 mV on `VDD`, 2.04 mV on `VSS`) | ir check, signoff-22 |
| static IR drop, shift workload | 1.6% at its own power | 0.096% at 42.24 mW | ir check, shift configuration of signoff-22 |
| shift power | macros at most 1.0 mW, pads at most 25.42 mW | macros 0.925 mW; pads 25.41869 mW, 1.3 uW inside | power check and goals, shift configuration of signoff-22 |
| clock skew, `core_clk` | 0.6 ns | 0.516 ns (slow), 4,290 sinks, latency 2.176 to 2.692 ns | clock check, signoff-22 |
| clock skew, `sample_clk` and `ring_clk` | 0.6 ns | 0.008 and 0.023 ns (slow) | clock check, signoff-22 |
| clock skew, shift groups 0 to 3 | 0.6 ns | 0.459, 0.248, 0.146 and 0.413 ns (all slow) | clock check, signoff-22 |
| shift-edge offset | within 1 ns of 10 ns | 9.872 to 10.217 ns (slow), 9.948 to 10.089 ns (fast) | clock check, signoff-22 |
| hold buffers | under 8% of cell area | 2.68% (1,558 cells) | hold-buffer check, signoff-22 |
| global route | no overflow before detailed routing | none, and no congestion report | router of signoff-22's build |
| DRC and LVS | clean | 0 markers (density included); LVS 29 of 29 | drc and lvs checks, signoff-22 |
| TopMetal2 space beside a wide line (the kit's recommended rule TM2.bR, which the sign-off command's DRC does not run) | 5 um beside a line wider than 5 um over more than 50 um | 0 markers | `make check-wide-space`, signoff-22 |
| scan chains | every chain shifts, the selects held | 8 of 8 (565, 565, 587, 586, 563, 563, 579, 579 flops), 39 of 39 with the hold and select checks | scan shift simulation of the compact netlist, signoff-22's build with the check of `ad70814` |
| memory BIST on the final netlist | passes, catches a fault | 14 of 14, catches a stuck bit | BIST simulation of the compact netlist, signoff-22 |
| gate-level bench | passes | 24 of 24 (12 runs on the synthesis and the final netlist), the scan case and the decoder cases among them | gatesim check, signoff-22 |
| equivalence with its RTL, `scan_en` at 0 | equal | equal | `make compact-prove`, signoff-22 |
| coverage | 90% of lines and branches | 99.1% lines, 98.1% branches | coverage check, signoff-22 |
| mutants | 85% of all, 70% of control | 27 of 30, 16 of 20 | mutants check, signoff-22 |

### Release 2.5 against release 2.4

| figure | release 2.4 | release 2.5 | run |
|---|---|---|---|
| decoder | the relative rule on the excess alone | the relative rule needs four symbols against their sign next to the marker | decoder record, `make compact-decoder-case` |
| frames without a turn flagged in the model's channel-error sweeps (one symbol against its sign next to each marker) | 768 of 768 pairs, at 16 LSB and at 6 to 30 LSB with `soft_shift` 0 to 15 | 0 | decoder record |
| turned frames unflagged as complements in the model's sweeps without decision errors | 0 in each row | 0 in each row | decoder record |
| frames without a turn flagged in the sweep of slow turns at Es/N0 3 to 10 dB | 13 of 1,056 | 0 of 1,056 | decoder record |
| flagged frames of 199 in the model at -0.5, -1 and -1.25 dB | 9, 20 and 43 | 9, 20 and 43 | decoder record |
| logic cells, synthesis | 29,203 | 29,707 | size checks, signoff-21 and signoff-22 |
| registers | 4,473 | 4,610 | size checks, signoff-21 and signoff-22 |
| cells in the layout | 608,659 um² | 622,183 um² | recorded figures, signoff-21 and signoff-22 |
| shift groups | 1,169, 1,073, 1,126, 1,082 | 1,130, 1,173, 1,126, 1,158 | floorplan checks, signoff-21 and signoff-22 |
| worst setup | +0.243 ns | +0.222 ns | slack checks, signoff-21 and signoff-22 |
| worst hold | +0.106 ns | +0.097 ns | slack checks, signoff-21 and signoff-22 |
| power, functional workload | 61.00 mW | 61.67 mW | power checks, signoff-21 and signoff-22 |
| power, shift workload | 42.16 mW | 42.24 mW | shift configurations of signoff-21 and signoff-22 |
| shift pad power | 25.43890 mW, 18.9 uW over | 25.41869 mW, 1.3 uW inside | shift configurations of signoff-21 and signoff-22 |

In the functional workload the flops draw 0.58 mW more, 17.12 to 17.71 mW,
since the count's 137 registers sit behind the decoder's clock gate, which
is open whenever the decoder runs, and the clock tree and the wire 0.09 mW
more (`make power-groups` on signoff-22 against signoff-21). The shift groups had to be balanced again, and in their new chain
lengths the workload's random data brings the eight scan-out pads 5
toggles fewer than release 2.4's, which meets the pad bound by 1.3 uW. That
margin comes from the draw (shift power record, Release 2.5).

### Closed and open, release 2.5

Closed in signoff-22 and release-14 (commit `b4fb3ba`): every check of the
sign-off command on `helston_compact` (29 passed in signoff-22, the lock
check among them; 30 under the release bars in release-14), all 6 goals of
its shift configuration and its other checks, which clears the shift pad
power miss of releases 2.1, 2.3 and 2.4, and the project's checks on the
compact netlist and layout: the floorplan check (4 of 4 after the scan
swap, 39 of 39 routed, the shift groups, the fence's members and leaves and
the chain order among them), the kit's recommended TopMetal2 space beside a
wide line (0 markers, `make check-wide-space`), the spare report, the scan
case on both functions, the decoder case on both decoders, the changed unit
benches on the 2.5 sources, the proof, fill timing, IR feed points, the
memory BIST simulation 14 of 14, the four-state reset check, clock skew and
shift-edge offsets, and hold buffers. The scan shift simulation passes 39 of
39 on signoff-22's build with the check of commit `ad70814`. The global
route has no edge over its capacity.

Open, not on the pending list, since no sign-off goal judges it:

- The functional workload draws 61.67 mW against the specification's 60.05
  to 61.27 mW, 397 uW over. The count's 137 registers take the decoder's
  gated clock, which runs whenever the decoder does, and their clock pins
  draw 0.58 mW. A clock gate of their own, open only in the steps and
  decoded bits of the two count windows, took 0.41 mW of it in the trial
  layout compact-31 (61.260 mW, 10 uW inside, with the shift pads 0.6 uW
  inside their bound; power and slack checks only, compact record, Release
  2.5's layout). The change is not in the tree and has not been signed off,
  and release 2.5 is therefore not signed off.

Open, not on the pending list but known:

- The shift pad bound is met by 1.3 uW, a third of one scan-out toggle. In
  this workload random bits reach the scan-out pads, and a set of chain
  lengths meets the bound with about 3% probability, so any later change to
  the chains can miss it again (shift power record, Release 2.5).
- Where a pass's decisions err, a turn that noise hides from both rules can
  leave a frame unflagged as its complement: in the model's sweep at Es/N0
  -1.25 to 2 dB, 15 of 765 frames with a turn next to each marker, as under
  releases 2.3's and 2.4's rules in those streams, and 1 of 768 at 3 to
  10 dB (decoder record, Release 2.5). A turn whose decisions happen to form
  a path of the code would leave no trace, which no turn in the sweeps did.
- Two or more channel errors next to one marker can still reach a fixed
  figure (9 after an end marker with errors, 18 otherwise) and flag a frame
  that RS could correct, as under release 2.3's rules, and four or more in a
  count window can satisfy the relative rule. No frame without a turn was
  flagged so in the sweeps at 3 dB and above.
- More frames are flagged at low SNR than under release 2.2's rules: the
  reference model flags 9, 20 and 43 frames in 199 at -0.5, -1 and -1.25 dB,
  as under releases 2.3's and 2.4's, against 8, 17 and 33, and genuine errors
  in symbol 0 or symbol 254 of either codeword flag the frame (decoder
  record).
- A codeword B excluded because the passes hold complements still counts as
  the next frame's known tail (decoder record).
- Three mutants of the whole draw survive, as in signoff-21: the rule on a
  slip repaired from data byte 0 held off, a bit of the traceback's start
  state, and the known memory's BIST read enable held at 1. The rule on a
  slip repaired from data byte 0 decides only where noise keeps the start
  trace below both rules while the slip score places the slip at data byte
  0, and no case holds such a frame. Four of the control draw survive (the
  RS writer's clear, the sample fetch's read request, the scheduler's
  bad-frame count, and its hold or overflow term before a carrier start); no
  bench run shows them at the pins. Both bars are met.
- viterbi_tb does not drive the sum of bytes 2 and 3 past 31 with the start
  marker still found, so a sum there that wraps instead of stopping at 31
  survives it.
- The chip testbench's twelve runs take 127 s in all in the sign-off
  command's bench check (signoff-22), over its guidance of 40 s, since the
  decoder cases of releases 2.1 to 2.5 run inside three of them; gate-level
  runs and mutants take longer for it, and the test command's mutants end
  600 s into its 603 s run of the compact sources' checks (clean run of
  commit `8fa924f`).
- 3 of the 16 held pad pins have no spare within 100 um, since no row
  reaches the core edge facing `ring_sdo`, `bist_done` and `bist_fail`; a
  fourth miss would fail the 80% bar.
- The scan case raises `scan_en` with `rst_n` low. A rise after a capture
  is not exercised, and a simulation without delays can join an access
  before such a rise to the first shift's change of `BIST_EN`.
- The capture cycles run the function from the loaded state, so a pattern
  can still select a macro at the first capture edge (integration notes,
  Scan procedure).
- The process-monitor pads' `padres` pins are left for chip assembly to
  wire, and the power analysis gives them its default activity: 8.17 mW
  each of the 25.42 mW in shift and of the functional pad power. No figure
  here removes them.

## Superseded releases

Every layout built before commit `0344241` has the core ring's TopMetal2
pair 4 um apart and pad straps 4 um from the ring's own pad connections,
which breaks the kit's recommended rule TM2.bR (5 um beside a TopMetal2
line wider than 5 um over more than 50 um; design review, F31): the GDS of
release 1.0's layout as rebuilt at commit `0afee24` (final DEF
`165621b9dd80` by MD5, which runs signoff-13 to signoff-20 rebuilt byte for
byte) holds 6 markers (`helston:drc:rule/TM2.bR`), and release 2.4's at that
commit 2 (`make check-wide-space` on both). The ECO layouts of releases 1.1
and 1.2 keep release 1.0's supply grid, and releases 2.0 to 2.3 were drawn
by the same grid script; their GDS were not measured.

Release 2.4 (`eco/release-2.4.patch`) was not signed off. In runs
signoff-21 (`make signoff` from a clean checkout of commit `0344241`) and
release-13 its compact configuration passed (29 passed, and 30 under the
release bars), but its shift configuration's pads drew 25.43890 mW, 18.9 uW
over their bound. Its relative rule read one channel symbol against its
sign next to each marker as turns, so it flagged frames that decode exact
(design review, F32). Its figures are in the sign-off record and the
compact record (Release 2.4's layout). Release 2.3 (`eco/release-2.3.patch`) was not signed off. In runs
signoff-19 (`make signoff` from a clean checkout of commit `367b531`) and
release-11 its compact configuration passed (29 passed, and 30 under the
release bars), but its shift configuration's pads drew 25.43500 mW, 15.0 uW
over their bound. Its decoder read a turn next to the markers against the
fixed figure alone, so slow turns, `soft_shift` 12 and light noise could
still leave a frame unflagged as its complement (design review, F30). Its
figures are in the sign-off record and the compact record (Release 2.3's
layout). Release 2.2 (`eco/release-2.2.patch`) was signed off in runs signoff-18
(`make signoff` from a clean checkout of commit `eb4b379`) and release-10:
SIGNOFF PASS for its compact configuration (29 passed, and 30 under the
release bars), and its shift configuration met both shift power bounds,
the pads at 25.41983 mW, 0.17 uW inside. Its decoder still sent some frames
unflagged as their complement after a turn and a return next to both
markers (design review, F28 and F29). Its figures are in the sign-off
record and the compact record (Release 2.2's layout). Release 2.1
(`eco/release-2.1.patch`) was not signed off. In run signoff-17 (`make
signoff` from a clean checkout of commit `ec02b73`) its compact
configuration passed (29 passed, and 30 under the release bars in
release-9), but its shift configuration failed one goal: shift pad power
read 25.4241 mW against the bound of 25.42 mW, 4.1 uW over. Its decoder
still sent some frames unflagged as their complement, with a turn at a
marker (design review, F25 and F26). Its figures are in the sign-off record
and the compact record (Release 2.1's layout). Release 2.0 was signed off
in runs signoff-16 and release-8 at commit `a78d691`; its figures are in
the sign-off record and the closure record (Compact derivative, Release
2.0's closure). The sections below are the records of release 1.2,
withdrawn, and of the ECOs that made it.

### Release 1.2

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
on an earlier build of the same layouts read the same figures, and runs
signoff-14 at commit `45e76cb`, signoff-15 at commit `ff8529d`, signoff-16 at commit `a78d691` and signoff-17 at commit `ec02b73` rebuilt
all three layouts byte for byte and gave SIGNOFF PASS for each again.
At commit `a5e9f56`, `make handoff` builds the 1.2 views, and `make
handoff-1.1` and `make handoff-1.0` those of the earlier releases; since
then `make handoff-1.0` alone remains in the build (integration notes,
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

### Release 1.2 ECO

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

### Release 1.1 ECO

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

### Targets of release 1.2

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

### Closed and open, release 1.2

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
  Four ECO layouts lost 1 to 2 ps. It stood in `signoff/pending` as a
  project row while the ECO flows were in the build, and `make eco2-checks`
  fails on the ECO slack table for it.

Open, not on the pending list but known:

- In shift the macros' selects `MEN` and `BIST_MEN` and each port's
  `BIST_EN` follow the chain data, since release 1.2 holds only the write
  and read enables and the BIST write data. A port is then selected around
  a change of `BIST_EN`, which the macro model forbids, and a test program
  must take every memory's contents as undefined after a shift and run
  BIST only after a reset (integration notes, Scan procedure). Release
  2.0's scan case finds 1,494 such edges on the 1.2 netlist
  (`make compact-scan-case`; design review, F20). Releases 1.0 to 1.2 keep
  their layouts, and the compact part's release 2.0 fixes it.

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
| `make ci` | the test command, in four lanes side by side after the compact part's patched sources are made (a clean run of commit `8fa924f` took 604 s with 15 of 15 steps passing, the compact sources' checks its longest step at 603 s, which its mutants ended 600 s into): the sign-off checks of the compact part's sources (design, testbench, coverage, mutants) and of the 1.0 sources (design and testbench, as these sources no longer change and `make signoff` runs their coverage and mutants), the unit testbenches, the scan stitch's order test, the TopMetal2 wide-space check's cases, the flow through placement, equivalence of the placed core with the RTL, the sign-off command's early checks and the floorplan check, and the compact part's flow through its spare field, its early checks and its floorplan check, its decoder case on release 2.4's and 2.5's RTL, and its changed unit benches |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, scan swap, power grid, placement and chain stitching into `build/pnr/` |
| `make gds` | clock trees, routing, the ECO stages, finishing, and the GDS with seal ring and fill |
| `make timing` | the finished layout timed per mode at the slow and fast corners with sign-off's extraction |
| `make fill-timing` | setup and hold with the metal fill's capacitance (`FILL_TIMING_LAYOUT` names the layout folder) |
| `make handoff`, `make handoff-1.0` | the hand-off views of release 2.5, the compact part, in `build/handoff/`, or of release 1.0 in `build/handoff-1.0/`: GDS, LEF abstract, Liberty per corner, netlist with and without supply pins, SPEF per corner, SDC per mode |
| `make signoff` | release 1.0 and the compact part from a clean checkout to GDS with the compact part's hand-off views, then both levels side by side, each with 7 cores (`make signoff-1.0`, `signoff-compact`, each with a log in `build/signoff/levels/`): the sign-off command on `helston` and `helston_compact` and on each one's shift workload (power and IR; for the compact part through its shift configuration, also bench, placement, routing and goals with the specification's shift power bounds), the IR maps, and the project's own checks on each layout; `SIGNOFF_FLAGS=--record` records the figures. Run signoff-22 took 100 minutes, 10 of them building, and the machine's used memory peaked at 28.1 GiB without swap (`build/signoff/levels/memory.txt`) |
| `make unit`, `make unit-slip-seeds`, `make reset-check`, `make scan-order-test` | unit testbenches, the slip locator over 30 seeds, the four-state reset simulation of the chip, and the scan stitch's chain order on six flops |
| `make scan-sim`, `make bist-sim` | scan shift and memory BIST simulations of the final netlist |
| `make check-floorplan`, `make power-sources`, `make check-clocks`, `make check-hold-buffers` | floorplan and scan targets, the IR feed points against the configuration, clock skew and shift-edge offsets, hold-buffer share |
| `make check-wide-space`, `make wide-space-test` | the kit's recommended space beside a wide TopMetal2 line (TM2.bR), which the sign-off command's DRC does not run, on a finished GDS (`WIDE_SPACE_GDS`, release 1.0's by default), and the check on the cases of `tests/cases/wide_space.txt` |
| `make ir-maps IR_RUN=FOLDER` | IR maps drawn from a sign-off run's voltage tables |
| `make compact`, `make compact-place`, `make compact-early`, `make compact-checks`, `make compact-spares`, `make compact-picture` | release 2.5, the compact part: its layout to GDS in `build/compact/`, through the spare field, sign-off's early checks on the placed layout, the project's checks on its netlist and layout, the spare report (from the held-pin list of release 1.2 in `tests/cases/`), and its picture in `runs/` |
| `make compact-synth`, `make compact-bench`, `make compact-scan-case`, `make compact-decoder-case`, `make compact-unit`, `make compact-prove` | release 2.5's sources and synthesis in `build/compact/`, the sign-off command's design, testbench, coverage and mutant checks of them, the scan case on release 1.0's and the compact netlist, the decoder case of the chip bench on release 2.4's and 2.5's RTL, the unit benches that releases 2.1 to 2.5 change on its sources, and the routed compact core proved equal to its RTL with `scan_en` at 0 |
| `make power-groups` | a sign-off run's power by cell group and wire, and its pads by pin (`POWER_RUN`, `POWER_DEF`, and `POWER_BEFORE` for a second run beside it) |
| `make picture` | the layout picture in `runs/` |
| `make eco1`, `make eco2` and their `-timing`, `-checks`, `-overflow-case`, `-hold-case`, `-scan-case` and `-picture` targets, `make handoff-1.1`, `make signoff-1.1`, `make signoff-1.2` | the ECO flows of releases 1.1 and 1.2 and their checks, run by hand only; they run as part of `make signoff` at commit `a5e9f56` |

`build/` may be a link to a folder elsewhere; each stage is redone when the
content of its inputs changes. The documents are in `doc/`: the
specification, the interface, the unit contracts, the design review and the
integration notes. `runs/` holds the table of runs and their records.
