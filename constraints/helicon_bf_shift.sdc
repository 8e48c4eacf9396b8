# helicon-bf scan shift mode

# clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan enable high, so that every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/helicon_bf_common.sdc
set outside [at_mean_arrival clk]

# scan chains, a fifth of the period at each end for the tester
set_input_delay {*}$outside -max 1000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# stream ports, with the same budget as the chains
set_input_delay {*}$outside -max 1000 [get_ports {in_valid in_type in_data[*] out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_type in_data[*] out_ready}]
set_output_delay {*}$outside -max 1000 [get_ports {in_ready out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {in_ready out_valid out_data[*]}]

# reset
# Give rst_n an input delay so that every input is on the clock, while the bound below governs its path.
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n has no phase relation to clk and enters only the reset synchronizer. Bound its wire to
# the functional period, which the shift clock never outruns.
set_max_delay 892.8 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer absorbs any arrival, so the asynchronous reset has no hold check.
set_false_path -hold -from [get_ports rst_n]
