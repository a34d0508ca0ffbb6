# Flat timing of usrx_top with its four partitions, mode shift, read after the top's own constraints

# receive FIFO crossings
# The top's constraints see each partition through its timing model, which
# hides the receive FIFOs. Each FIFO crosses between rx_clk and pclk through
# Gray pointers and two-flop synchronizers, so both directions are bounded
# to one pclk period, as in the partition's own constraints, and carry no
# hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks rx_clk0] -to [get_clocks pclk0]
set_false_path -hold -from [get_clocks rx_clk0] -to [get_clocks pclk0]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pclk0] -to [get_clocks rx_clk0]
set_false_path -hold -from [get_clocks pclk0] -to [get_clocks rx_clk0]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks rx_clk1] -to [get_clocks pclk1]
set_false_path -hold -from [get_clocks rx_clk1] -to [get_clocks pclk1]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pclk1] -to [get_clocks rx_clk1]
set_false_path -hold -from [get_clocks pclk1] -to [get_clocks rx_clk1]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks rx_clk2] -to [get_clocks pclk2]
set_false_path -hold -from [get_clocks rx_clk2] -to [get_clocks pclk2]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pclk2] -to [get_clocks rx_clk2]
set_false_path -hold -from [get_clocks pclk2] -to [get_clocks rx_clk2]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks rx_clk3] -to [get_clocks pclk3]
set_false_path -hold -from [get_clocks rx_clk3] -to [get_clocks pclk3]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pclk3] -to [get_clocks rx_clk3]
set_false_path -hold -from [get_clocks pclk3] -to [get_clocks rx_clk3]

# The soft resets are held off in shift, so they carry no bound here.
