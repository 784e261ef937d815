Helston-DACR integration notes
==============================

These notes give chip assembly, the board and the tester what they need to
take ``helston_chip`` into a product. The interface document specifies the
pins and the register ring, and the specification derives the sizes and
margins used here. A figure that comes from a run names the run.

Hand-off views
--------------

The part offered is release 2.5, the compact part (Compact derivative).
``make handoff`` writes its views into ``build/handoff/`` from the finished
compact layout that the sign-off run judges, and ``make signoff`` builds
them before it runs the sign-off. Release 1.2 is withdrawn. ``make
handoff-1.0`` writes the same views of release 1.0 into
``build/handoff-1.0/``. The views of releases 1.1 and 1.2 come from their
ECO flows, which are outside ``make signoff`` and run at commit
``a5e9f56``. The parasitics use sign-off's extraction, and the constraints
are the files of sign-off's modes. File names below are relative to
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner or mode
     - use
   * - layout with seal ring and fill
     - ``helston_chip.gds``
     - all corners
     - merge with the keep-out block, tape-out
   * - abstract
     - ``helston_chip.lef``
     - all corners
     - outline, bond pads as pins, obstructions, for the assembly
       floorplan
   * - timing model of the pins
     - ``lib/helston_chip_slow_1p08V_125C.lib``
     - slow, 1.08 V core, 3.0 V pads, 125 C
     - setup at the board
   * - timing model of the pins
     - ``lib/helston_chip_typ_1p20V_25C.lib``
     - typical, 1.2 V core, 3.3 V pads, 25 C
     - nominal timing and power
   * - timing model of the pins
     - ``lib/helston_chip_fast_1p32V_m40C.lib``
     - fast, 1.32 V core, 3.6 V pads, -40 C
     - hold at the board
   * - netlist without supply pins
     - ``helston_chip.v``
     - all corners
     - static timing with the SPEF, gate-level simulation
   * - netlist with supply pins
     - ``helston_chip.pg.v``
     - all corners
     - LVS of the merged chip, power-aware checks
   * - parasitics
     - ``spef/helston_chip_slow_1p08V_125C.spef``
     - slow, capacitance 1.12 times nominal
     - setup
   * - parasitics
     - ``spef/helston_chip_typ_1p20V_25C.spef``
     - typical, nominal capacitance
     - power and IR drop
   * - parasitics
     - ``spef/helston_chip_fast_1p32V_m40C.spef``
     - fast, capacitance 0.88 times nominal
     - hold
   * - constraints
     - ``sdc/helston_chip_func.sdc``
     - func
     - functional timing
   * - constraints
     - ``sdc/helston_chip_bist.sdc``
     - bist
     - memory BIST timing
   * - constraints
     - ``sdc/helston_chip_shift.sdc``
     - shift
     - scan shift timing

The timing models are written in func mode, each corner with its own
parasitics. The SRAM macros have no view at -40 C, so their fast view at
1.32 V and -55 C stands in for the fast corner. Each mode's SDC joins the
files of ``constraints/`` in the order below, which is the order the
sign-off run reads them in.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - constraint files, in reading order
   * - func
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 0, ``scan_clk`` 0
     - ``clocks_functional.sdc``, ``mode_func.sdc``, ``board.sdc``,
       ``ports_functional.sdc``, ``scan_idle.sdc``, ``crossings.sdc``,
       ``derates.sdc``
   * - bist
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 1, ``scan_clk`` 0
     - as func, with ``mode_bist.sdc`` in place of ``mode_func.sdc``
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clocks_scan.sdc``, ``mode_shift.sdc``, ``board.sdc``,
       ``ports_scan.sdc``, ``derates.sdc``

The layout stages read ``flow.sdc`` instead, which times all three modes at
once. The design is flat, so the views describe one block and no part of it
is hardened on its own.

Pinout
------

The die is 2,790 um square, and coordinates below are on the die with the
origin at its south-west corner. Each edge holds a row of 80 um by 180 um
pads between 180 um corner cells, 140 um inside the die edge, and each pad
has a 70 um bond pad on TopMetal2 directly outside it. The pads lie 106 um
apart on the west and north edges, 117 um on the east edge and 101 um on
the south edge. The tables give the bond pad centres from the placed DEF of
the layout that sign-off run signoff-6 judged; the pad order and places are
set in the floorplan settings and are the same in the layout of run
signoff-7.

Pad instances are named ``u_pad_<edge>_<pad>``. Inputs use
``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and the process-monitor
pads ``sg13g2_IOPadAnalog``. There are 32 input, 25 output and 2 analog
pads, and 20 supply pads.

West edge, bottom to top
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - place
     - pin
     - instance
     - cell
     - x (um)
     - y (um)
   * - 1
     - ``VSS``
     - ``u_pad_west_vss_0``
     - ``sg13g2_IOPadVss``
     - 105
     - 386
   * - 2
     - ``VDD``
     - ``u_pad_west_vdd_0``
     - ``sg13g2_IOPadVdd``
     - 105
     - 492
   * - 3
     - ``IOVSS``
     - ``u_pad_west_iovss_0``
     - ``sg13g2_IOPadIOVss``
     - 105
     - 598
   * - 4
     - ``sample_q[0]``
     - ``u_pad_west_sample_q_0``
     - ``sg13g2_IOPadIn``
     - 105
     - 704
   * - 5
     - ``sample_q[1]``
     - ``u_pad_west_sample_q_1``
     - ``sg13g2_IOPadIn``
     - 105
     - 810
   * - 6
     - ``sample_q[2]``
     - ``u_pad_west_sample_q_2``
     - ``sg13g2_IOPadIn``
     - 105
     - 916
   * - 7
     - ``sample_q[3]``
     - ``u_pad_west_sample_q_3``
     - ``sg13g2_IOPadIn``
     - 105
     - 1,022
   * - 8
     - ``sample_q[4]``
     - ``u_pad_west_sample_q_4``
     - ``sg13g2_IOPadIn``
     - 105
     - 1,128
   * - 9
     - ``sample_q[5]``
     - ``u_pad_west_sample_q_5``
     - ``sg13g2_IOPadIn``
     - 105
     - 1,234
   * - 10
     - ``sample_clk``
     - ``u_pad_west_sample_clk``
     - ``sg13g2_IOPadIn``
     - 105
     - 1,340
   * - 11
     - ``sample_valid``
     - ``u_pad_west_sample_valid``
     - ``sg13g2_IOPadIn``
     - 105
     - 1,446
   * - 12
     - ``sample_i[0]``
     - ``u_pad_west_sample_i_0``
     - ``sg13g2_IOPadIn``
     - 105
     - 1,552
   * - 13
     - ``sample_i[1]``
     - ``u_pad_west_sample_i_1``
     - ``sg13g2_IOPadIn``
     - 105
     - 1,658
   * - 14
     - ``sample_i[2]``
     - ``u_pad_west_sample_i_2``
     - ``sg13g2_IOPadIn``
     - 105
     - 1,764
   * - 15
     - ``sample_i[3]``
     - ``u_pad_west_sample_i_3``
     - ``sg13g2_IOPadIn``
     - 105
     - 1,870
   * - 16
     - ``sample_i[4]``
     - ``u_pad_west_sample_i_4``
     - ``sg13g2_IOPadIn``
     - 105
     - 1,976
   * - 17
     - ``sample_i[5]``
     - ``u_pad_west_sample_i_5``
     - ``sg13g2_IOPadIn``
     - 105
     - 2,082
   * - 18
     - ``IOVDD``
     - ``u_pad_west_iovdd_0``
     - ``sg13g2_IOPadIOVdd``
     - 105
     - 2,188
   * - 19
     - ``VDD``
     - ``u_pad_west_vdd_1``
     - ``sg13g2_IOPadVdd``
     - 105
     - 2,294
   * - 20
     - ``VSS``
     - ``u_pad_west_vss_1``
     - ``sg13g2_IOPadVss``
     - 105
     - 2,400

