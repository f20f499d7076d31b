# resets
set reset_pins [get_pins {u_enc_reset.stage*/RESETN u_hart_reset.stage*/RESETN u_fifo.u_enc_reset_hart.stage*/RESETN}]
# Both resets assert asynchronously and are released through two-stage
# synchronizers, each on its own clock, and the encoder reset also on
# hart_clk, where it stops the FIFO's writes. The path from each reset port to
# its synchronizers is bounded by one enc_clk period. Only the ports reach
# these pins, so the bound is set by endpoint and holds where the partition is
# placed flat. The hart reset also reaches the synchronizer that carries its
# state to enc_clk, which the crossing bound below covers.
set_max_delay 1111 -ignore_clock_latency -to $reset_pins
# An asynchronous reset has no hold requirement at its synchronizer.
set_false_path -hold -to $reset_pins

# crossings
set first_stages [get_pins {u_fifo.u_*_to_enc.stage1*/D u_fifo.u_*_to_hart.stage1*/D}]
# The Gray pointers, the ready flag and the hart reset state pass between
# hart_clk and enc_clk through te_sync, and each first stage is bounded by
# one enc_clk period. The bound and the hold exceptions here also apply in
# shift mode, where both trees carry scan_clk, so the hold of a capture cycle
# into these first stages and into the group register is not timed; test
# patterns mask those cells (Tuxford-TE integration notes, "Test").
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
