# hibiscus_prc metal-only change

source flow/settings.tcl

set base $build_dir/final.odb
if {[info exists ::env(ECO_BASE)] && $::env(ECO_BASE) ne ""} {
    set base $::env(ECO_BASE)
}
foreach name {ECO_EDITS ECO_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}
set edits_file $::env(ECO_EDITS)
set eco_dir $::env(ECO_DIR)
set eco_name [file tail $eco_dir]
foreach file [list $base $edits_file] {
    if {![file exists $file]} {
        error "eco: no file $file"
    }
}

set report_dir $eco_dir/reports/eco
file delete -force $report_dir
file mkdir $report_dir
set report [open $report_dir/edits.rpt w]

proc note {text} {
    puts $::report $text
    flush $::report
    puts "eco: $text"
}

# Read the base layout with both corners and the constraints
define_corners ss ff
foreach lib $liberty_files {
    read_liberty -corner ss $lib
}
foreach lib $liberty_files_fast {
    read_liberty -corner ff $lib
}
read_db $base
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
source tools/layout_hooks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
note "base $base, edits $edits_file"

# Record every instance's master, place and orientation
proc placement_list {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set before [placement_list $block]
note "[dict size $before] instances in the base"

# Index the spare cells by kind, from their names
set spare_kinds {}
foreach {kind master} $spare_cluster {
    lappend spare_kinds $kind
}
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_[0-9]+_([a-z0-9]+)$} [$inst getName] -> kind] && $kind in $spare_kinds} {
        dict lappend spares $kind $inst
    }
}
if {![dict size $spares]} {
    error "eco: the base layout holds no spare cells"
}
note "[llength [concat {*}[dict values $spares]]] spare cells of [dict size $spares] kinds"

proc cluster_of {inst} {
    regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> cluster
    return $cluster
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst x y} {
    lassign [centre $inst] cx cy
    return [expr {(abs($cx - $x) + abs($cy - $y)) / double($::dbu)}]
}

# Scan loads and the output nets of RTL registers
source eco/metal/queries.tcl

# A spare gate is free while its output is in no net and each input is on
# its cluster's tie net. A spare flop is free while its D is on the tie net
# and its output reaches scan inputs only.
proc is_free {inst} {
    set low [$::block findNet "[cluster_of $inst]_low"]
    if {$low eq "NULL"} {
        return 0
    }
    set flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$flop} {
                if {$net ne "NULL"} {
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal] && ![is_scan_load $load]} {
                            return 0
                        }
                    }
                }
            } elseif {$net ne "NULL"} {
                return 0
            }
        } elseif {!$flop || $pin eq "D"} {
            if {$net eq "NULL" || [$net getId] != [$low getId]} {
                return 0
            }
        }
    }
    return 1
}

# Find the nearest free spare of a kind to a point given in um
proc nearest_spare {kind x y} {
    if {$kind eq "tie"} {
        error "nearest_spare: the tie cell belongs to its cluster's inputs"
    }
    if {![dict exists $::spares $kind]} {
        error "nearest_spare: no spare cells of kind $kind"
    }
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    set best ""
    set best_distance 1e12
    foreach inst [dict get $::spares $kind] {
        set d [distance $inst $x $y]
        if {$d < $best_distance && [is_free $inst]} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "nearest_spare: no free spare of kind $kind"
    }
    return [$best getName]
}

