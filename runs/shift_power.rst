Shift power of the macros and pads
==================================

Every table in this record up to the section on release 2.0 was written by
``scripts/shift_power.py`` with the commands below, run from the checkout
of each run's build. The first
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

Release 2.0, the compact part
-----------------------------

The shift variant of signoff-14 (commit ``45e76cb``) reads 25.4157 mW of
pad power for the compact part, 4.3 uW under the bound of 25.42 mW
(specification, Release 1.2 ECO, ECO targets), and 25.4144 mW for release
1.2 in the same run, 5.6 uW under it. Both ran ``+test=shift +seed=13`` at
the typical corner with activity counted over 16 us.

The tables of this section were written by ``scripts/power_groups.py`` from
signoff-14's shift variants and the final layouts of both parts, and come
again from a build with::

    make power-groups POWER_RUN=build/signoff/compact_shift POWER_DEF=build/compact/pnr/final.def \
      POWER_NAME=2.0 POWER_BEFORE=build/signoff/eco2_shift POWER_BEFORE_DEF=build/eco2/pnr/final.def \
      POWER_BEFORE_NAME=1.2

A pad's internal, switching and leakage power are the power check's figures
for its instance, and the pads add up to the check's pad power in both
runs. The pin is the chip pin that the pad serves in the layout, with the
layout's direction. An output pad's switching is its 10 pF board load at
3.3 V. An input pad's switching is its core-side net at 1.2 V, wire and
load pins together, and the script splits the two with the run's
extraction. Pads by pin in signoff-14's shift variants, release 1.2 (1.2)
and the compact part (2.0):

