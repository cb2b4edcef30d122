# sga constraints shared by every mode

# Clock uncertainty
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty 300 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros
# The SRAM Liberty is a typical view only, so its arcs carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Job port
set_input_delay {*}$compute -max 470 [get_ports {job_valid job_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {job_valid job_data[*]}]
set_output_delay {*}$compute -max 470 [get_ports job_ready]
set_output_delay {*}$compute -min 0 [get_ports job_ready]

# Graph-load port
set_input_delay {*}$compute -max 590 [get_ports {graph_valid graph_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {graph_valid graph_data[*]}]
set_output_delay {*}$compute -max 590 [get_ports graph_ready]
set_output_delay {*}$compute -min 0 [get_ports graph_ready]

# Result port
set_input_delay {*}$compute -max 530 [get_ports result_ready]
set_input_delay {*}$compute -min 0 [get_ports result_ready]
set_output_delay {*}$compute -max 530 [get_ports {result_valid result_data[*]}]
set_output_delay {*}$compute -min 0 [get_ports {result_valid result_data[*]}]

# Configuration ring
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Resets
# Both resets are asynchronous at the pin and reach only their own reset
# synchronisers. We bound the path to one compute period so that the release
# lands well inside a cycle, and drop hold, which has no meaning for an
# asynchronous edge.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# clk and ring_clk are asynchronous. What crosses is the commit handshake,
# which enters synchronisers, and the configuration and status words, which
# the handshake holds still while they are sampled. We bound every crossing
# to one compute period and drop hold across it.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge, reload request and status return the other way.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
