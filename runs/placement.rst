Placement
=========

Placement runs on the scan-swapped netlist with the layout constraints, which
time functional and shift paths together. Slack is read with ideal clocks.

place-1: scan constraints
-------------------------

The first full placement read -11.02 ns. The worst endpoints were every
scan flop's enable (``scan_en`` had a 16 ns input delay on the 10 ns
``scan_clk``, so each shift clock's next edge came first) and the scan pins,
whose 10 ns idle bound from the functional constraints added to the 16 ns
scan budget::

    u_core.u_rs.u_syndrome.previous[5][5]$_DFFE_PN0P_/SCE   28.26   39.28  -11.02 (VIOLATED)
    scan_out[7] (output)                                    -6.00    4.98  -10.98 (VIOLATED)

``scan_en`` became a bounded static pin (40 ns, one shift period) and the
idle scan bounds moved to a file that only the functional modes read. The
same run showed scan groups of 557, 763, 1,263 and 1,680 flops, so the
add-compare-select array and the RS syndromes took clocks of their own
groups: 1,122, 1,073, 1,085 and 1,082 flops.

place-2: macro read data into the BIST compare
----------------------------------------------

::

    u_core.u_viterbi.u_surv1.u_march.fail$_DFFE_PN0P_/D    9.34   12.93   -3.59 (VIOLATED)

A survivor macro's read data leaves 5.6 ns after the clock at the slow corner,
and the march engine reduced all 64 bits to its fail flag in the same cycle.
Each engine now registers the compare of every byte and combines the bytes a
cycle later.

place-3: the BIST write data fan-out
------------------------------------

::

    u_core.u_viterbi.u_surv0.u_macro/A_BIST_DIN[51]       9.53   11.26   -1.73 (VIOLATED)

The write value was decoded from the step register and fanned out to 64 pins
through a chain of small buffers. It now comes from a register of its own, a
cycle behind the step, which March C- allows because each of its writes
follows a read of the same element. Placement also runs one timing repair.

place-4 to place-6: the fence
-----------------------------

place-4 met every register path (+0.21 ns). place-5, with the flow reading
the platform's views, fell back to -2.67 ns on the same BIST compare, and the
placed cells showed why: the add-compare-select fence held nothing, since the
cells were in a group of the region but not in the region itself. With the
cells added to the region (place-6) the Viterbi decoder sits between its
survivor banks and every register path meets with +0.85 ns.

A later review found that the fence bounds nothing. It holds the Viterbi
decoder's registers, the only cells that the synthesis names by their
hierarchy, and the scan swap, which runs after the floorplan, replaces every
register, so release 1.0's fence has no member after the swap. In release
1.0's placed layout 225 of the 1,272 Viterbi registers stand outside its
box, and 10,969 other cells inside it.
Release 1.0's layout, and with it those of releases 1.1 and 1.2, stays as it
is. The compact part takes its fence after the swap (compact record, Viterbi
fence).

The output pins still read -0.67 ns::

    out_data[0] (output)                                   19.40   20.07   -0.67 (VIOLATED)

Data launch on the falling core edge and leave through a 10 pF pad (4.5 ns);
the forwarded ``out_clk`` that captures them leaves through the same kind of
pad, but with ideal clocks its edge has no latency at all. Once the tree is
built the clock's divider and pad delay appear on the capture side too, and
the window is about 4.4 ns, as the specification derives. This reading is
left as it is until the clock tree exists.

.. list-table::
   :header-rows: 1

   * - run
     - worst register path (ns)
     - worst pin path (ns)
     - TNS (ns)
   * - place-1
     - -11.02
     - -10.98
     - -42,917
   * - place-2
     - -3.59
     - -0.67
     - -9.43
   * - place-3
     - -1.73
     - -0.67
     - -27.58
   * - place-4
     - +0.21
     - -0.67
     - -5.85
   * - place-6
     - +0.85
     - -0.67
     - -5.83

Not run at placement: hold, the fast corner and the shift-mode edge offsets,
which need the clock trees.
