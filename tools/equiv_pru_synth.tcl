# PRU netlist for the proof against release 1.2

# Arguments: netlist file, thread count, RTL files
lassign $argv netlist threads
set sources [lrange $argv 2 end]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set_thread_count $threads

# Read the SS libraries of one threshold, since no clock is timed
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
set_dont_use {DFFL* DFFASR* DHL* DLL* SDF* ICG*}
set_design_rules -same_polarity

# Build the unit alone for area, with its clock gates kept
read_rtl -top hib_pru {*}$sources
link_design hib_pru
set_dont_touch [get_cells -hierarchical *u_icg]
synthesize
write_netlist -flat $netlist
