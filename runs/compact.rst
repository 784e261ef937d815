Compact derivative
==================

The compact derivative places release 1.2's patched netlist on the 2,570 um
die (specification, Compact derivative). Each plan below ran the whole flow
to GDS in two to six minutes, and was judged at global route: the router's
edges over the adjusted capacity, wire length, and the flow's worst setup
and hold after the routed ECO stages (slow and fast corners with sign-off's
extraction; the flow reads setup about 14 ps lower than sign-off). Release
1.0 routed with no edge over capacity and 2.39 m of wire. The runs used the
flow as it stood between commits ``23f90b8`` and ``45e76cb`` with the
settings given. compact-9 is the plan of commit ``45e76cb``, and the clean
build of signoff-14 gave the same final DEF. compact-10 to compact-12 ran
on the flow of commits ``8684efc`` to ``f37839c``, after the review of
release 2.0 (design review, F15 and F16).

.. list-table::
   :header-rows: 1

   * - run
     - plan
     - edges over capacity (tracks)
     - wire (m)
     - setup (ns)
     - hold (ns)
   * - compact-1
     - first cut: survivor banks stacked 20 um from the east edge, ``u_out``
       20 um from it, ``u_known`` at x 852
     - 136 (165)
     - 3.18
     - +0.197
     - +0.127
   * - compact-2
     - banks and ``u_out`` 40 um from the east edge, ``u_known`` at x 843
     - 50 (61)
     - 3.00
     - +0.519
     - +0.118
   * - compact-3
     - banks side by side around the fence
     - 3 (3)
     - 2.49
     - +0.064
     - +0.091
   * - compact-4
     - sample channel 129.5 um, ``u_known`` at x 853, setup repair margin
       0.2 ns
     - 1 (1)
     - 2.43
     - +0.489
     - +0.123
   * - compact-5
     - sample channel 139.5 um
     - 6 (6)
     - 2.47
     - +0.155
     - +0.130
   * - compact-6
     - channel 129.5 um, capped at 40% density beside the gap
     - 0
     - 2.38
     - +0.365
     - +0.105
   * - compact-7
     - banks at y 500
     - 0
     - not read
     - +0.166
     - +0.110
   * - compact-8
     - a tie cell for each load on a tie
     - 0
     - 2.42
     - +0.430
     - +0.103
   * - compact-9
     - the loads behind repeaters on ties tied directly
     - 0
     - 2.40
     - +0.227
     - +0.116
   * - compact-10
     - the Viterbi fence taken after the scan swap, registers alone
     - 310 (356)
     - not routed
     - not run
     - not run
   * - compact-11
     - the fence taken after the scan swap, registers and the logic that
       feeds them
     - 2 (2)
     - 3.44
     - +0.387
     - +0.101
   * - compact-12
     - the fence 40 um clear of the banks' halos, spare groups facing the
       held output pads
     - 1 (1)
     - 2.99
     - +0.240
     - +0.101

First cut
---------

The first placement read -0.79 ns with ideal clocks, on the byte port's
outputs, as release 1.0's -0.65 ns did before its clock tree. The global
route of the placement stage's judgement (reserves of 0.65, 0.5 and 0.15)
had 10,806 tracks over on 5,214 edges, against 2,886 for release 1.0, and the
route stage 165 tracks on 136 edges. The edges lay in three places: the
20 um strip east of ``u_out`` and the banks, where the byte port's and the
Viterbi decoder's wires ran north and south; the corner above ``u_known``;
and the 19.5 um channel between ``u_smem2`` and ``u_known``::

    Vertical congestion  capacity:22 usage:24  u_core.u_output_buffer.even_byte[3] ...
    Vertical congestion  capacity:26 usage:28  u_core.u_rs.u_decoder.u_berlekamp.product_locator[5] ...

Moving the banks and ``u_out`` to 40 um from the edge and ``u_known`` against
the west block halved the edges (compact-2). What was left ran up the east
strip beside ``u_surv1``: the bank stood as a 784 um wall between the fenced
decoder and ``u_soft``, and the decoder's fetch and metric wires went round
its ends::

    Vertical congestion  capacity:22 usage:24  u_core.u_viterbi.u_fetch.symbol_index[10] ...

Survivor banks side by side
---------------------------

With the banks on either side of the fence (compact-3) the decoder's top
faces ``u_soft`` and its bottom the RS band. The wire length fell from 3.00
to 2.49 m and three edges stayed over, all in the sample channel. Setup fell
to +0.064 ns, on the read path from ``u_smem1`` into the carrier's sample
fetch, where a strength-1 buffer drove 125 fF::

    u_core.u_capture.u_buffer.u_smem1.u_macro/A_DOUT[59]  7.724  10.032
    rebuffer465/X (sg13g2_buf_1)                          0.661  10.693
    slack (MET)                                                    0.064

