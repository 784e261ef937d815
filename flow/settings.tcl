set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set design helston_chip

# the flow platform's views of the kit, which the sign-off command reads too
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef]
set sram_macros {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}

# corner files by role: the flow platform's Liberty of the cells and, where it has one, of each macro, which
# sign-off times with, and the kit's Liberty of the pads
set corner_names(slow) {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
set corner_names(fast) {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
foreach role {slow fast} {
  set corner_libs($role) [list \
    $platform/lib/sg13g2_stdcell_[dict get $corner_names($role) stdcell].lib \
    $kit/sg13g2_io/lib/sg13g2_io_[dict get $corner_names($role) io].lib]
  foreach macro $sram_macros {
    set view ${macro}_[dict get $corner_names($role) sram].lib
    if {[file exists $platform/lib/$view]} {
      lappend corner_libs($role) $platform/lib/$view
    } else {
      lappend corner_libs($role) $kit/sg13g2_sram/lib/$view
    }
  }
}

# floorplan: the outline of the RTL freeze, fixed (specification, Floorplan, Core and die); the
# utilization that results is reported by the floorplan check
set core_side 2071.44
set die_side 2790.0
set utilization 0.52
set keepout_side 300.0
set west_channel 40.0
set pad_depth 180.0
set ring_offset 140.0
set core_margin 35.0
set row_height 3.78
set site_width 0.48

# macros: wrapper instance, orientation, lower-left corner in the core; a negative x counts from the east edge
# to the macro's east side, a negative y from the north edge to its north side
set macro_plan {
  u_smem0  R90    40.0   200.0
  u_smem1  R90    40.0  1146.0
  u_smem2  R270  496.0   200.0
  u_smem3  R270  496.0  1146.0
  u_soft   R0    850.0   -20.0
  u_known  MX    900.0   520.0
  u_surv1  R0    -20.0  1420.0
  u_surv0  MX    -20.0   791.0
  u_cw     MX    -40.0   100.0
  u_out    R270  -20.0   400.0
}
set macro_halo 10.0
# partial placement blockages: x1 y1 x2 y2 in the core and the highest cell density in percent
set partial_blockages {}

# power grid: top-metal stripes every sixteen rows
set grid_pitch 60.48
set grid_offset 20.0

# routing
set signal_layers Metal2-Metal5
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# placement, and the stage whose database the clock trees start from
set place_density 0.60
set placed_stage 6_place
# gap from a tie cell to its load, where each load gets a tie of its own; empty keeps the synthesis's ties
set tie_separation {}

# instances fenced between the survivor banks, and the stage whose netlist the fence takes them from. The
# synthesis names only registers by their hierarchy, and the scan swap replaces every one, so a fence taken at
# the floorplan, as release 1.0's is, holds no instance after the swap; scan takes the registers after it, with
# the logic that feeds them.
set acs_pattern {u_core.u_viterbi.*}
set fence_stage floorplan
# room between the fence and the survivor banks' halos
set fence_clearance 0.0
# cells standing in the fence that drive only its members join it before each legalisation
set fence_drivers 0

# registers left out of scan: synchroniser first stages and clock dividers
set scan_exclude {*stage1* *u_scan_clock_divider.* *u_out_clock_divider.* *u_scan_reset_sync.*}
# spare flops, which no chain takes; none in release 1.0
set spare_pattern {}

# flops that hold still in functional operation, by name; where set, each chain ends on one of them
set scan_quiet_pattern {}

# Release 1.0's chains, kept by releases 1.1 and 1.2, were stitched along the bands, the band breaking ties only.
set scan_serpentine 0

# cell of a repeater beside each scan-in pad, placed after legalisation; empty leaves the pads on their chains
set scan_in_repeater {}

# pads by side, in placement order (west and east bottom to top, north and south left to right)
set pad_order(west) {
  vss_0 vdd_0 iovss_0 sample_q_0 sample_q_1 sample_q_2 sample_q_3 sample_q_4 sample_q_5 sample_clk
  sample_valid sample_i_0 sample_i_1 sample_i_2 sample_i_3 sample_i_4 sample_i_5 iovdd_0 vdd_1 vss_1
}
set pad_order(east) {
  vss_0 vdd_0 iovss_0 out_clk out_ready out_sof out_valid out_data_0 out_data_1 out_data_2 out_data_3
  out_data_4 out_data_5 out_data_6 out_data_7 iovdd_0 vdd_1 vss_1
}
set pad_order(south) {
  vss_0 iovss_0 core_clk rst_n status_0 status_1 status_2 ring_clk ring_sdi ring_load ring_sdo scan_out_0
  scan_out_1 scan_out_2 scan_out_3 scan_out_4 scan_out_5 scan_out_6 scan_out_7 iovdd_0 vdd_0
}
set pad_order(north) {
  vss_0 iovss_0 scan_in_0 scan_in_1 scan_in_2 scan_in_3 scan_in_4 scan_in_5 scan_in_6 scan_in_7 scan_clk
  scan_en test_mode bist_en bist_done bist_fail pm_0 pm_1 iovdd_0 vdd_0
}

# clock and reset structure cells that carry generated clocks or select clocks; repairs leave them alone
set clock_cells {*u_shift_clk? *.u_out_clk *mux.u_mux *.u_bypass *.u_gate}

# the process-monitor pads join only their bond pads, and out_clk is the forwarded clock itself
set analog_ports {pm_0 pm_1 out_clk}

# clock trees
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_max_skew 0.3
# cell of the scan clock's root buffer, in place of the root buffer above; empty leaves it
set scan_clock_root_buffer {}

# slew that the tree's leaves aim at on the register clock pins, in ns; empty keeps the router's own aim
set clock_leaf_slew {}

# the flow times the slow corner alone, so hold keeps a margin for the fast one, where the SRAMs' data
# inputs missed by 0.05 ns with a margin of 0.1
set hold_margin 0.25
# further options of the setup repair behind the tree
set setup_repair_options {}

# routing reserve by layer for the global router: Metal2 and Metal3 keep some for the cells' pin access,
# while Metal4 and Metal5 carry only wires and straps
set route_adjustments {Metal2 0.10 Metal3 0.05 Metal4 0.0 Metal5 0.0}

# filler cells, no decap
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# hold kept in hand by the routed stage's repair, at the fast corner with sign-off's extraction
set eco_hold_margin 0.10

# a derivative's own settings, by stage, over these
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  foreach file $::env(LAYOUT_SETTINGS) {
    source $file
  }
}
