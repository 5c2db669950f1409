# Rehearsal edits

# Refuse a net with less setup slack than this at SS at either period,
# because a spare pair costs about 50 ps there
set slack_margin 50

# Cut a pair into the output of fetch_feed[0] on its way to queue_count, a
# register to register path of the statistics unit with large slack
insert_pair_after_register {u_stats.fetch_feed[0]} $slack_margin

# Cut a pair into the output of product_sum_i[8] of lane 3 on its way to the
# row adder, a lane datapath path with moderate slack
insert_pair_after_register {g_lane[3].u_lane.product_sum_i[8]} $slack_margin
