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

# Collect the scan flops and the scan ports
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
if {[llength $flops] == 0} {
    error "stitch: no scan flops in the placed design"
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

# Cut the flops into bands of equal count from south to north, and give
# the southmost band to the chain whose scan_in pin lies furthest south
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set count [llength $flops]
set column_width [expr {round($scan_column_width * [$block getDbUnitsPerMicron])}]
set orders {}
for {set band 0} {$band < $scan_chains} {incr band} {
    set first [expr {$band * $count / $scan_chains}]
    set last [expr {($band + 1) * $count / $scan_chains - 1}]
    set members [lrange $flops $first $last]

    # Snake through columns from west to east, up one column and down the next
    set columns [dict create]
    foreach flop $members {
        dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -integer -index 2 [dict get $columns $column]]
        if {!$upward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}[lmap flop $sorted { lindex $flop 0 }]
        set upward [expr {!$upward}]
    }
    dict set orders [lindex $chains $band 0] $order
}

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
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [$block findNet "scan_out\[$chain\]"]
    puts "stitch: chain $chain has [llength $order] flops"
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
