# The setup repair behind the tree keeps a margin. Without it the slowest SRAM read path (u_smem1 into the
# carrier's sample fetch) came out of routing 64 ps positive in the flow's timing, less than the metal fill takes.
set setup_repair_options {-setup_margin 0.2}

# A tie cell for every constant load. Merged by repair_design, one tie-high drove hundreds of pins through
# repair inverters, and an inv_1 at the end left 0.67 ns of slew on u_cw's mask pins at the slow corner.
set tie_separation 1.0
