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

Functional power of the compact part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power check of signoff-14 (commit ``45e76cb``, functional workload,
typical corner) reads 62.16 mW for the compact part against 60.66 mW for
release 1.2, 1.50 mW more on the smaller die. The specification keeps
release 1.2's targets for the compact part (specification, Compact
derivative, Compact targets), and release 1.2's functional power target is
60.05 to 61.27 mW (specification, Release 1.2 ECO, ECO targets). The
compact part is 0.89 mW above it. Its sign-off configuration has no goal
for that figure, while release 1.2's has.

The tables below were written by ``scripts/power_groups.py`` from
signoff-14's power tables, extraction, activity and final layouts of both
parts, whose hashes are those that the run's reports list. The same tables
come again from a build with::

    make power-groups POWER_RUN=build/signoff/helston_compact POWER_DEF=build/compact/pnr/final.def \
      POWER_NAME=2.0 POWER_BEFORE=build/signoff/helston_eco2 POWER_BEFORE_DEF=build/eco2/pnr/final.def \
      POWER_BEFORE_NAME=1.2 POWER_PAD_UW=0.1

The script groups every instance of the power table by the name and cell
that the layout stages give it. The clock tree holds the tree's buffers and
its copies of clock gates, the repeaters are the repair stages' buffers and
inverters, and the hold buffers are the cells that the hold repairs name.
Spares and ties are the spare field and every tie cell. Logic and flops are
the synthesis's cells, release 1.2's 87 ECO gates among the logic. A cell
in no class would be counted as other, and there is none. The timer's
switching power of a cell is that of the nets it drives, wire and load pins
together. The script takes the wire out as 0.5 C V² times the transition
density at the driving pin, with C the net's capacitance to ground and to
its neighbours in the typical extraction and V 1.2 V, and leaves the
switching into the load pins with the cell. No net's wire comes out above
its driver's switching, and the groups and the wire add up to the power
check's total. The pads' 10 pF board loads count as load pins, since the
extraction leaves the nets from the pads to the bond pads to their pins.

Power of each group in signoff-14, release 1.2 (1.2) and the compact part
(2.0), in mW:

===============  ==========  ==========  =======  =======  =========
group            cells, 1.2  cells, 2.0  mW, 1.2  mW, 2.0  change mW
===============  ==========  ==========  =======  =======  =========
clock tree              772         819   5.6453   6.5514    +0.9061
repeaters              5602        5571   0.1552   0.1502    -0.0050
hold buffers           1296        1339   0.0228   0.0199    -0.0030
spares and ties        1088        1856   0.0001   0.0002    +0.0001
logic                 23929       23909   0.5901   0.5805    -0.0096
flops                  4372        4372  16.7522  16.7827    +0.0304
macros                   10          10   0.3695   0.3694    -0.0001
pads                     79          79  34.9599  35.5116    +0.5518
physical             136857       74260   0.0000   0.0000    -0.0000
other                     0           0   0.0000   0.0000    +0.0000
wire                                      2.1626   2.1932    +0.0306
total                174005      112215  60.6577  62.1591    +1.5014
===============  ==========  ==========  =======  =======  =========

Each run by group, with the wire that each group drives. The switching
column is the switching into load pins, and the wire row holds every
extracted net's own capacitance. Release 1.2:

===============  ======  ===========  ============  ==========  ========  ==============  ==============
group            cells   internal mW  switching mW  leakage uW  total mW  wire driven mW  wire driven pF
===============  ======  ===========  ============  ==========  ========  ==============  ==============
clock tree          772       3.3300        2.3149       0.346    5.6453          1.6635           12.29
repeaters          5602       0.0440        0.1105       0.678    0.1552          0.1519          128.08
hold buffers       1296       0.0187        0.0039       0.274    0.0228          0.0024            3.70
spares and ties    1088       0.0000        0.0000       0.063    0.0001          0.0000            1.98
logic             23929       0.2643        0.3229       2.885    0.5901          0.2256           95.42
flops              4372      16.6928        0.0563       3.048   16.7522          0.1144          118.07
macros               10       0.3634        0.0015       4.576    0.3695          0.0027            5.62
pads                 79       2.2284       32.7314       0.042   34.9599          0.0022            1.85
physical         136857       0.0000        0.0000       0.000    0.0000          0.0000            0.00
other                 0       0.0000        0.0000       0.000    0.0000          0.0000            0.00
wire                                        2.1626                2.1626
total            174005      22.9416       37.7042      11.912   60.6577          2.1626          367.01
===============  ======  ===========  ============  ==========  ========  ==============  ==============

