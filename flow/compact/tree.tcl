# The leaves aim at 100 ps on the register clock pins. At the router's own aim of 84 ps the tree took larger
# leaf buffers than release 1.2's at the same loads (Closure of the first full pass, Compact derivative,
# Functional power of the compact part).
set clock_leaf_slew 0.1
