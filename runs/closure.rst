Closure of the first full pass
==============================

Run signoff-6 on the first routed, filled and sealed chip ended open. This
record gives the cause and fix of each class of failure, with figures before
and after. The final sign-off runs are recorded in `Sign-off runs
<signoff.rst>`__.

Extraction and hold margin
--------------------------

The ECO stage timed hold with the router's own extraction at both corners.
It read +0.100 ns of worst hold, while sign-off read +0.015 ns (shift, fast
corner, signoff-6). Three causes were found by timing the signoff-6 layout
in the router one mode and corner at a time:

- The flow platform's wire model had left the vias at a tenth of the
  technology LEF's cut resistance (2 against 20 ohm on Via1 to Via4).
- The router's extraction gave each net from a bond pad to its pad about
  1.6 pF, which slowed every port path, while sign-off's extraction of the
  DEF leaves those nets to their pins.
- The flow read the kit's cell Liberty, sign-off the flow platform's copy,
  whose capacitance ranges differ.

The router's extraction also gave 6% more capacitance than OpenROAD's at
the median net. The ECO stages and the per-mode timing reports now read
OpenROAD's extraction of the DEF with sign-off's rules, nominal and scaled
to 1.12 (slow) and 0.88 (fast) of its capacitance, the same as sign-off's
files apart from their header. The ECO pads hold at both corners, repairs
slew at the slow corner, where some hold buffers had left SRAM data inputs
at 0.70 ns against their 0.595 ns limit, and pads hold again.