The compact part:

===============  ======  ===========  ============  ==========  ========  ==============  ==============
group            cells   internal mW  switching mW  leakage uW  total mW  wire driven mW  wire driven pF
===============  ======  ===========  ============  ==========  ========  ==============  ==============
clock tree          819       4.0966        2.4543       0.434    6.5514          1.6949           12.65
repeaters          5571       0.0413        0.1082       0.689    0.1502          0.1763          133.28
hold buffers       1339       0.0159        0.0037       0.261    0.0199          0.0048            5.55
spares and ties    1856       0.0000        0.0000       0.172    0.0002          0.0000            5.35
logic             23909       0.2557        0.3220       2.883    0.5805          0.1931           96.86
flops              4372      16.7238        0.0558       3.048   16.7827          0.1192          109.56
macros               10       0.3634        0.0014       4.576    0.3694          0.0027            4.10
pads                 79       2.2980       33.2136       0.042   35.5116          0.0021            1.96
physical          74260       0.0000        0.0000       0.000    0.0000          0.0000            0.00
other                 0       0.0000        0.0000       0.000    0.0000          0.0000            0.00
wire                                        2.1932                2.1932
total            112215      23.7947       38.3523      12.106   62.1591          2.1932          369.30
===============  ======  ===========  ============  ==========  ========  ==============  ==============

The clock tree and four scan-out pads make 1.454 mW of the 1.501 mW. The
rest is 0.030 mW in the flops, 0.031 mW of wire and 0.004 mW in the other
pads, less 0.018 mW in the repeaters, hold buffers and logic.

The clock tree draws 0.906 mW more, 0.767 mW of it internal power. It has
819 cells against 772, and its leaves are larger at the same loads. Of the
leaves of ``core_clk`` that drive eight register clock pins, 129 of 416 are
``sg13g2_buf_8`` or ``sg13g2_buf_16`` in the compact part against 30 of 476
in release 1.2, while the leaf nets carry 11.5 fF of wire on average in
both. The tree stage chose these cells itself. Its database holds the same
leaf cells as the final layout, and no repair or ECO stage of the compact
part resized a tree cell. The leaves aim at the tree stage's default slew
of 83.6 ps at the register clock pins, where release 1.0's tree reaches
97.0 ps at its slowest register.

The tree stage was run again alone on the database of signoff-14's compact
tree stage, whose tree it builds anew, once with the flow's settings and
once with the leaves aiming at 100 ps. Clock tree and flop power of each
tree were estimated in OpenROAD at the typical corner from the placement's
wire estimate and the clocks' own activity, with the data pins idle. That
estimate puts the final compact part 1.055 mW above release 1.2, where the
power check reads 0.968 mW for the tree, its wire and the flops.

.. list-table::
   :header-rows: 1

   * - clock tree
     - tree buffers
     - leaves of strength 8 and 16
     - tree and flops, estimate (mW)
   * - release 1.2, final layout
     - 771
     - 55
     - 24.153
   * - compact part, final layout
     - 815
     - 184
     - 25.208
   * - compact part, tree stage again with the flow's settings
     - 806
     - 191
     - 25.174
   * - compact part, tree stage again with leaves aiming at 100 ps
     - 812
     - 45
     - 24.311

