`verilator_config
// top scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/usrx_top.sv" -match "*scan_in*"
// register index bits [11:8] are not decoded
lint_off -rule UNUSEDSIGNAL -file "*/usrx_reg_port.sv" -match "*cpu_addr*"
// the partition is read as its port list alone
lint_off -file "*/usrx_part_ports.sv"
// kit models
lint_off -file "*/libs.ref/*"