The setup repair behind the clock trees then kept a margin of 0.2 ns.

Sample channel
--------------

The channel's edges over capacity stayed at the same columns in every plan.
Under each TopMetal1 stripe the stacked rail vias leave 9 vertical tracks a
gcell, and the sample buffer's logic near the gap needs 10. Widening the
channel by 10 um left one edge (compact-4), and by 20 um six (compact-5), so
width was not the cause. A partial placement blockage that caps the channel
beside the gap at 40% density moved that logic above and below the gap, and
the route had no edge over (compact-6).

Development sign-off
--------------------

The sign-off command's run on compact-6 (compact-dev-1, every check)
passed 28 checks, among them slack (setup +0.379 ns, hold +0.105 ns),
power (61.81 mW), IR, gate-level simulation, RTL equivalence, mutants, LVS
and DRC. It failed record, since ``runs/signoff.csv`` had no row for the part
yet, and electrical. Three of the electrical items were mask pins of
``u_cw``, at 0.667 ns of slew against the macro's 0.595 ns at the slow
corner::

    u_core.u_rs.u_cw.u_macro/A_BM[25]       0.595200    0.666567   -0.071367 (VIOLATED)

An ``sg13g2_inv_1`` drove eleven mask pins at the end of a tree of
inverters on a tie cell. The timing-driven placement had hung repeaters on
the synthesis's ties, and the repairs sized them for timing, which a constant
does not have, so the flow's own reports never showed the slew. Giving each
tie load its own tie (compact-8) did not reach the loads behind the
repeaters and read 0.710 ns. In compact-9 the placement stage ties every
load behind such repeaters directly and removes the 665 repeaters, and the
partial sign-off run on it (electrical, parasitics and slack) passed, with
setup +0.233 ns and hold +0.116 ns.

The same project checks on compact-6 found that the floorplan check's
macro spacing failed between ``u_out`` and ``u_surv1``, 8.9 um apart once
rounded to the row grid, so compact-7 moved the banks to y 500; and that the
clock check counted the spare cells' 540 open outputs as nets without
parasitics, so that check now leaves out driver pins with no net.

Viterbi fence
-------------

The fence between the survivor banks bounded nothing. The synthesis names
only registers by their hierarchy, so the fence's 1,272 members at the
floorplan were all registers, and the scan swap replaced every one of them.
In signoff-14's layout 605 of the Viterbi decoder's 1,272 registers stood
outside the fence's box and 10,662 other cells inside it. The compact part
now takes the fence's members after the swap (``fence_stage``), and its
floorplan check requires every Viterbi register in the fence at the scan and
placed stages and every member inside the fence once placed::

    check fence_members: FAIL (0 of 1272 registers named u_core.u_viterbi.* in the fence, 0 members)

The router's placement keeps every cell that is not a member out of a fence.
Taken with the registers alone (compact-10), the fence kept out the logic
between them: the placed wire rose from 2.16 to 3.61 m, the global route of
the placement had 17,671 edges over capacity against 785, and the detailed
route was stopped after 30 minutes. With the 9,302 cells of logic that feed
the registers' data inputs (compact-11) the layout routed, but the repairs'
buffers on the banks' read data are not members, and with the fence filling
the space in front of both banks' pins they stood across the banks::

    fail capacitance/func/slow_1p08V_125C: 26 pins over; worst u_core.u_viterbi.u_surv0.u_macro/A_DOUT[35] 144.2 fF (at most 64)

In compact-12 the fence keeps 40 um clear of the banks' halos
(``fence_clearance``), the depth of the spare groups at their pin edges, and
the slack and electrical checks pass. Against signoff-14's layout the working
fence costs 0.59 m of routed wire, a quarter more, and gains 15 ps of setup.
The setup and hold figures are the sign-off command's slack check on each
final layout (compact-11 in ``build/signoff/h_flow_slack_fence``, compact-12
in ``build/signoff/h_flow_slack``). compact-12 also carries the new spare
field below, which adds four groups of unconnected cells.