East edge, bottom to top
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - place
     - pin
     - instance
     - cell
     - x (um)
     - y (um)
   * - 1
     - ``VSS``
     - ``u_pad_east_vss_0``
     - ``sg13g2_IOPadVss``
     - 2,685
     - 397
   * - 2
     - ``VDD``
     - ``u_pad_east_vdd_0``
     - ``sg13g2_IOPadVdd``
     - 2,685
     - 514
   * - 3
     - ``IOVSS``
     - ``u_pad_east_iovss_0``
     - ``sg13g2_IOPadIOVss``
     - 2,685
     - 631
   * - 4
     - ``out_clk``
     - ``u_pad_east_out_clk``
     - ``sg13g2_IOPadOut16mA``
     - 2,685
     - 748
   * - 5
     - ``out_ready``
     - ``u_pad_east_out_ready``
     - ``sg13g2_IOPadIn``
     - 2,685
     - 865
   * - 6
     - ``out_sof``
     - ``u_pad_east_out_sof``
     - ``sg13g2_IOPadOut16mA``
     - 2,685
     - 982
   * - 7
     - ``out_valid``
     - ``u_pad_east_out_valid``
     - ``sg13g2_IOPadOut16mA``
     - 2,685
     - 1,099
   * - 8
     - ``out_data[0]``
     - ``u_pad_east_out_data_0``
     - ``sg13g2_IOPadOut16mA``
     - 2,685
     - 1,216
   * - 9
     - ``out_data[1]``
     - ``u_pad_east_out_data_1``
     - ``sg13g2_IOPadOut16mA``
     - 2,685
     - 1,333
   * - 10
     - ``out_data[2]``
     - ``u_pad_east_out_data_2``
     - ``sg13g2_IOPadOut16mA``
     - 2,685
     - 1,450
   * - 11
     - ``out_data[3]``
     - ``u_pad_east_out_data_3``
     - ``sg13g2_IOPadOut16mA``
     - 2,685
     - 1,567
   * - 12
     - ``out_data[4]``
     - ``u_pad_east_out_data_4``
     - ``sg13g2_IOPadOut16mA``
     - 2,685
     - 1,684
   * - 13
     - ``out_data[5]``
     - ``u_pad_east_out_data_5``
     - ``sg13g2_IOPadOut16mA``
     - 2,685
     - 1,801
   * - 14
     - ``out_data[6]``
     - ``u_pad_east_out_data_6``
     - ``sg13g2_IOPadOut16mA``
     - 2,685
     - 1,918
   * - 15
     - ``out_data[7]``
     - ``u_pad_east_out_data_7``
     - ``sg13g2_IOPadOut16mA``
     - 2,685
     - 2,035
   * - 16
     - ``IOVDD``
     - ``u_pad_east_iovdd_0``
     - ``sg13g2_IOPadIOVdd``
     - 2,685
     - 2,152
   * - 17
     - ``VDD``
     - ``u_pad_east_vdd_1``
     - ``sg13g2_IOPadVdd``
     - 2,685
     - 2,269
   * - 18
     - ``VSS``
     - ``u_pad_east_vss_1``
     - ``sg13g2_IOPadVss``
     - 2,685
     - 2,386

South edge, left to right
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - place
     - pin
     - instance
     - cell
     - x (um)
     - y (um)
   * - 1
     - ``VSS``
     - ``u_pad_south_vss_0``
     - ``sg13g2_IOPadVss``
     - 381
     - 105
   * - 2
     - ``IOVSS``
     - ``u_pad_south_iovss_0``
     - ``sg13g2_IOPadIOVss``
     - 482
     - 105
   * - 3
     - ``core_clk``
     - ``u_pad_south_core_clk``
     - ``sg13g2_IOPadIn``
     - 583
     - 105
   * - 4
     - ``rst_n``
     - ``u_pad_south_rst_n``
     - ``sg13g2_IOPadIn``
     - 684
     - 105
   * - 5
     - ``status[0]``
     - ``u_pad_south_status_0``
     - ``sg13g2_IOPadOut16mA``
     - 785
     - 105
   * - 6
     - ``status[1]``
     - ``u_pad_south_status_1``
     - ``sg13g2_IOPadOut16mA``
     - 886
     - 105
   * - 7
     - ``status[2]``
     - ``u_pad_south_status_2``
     - ``sg13g2_IOPadOut16mA``
     - 987
     - 105
   * - 8
     - ``ring_clk``
     - ``u_pad_south_ring_clk``
     - ``sg13g2_IOPadIn``
     - 1,088
     - 105
   * - 9
     - ``ring_sdi``
     - ``u_pad_south_ring_sdi``
     - ``sg13g2_IOPadIn``
     - 1,189
     - 105
   * - 10
     - ``ring_load``
     - ``u_pad_south_ring_load``
     - ``sg13g2_IOPadIn``
     - 1,290
     - 105
   * - 11
     - ``ring_sdo``
     - ``u_pad_south_ring_sdo``
     - ``sg13g2_IOPadOut16mA``
     - 1,391
     - 105
   * - 12
     - ``scan_out[0]``
     - ``u_pad_south_scan_out_0``
     - ``sg13g2_IOPadOut16mA``
     - 1,492
     - 105
   * - 13
     - ``scan_out[1]``
     - ``u_pad_south_scan_out_1``
     - ``sg13g2_IOPadOut16mA``
     - 1,593
     - 105
   * - 14
     - ``scan_out[2]``
     - ``u_pad_south_scan_out_2``
     - ``sg13g2_IOPadOut16mA``
     - 1,694
     - 105
   * - 15
     - ``scan_out[3]``
     - ``u_pad_south_scan_out_3``
     - ``sg13g2_IOPadOut16mA``
     - 1,795
     - 105
   * - 16
     - ``scan_out[4]``
     - ``u_pad_south_scan_out_4``
     - ``sg13g2_IOPadOut16mA``
     - 1,896
     - 105
   * - 17
     - ``scan_out[5]``
     - ``u_pad_south_scan_out_5``
     - ``sg13g2_IOPadOut16mA``
     - 1,997
     - 105
   * - 18
     - ``scan_out[6]``
     - ``u_pad_south_scan_out_6``
     - ``sg13g2_IOPadOut16mA``
     - 2,098
     - 105
   * - 19
     - ``scan_out[7]``
     - ``u_pad_south_scan_out_7``
     - ``sg13g2_IOPadOut16mA``
     - 2,199
     - 105
   * - 20
     - ``IOVDD``
     - ``u_pad_south_iovdd_0``
     - ``sg13g2_IOPadIOVdd``
     - 2,300
     - 105
   * - 21
     - ``VDD``
     - ``u_pad_south_vdd_0``
     - ``sg13g2_IOPadVdd``
     - 2,401
     - 105

