# ECO 1: symmetric output range

source flow/settings.tcl

set eco_dir build/eco1
set report_dir $eco_dir/reports/eco
file delete -force $report_dir
file mkdir $report_dir
set report [open $report_dir/eco.rpt w]

proc note {text} {
    puts $::report $text
    puts "eco: $text"
}

read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# Open an incremental global route, which follows the edits below
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Find the QN net of a result register
proc result_net {bit} {
    set inst [$::block findInst "u_outbuf.result\[$bit\]\$_DFF_P_"]
    if {$inst eq "NULL"} {
        error "eco: no register u_outbuf.result\[$bit\]"
    }
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: u_outbuf.result\[$bit\] has no QN net"
    }
    return [$iterm getNet]
}

# Sort a net's loads into scan and functional ones. A buffer chain counts
# as the kind of the pins that it ends on.
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDF*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return scan
    }
    if {[string match "BUF*" $master] || [string match "HB*" $master]} {
        set kinds {}
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend kinds [load_kind $load]
            }
        }
        set kinds [lsort -unique $kinds]
        if {[llength $kinds] == 1} {
            return [lindex $kinds 0]
        }
        error "eco: [$inst getName] drives scan and functional pins"
    }
    return functional
}

# Make a cell and its output net
proc add_cell {name master inputs} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $::block ${name}_out]
    [$inst findITerm Y] connect $net
    lappend ::added_cells $inst
    return $net
}

# Insert the clamp of each sample: QN0' = QN0 & (QN11 | ~&QN[10:1]), so
# that bit 0 rises exactly when the sample is 0x800. The registers hold
# the sample and give it inverted on QN, and the scan chain keeps QN0.
set added_cells {}
set touched_nets {}
set moved_loads 0
for {set sample 0} {$sample < 16} {incr sample} {
    set qn {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend qn [result_net [expr {12 * $sample + $bit}]]
    }
    set prefix eco1_sample${sample}
    set low [add_cell ${prefix}_low AND5x1_ASAP7_75t_L [list A [lindex $qn 1] B [lindex $qn 2] C [lindex $qn 3] D [lindex $qn 4] E [lindex $qn 5]]]
    set high [add_cell ${prefix}_high AND5x1_ASAP7_75t_L [list A [lindex $qn 6] B [lindex $qn 7] C [lindex $qn 8] D [lindex $qn 9] E [lindex $qn 10]]]
    set nonzero [add_cell ${prefix}_nonzero NAND2x1_ASAP7_75t_L [list A $low B $high]]

    # Move the functional loads of QN0 to the clamped bit
    set old [lindex $qn 0]
    set loads {}
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal] && [load_kind $iterm] eq "functional"} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        error "eco: [$old getName] has no functional load"
    }
    set clamped [add_cell ${prefix}_clamped OA21x2_ASAP7_75t_L [list A1 [lindex $qn 11] A2 $nonzero B $old]]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $clamped
        incr moved_loads
    }
    lappend touched_nets {*}$qn $low $high $nonzero $clamped
    note "sample $sample: bit 0 of [$old getName] now reaches [llength $loads] functional loads through ${prefix}_clamped"
}
note "[llength $added_cells] cells added, $moved_loads loads moved"

# Index the fill cells by row
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        dict lappend fill $y [list $x [[$inst getMaster] getWidth] $inst]
    }
}
set rows [lsort -integer [dict keys $fill]]
foreach y $rows {
    dict set fill $y [lsort -integer -index 0 [dict get $fill $y]]
}
note "[llength $rows] rows hold fill cells"

