# The leaves aim at 100 ps on the register clock pins. At the router's own aim of 84 ps the tree took larger
# leaf buffers than release 1.2's at the same loads (Closure of the first full pass, Compact derivative,
# Functional power of the compact part).
set clock_leaf_slew 0.1
# The scan clock's root drives 44 fF, where a buf_16 puts 17 fF of input on its pad against 2.6 fF for a buf_2.
set scan_clock_root_buffer sg13g2_buf_2
