# resets
set reset_pins [get_pins {u_enc_reset.stage*/RESETN u_hart_reset.stage*/RESETN}]
# Both resets assert asynchronously and are released through two-stage
# synchronizers, so the path from each reset port to its synchronizer is
# bounded by one enc_clk period. Only the ports reach these pins, so the bound
# is set by endpoint and holds where the partition is placed flat. The ports
# also reach the synchronizers that carry each reset state to the other
# clock, which the crossing bound below covers.
set_max_delay 1111 -ignore_clock_latency -to $reset_pins
# An asynchronous reset has no hold requirement at its synchronizer.
set_false_path -hold -to $reset_pins

# crossings
set first_stages [get_pins {u_fifo.u_*_to_enc.stage1*/D u_fifo.u_*_to_hart.stage1*/D}]
# The Gray pointers, the ready flag and the reset states pass between
# hart_clk and enc_clk through te_sync, and each first stage is bounded by
# one enc_clk period. This holds in shift mode too, where both trees carry
# scan_clk but capture across them is not a test path.
set_max_delay 1111 -ignore_clock_latency -to $first_stages
# A synchronizer's first stage has no hold requirement.
set_false_path -hold -to $first_stages

set fifo_entries [get_cells u_fifo.g_entry*]
set group_register [get_pins u_intake.item*/D]
# A FIFO entry is written on hart_clk and read on enc_clk only after its write
# pointer has passed the synchronizer, so the read path takes the same bound.
set_max_delay 1111 -ignore_clock_latency -from $fifo_entries -to $group_register
# An entry is not written again before its read has come back through the
# read pointer's synchronizer.
set_false_path -hold -from $fifo_entries -to $group_register
