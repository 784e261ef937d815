Gate-level simulations
======================

Short excerpts of the project's scan shift and memory BIST simulations of
the final netlist of run signoff-7 (commit ``1c18762``, layout with the ECO
stages), run by ``make scan-sim`` and ``make bist-sim`` in four-state
simulation with the kit's cell models and no delays.

Scan shift
----------

The run in ``make signoff`` failed on chain 6 with the bench of commit
``1c18762``::

    FAIL: chain 6: 251 unknown and 0 wrong bits at 541 shifts for 541 flops, the bits come out after 541 shifts
    11 passed, 1 failed

With the bench of commit ``6ccefae``, which starts the reset in functional
mode so that the clock gates' latches are known, on the same netlist::

    PASS: status[0] follows shift_clk0 at 6296 scan_clk edges, 0 wrong
    PASS: chain 0: 402 random bits out after 554 shifts, 555 flops
    PASS: chain 1: 1021 random bits out after 554 shifts, 554 flops
    PASS: chain 2: 1038 random bits out after 537 shifts, 537 flops
    PASS: chain 3: 1039 random bits out after 536 shifts, 536 flops
    PASS: chain 4: 1032 random bits out after 543 shifts, 543 flops
    PASS: chain 5: 1033 random bits out after 542 shifts, 542 flops
    PASS: chain 6: 1034 random bits out after 541 shifts, 541 flops
    PASS: chain 7: 1034 random bits out after 541 shifts, 541 flops
    PASS: chain 0: 618 alternating bits, 0 wrong
    PASS: activity of 400 random shifts from 47257.0 ns to 63257.0 ns in build/gate/shift_activity.vcd
    12 passed, 0 failed (with the activity file written)

Memory BIST
-----------

Clean macros::

    NOTE: no fault
    NOTE: bist_done 307504 ns after bist_en
    PASS: bist_fail 0 with bist_done, no fault
    PASS: bist_fail high before bist_done at 0 core_clk edges
    PASS: BIST_RESULT response 0d800000, expected 0d800000
    PASS: bist_done and bist_fail held while bist_en is high
    PASS: bist_done 0 and bist_fail 0 1 us after bist_en fell
    PASS: bist_done or bist_fail unknown at 0 core_clk edges after reset

A stuck bit planted by the seed, caught::

    NOTE: stuck-at-1 on bit 14 of u_known.
    NOTE: bist_done 307504 ns after bist_en
    PASS: bist_fail 1 with bist_done, stuck-at-1 on bit 14 of u_known.
    PASS: bist_fail high before bist_done at 0 core_clk edges
    PASS: BIST_RESULT response 0d800080, expected 0d800080
    PASS: bist_done and bist_fail held while bist_en is high
    PASS: bist_done 0 and bist_fail 0 1 us after bist_en fell
    PASS: bist_done or bist_fail unknown at 0 core_clk edges after reset

Together 14 of 14 checks passed.
