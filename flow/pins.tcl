# hibiscus_prc pin placement

source flow/settings.tcl

read_db $build_dir/macros.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc bits {name count} {
    set names {}
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Spread ports evenly between two points of an edge, alternating the layers;
# an empty name leaves its place free
proc spread {ports edge layers start end} {
    global die_width die_height
    set count [llength $ports]
    set step [expr {($end - $start) / max(1, $count - 1)}]
    set index 0
    foreach port $ports {
        set along [expr {$start + $index * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        incr index
        if {$port eq ""} {
            continue
        }
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
}

# West edge: inputs in bit order, clk at the middle
set west [concat \
    [lrange [bits scan_in 8] 0 3] \
    [lrange [bits in_data 192] 0 95] \
    in_valid in_cfg {} clk {} in_sof rst_n scan_en \
    [lrange [bits in_data 192] 96 end] \
    [lrange [bits scan_in 8] 4 7]]
set margin [expr {$die_height * (1 - $pin_edge_share) / 2}]
spread $west west $pin_layers_horizontal $margin [expr {$die_height - $margin}]

# East edge: outputs in bit order
set east [concat \
    [lrange [bits scan_out 8] 0 3] \
    [lrange [bits out_data 192] 0 95] \
    out_valid out_sof \
    [lrange [bits out_data 192] 96 end] \
    [lrange [bits scan_out 8] 4 7]]
spread $east east $pin_layers_horizontal $margin [expr {$die_height - $margin}]

# Find the widest stretch of the north edge that no SRAM and its halo reach
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $dbu}]
set taken {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {$core_top - [$box yMax] / double($dbu) < $narrow_channel} {
        lappend taken [list [expr {[$box xMin] / double($dbu) - $macro_pin_halo}] \
            [expr {[$box xMax] / double($dbu) + $macro_pin_halo}]]
    }
}
set free_start [expr {double([$core xMin]) / $dbu}]
set best {0 0}
foreach span [concat [lsort -real -index 0 $taken] [list [list [expr {double([$core xMax]) / $dbu}] 0]]] {
    if {[lindex $span 0] - $free_start > [lindex $best 1] - [lindex $best 0]} {
        set best [list $free_start [lindex $span 0]]
    }
    set free_start [expr {max($free_start, [lindex $span 1])}]
}
puts [format "pins: north and south buses between x %.3f and %.3f" {*}$best]

# North and south edges: the same offsets for both, so copies abut
set buses [concat [bits tmg 24] [bits tlm 34]]
set width [expr {0.2 * [llength $buses]}]
set middle [expr {([lindex $best 0] + [lindex $best 1]) / 2}]
set start [expr {$middle - $width / 2}]
set end [expr {$middle + $width / 2}]
spread [lmap bus $buses { string cat north_ $bus }] north $pin_layers_vertical $start $end
spread [lmap bus $buses { string cat south_ $bus }] south $pin_layers_vertical $start $end

write_db $build_dir/pins.odb
write_def $build_dir/pins.def