With the leaves at 100 ps the estimate falls by 0.863 mW, 0.79 mW at the
power check's scale. The tree's skew at the tree stage falls from 785 to
682 ps, its latency from 2.18 to 2.96 ns to 2.13 to 2.81 ns, and the
slowest register clock pin sees 100 ps. The flops' 0.030 mW follows the
tree, since the estimate with idle data pins gives the same rise on their
clock pins alone, and the 100 ps leaves take it back. The routed timing of
such a tree was not measured.

The pads draw 0.552 mW more, 0.548 mW of it on ``scan_out[2]``,
``scan_out[3]``, ``scan_out[6]`` and ``scan_out[7]``. In the functional
workload a scan-out pad carries its chain's last flop, and the compact
layout's own chain order ends these four chains on busier registers. They
switch 0.56 to 5.60 Mtr/s into the 10 pF board loads against 0.22 to 1.23
Mtr/s, and the four pads draw 0.714 mW against 0.166 mW. Chains 0, 4 and 5
end on registers that hold still in the workload, and their pads draw
nothing. The other pads that change are the byte port's, whose ``c2p`` pins
are driven by the synthesis's gates in the compact part and by the ECO
gates in release 1.2, with another input slew into the pad, and
``sample_valid``, whose core-side net is longer. The pads that change by
0.1 uW or more (uW, Mtr/s at the pin):

=======================  =========  ===========  ======================  =======  ==========  ==========  ==========
pad                      change uW  internal uW  switching into pins uW  wire uW  leakage uW  Mtr/s, 1.2  Mtr/s, 2.0
=======================  =========  ===========  ======================  =======  ==========  ==========  ==========
u_pad_east_out_clk          +0.138       +0.138                  +0.000   +0.000      +0.000     100.090     100.090
u_pad_east_out_data_0       +0.281       +0.281                  +0.000   +0.000      +0.000      24.546      24.546
u_pad_east_out_data_1       +0.550       +0.550                  +0.000   +0.000      +0.000      24.658      24.658
u_pad_east_out_data_2       +0.442       +0.442                  +0.000   +0.000      +0.000      24.994      24.994
u_pad_east_out_data_3       +0.461       +0.461                  +0.000   +0.000      +0.000      25.331      25.331
u_pad_east_out_data_4       +0.781       +0.781                  +0.000   +0.000      +0.000      24.994      24.994
u_pad_east_out_data_5       +0.526       +0.526                  +0.000   +0.000      +0.000      25.779      25.779
u_pad_east_out_data_6       +0.472       +0.472                  +0.000   +0.000      +0.000      23.313      23.313
u_pad_east_out_data_7       +0.497       +0.497                  +0.000   +0.000      +0.000      24.434      24.434
u_pad_south_scan_out_2    +270.368      +32.356                +238.012   +0.000      +0.000       1.233       5.604
u_pad_south_scan_out_3    +145.530      +17.369                +128.161   +0.000      +0.000       0.897       3.250
u_pad_south_scan_out_6    +117.874      +14.125                +103.749   +0.000      -0.000       0.224       2.130
u_pad_south_scan_out_7     +13.866       +1.660                 +12.206   +0.000      -0.000       0.336       0.560
u_pad_west_sample_valid     +0.158       -0.002                  +0.006   +0.154      +0.000       9.975       9.975
=======================  =========  ===========  ======================  =======  ==========  ==========  ==========

