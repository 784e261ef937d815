Shift power of the macros and pads
==================================

Every table in this record was written by ``scripts/shift_power.py`` with
the commands below, run from the checkout of each run's build. The first
two ran on signoff-10's build. The last ran on signoff-12's build, where
release 1.1's shift variant was run again into ``build/signoff/eco1_shift``
(``--only power,ir``, both passed); its figures equal signoff-10's to the
last digit that the tables give, so that run stands as the "before".

::

    # signoff-10
    python3 scripts/shift_power.py build/signoff/eco1_shift --name "signoff-10, shift variant"
    python3 scripts/shift_power.py build/signoff/helston_eco1 --name "signoff-10, functional run"

    # signoff-12
    python3 scripts/shift_power.py build/signoff/eco2_shift --name "signoff-12, shift variant" \
        --before build/signoff/eco1_shift --before-name "signoff-10, shift variant"

All three commands passed (exit status 0).

In release 1.1 the ten SRAM macros drew 7.12 mW in scan shift and the pads
38.51 mW. The record finds where the macro power goes, estimates what each
set of held pins leaves, and compares the estimates with release 1.2, which
holds the macros idle and the functional outputs at 0 while ``scan_en`` is 1.

Runs
----

==========================  ==========================  ========  ========
run                         folder                      macro mW  pad mW
==========================  ==========================  ========  ========
signoff-10, shift variant   build/signoff/eco1_shift      7.1204   38.5105
signoff-10, functional run  build/signoff/helston_eco1    0.3721   34.9709
signoff-12, shift variant   build/signoff/eco2_shift      0.9653   25.4144
==========================  ==========================  ========  ========

Both shift variants ran ``+test=shift +seed=13`` at the typical corner
(typ_1p20V_25C) with activity counted over 16 us. Signoff-10 is release 1.1
and signoff-12 is release 1.2.

Method
------

For each input pin of each macro the script takes every internal power group
of the run's macro Liberty, averages the rise and fall energies, weighs the
group by the probability of its ``when`` condition from the duties of the
pins it names, and multiplies by the pin's transition density. This is the
timer's rule. The per-macro sums agree with the timer's internal power to
better than 0.001% in both shift variants and to 0.02% in the functional
run, and the script fails beyond 2%. A set of held pins is estimated by
setting those pins to density 0 and duty 0 on every port, keeping the run's
output switching and leakage ("rest"). The gates for the BIST write data are
counted from the netlist, as described under "Release 1.2".

Release 1.1 by pin class
------------------------

The columns are functional clock (``A_CLK``, ``B_CLK``), BIST clock,
functional enables (``MEN``, ``WEN``, ``REN``), BIST enables, address (both
sides), and data and mask (``DIN``, ``BM`` and their BIST pins), in mW of
internal power in signoff-10's shift variant. ``DLY`` and ``BIST_EN`` draw
nothing and are left out.

==============================  ==========  ======  ======  ======  ======  ======  ======  ======
macro                           cell        fclk    bclk    fen     ben     addr    data    total
==============================  ==========  ======  ======  ======  ======  ======  ======  ======
u_capture.u_buffer.u_smem0      1P_1024x64  0.1494  0.3545  0.0009  0.0011  0.0027  0.2653  0.7739
u_capture.u_buffer.u_smem1      1P_1024x64  0.1390  0.3572  0.0009  0.0013  0.0026  0.2646  0.7655
u_capture.u_buffer.u_smem2      1P_1024x64  0.1260  0.3220  0.0009  0.0011  0.0026  0.2659  0.7184
u_capture.u_buffer.u_smem3      1P_1024x64  0.1569  0.3075  0.0011  0.0012  0.0026  0.2758  0.7451
u_carrier.u_soft_buffer.u_soft  1P_1024x32  0.4425  0.1768  0.0007  0.0006  0.0028  0.0705  0.6939
u_output_buffer.u_out           1P_512x16   0.2820  0.0732  0.0003  0.0004  0.0018  0.0169  0.3747
u_rs.u_cw                       2P_512x32   0.0415  0.2676  0.0006  0.0013  0.0031  0.1171  0.4311
u_rs.u_known                    1P_512x32   0.4973  0.1323  0.0007  0.0006  0.0020  0.0656  0.6985
u_viterbi.u_surv0               1P_256x64   0.4459  0.1743  0.0013  0.0011  0.0018  0.2694  0.8938
u_viterbi.u_surv1               1P_256x64   0.5522  0.1904  0.0012  0.0014  0.0017  0.2695  1.0165
all macros                                  2.8326  2.3559  0.0086  0.0100  0.0236  1.8805  7.1113
==============================  ==========  ======  ======  ======  ======  ======  ======  ======

