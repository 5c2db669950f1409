# Place-and-route tool options

# Bound the tree's skew and the slew at the sinks. laypnr otherwise spends
# skew on timing, and its -max_sink_slew aims at 4/5 of the limit given.
set clock_tree_options [list -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew]

# Repair hold only at ends that miss the margin. laypnr otherwise pads every
# end up to about 2 ps above it, which put over 1,000 buffers on ends that
# already met hold (run 18).
set hold_repair_options [list -hold_missed_only]

# Route the edits of a routed layout: laypnr places the changed cells and
# routes the changed nets in one incremental session
proc open_edits {} {
    follow_edits
}

proc route_edits {rules} {
    return [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
}
