Runs
====

Each row is one run of the flow on the full design. Slack is setup at the
slow corner with 5% OCV and the specification's uncertainty, read with ideal
clocks before the clock tree. Overflow is the global router's total. Area is
the placed design's cells and macros. A run that decided something has its
own record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - 31f8e9b
     - synthesis
     - 0.00 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 449,275 cells
     - `Synthesis <synthesis.rst>`__
   * - place-1
     - before 31f8e9b
     - placement
     - -11.02
     - -42,917
     - not run
     - not run
     - not run
     - not kept
     - `Placement <placement.rst>`__
   * - place-2
     - before 31f8e9b
     - placement
     - -3.59
     - -9.43
     - not run
     - not run
     - not run
     - not kept
     - `Placement <placement.rst>`__
   * - place-3
     - before 31f8e9b
     - placement
     - -1.73
     - -27.58
     - not run
     - not run
     - not run
     - not kept
     - `Placement <placement.rst>`__
   * - place-4
     - 31f8e9b
     - placement
     - -0.67 (pins), +0.21 (registers)
     - -5.85
     - not run
     - not run
     - not run
     - not kept
     - `Placement <placement.rst>`__
   * - place-5
     - 4c9d896
     - global route
     - -2.67
     - -8.73
     - not run
     - 8,577
     - not run
     - not kept
     - `Placement <placement.rst>`__
   * - place-6
     - 17c419c
     - global route
     - -0.67 (pins), +0.85 (registers)
     - -5.83
     - not run
     - 2,726
     - not run
     - 2,216,026
     - `Global route <global_route.rst>`__
   * - route-1
     - e3cf441
     - GDS
     - 0.00 after the tree (all modes at once, estimated wires)
     - 0.00
     - +0.057
     - 13 (over the adjusted capacity, free tracks left)
     - 0 (router), 0 antenna
     - not kept
     - `Clock trees and routing <routing.rst>`__
   * - route-2
     - 825b5ff
     - GDS, after the ECO stage; sign-off runs signoff-5 and signoff-6
     - +0.743 (sign-off, extracted, propagated clocks)
     - 0
     - +0.015
     - 2,726 tracks over the adjusted capacity, all edges with free tracks
     - 0 (router); 8 density rules in the sign-off DRC
     - 576,940 cells and 1.658 mm² macros
     - `Sign-off runs <signoff.rst>`__
   * - route-3
     - before 3f0065e
     - GDS, ECO with sign-off's extraction, first macro plan
     - +0.313 (flow's timing report, slow corner)
     - 0
     - +0.112
     - 294 tracks over the adjusted capacity
     - 0 (router)
     - not kept
     - `Closure <closure.rst>`__
   * - eco7
     - 3f0065e
     - GDS, ``u_known`` moved, both-corner ECO; sign-off slack, electrical and sdc checks
     - +0.327 (sign-off)
     - 0
     - +0.112
     - 0
     - 0 (router)
     - not kept
     - `Closure <closure.rst>`__
   * - signoff-7
     - 1c18762
     - GDS, filled, hand-off views; make signoff from a clean checkout, SIGNOFF PASS
     - +0.277 (sign-off)
     - 0
     - +0.135
     - 0
     - 0 (router), 0 (sign-off DRC)
     - 581,813 cells and 1.658 mm² macros
     - `Sign-off runs <signoff.rst>`__
   * - release-1
     - 1c18762
     - sign-off under the release bars on the build of signoff-7, SIGNOFF PASS
     - +0.277 (sign-off)
     - 0
     - +0.135
     - 0
     - 0 (router), 0 (sign-off DRC)
     - as signoff-7
     - `Sign-off runs <signoff.rst>`__
   * - signoff-8
     - 6f4fb0e
     - make signoff from a clean checkout, layout identical to signoff-7, SIGNOFF PASS, every project check passes
     - +0.277 (sign-off)
     - 0
     - +0.135
     - 0
     - 0 (router), 0 (sign-off DRC)
     - as signoff-7
     - `Sign-off runs <signoff.rst>`__

   * - signoff-10
     - 7d1c505
     - make signoff from a clean checkout of releases 1.0 and 1.1 (ECO), SIGNOFF PASS for both
     - +0.277 (sign-off)
     - 0
     - +0.135
     - 0
     - 0 (sign-off DRC)
     - 581,813 cells and 1.658 mm² macros
     - `Sign-off runs <signoff.rst>`__
   * - release-2
     - 7d1c505
     - release 1.1 under the release bars on the build of signoff-10, SIGNOFF PASS
     - +0.277 (sign-off)
     - 0
     - +0.135
     - 0
     - 0 (sign-off DRC)
     - as signoff-10
     - `Sign-off runs <signoff.rst>`__
   * - signoff-11
     - a1dec87
     - make signoff from a clean checkout, stopped after release 1.0's SIGNOFF PASS
     - +0.277 (sign-off, 1.0)
     - 0
     - +0.135
     - 0
     - 0 (sign-off DRC, 1.0)
     - as signoff-7
     - `Sign-off runs <signoff.rst>`__
   * - signoff-12
     - 357dbbe
     - release 1.2 (ECO) on signoff-11's build: recorded figures, shift variant, project checks
     - +0.276 (sign-off)
     - 0
     - +0.135
     - not reported by the ECO route
     - not run (see release-3)
     - 582,843 cells and 1.658 mm² macros
     - `Sign-off runs <signoff.rst>`__
   * - release-3
     - 357dbbe
     - release 1.2 under the release bars on the build of signoff-12: 30 checks pass, SIGNOFF FAIL on record (four goal margins not recorded)
     - +0.276 (sign-off)
     - 0
     - +0.135
     - not reported by the ECO route
     - 0 (sign-off DRC)
     - as signoff-12
     - `Sign-off runs <signoff.rst>`__
   * - release-4
     - 357dbbe
     - release 1.2 under the release bars on the same build, goal margins recorded, SIGNOFF PASS
     - +0.276 (sign-off)
     - 0
     - +0.135
     - not reported by the ECO route
     - 0 (sign-off DRC)
     - as signoff-12
     - `Sign-off runs <signoff.rst>`__
   * - signoff-13
     - b255891
     - make signoff of releases 1.0, 1.1 and 1.2 from a clean checkout: SIGNOFF PASS for each, shift variants and project checks pass, the ECO slack table fails as listed
     - +0.276 (sign-off)
     - 0
     - +0.135
     - not reported by the ECO route
     - 0 (sign-off DRC)
     - as signoff-12
     - `Sign-off runs <signoff.rst>`__
   * - release-5
     - b255891
     - release 1.2 under the release bars on the build of signoff-13, SIGNOFF PASS
     - +0.276 (sign-off)
     - 0
     - +0.135
     - not reported by the ECO route
     - 0 (sign-off DRC)
     - as signoff-12
     - `Sign-off runs <signoff.rst>`__
   * - compact-1
     - 23f90b8
     - GDS, first cut
     - +0.197 (flow)
     - 0
     - +0.127
     - 165 tracks on 136 edges
     - 0 (router)
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-2
     - 23f90b8
     - GDS
     - +0.519 (flow)
     - 0
     - +0.118
     - 61 on 50 edges
     - 0 (router)
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-3
     - 23f90b8
     - GDS, banks side by side
     - +0.064 (flow)
     - 0
     - +0.091
     - 3 on 3 edges
     - 0 (router)
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-4
     - 23f90b8
     - GDS
     - +0.489 (flow)
     - 0
     - +0.123
     - 1 on 1 edge
     - 0 (router)
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-5
     - 23f90b8
     - GDS
     - +0.155 (flow)
     - 0
     - +0.130
     - 6 on 6 edges
     - 0 (router)
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-6
     - 320e149
     - GDS
     - +0.365 (flow)
     - 0
     - +0.105
     - none
     - 0 (router)
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-7
     - 320e149 and settings
     - GDS
     - +0.166 (flow)
     - 0
     - +0.110
     - none
     - 0 (router)
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-8
     - 320e149 and settings
     - GDS
     - +0.430 (flow)
     - 0
     - +0.103
     - none
     - 0 (router)
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-9
     - 45e76cb
     - GDS
     - +0.227 (flow), +0.233 (sign-off)
     - 0
     - +0.116
     - none
     - 0 (router)
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-dev-1
     - 320e149
     - every sign-off check on compact-6's layout, SIGNOFF FAIL (electrical, and record with no row yet)
     - +0.379 (sign-off)
     - 0
     - +0.105
     - none
     - 0 (sign-off DRC)
     - 592,944 (cells)
     - `Compact derivative <compact.rst>`__
   * - signoff-14
     - 45e76cb
     - make signoff of the four levels from a clean checkout; SIGNOFF PASS for 1.0, 1.1 and 1.2, SIGNOFF FAIL for the compact part on one gate-level item
     - +0.233 (compact, sign-off)
     - 0
     - +0.116 (compact)
     - none
     - 0 (sign-off DRC)
     - 594,035 (compact cells)
     - `Sign-off runs <signoff.rst>`__
   * - release-6
     - 45e76cb
     - the compact part under the release bars on signoff-14's build, SIGNOFF FAIL on the same gate-level item, 29 passed
     - +0.233 (sign-off)
     - 0
     - +0.116
     - none
     - 0 (sign-off DRC)
     - as signoff-14
     - `Sign-off runs <signoff.rst>`__
   * - compact-10
     - before 8684efc
     - detailed routing, stopped after 30 minutes; fence of the Viterbi registers alone
     - not read
     - not read
     - not run
     - 356 on 310 edges
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-11
     - 8684efc
     - GDS; slack and electrical checks, electrical FAIL on 26 read data pins of ``u_surv0``
     - +0.387 (flow), +0.395 (sign-off)
     - 0
     - +0.100
     - 2 on 2 edges
     - 0 (router)
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-12
     - f37839c
     - GDS; slack and electrical checks pass
     - +0.240 (flow), +0.248 (sign-off)
     - 0
     - +0.101
     - 1 on 1 edge
     - 0 (router)
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-13
     - before a78d691
     - GDS; slack and power checks, 61.359 mW; the placement's repair buffers joined the fence before the tree
     - +0.112 (sign-off)
     - 0
     - +0.116
     - 1 on 1 edge
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-14
     - a78d691
     - GDS; every sign-off check but the record of excepted endpoints, 61.267 mW; the leaves of the fenced registers in the fence
     - +0.252 (sign-off)
     - 0
     - +0.128
     - 2 on 2 edges
     - 0 (sign-off DRC)
     - 600,253 (cells)
     - `Compact derivative <compact.rst>`__
   * - signoff-15
     - ff8529d
     - make signoff of the four levels from a clean checkout; SIGNOFF PASS for 1.0, 1.1 and 1.2, SIGNOFF FAIL for the compact part on the chip testbench's run count
     - +0.261 (compact, sign-off)
     - 0
     - +0.103 (compact)
     - 2 edges 2 tracks over the adjusted capacity, with free tracks
     - 0 (sign-off DRC)
     - 598,941 (compact cells)
     - `Sign-off runs <signoff.rst>`__
   * - release-7
     - ea38485 on signoff-15's build
     - the compact part under the release bars, with the scan case in the scan_clock run; SIGNOFF PASS, 30 passed
     - +0.261 (sign-off)
     - 0
     - +0.103
     - as signoff-15
     - 0 (sign-off DRC)
     - as signoff-15
     - `Sign-off runs <signoff.rst>`__
   * - signoff-16
     - a78d691
     - make signoff of the four levels from a clean checkout; SIGNOFF PASS for 1.0, 1.1, 1.2 and the compact part
     - +0.252 (compact, sign-off)
     - 0
     - +0.128 (compact)
     - 2 edges 2 tracks over the adjusted capacity, with free tracks
     - 0 (sign-off DRC)
     - 600,253 (compact cells)
     - `Sign-off runs <signoff.rst>`__
   * - release-8
     - a78d691 on signoff-16's build
     - the compact part under the release bars; SIGNOFF PASS, 30 passed
     - as signoff-16
     - 0
     - as signoff-16
     - as signoff-16
     - 0 (sign-off DRC)
     - as signoff-16
     - `Sign-off runs <signoff.rst>`__
   * - compact-15
     - aea3220
     - final DEF, no GDS; slack and power checks, 61.035 mW; the chains in serpentine order
     - +0.192 (sign-off)
     - 0
     - +0.108
     - none
     - 0 (router)
     - 597,052 (cells)
     - `Compact derivative <compact.rst>`__
   * - compact-16
     - 55bad95 (RTL), bc24b92 (flow)
     - GDS in a development build; slack and power checks, 61.184 mW, and every project check of the compact part; release 2.1's sources
     - +0.190 (sign-off)
     - 0
     - +0.109
     - none
     - 0 (router)
     - 604,992 (cells)
     - `Compact derivative <compact.rst>`__
   * - signoff-17
     - ec02b73
     - make signoff of the four levels from a clean checkout; SIGNOFF PASS for 1.0, 1.1, 1.2 and the compact part (release 2.1), whose shift variant fails its pad power goal by 4.1 uW
     - +0.190 (compact, sign-off)
     - 0
     - +0.109 (compact)
     - none
     - 0 (sign-off DRC)
     - 604,992 (compact cells)
     - `Sign-off runs <signoff.rst>`__, `Decoder polarity and slips <decoder.rst>`__
   * - release-9
     - ec02b73 on signoff-17's build
     - the compact part (release 2.1) under the release bars; SIGNOFF PASS, 30 passed
     - as signoff-17
     - 0
     - as signoff-17
     - as signoff-17
     - 0 (sign-off DRC)
     - as signoff-17
     - `Sign-off runs <signoff.rst>`__
   * - compact-17
     - a5e9f56 (RTL), 0df9af9 (flow)
     - final layout in a development build; shift pad power 25.4172 mW with a repeater under each scan-in pad; release 2.1's sources
     - +0.207 (sign-off)
     - 0
     - +0.103
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-18
     - a5e9f56 (RTL), 15b5583 (flow)
     - as compact-17 with a buf_4 scan clock root; shift pad power 25.4155 mW
     - +0.150 (sign-off)
     - 0
     - +0.114
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-19
     - 15a9891 (RTL), 15b5583 (flow)
     - as compact-18 on release 2.2's sources; shift pad power 25.42009 mW, 0.09 uW over
     - +0.158 (sign-off)
     - 0
     - +0.111
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-20
     - 9de9bfc
     - a buf_2 scan clock root on the default rule; shift pad power 25.41973 mW, functional power 61.332 mW, over its range
     - +0.169 (sign-off)
     - 0
     - +0.104
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-21
     - 9de9bfc and a leaf aim of 120 ps
     - functional power 61.076 mW; shift pad power 25.42169 mW, the root 140 um from its pad
     - +0.281 (sign-off)
     - 0
     - +0.110
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-22
     - 1bb9a71
     - the scan clock's root under its pad; shift pad power 25.41983 mW, functional power 61.077 mW
     - +0.306 (sign-off)
     - 0
     - +0.101
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - signoff-18
     - eb4b379
     - make signoff of both levels from a clean checkout; SIGNOFF PASS for 1.0 and the compact part (release 2.2), whose shift configuration meets its pad power bound by 0.17 uW
     - +0.306 (compact, sign-off)
     - 0
     - +0.101 (compact)
     - none
     - 0 (sign-off DRC)
     - 605,402 (compact cells)
     - `Sign-off runs <signoff.rst>`__, `Decoder polarity and slips <decoder.rst>`__
   * - release-10
     - eb4b379 on signoff-18's build
     - the compact part (release 2.2) under the release bars; SIGNOFF PASS, 30 passed
     - as signoff-18
     - 0
     - as signoff-18
     - as signoff-18
     - 0 (sign-off DRC)
     - as signoff-18
     - `Sign-off runs <signoff.rst>`__
   * - compact-23
     - 99e5846 with window sums of 8 bits
     - release 2.3's first draft; shift pad power 25.43864 mW, 18.6 uW over; functional power 60.988 mW
     - +0.340 (sign-off)
     - 0
     - +0.110
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-24
     - 99e5846
     - window sums of 5 bits; shift pad power 25.43500 mW, 15.0 uW over; functional power 60.854 mW
     - +0.344 (sign-off)
     - 0
     - +0.106
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-25
     - 99e5846 with 4 mA scan-out pads (trial only)
     - shift pad power 24.95841 mW; scan outputs 0.962 ns over their 10 ns budget
     - -0.962 (sign-off, shift configuration)
     - -3.738
     - +0.111
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - signoff-19
     - 367b531
     - make signoff of both levels from a clean checkout; SIGNOFF PASS for 1.0 and the compact part (release 2.3), whose shift configuration misses its pad power bound by 15.0 uW, on the pending list
     - +0.344 (compact, sign-off)
     - 0
     - +0.106 (compact)
     - none
     - 0 (sign-off DRC)
     - 608,359 (compact cells)
     - `Sign-off runs <signoff.rst>`__, `Decoder polarity and slips <decoder.rst>`__
   * - release-11
     - 367b531 on signoff-19's build
     - the compact part (release 2.3) under the release bars; SIGNOFF PASS, 30 passed
     - as signoff-19
     - 0
     - as signoff-19
     - as signoff-19
     - 0 (sign-off DRC)
     - as signoff-19
     - `Sign-off runs <signoff.rst>`__
   * - compact-26
     - 514fa03 with a draft patch, not committed: the relative rule alone and an 11-bit pass sum
     - release 2.4's first draft; shift pad power 25.43474 mW, 14.7 uW over
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-27
     - the RTL of 1f61e08, built before the commit
     - release 2.4; shift pad power 25.43890 mW, 18.9 uW over; functional power 60.998 mW
     - +0.243 (sign-off)
     - 0
     - +0.106
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - signoff-20
     - 562de1b
     - make signoff of both levels from a clean checkout; SIGNOFF PASS for 1.0 and the compact part (release 2.4), the lock check not applicable for want of the lock folder, and the compact shift configuration misses its pad power bound by 18.9 uW, on the pending list
     - +0.243 (compact, sign-off)
     - 0
     - +0.106 (compact)
     - none
     - 0 (sign-off DRC)
     - 608,659 (compact cells)
     - `Sign-off runs <signoff.rst>`__, `Decoder polarity and slips <decoder.rst>`__
   * - lock-20
     - 562de1b on signoff-20's checkout
     - the lock check of both levels with the lock folder beside the checkout; 3 of 3 each
     - as signoff-20
     - 0
     - as signoff-20
     - as signoff-20
     - as signoff-20
     - as signoff-20
     - `Sign-off runs <signoff.rst>`__
   * - release-12
     - 562de1b on signoff-20's build
     - the compact part (release 2.4) under the release bars, the lock folder beside the checkout; SIGNOFF PASS, 30 passed
     - as signoff-20
     - 0
     - as signoff-20
     - as signoff-20
     - 0 (sign-off DRC)
     - as signoff-20
     - `Sign-off runs <signoff.rst>`__
   * - signoff-21
     - 0344241
     - make signoff of both levels from a clean checkout with the lock folder beside it; the TopMetal2 ring pair and pad straps 5 um from wide lines, 0 markers of TM2.bR on both layouts; SIGNOFF PASS for 1.0 and the compact part (release 2.4), whose shift configuration misses its pad power bound by 18.9 uW, on the pending list
     - +0.243 (compact, sign-off)
     - 0
     - +0.106 (compact)
     - none (1 gcell edge 1 track over the adjusted capacity, 19 of 20 tracks)
     - 0 (sign-off DRC), 0 TM2.bR
     - 608,659 (compact cells)
     - `Sign-off runs <signoff.rst>`__
   * - release-13
     - 0344241 on signoff-21's build
     - the compact part (release 2.4) under the release bars, the lock folder beside the checkout; SIGNOFF PASS, 30 passed
     - as signoff-21
     - 0
     - as signoff-21
     - as signoff-21
     - 0 (sign-off DRC)
     - as signoff-21
     - `Sign-off runs <signoff.rst>`__
   * - compact-28
     - 17e231d
     - release 2.5's count in the decoder on shift group 0; the floorplan check fails on the group balance (1,306 against 1,073 registers)
     - not run
     - not run
     - not run
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-29
     - the RTL of c85b254 with the signs reset
     - the symbol fetch on group 1, the best-state search on group 3; shift pad power 25.41878 mW; recovery to the output registers 0.080 ns short
     - -0.080 (sign-off)
     - -0.210
     - not read
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - compact-30
     - c85b254
     - release 2.5; shift pad power 25.41869 mW, 1.3 uW inside
     - +0.222 (sign-off)
     - 0
     - +0.097
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
   * - signoff-22
     - b4fb3ba
     - make signoff of both levels from a clean checkout with the lock folder beside it; SIGNOFF PASS for 1.0 and the compact part (release 2.5), whose shift configuration meets all 6 goals (pads 1.3 uW inside); the project's scan shift simulation fails on the start state of registers without a reset and passes with the check of ad70814; functional power 61.67 mW, 0.40 mW over the specification's range
     - +0.222 (compact, sign-off)
     - 0
     - +0.097 (compact)
     - none
     - 0 (sign-off DRC), 0 TM2.bR
     - 622,183 (compact cells)
     - `Sign-off runs <signoff.rst>`__, `Decoder polarity and slips <decoder.rst>`__
   * - release-14
     - b4fb3ba on signoff-22's build
     - the compact part (release 2.5) under the release bars, the lock folder beside the checkout; SIGNOFF PASS, 30 passed
     - as signoff-22
     - 0
     - as signoff-22
     - as signoff-22
     - 0 (sign-off DRC)
     - as signoff-22
     - `Sign-off runs <signoff.rst>`__
   * - compact-31
     - bd84df8 with a clock gate on the count's signs, not in the tree
     - trial after signoff-22; functional power 61.260 mW, shift pad power 25.41942 mW; power and slack checks only
     - +0.283 (sign-off)
     - 0
     - +0.107
     - not read
     - not read
     - not read
     - `Compact derivative <compact.rst>`__
