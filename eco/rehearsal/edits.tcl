# Rehearsal edits

# Cut a pair into fetch_feed[0] on its way to queue_count, a register to
# register path of the statistics unit with 149 ps of setup slack at SS at
# 625 ps
insert_inverter_pair {u_stats._00324_}

# Cut a pair into product_sum_i[3] of lane 3 on its way to the row adder,
# a lane datapath path with 57 ps of setup slack at SS at 625 ps
insert_inverter_pair {g_lane[3].u_lane._0004_}
