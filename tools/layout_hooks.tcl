# Place-and-route tool options

# Bound the tree's skew and the slew at the sinks. laypnr otherwise spends
# skew on timing, and its -max_sink_slew aims at 4/5 of the limit given.
set clock_tree_options [list -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew]
