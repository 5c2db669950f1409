# hibiscus_prc scan chain stitching

source flow/settings.tcl

foreach lib $liberty_files {
    read_liberty $lib
}
read_db $build_dir/place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

# Collect the scan flops with their clock branch: the net on the clock pin,
# which is a clock gate's output for a gated register and clk for the rest
set flops {}
set sizes [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set branch [[[$inst findITerm CLK] getNet] getName]
        lappend flops [list $inst $x $y $branch]
        dict incr sizes $branch
    }
}
if {[llength $flops] == 0} {
    error "stitch: no scan flops in the placed design"
}
puts "stitch: [llength $flops] scan flops on [dict size $sizes] clock branches"

# Split a branch larger than a chain into horizontal bands, since its tree
# has leaves of its own in each part of the core anyway
set band_size [expr {[llength $flops] / $scan_chains}]
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / $scan_chains + 1}]
set branches [dict create]
set flops [lmap flop $flops {
    lassign $flop inst x y branch
    if {[dict get $sizes $branch] > $band_size} {
        set branch "$branch/[expr {($y - [$core yMin]) / $band_height}]"
    }
    dict lappend branches $branch [list $x $y]
    list $inst $x $y $branch
}]
puts "stitch: [dict size $branches] groups after splitting the large branches"

