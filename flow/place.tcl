# hibiscus_prc placement

source flow/settings.tcl

foreach lib $liberty_files {
    read_liberty $lib
}
read_db $build_dir/spares.odb
read_sdc $sdc_file
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set report_dir $build_dir/reports/place
file delete -force $report_dir
file mkdir $report_dir

source flow/port_bands.tcl
set block [ord::get_db_block]

# Give the other loads of an output's last inverter a driver of their own.
# The statistics unit's copy of out_data hangs on the port's inverter, and
# would pull the port register along the edge away from its pin.
set copies 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads] || ![is_logic [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    set sources [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
        set iterm
    }]
    if {[llength $sources] != 1} {
        continue
    }
    set source [lindex $sources 0]
    set copy [odb::dbInst_create $block [$inst getMaster] copy_driver_$copies]
    set copy_net [odb::dbNet_create $block copy_load_$copies]
    [$copy findITerm [[$source getMTerm] getName]] connect [$source getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach load $loads {
        $load disconnect
        $load connect $copy_net
    }
    incr copies
}
global_connect
puts "place: $copies output inverters' other loads moved to drivers of their own"

# Hold each edge's port registers in windows of its band, each window over
# a group of the edge's pins. The regions are inclusive, so other cells may
# sit in them too, and every later legalisation keeps the groups' cells
# inside.
set held [dict create]
foreach edge {west east north south} {
    set index 0
    set count 0
    foreach {box bterms} [edge_windows $edge] {
        set region [odb::dbRegion_create $block port_band_${edge}_$index]
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region port_band_${edge}_$index]
        foreach bterm $bterms {
            foreach inst [lindex [trace_port $bterm] 0] {
                if {![dict exists $held [$inst getName]]} {
                    dict set held [$inst getName] 1
                    $group addInst $inst
                    incr count
                }
            }
        }
        incr index
    }
    puts "place: $count port registers in $index windows of the $edge band, [dict get $port_band_depth $edge] um deep"
}

# Place globally, timing driven
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Buffer the ports, then repair slew, load and fanout; scan_en, which the
# constraints hold at 0, gets its buffer tree here too
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design -case_ports

# Size and buffer the late paths. Thresholds and pins stay as synthesis
# chose them, to keep SLVT under its planned share and the logic provable.
repair_timing -setup -skip_pin_swap -skip_vt_swap

# Legalise
detailed_placement
check_placement -report_file_name $report_dir/check_placement.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def

# Report timing at SS with derates, uncertainty and ideal clocks
estimate_parasitics -placement
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_design_area > $report_dir/area.rpt

# Judge the routability on a copy of the global route
set routable [check_routability -allow_congestion -report_file $report_dir/congestion.rpt]
set crowded 0
if {[file exists $report_dir/congestion.rpt]} {
    set crowded [regexp -all -line {^\s*bbox} [exec cat $report_dir/congestion.rpt]]
}

# Write the figures for the run record
set figures [open $report_dir/figures.txt w]
puts $figures [format "setup_wns_ps %.1f" $setup_wns]
puts $figures [format "setup_tns_ps %.1f" $setup_tns]
puts $figures [format "hold_wns_ps %.1f" $hold_wns]
puts $figures [format "routable %d" $routable]
puts $figures [format "crowded_places %d" $crowded]
puts $figures [format "placement_faults %d" [file exists $report_dir/check_placement.rpt]]
if {![regexp {area ([0-9.]+) um\^2 ([0-9.]+)% } [exec cat $report_dir/area.rpt] -> area utilisation]} {
    error "place: no area in the design area report"
}
puts $figures [format "area_um2 %s" $area]
puts $figures [format "utilisation_pct %s" $utilisation]
close $figures
puts "place: [exec cat $report_dir/figures.txt]"
