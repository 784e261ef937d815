# Each chain ends on a step or address register of a memory BIST engine, which holds still while the engine
# is idle, so that the scan-out pad does not follow a busy register into its board load in functional
# operation. The engines' read comparators (group_mismatch) take the read data every cycle and do not.
set scan_quiet_pattern {*u_march*.step* *u_march*.address*}
# Each scan-in pad drives a repeater in the top row, 50 um away, in place of 700 to 1,500 um of wire to its chain.
set scan_in_repeater sg13g2_buf_2
