# Yosys synthesis of one block, run as: yosys -c flow/lib/synth.tcl
yosys -import

set top $::env(BLOCK)
set out $::env(BLOCK_DIR)
set liberty $::env(LIB_SLOW)
set macro_libs $::env(MACRO_LIBS_SLOW)
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# cells and macros as black boxes
read_liberty -lib -overwrite -setattr liberty_cell $liberty
foreach lib $macro_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# RTL
set slang_args [list --top $top --ignore-assertions --keep-hierarchy]
foreach module $::env(BLACKBOX) {
  lappend slang_args --blackboxed-module $module
}
foreach {name value} $::env(PARAMS) {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $top

# Arrays become registers here, ahead of memory inference: the memory passes
# drop constant bit lanes and renumber the remaining bits, and merge read
# registers into the memory, so the netlist's register names would no longer
# be the RTL's.
yosys proc
memory_map

# coarse and fine generic synthesis
# Carry chains are mapped as Kogge-Stone prefix trees, since the default
# ripple chain of a 32-bit counter alone takes more than a cycle here.
set adders [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten -noabc {*}$adders -run :fine
opt -full
synth -top $top -flatten -noabc {*}$adders -run fine:check

# Gate clocks of register groups sharing an enable. SCE is tied low here and
# joined to scan_en by the floorplan step, once the scan ports are known.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# keep register names for equivalence
splitnets
yosys rename -wire {t:$*DFF*}

# flip-flops and logic
dfflibmap -liberty $liberty {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 0.01"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]] -constr $out/abc.constr

# clean up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Black-box instances keep the parameter that elaboration gave them, which
# OpenROAD's netlist reader does not accept.
foreach module $::env(BLACKBOX) {
  setparam -unset CHIEN_WIDTH t:$module
}

# reports and netlist
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat -liberty $liberty {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