North edge, left to right
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - place
     - pin
     - instance
     - cell
     - x (um)
     - y (um)
   * - 1
     - ``VSS``
     - ``u_pad_north_vss_0``
     - ``sg13g2_IOPadVss``
     - 386
     - 2,685
   * - 2
     - ``IOVSS``
     - ``u_pad_north_iovss_0``
     - ``sg13g2_IOPadIOVss``
     - 492
     - 2,685
   * - 3
     - ``scan_in[0]``
     - ``u_pad_north_scan_in_0``
     - ``sg13g2_IOPadIn``
     - 598
     - 2,685
   * - 4
     - ``scan_in[1]``
     - ``u_pad_north_scan_in_1``
     - ``sg13g2_IOPadIn``
     - 704
     - 2,685
   * - 5
     - ``scan_in[2]``
     - ``u_pad_north_scan_in_2``
     - ``sg13g2_IOPadIn``
     - 810
     - 2,685
   * - 6
     - ``scan_in[3]``
     - ``u_pad_north_scan_in_3``
     - ``sg13g2_IOPadIn``
     - 916
     - 2,685
   * - 7
     - ``scan_in[4]``
     - ``u_pad_north_scan_in_4``
     - ``sg13g2_IOPadIn``
     - 1,022
     - 2,685
   * - 8
     - ``scan_in[5]``
     - ``u_pad_north_scan_in_5``
     - ``sg13g2_IOPadIn``
     - 1,128
     - 2,685
   * - 9
     - ``scan_in[6]``
     - ``u_pad_north_scan_in_6``
     - ``sg13g2_IOPadIn``
     - 1,234
     - 2,685
   * - 10
     - ``scan_in[7]``
     - ``u_pad_north_scan_in_7``
     - ``sg13g2_IOPadIn``
     - 1,340
     - 2,685
   * - 11
     - ``scan_clk``
     - ``u_pad_north_scan_clk``
     - ``sg13g2_IOPadIn``
     - 1,446
     - 2,685
   * - 12
     - ``scan_en``
     - ``u_pad_north_scan_en``
     - ``sg13g2_IOPadIn``
     - 1,552
     - 2,685
   * - 13
     - ``test_mode``
     - ``u_pad_north_test_mode``
     - ``sg13g2_IOPadIn``
     - 1,658
     - 2,685
   * - 14
     - ``bist_en``
     - ``u_pad_north_bist_en``
     - ``sg13g2_IOPadIn``
     - 1,764
     - 2,685
   * - 15
     - ``bist_done``
     - ``u_pad_north_bist_done``
     - ``sg13g2_IOPadOut16mA``
     - 1,870
     - 2,685
   * - 16
     - ``bist_fail``
     - ``u_pad_north_bist_fail``
     - ``sg13g2_IOPadOut16mA``
     - 1,976
     - 2,685
   * - 17
     - ``pm_0``
     - ``u_pad_north_pm_0``
     - ``sg13g2_IOPadAnalog``
     - 2,082
     - 2,685
   * - 18
     - ``pm_1``
     - ``u_pad_north_pm_1``
     - ``sg13g2_IOPadAnalog``
     - 2,188
     - 2,685
   * - 19
     - ``IOVDD``
     - ``u_pad_north_iovdd_0``
     - ``sg13g2_IOPadIOVdd``
     - 2,294
     - 2,685
   * - 20
     - ``VDD``
     - ``u_pad_north_vdd_0``
     - ``sg13g2_IOPadVdd``
     - 2,400
     - 2,685

Supply pads
-----------

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - corners
     - pads
   * - ``VDD``
     - 1.2 V
     - 1.08 V to 1.32 V
     - six, two each on the west and east edges, one each on the south and
       north edges
   * - ``VSS``
     - 0 V
     - 
     - six, placed as the ``VDD`` pads
   * - ``IOVDD``
     - 3.3 V
     - 3.0 V to 3.6 V
     - four, one on each edge
   * - ``IOVSS``
     - 0 V
     - 
     - four, one on each edge

``VDD`` and ``VSS`` feed the core grid. The core ring of two 10 um rings on
TopMetal1 and TopMetal2 lies 8 um outside the core, 4 um apart on TopMetal1
and 5 um apart on TopMetal2, and each ``VDD`` and ``VSS`` pad is joined to
its net's ring by straps of its own, or on the east and west edges, where
those find no room, by the ring's own pad connection. The pad ring carries
rails of all four supplies through the pads, pad fillers and corner cells by
abutment, and ``IOVDD`` and ``IOVSS`` reach nothing beyond it. The SRAM
macros' array supply ``VDDARRAY!`` joins ``VDD`` inside the core.

Board loads and drives
----------------------

The board loads every output pad with 10 pF in every mode and drives every
input with a 0.5 ns transition. Sign-off times every output into this load,
the byte port against ``out_clk`` and the other outputs as bounded paths.

.. list-table::
   :header-rows: 1

   * - pad cell
     - pins
     - drive and load
   * - ``sg13g2_IOPadOut16mA``
     - ``out_data[7:0]``, ``out_valid``, ``out_sof``, ``out_clk``,
       ``ring_sdo``, ``status[2:0]``, ``bist_done``, ``bist_fail``,
       ``scan_out[7:0]``
     - 16 mA output, timed into 10 pF
   * - ``sg13g2_IOPadIn``
     - every other signal pin but ``pm_0`` and ``pm_1``
     - input, 0.22 pF at its pad pin in the slow view, driven with a
       0.5 ns transition
   * - ``sg13g2_IOPadAnalog``
     - ``pm_0``, ``pm_1``
     - no driver inside the chip, untimed

The 16 mA pad's Liberty gives a largest load of 2.10 pF in the slow view,
4.21 pF in the typical view and 6.50 pF in the fast view, while its delay
tables reach 15 pF. The sign-off configuration lists the outputs as pins
that face the board, so their 10 pF is held to the tables' range rather
than to that limit. A byte-port pad takes 4.49 ns into 10 pF at the slow
corner (``out_data[0]``, func mode, the layout of run signoff-7). A board whose
trace and receiver load an output with more than 10 pF falls outside what
sign-off timed.

Clocks at the board
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - rate
     - note
   * - ``core_clk``
     - south
     - 100 MHz
     - drives the core, the byte port and ``out_clk``
   * - ``sample_clk``
     - west
     - 50 MHz
     - from the front end, asynchronous to ``core_clk``
   * - ``ring_clk``
     - south
     - 10 MHz
     - from the ring host, asynchronous to ``core_clk``
   * - ``scan_clk``
     - north
     - up to 100 MHz in shift, 25 MHz or slower in capture
     - from the tester, held low outside test mode
   * - ``out_clk``
     - east
     - 50 MHz
     - ``core_clk`` divided by two, to the receiver

``out_clk`` is ``core_clk`` divided by two, and the receiver takes each byte
on its rising edge. The chip changes ``out_data``, ``out_valid`` and
``out_sof`` about 5 ns after ``out_clk`` rises at the pins, and sign-off
holds them stable from 10 ns before each rise until the rise itself. The
trace skew between ``out_clk`` and the byte lines and the receiver's setup
time must together fit in those 10 ns. The receiver's hold time and the
skew must fit in the time after the rise before the lines change, which
sign-off holds only at 0 ns and which is about 5 ns by design. Routing
``out_clk`` beside the byte lines with equal length keeps the skew small.

The receiver changes ``out_ready`` after an ``out_clk`` rise and holds it
stable from 9 ns after that rise until the next one. ``out_clk`` stays low
while the core is in reset. The specification's clocks section derives
these figures.

