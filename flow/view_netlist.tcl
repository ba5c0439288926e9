set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_db $::env(DB)
write_verilog $::env(OUT)
write_verilog -include_pwr_gnd $::env(POWER_OUT)
