# the 140 MHz grade in the layout flow: the 120 MHz flow constraints with clk at 7.143 ns
create_clock -name clk -period 7.143 [get_ports clk]
create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set scan_input_ns 2.0
set scan_output_ns 2.0
source constraints/ports.sdc

# scan controls
set_input_delay {*}$clk_mean -max 2.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_mean -min 0.0 [get_ports {scan_en scan_mode}]

source constraints/crossings_140.sdc
