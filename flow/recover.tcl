# hibiscus_prc power and area recovery on the routed layout

source flow/settings.tcl

define_corners ss ff
foreach lib $liberty_files {
    read_liberty -corner ss $lib
}
foreach lib $liberty_files_fast {
    read_liberty -corner ff $lib
}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_dont_use $dont_use_cells
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
source tools/layout_hooks.tcl

set report_dir $build_dir/reports/recover
file delete -force $report_dir
file mkdir $report_dir

# Record each cell's master, to count what the stage changes
set block [ord::get_db_block]
proc cell_masters {block} {
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            dict set masters [$inst getName] [$master getName]
        }
    }
    return $masters
}
proc cell_figures {block} {
    set area 0.0
    set fast 0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[string match *_SL [$master getName]]} {
            incr fast
        }
    }
    return [list $count $area $fast]
}

remove_fillers
set before [cell_masters $block]

# Leave the port registers and port buffers as they are: no sizing, no
# threshold swap and no move, so that the port timing stays as placed
source flow/port_bands.tcl
set port_cells [dict create]
set port_names [dict create]
foreach edge {west east north south} {
    foreach inst [concat {*}[edge_port_cells $edge]] {
        dict set port_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
        $inst setPlacementStatus FIRM
        set cell [get_cells [$inst getName]]
        set_dont_touch $cell
        dict set port_names [get_full_name $cell] 1
    }
}
puts "recover: [dict size $port_cells] port registers and port cells held"

# Hold the spare flops the same way, since a metal-only change can't size
# them or swap their threshold; the spare gates are dont_touch already
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
        dict set port_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
        set cell [get_cells [$inst getName]]
        set_dont_touch $cell
        dict set port_names [get_full_name $cell] 1
        incr spare_flops
    }
}
puts "recover: $spare_flops spare flops held"
lassign [cell_figures $block] cells_before area_before slvt_before

# Time the routed wires from the open timer's extraction, as sign-off does,
# in both corners; the router's own reads about 9% more capacitance and no
# via resistance
foreach corner {ss ff} {
    read_spef -corner $corner $::env(RECOVER_SPEF)
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "recover: before, setup WNS %.1f ps, hold WNS %.1f ps, %d cells, %.1f um2, %d SLVT" \
    $setup_before $hold_before $cells_before $area_before $slvt_before]

# Take the last setup fixes, then size down and move SLVT cells to LVT where
# setup slack is to spare, mend hold, and route what changed
open_edits

# Bar SLVT while power is recovered, so that each threshold swap goes to LVT
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
set_dont_use $dont_use_cells
unset_dont_use *_ASAP7_75t_SL
puts [format "recover: after sizing down, setup WNS %.1f ps" [sta::worst_slack -max]]

# List the next smaller size of each usable cell, within its function and
# threshold
set smaller [dict create]
set families [dict create]
foreach lib_cell [get_lib_cells *] {
    set name [get_name $lib_cell]
    if {![regexp {^([A-Z0-9a-z]+?)x[0-9p]+f?(_ASAP7_75t_S?L)$} $name -> function flavour]
        || [string match *xp* $name] || [string match *x1p* $name] || [get_property $lib_cell dont_use]} {
        continue
    }
    dict set families $function$flavour $name [get_property $lib_cell area]
}
dict for {family sizes} $families {
    set cells [lsort -real -index 0 [lmap {name area} $sizes {list $area $name}]]
    for {set index 1} {$index < [llength $cells]} {incr index} {
        dict set smaller [lindex $cells $index 1] [lindex $cells [expr {$index - 1}] 1]
    }
}

# Size down the cells whose outputs have slack to spare, and move SLVT cells
# to LVT, in place; then take a change back on every path that falls under
# the margin
set swapped [dict create]
set sized 0
set moved 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match clkbuf* [get_full_name $inst]] || [string match hold* [get_full_name $inst]]
        || [dict exists $port_names [get_full_name $inst]]} {
        continue
    }
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    # Leave untimed cells alone. The scan_en tree, which the constraints hold
    # at 0, has no slack in this mode, and sized down it broke the slew limit
    # in the shift mode (run 23).
    if {$slack > 1e6} {
        continue
    }
    set target $master
    if {$slack > $size_down_slack && [dict exists $smaller $master]} {
        set target [dict get $smaller $master]
        incr sized
    }
    if {$slack > $vt_swap_slack && [string match *_ASAP7_75t_SL $target]} {
        set target [regsub {_SL$} $target _L]
        incr moved
    }
    if {$target ne $master} {
        replace_cell $inst $target
        dict set swapped [get_full_name $inst] $master
    }
}
puts "recover: tried $sized cells one size down and $moved SLVT cells in LVT"
set taken_back 0
for {set round 0} {$round < 20} {incr round} {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $recover_setup_margin]
    if {![llength $ends]} {
        break
    }
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[catch {get_full_name [get_cells -of_objects $pin]} name]} {
                continue
            }
            if {[dict exists $swapped $name]} {
                replace_cell [get_cells $name] [dict get $swapped $name]
                dict unset swapped $name
                incr taken_back
            }
        }
    }
}
puts [format "recover: %d cells changed in place, %d taken back, setup WNS %.1f ps" \
    [dict size $swapped] $taken_back [sta::worst_slack -max]]

