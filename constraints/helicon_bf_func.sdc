# helicon-bf functional mode

# clock
create_clock -name clk -period 892.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan enable low, because the chains only shift in test.
set_case_analysis 0 [get_ports scan_en]

source constraints/helicon_bf_common.sdc
set outside [at_mean_arrival clk]

# input stream, from the focusing unit beside the west edge
set_input_delay {*}$outside -max 360 [get_ports {in_valid in_type in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_type in_data[*]}]
set_output_delay {*}$outside -max 360 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# output stream, to the line memory across the die
set_input_delay {*}$outside -max 450 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 450 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]

# scan ports, which carry no function here and take the budget of the west edge
set_input_delay {*}$outside -max 360 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 360 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# Give rst_n an input delay so that every input is on the clock, while the bound below governs its path.
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n has no phase relation to clk and enters only the reset synchronizer. Bound its wire to
# one period so that the internal reset still follows it by two to three cycles.
set_max_delay 892.8 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs any arrival, so the asynchronous reset has no hold check.
set_false_path -hold -from [get_ports rst_n]
