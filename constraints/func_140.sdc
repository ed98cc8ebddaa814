# the 140 MHz grade in functional mode: the 120 MHz constraints with clk at 7.143 ns; port budgets stay in ns
create_clock -name clk -period 7.143 [get_ports clk]
create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds the scan multiplexers and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
# functional mode holds the scan multiplexers and the reset bypass off
set_case_analysis 0 [get_ports scan_mode]

set scan_input_ns 2.0
set scan_output_ns 2.0
source constraints/ports.sdc
source constraints/crossings_140.sdc
