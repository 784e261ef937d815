# The leaves aim at 120 ps on the register clock pins. At the router's own aim of 84 ps the tree took larger
# leaf buffers than release 1.2's at the same loads (Closure of the first full pass, Compact derivative,
# Functional power of the compact part), and at 100 ps release 2.2's tree took 12 leaves of buf_16 in shift group
# 0 and its functional power rose over the specification's range.
set clock_leaf_slew 0.12
# The scan clock's root drives 44 fF, where a buf_16 puts 17 fF of input on its pad against 2.6 fF for a buf_2.
set scan_clock_root_buffer sg13g2_buf_2