Reset sequence
--------------

#. Hold ``test_mode``, ``scan_en``, ``scan_clk`` and ``bist_en`` low.
#. Run ``core_clk``, ``sample_clk`` and ``ring_clk``.
#. Hold ``rst_n`` low for at least 200 ns with the three clocks running.
#. Release ``rst_n``. Each domain leaves reset through a two-stage
   synchroniser of its own, as the table below gives.
#. Read ``ID`` (0x4DAC01) through the ring to check the ring and the core.
#. Acquisition starts by itself. ``status[0]`` rises on lock, and the
   frames decoded from then on leave the byte port.

.. list-table::
   :header-rows: 1

   * - domain
     - acts from
   * - core, byte port and ``out_clk``
     - the 3rd ``core_clk`` rising edge after ``rst_n`` rises
   * - sample port
     - the 3rd ``sample_clk`` rising edge after ``rst_n`` rises
   * - register ring
     - the 3rd ``ring_clk`` rising edge after ``rst_n`` rises, where the
       first bit of a ring frame may be sampled
   * - scan-clock divider
     - the 3rd ``scan_clk`` rising edge, or the 1st in test mode

.. list-table::
   :header-rows: 1

   * - reset
     - how
     - minimum length
   * - ``rst_n``
     - pin, asserted asynchronously
     - 200 ns low with ``core_clk``, ``sample_clk`` and ``ring_clk``
       running
   * - capture reset
     - ``CONTROL.capture_reset``, set and cleared by two ring writes
     - none beyond the ring's spacing of 41 ``ring_clk`` edges between
       loads, 4.1 us at 10 MHz
   * - datapath reset
     - ``CONTROL.datapath_reset``, set and cleared by two ring writes
     - as the capture reset
   * - both soft resets
     - ``bist_en`` high, until the BIST group that runs when it falls has
       ended
     - as the memory BIST section gives

The loop gains and lock settings take effect at once, also in the middle
of a frame. A host that changes ``LOOP_GAIN`` or ``LOCK_CONFIG`` while
frames are decoded therefore sets ``CONTROL.datapath_reset`` before the
writes and clears it after them.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - pin
     - use
   * - ``test_mode``
     - static. At 1 it selects the shift clocks at every clock mux, hands
       ``rst_n`` to the registers directly and shows ``shift_clk0`` on
       ``status[0]``. It is 0 for functional use and for BIST, and it
       changes only while ``rst_n`` is low.
   * - ``scan_en``
     - 1 while shifting and 0 for capture. It is 0 whenever ``test_mode``
       is 0, since at 1 it switches every scan flop to its scan input and
       opens every clock gate.
   * - ``scan_clk``
     - 100 MHz or slower while shifting, 25 MHz or slower for capture, low
       outside test mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chains 2g and 2g+1 shift on ``shift_clk`` g
   * - ``status[0]``
     - ``shift_clk0`` in test mode, for the tester to align its vectors to
   * - ``bist_en``
     - runs the memory BIST while high. It is 0 in test mode.

A board without a tester ties ``test_mode``, ``scan_en``, ``scan_clk``,
``scan_in`` and ``bist_en`` low and leaves ``scan_out`` open.

Scan procedure
--------------

Four groups of two chains shift on four clocks, ``shift_clk0`` to
``shift_clk3``, which the chip divides from ``scan_clk`` by four. Group g
shifts on the rising ``scan_clk`` edges 4k + g + 1 after the divider leaves
reset, so each ``scan_clk`` edge moves one group and the groups move 10 ns
apart at 100 MHz. Every register is scanned except the synchronisers' first
stages, the two clock dividers and the scan divider's own reset
synchroniser.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - chains
     - units
     - flops (scan shift simulation, signoff-7 layout)
   * - 0
     - ``shift_clk0``
     - 0, 1
     - scheduler, output memory and byte port, Viterbi decoder without its
       add-compare-select array
     - 555 and 554
   * - 1
     - ``shift_clk1``
     - 2, 3
     - carrier loop, add-compare-select array
     - 537 and 536
   * - 2
     - ``shift_clk2``
     - 4, 5
     - RS decoder without its syndromes, register file, BIST sequencer
     - 543 and 542
   * - 3
     - ``shift_clk3``
     - 6, 7
     - capture, sample and ring domains, RS syndromes
     - 541 and 541

In the layout of run signoff-7 the chains hold 555, 554, 537, 536, 543,
542, 541 and 541 flops (scan shift simulation of the final netlist). The
byte port's falling-edge registers head chain 0, so chain 0 shows its first
bit one shift early, after 554 shifts.

#. With ``rst_n`` low, set ``test_mode`` and ``scan_en`` to 1. Keep
   ``bist_en`` low and the functional inputs still. Every register stays in
   reset while ``rst_n`` is low in either mode, so the clock muxes switch
   without harm.
#. With ``scan_clk`` low, release ``rst_n`` and leave at least 40 ns before
   the first ``scan_clk`` rise. In test mode ``rst_n`` reaches the registers
   directly, and the layout bounds that path by one shift period, 40 ns.
#. Run ``scan_clk`` at up to 100 MHz. Its first rise makes ``shift_clk0``
   rise, and ``status[0]`` follows ``shift_clk0``. It is high after the
   rises that shift groups 0 and 1 and low after those that shift groups 2
   and 3.
#. Drive ``scan_in[2g]`` and ``scan_in[2g+1]`` from the ``scan_clk`` rise
   that shifts group g on, stable by 16 ns after it. Sample
   ``scan_out[2g]`` and ``scan_out[2g+1]`` no sooner than 24 ns after that
   rise and before the group's next shift rise 40 ns after it. From
   release 1.2 the functional outputs hold at 0 while ``scan_en`` is 1
   (interface, Outputs during scan shift), and ``status[0]`` shows
   ``shift_clk0``.
#. After the last shift rise of group 3, hold ``scan_clk`` low. Lower
   ``scan_en`` at least 10 ns after that rise, which is longer than the
   shift clocks' latency of at most 3.0 ns at the slow corner (clock check
   on the signoff-7 layout, 2.441 to 2.995 ns). Leave at least 40 ns from
   the change of ``scan_en`` to the next ``scan_clk`` rise. This is the
   stop point.
#. Apply four capture rises at 25 MHz or slower. They capture groups 0, 1,
   2 and 3 in that order, each at least 40 ns after the one before.
#. After the capture rise of group 3, hold ``scan_clk`` low, raise
   ``scan_en`` at least 10 ns after that rise and leave at least 40 ns from
   the change to the next rise, which is the first shift of group 0.
#. To leave test mode, lower ``rst_n``, then ``test_mode`` and ``scan_en``,
   and follow the reset sequence.

The layout bounds the path from the ``scan_en`` pad to every scan flop and
clock gate by 40 ns, so a tester leaves 40 ns after each change of
``scan_en``. In the layout of run signoff-7 the slowest such path takes
9.48 ns at the slow corner, to a scan enable in the RS syndrome unit.

In test mode the capture reset of the register ring does not reach the
sample side, whose reset register is itself in a chain.