The internal power of 7.1113 mW and 0.0090 mW of output switching and
leakage make the run's 7.1204 mW. Of the data class, ``BIST_DIN`` draws
0.9594 mW and ``DIN`` 0.9211 mW, and the masks do not toggle.

Clock pins by condition
-----------------------

The clock pins' power groups are conditioned on the port's ``MEN``, ``WEN``
and ``REN``, or on their BIST pins for ``BIST_CLK``. The Liberty gives a
rising clock edge 19.6 to 118 pJ with ``MEN`` and ``WEN`` or ``REN`` at 1,
at most 2.1 pJ with ``MEN`` at 0, and nothing when ``WEN`` and ``REN`` are
both 0. The table splits the clock power of all macros in mW.

==================  ================  ==========  =====================
condition           shift functional  shift BIST  functional run, fclk
==================  ================  ==========  =====================
MEN & WEN & !REN              1.5121      1.1538                 0.0480
MEN & !WEN & REN              0.8203      0.8910                 0.1978
MEN & WEN & REN               0.4732      0.2779                 0.0040
!MEN & WEN & !REN             0.0133      0.0142                 0.0040
!MEN & WEN & REN              0.0078      0.0098                 0.0008
!MEN & !WEN & REN             0.0059      0.0092                 0.0113
MEN & !WEN & !REN             0.0000      0.0000                 0.0000
!MEN & !WEN & !REN            0.0000      0.0000                 0.0000
==================  ================  ==========  =====================

Held pins
---------

The table gives the macro power that each set of held pins leaves in
signoff-10's shift variant, in mW. The last row is the chosen set as
signoff-12 measures it.

=========================================  =====  ======  ======  ======  ======  ======  ======  ======  ===========
held at 0 on every port                    gates  fclk    bclk    fen     ben     addr    data    rest    macro power
=========================================  =====  ======  ======  ======  ======  ======  ======  ======  ===========
nothing                                        0  2.8326  2.3559  0.0086  0.0100  0.0236  1.8805  0.0090       7.1204
``MEN``                                       11  0.0602  2.3559  0.0008  0.0100  0.0246  1.8775  0.0090       4.3380
``MEN``, ``BIST_MEN``                         22  0.0602  0.0530  0.0008  0.0008  0.0253  1.8743  0.0090       2.0235
all six enables                               66  0.0000  0.0000  0.0000  0.0000  0.0253  1.8743  0.0090       1.9086
``WEN REN BIST_WEN BIST_REN``                 44  0.0000  0.0000  0.0078  0.0092  0.0236  1.8805  0.0090       1.9303
the same and ``BIST_DIN``, estimate           71  0.0000  0.0000  0.0078  0.0092  0.0236  0.9211  0.0090       0.9708
the same, measured in signoff-12              71  0.0000  0.0000  0.0078  0.0092  0.0236  0.9200  0.0046       0.9653
=========================================  =====  ======  ======  ======  ======  ======  ======  ======  ===========

The estimate of 0.9708 mW and the measured 0.9653 mW differ by 0.0055 mW.
Of this, 0.0045 mW is the macros' output switching, which is 0 in
signoff-12 because no port is read, and 0.0011 mW is ``DIN``.

Release 1.2
-----------

Release 1.2 holds ``WEN``, ``REN``, ``BIST_WEN`` and ``BIST_REN`` at 0 on
all eleven macro ports (44 gates), the BIST write data of every port (27
gates), and the 16 functional output pads (16 gates).

The enables are chosen from their Liberty arcs. A clock edge draws nothing
while ``WEN`` and ``REN`` are both 0, whatever ``MEN`` does, so holding the
four write and read enables removes all 5.19 mW of clock power, and the port
makes no access. Holding ``MEN`` and ``BIST_MEN`` instead leaves 0.11 mW on
the clock arcs with ``MEN`` at 0.

No set of enables reaches 1.0 mW, since a data pin draws within 3% of the
same energy per toggle whatever the enables are. The BIST write data of each
port is one register, ``write_value`` of its BIST engine, buffered out to
every ``BIST_DIN`` pin of the port. The script traces each port's 16 to 64
``BIST_DIN`` pins back through the repeaters to that one register and
counts one gate for each branch of its repeater chain that leads to data
pins alone, 27 for the eleven ports, the number that the layout edit added.
These gates hold all 528 ``BIST_DIN`` pins and remove 0.96 mW.

The functional write data ``DIN`` stays unheld. It drew 0.92 mW in
signoff-10's shift variant and 0.92 mW in signoff-12's. Its 528 pins trace
back to 528 different sources, a register for each bit, so holding it would
take a gate for each pin.

Before and after
----------------

The table compares the macros of signoff-10's shift variant (before) and
signoff-12's (after) by pin class, in mW.