=======================  ============  ============  ================  ================  =================  =================  ===============  ===============  =========
pad                      pin           direction     internal mW, 1.2  internal mW, 2.0  switching mW, 1.2  switching mW, 2.0  leakage nW, 1.2  leakage nW, 2.0  change uW
=======================  ============  ============  ================  ================  =================  =================  ===============  ===============  =========
u_pad_east_iovdd_0       IOVDD         inout power            0.00000           0.00000            0.00000            0.00000            4.853            4.853     +0.000
u_pad_east_iovss_0       IOVSS         inout ground           0.00000           0.00000            0.00000            0.00000            0.002            0.002     +0.000
u_pad_east_out_clk       out_clk       output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_east_out_data_0    out_data[0]   output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_east_out_data_1    out_data[1]   output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_east_out_data_2    out_data[2]   output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_east_out_data_3    out_data[3]   output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_east_out_data_4    out_data[4]   output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_east_out_data_5    out_data[5]   output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_east_out_data_6    out_data[6]   output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_east_out_data_7    out_data[7]   output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_east_out_ready     out_ready     input                  0.00000           0.00000            0.00000            0.00000            0.209            0.209     +0.000
u_pad_east_out_sof       out_sof       output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_east_out_valid     out_valid     output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_east_vdd_0         VDD           inout power            0.00000           0.00000            0.00000            0.00000            0.000            0.000     +0.000
u_pad_east_vdd_1         VDD           inout power            0.00000           0.00000            0.00000            0.00000            0.000            0.000     +0.000
u_pad_east_vss_0         VSS           inout ground           0.00000           0.00000            0.00000            0.00000            0.001            0.001     +0.000
u_pad_east_vss_1         VSS           inout ground           0.00000           0.00000            0.00000            0.00000            0.001            0.001     +0.000
u_pad_north_bist_done    bist_done     output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_north_bist_en      bist_en       input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_north_bist_fail    bist_fail     output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_north_iovdd_0      IOVDD         inout power            0.00000           0.00000            0.00000            0.00000            4.853            4.853     +0.000
u_pad_north_iovss_0      IOVSS         inout ground           0.00000           0.00000            0.00000            0.00000            0.002            0.002     +0.000
u_pad_north_pm_0         pm_0          inout                  0.00000           0.00000            8.16750            8.16750            0.000            0.000     +0.000
u_pad_north_pm_1         pm_1          inout                  0.00000           0.00000            8.16750            8.16750            0.000            0.000     +0.000
u_pad_north_scan_clk     scan_clk      input                  0.00493           0.00496            0.00521            0.00296            0.129            0.129     -2.215
u_pad_north_scan_en      scan_en       input                  0.00000           0.00000            0.00000            0.00000            0.209            0.209     +0.000
u_pad_north_scan_in_0    scan_in[0]    input                  0.00032           0.00031            0.00024            0.00086            0.127            0.127     +0.622
u_pad_north_scan_in_1    scan_in[1]    input                  0.00028           0.00028            0.00035            0.00174            0.130            0.130     +1.391
u_pad_north_scan_in_2    scan_in[2]    input                  0.00030           0.00030            0.00052            0.00066            0.131            0.131     +0.135
u_pad_north_scan_in_3    scan_in[3]    input                  0.00031           0.00031            0.00203            0.00174            0.129            0.129     -0.286
u_pad_north_scan_in_4    scan_in[4]    input                  0.00028           0.00029            0.00059            0.00112            0.127            0.127     +0.533
u_pad_north_scan_in_5    scan_in[5]    input                  0.00032           0.00032            0.00121            0.00133            0.127            0.127     +0.118
u_pad_north_scan_in_6    scan_in[6]    input                  0.00029           0.00029            0.00068            0.00103            0.130            0.130     +0.351
u_pad_north_scan_in_7    scan_in[7]    input                  0.00030           0.00031            0.00040            0.00110            0.130            0.130     +0.701
u_pad_north_test_mode    test_mode     input                  0.00000           0.00000            0.00000            0.00000            0.209            0.209     +0.000
u_pad_north_vdd_0        VDD           inout power            0.00000           0.00000            0.00000            0.00000            0.000            0.000     +0.000
u_pad_north_vss_0        VSS           inout ground           0.00000           0.00000            0.00000            0.00000            0.001            0.001     +0.000
u_pad_south_core_clk     core_clk      input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_south_iovdd_0      IOVDD         inout power            0.00000           0.00000            0.00000            0.00000            4.853            4.853     +0.000
u_pad_south_iovss_0      IOVSS         inout ground           0.00000           0.00000            0.00000            0.00000            0.002            0.002     +0.000
u_pad_south_ring_clk     ring_clk      input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_south_ring_load    ring_load     input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_south_ring_sdi     ring_sdi      input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_south_ring_sdo     ring_sdo      output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_south_rst_n        rst_n         input                  0.00000           0.00000            0.00000            0.00000            0.209            0.209     +0.000
u_pad_south_scan_out_0   scan_out[0]   output                 0.08525           0.08477            0.62617            0.62617            0.415            0.415     -0.473
u_pad_south_scan_out_1   scan_out[1]   output                 0.08465           0.08435            0.62277            0.62277            0.415            0.415     -0.305
u_pad_south_scan_out_2   scan_out[2]   output                 0.09285           0.09296            0.68403            0.68403            0.417            0.417     +0.110
u_pad_south_scan_out_3   scan_out[3]   output                 0.08821           0.08812            0.65000            0.65000            0.416            0.416     -0.083
u_pad_south_scan_out_4   scan_out[4]   output                 0.08898           0.08951            0.65680            0.65680            0.417            0.417     +0.532
u_pad_south_scan_out_5   scan_out[5]   output                 0.08440           0.08453            0.62277            0.62277            0.415            0.415     +0.134
u_pad_south_scan_out_6   scan_out[6]   output                 0.09587           0.09632            0.70785            0.70785            0.415            0.415     +0.443
u_pad_south_scan_out_7   scan_out[7]   output                 0.09259           0.09276            0.68403            0.68403            0.415            0.415     +0.175
u_pad_south_status_0     status[0]     output                 0.37109           0.37050            2.72250            2.72250            0.415            0.415     -0.588
u_pad_south_status_1     status[1]     output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_south_status_2     status[2]     output                 0.00000           0.00000            0.00000            0.00000            0.853            0.853     +0.000
u_pad_south_vdd_0        VDD           inout power            0.00000           0.00000            0.00000            0.00000            0.000            0.000     +0.000
u_pad_south_vss_0        VSS           inout ground           0.00000           0.00000            0.00000            0.00000            0.001            0.001     +0.000
u_pad_west_iovdd_0       IOVDD         inout power            0.00000           0.00000            0.00000            0.00000            4.853            4.853     +0.000
u_pad_west_iovss_0       IOVSS         inout ground           0.00000           0.00000            0.00000            0.00000            0.002            0.002     +0.000
u_pad_west_sample_clk    sample_clk    input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_sample_i_0    sample_i[0]   input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_sample_i_1    sample_i[1]   input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_sample_i_2    sample_i[2]   input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_sample_i_3    sample_i[3]   input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_sample_i_4    sample_i[4]   input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_sample_i_5    sample_i[5]   input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_sample_q_0    sample_q[0]   input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_sample_q_1    sample_q[1]   input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_sample_q_2    sample_q[2]   input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_sample_q_3    sample_q[3]   input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_sample_q_4    sample_q[4]   input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_sample_q_5    sample_q[5]   input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_sample_valid  sample_valid  input                  0.00000           0.00000            0.00000            0.00000            0.306            0.306     +0.000
u_pad_west_vdd_0         VDD           inout power            0.00000           0.00000            0.00000            0.00000            0.000            0.000     +0.000
u_pad_west_vdd_1         VDD           inout power            0.00000           0.00000            0.00000            0.00000            0.000            0.000     +0.000
u_pad_west_vss_0         VSS           inout ground           0.00000           0.00000            0.00000            0.00000            0.001            0.001     +0.000
u_pad_west_vss_1         VSS           inout ground           0.00000           0.00000            0.00000            0.00000            0.001            0.001     +0.000
all pads                                                      1.09121           1.09118           24.32313           24.32445           44.623           44.623     +1.293
=======================  ============  ============  ================  ================  =================  =================  ===============  ===============  =========