# Edit a pin of a dont_touch cell or net, which the database refuses, and
# set the flags back
proc with_touch {objects body} {
    set held {}
    foreach object $objects {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    set status [catch {uplevel 1 $body} result]
    foreach object $held {
        $object setDoNotTouch 1
    }
    if {$status} {
        error $result
    }
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    set objects [list [$iterm getInst] $net]
    if {$old ne "NULL"} {
        lappend objects $old
    }
    with_touch $objects {
        $iterm disconnect
        $iterm connect $net
    }
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

set touched_nets {}
set edit_count 0
set used [dict create]

# Note a spare's pin that the change connects off its base state, and the
# RTL register that a spare flop takes
proc record_use {inst pin net {register -}} {
    set name [$inst getName]
    if {![dict exists $::used $name]} {
        dict set ::used $name register $register
        dict set ::used $name pins {}
    }
    if {$register ne "-"} {
        dict set ::used $name register $register
    }
    dict set ::used $name pins $pin [string map {\\ {}} [$net getName]]
}

proc centre_um {inst} {
    lassign [centre $inst] x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Mean place in um of the drivers of some nets
proc drivers_centre {nets} {
    set sum_x 0.0
    set sum_y 0.0
    foreach net $nets {
        lassign [centre_um [[driver_of $net] getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $nets]}] [expr {$sum_y / [llength $nets]}]]
}

# Pins of each spare kind for a two-input function of a and b; an empty
# entry stays on the cluster's tie net. The complex gates serve as a NAND2
# with one input of each pair tied, or as a NOR2 with each input twice.
set gate_forms {
    nand2 {nand0 {A a B b} nand1 {A a B b} aoi22 {A1 a A2 b} oai22 {A1 a B1 b}}
    nor2  {nor0 {A a B b} nor1 {A a B b} aoi22 {A1 a A2 a B1 b B2 b} oai22 {A1 a A2 b B1 a B2 b}}
    inv   {inv0 {A a} inv1 {A a}}
    buf   {buf {A a}}
    aoi22 {aoi22 {A1 a A2 b B1 c B2 d}}
    oai22 {oai22 {A1 a A2 b B1 c B2 d}}
    and_nor {aoi22 {A1 a A2 a B1 b B2 c} oai22 {A1 a A2 b B1 a B2 c}}
}

# and_nor gives ~(a | b & c), from either complex gate.
# The complex gates are slower, so they count as this much further away
set complex_penalty 4.0

# Take the nearest free spare that forms a function of some nets, near a
# point in um, and drive a new net from it
proc take_gate {function inputs output {near {}}} {
    if {![dict exists $::gate_forms $function]} {
        error "take_gate: no function $function"
    }
    set nets [lmap name $inputs {find_net $name}]
    if {![llength $near]} {
        set near [drivers_centre $nets]
    }
    lassign $near x y
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    set best ""
    set best_cost 1e12
    dict for {kind pins} [dict get $::gate_forms $function] {
        if {![dict exists $::spares $kind]} {
            continue
        }
        set penalty [expr {$kind in {aoi22 oai22} && $function in {nand2 nor2} ? $::complex_penalty : 0.0}]
        foreach inst [dict get $::spares $kind] {
            set cost [expr {[distance $inst $x $y] + $penalty}]
            if {$cost < $best_cost && [is_free $inst]} {
                set best $inst
                set best_cost $cost
                set best_pins $pins
            }
        }
    }
    if {$best eq ""} {
        error "take_gate: no free spare forms $function"
    }

    # Connect the inputs, then the output
    set names {a b c d}
    set low [$::block findNet "[cluster_of $best]_low"]
    foreach {pin role} $best_pins {
        set net [lindex $nets [lsearch $names $role]]
        move_pin [$best findITerm $pin] $net
        record_use $best $pin $net
        lappend ::touched_nets $net
    }
    set out [new_net $output]
    move_pin [$best findITerm Y] $out
    record_use $best Y $out
    lappend ::touched_nets $out $low
    note [format "%s %s: %s (%s), %.2f um from %.1f %.1f" $function $output [$best getName] \
        [join [lmap name $inputs {set name}] {, }] [distance $best $x $y] [lindex $near 0] [lindex $near 1]]
    return [$best getName]
}

# Take the nearest free spare flop to a point in um for an RTL register, and
# put its D on a net. Its QN keeps its chain net, whose name it returns.
proc take_flop {register d_net near} {
    lassign $near x y
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    set best ""
    set best_distance 1e12
    foreach inst [dict get $::spares flop] {
        set d [distance $inst $x $y]
        if {$d < $best_distance && [is_free $inst]} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "take_flop: no free spare flop"
    }
    set net [find_net $d_net]
    set low [$::block findNet "[cluster_of $best]_low"]
    move_pin [$best findITerm D] $net
    record_use $best D $net $register
    set q [[$best findITerm QN] getNet]
    record_use $best QN $q
    lappend ::touched_nets $net $low $q
    note [format "flop %s: %s, D on %s, QN on %s, %.2f um from %.1f %.1f" $register [$best getName] \
        $d_net [$q getName] $best_distance [lindex $near 0] [lindex $near 1]]
    return [$q getName]
}

# Move a cell's input pin to another net
proc move_load {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "move_load: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set net [find_net $net_name]
    move_pin $iterm $net
    lappend ::touched_nets $old $net
    note "load $inst_name/$pin moved from [$old getName] to $net_name"
}

# Net on a pin of an instance
proc pin_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "pin_net: no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "pin_net: $inst_name/$pin is on no net"
    }
    return [$net getName]
}

