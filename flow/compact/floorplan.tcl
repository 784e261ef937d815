# outline of the compact derivative (specification, Compact derivative, Core and die)
set core_side 1855.98
set die_side 2570.0
set utilization 0.65

# macro plan of the compact derivative (specification, Compact derivative, Macro plan)
set macro_plan {
  u_smem0  R90    40.0    60.48
  u_smem1  R90    40.0  1005.48
  u_smem2  R270  506.0    60.48
  u_smem3  R270  506.0  1005.48
  u_known  R90   853.0    20.0
  u_cw     MX    -40.0    20.0
  u_out    R270  -40.0   250.0
  u_surv0  R90 -668.98   500.0
  u_surv1  R270  -40.0   500.0
  u_soft   R0   -310.0   -20.0
}

# The sample channel beside the gap: the stacked vias of the rails under each TopMetal1 stripe leave 9
# vertical tracks a gcell there, and the sample buffer's logic converging on the gap asked for 10.
set partial_blockages {386.5 700.0 496.0 1150.0 40.0}

# The Viterbi fence takes its members after the scan swap, and keeps clear of the survivor banks' pin edges.
# Fenced up to the banks' halos, the buffers that repairs put on the banks' read data, which the fence does not
# take, stood across the banks, and 26 read data pins of u_surv0 drove up to 144 fF against the macro's 64 fF.
set fence_stage scan
set fence_clearance 40.0
# Kept out of the fence, the leaves of its registers ran 161 um of wire on average against 95 um elsewhere.
set fence_drivers 1
# Ordered along the bands alone, the chains' links crossed the group's height, 198 um on average against 39 um.
set scan_serpentine 1
