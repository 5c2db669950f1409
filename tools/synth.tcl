# hibiscus_prc synthesis

# Arguments: output folder, thread count, SDC file, RTL files
lassign $argv out_dir threads sdc_file
set sources [lrange $argv 3 end]
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count $threads

# Read the SS libraries, LVT first, then SLVT, then the macros
foreach vt {LVT SLVT} {
    foreach group {INVBUF_*_SS_nldm_220122.lib.gz AO_*_SS_nldm_211120.lib.gz OA_*_SS_nldm_211120.lib.gz SIMPLE_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list * $vt] $group]
    }
}

# Read the RVT buffers for the port driver of the constraints only
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout views for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}

# Bar the cells that scan or layout cannot take
# DFFHQx4 has no scan twin, and falling-edge flops, latches and the
# asynchronous flop have none either. The scan flops and clock gates are
# placed by the layout flow and by the RTL, never by synthesis.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFL*
    DFFASR*
    DHL*
    DLL*
    SDF*
    ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep registers by their RTL names and in their polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design; cells are optimised across the units, then grouped into
# them, so the flat netlist names each cell after its unit
read_rtl -top hibiscus_prc {*}$sources
set_keep_hierarchy -all -across
link_design hibiscus_prc

# Keep every instantiated clock gate, also those that are always enabled
set gates [get_cells -hierarchical *u_icg]
puts "synth: [llength $gates] clock gates kept"
if {![llength $gates]} {
    error "synth: no clock gate found in the design"
}
set_dont_touch $gates

read_sdc -read_dir /opt/signoff $sdc_file

# Price SLVT leakage well above the default, to hold SLVT under 28% of cells
set_layout_estimate -figures {leak_price 0.4}

synthesize
report_results

# Count the cells by unit and by threshold
set units {}
set unit_area {}
set flavours {}
set flops 0
set macro_area 0.0
set logic_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set logic_area [expr {$logic_area + $area}]
    set path [split [get_full_name $cell] ./]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    dict incr units $unit
    dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
    dict incr flavours [lindex [split $master _] end]
    if {[string match DFF* $master]} {
        incr flops
    }
}
set total 0
foreach count [dict values $units] {
    incr total $count
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set slvt_share [expr {100.0 * $slvt / $total}]

set report [open $out_dir/cells.rpt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %8d %12.1f" $unit [dict get $units $unit] [dict get $unit_area $unit]]
}
puts $report [format "%-24s %8d %12.1f" total $total $logic_area]
puts $report ""
puts $report [format "flops %d" $flops]
puts $report [format "slvt_cells %d (%.1f%%)" $slvt $slvt_share]
puts $report [format "logic_area_um2 %.1f" $logic_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
close $report
puts "synth: $total cells, $flops flops, [format %.1f $logic_area] um2 of logic, SLVT [format %.1f $slvt_share]%"

# Stop where SLVT passes its planned share
if {$slvt_share > 28.0} {
    error "synth: SLVT cells are [format %.1f $slvt_share]% of all, over the planned 28%"
}

# Write the netlist
write_netlist -flat -paths $out_dir/hibiscus_prc.v