What a test program sees of the memories differs between the parts. In
releases 1.0 to 1.2 the macros' selects and each port's ``BIST_EN`` follow
the chain data in shift, so a port can be selected around a change of
``BIST_EN`` on any shift, which the macro's rules forbid. The contents of
every macro are then undefined after a shift. In release 2.5, as in
releases 2.0 to 2.4, every port is deselected while ``scan_en`` is 1 and the
contents survive a shift, but the capture cycles run the function from the
loaded state, so a pattern that loads a BIST engine or a unit that writes
its memory can change a macro's contents, or select it around a change of
``BIST_EN`` at the first capture edge (specification, Macro selects in
shift). In both parts, read nothing from a memory after scan, and run BIST
only after leaving test mode through a reset (step 8), since BIST's result
is judged against the march's own writes and its engines must start from
their reset state.

Memory BIST
-----------

#. Keep ``test_mode`` and ``scan_en`` low, ``core_clk`` running and the core
   out of reset.
#. Raise ``bist_en``. It enters through a synchroniser on ``core_clk`` and
   must stay high for at least 20 ns to be seen.
#. The chip holds capture and the datapath in their soft resets. Lock
   drops, any frame in process is abandoned, ``out_valid`` drops and the
   frames in the output memory are lost. The overflow flag on
   ``status[2]`` clears.
#. After eight settle cycles the March C- engines run in four groups and
   overwrite every macro. ``bist_done`` rises 30,750 ``core_clk`` cycles
   after the first ``core_clk`` rising edge at which ``bist_en`` is high,
   307.5 us at 100 MHz (BIST simulation of the signoff-7 netlist,
   307,504 ns from ``bist_en``).
#. ``bist_fail`` rises with ``bist_done`` when a port failed and never
   before it. Read ``BIST_RESULT`` through the ring for the failing ports.
#. Lower ``bist_en`` for at least 20 ns. ``bist_done`` and ``bist_fail``
   fall about three ``core_clk`` cycles later, the soft resets release and
   decoding starts again from acquisition.

.. list-table::
   :header-rows: 1

   * - result
     - where
     - meaning
   * - ``bist_done``
     - pin, north edge, and ``STATUS[3]``, ``BIST_RESULT[23]``
     - all four groups ran, held until ``bist_en`` falls
   * - ``bist_fail``
     - pin, north edge, and ``STATUS[4]``
     - ``bist_done`` and at least one port failed
   * - ``BIST_RESULT[10:0]``
     - register ring
     - one fail bit per port, held until the next BIST run or ``rst_n``

.. list-table::
   :header-rows: 1

   * - ``BIST_RESULT`` bit
     - port
     - group
     - cycles
   * - 0 to 3
     - ``u_smem0`` to ``u_smem3``
     - 0
     - 10,240
   * - 4 to 7
     - ``u_soft``, ``u_surv0``, ``u_surv1``, ``u_known``
     - 1
     - 10,240
   * - 8, 10
     - ``u_cw`` port A, ``u_out``
     - 2
     - 5,120
   * - 9
     - ``u_cw`` port B
     - 3
     - 5,120

When ``bist_en`` falls before ``bist_done``, the running group finishes
before the soft resets release, so the hold ends at most one group's run
later, about 10,260 ``core_clk`` cycles. A pulse that the synchroniser
catches runs at least group 0. After such a run ``BIST_RESULT`` holds the
new result of each port that ran and the older result of each port that
did not.

Keep-out
--------

The north-east 300 um square of the core is left empty for chip assembly,
which merges the process monitor and the ESD clamp into it. On the die the
square spans x 2,130.72 um to 2,430.72 um and y 2,134.32 um to
2,434.32 um, and its north-east corner is the core's. The core is
2,071.2 um wide (4,315 sites) and 2,071.44 um tall (548 rows), with its
south-west corner at 359.52 um, 362.88 um.

The square has no rows and no cells, and obstructions on Metal1 to Metal5
keep the router out of it. The core grid's stripes cross it, and a merged
block takes ``VDD`` and ``VSS`` from them and leaves them in place. They are
4 um wide and give these centre lines inside the square.

.. list-table::
   :header-rows: 1

   * - layer
     - net
     - direction
     - centre lines (um)
   * - TopMetal1
     - ``VSS``
     - north-south
     - x = 2,133.44 + 60.48 k, k = 0 to 4
   * - TopMetal1
     - ``VDD``
     - north-south
     - x = 2,163.68 + 60.48 k, k = 0 to 4
   * - TopMetal2
     - ``VSS``
     - east-west
     - y = 2,136.80 + 60.48 k, k = 0 to 4
   * - TopMetal2
     - ``VDD``
     - east-west
     - y = 2,167.04 + 60.48 k, k = 0 to 4

The fill step leaves the square empty, so chip assembly fills it after the
merge. With the fill around it, every 800 um window at the north-east
corner meets the kit's density rules in run signoff-7, so the block that
assembly merges
needs no fill of its own for them. Its own area and fill then decide those
rules in the final chip.

``pm_0`` and ``pm_1`` are analog pads at places 17 and 18 of the north
edge. Their cells span x 2,042 um to 2,122 um and 2,148 um to 2,228 um, and
their core side lies 35.68 um north of the square. Each pad's ``pad`` pin
joins its bond pad and the chip's port of the same name. No core logic
connects to either pad, so chip assembly wires the block in the square to
the pads' core-side pins. The layout leaves both pads out of timing.

Power and IR drop
-----------------

The static drop on ``VDD`` and the rise on ``VSS`` must stay within 1.6% of
the 1.2 V supply at each workload's own power, which is 2% at 1.25 times
that power. The specification's IR drop section defines both workloads.
The sign-off power and IR checks give both workloads' figures, the shift
workload's from the shift variant of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - workload
     - core power
     - pad power
     - drop on ``VDD``
     - rise on ``VSS``
   * - functional, pass two at 5 Msym/s
     - 25.69 mW
     - 34.97 mW
     - 2.09 mV (0.174%)
     - 1.95 mV (0.163%)
   * - shift, all chains at 100 MHz ``scan_clk``
     - 16.95 mW
     - 25.41 mW
     - 1.34 mV (0.112%)
     - 1.20 mV (0.100%)

The functional figures come from run signoff-7 and the shift figures from
the shift variant of release 1.2's configuration in run signoff-12 (power and
IR checks of ``make signoff``), at the typical corner. Before release 1.2 the
shift workload drew 23.17 mW in the core and 38.51 mW in the pads, since the
macros and the functional outputs followed the chain data. The grid is fed
at one point on the widest strap of each of the six ``VDD`` and six ``VSS``
pads. Release 1.0's layout as ``make signoff`` builds it now, with the
ring's TopMetal2 pair 5 um apart and the pad straps that follow from it
(specification, Supply pads), reads 2.11 mV (0.176%) on ``VDD`` and
1.96 mV (0.163%) on ``VSS`` in the functional workload (signoff-21 and signoff-22).
The worst drop lies near the core's centre, farthest from the pads. The maps
are ``runs/ir_func_VDD.png``, ``runs/ir_func_VSS.png``,
``runs/ir_shift_VDD.png`` and ``runs/ir_shift_VSS.png``, the shift maps from
release 1.2.

Shift current per edge
~~~~~~~~~~~~~~~~~~~~~~

The four groups shift on separate ``scan_clk`` edges, 10 ns apart. The
estimate below spreads release 1.2's shift workload core power (16.95 mW,
clock trees, macros and logic included) over one 40 ns shift cycle and
shares each cycle's charge among the groups by their flop counts. It is an
estimate from average power, not a transient analysis.

