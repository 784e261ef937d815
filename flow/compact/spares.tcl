# spare cells, placed after the placement stage; the clock trees start from their database
set placed_stage 6_spares

# one group of spare gates
set spare_cells {
  sg13g2_and2_1 sg13g2_and2_2 sg13g2_nor2b_1 sg13g2_nor2b_2 sg13g2_or2_1 sg13g2_or2_2
  sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_sdfrbpq_1
}

# tie cells of the group; inputs not listed high are tied low
set spare_high_pins {RESET_B}
set spare_tie_fanout 8

# names
set spare_prefix spare_
# Spare flops are scan flops that the chains leave out, since their scan inputs are tied. A metal ECO that uses
# one can stitch it into a chain.
set spare_pattern ${spare_prefix}*

# groups along each macro's pin edge, one per this much of its pin span, rounded up
set spare_macro_pitch 200.0
set spare_macro_offset 12.0
set spare_macro_reach 50.0

# groups at the core edge facing the output pads that release 1.2's ECO held
set spare_pad_patterns {u_pad_east_* u_pad_south_status_* u_pad_south_ring_sdo u_pad_north_bist_done u_pad_north_bist_fail}
set spare_pad_inset 5.0
set spare_pad_depth 25.0
set spare_pad_reach 60.0

# the floorplan check holds the spare gates to this share of the logic cells
set spare_share {0.01 0.02}

# spare report: a held pin is served by a spare this near, and the field passes where the pad pins and the macro
# pins each reach this share
set spare_served_distance 100.0
set spare_served_share 0.80