.. list-table::
   :header-rows: 1

   * - figure
     - where measured
     - signoff-14
     - compact-11
     - compact-12
   * - Viterbi registers inside the fence's box
     - placement stage
     - 667 of 1,272
     - 1,272
     - 1,272
   * - placed wire, legalised
     - placement stage
     - 2.16 m
     - 3.06 m
     - 2.76 m
   * - wire, global route of the placement
     - ``make compact-congestion``
     - 3.09 m
     - 4.25 m
     - 3.89 m
   * - edges over capacity (tracks), global route of the placement
     - ``make compact-congestion``
     - 785 (1,201)
     - 4,522 (6,686)
     - 3,749 (6,571)
   * - edges over capacity (tracks), global route before detailed routing
     - route stage
     - 0
     - 2 (2)
     - 1 (1)
   * - routed wire
     - route stage
     - 2.40 m
     - 3.44 m
     - 2.99 m
   * - worst setup, func and bist, slow
     - slack check
     - +0.233 ns
     - +0.395 ns
     - +0.248 ns
   * - worst hold, fast
     - slack check
     - +0.116 ns
     - +0.100 ns
     - +0.101 ns
   * - electrical
     - electrical check
     - pass
     - 26 pins over their capacitance limit
     - pass

The worst setup path is still a sample macro's read data into its own BIST
comparator (``u_smem2``'s ``A_DOUT[34]``), and the worst hold, held at the
repair's 0.1 ns margin, a scan input of the add-compare-select metrics.
The global route of the placement uses the reserves of the placement stage's
judgement (0.65 on Metal2, 0.5 on Metal3, 0.15 above). Its overflow lies in
the sample channel, the carrier column and the fence's west half. The
one edge over before detailed routing in compact-12 lies at the south-east
corner of ``u_out``, one track over, and the detailed route ended with no
violation.

Tree leaves in the fence
------------------------

The router's legaliser keeps every cell that is not a member out of the
fence, and the tree stage legalises its own buffers. In signoff-15's layout
each of the 168 leaf buffers of the fenced registers stood at the fence's
west or east edge, and the floorplan check reads 162 um of wire on their
nets on average (``fence_leaves``, run on signoff-15's final DEF), against
95 um for the other 459 leaves (a query of the routed database's clock nets,
not part of the project's scripts). The tree's nets drove 16.02 pF of wire,
2.17 mW of the functional workload, 0.51 mW more than release 1.2's.

After the tree stage a cell that drives only members now moves to the
middle of its loads and joins the fence, and a cell that a later repair puts
inside the fence and that drives only members joins it where it stands
(``fence_drivers``, compact part only). Two forms were laid out with four
threads and read by the sign-off command's slack and power checks (runs
f23_a and f23_b), each against signoff-15 by ``make power-groups``. In
compact-13 the placement stage's repair buffers joined as well, before the
tree. compact-14 takes them with the leaves after the tree and is the flow
of commit ``a78d691``:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-15
     - compact-13
     - compact-14
   * - cells that joined the fence
     - none
     - 339 at placement, 340 moved in after the tree, 41 at repair
     - 495 moved in after the tree, 184 at repair
   * - clock tree cells, mW
     - 850, 5.917
     - 862, 6.002
     - 850, 5.920
   * - wire that the tree drives
     - 16.02 pF
     - 15.06 pF
     - 14.99 pF
   * - wire, mW
     - 2.796
     - 2.661
     - 2.652
   * - functional power
     - 61.396 mW
     - 61.359 mW
     - 61.267 mW
   * - worst setup, func and bist, slow
     - +0.261 ns
     - +0.112 ns
     - +0.252 ns
   * - worst hold, fast
     - +0.103 ns
     - +0.116 ns
     - +0.128 ns

Joined before the tree, the placement's buffers changed the whole
placement. The tree took 12 more cells and 0.085 mW, and setup fell to a
strength-1 repair buffer that drove 163 fF on ``u_smem0``'s read data into
its BIST comparator::

    u_core.u_capture.u_buffer.u_smem0.u_macro/A_DOUT[38]  7.693  10.101
    rebuffer432/X (sg13g2_buf_1)                          0.807  10.908
    slack (MET)                                                   0.112

In compact-14 the placement and the tree are signoff-15's until the cells move,
and the tree's wire falls by 1.03 pF, 0.148 mW, with its cells unchanged.
The leaves' nets carry 96 um on average. Every sign-off check of
``helston_compact`` on compact-14's layout passed but the record of excepted
endpoints (10,310 against 10,316 recorded), and the project's checks passed
on it. A build with eight threads gave the same final DEF
(``d4ddf957f29f``). The floorplan check's ``fence_leaves`` item, judged on
the routed layout, requires every leaf net of the fenced registers to be
driven from inside the fence, and fails on signoff-15's layout::

    check fence_leaves: FAIL (0 of 168 leaf nets of fenced registers driven from inside the fence, 162 um of wire on average, such as clkbuf_leaf_0__00548_)

Serpentine chains
-----------------

The stitch sorted a shift group's flops by their position along a band of
rows and then by band. Tcl's ``lsort`` is stable, so the outer sort decided
and the band only broke ties. Each chain ran along the die taking flops from
every band in turn, and in compact-14's routed layout a link between two
flops stepped 172 um in y on average, against 17 um in serpentine order.
The stitch now sorts by band, then along the band, every other band the
other way, where ``scan_serpentine`` is set, and the compact part sets it.
Release 1.0's placement, which releases 1.1 and 1.2 keep, was stitched in
the old order and keeps it. With the flow of commit ``aea3220`` the 1.0
stitch database, placed DEF and final DEF, and the final DEFs of releases
1.1 and 1.2 rebuilt byte for byte (``165621b9dd80``, ``ecf51daa7c00``,
``f55960007c08``, MD5).

compact-15 is the compact part built by the flow of commit ``aea3220`` with
eight threads, on the synthesis of the 2.0 sources, twice from the
floorplan with the same final DEF (``18c8e71e1e33``, MD5). For compact-14
the flow of commit ``1294edf`` was rebuilt in the same build folder. It gave
signoff-16's final DEF (``d4ddf957f29f`` by SHA-256), and the sign-off
command's slack and power checks on it gave signoff-16's figures. Both
layouts were read by those two checks (``--only slack,power``), by ``make
power-groups`` and by the project's floorplan and hold-buffer checks. The
floorplan check's ``scan_order`` item fails on compact-14's layout::

    check scan_order: FAIL (worst chain 1 steps 215.6 um in y on average without its 32 longest steps, 64.1 um at most in serpentine order; 198.2 um a link over all chains)

.. list-table::
   :header-rows: 1

   * - figure
     - where measured
     - compact-14
     - compact-15
   * - flop-to-flop scan link, mean
     - floorplan check, placed
     - 198.1 um
     - 39.1 um
   * - placed wire, legalised
     - placement stage
     - 2.69 m
     - 2.00 m
   * - wire, global route of the placement
     - ``make compact-congestion``
     - 3.78 m
     - 2.89 m
   * - edges over capacity (tracks), global route of the placement
     - ``make compact-congestion``
     - 3,669 (5,948)
     - 294 (373)
   * - edges over capacity (tracks), global route before detailed routing
     - route stage
     - 2 (2)
     - 0
   * - routed wire
     - last routed ECO stage
     - 2.99 m
     - 2.25 m
   * - routed wire of the nets into scan inputs
     - a query of the final DEF, not part of the project's scripts
     - 1.15 m
     - 0.50 m
   * - worst setup, func and bist, slow
     - slack check
     - +0.252 ns
     - +0.192 ns
   * - worst setup, shift, slow
     - slack check
     - +1.079 ns
     - +1.641 ns
   * - worst hold, fast
     - slack check
     - +0.128 ns (func, bist and shift)
     - +0.108 ns (func and bist), +0.112 ns (shift)
   * - hold buffers
     - hold-buffer check
     - 2.67% (1,513 cells)
     - 2.90% (1,647 cells)
   * - clock skew, ``core_clk``, slow
     - clock check
     - 0.276 ns (signoff-16)
     - 0.350 ns
   * - wire that the flops drive, and the tree
     - ``make power-groups``
     - 190.86 pF, 14.99 pF
     - 69.18 pF, 14.07 pF
   * - wire, mW
     - ``make power-groups``
     - 2.652
     - 2.380
   * - functional power
     - power check
     - 61.267 mW
     - 61.035 mW

Functional power falls by 0.232 mW, 0.272 mW of it in wire, 0.107 mW of
that on the flops' outputs and 0.111 mW on the tree's nets. The tree has 37
cells fewer and draws 0.038 mW more in its cells. The route before detailed
routing has no edge over capacity, and the detailed route ends with no
violation. The route stage writes its congestion report only where an
edge is over, so a report left from an earlier build is stale.

Setup falls by 60 ps, and the worst path stays on ``u_smem1``'s read data,
now into its BIST comparator::

    setup/func/slow_1p08V_125C  0.19243 ns  u_core.u_capture.u_buffer.u_smem1.u_macro/A_DOUT[29] to u_core.u_capture.u_buffer.u_smem1.u_march.group_mismatch[3]$_DFF_PN0_/D

The hold repair adds 134 cells in all, while the hold cells in front of
scan inputs fall from 112 to 72 (a query of the final DEFs, not part of the
project's scripts). Where the others went was not traced. The core clock's
skew rose from 0.276 to 0.350 ns at the slow corner. Hold at the fast corner
ends above the routed stage's margin of 0.10 ns, in func and bist on the
sample packer into ``u_smem1``'s data input and in shift on a Viterbi scan
input::

    hold/func/fast_1p32V_m40C   0.10836 ns  u_core.u_capture.u_packer.word_data[1]$_DFFE_PN0P_/Q to u_core.u_capture.u_buffer.u_smem1.u_macro/A_DIN[1]
    hold/shift/fast_1p32V_m40C  0.11168 ns  u_core.u_viterbi.u_acs.decision_word[44]$_DFFE_PN0P_/Q to u_core.u_viterbi.u_acs.metrics[463]$_DFFE_PN0P_/SCD

On compact-15 the floorplan check passed 4 of 4 after the scan swap and 39
of 39 routed, the scan shift simulation 39 of 39 with the hold and select
checks, the spare report (pad pins 13 of 16, macro pins 491 of 572), both
proofs of ``make compact-prove``, and the clock check, with shift skews of
0.350, 0.237, 0.161 and 0.155 ns at the slow corner. The sign-off command's
other checks, the shift workload, the GDS, fill timing, the scan case and
the BIST and reset simulations were not run on it.

Spares facing the pads
----------------------

Release 1.2's ECO held 16 pad pins, and signoff-14's field served 2 of them
within 100 um, since its groups along the core edges stood every 600 um
wherever the edge was clear. The spare stage now finds the east output pads,
the south status pads and the north BIST done and fail pads in the layout
and puts a group at the core edge facing each pad's core pin, about 50 um
from it. ``bist_done`` and ``bist_fail`` face ``u_soft``'s halo, where no row
reaches the core edge, and get none; ``ring_sdo``, which the review did not
name, has none either. These 14 groups replace the 7 along the core edges
and the 3 on the grid. The spare report gives pad and macro pins apart, and
passes only when each reaches 80%; on signoff-14's layout it now fails::

    check spares: FAIL (pad pins 2 of 16, 12.5%, macro pins 499 of 572, 87.2% within 100 um, target 80% each; 540 spares)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-14
     - compact-12
   * - groups
     - 45: 35 at macro pin edges, 7 along core edges, 3 on the grid
     - 49: 35 at macro pin edges, 14 facing pads
   * - spare gates
     - 540, 1.78% of 30,298 logic cells
     - 588, 1.94% of 30,296 logic cells
   * - held pad pins with a suitable spare within 100 um
     - 2 of 16 (12.5%)
     - 13 of 16 (81.2%)
   * - held macro pins with a suitable spare within 100 um
     - 499 of 572 (87.2%)
     - 487 of 572 (85.1%)
   * - median distance to a held pin
     - 57.0 um
     - 55.2 um

On the placed layout without the grid's groups the report read the same
macro pins served, 493 of 572. The floorplan check now holds the spare gates
to 1% to 2% of the logic cells, which it had not checked before.

Macro selects in shift
----------------------

signoff-14 failed one gate-level item of the compact part: the chip
testbench's scan window at the end of its BIST run found 18 macro clock
edges with ``MEN`` or ``BIST_MEN`` at 1 while ``BIST_EN`` changed, in the
run that starts every register at 1::

    helston_tb.dut.u_u_core.u_capture.u_buffer.u_smem2.u_macro: access around a change of A_BIST_EN at 2443658000

Release 1.2 holds neither select in shift, and ``BIST_EN`` is decoded from
the BIST engines' step registers, which are in the chains. The window shifts
the chains' own contents, so whether a fault shows depends on the chain
order (specification, Macro selects in shift). Release 2.0 holds both
selects at 0 while ``scan_en`` is 1, and its chip testbench gains a scan
case that shifts random data through every chain in test mode.

A first form of the case shifted in functional mode, as the BIST run's
window does, and passed on release 1.2's netlist. The chain data reach the
core's reset synchroniser, whose output then holds every register in reset
while the data shift. A probe of that run showed the synchroniser's output
at 0 from the 50th shift on, and ``u_smem0``'s step register and every
``scan_out`` at 0 through the 1,200 shifts. Test mode takes the reset past
the synchronisers, and the case runs there.

A second form raised ``scan_en`` in test mode 3 us after the reset, with the
chip meant to be idle. The sign-off command's gate-level runs on the 2.0
compact netlist passed it from the all-ones start and two random starts,
and failed it from the third with 2 accesses at the rise of ``scan_en``
(3,384 ns), on ``u_known`` and port B of ``u_cw``::

    helston_tb.dut.u_u_core.u_rs.u_cw.u_macro: access around a change of B_BIST_EN at 3384000

From that random start the RS unit was still accessing both macros at the
edge before the rise. A gate-level simulation without delays can show the
first shift's change of ``BIST_EN`` at the first shift edge itself, where
the macro would see it one edge later behind its hold check, so the model
joins the access before the rise to the change. The case now raises
``scan_en`` with ``rst_n`` low, as the scan procedure's first load does, and
a rise after a capture stays outside it.

In signoff-15 the case stood as a thirteenth run of the chip testbench
(``+test=scan_macros``), and the sign-off command's design check failed the
compact part on it::

    fail bench/runs: 13 runs (at most 12)

The case now closes the test-mode part of the ``scan_clock`` run, after its
BIST run in test mode, with ``rst_n`` falling before ``scan_en`` rises
(commit ``ea38485``). In signoff-15's form it found 1,619 accesses on
release 1.2's netlist.

The runs below took the case in its final form, on release 1.2's netlist,
the compact netlist of signoff-14 (release 1.2's function), and the compact
netlist of the 2.0 synthesis laid out on plan compact-9 in a development
build.

.. list-table::
   :header-rows: 1

   * - netlist
     - scan case (``make compact-scan-case``)
     - selects in the scan shift simulation
   * - release 1.2
     - fails, 1,494 accesses around a change of ``BIST_EN``
     - not run
   * - compact, release 1.2's function (signoff-14)
     - fails, 1,666 accesses
     - fail at all ten macros, ``A_MEN`` of ``u_smem0`` active at 1,462 of
       6,296 shift cycles
   * - compact, release 2.0
     - passes, no access
     - pass, 39 of 39 checks
   * - RTL of releases 1.2 and 2.0
     - passes (no chains)
     - not applicable

``make compact-prove`` proved the routed compact core of release 2.0 equal
to its RTL and to release 1.2's patched RTL, with ``scan_en`` and
``test_mode`` at 0, in about a minute each. Against the 1.0 RTL, whose
overflow count differs, the second proof ended without a verdict (exit 2)
and the target failed, as it must. Against the 1.1 RTL it passed, since
releases 1.1 and 1.2 differ only while ``scan_en`` is 1.

Release 2.1's layout
--------------------

compact-16 is the compact part built from release 2.1's sources (the RTL of
commit ``55bad95``) by the flow of commit ``bc24b92`` with eight threads, in
a development build folder, with the chains in serpentine order. The decoder
adds 150 logic cells and 50 registers to the synthesis (28,651 cells without
buffers and ties, 4,422 registers, against 28,501 and 4,372 for release
2.0's sources). The sign-off command's slack and power checks on it
(``--only slack,power``, both passed) and ``make compact-checks`` (every
check passed) read:

.. list-table::
   :header-rows: 1

   * - figure
     - compact-15 (2.0 sources)
     - compact-16 (2.1 sources)
   * - utilisation at the floorplan
     - not read
     - 65.11%
   * - setup, func and bist, slow
     - +0.192 ns
     - +0.190 ns
   * - hold, fast
     - +0.108 ns
     - +0.109 ns
   * - shift setup, slow
     - +1.641 ns
     - +2.063 ns
   * - functional power
     - 61.035 mW
     - 61.184 mW
   * - hold buffers
     - 2.90% (1,647 cells)
     - 2.84% (1,625 cells)
   * - held macro pins with a spare within 100 um
     - 491 of 572
     - 487 of 572
   * - edges over capacity before detailed routing
     - 0
     - 0

Its final DEF has the MD5 ``f146a515b0bf``. The figures of release 2.1 are
those of the clean sign-off run (sign-off record).

Release 2.2's layout
--------------------

The layouts below were built in development build folders with eight
threads. compact-17 and compact-18 take release 2.1's sources, the others
release 2.2's (commit ``15a9891``), whose synthesis holds 11 more registers.
Each row adds one change to the row above. Pad power is the shift
configuration's (``--only bench,power,goals``), functional power and slack
the compact configuration's (``--only bench,power,slack,electrical``).

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - shift pad power
     - functional power
     - setup, slow
     - hold, fast
   * - compact-16
     - release 2.1 (signoff-17)
     - 25.4241 mW
     - 61.184 mW
     - +0.190 ns
     - +0.109 ns
   * - compact-17
     - a buf_2 repeater in the top row under each scan-in pad
     - 25.4172 mW
     - not run
     - +0.207 ns
     - +0.103 ns
   * - compact-18
     - the scan clock's root a buf_4 in place of a buf_16
     - 25.4155 mW
     - not run
     - +0.150 ns
     - +0.114 ns
   * - compact-19
     - release 2.2's sources
     - 25.42009 mW
     - not run
     - +0.158 ns
     - +0.111 ns
   * - compact-20
     - the root a buf_2, and its stub from the pad on the default rule
     - 25.41973 mW
     - 61.332 mW
     - +0.169 ns
     - +0.104 ns
   * - compact-21
     - tree leaves aimed at 120 ps in place of 100 ps
     - 25.42169 mW
     - 61.076 mW
     - +0.281 ns
     - +0.110 ns
   * - compact-22
     - the root moved under the scan clock's pad after the tree
     - 25.41983 mW
     - 61.077 mW
     - +0.306 ns
     - +0.101 ns

The repeaters go in after the placement stage has legalised, with every
other cell locked, so the placement that the trees start from stays as it
was. An earlier trial put them in before legalisation, and the scan clock
divider's hold at the fast corner fell to +0.033 ns, since the tree hangs the
divider's two phase flops on two chained leaves about 60 ps apart and which
flop gets the later leaf follows the placement. In compact-17 the divider
holds at +0.146 and +0.219 ns, as before.

compact-19 differs from compact-18 in one more toggle of ``scan_out[0]``
inside the workload's window (3.4 uW), which the chains of release 2.2
bring, and the pads read 0.09 uW over the bound. A toggle of the random
data is not a thing to tune, so the rows after it take what the pads
themselves drive: the root's input and the stub to it. In compact-20 the
tree took 58 buf_16 cells against 39 in compact-16, 12 of them leaves of
shift group 0, and the tree drew 0.136 mW more in the functional workload
(``make power-groups`` against signoff-17). At a leaf aim of 120 ps the tree
holds 49 buf_16 cells and 229 buf_2, but the tree builder put the scan
clock's root 140 um east of its pad, which cost the pad 1.6 uW in shift, so
in compact-22 the root moves under the pad after the tree. The floorplan
check passed 39 of 39 on compact-22. The figures of release 2.2 are those
of the clean sign-off run (sign-off record).

Release 2.3's layout
--------------------

Release 2.3's sources (commit ``367b531``) add the decoder's trace sums to
release 2.2's, and the layout flow and its settings are release 2.2's
unchanged. The layouts below were built in development build folders with
eight threads and judged as in Release 2.2's layout.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - group 0 chains
     - shift pad power
     - functional power
     - setup, slow
     - hold, fast
   * - compact-22
     - release 2.2 (signoff-18)
     - 569, 568
     - 25.41983 mW
     - 61.077 mW
     - +0.306 ns
     - +0.101 ns
   * - compact-23
     - release 2.3's first draft, window sums of 8 bits
     - 584, 584
     - 25.43864 mW
     - 60.988 mW
     - +0.340 ns
     - +0.110 ns
   * - compact-24
     - the window sums stop at 31, 5 bits each
     - 580, 579
     - 25.43500 mW
     - 60.854 mW
     - +0.344 ns
     - +0.106 ns
   * - compact-25
     - ``sg13g2_IOPadOut4mA`` in place of ``sg13g2_IOPadOut16mA`` on the
       eight scan outputs (trial only)
     - 580, 579
     - 24.95841 mW
     - not run
     - -0.962 ns
     - +0.111 ns

The decoder's registers are clocked from shift group 0, so the added sums
lengthen that group's two chains, and other bits of the workload's random
data reach ``scan_out[0]`` and ``scan_out[1]`` inside its 16 us window. In
compact-23 ``scan_out[0]`` toggles 4 times more than in compact-22 (11.625
to 11.875 Mtr/s, 15.4 uW) and ``scan_out[1]`` once (4.0 uW). The sums need
only reach 18, so compact-24 stops them at 31, which takes 9 registers off
the group. ``scan_out[1]`` then toggles as in compact-22, and
``scan_out[0]`` still 4 times more (15.6 uW), 15.0 uW over the bound in all
(``make power-groups`` against signoff-18).

Nothing else that the pads draw in shift is left to take. The two
process-monitor pads read 8.17 mW each, ``status[0]`` carries
``shift_clk0`` at 50 Mtr/s (3.09 mW) by the specification's rule, and the
scan-in pads and the scan clock drive short stubs since release 2.2 (5.8 uW
for ``scan_clk``, 0.35 uW for each scan input). A scan-out pad's internal
energy moves by less than 1% over its Liberty table's input slews. In
compact-25 the 4 mA pads draw 56 to 64 uW less each and the pads 24.958 mW,
but the 4 mA pad takes 9.21 ns into its 10 pF load with a slew of 14.2 ns,
and the scan outputs miss their 10 ns output budget in the functional and
BIST modes by up to 0.962 ns (``scan_out[7]``). The output pads and their
budgets stand as the integration notes give them, so compact-25 is not
taken. Release 2.3 is compact-24, and
its shift pad power stays on the pending list.

Release 2.4's layout
--------------------

Release 2.4's sources add the decoder's pass sum to release 2.3's, and the
layout flow and its settings are release 2.2's unchanged. The layouts below
were built in development build folders with eight threads and judged as in
Release 2.2's layout, with sign-off's power check on the functional and the
shift configurations and its slack check on the functional one.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - group 0 chains
     - shift pad power
     - functional power
     - setup, slow
     - hold, fast
   * - compact-24
     - release 2.3 (signoff-19), rebuilt byte for byte on this machine
     - 580, 579
     - 25.43500 mW
     - 60.854 mW
     - +0.344 ns
     - +0.106 ns
   * - compact-26
     - a first draft: the relative rule alone, the pass sum of 11 bits
     - 585, 585
     - 25.43474 mW
     - not run
     - not run
     - not run
   * - compact-27
     - release 2.4: both rules, the pass sum of 10 bits
     - 585, 584
     - 25.43890 mW
     - 60.998 mW
     - +0.243 ns
     - +0.106 ns

The pass sum's 10 registers are clocked from shift group 0, like the rest of
the decoder, and lengthen its chains by 5 flops each over release 2.3's. In
compact-27 ``scan_out[1]`` toggles once more in the shift workload's 16 us
window than in compact-24 (11.5625 to 11.625 Mtr/s), and ``scan_out[0]`` as
in compact-24, 4 times more than in release 2.2. The pads read 25.43890 mW,
18.9 uW over the bound, and the shift pad power stays on the pending list
(shift power record, Release 2.4). signoff-20 rebuilt compact-27 byte for
byte and read the same figures. Setup at the slow corner reads +0.243 ns
against compact-24's +0.344 ns, from a sample macro's read data to its BIST
engine's read comparator (``u_smem3``, ``group_mismatch[3]``), away from the
decoder, since the whole placement moves with the netlist.

Release 2.5's layout
--------------------

Release 2.5's sources add the decoder's count of symbols against their sign
to release 2.4's, 137 registers, and the layout flow and its settings are
release 2.2's unchanged. The layouts below were built in a development
build folder with eight threads and judged with sign-off's slack check on
the functional configuration and its power check on the shift one.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - shift groups (registers)
     - shift pad power
     - setup, slow
     - hold, fast
   * - compact-28
     - the count in the decoder, clocked from group 0 (commit ``17e231d``)
     - 1,306, 1,073, 1,126, 1,082; the floorplan check fails, 21.7% apart
     - not run
     - not run
     - not run
   * - compact-29
     - the symbol fetch on group 1 and the best-state search on group 3,
       the signs with a reset
     - 1,130, 1,173, 1,126, 1,158
     - 25.41878 mW
     - -0.080 ns
     - not read
   * - compact-30
     - release 2.5, the signs without a reset (commit ``c85b254``)
     - 1,130, 1,173, 1,126, 1,158
     - 25.41869 mW
     - +0.222 ns
     - +0.097 ns

In compact-29 the core reset's buffer tree reached the falling-edge output
registers of ``u_output_port`` through 25 stages and missed recovery at the
slow corner by 0.080 ns in the functional and BIST modes (3 endpoints),
where release 2.4's tree took 16 and left 1.23 ns. The count's 112 signs
need no reset, since each window refills them before it reads them.
Without their resets the layout's reset tree leaves 2.10 ns of recovery
slack there, and setup moves to a core path at +0.222 ns. signoff-22
rebuilt compact-30 byte for byte (final DEF ``c4d8d60027a8`` by MD5).
Utilisation after the scan swap is 65.64%, against 65.29% in release 2.4.

A trial after signoff-22, compact-31, gave the 112 signs a clock gate of
their own (``sg13g2_slgcp_1`` through the ``clock_gate`` wrapper, enabled in
the steps and decoded bits of the two count windows, ``scan_en`` as its test
enable), built from commit ``bd84df8`` with that change to
``eco/release-2.5.patch`` alone, which is not in the tree:

.. list-table::
   :header-rows: 1

   * - layout
     - functional power
     - shift pad power
     - shift macro power
     - setup, slow
     - hold, fast
   * - compact-30 (release 2.5, signoff-22)
     - 61.667 mW
     - 25.41869 mW
     - 0.925 mW
     - +0.222 ns
     - +0.097 ns
   * - compact-31 (trial)
     - 61.260 mW
     - 25.41942 mW
     - 0.918 mW
     - +0.283 ns
     - +0.107 ns

The gate takes 0.41 mW of the 0.58 mW and brings the functional workload
10 uW inside the specification's 61.27 mW, with the pads 0.6 uW inside
their shift bound. Only sign-off's power and slack checks ran on it, and no
unit bench, chip bench or project check; it has not been signed off.