.. list-table::
   :header-rows: 1

   * - edge
     - flops
     - charge per edge (pC)
     - mean current over its 10 ns (mA)
   * - ``shift_clk0``
     - 1,109
     - 144
     - 14.4
   * - ``shift_clk1``
     - 1,073
     - 139
     - 13.9
   * - ``shift_clk2``
     - 1,085
     - 141
     - 14.1
   * - ``shift_clk3``
     - 1,082
     - 143
     - 14.3
   * - all four on one edge, unstaggered
     - 4,349
     - 565
     - 56.5

One 40 ns cycle draws 16.95 mW x 40 ns / 1.2 V = 565 pC, against 772 pC
before release 1.2. With the stagger each edge draws about a quarter of it.

Compact derivative (release 2.5)
--------------------------------

Release 2.5, the compact part, is a second part laid out anew on a
smaller die (specification, Compact derivative). While ``scan_en`` is 0 it has release
1.2's function except in its decoder, which takes each frame's polarity
from both markers and reads the trace of a turn next to them (Release 2.5
at the board). While ``scan_en`` is 1 it
also deselects every macro port (Scan procedure). It has release 1.2's
pins, pad cells and supply pads, with every pad on the same edge and in the
same place in its edge's order. Its modes, clocks, reset sequence, scan
procedure and memory BIST are those of release 1.2, and the sections above
apply to it except for the positions, views and power figures given here.
The figures come from run signoff-22 (``make signoff`` from a clean
checkout of commit ``b4fb3ba``): its run of the compact part's configuration
and of its shift configuration. Power and IR drop are taken at the typical
corner (typ_1p20V_25C).

Hand-off views of release 2.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the views listed under Hand-off views into
``build/handoff/`` from the finished compact layout. The abstract is 2,570 um square and has the same 63 pins.
The timing models and the SPEF come from the compact layout's own
extraction. The constraint files equal release 1.2's, since the modes are
the same.

Die and pad ring
~~~~~~~~~~~~~~~~

The die is 2,570 um square, 220 um less on each side than release 1.2's,
and coordinates are on the die with the origin at its south-west corner.
The pad ring is built as in release 1.2. Each edge holds a row of 80 um by
180 um pads between 180 um corner cells, 140 um inside the die edge, so the
rows are 1,930 um long. Each pad has a 70 um bond pad on TopMetal2 directly
outside it, with its centre 105 um from the die edge. The pads of each edge
are spread evenly along its row (specification, Compact derivative, Pad
ring), which gives these pitches.

.. list-table::
   :header-rows: 1

   * - edge
     - pads
     - pitch in release 1.2 (um)
     - pitch in release 2.5 (um)
     - first and last bond-pad centre in release 2.5 (um)
   * - west
     - 20
     - 106
     - 95
     - y 375 to 2,180
   * - east
     - 18
     - 117
     - 105
     - y 385 to 2,170
   * - south
     - 21
     - 101
     - 91
     - x 371 to 2,191
   * - north
     - 20
     - 106
     - 95
     - x 375 to 2,180

The north-east 300 um square of the core stays empty for chip assembly, as
under Keep-out. In the compact layout it spans x 1,912.80 um to 2,212.80 um
and y 1,915.08 um to 2,215.08 um, where the layout places its placement and
routing blockages. The stripe centre lines that Keep-out gives are release
1.2's and do not apply to this part. ``pm_0`` and ``pm_1`` stay at places 17
and 18 of the north edge.

Bond pads of release 2.5
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives every pad's bond-pad centre, edge by edge, west and east
from bottom to top and south and north from left to right. It is generated
from the placed DEF, and its first line names the script and the layout. It
is regenerated with
``python3 scripts/bondpad_table.py build/compact/pnr/final.def --run NAME``.
Run on release 1.0's DEF, the script gives the 79 centres of the Pinout
tables.

Generated by ``scripts/bondpad_table.py`` from ``build/compact/pnr/final.def`` (SHA-256 47336259a28e, the layout of run signoff-22).

