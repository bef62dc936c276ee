# ECO 2 in g05's spare cells, one gate a line, tab separated: name, cell, anchor instance whose
# place picks the spare (nearest free one of that cell), supply of the spare group, then the
# connections. A net written as =INSTANCE/PIN is the net on that pin in g05, before any change;
# any other name is a new net. "rewire" moves an existing pin onto a new net, and "register"
# names the RTL register that a spare flip-flop implements, for the equivalence checks.
#
# REVISION at 0x07: core_rdata[0] loads 1 in EXECUTE for a read of 0x07
rev_state_addr	NOR2x1	u_csr.core_rdata[0]$_DFFE_PP_	ao	A:=u_csr.state[0]$_SDFFE_PP0P_/QN	B:=u_csr.addr_q[2]$_DFFE_PP_/QN	Y:eco2_rev_s0_a2
rev_addr_low	NOR2x1	u_csr.core_rdata[0]$_DFFE_PP_	ao	A:=u_csr.addr_q[1]$_DFFE_PP_/QN	B:=u_csr.addr_q[0]$_DFFE_PP_/QN	Y:eco2_rev_a1_a0
rev_ones	NAND2x1	u_csr.core_rdata[0]$_DFFE_PP_	ao	A:eco2_rev_s0_a2	B:eco2_rev_a1_a0	Y:eco2_rev_ones_n
rev_state_write	NAND2x1	u_csr.core_rdata[0]$_DFFE_PP_	ao	A:=u_csr.state[1]$_SDFFE_PP0P_/QN	B:=u_csr.write_q$_DFFE_PP_/QN	Y:eco2_rev_s1_write
rev_addr_high	NAND2x1	u_csr.core_rdata[0]$_DFFE_PP_	ao	A:=u_csr.addr_q[5]$_DFFE_PP_/QN	B:=u_csr.addr_q[4]$_DFFE_PP_/QN	Y:eco2_rev_a5_a4
rev_addr3	INVx1	u_csr.core_rdata[0]$_DFFE_PP_	ao	A:=u_csr.addr_q[3]$_DFFE_PP_/QN	Y:eco2_rev_a3
rev_zeros_state	NOR2x1	u_csr.core_rdata[0]$_DFFE_PP_	ao	A:eco2_state_high	B:eco2_rev_s1_write	Y:eco2_rev_zeros_state
rev_zeros_addr	NOR2x1	u_csr.core_rdata[0]$_DFFE_PP_	ao	A:eco2_rev_a5_a4	B:eco2_rev_a3	Y:eco2_rev_zeros_addr
rev_zeros	NAND2x1	u_csr.core_rdata[0]$_DFFE_PP_	ao	A:eco2_rev_zeros_state	B:eco2_rev_zeros_addr	Y:eco2_rev_zeros_n
rev_read	NOR2x1	u_csr.core_rdata[0]$_DFFE_PP_	ao	A:eco2_rev_zeros_n	B:eco2_rev_ones_n	Y:eco2_rev_read
rev_data	AO22x1	u_csr.core_rdata[0]$_DFFE_PP_	ao	A1:eco2_rev_read	A2:eco2_rev_read	B1:=u_csr.core_rdata[0]$_DFFE_PP_/D	B2:=u_csr.core_rdata[0]$_DFFE_PP_/D	Y:eco2_rdata0_next
rewire	u_csr.core_rdata[0]$_DFFE_PP_/D	eco2_rdata0_next
#
# Sequencer: DRAIN decode with the core reset, and the close branch held until the register by
# the clamps has seen the region's returns held off and its return entries empty
drain_low	NOR2x1	u_csr.state[0]$_SDFFE_PP0P_	ao	A:=u_csr.state[1]$_SDFFE_PP0P_/QN	B:=u_csr.state[0]$_SDFFE_PP0P_/QN	Y:eco2_state_low
drain_high	NAND2x1	u_csr.state[3]$_SDFFE_PP0P_	ao	A:=u_csr.state[3]$_SDFFE_PP0P_/QN	B:=u_csr.state[2]$_SDFFE_PP0P_/QN	Y:eco2_state_high
drain_reset	NAND2x1	u_csr.state[0]$_SDFFE_PP0P_	ao	A:eco2_state_low	B:=_45937_/B	Y:eco2_drain_reset_n
drain	NOR2x1	u_csr.state[0]$_SDFFE_PP0P_	ao	A:eco2_drain_reset_n	B:eco2_state_high	Y:eco2_drain
drain_n	INVx1	u_csr.state[0]$_SDFFE_PP0P_	ao	A:eco2_drain	Y:eco2_drain_n
run_bist	INVx1	u_csr.run_bist$_SDFFE_PP0P_	ao	A:=u_csr.run_bist$_SDFFE_PP0P_/QN	Y:eco2_run_bist
closing	NOR2x1	u_csr.run_bist$_SDFFE_PP0P_	ao	A:=u_csr.eight_banks$_SDFFE_PP0P_/QN	B:eco2_run_bist	Y:eco2_closing
closing_n	INVx1	u_csr.run_bist$_SDFFE_PP0P_	ao	A:eco2_closing	Y:eco2_closing_n
drain_closing	NOR2x1	u_csr.state[2]$_SDFFE_PP0P_	ao	A:eco2_drain_n	B:eco2_closing_n	Y:eco2_drain_closing
close_wait_n	NAND2x1	u_csr.state[2]$_SDFFE_PP0P_	ao	A:eco2_closing	B:eco2_close_ready_far_n	Y:eco2_close_wait_term_n
close_wait	NOR2x1	u_csr.state[2]$_SDFFE_PP0P_	ao	A:eco2_drain_n	B:eco2_close_wait_term_n	Y:eco2_close_wait
close_wait_inv	INVx1	u_csr.state[2]$_SDFFE_PP0P_	ao	A:eco2_close_wait	Y:eco2_close_wait_n
#
# Hold-off register: set in DRAIN once drained for a close (the old next state of state[2]
# leaves DRAIN), kept while in DRAIN, clear with the core reset. The old next state is late, so
# it passes one gate only. A second register marks the cycle after the first. Both join the
# always-on scan chain between state[2] and head[2] of reorder lane 0, the link they lengthen
# least, on head[2]'s clock leaf and scan enable.
hold	INVx1	u_csr.state[2]$_SDFFE_PP0P_	ao	A:eco2_return_hold_n	Y:eco2_return_hold
hold_next	AO22x1	u_csr.state[2]$_SDFFE_PP0P_	ao	A1:eco2_drain_closing	A2:=u_csr.state[2]$_SDFFE_PP0P_/D	B1:eco2_drain	B2:eco2_return_hold	Y:eco2_return_hold_next
hold_register	SDFHx1	u_csr.state[2]$_SDFFE_PP0P_	ao	D:eco2_return_hold_next	QN:eco2_return_hold_n	CLK:=g_rob[0].u_rob.head[2]$_SDFF_PP0_/CLK	SE:=g_rob[0].u_rob.head[2]$_SDFF_PP0_/SE	SI:=u_csr.state[2]$_SDFFE_PP0P_/QN
hold_seen_register	SDFHx1	u_csr.state[2]$_SDFFE_PP0P_	ao	D:eco2_return_hold	QN:eco2_return_hold_seen_n	CLK:=g_rob[0].u_rob.head[2]$_SDFF_PP0_/CLK	SE:=g_rob[0].u_rob.head[2]$_SDFF_PP0_/SE	SI:eco2_return_hold_n
rewire	g_rob[0].u_rob.head[2]$_SDFF_PP0_/SI	eco2_return_hold_seen_n
register	hold_register	u_csr.return_hold
register	hold_seen_register	u_csr.return_hold_seen
hold_seen	INVx1	u_csr.state[2]$_SDFFE_PP0P_	ao	A:eco2_return_hold_seen_n	Y:eco2_return_hold_seen
hold_buffer	BUFx4	u_csr.state[2]$_SDFFE_PP0P_	ao	A:eco2_return_hold	Y:eco2_return_hold_far
hold_seen_buffer	BUFx4	u_csr.state[2]$_SDFFE_PP0P_	ao	A:eco2_return_hold_seen	Y:eco2_return_hold_seen_far
#
# Next state while waiting: DRAIN (0011) and the clamps unchanged
state0_old_n	INVx1	u_csr.state[0]$_SDFFE_PP0P_	ao	A:=u_csr.state[0]$_SDFFE_PP0P_/D	Y:eco2_state0_old_n
state0_next	NAND2x1	u_csr.state[0]$_SDFFE_PP0P_	ao	A:eco2_state0_old_n	B:eco2_close_wait_n	Y:eco2_state0_next
state1_old_n	INVx1	u_csr.state[1]$_SDFFE_PP0P_	ao	A:=u_csr.state[1]$_SDFFE_PP0P_/D	Y:eco2_state1_old_n
state1_next	NAND2x1	u_csr.state[1]$_SDFFE_PP0P_	ao	A:eco2_state1_old_n	B:eco2_close_wait_n	Y:eco2_state1_next
state2_old_n	INVx1	u_csr.state[2]$_SDFFE_PP0P_	ao	A:=u_csr.state[2]$_SDFFE_PP0P_/D	Y:eco2_state2_old_n
state2_next	NOR2x1	u_csr.state[2]$_SDFFE_PP0P_	ao	A:eco2_state2_old_n	B:eco2_close_wait	Y:eco2_state2_next
state3_old_n	INVx1	u_csr.state[3]$_SDFFE_PP0P_	ao	A:=u_csr.state[3]$_SDFFE_PP0P_/D	Y:eco2_state3_old_n
state3_next	NOR2x1	u_csr.state[3]$_SDFFE_PP0P_	ao	A:eco2_state3_old_n	B:eco2_close_wait	Y:eco2_state3_next
rewire	u_csr.state[0]$_SDFFE_PP0P_/D	eco2_state0_next
rewire	u_csr.state[1]$_SDFFE_PP0P_/D	eco2_state1_next
rewire	u_csr.state[2]$_SDFFE_PP0P_/D	eco2_state2_next
rewire	u_csr.state[3]$_SDFFE_PP0P_/D	eco2_state3_next
close_wait_buffer	BUFx4	u_csr.state[2]$_SDFFE_PP0P_	ao	A:eco2_close_wait	Y:eco2_close_wait_far
clamp_wait_n	INVx1	u_csr.clamp_open$_SDFFE_PP0P_	ao	A:eco2_close_wait_far	Y:eco2_close_wait_far_n
clamp_now	INVx1	u_csr.clamp_open$_SDFFE_PP0P_	ao	A:=u_csr.clamp_open$_SDFFE_PP0P_/QN	Y:eco2_clamp_open
clamp_next	AO22x1	u_csr.clamp_open$_SDFFE_PP0P_	ao	A1:eco2_close_wait_far	A2:eco2_clamp_open	B1:eco2_close_wait_far_n	B2:=u_csr.clamp_open$_SDFFE_PP0P_/D	Y:eco2_clamp_open_next
rewire	u_csr.clamp_open$_SDFFE_PP0P_/D	eco2_clamp_open_next
#
# Return entries of channels 4 to 7 after the clamps, all empty
busy_01	AO22x1	u_clamp.u_and[177]	ao	A1:=u_clamp.u_and[176]/Y	A2:=u_clamp.u_and[176]/Y	B1:=u_clamp.u_and[177]/Y	B2:=u_clamp.u_and[177]/Y	Y:eco2_busy_01
busy_23	AO22x1	u_clamp.u_and[179]	ao	A1:=u_clamp.u_and[178]/Y	A2:=u_clamp.u_and[178]/Y	B1:=u_clamp.u_and[179]/Y	B2:=u_clamp.u_and[179]/Y	Y:eco2_busy_23
busy_45	AO22x1	u_clamp.u_and[181]	ao	A1:=u_clamp.u_and[180]/Y	A2:=u_clamp.u_and[180]/Y	B1:=u_clamp.u_and[181]/Y	B2:=u_clamp.u_and[181]/Y	Y:eco2_busy_45
busy_67	AO22x1	u_clamp.u_and[183]	ao	A1:=u_clamp.u_and[182]/Y	A2:=u_clamp.u_and[182]/Y	B1:=u_clamp.u_and[183]/Y	B2:=u_clamp.u_and[183]/Y	Y:eco2_busy_67
busy_89	AO22x1	u_clamp.u_and[185]	ao	A1:=u_clamp.u_and[184]/Y	A2:=u_clamp.u_and[184]/Y	B1:=u_clamp.u_and[185]/Y	B2:=u_clamp.u_and[185]/Y	Y:eco2_busy_89
busy_ab	AO22x1	u_clamp.u_and[187]	ao	A1:=u_clamp.u_and[186]/Y	A2:=u_clamp.u_and[186]/Y	B1:=u_clamp.u_and[187]/Y	B2:=u_clamp.u_and[187]/Y	Y:eco2_busy_ab
idle_03	NOR2x1	u_clamp.u_and[178]	ao	A:eco2_busy_01	B:eco2_busy_23	Y:eco2_idle_03
idle_47	NOR2x1	u_clamp.u_and[182]	ao	A:eco2_busy_45	B:eco2_busy_67	Y:eco2_idle_47
idle_8b	NOR2x1	u_clamp.u_and[186]	ao	A:eco2_busy_89	B:eco2_busy_ab	Y:eco2_idle_8b
busy_07	NAND2x1	u_clamp.u_and[180]	ao	A:eco2_idle_03	B:eco2_idle_47	Y:eco2_busy_07
#
# Close register by the clamps: entries empty and returns held off in the cycle before. It joins
# the always-on chain between two return buffer data flops of bank 2 and bank 0 beside it, on
# the second one's clock leaf and scan enable.
close_ready_late	NAND2x1	u_clamp.u_and[186]	ao	A:eco2_idle_8b	B:eco2_return_hold_seen_far	Y:eco2_close_ready_late_n
close_ready_next	NOR2x1	u_clamp.u_and[180]	ao	A:eco2_busy_07	B:eco2_close_ready_late_n	Y:eco2_close_ready_next
close_ready_register	SDFHx1	u_clamp.u_and[180]	ao	D:eco2_close_ready_next	QN:eco2_close_ready_n	CLK:=u_banks_on.g_bank[0].u_bank.u_rbuf.data[111]$_DFFE_PP_/CLK	SE:=u_banks_on.g_bank[0].u_bank.u_rbuf.data[111]$_DFFE_PP_/SE	SI:=u_banks_on.g_bank[2].u_bank.u_rbuf.data[113]$_DFFE_PP_/QN
rewire	u_banks_on.g_bank[0].u_bank.u_rbuf.data[111]$_DFFE_PP_/SI	eco2_close_ready_n
register	close_ready_register	u_csr.close_ready
close_ready_buffer	BUFx4	u_clamp.u_and[180]	ao	A:eco2_close_ready_n	Y:eco2_close_ready_far_n
#
# Ready of channels 4 to 7 held low, in the region. Each return buffer's ready_q loads the OR of
# the region's reset and the hold-off, which joins the reset term of its next-state gate (an
# AO32 whose B inputs carry the reset), so the late data inputs see no extra gate.
hold_region_buffer	BUFx4	u_banks_sw.g_bank[1].u_bank.u_rbuf.ready_q$_SDFF_PP0_	sw	A:eco2_return_hold_far	Y:eco2_return_hold_region
ready_reset	AO22x1	u_banks_sw.g_bank[2].u_bank.u_rbuf.ready_q$_SDFF_PP0_	sw	A1:=rebuffer2743/Y	A2:=rebuffer2743/Y	B1:eco2_return_hold_region	B2:eco2_return_hold_region	Y:eco2_ready_reset
rewire	u_banks_sw._09034_/B1	eco2_ready_reset
rewire	u_banks_sw._09034_/B2	eco2_ready_reset
rewire	u_banks_sw._09036_/B1	eco2_ready_reset
rewire	u_banks_sw._09036_/B2	eco2_ready_reset
rewire	u_banks_sw._09038_/B1	eco2_ready_reset
rewire	u_banks_sw._09038_/B2	eco2_ready_reset
rewire	u_banks_sw._07367_/B1	eco2_ready_reset
rewire	u_banks_sw._07367_/B2	eco2_ready_reset
