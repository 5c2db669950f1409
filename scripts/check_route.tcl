# Routed layout rules for CI

source flow/settings.tcl

set layout [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set figure_files [list $build_dir/reports/route/figures.txt $build_dir/reports/recover/figures.txt \
    $build_dir/reports/final/figures_ss.txt $build_dir/reports/final/figures_ff.txt]
if {[info exists ::env(CHECK_FIGURES)]} {
    set figure_files $::env(CHECK_FIGURES)
}
set pending_file signoff/pending
set failures {}

foreach lib $liberty_files {
    read_liberty $lib
}
puts "check_route: reading $layout"
read_db $layout
set block [ord::get_db_block]

# Find signal nets with pins but no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 5} {
            puts "check_route: unrouted net [$net getName]"
        }
    }
}
puts "check_route: $unrouted unrouted signal nets"
if {$unrouted > 0} {
    lappend failures "unrouted_nets $unrouted"
}

# Check every supply pin is on its net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
puts "check_route: $floating supply pins off their nets"
if {$floating > 0} {
    lappend failures "unconnected_supply $floating"
}

# Check macros lie in the core on legal orientations
set core [$block getCoreArea]
set illegal 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {!$inside || [$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ne "FIRM"} {
        incr illegal
        puts "check_route: illegal macro [$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
}
puts "check_route: $illegal illegal macros"
if {$illegal > 0} {
    lappend failures "illegal_macros $illegal"
}

# Compare the flow's routed figures with the pending list
set figures [dict create]
foreach figures_file $figure_files {
    if {![file exists $figures_file]} {
        puts "check_route: FAIL no figures in $figures_file"
        exit 1
    }
    foreach line [split [read [open $figures_file]] "\n"] {
        if {[regexp {^(\S+) (-?[0-9.]+)$} $line -> key value]} {
            dict set figures $key $value
        } elseif {[string trim $line] ne ""} {
            puts "check_route: FAIL unread line '$line' in $figures_file"
            exit 1
        }
    }
}
set checked {setup_wns_ps {< 0} hold_wns_ss_ps {< 0} hold_wns_ff_ps {< 0}
    shift_hold_wns_ss_ps {< 0} shift_hold_wns_ff_ps {< 0} router_drc {> 0}}
foreach {key bad} $checked {
    if {![dict exists $figures $key]} {
        puts "check_route: FAIL $key missing from the figures"
        exit 1
    }
}
set pending ""
if {[file exists $pending_file]} {
    set pending [read [open $pending_file]]
}
foreach {key bad} $checked {
    set value [dict get $figures $key]
    puts "check_route: $key $value"
    if {[expr "$value $bad"]} {
        if {[regexp -line "^flow_$key\\s" $pending]} {
            puts "check_route: $key $value is listed as pending"
        } else {
            lappend failures "$key $value"
        }
    }
}

if {[llength $failures] > 0} {
    puts "check_route: FAIL [join $failures {, }]"
    exit 1
}
puts "check_route: PASS"