=====  =====  ================  ===========================  =======================  ======  ======
edge   place  pin               instance                     cell                     x (um)  y (um)
=====  =====  ================  ===========================  =======================  ======  ======
west       1  ``VSS``           ``u_pad_west_vss_0``         ``sg13g2_IOPadVss``         105     375
west       2  ``VDD``           ``u_pad_west_vdd_0``         ``sg13g2_IOPadVdd``         105     470
west       3  ``IOVSS``         ``u_pad_west_iovss_0``       ``sg13g2_IOPadIOVss``       105     565
west       4  ``sample_q[0]``   ``u_pad_west_sample_q_0``    ``sg13g2_IOPadIn``          105     660
west       5  ``sample_q[1]``   ``u_pad_west_sample_q_1``    ``sg13g2_IOPadIn``          105     755
west       6  ``sample_q[2]``   ``u_pad_west_sample_q_2``    ``sg13g2_IOPadIn``          105     850
west       7  ``sample_q[3]``   ``u_pad_west_sample_q_3``    ``sg13g2_IOPadIn``          105     945
west       8  ``sample_q[4]``   ``u_pad_west_sample_q_4``    ``sg13g2_IOPadIn``          105   1,040
west       9  ``sample_q[5]``   ``u_pad_west_sample_q_5``    ``sg13g2_IOPadIn``          105   1,135
west      10  ``sample_clk``    ``u_pad_west_sample_clk``    ``sg13g2_IOPadIn``          105   1,230
west      11  ``sample_valid``  ``u_pad_west_sample_valid``  ``sg13g2_IOPadIn``          105   1,325
west      12  ``sample_i[0]``   ``u_pad_west_sample_i_0``    ``sg13g2_IOPadIn``          105   1,420
west      13  ``sample_i[1]``   ``u_pad_west_sample_i_1``    ``sg13g2_IOPadIn``          105   1,515
west      14  ``sample_i[2]``   ``u_pad_west_sample_i_2``    ``sg13g2_IOPadIn``          105   1,610
west      15  ``sample_i[3]``   ``u_pad_west_sample_i_3``    ``sg13g2_IOPadIn``          105   1,705
west      16  ``sample_i[4]``   ``u_pad_west_sample_i_4``    ``sg13g2_IOPadIn``          105   1,800
west      17  ``sample_i[5]``   ``u_pad_west_sample_i_5``    ``sg13g2_IOPadIn``          105   1,895
west      18  ``IOVDD``         ``u_pad_west_iovdd_0``       ``sg13g2_IOPadIOVdd``       105   1,990
west      19  ``VDD``           ``u_pad_west_vdd_1``         ``sg13g2_IOPadVdd``         105   2,085
west      20  ``VSS``           ``u_pad_west_vss_1``         ``sg13g2_IOPadVss``         105   2,180
east       1  ``VSS``           ``u_pad_east_vss_0``         ``sg13g2_IOPadVss``       2,465     385
east       2  ``VDD``           ``u_pad_east_vdd_0``         ``sg13g2_IOPadVdd``       2,465     490
east       3  ``IOVSS``         ``u_pad_east_iovss_0``       ``sg13g2_IOPadIOVss``     2,465     595
east       4  ``out_clk``       ``u_pad_east_out_clk``       ``sg13g2_IOPadOut16mA``   2,465     700
east       5  ``out_ready``     ``u_pad_east_out_ready``     ``sg13g2_IOPadIn``        2,465     805
east       6  ``out_sof``       ``u_pad_east_out_sof``       ``sg13g2_IOPadOut16mA``   2,465     910
east       7  ``out_valid``     ``u_pad_east_out_valid``     ``sg13g2_IOPadOut16mA``   2,465   1,015
east       8  ``out_data[0]``   ``u_pad_east_out_data_0``    ``sg13g2_IOPadOut16mA``   2,465   1,120
east       9  ``out_data[1]``   ``u_pad_east_out_data_1``    ``sg13g2_IOPadOut16mA``   2,465   1,225
east      10  ``out_data[2]``   ``u_pad_east_out_data_2``    ``sg13g2_IOPadOut16mA``   2,465   1,330
east      11  ``out_data[3]``   ``u_pad_east_out_data_3``    ``sg13g2_IOPadOut16mA``   2,465   1,435
east      12  ``out_data[4]``   ``u_pad_east_out_data_4``    ``sg13g2_IOPadOut16mA``   2,465   1,540
east      13  ``out_data[5]``   ``u_pad_east_out_data_5``    ``sg13g2_IOPadOut16mA``   2,465   1,645
east      14  ``out_data[6]``   ``u_pad_east_out_data_6``    ``sg13g2_IOPadOut16mA``   2,465   1,750
east      15  ``out_data[7]``   ``u_pad_east_out_data_7``    ``sg13g2_IOPadOut16mA``   2,465   1,855
east      16  ``IOVDD``         ``u_pad_east_iovdd_0``       ``sg13g2_IOPadIOVdd``     2,465   1,960
east      17  ``VDD``           ``u_pad_east_vdd_1``         ``sg13g2_IOPadVdd``       2,465   2,065
east      18  ``VSS``           ``u_pad_east_vss_1``         ``sg13g2_IOPadVss``       2,465   2,170
south      1  ``VSS``           ``u_pad_south_vss_0``        ``sg13g2_IOPadVss``         371     105
south      2  ``IOVSS``         ``u_pad_south_iovss_0``      ``sg13g2_IOPadIOVss``       462     105
south      3  ``core_clk``      ``u_pad_south_core_clk``     ``sg13g2_IOPadIn``          553     105
south      4  ``rst_n``         ``u_pad_south_rst_n``        ``sg13g2_IOPadIn``          644     105
south      5  ``status[0]``     ``u_pad_south_status_0``     ``sg13g2_IOPadOut16mA``     735     105
south      6  ``status[1]``     ``u_pad_south_status_1``     ``sg13g2_IOPadOut16mA``     826     105
south      7  ``status[2]``     ``u_pad_south_status_2``     ``sg13g2_IOPadOut16mA``     917     105
south      8  ``ring_clk``      ``u_pad_south_ring_clk``     ``sg13g2_IOPadIn``        1,008     105
south      9  ``ring_sdi``      ``u_pad_south_ring_sdi``     ``sg13g2_IOPadIn``        1,099     105
south     10  ``ring_load``     ``u_pad_south_ring_load``    ``sg13g2_IOPadIn``        1,190     105
south     11  ``ring_sdo``      ``u_pad_south_ring_sdo``     ``sg13g2_IOPadOut16mA``   1,281     105
south     12  ``scan_out[0]``   ``u_pad_south_scan_out_0``   ``sg13g2_IOPadOut16mA``   1,372     105
south     13  ``scan_out[1]``   ``u_pad_south_scan_out_1``   ``sg13g2_IOPadOut16mA``   1,463     105
south     14  ``scan_out[2]``   ``u_pad_south_scan_out_2``   ``sg13g2_IOPadOut16mA``   1,554     105
south     15  ``scan_out[3]``   ``u_pad_south_scan_out_3``   ``sg13g2_IOPadOut16mA``   1,645     105
south     16  ``scan_out[4]``   ``u_pad_south_scan_out_4``   ``sg13g2_IOPadOut16mA``   1,736     105
south     17  ``scan_out[5]``   ``u_pad_south_scan_out_5``   ``sg13g2_IOPadOut16mA``   1,827     105
south     18  ``scan_out[6]``   ``u_pad_south_scan_out_6``   ``sg13g2_IOPadOut16mA``   1,918     105
south     19  ``scan_out[7]``   ``u_pad_south_scan_out_7``   ``sg13g2_IOPadOut16mA``   2,009     105
south     20  ``IOVDD``         ``u_pad_south_iovdd_0``      ``sg13g2_IOPadIOVdd``     2,100     105
south     21  ``VDD``           ``u_pad_south_vdd_0``        ``sg13g2_IOPadVdd``       2,191     105
north      1  ``VSS``           ``u_pad_north_vss_0``        ``sg13g2_IOPadVss``         375   2,465
north      2  ``IOVSS``         ``u_pad_north_iovss_0``      ``sg13g2_IOPadIOVss``       470   2,465
north      3  ``scan_in[0]``    ``u_pad_north_scan_in_0``    ``sg13g2_IOPadIn``          565   2,465
north      4  ``scan_in[1]``    ``u_pad_north_scan_in_1``    ``sg13g2_IOPadIn``          660   2,465
north      5  ``scan_in[2]``    ``u_pad_north_scan_in_2``    ``sg13g2_IOPadIn``          755   2,465
north      6  ``scan_in[3]``    ``u_pad_north_scan_in_3``    ``sg13g2_IOPadIn``          850   2,465
north      7  ``scan_in[4]``    ``u_pad_north_scan_in_4``    ``sg13g2_IOPadIn``          945   2,465
north      8  ``scan_in[5]``    ``u_pad_north_scan_in_5``    ``sg13g2_IOPadIn``        1,040   2,465
north      9  ``scan_in[6]``    ``u_pad_north_scan_in_6``    ``sg13g2_IOPadIn``        1,135   2,465
north     10  ``scan_in[7]``    ``u_pad_north_scan_in_7``    ``sg13g2_IOPadIn``        1,230   2,465
north     11  ``scan_clk``      ``u_pad_north_scan_clk``     ``sg13g2_IOPadIn``        1,325   2,465
north     12  ``scan_en``       ``u_pad_north_scan_en``      ``sg13g2_IOPadIn``        1,420   2,465
north     13  ``test_mode``     ``u_pad_north_test_mode``    ``sg13g2_IOPadIn``        1,515   2,465
north     14  ``bist_en``       ``u_pad_north_bist_en``      ``sg13g2_IOPadIn``        1,610   2,465
north     15  ``bist_done``     ``u_pad_north_bist_done``    ``sg13g2_IOPadOut16mA``   1,705   2,465
north     16  ``bist_fail``     ``u_pad_north_bist_fail``    ``sg13g2_IOPadOut16mA``   1,800   2,465
north     17  ``pm_0``          ``u_pad_north_pm_0``         ``sg13g2_IOPadAnalog``    1,895   2,465
north     18  ``pm_1``          ``u_pad_north_pm_1``         ``sg13g2_IOPadAnalog``    1,990   2,465
north     19  ``IOVDD``         ``u_pad_north_iovdd_0``      ``sg13g2_IOPadIOVdd``     2,085   2,465
north     20  ``VDD``           ``u_pad_north_vdd_0``        ``sg13g2_IOPadVdd``       2,180   2,465
=====  =====  ================  ===========================  =======================  ======  ======
bondpad_table: 79 bond pads, 20 west, 18 east, 21 south, 20 north

Power and IR drop of release 2.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits are release 1.2's (Power and IR drop), and the grid is fed in
the same way, at one point on the strap of each of the six ``VDD`` and six
``VSS`` pads.

