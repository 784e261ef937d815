# settings that every part shares
patience = 4

# the kit's cells with its pads and bond pads, as the flow platform holds them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# the pads' libraries beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit's macros, simulated by the project's models
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.v"]

# modes of the specification
[[mode]]
name = "func"
sdc = ["constraints/clocks_functional.sdc", "constraints/mode_func.sdc",
       "constraints/board.sdc", "constraints/ports_functional.sdc", "constraints/scan_idle.sdc",
       "constraints/crossings.sdc", "constraints/derates.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/clocks_functional.sdc", "constraints/mode_bist.sdc",
       "constraints/board.sdc", "constraints/ports_functional.sdc", "constraints/scan_idle.sdc",
       "constraints/crossings.sdc", "constraints/derates.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks_scan.sdc", "constraints/mode_shift.sdc", "constraints/board.sdc",
       "constraints/ports_scan.sdc", "constraints/derates.sdc"]

# the output pads drive the board's 10 pF, beyond their Liberty tables' limits but within the tables' range
[[timing.macro_pin]]
name = ["u_pad_east_out_data_*/pad", "u_pad_east_out_valid/pad", "u_pad_east_out_sof/pad", "u_pad_east_out_clk/pad",
        "u_pad_south_ring_sdo/pad", "u_pad_south_status_*/pad", "u_pad_north_bist_done/pad", "u_pad_north_bist_fail/pad",
        "u_pad_south_scan_out_*/pad"]
reason = "board load of 10 pF on every output pad, above the pads' 2.1 pF capacitance and 1.2 ns slew limits"

# board loads that the specification gives beyond those of the byte port and out_clk: 10 pF on every other
# output pad in every mode, and on the byte port in shift mode
[[timing.port]]
name = ["out_data*", "out_valid", "out_sof"]
modes = ["shift"]
load_ff = 10000.0

[[timing.port]]
name = ["ring_sdo", "status*", "bist_done", "bist_fail", "scan_out*"]
load_ff = 10000.0

# the byte port's registers launch on the falling core edge, 5 ns after out_clk rises, to centre the data
# window at the pins, so their clock arrives through the core_clk pad's slower falling edge
[[timing.offset]]
name = ["u_core.u_output_port.out_*", "u_core.u_output_port.port_flag*"]
reason = "falling-edge output registers that centre the byte port's window on the forwarded clock"

# the process-monitor pads join only their bond pads; chip assembly wires them to the monitor
[[timing.analog_port]]
name = ["pm_0", "pm_1"]
reason = "process-monitor bond pads with no path into the core"

# scan flops and chains are added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# clock-domain crossings of the specification
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.full_ack", "u_core.u_capture.full_pending", "u_core.u_capture.u_fifo.rd_gray",
        "u_core.u_capture.u_fifo.wr_gray", "u_core.u_register_file.acknowledge_toggle",
        "u_core.u_ring_port.request_toggle"]
reason = "Gray pointers of the sample FIFO, its overflow handshake, and the ring's request and acknowledge toggles"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset_sync.u_sync.stage1", "u_core.u_core_reset_sync.u_sync.stage2",
      "u_core.u_ring_reset_sync.u_sync.stage1", "u_core.u_ring_reset_sync.u_sync.stage2",
      "u_core.u_sample_reset_sync.u_sync.stage1", "u_core.u_sample_reset_sync.u_sync.stage2"]
reason = "the chip reset, asserted asynchronously and released through a synchroniser in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.capture_clear"]
reason = "the capture reset asserts the sample side asynchronously, so it needs no running sample_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_file.response"]
to = ["u_core.u_ring_port.shift_out"]
reason = "the response word is held from the acknowledge toggle on, and the ring loads it after that toggle's synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_port.command"]
to = ["u_core.u_register_file.control", "u_core.u_register_file.lock_config", "u_core.u_register_file.loop_gain",
      "u_core.u_register_file.response", "u_core.u_register_file.scratch"]
reason = "the command word is held while a request is outstanding, and the core reads it after the request toggle's synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.u_fifo.storage"]
to = ["u_core.u_capture.u_packer.word_data"]
reason = "FIFO words are read only behind the synchronised Gray write pointer"
