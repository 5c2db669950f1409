# hibiscus_prc port registers and their bands

# Tell registers, clock gates and the rest apart by master name
proc is_register {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match SDF* $name] || [string match DFF* $name]}]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![is_register $inst] && ![string match ICG* [$master getName]]}]
}

# Trace a port through at most port_logic_levels cells of logic to the
# registers that capture or launch it. Return the registers and the cells
# passed on the way (port buffers, inverters, delay cells).
proc trace_port {bterm} {
    global port_logic_levels
    set registers {}
    set cells {}
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return [list {} {}]
    }
    set frontier [list $net]
    set seen [dict create]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    for {set level 0} {$level <= $port_logic_levels && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[is_register $inst]} {
                    lappend registers $inst
                } elseif {[is_logic $inst] && $level < $port_logic_levels} {
                    lappend cells $inst
                    foreach other [$inst getITerms] {
                        set far [$other getNet]
                        if {$far ne "NULL" && [$other getSigType] eq "SIGNAL"
                            && ($output ? [$other isInputSignal] : [$other isOutputSignal])} {
                            lappend next $far
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return [list $registers $cells]
}

# List the ports of an edge by the name patterns of the settings
proc edge_ports {edge} {
    global port_band_ports
    set bterms {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern [dict get $port_band_ports $edge] {
            if {[string match $pattern [$bterm getName]]} {
                lappend bterms $bterm
                break
            }
        }
    }
    return $bterms
}

# Box of an edge's band in database units: the depth of the settings from
# the core edge, over the span of the edge's pins widened by the overhang,
# within the core
proc band_box {edge} {
    global port_band_depth port_band_overhang
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set depth [expr {round([dict get $port_band_depth $edge] * $dbu)}]
    set overhang [expr {round($port_band_overhang * $dbu)}]
    set low 1e12
    set high -1e12
    foreach bterm [edge_ports $edge] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {$edge in {west east}} {
            set along [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set along [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set low [expr {min($low, $along)}]
        set high [expr {max($high, $along)}]
    }
    if {$low > $high} {
        error "port_bands: no pins on the $edge edge"
    }
    set low [expr {int($low) - $overhang}]
    set high [expr {int($high) + $overhang}]
    switch $edge {
        west { return [list [$core xMin] [expr {max($low, [$core yMin])}] [expr {[$core xMin] + $depth}] [expr {min($high, [$core yMax])}]] }
        east { return [list [expr {[$core xMax] - $depth}] [expr {max($low, [$core yMin])}] [$core xMax] [expr {min($high, [$core yMax])}]] }
        north { return [list [expr {max($low, [$core xMin])}] [expr {[$core yMax] - $depth}] [expr {min($high, [$core xMax])}] [$core yMax]] }
        south { return [list [expr {max($low, [$core xMin])}] [$core yMin] [expr {min($high, [$core xMax])}] [expr {[$core yMin] + $depth}]] }
    }
}

# Registers and port cells of every port of an edge
proc edge_port_cells {edge} {
    set registers [dict create]
    set cells [dict create]
    foreach bterm [edge_ports $edge] {
        lassign [trace_port $bterm] found passed
        foreach inst $found {
            dict set registers [$inst getName] $inst
        }
        foreach inst $passed {
            dict set cells [$inst getName] $inst
        }
    }
    return [list [dict values $registers] [dict values $cells]]
}

# Windows of an edge's band along that edge. The edge's pins are taken in
# order in groups of port_window_pins; each window reaches halfway to the
# next group's first pin, snapped to a row or site, and the end windows
# reach the band's ends. Return each window's box followed by its ports.
proc edge_windows {edge} {
    global port_window_pins
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set core [$block getCoreArea]
    lassign [band_box $edge] x0 y0 x1 y1
    set pins {}
    foreach bterm [edge_ports $edge] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {$edge in {west east}} {
            lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $bterm]
        } else {
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
        }
    }
    set pins [lsort -integer -index 0 $pins]
    if {$edge in {west east}} {
        set low $y0
        set end $y1
        set origin [$core yMin]
        set step [$site getHeight]
    } else {
        set low $x0
        set end $x1
        set origin [$core xMin]
        set step [$site getWidth]
    }
    set size [dict get $port_window_pins $edge]
    set windows {}
    for {set first 0} {$first < [llength $pins]} {incr first $size} {
        set group [lrange $pins $first [expr {$first + $size - 1}]]
        if {$first + $size >= [llength $pins]} {
            set high $end
        } else {
            set middle [expr {([lindex $group end 0] + [lindex $pins [expr {$first + $size}] 0]) / 2}]
            set high [expr {$origin + round(double($middle - $origin) / $step) * $step}]
        }
        if {$edge in {west east}} {
            set box [list $x0 $low $x1 $high]
        } else {
            set box [list $low $y0 $high $y1]
        }
        lappend windows $box [lmap pin $group {lindex $pin 1}]
        set low $high
    }
    return $windows
}
