# ECO 2 edits: hold band in the backoff update

source eco/eco2/count_nets.tcl

# Build multiply_quiet[lane][group] = (count[4 group + 3 : 4 group] == 0) as
# a NOR2 of two NAND2s of the inverted bits, and register it in the nearest
# free spare flop. The NAND2s sit by the count nets, and the NOR2 between
# them and the flop.
proc quiet_group {lane group} {
    set low [dict get $::count_low $lane]
    set name eco2_quiet_${lane}_$group
    set bits [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]]
    if {$group == 0} {
        take_gate nor2 [dict get $::count_bit0 $lane] ${name}_bit0_low
        set inverted [list ${name}_bit0_low {*}[lmap bit [lrange $bits 1 end] {dict get $low $bit}]]
    } else {
        set inverted [lmap bit $bits {dict get $low $bit}]
    }
    set taps [drivers_centre [lmap net $inverted {find_net $net}]]
    set flop [$::block findInst [nearest_spare flop {*}$taps]]
    take_gate nand2 [lrange $inverted 0 1] ${name}_pair_a
    take_gate nand2 [lrange $inverted 2 3] ${name}_pair_b
    lassign [drivers_centre [list [find_net ${name}_pair_a] [find_net ${name}_pair_b]]] pair_x pair_y
    lassign [centre_um $flop] flop_x flop_y
    take_gate nor2 [list ${name}_pair_a ${name}_pair_b] $name [list [expr {($pair_x + $flop_x) / 2}] [expr {($pair_y + $flop_y) / 2}]]
    incr ::edit_count
    dict set ::quiet_q $lane $group [take_flop "u_stats.multiply_quiet\[$lane\]\[$group\]" $name [centre_um $flop]]
}

# Latest count bits first, so that they take the nearest spares
set quiet_q {}
foreach {lane group} {1 2 0 0 1 0 1 3 0 2 1 1 0 3 0 1} {
    quiet_group $lane $group
}

# Qualify select_valid's D with (multiply_over | every group quiet). Each
# flop's QN is 1 for a nonzero group.
foreach lane {0 1} {
    set name eco2_hold_$lane
    set q [dict get $quiet_q $lane]
    take_gate nor2 [list [dict get $q 0] [dict get $q 1]] ${name}_quiet_low
    take_gate nor2 [list [dict get $q 2] [dict get $q 3]] ${name}_quiet_high
    take_gate nand2 [list ${name}_quiet_low ${name}_quiet_high] ${name}_clipped

    set valid "u_stats.select_valid\\\[$lane\\\]\$_SDFF_PP0_"
    set over "u_stats.multiply_over\\\[$lane\\\]\$_DFF_P_"
    set near [centre_um [$block findInst $valid]]
    take_gate inv [list [pin_net $valid D]] ${name}_invalid $near
    take_gate and_nor [list ${name}_invalid [pin_net $over QN] ${name}_clipped] ${name}_valid $near
    move_load $valid D ${name}_valid
    incr edit_count
}