# Cut two inverters of one cluster into a net: the driver keeps the old
# net with the first inverter's input, and the functional loads move to the
# second inverter's output. Scan loads stay on the old net, so the chains
# and the shift timing stay as they are.
proc insert_inverter_pair {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "insert_inverter_pair: no net $net_name"
    }
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        error "insert_inverter_pair: $net_name is a [$net getSigType] net or dont_touch"
    }
    if {[llength [$net getBTerms]]} {
        error "insert_inverter_pair: $net_name reaches a port"
    }

    # Sort the net's pins into the driver, functional and scan loads
    set drivers {}
    set loads {}
    set scan_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } elseif {[is_scan_load $iterm]} {
            incr scan_loads
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $drivers] != 1 || ![llength $loads]} {
        error "insert_inverter_pair: $net_name has [llength $drivers] drivers and [llength $loads] functional loads"
    }
    set driver [lindex $drivers 0]

    # Aim at the middle between the driver and the mean of the loads
    lassign [centre [$driver getInst]] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set aim_x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
    set aim_y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]

    # Take the nearest cluster whose two inverters are both free
    set first ""
    foreach inst [lsort -real -index 1 [lmap inst [dict get $::spares inv0] {list $inst [distance $inst $aim_x $aim_y]}]] {
        set inst [lindex $inst 0]
        set second [$::block findInst "[cluster_of $inst]_inv1"]
        if {$second ne "NULL" && [is_free $inst] && [is_free $second]} {
            set first $inst
            break
        }
    }
    if {$first eq ""} {
        error "insert_inverter_pair: no cluster has both inverters free"
    }
    set low [$::block findNet "[cluster_of $first]_low"]

    # Rewire driver -> inv0 -> inv1 -> loads
    incr ::edit_count
    set inverted [new_net ${::eco_name}_${::edit_count}_inverted]
    set restored [new_net ${::eco_name}_${::edit_count}_restored]
    move_pin [$first findITerm A] $net
    move_pin [$first findITerm Y] $inverted
    move_pin [$second findITerm A] $inverted
    move_pin [$second findITerm Y] $restored
    record_use $first A $net
    record_use $first Y $inverted
    record_use $second A $inverted
    record_use $second Y $restored
    foreach iterm $loads {
        move_pin $iterm $restored
    }
    set nets [list $net $low $inverted $restored]
    lappend ::touched_nets {*}$nets

    note [format "edit %d: %s cut into %s with %s and %s, %.2f um from the driver %s, %d functional loads moved to %s, %d scan loads left, nets touched: %s" \
        $::edit_count $net_name [cluster_of $first] [$first getName] [$second getName] \
        [distance $first $driver_x $driver_y] [[$driver getInst] getName] [llength $loads] [$restored getName] \
        $scan_loads [join [lmap n $nets {$n getName}] {, }]]
}

