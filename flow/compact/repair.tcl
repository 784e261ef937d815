# The setup repair behind the tree keeps a margin. Without it the slowest SRAM read path (u_smem1 into the
# carrier's sample fetch) came out of routing 64 ps positive in the flow's timing, less than the metal fill takes.
set setup_repair_options {-setup_margin 0.2}
