# the 140 MHz grade: the crossings of the 120 MHz level, bounded by the shorter clk period
# the register-port handshake crosses through two-flop synchronizers, and the request fields are held until the acknowledge, so only the wire delay is bounded
set_max_delay -ignore_clock_latency 7.143 -from [get_clocks reg_clk] -to [get_clocks clk]
# the register-port handshake crosses through two-flop synchronizers, so hold between the clocks is meaningless
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# read data and the acknowledge level are held in clk registers until the reg_clk side has sampled them
set_max_delay -ignore_clock_latency 7.143 -from [get_clocks clk] -to [get_clocks reg_clk]
# read data and the acknowledge level cross through a synchronizer, so hold between the clocks is meaningless
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# both resets assert asynchronously and release through reset synchronizers
set_max_delay -ignore_clock_latency 7.143 -from [get_ports {rst_n reg_rst_n}]
# both resets assert asynchronously and release through reset synchronizers, so they have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
