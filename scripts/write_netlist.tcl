# Netlist and parasitics of a layout

read_db $::env(CHECK_DESIGN)
write_verilog $::env(CHECK_NETLIST)
puts "write_netlist: wrote $::env(CHECK_NETLIST) from $::env(CHECK_DESIGN)"

# Extract the parasitics where asked
if {[info exists ::env(CHECK_SPEF_OUT)] && $::env(CHECK_SPEF_OUT) ne ""} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(CHECK_SPEF_OUT)
    puts "write_netlist: wrote $::env(CHECK_SPEF_OUT)"
}
