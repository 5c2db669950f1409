# hibiscus_prc taps and power grid

source flow/settings.tcl

foreach lib $liberty_files {
    read_liberty $lib
}
read_db $build_dir/scan.odb

# Cut the rows under the placement blockages, so that each piece of row
# starts with its own tap beside the blocked channel
set block [ord::get_db_block]
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach area $blockages {
        if {[$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} {
            continue
        }
        set kept {}
        foreach piece $pieces {
            lassign $piece left right
            if {[$area xMax] <= $left || [$area xMin] >= $right} {
                lappend kept $piece
                continue
            }
            if {[$area xMin] > $left} {
                lappend kept [list $left [$area xMin]]
            }
            if {[$area xMax] < $right} {
                lappend kept [list [$area xMax] $right]
            }
        }
        set pieces $kept
    }
    if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} {
        continue
    }

    # Rebuild the row as its pieces, each on the row's own site grid
    set name [$row getName]
    set origin [$box xMin]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece left right
        set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
        set sites [expr {($right - $left) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$index $site $left $y $orient HORIZONTAL $sites $site_width
            incr index
        }
    }
    incr cut
}
puts "pdn: $cut rows cut under placement blockages"

# Cut the rows around the SRAMs, drop the short pieces and place the taps
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, and M7 straps as the
# block's supply pins. The M7 straps run on over the SRAMs, so that the
# chip's M8 feeds reach each SRAM from above.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.08
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.544 -pitch $m7_pitch -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default V6 arrays stand closer than its spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAM grid: M5 straps across the M4 supply pins, joined to the core's M6
# straps, which run on over the SRAMs with the M7 straps
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -halo $sram_grid_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_m5_pitch -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
