# Net queries of the change stage

# A scan load is the SI pin of a scan flop
proc is_scan_load {iterm} {
    return [expr {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"}]
}

# Input pins on a net, scan loads left out
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_scan_load $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Find the one register cell of an RTL register and give the net that
# carries its value. Synthesis keeps the RTL name with a cell suffix after
# $ (u_stats.fetch_feed[0]$_SDFFE_PP0P_), so the name matches with or without
# the suffix, and a vector's name matches each of its bits. A flop with QN
# only drives the value through an inverter where that is its one functional
# load, and the inverter's output net is taken then.
proc register_net {register} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {$name eq $register || [string first "$register\$" $name] == 0 || [string first "$register\[" $name] == 0} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "register_net: no register $register"
    }
    if {[llength $found] > 1} {
        set names [lmap inst [lrange $found 0 3] {string map {\\ {}} [$inst getName]}]
        error "register_net: $register names [llength $found] cells ([join $names {, }][expr {[llength $found] > 4 ? ", ..." : ""}])"
    }
    set inst [lindex $found 0]
    set cell [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isSequential]} {
        error "register_net: $cell is a [[$inst getMaster] getName], no register"
    }

    # Take Q, or QN where the cell has no Q in use
    set output ""
    foreach pin {Q QN} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set output $pin
            set net [$iterm getNet]
            break
        }
    }
    if {$output eq ""} {
        error "register_net: $cell drives no net from Q or QN"
    }

    # Follow QN through its output inverter
    set loads [functional_loads $net]
    if {$output eq "QN" && [llength $loads] == 1 && ![llength [$net getBTerms]]} {
        set load [lindex $loads 0]
        set load_inst [$load getInst]
        if {[string match INV* [[$load_inst getMaster] getName]]} {
            set inverted [[$load_inst findITerm Y] getNet]
            if {$inverted eq "NULL"} {
                error "register_net: the output inverter [$load_inst getName] of $cell drives no net"
            }
            set net $inverted
            set loads [functional_loads $net]
        }
    }
    set net_name [string map {\\ {}} [$net getName]]
    if {![llength $loads] && ![llength [$net getBTerms]]} {
        error "register_net: $net_name, the output net of $cell, has no functional load"
    }
    return $net_name
}
