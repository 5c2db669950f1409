# Netlist for the scan shift simulation

read_db $::env(CHECK_DESIGN)
write_verilog $::env(CHECK_NETLIST)
puts "scan_shift: wrote $::env(CHECK_NETLIST) from $::env(CHECK_DESIGN)"