=====================  ======  ======  =======  ========
pin class              before  after   change   change %
=====================  ======  ======  =======  ========
functional clock       2.8326  0.0000  -2.8326  -100.0%
BIST clock             2.3559  0.0000  -2.3559  -100.0%
functional enables     0.0086  0.0078  -0.0008    -9.3%
BIST enables           0.0100  0.0092  -0.0008    -7.9%
address                0.0236  0.0236   0.0000    +0.0%
data and mask          1.8805  0.9200  -0.9605   -51.1%
switching and leakage  0.0090  0.0046  -0.0045   -49.4%
macro power            7.1204  0.9653  -6.1551   -86.4%
=====================  ======  ======  =======  ========

Every macro falls by 81% to 97%. The largest left is ``u_smem3`` at
0.1376 mW, and the four 1024x64 and two 256x64 macros, with 64 data pins
each, keep 0.13 to 0.14 mW each.

Pads
----

The held pads' power is derived from the pad Liberty and the activity.
Switching power is 0.5 C V² times the transition density, with C the 10 pF
board load (the pad pin gives no capacitance) and V the 3.3 V pad supply.
Internal power is read from the pad's tables at that load and a c2p slew of
0.1 ns, and the tables vary by 3% over their slews. A held pad keeps its
leakage with c2p and pad at 0. The table gives signoff-10's shift variant
in mW, with Mtr/s the pad's transition density.

===========  =====  =========  ========  =======  =============  ========
port         Mtr/s  switching  internal  derived  instances.tsv  held, nW
===========  =====  =========  ========  =======  =============  ========
out_clk      25.00     1.3612    0.1848   1.5461         1.5463     0.853
out_data[0]  12.88     0.7010    0.0952   0.7962         0.7963     0.853
out_data[1]  12.81     0.6976    0.0947   0.7924         0.7925     0.853
out_data[2]  12.75     0.6942    0.0943   0.7885         0.7886     0.853
out_data[3]  12.81     0.6976    0.0947   0.7924         0.7925     0.853
out_data[4]  12.81     0.6976    0.0947   0.7924         0.7925     0.853
out_data[5]  12.88     0.7010    0.0952   0.7962         0.7963     0.853
out_data[6]  12.81     0.6976    0.0947   0.7924         0.7925     0.853
out_data[7]  12.75     0.6942    0.0943   0.7885         0.7886     0.853
out_sof      12.81     0.6976    0.0947   0.7924         0.7925     0.853
out_valid    12.69     0.6908    0.0938   0.7846         0.7847     0.853
ring_sdo     12.06     0.6568    0.0892   0.7460         0.7461     0.853
status[1]    12.75     0.6942    0.0943   0.7885         0.7883     0.853
status[2]    11.31     0.6160    0.0836   0.6996         0.6994     0.853
bist_done    11.31     0.6160    0.0836   0.6996         0.6996     0.853
bist_fail    11.31     0.6160    0.0836   0.6996         0.6994     0.853
all 16                                   13.0953        13.0961     13.64
===========  =====  =========  ========  =======  =============  ========

The derived figures agree with the timer's to 0.03%. With the 16 pads held,
the pads are derived to draw 38.5105 − 13.0953 + 0.0000136 = 25.4152 mW,
and signoff-12 measures 25.4144 mW, with 0.853 nW in each held pad. The rest
is the two analog pads ``pm_0`` and ``pm_1`` (8.1675 mW each, as in the
functional run), ``status[0]`` (3.0936 mW), the eight ``scan_out`` pads
(5.9672 mW) and the input pads. The hold acts only while ``scan_en`` is 1,
so the functional run's pads are not affected.

Checks of the script
--------------------

The script stops with exit status 1 on a missing file, an unparsed Liberty
group or activity line, a macro or pad missing from the power table, a macro
or held pad more than 2% from the timer, or, with ``--before``, two runs
with different macros or workload lengths. Each bad input below was run
once, the copies made in a scratch folder.

======================================================  ================================================
bad input                                               result
======================================================  ================================================
instances.tsv cut at 5 MB, in the middle of a line      fail, the table may be truncated
instances.tsv cut to its first 100,000 lines            fail, ``u_smem0`` missing from the table
macro0.lib replaced by the 1024x16 macro                fail, cell 1024x64 in no macro Liberty
macro0.lib replaced by the slow-corner 1024x64          fail, four macros 23% below the timer
macro3.lib with a ``power`` group for ``A_CLK``         fail, unparsed Liberty group ``power``
an activity line without its duty                       fail, unparsed activity line
activity.tcl removed                                    fail, missing file
``--before`` given signoff-10's functional run          fail, workloads of 8922 ns and 16000 ns
======================================================  ================================================
