# Layout at one corner for the own checks

source flow/settings.tcl

set corner [string toupper $::env(CHECK_CORNER)]
if {$corner ni {SS TT FF}} {
    error "read_layout: corner $corner is none of SS, TT and FF"
}

# Read the kit's views of the corner; the SRAMs have a typical view only
foreach lib $liberty_files {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}

# Read the layout, a database or a DEF
set design $::env(CHECK_DESIGN)
if {![file exists $design]} {
    error "read_layout: no layout $design"
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_def $design
}

# Take parasitics from the SPEF of a routed layout, and estimate them from
# the placement otherwise. They come ahead of the constraints, so that the
# port budgets count from the real clock arrivals. The router's own
# extraction reads more capacitance than the kit's and leaves out the via
# resistance, so a routed layout without a SPEF is an error.
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
    error "read_layout: $design is routed, and CHECK_SPEF names no SPEF for it"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from the placement (layout not routed)"
}

# Read the constraints with the clock propagated, or ideal on a layout
# without a clock tree (CHECK_IDEAL_CLOCK=1)
set ideal_clock [expr {[info exists ::env(CHECK_IDEAL_CLOCK)] && $::env(CHECK_IDEAL_CLOCK)}]
set ::clock_tree_built [expr {!$ideal_clock}]
set check_sdc $sdc_file
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set check_sdc $::env(CHECK_SDC)
}
read_sdc $check_sdc
if {!$ideal_clock} {
    set_propagated_clock [all_clocks]
}

puts "read_layout: $design at $corner, constraints $check_sdc, parasitics $parasitics"
