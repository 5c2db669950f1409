# ECO 2 edits: hold band in the backoff update

source eco/eco2/count_nets.tcl

# Build multiply_quiet[lane][group] = (count[4 group + 3 : 4 group] == 0) as
# a NOR2 of two NAND2s of the inverted bits, and register it in a spare
# flop. Group 0 first forms the inverted bit 0 from its partial selections.
#
# Each count net also feeds the budget comparison, whose paths have 11 to
# 25 ps at 625 ps on the low bits, and a tap 6 to 14 um long cost them 12 to
# 19 ps in the first trial. Take the gates that tap the count nets first,
# most critical net first (slack at SS at 625 ps on the base, from make
# eco2-survey), each by the driver of that net.
proc bit_net {lane bit} {
    return [dict get $::count_low $lane $bit]
}

foreach lane {1 0} partial {0 1} {
    set critical [lindex [dict get $count_bit0 $lane] $partial]
    take_gate nor2 [dict get $count_bit0 $lane] eco2_quiet_${lane}_0_bit0_low [centre_um [[driver_of [find_net $critical]] getInst]]
}

set pairs {
    1 0 a {eco2_quiet_1_0_bit0_low 1} 1
    1 0 b {2 3} 2
    1 1 a {4 5} 4
    0 0 b {2 3} 2
    0 0 a {eco2_quiet_0_0_bit0_low 1} 1
    0 1 a {4 5} 4
    1 2 b {10 11} 11
    1 1 b {6 7} 6
    1 3 b {14 15} 14
    1 2 a {8 9} 8
    0 1 b {6 7} 6
    1 3 a {12 13} 12
    0 2 a {8 9} 8
    0 2 b {10 11} 11
    0 3 a {12 13} 12
    0 3 b {14 15} 15
}
foreach {lane group pair bits critical} $pairs {
    set nets [lmap bit $bits {expr {[string is integer $bit] ? [bit_net $lane $bit] : $bit}}]
    set near [centre_um [[driver_of [find_net [bit_net $lane $critical]]] getInst]]
    take_gate nand2 $nets eco2_quiet_${lane}_${group}_pair_$pair $near
}

# Register each flag in the nearest free spare flop, latest count bits
# first, with the NOR2 between the pair gates and the flop
set quiet_q {}
foreach {lane group} {1 2 0 0 1 0 1 3 0 2 1 1 0 3 0 1} {
    set name eco2_quiet_${lane}_$group
    set pair_nets [list [find_net ${name}_pair_a] [find_net ${name}_pair_b]]
    lassign [drivers_centre $pair_nets] pair_x pair_y
    set flop [$block findInst [nearest_spare flop $pair_x $pair_y]]
    lassign [centre_um $flop] flop_x flop_y
    take_gate nor2 [list ${name}_pair_a ${name}_pair_b] $name [list [expr {($pair_x + $flop_x) / 2}] [expr {($pair_y + $flop_y) / 2}]]
    dict set quiet_q $lane $group [take_flop "u_stats.multiply_quiet\[$lane\]\[$group\]" $name [list $flop_x $flop_y]]
    incr edit_count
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