# Cut a pair into the output net of an RTL register. The base timing step
# (ECO_SLACK, a file for each period) must have found the same net, with at
# least margin ps of setup slack at each period.
proc insert_pair_after_register {register margin} {
    set net [register_net $register]
    if {![info exists ::env(ECO_SLACK)] || ![llength $::env(ECO_SLACK)]} {
        error "insert_pair_after_register: ECO_SLACK names no slack file of the base"
    }
    set rows {}
    foreach file $::env(ECO_SLACK) {
        set channel [open $file]
        set found 0
        foreach line [split [read $channel] \n] {
            if {$line eq "" || [string match #* $line]} {
                continue
            }
            lassign [split $line \t] row_register row_net period slack endpoint
            if {$row_register eq $register} {
                lappend rows $row_net $period $slack $endpoint
                incr found
            }
        }
        close $channel
        if {$found != 1} {
            error "insert_pair_after_register: $file has $found rows for $register"
        }
    }

    # Print the slack at each period, then refuse a net below the margin
    set figures {}
    foreach {row_net period slack endpoint} $rows {
        if {![string is double -strict $slack]} {
            error "insert_pair_after_register: slack '$slack' of $register at $period ps is no number"
        }
        if {$row_net ne $net} {
            error "insert_pair_after_register: the base timing took $row_net for $register, the stage finds $net"
        }
        lappend figures "$slack ps at $period ps to $endpoint"
    }
    note "$register: output net $net, setup slack at SS [join $figures {, }]"
    foreach {row_net period slack endpoint} $rows {
        if {$slack < $margin} {
            error "insert_pair_after_register: $net has $slack ps of setup slack at $period ps, below the margin of $margin ps"
        }
    }
    insert_inverter_pair $net
}

# Fix every placed cell for the session, because the session takes out
# every filler that is not fixed and places any cell that it counts as
# changed
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend placed [$inst getName]
    }
}
note "[llength $placed] placed cells fixed for the session"

# Open the incremental session, then take the edits
open_edits
source $edits_file
if {!$edit_count} {
    error "eco: $edits_file made no edit"
}

# Take the wires off every touched net and route them again
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set routed [route_edits $extraction_rules]
note "routed [llength $touched_nets] touched nets, $routed"
foreach name $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

# Stop on any instance that moved, changed master, or came or went
set after [placement_list $block]
set changed {}
dict for {name held} $before {
    if {![dict exists $after $name]} {
        lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $held} {
        lappend changed "$name from {$held} to {[dict get $after $name]}"
    }
}
dict for {name held} $after {
    if {![dict exists $before $name]} {
        lappend changed "$name added"
    }
}
if {[llength $changed]} {
    foreach line [lrange $changed 0 19] {
        note "changed: $line"
    }
    error "eco: [llength $changed] instances moved, changed master, or were added or removed"
}
note "[dict size $after] instances, each with its base master, place and orientation"

# Check that every touched net with two pins or more is wired
set unrouted {}
foreach net $touched_nets {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco: touched nets left without wires: [join $unrouted {, }]"
}

# Count the router's violations, and stop on any before writing
drt::check_drc -output_file $report_dir/drc.rpt
set drc [regexp -all -line {^\s*violation type} [exec cat $report_dir/drc.rpt]]
set figures [open $report_dir/figures.txt w]
puts $figures "edits $edit_count"
puts $figures "nets_touched [llength $touched_nets]"
puts $figures "instances_changed 0"
puts $figures "router_drc $drc"
close $figures
note [string map {\n {, }} [string trim [exec cat $report_dir/figures.txt]]]
if {$drc} {
    error "eco: the router's checker finds $drc violations"
}

# Write the spares in use, with each flop's register and the nets of its
# changed pins
set list [open $report_dir/spares_used.tsv w]
puts $list "# spare\tregister\tpins off the base state"
foreach name [lsort -dictionary [dict keys $used]] {
    set pins [lmap {pin net} [dict get $used $name pins] {string cat $pin = $net}]
    puts $list "$name\t[dict get $used $name register]\t[join $pins { }]"
}
close $list
set flops [llength [lsearch -all -regexp [dict keys $used] {_flop$}]]
note "[dict size $used] spares in use ([expr {[dict size $used] - $flops}] gates, $flops flops), listed in $report_dir/spares_used.tsv"

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
close $report
