# ECO 2 count nets

# Selected clip count of each update lane. Synthesis merged the home feed's
# selection into the budget comparison, so no net carries a count bit as
# such: bits 1 to 15 are the comparison's inverted inputs, and bit 0 is the
# OR of two partial selections. eco/eco2/count_nets.py finds them.
set count_low {
    0 {
        1 u_stats._11760_ 2 u_stats._11723_ 3 u_stats._11669_ 4 u_stats._11508_
        5 u_stats._11625_ 6 u_stats._11544_ 7 u_stats._11546_ 8 u_stats._11640_
        9 u_stats._11549_ 10 u_stats._11551_ 11 u_stats._11641_ 12 u_stats._11554_
        13 u_stats._11557_ 14 u_stats._11559_ 15 u_stats._11644_
    }
    1 {
        1 u_stats._10113_ 2 u_stats._11758_ 3 u_stats._11668_ 4 u_stats._11586_
        5 u_stats._11623_ 6 u_stats._11624_ 7 u_stats._11632_ 8 u_stats._11633_
        9 u_stats._11634_ 10 u_stats._11651_ 11 u_stats._11635_ 12 u_stats._11636_
        13 u_stats._11637_ 14 u_stats._11639_ 15 u_stats._11631_
    }
}
set count_bit0 {
    0 {u_stats._11498_ u_stats._11500_}
    1 {u_stats._11630_ u_stats._11577_}
}