# Find the free place nearest to a point: a run of fill cells that ends
# exactly at the cell's width, so that no gap is left to refill
proc find_place {width cx cy} {
    set best {}
    set best_cost 1e18
    set reach [expr {20 * $::dbu}]
    foreach y $::rows {
        if {abs($y - $cy) > $reach} {
            continue
        }
        set cells [dict get $::fill $y]
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $cells $first] x0
            if {abs($x0 - $cx) > $reach} {
                continue
            }
            set end $x0
            set used {}
            for {set next $first} {$next < $count && $end - $x0 < $width} {incr next} {
                lassign [lindex $cells $next] x w inst
                if {$x != $end || [$inst getPlacementStatus] eq "NONE"} {
                    break
                }
                set end [expr {$x + $w}]
                lappend used $inst
            }
            if {$end - $x0 != $width} {
                continue
            }
            set cost [expr {abs($x0 + $width / 2 - $cx) + abs($y - $cy)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $x0 $y $used]
            }
        }
    }
    if {![llength $best]} {
        error "eco: no free place within 20 um of ([expr {$cx / $::dbu}], [expr {$cy / $::dbu}])"
    }
    return $best
}

# Find the middle of a cell's connected pins that are placed
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$owner getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set n [llength $xs]
    return [list [expr {[tcl::mathop::+ {*}$xs] / $n}] [expr {[tcl::mathop::+ {*}$ys] / $n}]]
}

# Place each new cell over fill cells near its pins; the fill gives way
# and no start cell moves
set removed_fill {}
foreach inst $added_cells {
    lassign [pin_centre $inst] cx cy
    set width [[$inst getMaster] getWidth]
    lassign [find_place $width $cx $cy] x y used
    set orient [[lindex $used 0] getOrient]
    foreach filler $used {
        lappend removed_fill "[$filler getName] ([[$filler getMaster] getName])"
        $filler setPlacementStatus NONE
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    note [format "placed %s (%s) at %.3f %.3f %s, %.2f um from the middle of its pins, over %d fill cells" \
        [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient \
        [expr {(abs($x + $width / 2 - $cx) + abs($y - $cy)) / double($dbu)}] [llength $used]]
}
foreach entry $removed_fill {
    set name [lindex $entry 0]
    odb::dbInst_destroy [$block findInst $name]
}
note "[llength $removed_fill] fill cells removed: [join $removed_fill {, }]"
global_connect
check_placement -verbose -report_file_name $report_dir/check_placement.rpt

# Route the touched nets again, globally and in detail
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
note "[llength $touched_nets] nets routed again"
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# Fill what is left and join the supply pins
filler_placement $fill_cells
global_connect
check_placement -report_file_name $report_dir/check_placement_final.rpt

# Check that every east output is driven by its register, through the
# inverter after QN and the port buffer and nothing else
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
set unregistered {}
foreach bterm [$block getBTerms] {
    if {![string match "out_*" [$bterm getName]]} {
        continue
    }
    set path {}
    set driver [driver_of [$bterm getNet]]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        lappend path [[$driver getMaster] getName]
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL" || ![string match "SDF*" [[$driver getMaster] getName]] || [llength $path] > 2} {
        lappend unregistered "[$bterm getName] ($path)"
    }
}
if {[llength $unregistered]} {
    error "eco: [llength $unregistered] outputs not driven by a register and its port buffer, such as [lrange $unregistered 0 2]"
}
note "every out_* port is driven by its register through an inverter and its port buffer alone"

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Count the router's violations and the cells
drt::check_drc -output_file $report_dir/drc_final.rpt
set drc [regexp -all -line {^\s*violation type} [exec cat $report_dir/drc_final.rpt]]
report_design_area > $report_dir/area.rpt
regexp {area ([0-9.]+) um\^2 ([0-9.]+)% } [exec cat $report_dir/area.rpt] -> area utilisation
set figures [open $report_dir/figures.txt w]
puts $figures "cells_added [llength $added_cells]"
puts $figures "fill_removed [llength $removed_fill]"
puts $figures "cells_net [expr {[llength [$block getInsts]] - $start_cells}]"
puts $figures "nets_touched [llength $touched_nets]"
puts $figures "router_drc $drc"
puts $figures "area_um2 $area"
puts $figures "utilisation_pct $utilisation"
close $figures
note [string map {\n {, }} [string trim [exec cat $report_dir/figures.txt]]]
close $report
if {$drc} {
    error "eco: the router's checker finds $drc violations"
}
