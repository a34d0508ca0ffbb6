# Partition usrx_part, modes func and shift

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "usrx_part.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set pclk_period 40.0
  set rx_period 40.0
} else {
  set pclk_period 8.695
  set rx_period 12.86
}
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# margins: 3% of each period, rounded up to the picosecond
set pclk_margin [expr {0.001 * ceil(30.0 * $pclk_period)}]
set rx_margin [expr {0.001 * ceil(30.0 * $rx_period)}]
set_clock_uncertainty -setup $pclk_margin [get_clocks pclk]
set_clock_uncertainty -setup $rx_margin [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {pclk rx_clk}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# test controls
if {$mode eq "shift"} {
  # The chains shift with scan_en and test_mode high and every reset held
  # off, so the reset bypass of test mode carries no transition.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports rx_rst_n]
  set_case_analysis 0 [get_ports soft_rst]
} else {
  # Functional operation holds scan_en and test_mode low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# Views for the top are written without drivers, since the timing model
# would count the clock port's driver into every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set pclk_outside [at_mean_arrival pclk]
set rx_outside [at_mean_arrival rx_clk]

# SerDes pair, south edge
# The top's 5.1 ns port budget plus 0.4 ns for its input buffer and the
# south channel.
set serdes [get_ports {serdes_word_* serdes_strobe_*}]
set_input_delay {*}$rx_outside -max 5.5 $serdes
set_input_delay {*}$rx_outside -min 0.4 $serdes

# own interface, inner edge
# A pclk cycle is shared by the partition (2.3 ns), two channels (0.1 ns
# each), the inner neighbour's feedthrough (1.4 ns), the top region and a
# reserve of 0.4 ns for skew between the levels' trees.
set inside 2.3
set channel_delay 0.1
set outside [expr {$pclk_period - $pclk_margin - $inside}]
set interface_in [get_ports {grant_valid grant_data* up_time* page_valid page_port page_num* stop_req reg_req reg_wr reg_addr* reg_wdata*}]
set interface_out [get_ports {buf_* page_req* dbru_* stop_ack reg_ack reg_rdata*}]
set_input_delay {*}$pclk_outside -max $outside $interface_in
set_input_delay {*}$pclk_outside -min 0.0 $interface_in
set_output_delay {*}$pclk_outside -max $outside $interface_out
set_output_delay {*}$pclk_outside -min 0.0 $interface_out

# feedthrough of the outer partition
# Towards the outer partition the top's launch and one channel come before
# the feedthrough, and one channel and the outer partition's own input path
# after it. The other direction is the mirror image.
set near_side [expr {$channel_delay + $inside}]
set far_side [expr {$pclk_period - $pclk_margin - 1.4 - $near_side}]
set towards_outer_in [get_ports -filter "direction == input" fti_*]
set towards_outer_out [get_ports -filter "direction == output" fto_*]
set from_outer_in [get_ports -filter "direction == input" fto_*]
set from_outer_out [get_ports -filter "direction == output" fti_*]
set_input_delay {*}$pclk_outside -max $far_side $towards_outer_in
set_input_delay {*}$pclk_outside -min 0.0 $towards_outer_in
set_output_delay {*}$pclk_outside -max $near_side $towards_outer_out
set_output_delay {*}$pclk_outside -min 0.0 $towards_outer_out
set_input_delay {*}$pclk_outside -max $near_side $from_outer_in
set_input_delay {*}$pclk_outside -min 0.0 $from_outer_in
set_output_delay {*}$pclk_outside -max $far_side $from_outer_out
set_output_delay {*}$pclk_outside -min 0.0 $from_outer_out

# scan chains: 0 to 2 on pclk, 3 on rx_clk
# The tester drives and samples the chains only in shift, at half the
# period; in functional operation they keep 95% of the cycle.
set scan_share [expr {$mode eq "shift" ? 0.5 : 0.05}]
foreach {bit outside period} [list 0 $pclk_outside $pclk_period 1 $pclk_outside $pclk_period \
    2 $pclk_outside $pclk_period 3 $rx_outside $rx_period] {
  set_input_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_in[$bit]]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in[$bit]]
  set_output_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_out[$bit]]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$bit]]
}

# resets
# rst_n, soft_rst and rx_rst_n assert asynchronously and reach only
# synchronizers. Each gets a reference clock, and the bound below replaces
# the clock's requirement on every path from it.
set_input_delay {*}$pclk_outside 0.0 [get_ports {rst_n soft_rst}]
set_input_delay {*}$rx_outside 0.0 [get_ports rx_rst_n]
if {$mode eq "func"} {
  set resets [get_ports {rst_n soft_rst rx_rst_n}]
  set_max_delay 8.695 -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets
}

# clock domain crossings
# The receive FIFOs cross between rx_clk and pclk through Gray pointers and
# two-flop synchronizers. Each direction is bounded to one pclk period so
# that pointer bits and FIFO words arrive within one destination cycle.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks pclk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks rx_clk]
