# hibiscus_prc spare cells

source flow/settings.tcl

foreach lib $liberty_files {
    read_liberty $lib
}
read_db $build_dir/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Look up the cluster's masters, in their order along the row
set kinds {}
set width 0
foreach {kind name} $spare_cluster {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    lappend kinds $kind $master
    incr width [$master getWidth]
}
set height [[lindex $kinds 1] getHeight]

# Keep-out boxes: the port bands, and a square round the clock pin where
# the tree's root buffer goes
source flow/port_bands.tcl
set keep_out {}
foreach edge {west east north south} {
    lappend keep_out [band_box $edge]
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set reach [expr {round($spare_clock_keep_out * $dbu)}]
lappend keep_out [list [expr {$clock_x - $reach}] [expr {$clock_y - $reach}] \
    [expr {$clock_x + $reach}] [expr {$clock_y + $reach}]]

proc overlaps {x0 y0 x1 y1 box} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
}

# Collect the row pieces and the cells already in them (taps), by the row's
# bottom edge. Rows are cut round the SRAM halos and under the blockages.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free {y x0 x1} {
    global taken keep_out height
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                return 0
            }
        }
    }
    foreach box $keep_out {
        if {[overlaps $x0 $y $x1 [expr {$y + $height}] $box]} {
            return 0
        }
    }
    return 1
}

# Find the free spot nearest to a grid point, within half a pitch each way:
# the row piece and the left edge on its site grid, or an empty list
proc find_spot {grid_x grid_y reach_x reach_y} {
    global rows width height
    set best {}
    set best_cost 1e12
    set ys [lsort -integer [dict keys $rows]]
    set ys [lsort -integer -index 1 [lmap y $ys { list $y [expr {abs($y + $height / 2 - $grid_y)}] }]]
    foreach entry $ys {
        lassign $entry y dy
        if {$dy > $reach_y || $dy >= $best_cost} {
            break
        }
        foreach piece [dict get $rows $y] {
            lassign $piece left right site orient
            set ideal [expr {$grid_x - $width / 2}]
            set low [expr {max($left, $ideal - $reach_x)}]
            set high [expr {min($right - $width, $ideal + $reach_x)}]
            if {$low > $high} {
                continue
            }
            set low [expr {$left + (($low - $left + $site - 1) / $site) * $site}]
            set start [expr {$left + (($ideal - $left) / $site) * $site}]
            set start [expr {min(max($start, $low), $high)}]

            # Step out from the ideal place, one site at a time each way
            for {set step 0} {$start - $step >= $low || $start + $step <= $high} {incr step $site} {
                if {$dy + $step >= $best_cost} {
                    break
                }
                foreach x [list [expr {$start - $step}] [expr {$start + $step}]] {
                    if {$x < $low || $x > $high} {
                        continue
                    }
                    set cost [expr {$dy + abs($x - $ideal)}]
                    if {$cost < $best_cost && [is_free $y $x [expr {$x + $width}]]} {
                        set best [list $x $y $orient]
                        set best_cost $cost
                    }
                }
            }
        }
    }
    return $best
}

# Lay the grid over the core, one cluster a point, and drop a point with
# no free spot within its reach
set pitch_x [expr {round($spare_pitch_x * $dbu)}]
set pitch_y [expr {round($spare_pitch_y * $dbu)}]
set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch_x)}]
set grid_rows [expr {int(([$core yMax] - [$core yMin]) / $pitch_y)}]
set offset_x [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch_x) / 2}]
set offset_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($grid_rows - 1) * $pitch_y) / 2}]
set scan_enable [$block findNet scan_en]
set clock [$block findNet clk]
if {$scan_enable eq "NULL" || $clock eq "NULL"} {
    error "spares: the netlist has no net scan_en or clk"
}

set placed 0
set dropped 0
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set grid_x [expr {$offset_x + $column * $pitch_x}]
        set grid_y [expr {$offset_y + $row * $pitch_y}]
        set spot [find_spot $grid_x $grid_y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
        if {![llength $spot]} {
            incr dropped
            continue
        }
        lassign $spot x y orient
        dict lappend taken $y [list $x [expr {$x + $width}]]

        # Create the cluster's cells side by side and fix them
        set prefix spare_${column}_$row
        set low [odb::dbNet_create $block ${prefix}_low]
        foreach {kind master} $kinds {
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            switch -glob -- [$master getName] {
                TIELO* {
                    [$inst findITerm L] connect $low
                }
                SDFH* {
                    [$inst findITerm D] connect $low
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm CLK] connect $clock
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
                            $iterm connect $low
                        }
                    }
                }
            }

            # Hold the gates and the tie cell through repair; the flop stays
            # free, since the tree builder stops on a dont_touch sink
            if {![string match SDFH* [$master getName]]} {
                $inst setDoNotTouch 1
            }
        }
        $low setDoNotTouch 1
        incr placed
    }
}
global_connect

set area [expr {$placed * double($width) * $height / $dbu / $dbu}]
puts [format "spares: %d clusters on a %d x %d grid at %.2f x %.2f um, %d points dropped" \
    $placed $columns $grid_rows $spare_pitch_x $spare_pitch_y $dropped]
puts [format "spares: %d cells, %.1f um2, cluster %.3f x %.3f um" \
    [expr {$placed * [llength $kinds] / 2}] $area [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

write_db $build_dir/spares.odb
write_def $build_dir/spares.def
