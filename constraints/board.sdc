# input edges from the board
set_input_transition 0.5 [all_inputs]

# every output pad drives 10 pF of board in every mode
set board_outputs [get_ports {out_data[*] out_valid out_sof out_clk ring_sdo status[*] bist_done bist_fail scan_out[*]}]
set_load 10.0 $board_outputs