=======================  ========  =========================  =========================  ===================================  ================================
pad                      core pin  core side, 1.2             core side, 2.0             source, 1.2                          source, 2.0
=======================  ========  =========================  =========================  ===================================  ================================
u_pad_east_out_clk       c2p       nor2b_2, 3.6 fF, 76 um     nor2_2, 21.0 fF, 314 um    eco2_hold_u_pad_east_out_clk_c2p     _27688_
u_pad_east_out_data_0    c2p       nor2b_2, 23.6 fF, 165 um   and2_2, 3.8 fF, 75 um      eco2_hold_u_pad_east_out_data_0_c2p  _27665_
u_pad_east_out_data_1    c2p       nor2b_2, 3.7 fF, 84 um     and2_2, 3.7 fF, 75 um      eco2_hold_u_pad_east_out_data_1_c2p  _27666_
u_pad_east_out_data_2    c2p       nor2b_2, 5.0 fF, 61 um     and2_2, 3.6 fF, 76 um      eco2_hold_u_pad_east_out_data_2_c2p  _27667_
u_pad_east_out_data_3    c2p       nor2b_2, 5.3 fF, 103 um    and2_2, 3.5 fF, 82 um      eco2_hold_u_pad_east_out_data_3_c2p  _27668_
u_pad_east_out_data_4    c2p       nor2b_2, 3.3 fF, 82 um     inv_8, 5.6 fF, 109 um      eco2_hold_u_pad_east_out_data_4_c2p  _27669_
u_pad_east_out_data_5    c2p       nor2b_2, 3.6 fF, 83 um     and2_2, 3.4 fF, 84 um      eco2_hold_u_pad_east_out_data_5_c2p  _27670_
u_pad_east_out_data_6    c2p       nor2b_2, 3.5 fF, 85 um     and2_2, 3.7 fF, 76 um      eco2_hold_u_pad_east_out_data_6_c2p  _27671_
u_pad_east_out_data_7    c2p       nor2b_2, 3.3 fF, 82 um     and2_2, 3.7 fF, 85 um      eco2_hold_u_pad_east_out_data_7_c2p  _27672_
u_pad_south_scan_out_2   c2p       buf_2, 116.8 fF, 1,265 um  buf_2, 136.7 fF, 1,129 um  u_carrier.u_fetch.word[19]           u_carrier.u_rotator.sample_i[4]
u_pad_south_scan_out_3   c2p       inv_2, 92.9 fF, 953 um     inv_2, 91.2 fF, 795 um     u_viterbi.u_acs.metrics[237]         u_viterbi.u_acs.decision_word[3]
u_pad_south_scan_out_6   c2p       inv_8, 133.7 fF, 1,336 um  buf_2, 144.5 fF, 1,354 um  u_capture.u_fifo.storage[11][9]      u_capture.pad_i[4]
u_pad_south_scan_out_7   c2p       buf_2, 71.0 fF, 727 um     buf_2, 101.6 fF, 944 um    u_rs.u_syndrome.previous[26][3]      u_rs.u_syndrome.upcoming[6][6]
u_pad_west_sample_valid  p2c       1 load, 14.3 fF, 337 um    1 load, 35.8 fF, 533 um    -                                    -
=======================  ========  =========================  =========================  ===================================  ================================

The wire draws 0.031 mW more. The extraction holds 369.30 pF of wire
against 367.01 pF, and the routing check of signoff-14 reads 2.42 m of
signal wire against 2.41 m. The smaller die does not shorten the wire,
since the macros keep their area and the logic stands between them at 65%
utilisation rather than 52%. By the group that drives it:

===============  =======  =======  =======  =======  =========
driven by        pF, 1.2  pF, 2.0  mW, 1.2  mW, 2.0  change mW
===============  =======  =======  =======  =======  =========
clock tree         12.29    12.65   1.6635   1.6949    +0.0314
repeaters         128.08   133.28   0.1519   0.1763    +0.0245
hold buffers        3.70     5.55   0.0024   0.0048    +0.0024
spares and ties     1.98     5.35   0.0000   0.0000    +0.0000
logic              95.42    96.86   0.2256   0.1931    -0.0325
flops             118.07   109.56   0.1144   0.1192    +0.0049
macros              5.62     4.10   0.0027   0.0027    +0.0000
pads                1.85     1.96   0.0022   0.0021    -0.0001
physical            0.00     0.00   0.0000   0.0000    +0.0000
other               0.00     0.00   0.0000   0.0000    +0.0000
all               367.01   369.30   2.1626   2.1932    +0.0306
===============  =======  =======  =======  =======  =========