.. list-table::
   :header-rows: 1

   * - workload
     - core power
     - pad power
     - total
     - drop on ``VDD``
     - rise on ``VSS``
     - run
   * - functional, pass two at 5 Msym/s
     - 26.87 mW
     - 34.80 mW
     - 61.67 mW
     - 2.08 mV (0.174%)
     - 2.04 mV (0.170%)
     - signoff-22
   * - shift, all chains at 100 MHz ``scan_clk``
     - 16.82 mW
     - 25.42 mW
     - 42.24 mW
     - 1.16 mV (0.096%)
     - 1.11 mV (0.093%)
     - signoff-22, shift configuration

In the shift workload the macros draw 0.925 mW, within release 1.2's bound
of 1.0 mW, and the pads 25.41869 mW, within its bound of 25.42 mW
(specification, Release 1.2 ECO), both of which the compact part's shift
configuration holds. The functional workload's 61.67 mW lies 0.40 mW above
the specification's 60.05 to 61.27 mW, so release 2.5 is not signed off
(Open items). The maps are
``runs/compact_ir_func_VDD.png`` and ``runs/compact_ir_func_VSS.png`` from
signoff-22, and ``runs/compact_ir_shift_VDD.png`` and
``runs/compact_ir_shift_VSS.png`` from its shift configuration, each drawn on
the 2,570 um die with red at its own worst drop (``make ir-maps`` with
``DIE_UM=2570``).

Shift current per edge of release 2.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact layout's chains hold 565, 565, 587, 586, 563, 563, 579 and 579
flops (scan shift simulation of ``make compact-checks`` on signoff-22's
build). The estimate follows Shift current per edge. It spreads the shift
workload's core power in signoff-22's shift configuration (16.82 mW) over one 40 ns shift
cycle and shares each cycle's charge among
the groups by their flop counts. It is an estimate from average power, not
a transient analysis.

.. list-table::
   :header-rows: 1

   * - edge
     - flops
     - charge per edge (pC)
     - mean current over its 10 ns (mA)
   * - ``shift_clk0``
     - 1,130
     - 138
     - 13.8
   * - ``shift_clk1``
     - 1,173
     - 143
     - 14.3
   * - ``shift_clk2``
     - 1,126
     - 138
     - 13.8
   * - ``shift_clk3``
     - 1,158
     - 142
     - 14.2
   * - all four on one edge, unstaggered
     - 4,587
     - 561
     - 56.1

One 40 ns cycle draws 16.82 mW x 40 ns / 1.2 V = 561 pC, against 565 pC in
release 1.2.

Release 2.5 at the board
~~~~~~~~~~~~~~~~~~~~~~~~

The bond pads move, because the die is smaller. Each bond pad stays 105 um
from its die edge, but the east and north rows move 220 um inwards with the
edge, and every pad moves along its edge as the pitches fall from between
101 um and 117 um to between 91 um and 105 um. A package, substrate or bond
diagram drawn for release 1.2 therefore does not fit release 2.5 and is
drawn anew from the bond-pad table above.

The pad order on each edge, the edges, the pad cells and the supply pads are
release 1.2's. A board therefore keeps its pin assignment, its supply
connections (Supply pads), its loads and drives (Board loads and drives) and
its clocks (Clocks at the board), and a tester keeps the scan and BIST
procedures. Board timing takes the timing models of release 2.5 from
``build/handoff/lib/``, since the part is routed anew. The timing
figures quoted in the sections above come from release 1.0's layout and
were not measured on the compact layout here.

A frame is flagged on ``status[1]`` when neither pass can take one of its
codewords (interface, Output port). With release 2.5's decoder no codeword
is taken when RS corrected one of the four bytes next to the markers in
either pass, as a slip or a return near a marker or genuine errors there
leave them, or when either pass's decode shows a turn next to both of its
markers, and a pass takes none when its markers leave its polarity open
(specification, RS decoder). Where the decisions have no error, every turn
next to both markers that costs the decode a symbol there flags the frame,
whatever the turn's shape, the amplitude and ``LOOP_GAIN.soft_shift``, and a
channel symbol against its sign next to each marker, which the code
corrects, leaves the frame exact, where release 2.4 flagged it. Where
decisions err, a turn that noise hides can still leave a frame unflagged as
its complement. A receiver near the edge of correction sees more flagged
frames than with earlier releases, which the decoder record puts at 9, 20
and 43 frames in 199 at -0.5, -1 and -1.25 dB in the reference model, as
with releases 2.3 and 2.4, against 8, 17 and 33 with release 2.2 and 0, 1
and 10 with release 2.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-13)
     - release 2.5 (signoff-22)
   * - functional power, core
     - 25.70 mW
     - 26.87 mW
   * - functional power, pads
     - 34.96 mW
     - 34.80 mW
   * - functional power, total
     - 60.66 mW
     - 61.67 mW
   * - shift power, core
     - 16.95 mW
     - 16.82 mW
   * - shift power, pads
     - 25.41 mW
     - 25.419 mW
   * - shift power, macros
     - 0.965 mW
     - 0.925 mW
   * - functional drop on ``VDD`` and rise on ``VSS``
     - 2.09 mV and 1.95 mV
     - 2.08 mV and 2.04 mV
   * - shift drop on ``VDD`` and rise on ``VSS``
     - 1.34 mV and 1.20 mV
     - 1.16 mV and 1.11 mV

The functional workload draws 1.01 mW (1.7%) more than in release 1.2,
0.40 mW over the top of the specification's 60.05 to 61.27 mW: the core
1.17 mW more, 0.58 mW of it in the decoder's count registers of release
2.5, which take the decoder's clock whenever it runs, and the pads 0.16 mW
less, since every scan-out pad holds still in functional operation. The
closure record (Release 2.0's closure) splits release 2.0's difference by
group. The shift workload draws 0.11 mW less than in release 1.2, every
drop stays below 0.2% of the supply, and the pads draw 25.419 mW against
the bound of 25.42 mW (shift power record, Release 2.5).

Open items
----------

Run signoff-7 (``make signoff`` at commit ``1c18762``) signed off release
1.0, run signoff-10 (commit ``7d1c505``) release 1.1, and runs signoff-12
and release-3 (commit ``357dbbe``) release 1.2, which is withdrawn. Runs
signoff-16 and release-8 (commit ``a78d691``) signed off release 2.0.
Release 2.1 (run signoff-17, commit ``ec02b73``) was not signed off, since
its shift pad power stood 4.1 uW over its bound. Runs signoff-18 and
release-10 (commit ``eb4b379``) signed off release 2.2. Release 2.3 (runs
signoff-19 and release-11, commit ``367b531``) was not signed off, since
its shift pad power stood 15.0 uW over its bound. Release 2.4 (runs
signoff-21 and release-13, commit ``0344241``) was not signed off, since
its shift pad power stood 18.9 uW over its bound and its decoder flagged
frames with a channel error next to each marker. Release 2.5, the compact
part offered (runs signoff-22 and release-14, commit ``b4fb3ba``), passes
the sign-off command and its shift configuration's goals but is not signed
off, since its functional power stands 0.40 mW over the specification's
range; its own figures are in its section above. The figures of these
notes come from the release 1.0 layout, and the ECOs leave them as they are
except where the README's ECO tables say otherwise and for the shift
workload's power above, which is release 1.2's. The release runs are
recorded in the README and in the sign-off runs record. Weaknesses that
stand open are listed in the design
review (Review of the first full pass) and in the README.
