# hibiscus_prc macro placement

source flow/settings.tcl

read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Sort the SRAMs by role, each by the index in its name
proc name_index {name unit} {
    if {![regexp "${unit}\[^0-9\]*(\[0-9\]+)" $name -> index]} {
        error "macros: no index in the name $name"
    }
    return $index
}

set roles {inbuf {} outbuf {} coef {} stats {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    switch -glob -- $master/$name {
        fakeregfile_128x64/*inbuf* { dict lappend roles inbuf [list [name_index $name inbuf] $inst] }
        fakeregfile_128x64/*outbuf* { dict lappend roles outbuf [list [name_index $name outbuf] $inst] }
        fakeram7_128x64/*coef* { dict lappend roles coef [list [name_index $name coef] $inst] }
        fakeram_256x64/*stats* { dict lappend roles stats [list 0 $inst] }
        fakeregfile_128x64/* -
        fakeram7_128x64/* -
        fakeram_256x64/* { error "macros: $name is in no band" }
    }
}
foreach {role count} {inbuf 3 outbuf 3 coef 8 stats 1} {
    set found [lsort -integer -index 0 [dict get $roles $role]]
    if {[llength $found] != $count} {
        error "macros: [llength $found] SRAMs of role $role, expected $count"
    }
    dict set roles $role [lmap pair $found { lindex $pair 1 }]
}

# Snap to a grid that holds the rows, sites and pin tracks
set grid_x 0.432
set grid_y 2.16
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Block placement in a box, clipped to the core
proc block_area {x0 y0 x1 y1} {
    global dbu block core_left core_bottom core_right core_top
    set x0 [expr {max($x0, $core_left)}]
    set y0 [expr {max($y0, $core_bottom)}]
    set x1 [expr {min($x1, $core_right)}]
    set y1 [expr {min($y1, $core_top)}]
    if {$x1 - $x0 < 0.001 || $y1 - $y0 < 0.001} {
        return
    }
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    puts [format "macros: placement blockage %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
}

# Place an SRAM with its halo, and keep cells off the side with its pins
proc place_sram {inst x y orient} {
    global dbu macro_halo macro_pin_halo
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM

    set left $macro_halo
    set right $macro_halo
    if {$orient eq "R0"} {
        set left $macro_pin_halo
    } else {
        set right $macro_pin_halo
    }
    odb::dbBox_create $inst [expr {round($left * $dbu)}] [expr {round($macro_halo * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($macro_halo * $dbu)}]
    set bottom [expr {$y - $macro_halo}]
    set top [expr {$y + $height + $macro_halo}]
    if {$orient eq "R0"} {
        block_area [expr {$x - $macro_pin_halo}] $bottom $x $top
    } else {
        block_area [expr {$x + $width}] $bottom [expr {$x + $width + $macro_pin_halo}] $top
    }
    puts [format "macros: %-40s %-3s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Stack a column of SRAMs centred on the core's height, and block the
# narrow gaps between them and beyond its ends, so no cell is trapped there.
# Stacked SRAMs share one halo, as the blocked gap between them holds no cell.
proc place_column {insts x orient} {
    global core_bottom core_top macro_halo stack_gap grid_y dbu
    set heights [lmap inst $insts { expr {[[$inst getMaster] getHeight] / double($dbu)} }]
    set width [expr {[[[lindex $insts 0] getMaster] getWidth] / double($dbu)}]
    set gap $stack_gap

    # Stack from 0 on the grid, then centre the stack
    set offsets {}
    set y 0.0
    foreach height $heights {
        lappend offsets $y
        set top [expr {$y + $height}]
        set y [expr {ceil(($top + $gap) / $grid_y - 1e-6) * $grid_y}]
    }
    set start [snap [expr {($core_bottom + $core_top - $top) / 2}] $grid_y]
    if {$start < $core_bottom} {
        set start [expr {ceil($core_bottom / $grid_y - 1e-6) * $grid_y}]
    }
    if {$start + $top > $core_top + 1e-6} {
        error [format "macros: a column of %d SRAMs needs %.3f um, more than the core's height" [llength $insts] $top]
    }

    lappend ::columns [list $x [expr {$x + $width}] [expr {$start - $macro_halo}] [expr {$start + $top + $macro_halo}]]
    set edges [list $core_bottom]
    foreach inst $insts height $heights offset $offsets {
        set y [expr {$start + $offset}]
        place_sram $inst $x $y $orient
        lappend edges $y [expr {$y + $height}]
    }
    lappend edges $core_top
    foreach {low high} $edges {
        if {$high - $low < $::narrow_channel} {
            block_area [expr {$x - $macro_halo}] $low [expr {$x + $width + $macro_halo}] $high
        }
    }
}

# Fill columns of SRAMs from x, inwards by step (1 east, -1 west), and
# return the inner edge of the band
proc place_band {insts x step orient} {
    global core_bottom core_top macro_halo stack_gap column_gap grid_x dbu
    set room [expr {$core_top - $core_bottom}]
    set column {}
    set used 0.0
    foreach inst $insts {
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        if {[llength $column] && $used + $stack_gap + $height > $room} {
            set x [place_band_column $column $x $step $orient]
            set column {}
            set used 0.0
        }
        if {$height > $room} {
            error "macros: [$inst getName] is taller than the core"
        }
        lappend column $inst
        set used [expr {$used + $height + ([llength $column] > 1 ? $stack_gap : 0)}]
    }
    return [place_band_column $column $x $step $orient]
}

proc place_band_column {column x step orient} {
    global column_gap grid_x dbu
    set width [expr {[[[lindex $column 0] getMaster] getWidth] / double($dbu)}]
    set left [expr {$step > 0 ? $x : $x - $width}]
    set left [snap $left $grid_x]
    place_column $column $left $orient
    if {$step > 0} {
        return [expr {$left + $width + $column_gap}]
    }
    return [expr {$left - $column_gap}]
}

# Block the gaps between the columns of a band where both hold SRAMs, as
# they are too narrow for logic
proc block_band_gaps {} {
    set spans [lsort -real -index 0 $::columns]
    foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
        lassign $west - west_right west_bottom west_top
        lassign $east east_left - east_bottom east_top
        block_area $west_right [expr {max($west_bottom, $east_bottom)}] $east_left [expr {min($west_top, $east_top)}]
    }
    set ::columns {}
}

# West band: input buffer, pins east towards the lanes
set columns {}
set inbuf_next [place_band [dict get $roles inbuf] [expr {$core_left + $west_channel}] 1 MY]
set west_band_right [expr {$inbuf_next - $column_gap}]
block_band_gaps

# East band: statistics SRAM by the edge channel, output buffer inside it, pins west
set stats_next [place_band [dict get $roles stats] [expr {$core_right - $east_channel}] -1 R0]
set outbuf_next [place_band [dict get $roles outbuf] $stats_next -1 R0]
set east_band_left [expr {$outbuf_next + $column_gap}]
block_band_gaps

# Coefficient SRAMs on the north and south edges, four lanes apart
set coef_width 16.72
set coef_height 21.6
set lanes_left [expr {$west_band_right + $macro_pin_halo}]
set lanes_right [expr {$east_band_left - $macro_pin_halo}]
set pitch [expr {($lanes_right - $lanes_left) / 4}]
if {$pitch < $coef_width + $macro_pin_halo + $macro_halo} {
    error [format "macros: lanes %.3f um apart leave no room between the coefficient SRAMs" $pitch]
}
foreach inst [dict get $roles coef] feed {0 1 2 3 4 5 6 7} {
    set column [expr {$feed % 4}]
    set x [snap [expr {$lanes_left + ($column + 0.5) * $pitch - $coef_width / 2}] $grid_x]
    if {$feed < 4} {
        set y [expr {$core_top - $coef_height}]
    } else {
        set y $core_bottom
    }
    place_sram $inst $x $y R0
}

write_db $build_dir/macros.odb
write_def $build_dir/macros.def