The repeaters draw 0.005 mW less. The compact part has 5,571 of them
against 5,602. The placement stage's tie change of compact-9 removed 665
repeaters behind ties, which drew leakage alone, since a constant net does
not switch. The hold buffers, 1,339 against 1,296, draw 0.003 mW less, and
the logic 0.010 mW less. The spare field's 540 gates and 225 ties and the
1,091 other ties draw 0.17 uW of leakage against 0.06 uW for release 1.2's
1,088 ties, and nothing else, since their inputs are tied and the spares'
outputs open.

Two layout settings of the compact part would take back most of the rise.
Neither is in the flow yet, and a sign-off run has to measure their effect
on timing, the scan shift simulation and the gate-level bench.

.. list-table::
   :header-rows: 1

   * - setting
     - groups
     - estimated saving (mW)
     - basis
   * - the clock tree's leaves aim at 100 ps at the register clock pins
     - clock tree, flops
     - 0.79
     - the tree stage trial above, at the power check's scale
   * - each chain ends on a flop that holds still in functional
       operation, such as a register of the register file or a memory
       BIST engine, as the stitch already keeps synchroniser stages off
       the chain ends
     - pads
     - 0.55 to 0.71
     - the four scan-out pads in signoff-14, back to release 1.2's
       tails or to none switching
   * - both
     - clock tree, flops, pads
     - 1.34 to 1.50
     - 62.16 mW would become about 60.7 to 60.8 mW, inside the
       specification's 60.05 to 61.27 mW

Repeaters, hold buffers, logic, spares and ties and the wire are no part
of what these settings recover. The first three draw less than in release
1.2, the spares and ties draw 0.17 uW, and the wire follows from the
plan.

Both settings are now in the flow of the compact part, each a setting of
the compact part's own files whose default leaves releases 1.0, 1.1 and 1.2
as they were (commits ``6ecd4ff`` and ``fb7b903``). A third, a repeater
beside each scan-in pad for the shift pads (Shift power of the macros and
pads, Release 2.0, the compact part), was measured on a branch and not
taken. ``make gds eco1 eco2`` rebuilt the three releases with every layout
stage run again, and their final DEFs equal those of signoff-14 byte for
byte.

They were measured on layouts of release 2.0's synthesis, which the compact
part now lays out in place of signoff-14's netlist. Each layout was built by
``make compact`` with four threads and read by the sign-off command's slack,
electrical and power checks alone, and each row below adds one setting to
the row above. The first row is the plan before them, rebuilt with four
threads into the same DEF as the earlier eight-thread build, whose slack run
dev_slack_a gives its setup and hold. Skew is the project's clock check's
``core_clk`` skew at the slow corner, and the scan-out pads are the eight
pads together in ``scripts/power_groups.py``'s tables.

=====================  =================  ==============  ==========  =======  ================  ========  ========  =======  =======
layout                 power run          slack run       tree cells  tree mW  scan-out pads mW  total mW  setup ns  hold ns  skew ns
=====================  =================  ==============  ==========  =======  ================  ========  ========  =======  =======
before                 h_tree_base_power  dev_slack_a            916   6.2651            0.1594   61.3529    +0.231   +0.113    0.431
leaves at 100 ps       h_tree_A_power     h_tree_A_slack         793   5.8003            0.1594   60.8946    +0.414   +0.105    0.382
and quiet chain ends   h_tree_B_power     h_tree_B_slack         898   5.7798            0.0000   60.7612    +0.237   +0.078    0.359
and scan-in repeaters  h_tree_power       h_tree_slack           791   5.8963            0.0000   60.8742    +0.181   +0.033    0.353
=====================  =================  ==============  ==========  =======  ================  ========  ========  =======  =======

