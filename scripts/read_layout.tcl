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

# Read the constraints with the clock propagated
set ::clock_tree_built 1
set check_sdc $sdc_file
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set check_sdc $::env(CHECK_SDC)
}
read_sdc $check_sdc
set_propagated_clock [all_clocks]

# Take parasitics from a SPEF where one is given, extract them from a
# routed layout, and estimate them from the placement otherwise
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
    # The extraction reaches the timer only through a SPEF.
    set spef build/checks/parasitics/[file rootname [file tail $design]].spef
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted with the kit's rcx_patterns.rules into $spef"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from the placement (layout not routed)"
}
puts "read_layout: $design at $corner, constraints $check_sdc, parasitics $parasitics"
