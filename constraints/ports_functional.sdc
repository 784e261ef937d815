# sample port
set sample_inputs [get_ports {sample_i[*] sample_q[*] sample_valid}]
set_input_delay -clock sample_clk -max 9.0 $sample_inputs
set_input_delay -clock sample_clk -min 1.0 $sample_inputs

# output port against the forwarded clock
set byte_outputs [get_ports {out_data[*] out_valid out_sof}]
set_output_delay -clock out_clk -max 10.0 $byte_outputs
set_output_delay -clock out_clk -min 0.0 $byte_outputs
set_input_delay -clock out_clk -max 9.0 [get_ports out_ready]
set_input_delay -clock out_clk -min 0.0 [get_ports out_ready]

# The byte registers load only on the falling edge 5 ns after out_clk rises, never on the one 5 ns before the
# next rise, so setup counts from the earlier edge. An assertion in output_port checks the load phase.
set_multicycle_path -setup -start 2 -fall_from [get_clocks core_clk] -to $byte_outputs
# hold stays on the out_clk edge before the launch
set_multicycle_path -hold -start 1 -fall_from [get_clocks core_clk] -to $byte_outputs

# out_ready is taken only at the core edge that raises out_clk, a full out_clk period after the receiver
# launched it. An assertion in output_port checks that its register loads in that phase alone.
set_multicycle_path -setup 2 -from [get_ports out_ready]
# hold stays on the core edge that launched with out_clk
set_multicycle_path -hold 1 -from [get_ports out_ready]

# register ring
set_input_delay -clock ring_clk -max 40.0 [get_ports {ring_sdi ring_load}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_sdi ring_load}]
set_output_delay -clock ring_clk -max 40.0 [get_ports ring_sdo]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_sdo]

# Reset and bist_en are asynchronous inputs taken by synchronisers, and the status and bist result pins are
# read asynchronously by the board. A bound of one core period keeps their wires short.
set asynchronous_inputs [get_ports {rst_n bist_en}]
set_max_delay 10.0 -ignore_clock_latency -from $asynchronous_inputs
# removal and hold of asynchronous inputs are covered by their synchronisers
set_false_path -hold -from $asynchronous_inputs
set asynchronous_outputs [get_ports {status[*] bist_done bist_fail}]
set_max_delay 10.0 -ignore_clock_latency -to $asynchronous_outputs
# the board samples these pins asynchronously, so they have no hold requirement
set_false_path -hold -to $asynchronous_outputs