Functional power of the compact part is 60.761 mW with the two settings
that it takes, inside the specification's 60.05 to 61.27 mW, against 61.353
mW before them. These layouts have no working Viterbi fence yet, and the
layout that takes the fence as well is signoff-15's (Compact derivative,
Release 2.0's closure). The
leaves at 100 ps take 0.37 to 0.49 mW off the tree in the three layouts
that have them, and the flops draw 0.02 to 0.03 mW less. The tree still
draws 0.25 mW more than release 1.2's 5.645 mW. The tree stage trial above
estimated 0.79 mW on signoff-14's database, whose tree stood 0.91 mW above
release 1.2's against 0.62 mW for this synthesis. The tree's wire draws
0.07 mW more in the last row than in the first. The eight scan-in
repeaters draw leakage alone in the functional workload, where the scan
inputs hold still.

In the layout before them the scan-out pads drew 0.159 mW, not signoff-14's
0.714 mW, since this synthesis's layout ended its chains on other registers.
With the quiet pattern every chain ends on a step or address register of a
memory BIST engine. These hold still while their engine is idle, and the
engines' read comparators (``group_mismatch``) are left out, since they take
the read data every cycle. The eight pads then draw nothing in the
functional workload, 0.162 mW less. Chain 2 holds no engine register, so it
takes one from chain 3, the other chain of its shift group. The chains end
on these registers, each taken from the place given, counted from the
chain's head:

=====  =====================================================  ====================================  ================
chain  ends on                                                ended on before                       taken from place
=====  =====================================================  ====================================  ================
0      ``u_viterbi.u_surv0.u_march.address[1]``               ``u_scheduler.count_seen[14]``        374 of chain 0
1      ``u_viterbi.u_surv1.u_march.address[1]``               ``u_output_port.last_sampled``        548 of chain 1
2      ``u_carrier.u_soft_buffer.u_soft.u_march.step[2]``     ``u_carrier.u_nco.sine[4]``           226 of chain 3
3      ``u_carrier.u_soft_buffer.u_soft.u_march.address[4]``  ``u_viterbi.u_acs.metrics[493]``      285 of chain 3
4      ``u_rs.u_known.u_march.address[0]``                    ``u_register_file.scratch[15]``       348 of chain 4
5      ``u_rs.u_cw.u_march_a.step[3]``                        ``u_rs.u_writer.held[2][7]``          532 of chain 5
6      ``u_capture.u_buffer.u_smem1.u_march.address[9]``      ``u_capture.u_fifo.storage[11][10]``  415 of chain 6
7      ``u_capture.u_buffer.u_smem2.u_march.address[2]``      ``u_rs.u_syndrome.previous[23][3]``   217 of chain 7
=====  =====================================================  ====================================  ================

Run on the build's placed database with a pattern that matches no
register, the stitch stage stopped with exit status 1 before it wrote its
database (``chain 0: no flop of shift group 0 matches the quiet
pattern``). On the last layout the scan shift simulation passes 39 of 39
with the hold and deselect checks, the floorplan check 3 of 3 after the scan
swap and 34 of 34 on the routed layout, the spare report 506 of 588 held
pins (86.1%), and the compact scan case fails on release 1.2's netlist and
passes on this one as expected. The gate-level bench, the BIST simulation
and the other sign-off checks were not run on it.

Setup and hold move from layout to layout on paths that none of the
settings touch. Worst setup is a sample macro's read path into the carrier's
sample fetch or its own BIST comparator in every row. Worst hold is shift
mode at the fast corner on the scan clock divider, ``phase0`` into
``phase1``, in every row but the second, where it is the scan reset
synchroniser's. That path reads +0.147, +0.158, +0.078 and +0.033 ns in
the four rows. Its data net is ``phase0``'s output, which roots the shift
clocks' tree, and its slack follows the tree levels that the tree stage
puts on that net before ``phase1``'s data pin and on ``phase1``'s clock.
The routed hold stages left it below their 0.10 ns margin in the last
row, the layout with the repeaters. It is met, and stays open. With the fill estimate (``make
fill-timing`` on the last layout) setup is +0.110 ns and hold is unchanged.