The activity at every pad is the same in both runs, since both ran the
same bench. The 1.29 uW that the compact part loses lie in the core-side
wire of nine input pads and in the input slew of nine output pads. The
pads that change by 0.01 uW or more (uW, Mtr/s at the pin):

======================  =========  ===========  ======================  =======  ==========  ==========  ==========
pad                     change uW  internal uW  switching into pins uW  wire uW  leakage uW  Mtr/s, 1.2  Mtr/s, 2.0
======================  =========  ===========  ======================  =======  ==========  ==========  ==========
u_pad_north_scan_clk       -2.215       +0.030                  -0.000   -2.245      +0.000     200.000     200.000
u_pad_north_scan_in_0      +0.622       -0.002                  -0.130   +0.753      +0.000      12.750      12.750
u_pad_north_scan_in_1      +1.391       +0.000                  -0.000   +1.391      +0.000      11.250      11.250
u_pad_north_scan_in_2      +0.135       +0.000                  -0.028   +0.162      +0.000      12.250      12.250
u_pad_north_scan_in_3      -0.286       +0.001                  -0.010   -0.276      +0.000      12.438      12.438
u_pad_north_scan_in_4      +0.533       +0.002                  -0.005   +0.537      +0.000      11.562      11.562
u_pad_north_scan_in_5      +0.118       +0.000                  -0.010   +0.128      +0.000      12.750      12.750
u_pad_north_scan_in_6      +0.351       +0.001                  -0.006   +0.356      +0.000      11.625      11.625
u_pad_north_scan_in_7      +0.701       +0.001                  -0.006   +0.706      +0.000      12.375      12.375
u_pad_south_scan_out_0     -0.473       -0.473                  +0.000   +0.000      +0.000      11.500      11.500
u_pad_south_scan_out_1     -0.305       -0.305                  +0.000   +0.000      +0.000      11.438      11.438
u_pad_south_scan_out_2     +0.110       +0.110                  +0.000   +0.000      +0.000      12.562      12.562
u_pad_south_scan_out_3     -0.083       -0.083                  +0.000   +0.000      +0.000      11.938      11.938
u_pad_south_scan_out_4     +0.532       +0.532                  +0.000   +0.000      +0.000      12.062      12.062
u_pad_south_scan_out_5     +0.134       +0.134                  +0.000   +0.000      +0.000      11.438      11.438
u_pad_south_scan_out_6     +0.443       +0.443                  +0.000   +0.000      +0.000      13.000      13.000
u_pad_south_scan_out_7     +0.175       +0.175                  +0.000   +0.000      +0.000      12.562      12.562
u_pad_south_status_0       -0.588       -0.588                  +0.000   +0.000      +0.000      50.000      50.000
======================  =========  ===========  ======================  =======  ==========  ==========  ==========