# Take back the changes that break a slew or load limit
set electrical_back 0
for {set round 0} {$round < 5} {incr round} {
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    set drivers {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
    }
    set taken 0
    foreach name [lsort -unique $drivers] {
        if {[dict exists $swapped $name]} {
            replace_cell [get_cells $name] [dict get $swapped $name]
            dict unset swapped $name
            incr taken
        }
    }
    incr electrical_back $taken
    if {!$taken} {
        break
    }
}
puts "recover: $electrical_back changes taken back for slew and load"

# Buffer the nets within the margin of a slew limit, since the final wires'
# extraction reads a little more than the routed layout's (run 27)
repair_design -slew_margin $recover_slew_margin
repair_timing -setup -setup_margin $recover_setup_margin -skip_pin_swap

# Free the port cells for the hold step, because no delay cell can go in
# front of a pin under dont_touch. Their places stay held, and any size
# that hold repair changes is set back.
dict for {name held} $port_cells {
    unset_dont_touch [get_cells $name]
}
unset_case_analysis [get_ports scan_en]
source flow/delay_cells.tcl
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options -skip_vt_swap
set_case_analysis 0 [get_ports scan_en]
set restored 0
dict for {name held} $port_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $held 2]} {
        replace_cell [get_cells $name] [lindex $held 2]
        incr restored
    }
}
puts "recover: $restored port cells set back to their size after hold repair"
set setup_edited [sta::worst_slack -max]
set hold_edited [sta::worst_slack -min]
set edits [route_edits $extraction_rules]
puts "recover: routed the edits, $edits"

# Release the port cells' places, and stop if any of them changed
set port_changed 0
dict for {name held} $port_cells {
    set inst [$block findInst $name]
    lassign $held status location master
    if {$inst eq "NULL" || [$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
        puts "recover: held cell $name changed"
        incr port_changed
        continue
    }
    $inst setPlacementStatus $status
}
if {$port_changed} {
    error "recover: $port_changed port cells or spare flops changed"
}

# Fill the rows and join the new supply pins
filler_placement $fill_cells
global_connect
check_placement -report_file_name $report_dir/check_placement.rpt

# Count the changed cells
set after [cell_masters $block]
set resized 0
set swapped 0
set added 0
set removed 0
foreach {name master} $before {
    if {![dict exists $after $name]} {
        if {![string match FILLER* $master]} {
            incr removed
        }
    } elseif {[dict get $after $name] ne $master} {
        set old [regsub {_ASAP7_75t_S?L$} $master ""]
        set new [regsub {_ASAP7_75t_S?L$} [dict get $after $name] ""]
        if {$old eq $new} {
            incr swapped
        } else {
            incr resized
        }
    }
}
foreach {name master} $after {
    if {![dict exists $before $name] && ![string match FILLER* $master]} {
        incr added
    }
}
lassign [cell_figures $block] cells_after area_after slvt_after

write_db $build_dir/final.odb
write_def $build_dir/final.def

drt::check_drc -output_file $report_dir/drc_final.rpt
set drc [regexp -all -line {^\s*violation type} [exec cat $report_dir/drc_final.rpt]]

set figures [open $report_dir/figures.txt w]
puts $figures [format "cells_resized %d" $resized]
puts $figures [format "cells_swapped_vt %d" $swapped]
puts $figures [format "cells_added %d" $added]
puts $figures [format "cells_removed %d" $removed]
puts $figures [format "setup_wns_before_ps %.1f" $setup_before]
puts $figures [format "setup_wns_edited_ps %.1f" $setup_edited]
puts $figures [format "hold_wns_before_ps %.1f" $hold_before]
puts $figures [format "hold_wns_edited_ps %.1f" $hold_edited]
puts $figures [format "area_before_um2 %.1f" $area_before]
puts $figures [format "area_after_um2 %.1f" $area_after]
puts $figures [format "slvt_before %d" $slvt_before]
puts $figures [format "slvt_after %d" $slvt_after]
puts $figures [format "router_drc %d" $drc]
puts $figures [format "port_cells_held %d" [expr {[dict size $port_cells] - $spare_flops}]]
puts $figures [format "spare_flops_held %d" $spare_flops]
close $figures
puts "recover: [exec cat $report_dir/figures.txt]"
if {$drc} {
    error "recover: the router's checker finds $drc violations"
}
