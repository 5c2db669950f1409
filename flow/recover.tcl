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

# Size down and move SLVT cells to LVT where setup slack is to spare, then
# take the last setup and hold fixes, and route what changed
follow_edits

# Bar SLVT while power is recovered, so that each threshold swap goes to LVT
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
set_dont_use $dont_use_cells
unset_dont_use *_ASAP7_75t_SL

repair_timing -setup -setup_margin $recover_setup_margin -skip_pin_swap -skip_vt_swap
unset_case_analysis [get_ports scan_en]
source flow/delay_cells.tcl
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_vt_swap
set_case_analysis 0 [get_ports scan_en]
set setup_edited [sta::worst_slack -max]
set hold_edited [sta::worst_slack -min]
set edits [follow_edits -detailed -extract_args [list -ext_model_file $extraction_rules]]
puts "recover: routed the edits, $edits"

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
close $figures
puts "recover: [exec cat $report_dir/figures.txt]"
if {$drc} {
    error "recover: the router's checker finds $drc violations"
}