Their core side, with the driver or the loads, the extracted wire and the
farthest cell from the pad, and the register behind an output pad's
repeaters:

======================  ========  ===========================  ===========================  ===============================  =====================================
pad                     core pin  core side, 1.2               core side, 2.0               source, 1.2                      source, 2.0
======================  ========  ===========================  ===========================  ===============================  =====================================
u_pad_north_scan_clk    p2c       1 load, 18.8 fF, 270 um      1 load, 3.2 fF, 73 um        -                                -
u_pad_north_scan_in_0   p2c       1 load, 2.9 fF, 78 um        1 load, 84.9 fF, 1,017 um    -                                -
u_pad_north_scan_in_1   p2c       2 loads, 40.3 fF, 546 um     2 loads, 211.9 fF, 1,478 um  -                                -
u_pad_north_scan_in_2   p2c       1 load, 53.7 fF, 542 um      2 loads, 72.1 fF, 946 um     -                                -
u_pad_north_scan_in_3   p2c       2 loads, 223.5 fF, 1,252 um  1 load, 192.6 fF, 1,070 um   -                                -
u_pad_north_scan_in_4   p2c       2 loads, 66.4 fF, 826 um     2 loads, 130.9 fF, 1,232 um  -                                -
u_pad_north_scan_in_5   p2c       2 loads, 127.9 fF, 1,361 um  2 loads, 141.8 fF, 1,142 um  -                                -
u_pad_north_scan_in_6   p2c       2 loads, 77.4 fF, 994 um     2 loads, 119.9 fF, 1,078 um  -                                -
u_pad_north_scan_in_7   p2c       2 loads, 41.0 fF, 489 um     2 loads, 120.3 fF, 1,047 um  -                                -
u_pad_south_scan_out_0  c2p       buf_2, 157.3 fF, 1,135 um    buf_2, 77.0 fF, 842 um       u_scheduler.boundary[1]          u_scheduler.cycle_count[17]
u_pad_south_scan_out_1  c2p       buf_2, 135.7 fF, 1,448 um    buf_2, 83.2 fF, 1,245 um     u_output_port.ready_sampled      u_output_port.ready_sampled
u_pad_south_scan_out_2  c2p       buf_2, 116.8 fF, 1,265 um    buf_2, 136.7 fF, 1,129 um    u_carrier.u_fetch.word[19]       u_carrier.u_rotator.sample_i[4]
u_pad_south_scan_out_3  c2p       inv_2, 92.9 fF, 953 um       inv_2, 91.2 fF, 795 um       u_viterbi.u_acs.metrics[237]     u_viterbi.u_acs.decision_word[3]
u_pad_south_scan_out_4  c2p       buf_4, 111.1 fF, 1,160 um    buf_2, 171.0 fF, 1,342 um    u_register_file.lock_count[16]   u_register_file.loop_gain[13]
u_pad_south_scan_out_5  c2p       buf_2, 91.3 fF, 665 um       buf_1, 43.4 fF, 771 um       u_rs.u_cw.u_march_a.address[8]   u_rs.u_cw.u_march_a.group_mismatch[3]
u_pad_south_scan_out_6  c2p       inv_8, 133.7 fF, 1,336 um    buf_2, 144.5 fF, 1,354 um    u_capture.u_fifo.storage[11][9]  u_capture.pad_i[4]
u_pad_south_scan_out_7  c2p       buf_2, 71.0 fF, 727 um       buf_2, 101.6 fF, 944 um      u_rs.u_syndrome.previous[26][3]  u_rs.u_syndrome.upcoming[6][6]
u_pad_south_status_0    c2p       mux2_2, 172.1 fF, 1,760 um   mux2_2, 151.0 fF, 1,480 um   u_status_mux.u_mux               u_status_mux.u_mux
======================  ========  ===========================  ===========================  ===============================  =====================================