Worst slack per mode and corner of the layout of run eco7 (commit
``3f0065e``), from ``make timing`` beside the sign-off slack check of the
same layout (``scripts/timing_correlation.py``, ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - hold, flow
     - hold, sign-off
     - setup, flow
     - setup, sign-off
   * - func
     - slow
     - +0.370
     - +0.370
     - +0.327
     - +0.327
   * - func
     - fast
     - +0.141
     - +0.141
     - +3.356
     - +3.356
   * - bist
     - slow
     - +0.370
     - +0.370
     - +0.327
     - +0.327
   * - bist
     - fast
     - +0.141
     - +0.141
     - +3.356
     - +3.356
   * - shift
     - slow
     - +0.335
     - +0.335
     - +1.946
     - +1.948
   * - shift
     - fast
     - +0.112
     - +0.112
     - +2.523
     - +2.522

Hold agrees within 1 ps in every mode and corner, and the worst hold rose
from +0.015 ns to +0.112 ns, above the ECO's 0.10 ns margin. On the final
layout the same comparison with run signoff-7 again agrees within 1 ps for
hold, with a worst hold of +0.135 ns (Sign-off runs, signoff-7). Setup at the
slow corner fell from +0.743 to +0.327 ns: the SRAM read paths now run
through the flow platform's Liberty and the repaired slews.

Global route
------------

With the first macro plan, ``u_known`` stood 17.8 um east of ``u_smem2``
and its north-east corner 39 um below the west end of ``u_surv0``. Every
north-south wire of the middle of the die had to pass the sample channel,
that gap or that corner. The global route of the layout before the fix
(the eco runs' flow at ``3f0065e`` with the first plan) reported 251 gcell
edges over the adjusted capacity by 294 tracks, 260 of them vertical in the
sample channel and the gap, and 41 horizontal at the corner.

Global-route trials from one placement, and whole flows, each took 2 to 3
minutes:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (tracks)
   * - first plan, reserve 0.10 on Metal2 and Metal3, 0.05 above
     - 294
   * - first plan, reserve 0.05 on Metal2 and Metal3, none above
     - 43
   * - first plan, reserve 0.10 on Metal2, 0.05 on Metal3, none above
     - 53
   * - ``u_known`` 40 um lower
     - 10
   * - ``u_known`` 40 um east
     - 28
   * - ``u_known`` 30 um east and 40 um lower
     - 3
   * - the same, with the sample channel at 40% placement density
     - 34
   * - the same, with the sample channel blocked
     - 25
   * - ``u_known`` 50 um east and 40 um lower
     - 0

Blocking or thinning the sample channel made it worse, since the logic that
serves the four sample macros' pins then moved away from them. The plan now
places ``u_known`` at x 900, y 520, which leaves a 67.8 um gap and a 79 um
corner, with the reserve of the third row. The global route reports no
overflow, and detailed routing ends with no violations.

The router's usage drawn by OpenROAD's global route of the same placement
(``scripts/congestion_map.tcl``), before and after:

.. image:: congestion_before.png
   :width: 45%

.. image:: congestion_after.png
   :width: 45%

Fill and density
----------------

The GDS had no Activ or GatPoly fill, and the kit's metal fill left the
windows over the macros thin and entered the keep-out. The project's fill
script now draws all of them (commit ``c7767d6``). Densities of the
signoff-6 layout with the earlier and the new fill, from a density script
that takes the deck's windows (its figures matched the deck's on every
marker of the earlier GDS):

.. list-table::
   :header-rows: 1

   * - layer
     - global, earlier (%)
     - global, new (%)
     - thinnest 800 um window, earlier (%)
     - thinnest 800 um window, new (%)
   * - Activ
     - 30.51
     - 38.95
     - 23.33
     - 28.46
   * - GatPoly
     - 13.66
     - 19.14
     - not judged
     - not judged
   * - Metal1
     - 38.74
     - 48.14
     - 23.67
     - 42.05
   * - Metal2
     - 38.84
     - 43.48
     - 19.81
     - 39.08
   * - Metal3
     - 45.04
     - 51.99
     - 20.97
     - 32.79
   * - Metal4
     - 45.63
     - 53.17
     - 18.61
     - 35.41
   * - Metal5
     - 41.07
     - 51.96
     - 17.71
     - 38.06

Each 800 um window that failed on the earlier GDS (named by its lower-left
corner in um), with the earlier and the new coverage:

.. list-table::
   :header-rows: 1

   * - rule
     - window (um)
     - earlier (%)
     - new (%)
   * - AFil.g2
     - 1600, 1990
     - 24.78
     - 30.87
   * - AFil.g2
     - 1990, 1990
     - 23.33
     - 35.03
   * - M1Fil.h
     - 1200, 1600
     - 23.89
     - 50.29
   * - M1Fil.h
     - 1600, 1600
     - 23.67
     - 47.32
   * - M2Fil.h
     - 1200, 800
     - 20.51
     - 39.88
   * - M2Fil.h
     - 1200, 1200
     - 19.81
     - 42.12
   * - M2Fil.h
     - 1600, 800
     - 23.26
     - 43.61
   * - M2Fil.h
     - 1600, 1200
     - 24.56
     - 45.20
   * - M3Fil.h
     - 1200, 800
     - 21.62
     - 32.79
   * - M3Fil.h
     - 1200, 1200
     - 20.97
     - 33.80
   * - M3Fil.h
     - 1600, 800
     - 23.26
     - 34.96
   * - M4Fil.h
     - 1200, 800
     - 20.81
     - 35.44
   * - M4Fil.h
     - 1200, 1200
     - 18.61
     - 35.41
   * - M4Fil.h
     - 1600, 800
     - 21.91
     - 37.76
   * - M4Fil.h
     - 1600, 1200
     - 23.63
     - 39.39
   * - M5Fil.h
     - 400, 400
     - 22.13
     - 42.09
   * - M5Fil.h
     - 400, 800
     - 18.87
     - 39.55
   * - M5Fil.h
     - 400, 1200
     - 19.38
     - 40.38
   * - M5Fil.h
     - 400, 1600
     - 22.18
     - 42.60
   * - M5Fil.h
     - 800, 400
     - 22.40
     - 41.14
   * - M5Fil.h
     - 800, 800
     - 17.71
     - 38.06
   * - M5Fil.h
     - 800, 1200
     - 18.50
     - 39.51
   * - M5Fil.h
     - 800, 1600
     - 23.69
     - 45.15
   * - M5Fil.h
     - 1200, 400
     - 22.87
     - 42.09
   * - M5Fil.h
     - 1200, 800
     - 18.26
     - 38.42
   * - M5Fil.h
     - 1200, 1200
     - 20.18
     - 40.01
   * - M5Fil.h
     - 1600, 400
     - 21.96
     - 43.87
   * - M5Fil.h
     - 1600, 800
     - 19.10
     - 39.76
   * - M5Fil.h
     - 1600, 1200
     - 22.79
     - 42.18

The sign-off drc check on that GDS found no density marker; the eight
density rows left the pending list. LVS on the filled GDS first ran in
signoff-7, which passed it (29 of 29) and the whole drc check.

Power delivery
--------------

Each core supply pad now has its own straps to the ring, and the IR analysis
is fed at one point on each pad. Functional workload, typical corner, on one
netlist and floorplan with the earlier and the new grid:

.. list-table::
   :header-rows: 1

   * - grid
     - core power (mW)
     - worst ``VDD`` drop
     - worst ``VSS`` rise
     - farthest feed point from its pad
   * - ring joined east and west only
     - 26.15
     - 2.79 mV (0.233%)
     - 2.06 mV (0.171%)
     - 255 um
   * - every supply pad strapped
     - 26.18
     - 1.95 mV (0.163%)
     - 1.98 mV (0.165%)
     - 0 um

The ``VSS`` rise changes less, because the east and west ``VSS`` pads were
already joined and its worst point lies in the mesh at the core's centre.
The functional ``VDD`` maps of both grids, drawn on one scale with 3 mV red
(``make ir-maps IR_RED_MV=3``):

.. image:: ir_grid_before_VDD.png
   :width: 45%

.. image:: ir_grid_after_VDD.png
   :width: 45%


Release 1.1 ECO
---------------

The ECO moves input A of ``_51030_`` from ``net2519`` (not hold) to
``net10481`` (not ``capture_clear``) on the database of release 1.0 and
routes the two nets again (specification, Release 1.1 ECO). The global
route is incremental and the detailed route ends with no violation. Only
the two nets' wires differ between the two DEFs, and the components, pins
and special nets are equal (run signoff-10's frozen check: 0 cells added,
removed, resized or moved, 2 nets rerouted).

Slack before and after the ECO (``make eco1-timing`` in run signoff-10, ns,
OpenROAD's extraction with sign-off's rules, the flow's libraries), overall
and through the moved pin, the gate's output and the drivers of both nets.
A path through a point that no constraint times reads ``untimed``. The
overall setup reads 14 ps below sign-off's, which takes its own copies of
the SRAM views.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - through
     - side
     - before
     - after
     - change
   * - func
     - slow
     - all
     - setup
     - 0.264
     - 0.264
     - +0.000
   * - func
     - slow
     - all
     - hold
     - 0.375
     - 0.375
     - +0.000
   * - func
     - slow
     - ``_51030_/A``
     - setup
     - 7.317
     - 7.705
     - +0.388
   * - func
     - slow
     - ``_51030_/A``
     - hold
     - 1.117
     - 1.311
     - +0.194
   * - func
     - slow
     - ``_51030_/X``
     - setup
     - 7.317
     - 7.705
     - +0.388
   * - func
     - slow
     - ``_51030_/X``
     - hold
     - 0.614
     - 0.614
     - +0.000
   * - func
     - slow
     - ``rebuffer10481/Y``
     - setup
     - 5.785
     - 5.831
     - +0.046
   * - func
     - slow
     - ``rebuffer10481/Y``
     - hold
     - 1.239
     - 1.242
     - +0.003
   * - func
     - slow
     - ``rebuffer2519/Y``
     - setup
     - 5.785
     - 5.831
     - +0.046
   * - func
     - slow
     - ``rebuffer2519/Y``
     - hold
     - 1.081
     - 1.041
     - -0.040
   * - func
     - fast
     - all
     - setup
     - 3.314
     - 3.314
     - +0.000
   * - func
     - fast
     - all
     - hold
     - 0.135
     - 0.135
     - +0.000
   * - func
     - fast
     - ``_51030_/A``
     - setup
     - 8.778
     - 8.922
     - +0.144
   * - func
     - fast
     - ``_51030_/A``
     - hold
     - 0.382
     - 0.474
     - +0.092
   * - func
     - fast
     - ``_51030_/X``
     - setup
     - 8.778
     - 8.922
     - +0.144
   * - func
     - fast
     - ``_51030_/X``
     - hold
     - 0.192
     - 0.192
     - +0.000
   * - func
     - fast
     - ``rebuffer10481/Y``
     - setup
     - 8.182
     - 8.198
     - +0.016
   * - func
     - fast
     - ``rebuffer10481/Y``
     - hold
     - 0.448
     - 0.450
     - +0.002
   * - func
     - fast
     - ``rebuffer2519/Y``
     - setup
     - 8.182
     - 8.198
     - +0.016
   * - func
     - fast
     - ``rebuffer2519/Y``
     - hold
     - 0.374
     - 0.359
     - -0.015
   * - bist
     - slow
     - all
     - setup
     - 0.264
     - 0.264
     - +0.000
   * - bist
     - slow
     - all
     - hold
     - 0.375
     - 0.375
     - +0.000
   * - bist
     - slow
     - ``_51030_/A``
     - setup
     - 7.317
     - 7.705
     - +0.388
   * - bist
     - slow
     - ``_51030_/A``
     - hold
     - 1.117
     - 1.311
     - +0.194
   * - bist
     - slow
     - ``_51030_/X``
     - setup
     - 7.317
     - 7.705
     - +0.388
   * - bist
     - slow
     - ``_51030_/X``
     - hold
     - 0.614
     - 0.614
     - +0.000
   * - bist
     - slow
     - ``rebuffer10481/Y``
     - setup
     - 5.785
     - 5.831
     - +0.046
   * - bist
     - slow
     - ``rebuffer10481/Y``
     - hold
     - 1.239
     - 1.242
     - +0.003
   * - bist
     - slow
     - ``rebuffer2519/Y``
     - setup
     - 5.785
     - 5.831
     - +0.046
   * - bist
     - slow
     - ``rebuffer2519/Y``
     - hold
     - 1.081
     - 1.041
     - -0.040
   * - bist
     - fast
     - all
     - setup
     - 3.314
     - 3.314
     - +0.000
   * - bist
     - fast
     - all
     - hold
     - 0.135
     - 0.135
     - +0.000
   * - bist
     - fast
     - ``_51030_/A``
     - setup
     - 8.778
     - 8.922
     - +0.144
   * - bist
     - fast
     - ``_51030_/A``
     - hold
     - 0.382
     - 0.474
     - +0.092
   * - bist
     - fast
     - ``_51030_/X``
     - setup
     - 8.778
     - 8.922
     - +0.144
   * - bist
     - fast
     - ``_51030_/X``
     - hold
     - 0.192
     - 0.192
     - +0.000
   * - bist
     - fast
     - ``rebuffer10481/Y``
     - setup
     - 8.182
     - 8.198
     - +0.016
   * - bist
     - fast
     - ``rebuffer10481/Y``
     - hold
     - 0.448
     - 0.450
     - +0.002
   * - bist
     - fast
     - ``rebuffer2519/Y``
     - setup
     - 8.182
     - 8.198
     - +0.016
   * - bist
     - fast
     - ``rebuffer2519/Y``
     - hold
     - 0.374
     - 0.359
     - -0.015
   * - shift
     - slow
     - all
     - setup
     - 2.155
     - 2.155
     - +0.000
   * - shift
     - slow
     - all
     - hold
     - 0.375
     - 0.375
     - +0.000
   * - shift
     - slow
     - ``_51030_/A``
     - setup
     - 6.809
     - 36.805
     - +29.996
   * - shift
     - slow
     - ``_51030_/A``
     - hold
     - 1.584
     - 1.311
     - -0.273
   * - shift
     - slow
     - ``_51030_/X``
     - setup
     - 6.809
     - 7.407
     - +0.598
   * - shift
     - slow
     - ``_51030_/X``
     - hold
     - 1.584
     - 1.311
     - -0.273
   * - shift
     - slow
     - ``rebuffer10481/Y``
     - setup
     - 34.885
     - 34.931
     - +0.046
   * - shift
     - slow
     - ``rebuffer10481/Y``
     - hold
     - 1.239
     - 1.242
     - +0.003
   * - shift
     - slow
     - ``rebuffer2519/Y``
     - setup
     - 5.254
     - 5.303
     - +0.049
   * - shift
     - slow
     - ``rebuffer2519/Y``
     - hold
     - 1.584
     - 1.557
     - -0.027
   * - shift
     - fast
     - all
     - setup
     - 2.454
     - 2.454
     - +0.000
   * - shift
     - fast
     - all
     - hold
     - 0.135
     - 0.135
     - +0.000
   * - shift
     - fast
     - ``_51030_/A``
     - setup
     - 8.036
     - 38.022
     - +29.986
   * - shift
     - fast
     - ``_51030_/A``
     - hold
     - 0.575
     - 0.474
     - -0.101
   * - shift
     - fast
     - ``_51030_/X``
     - setup
     - 8.036
     - 8.270
     - +0.234
   * - shift
     - fast
     - ``_51030_/X``
     - hold
     - 0.575
     - 0.474
     - -0.101
   * - shift
     - fast
     - ``rebuffer10481/Y``
     - setup
     - 37.282
     - 37.298
     - +0.016
   * - shift
     - fast
     - ``rebuffer10481/Y``
     - hold
     - 0.448
     - 0.450
     - +0.002
   * - shift
     - fast
     - ``rebuffer2519/Y``
     - setup
     - 7.430
     - 7.448
     - +0.018
   * - shift
     - fast
     - ``rebuffer2519/Y``
     - hold
     - 0.575
     - 0.569
     - -0.006

The edit lengthens no path: setup through the gate's output rises by 0.144
to 0.598 ns. Hold through the gate falls by up to 0.273 ns (shift mode, slow
corner) and through ``net2519``'s driver by up to 0.040 ns, and the smallest
hold through any of these points is +0.192 ns, unchanged, on the gate's
other input. The chip's worst setup and hold are those of release 1.0.

Setup and hold with the metal fill (``make fill-timing`` on the release 1.1
layout in run signoff-10, ns). The fill of the GDS on Metal1 to Metal5 and
the top metals goes into a copy of the DEF as one grounded net, which the
extraction with sign-off's rules reads; the DEF's own fill section is
ignored by that extraction. Grounded fill overstates the capacitance of
floating fill, so the figures with fill are an estimate. Sign-off's slack
check on such a filled DEF of the release 1.0 layout read +0.205 ns of
setup and +0.125 ns of hold.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - setup with fill
     - change
     - hold
     - hold with fill
     - change
   * - func
     - slow
     - 0.2638
     - 0.1916
     - -0.0722
     - 0.3746
     - 0.3468
     - -0.0278
   * - func
     - fast
     - 3.3141
     - 3.2862
     - -0.0279
     - 0.1350
     - 0.1245
     - -0.0105
   * - bist
     - slow
     - 0.2638
     - 0.1916
     - -0.0722
     - 0.3746
     - 0.3468
     - -0.0278
   * - bist
     - fast
     - 3.3141
     - 3.2862
     - -0.0279
     - 0.1350
     - 0.1245
     - -0.0105
   * - shift
     - slow
     - 2.1553
     - 1.7813
     - -0.3740
     - 0.3746
     - 0.3469
     - -0.0277
   * - shift
     - fast
     - 2.4542
     - 2.4444
     - -0.0098
     - 0.1350
     - 0.1246
     - -0.0104

No slack goes negative with the fill. Setup falls most in shift mode at the
slow corner (0.374 ns, with 1.78 ns left), and the chip's worst setup falls
from +0.264 to +0.192 ns (func and bist, slow corner).

Release 1.2 ECO
---------------

The ECO adds 87 gates on the database of release 1.1 (specification,
Release 1.2 ECO): 44 on the macros' write and read enables, 27 on the
branches of the BIST write data chains and 16 on the functional output pads.
Each takes fillers that no Metal1 or Metal2 wiring covers. Only the 229
nets whose pins change (87 held signals, 55 scan-enable nets that gain
loads, 87 new outputs) are routed again, globally and in detail, in a router
session in which every other net is held as fixed shapes; their wiring is
then spliced into the placed DEF, and the router's report names no violation
on a changed net. The frozen check counts 229 rerouted nets. Routed with its
neighbours free, the ECO had moved two more nets by one jog each
(``_00987_`` and ``net3723``), and the first layout, with 38 gates in the
nearest fillers, had moved 18.

Held wiring alone put new wires on the tracks beside the clock leaf of
``u_smem1``, and the chip's worst setup path, ``u_smem1``'s read path into
its BIST comparator, lost 3.6 ps in the flow's timing with sign-off's
extraction. In the routing session each clock net's shapes on Metal3 to
Metal5 stand 0.22 um wider on each side, and the loss fell to 0.7 ps: the
leaf and the read net still gain crossing capacitance from the wires that
reach the macro's held pins. Keeping the new wires off the tracks beside the
nets of the 34 worst setup paths as well lost 1.4 ps, and was dropped. That
layout then failed sign-off's electrical check on one pin: the strength-1
gate 82.8 um from ``u_smem3``'s ``A_BIST_REN`` gave it 0.623 ns of slew at
the slow corner, over the macro's 0.595 ns limit. Gates more than 50 um from
their pins now take strength 2, as do the branches that drive several data
pins: 67 of the 87 gates are strength 2 and 20 strength 1. The electrical
check then passes.

Slack before and after the ECO (``make eco2-timing`` on the development
build, whose 1.1 and 1.2 layouts equal signoff-12's byte for byte, ns,
OpenROAD's extraction with sign-off's rules, the flow's libraries), overall
and through the first moved pin of each of the 87 gates, summarised per mode
and corner by ``scripts/eco_slack_table.py --summary``. The paths through
the output pads lose up to 0.75 ns of setup, with more than 1.3 ns left,
and no path through a gate is a mode's worst. The overall setup at the slow
corner falls by about 1 ps in func and bist, on ``u_smem1``'s read path into
its BIST comparator (above); sign-off reads +0.27738 ns before (signoff-10)
and +0.27641 ns after (signoff-12). This stays open as a project row of the
pending list. Hold rises or stays in every mode and corner.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup, before and after
     - worst hold, before and after
     - lowest setup and hold through an edit
     - largest setup loss through an edit
   * - func
     - slow
     - 0.264, 0.263
     - 0.375, 0.375
     - 1.395, 0.543
     - -0.748 at ``u_pad_east_out_valid/c2p``
   * - func
     - fast
     - 3.314, 3.314
     - 0.135, 0.135
     - 3.667, 0.175
     - -0.294 at ``u_pad_east_out_valid/c2p``
   * - bist
     - slow
     - 0.264, 0.263
     - 0.375, 0.375
     - 1.395, 0.543
     - -0.748 at ``u_pad_east_out_valid/c2p``
   * - bist
     - fast
     - 3.314, 3.314
     - 0.135, 0.135
     - 3.667, 0.175
     - -0.294 at ``u_pad_east_out_valid/c2p``
   * - shift
     - slow
     - 2.155, 2.157
     - 0.375, 0.375
     - untimed, untimed
     - none timed
   * - shift
     - fast
     - 2.454, 2.454
     - 0.135, 0.135
     - untimed, untimed
     - none timed

Compact derivative
------------------

The compact part (commit ``45e76cb``) was closed by the flow's own stages,
with the plan changes and the two repair settings recorded in the compact
derivative's record. Sign-off's slack check in signoff-14 gives, against
release 1.2's layout measured in the same run:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, 1.2 (ns)
     - setup, 2.0 (ns)
     - hold, 1.2 (ns)
     - hold, 2.0 (ns)
   * - func and bist
     - slow
     - +0.276
     - +0.233
     - +0.375
     - +0.381
   * - func and bist
     - typical
     - +2.742
     - +2.605
     - +0.225
     - +0.210
   * - func and bist
     - fast
     - +3.314
     - +3.226
     - +0.135
     - +0.116
   * - shift
     - slow
     - +2.156
     - +2.307
     - +0.375
     - +0.394
   * - shift
     - typical
     - +2.420
     - +2.364
     - +0.225
     - +0.243
   * - shift
     - fast
     - +2.453
     - +2.412
     - +0.135
     - +0.140

Worst setup falls by 43 ps at the slow corner, on the read path from
``u_smem0`` into its own BIST comparator::

    u_core.u_capture.u_buffer.u_smem0.u_macro -> u_smem0.u_march.group_mismatch[1]   0.2329 (MET)
    u_core.u_capture.u_buffer.u_smem0.u_macro -> u_carrier.u_fetch.word[11]          0.2926 (MET)

The sample macros' read data take 7.7 ns from the clock at the slow corner,
and the logic that reads them stands further from their pins than in
release 1.2, since the sample channel beside the gap is capped at 40% cell
density (compact-6). Worst hold falls by 19 ps at the fast corner, on the
capture data into the sample macros (``u_capture.u_packer.word_data[55]``
into ``u_smem3``), which the routed hold stage repairs to its 0.10 ns
margin. With the fill estimate (``make fill-timing``), setup is +0.189 ns
and hold +0.128 ns.
