# Clock edits shared by the levels' ECO stages

# A buffer's loads go to its input net, and the buffer and its output net
# go. The input net loses its wire, so that the stage routes it again.
proc eco_bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "eco: [$inst getName] is not a connected buffer"
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set load [$iterm getInst]
    set touched [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $touched
  }
  if {[llength [$output getBTerms]]} {
    error "eco: [$inst getName] drives a port"
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set wire [$input getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