The eight scan-in pads draw 3.57 uW more, their wire 3.76 uW more and
their load pins 0.19 uW less. Their core-side nets carry 1,074 fF of wire
in the compact part against 633 fF, and reach 946 to 1,478 um from the pad
against 78 to 1,361 um. The stitch orders each shift group's flops from the
bottom of the core, and a query of both final layouts finds each chain's
first flop 1,018 to 2,949 um from its scan-in pad on the north edge. In
release 1.2 the repair stages put an ``sg13g2_inv_8`` 78 um from
``scan_in[0]``'s pad, which then drives the long wire from the core's
supply. In the compact part every cell on a scan-in net, a delay cell or
repeater near the chain's first flop and in places an antenna diode, stands
712 um or more from the pad, so each pad drives its long wire itself.
Together the scan-in nets' wire draws 9.32 uW in the compact part against
5.57 uW.

``scan_clk`` draws 2.22 uW less. Its core-side net reaches the clock tree's
first buffer 73 um away in the compact part against 270 um, with 3.2 fF of
wire against 18.8 fF.

The internal power of the scan-out pads and ``status[0]`` moves by -0.59
to +0.53 uW with the input slew that the driver and wire on their ``c2p``
pins give, -0.055 uW together. ``scan_out[4]`` is driven by an
``sg13g2_buf_2`` over 171 fF of wire in the compact part against an
``sg13g2_buf_4`` over 111 fF (+0.53 uW), and the ``status[0]`` mux drives
151 fF against 172 fF (-0.59 uW).

The pad margin of both parts thus rests on the scan-in nets. Their wire
draws about as much as release 1.2's margin (5.57 against 5.6 uW) and
twice the compact part's (9.32 against 4.3 uW). Two layout settings would
give it back. Neither is in the flow yet.

.. list-table::
   :header-rows: 1

   * - setting
     - pad power saved, estimate (uW)
     - basis
   * - a repeater beside each scan-in pad, so that the pad drives a few fF
     - about 9
     - the scan-in pads' 9.58 uW of switching in signoff-14 against about
       0.5 uW for 5 fF of wire and an ``sg13g2_buf_2`` input at each pad.
       The wire's power moves to the core, and the chip's power does not
       fall.
   * - each chain starts at the flop of its group nearest its scan-in pad
     - up to 8
     - 8.64 nW for each fF of wire at the scan-in pads' 12 Mtr/s, for
       scan-in nets of 20 fF. The wire itself is saved, and how much a
       layout gets depends on the stitch's order.

Either keeps the bound of 25.42 mW with 12 to 13 uW of margin on
signoff-14's figures. The shift workload's total power rises 0.239 mW from
release 1.2 to the compact part, 0.296 mW of it in the clock tree, for the
reason that the closure record gives (Closure of the first full pass,
Compact derivative, Functional power of the compact part). The macros draw
0.9644 mW against 0.9653 mW.

A repeater beside each scan-in pad was tried as a setting of the compact
part, on a branch that did not land. The closure record (Closure of the
first full pass, Compact derivative, Functional power of the compact part)
gives the two other settings, which did land, and the layouts measured. In
the trial the placement stage put an
``sg13g2_buf_2`` 38.7 to 39.9 um from each pad's core pin in the core's top
row, legalised it, and held its cell and place against the later repairs.
Without that hold, the setup repair behind the tree took out the repeater
of ``scan_in[0]``, whose chain starts on a falling-edge flop, and the hold
repair turned five others into delay cells and one into an
``sg13g2_buf_1``. The shift variant was run on the layout before the three
settings and on the layout with all three, and not on the layouts between
them.

