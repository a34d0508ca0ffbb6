# Edits of the top's fifteenth ECO round (eco15), sourced by the ECO stage
# on the routed and extracted top ahead of its repairs.
#
# u_part3's scan chain 1 leaves the partition 4.07 ns after pclk (the
# partition's timing model; chain 2 leaves at 3.50 ns) and reaches
# scan_out[13] through round 3's 16 repeaters along the edge gaps and the
# port's own buffer. On run AK's round 14 the final stage read that port
# -0.046 ns short in functional mode at the slow corner, while the ECO
# rounds, which load both corners and so mix the generated clock's
# latencies, read it at +0.1 ns and left it. Here the port's own buffer
# (sg13g2_buf_16, 0.18 ns) is taken out of each port in eco_port_bypass:
# the last repeater of the chain, at least half a repeater step away,
# drives the port.

set eco_port_bypass {scan_out[13]}

set eco_bypassed 0
foreach port $eco_port_bypass {
  set bterm [$block_db findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set output [$bterm getNet]
  set driver ""
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      error "eco: $port has a load [[$iterm getInst] getName]"
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    error "eco: $port is not driven by a buffer"
  }
  set input [[$driver findITerm A] getNet]
  if {[llength [$input getBTerms]]} {
    error "eco: $port's buffer has a port at its input"
  }
  set name [$driver getName]
  # the repeater that drove the buffer, and any diode on its input net,
  # join the port's net, which keeps the port's name
  foreach iterm [$input getITerms] {
    if {[$iterm getInst] eq $driver} continue
    set inst [$iterm getInst]
    set touched [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $inst setDoNotTouch $touched
  }
  $driver setDoNotTouch 0
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $input
  set wire [$output getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr eco_bypassed
  puts "eco: $port: its buffer $name taken out"
}
puts "eco: port buffers: $eco_bypassed taken out"
