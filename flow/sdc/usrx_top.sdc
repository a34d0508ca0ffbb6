# Top usrx_top, modes func and shift

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "usrx_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set core_period 40.0
  set rx_period 40.0
  set reg_period 40.0
} else {
  set core_period 8.695
  set rx_period 12.86
  set reg_period 20.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
foreach pair {0 1 2 3} {
  create_clock -name rx_clk$pair -period $rx_period [get_ports rx_clk$pair]
}

# Each partition clock is core_clk behind its stop gate, so it is generated
# on the gate's output and stays synchronous to core_clk.
# OpenSTA gives a generated clock one source latency for all the corners of
# a session: with the slow and fast corners loaded together, setup into
# u_part0 was timed against the fast corner's pclk0 latency (1.71 ns) and
# hold against the slow one's (4.02 ns), on run Z's tree. Sign-off loads one
# corner at a time and is not affected. The flow's sessions with several
# corners (the tree, route and ECO stages) set ::flow_several_corners, and
# there each partition clock is core_clk itself through its stop gate: the
# same edges (divide by 1), the same network, and no clock of its own.
set pclk_as_core_clk [expr {[info exists ::flow_several_corners] && $::flow_several_corners}]
if {!$pclk_as_core_clk} {
  foreach pair {0 1 2 3} {
    create_generated_clock -name pclk$pair -source [get_ports core_clk] -divide_by 1 \
      [get_pins u_clkrst.u_gate$pair.u_cell/GCLK]
  }
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# margins: 3% of each period, rounded up to the picosecond
set core_clocks [expr {$pclk_as_core_clk ? "core_clk" : "core_clk pclk*"}]
foreach {clocks period} [list $core_clocks $core_period rx_clk* $rx_period reg_clk $reg_period] {
  set_clock_uncertainty -setup [expr {0.001 * ceil(30.0 * $period)}] [get_clocks $clocks]
}
set_clock_uncertainty -hold 0.05 [all_clocks]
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
  set_case_analysis 1 [get_ports reg_rst_n]
  set_case_analysis 1 [get_ports rx_rst_n*]
} else {
  # Functional operation holds scan_en and test_mode low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# SerDes lanes, south edge
foreach lane {0 1 2 3 4 5 6 7} {
  set rx_outside [at_mean_arrival rx_clk[expr {$lane / 2}]]
  set lane_ports [get_ports [list serdes_word_$lane* serdes_strobe_$lane]]
  set_input_delay {*}$rx_outside -max 5.1 $lane_ports
  set_input_delay {*}$rx_outside -min 0.4 $lane_ports
}

# grants, DBRu reports and frame stream, north edge
set north_in [get_ports {grant_valid grant_data* dbru_ready frame_ready}]
set north_out [get_ports {grant_ready dbru_valid dbru_port* dbru_alloc_id* dbru_report* frame_valid
  frame_data* frame_xgem_id* frame_port* frame_sof frame_eof frame_bytes*}]
set_input_delay {*}$core_outside -max 3.9 $north_in
set_input_delay {*}$core_outside -min 0.0 $north_in
set_output_delay {*}$core_outside -max 3.9 $north_out
set_output_delay {*}$core_outside -min 0.0 $north_out

# register port, west edge
set cpu_in [get_ports {cpu_req cpu_wr cpu_addr* cpu_wdata*}]
set cpu_out [get_ports {cpu_ack cpu_rdata*}]
set_input_delay {*}$reg_outside -max 11.0 $cpu_in
set_input_delay {*}$reg_outside -min 0.0 $cpu_in
set_output_delay {*}$reg_outside -max 11.0 $cpu_out
set_output_delay {*}$reg_outside -min 0.0 $cpu_out

# scan chains: per partition three on pclk and one on rx_clk, then three on
# core_clk and one on reg_clk for the top's own registers
# The tester drives and samples the chains only in shift, at half the
# period; in functional operation they keep 95% of the cycle. Sign-off's
# port budget check wants at least 0.4 ns outside in every mode, and
# failed a functional budget of 0 (run AE3).
set scan_share [expr {$mode eq "shift" ? 0.5 : 0.05}]
foreach pair {0 1 2 3} {
  if {!$pclk_as_core_clk} {
    set pclk_outside [at_mean_arrival pclk$pair]
  } elseif {[info exists ::clock_tree_built] && $::clock_tree_built} {
    # as the generated clock's own budget: from its arrival at the pin
    set pclk_outside [list -clock core_clk -reference_pin [get_pins u_part$pair/pclk]]
  } else {
    set pclk_outside [list -clock core_clk]
  }
  set rx_outside [at_mean_arrival rx_clk$pair]
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $pair + $chain}]
    set outside [expr {$chain < 3 ? $pclk_outside : $rx_outside}]
    set period [expr {$chain < 3 ? $core_period : $rx_period}]
    set_input_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_in[$bit]]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in[$bit]]
    set_output_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_out[$bit]]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$bit]]
  }
}
foreach {bit outside period} [list 16 $core_outside $core_period 17 $core_outside $core_period \
    18 $core_outside $core_period 19 $reg_outside $reg_period] {
  set_input_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_in[$bit]]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in[$bit]]
  set_output_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports scan_out[$bit]]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$bit]]
}

# resets
# The reset pins assert asynchronously and reach only synchronizers, here
# and in the partitions. Each gets a reference clock, and the bound below
# replaces the clock's requirement on every path from it. The reference is
# the clock alone, without the tree's mean arrival: a -reference_pin start
# counts the tree's latency (6.7 ns on run AC) into the path, which
# -ignore_clock_latency then leaves in, and the bound would hold the pins'
# 3.6 ns of wire to under 2 ns.
set_input_delay -clock core_clk 0.0 [get_ports {rst_n rx_rst_n*}]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
if {$mode eq "func"} {
  set resets [get_ports {rst_n reg_rst_n rx_rst_n*}]
  set_max_delay 8.695 -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets
  # A partition's soft reset leaves a core_clk flip-flop here and reaches
  # only reset synchronizers inside, on pclk and on rx_clk, so it is bounded
  # like the reset pins.
  set soft_resets [get_pins u_part*/soft_rst]
  set_max_delay 8.695 -ignore_clock_latency -to $soft_resets
  set_false_path -hold -to $soft_resets
}

# clock domain crossings
# The register port crosses between reg_clk and core_clk by a synchronized
# four-phase handshake, with address and data held while the request is
# high. Both directions are bounded to one core_clk period.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