=====================  ===========  =======================  ===========================================
figure                 before       with the three settings  run
=====================  ===========  =======================  ===========================================
pad power              25.41143 mW  25.40514 mW              h_tree_base_shift_power, h_tree_shift_power
margin to 25.42 mW     8.6 uW       14.9 uW                  as above
macro power            0.94397 mW   0.94396 mW               as above
power, shift workload  42.529 mW    42.483 mW                as above
=====================  ===========  =======================  ===========================================

The scan-in pads draw 8.35 uW less, against the estimate of about 9 uW.
Each now drives 3.1 to 3.4 fF of wire and one ``sg13g2_buf_2`` input, with
the farthest cell 78 to 80 um from the pad, and the long wire moves to the
repeater in the core. The eight scan-out pads draw 1.98 uW more internal
power, since their ``c2p`` pins now see the slower edges of the new chain
ends' drivers (``sg13g2_inv_2``, ``sg13g2_buf_1`` and ``sg13g2_buf_2`` over
44 to 174 fF). Pads by pin, core side from the run's extraction, uW:

=====================  ================================  =================  =========
pad                    core-side wire and reach, before  with the repeater  change uW
=====================  ================================  =================  =========
u_pad_north_scan_in_0  42.7 fF, 546 um                   3.4 fF, 80 um         -0.359
u_pad_north_scan_in_1  136.8 fF, 1,333 um                3.3 fF, 79 um         -1.079
u_pad_north_scan_in_2  60.2 fF, 822 um                   3.3 fF, 79 um         -0.496
u_pad_north_scan_in_3  158.2 fF, 1,039 um                3.3 fF, 79 um         -1.374
u_pad_north_scan_in_4  122.9 fF, 1,239 um                3.1 fF, 79 um         -0.994
u_pad_north_scan_in_5  154.6 fF, 1,260 um                3.4 fF, 79 um         -1.395
u_pad_north_scan_in_6  126.8 fF, 1,151 um                3.4 fF, 79 um         -1.036
u_pad_north_scan_in_7  184.7 fF, 1,170 um                3.3 fF, 78 um         -1.613
eight scan-out pads                                                            +1.976
``status[0]``                                                                  +0.075
all pads                                                                       -6.298
=====================  ================================  =================  =========

The repeaters were not taken. In that layout the worst hold, on the scan
clock divider's ``phase0`` into ``phase1`` in shift mode at the fast
corner, fell to +0.033 ns, below the hold repair's 0.10 ns margin, and the
layout with the working Viterbi fence had to be settled before the clean
sign-off run. Without them the pad margin rests on the scan-in pads' wire,
which the stitch's order at the chain heads sets: signoff-15's figure is in
Release 2.0's closure below. Each chain starting at the flop of its group
nearest its pad would shorten that wire. It was not tried.

Checks of the grouping script
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_groups.py`` stops with exit status 1 on a missing file, an
unparsed line of the power table, activity, layout or extraction, a layout
or extraction that does not belong to the power table, or groups or pads
that do not add up to the power check's figures. A cell that no class
takes is counted as other and named. Each input below was run once on
signoff-14's compact part, the copies made in a scratch folder.

=========================================================  ===============================================
input                                                      result
=========================================================  ===============================================
instances.tsv cut at 3 MB, in the middle of a line         fail, the table may be truncated
a power figure of instances.tsv replaced by ``n/a``        fail, unparsed line 5000 of instances.tsv
report.json's ``power_mw`` raised by 0.01 mW               fail, the table adds up to 62.1591 mW, the
                                                           power check reports 62.1691 mW
release 1.2's final DEF with the compact part's run        fail, 73,883 instances not in the layout and
                                                           135,673 cells not in the table
the final DEF cut at 40 MB                                 fail, the DEF ends inside its NETS section
a component line without its cell                          fail, unparsed line 3000 of the DEF
no DEF                                                     fail, missing file
release 1.2's extraction with the compact part's run       fail, net ``_00583_`` is driven by ``_26117_``,
                                                           which the power table lacks
activity.tcl removed                                       fail, missing file
an activity line without its duty                          fail, unparsed activity line 200
one repeater renamed in every input                        pass, one cell counted as other and named,
                                                           the sums unchanged
