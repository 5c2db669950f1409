# ECO 2 survey of the base

source scripts/read_layout.tcl
source eco/eco2/count_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period $::env(CLOCK_PERIOD_PS)
set report [open $::env(CHECK_REPORT) w]

proc line {text} {
    puts $::report $text
    puts "survey: $text"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc driver {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "survey: no net $net_name"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "survey: no driver on $net_name"
}

proc pin_figures {pin} {
    set pin [get_pins $pin]
    return [list [get_property $pin arrival_max] [get_property $pin slack_max]]
}

# Arrival and slack of each count net at its driver
line "period $period ps, corner [string tolower $corner]"
line [format "%-4s %-4s %-18s %-28s %9s %9s %7s %7s" lane bit net driver arrival slack x y]
set places {}
foreach lane {0 1} {
    set bits {}
    dict for {bit net} [dict get $count_low $lane] {
        lappend bits $bit $net
    }
    foreach net [dict get $count_bit0 $lane] {
        lappend bits 0 $net
    }
    foreach {bit net} [lsort -integer -stride 2 -index 0 $bits] {
        set iterm [driver $net]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [pin_figures $pin] arrival slack
        lassign [centre [$iterm getInst]] x y
        dict lappend places $lane $x $y
        line [format "%-4d %-4d %-18s %-28s %9.1f %9.1f %7.1f %7.1f" $lane $bit $net $pin $arrival $slack $x $y]
    }
}

# Registers beside the change
foreach lane {0 1} {
    foreach {register pin} [list multiply_over D select_valid D multiply_over CLK] {
        set suffix [expr {$register eq "multiply_over" ? {$_DFF_P_} : {$_SDFF_PP0_}}]
        set name "u_stats.$register\\\[$lane\\\]$suffix"
        lassign [pin_figures [string map {\\ {}} $name]/$pin] arrival slack
        line [format "lane %d %s/%s: arrival %.1f slack %.1f" $lane $register $pin $arrival $slack]
    }
}

# Free two-input spares and flops near each lane's count nets
proc is_free_gate {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}
foreach lane {0 1} {
    set xs {}
    set ys {}
    foreach {x y} [dict get $places $lane] {
        lappend xs $x
        lappend ys $y
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    foreach reach {15 30} {
        set counts [dict create nand2 0 nor2 0 aoi22 0 oai22 0 flop 0]
        set clusters {}
        foreach inst [$block getInsts] {
            if {![regexp {^(spare_[0-9]+_[0-9]+)_([a-z0-9]+)$} [$inst getName] -> cluster kind]} {
                continue
            }
            lassign [centre $inst] x y
            if {abs($x - $cx) + abs($y - $cy) > $reach} {
                continue
            }
            set kind [string map {nand0 nand2 nand1 nand2 nor0 nor2 nor1 nor2} $kind]
            if {[dict exists $counts $kind] && ($kind eq "flop" || [is_free_gate $inst])} {
                dict incr counts $kind
                lappend clusters $cluster
            }
        }
        line [format "lane %d, within %d um of %.1f %.1f: %s, clusters %s" $lane $reach $cx $cy \
            [join [lmap {kind count} $counts {string cat $count " " $kind}] {, }] [join [lsort -unique $clusters] { }]]
    }
}
close $report