# Find each branch's centre
set centres [dict create]
dict for {branch places} $branches {
    set sum_x 0
    set sum_y 0
    foreach place $places {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
    }
    dict set centres $branch [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

proc port_y {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch: no port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chains [list $chain [port_y "scan_in\[$chain\]"]]
}
set chains [lsort -integer -index 1 $chains]

# Shift paths between clock branches need hold buffers, because the branches'
# arrivals differ by the tree's skew. Keep each branch together: sort the
# flops by their branch's centre from south to north and cut them into bands
# of equal count, one a chain, so a branch splits at most at a band's edge.
set keyed {}
foreach flop $flops {
    lassign [dict get $centres [lindex $flop 3]] centre_x centre_y
    lappend keyed [list {*}$flop $centre_x $centre_y]
}
set keyed [lsort -integer -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]
set keyed [lsort -dictionary -index 3 $keyed]
set keyed [lsort -integer -index 4 $keyed]
set keyed [lsort -integer -index 5 $keyed]
set count [llength $keyed]
set column_width [expr {round($scan_column_width * [$block getDbUnitsPerMicron])}]
set orders {}
set crossings 0
for {set band 0} {$band < $scan_chains} {incr band} {
    set first [expr {$band * $count / $scan_chains}]
    set last [expr {($band + 1) * $count / $scan_chains - 1}]

    # Order the band's branches from west to east by their centres
    set groups [dict create]
    foreach flop [lrange $keyed $first $last] {
        dict lappend groups [lindex $flop 3] $flop
    }
    set group_order [lsort -integer -index 1 [lmap branch [dict keys $groups] {
        list $branch [lindex [dict get $centres $branch] 0]
    }]]

    # Snake through each branch's flops by columns, up one and down the next
    set order {}
    set upward 1
    foreach entry $group_order {
        set columns [dict create]
        foreach flop [dict get $groups [lindex $entry 0]] {
            dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
        }
        foreach column [lsort -integer [dict keys $columns]] {
            set sorted [lsort -integer -index 2 [dict get $columns $column]]
            if {!$upward} {
                set sorted [lreverse $sorted]
            }
            lappend order {*}[lmap flop $sorted { lindex $flop 0 }]
            set upward [expr {!$upward}]
        }
    }
    incr crossings [expr {[dict size $groups] - 1}]
    dict set orders [lindex $chains $band 0] $order
}
puts "stitch: $crossings shift paths cross from one clock branch to another"

# Start each chain at a flop of the west band next to its scan_in pin and
# end it at a flop of the east band next to its scan_out pin, since both
# ends are timed in func against the port budgets. A flop of the branch
# that the chain starts or ends with is taken if it lies no more than the
# band overhang further from the pin, to save a branch crossing.
set branch_of [dict create]
foreach flop $flops {
    dict set branch_of [lindex $flop 0] [lindex $flop 3]
}
proc band_flops {edge} {
    set flops {}
    foreach group [[ord::get_db_block] getGroups] {
        if {![string match port_band_${edge}_* [$group getName]]} {
            continue
        }
        foreach inst [$group getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend flops $inst
            }
        }
    }
    if {![llength $flops]} {
        error "stitch: the placed design has no flop in the $edge port band"
    }
    return $flops
}
proc pin_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reach [expr {round($port_band_overhang * [$block getDbUnitsPerMicron])}]
set taken [dict create]
set ends [dict create]
foreach {edge port index} {west scan_in 0 east scan_out end} {
    set candidates [band_flops $edge]
    dict for {chain order} $orders {
        lassign [pin_centre "$port\[$chain\]"] pin_x pin_y
        set branch [dict get $branch_of [lindex $order $index]]
        set best ""
        set best_score 1e12
        foreach inst $candidates {
            if {[dict exists $taken $inst]} {
                continue
            }
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            set score [expr {$distance + ([dict get $branch_of $inst] eq $branch ? 0 : $reach)}]
            if {$score < $best_score} {
                set best $inst
                set best_score $score
            }
        }
        if {$best eq ""} {
            error "stitch: no free flop in the $edge band for $port\[$chain\]"
        }
        dict set taken $best 1
        dict set ends $chain $edge $best
    }
}
dict for {chain order} $orders {
    set order [lmap inst $order {
        if {[dict exists $taken $inst]} continue
        set inst
    }]
    dict set orders $chain [list [dict get $ends $chain west] {*}$order [dict get $ends $chain east]]
}
set crossings 0
dict for {chain order} $orders {
    for {set position 1} {$position < [llength $order]} {incr position} {
        if {[dict get $branch_of [lindex $order $position]] ne [dict get $branch_of [lindex $order [expr {$position - 1}]]]} {
            incr crossings
        }
    }
}
puts "stitch: $crossings shift paths cross from one clock branch to another with the chain ends in the bands"

# Take the ties off the scan outputs
foreach chain [dict keys $orders] {
    set net [$block findNet "scan_out\[$chain\]"]
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
                incr used
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
}

# Join each chain from its scan_in port through a buffer, then QN to SI,
# and drive the scan_out port from the last QN through a buffer
set buffer_master [$db findMaster $scan_port_buffer]
set chain_file [open $report_dir/scan_chains.txt w]
puts $chain_file "# chain position instance"
dict for {chain order} $orders {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
            [$inst findITerm QN] connect $previous
        }
        puts $chain_file "$chain $position [$inst getName]"
        incr position
    }

    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $buffer setLocation [expr {[$box xMin] - [$buffer_master getWidth]}] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [$block findNet "scan_out\[$chain\]"]
    set first [lindex $order 0]
    set last [lindex $order end]
    lassign [pin_centre "scan_in\[$chain\]"] in_x in_y
    lassign [pin_centre "scan_out\[$chain\]"] out_x out_y
    set dbu [$block getDbUnitsPerMicron]
    puts [format "stitch: chain %d has %d flops, from %s %.1f um from scan_in to %s %.1f um from scan_out" $chain [llength $order] \
        [$first getName] [expr {(abs([lindex [$first getLocation] 0] - $in_x) + abs([lindex [$first getLocation] 1] - $in_y)) / double($dbu)}] \
        [$last getName] [expr {(abs([lindex [$last getLocation] 0] - $out_x) + abs([lindex [$last getLocation] 1] - $out_y)) / double($dbu)}]]
}
close $chain_file

# Check that every SE pin is reached from scan_en through buffers and an
# even number of inverters
set scan_enable [$block findNet scan_en]
set parity [dict create [$scan_enable getName] 0]
set frontier [list $scan_enable]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set flip 0
            } elseif {[string match INV* $master] || [string match CKINV* $master]} {
                set flip 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                set out [$output getNet]
                if {[$output isOutputSignal] && $out ne "NULL" && ![dict exists $parity [$out getName]]} {
                    dict set parity [$out getName] [expr {[dict get $parity [$net getName]] ^ $flip}]
                    lappend next $out
                }
            }
        }
    }
    set frontier $next
}
set loose 0
foreach flop $flops {
    set net [[[lindex $flop 0] findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $parity [$net getName]] || [dict get $parity [$net getName]]} {
        incr loose
    }
}
if {$loose} {
    error "stitch: $loose scan flops have SE off the scan_en tree"
}
puts "stitch: scan_en reaches every SE through [expr {[dict size $parity] - 1}] nets of its tree"

# Legalise the new buffers
detailed_placement
check_placement -report_file_name $report_dir/stitch_placement.rpt

write_db $build_dir/stitch.odb
write_def $build_dir/stitch.def

estimate_parasitics -placement
puts [format "stitch: setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