``make power-groups`` with a run folder that is not there  fail, missing power.tcl, make stops with
                                                           status 2
=========================================================  ===============================================

Release 2.1
-----------

The shift variant of signoff-17 (commit ``ec02b73``) reads 25.4241 mW of
pad power for release 2.1, 4.1 uW over the bound of 25.42 mW, where
signoff-16 read 25.4152 mW for release 2.0. The table below was written by
``scripts/power_groups.py`` on signoff-17's build with::

    make power-groups POWER_RUN=build/signoff/compact_shift POWER_DEF=build/compact/pnr/final.def \
      POWER_NAME=2.1 POWER_BEFORE=build/signoff/eco2_shift POWER_BEFORE_DEF=build/eco2/pnr/final.def \
      POWER_BEFORE_NAME=1.2

The pads add up to the power check's 25.4241 mW and, for release 1.2 in the
same build, 25.4144 mW. Every pad whose power differs between the two:

======================  =========  ===========  ======================  =======  ==========  ==========  ==========
pad                     change uW  internal uW  switching into pins uW  wire uW  leakage uW  Mtr/s, 1.2  Mtr/s, 2.1
======================  =========  ===========  ======================  =======  ==========  ==========  ==========
u_pad_north_scan_clk       -2.215       +0.030                  -0.000   -2.245      +0.000     200.000     200.000
u_pad_north_scan_in_0      +0.357       -0.002                  -0.173   +0.533      +0.000      12.750      12.750
u_pad_north_scan_in_1      +0.232       -0.000                  -0.003   +0.235      +0.000      11.250      11.250
u_pad_north_scan_in_2      +0.349       +0.001                  -0.028   +0.377      +0.000      12.250      12.250
u_pad_north_scan_in_3      -0.914       +0.001                  -0.003   -0.912      +0.000      12.438      12.438
u_pad_north_scan_in_4      +0.273       +0.001                  -0.011   +0.284      +0.000      11.562      11.562
u_pad_north_scan_in_5      -0.243       -0.001                  -0.010   -0.232      +0.000      12.750      12.750
u_pad_north_scan_in_6      +0.078       +0.000                  -0.006   +0.084      +0.000      11.625      11.625
u_pad_north_scan_in_7      +0.929       +0.002                  -0.006   +0.933      +0.000      12.375      12.375
u_pad_south_scan_out_0     +3.826       +0.423                  +3.403   +0.000      -0.000      11.500      11.562
u_pad_south_scan_out_1     +7.781       +0.975                  +6.806   +0.000      +0.000      11.438      11.562
u_pad_south_scan_out_2     -0.196       -0.196                  +0.000   +0.000      +0.000      12.562      12.562
u_pad_south_scan_out_3     +0.034       +0.034                  +0.000   +0.000      +0.000      11.938      11.938
u_pad_south_scan_out_4     -3.878       -0.475                  -3.403   +0.000      -0.000      12.062      12.000
u_pad_south_scan_out_5     +3.885       +0.482                  +3.403   +0.000      +0.000      11.438      11.500
u_pad_south_scan_out_7     +0.228       +0.228                  +0.000   +0.000      +0.000      12.562      12.562
u_pad_south_status_0       -0.805       -0.805                  +0.000   +0.000      +0.000      50.000      50.000
======================  =========  ===========  ======================  =======  ==========  ==========  ==========

The scan-out pads carry the difference. Each drives its 10 pF board load,
so one more toggle in the 16 us that the workload counts is 3.4 uW, and
``scan_out[1]`` toggles 11.562 million times a second against 11.438, two
toggles more, 7.8 uW with the pad's own internal power. The workload shifts the same random data in both releases, but
release 2.1's chains hold 566, 566, 537, 536, 563, 562, 541 and 541 flops
against release 1.2's 555, 554, 537, 536, 543, 542, 541 and 541, so other
bits reach the scan-out pins inside the window. The scan-in pads' core-side
wire, which the serpentine order moved, changes by 1.2 uW in all, and the
``scan_clk`` pad draws 2.2 uW less. The bound stays, and the item stands on
the pending list.
