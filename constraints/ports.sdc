set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set reg_clk_mean [at_mean_arrival reg_clk]

# front-end samples
set_input_delay {*}$clk_mean -max 3.3 [get_ports afe_*]
set_input_delay {*}$clk_mean -min 0.0 [get_ports afe_*]

# heater code
set_output_delay {*}$clk_mean -max 3.75 [get_ports heater_*]
set_output_delay {*}$clk_mean -min 0.0 [get_ports heater_*]

# servo demodulator
set_input_delay {*}$clk_mean -max 4.5 [get_ports servo_*]
set_input_delay {*}$clk_mean -min 0.0 [get_ports servo_*]

# event port
set_input_delay {*}$clk_mean -max 4.5 [get_ports evt_ready]
set_input_delay {*}$clk_mean -min 0.0 [get_ports evt_ready]
set_output_delay {*}$clk_mean -max 4.5 [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$clk_mean -min 0.0 [get_ports {evt_data[*] evt_valid}]

# register port
set_input_delay {*}$reg_clk_mean -max 12.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clk_mean -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_clk_mean -max 12.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clk_mean -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# scan data, chain 7 on reg_clk
set_input_delay {*}$clk_mean -max $scan_input_ns [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_mean -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$reg_clk_mean -max $scan_input_ns [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_mean -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_mean -max $scan_output_ns [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_mean -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$reg_clk_mean -max $scan_output_ns [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_mean -min 0.0 [get_ports {scan_out[7]}]
