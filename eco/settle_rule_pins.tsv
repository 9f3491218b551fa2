# Written by make eco2-map (flow/eco_settle_map.tcl) from release 2.0's final layout.
cell	pin	old_net	new_net	signal
spare_18_flop0	D	spare_18_lo0	settle_sum_changed_next	sum_changed next state
spare_18_flop0	RESET_B	spare_18_hi0	core_reset_level0_587_net	core reset
spare_18_flop1	D	spare_18_lo0	settle_dropped_slot_next	dropped_slot next state
spare_18_flop1	RESET_B	spare_18_hi0	core_reset_level0_587_net	core reset
spare_18_mux	S	spare_18_lo3	net5605	slot_end
spare_18_mux	A0	spare_18_lo3	spare_18_flop1_Q	dropped_slot
spare_18_mux	A1	spare_18_lo3	u_profile\/next_drop_update	next_drop_update
spare_18_mux	X	-	settle_dropped_slot_next	dropped_slot next state
spare_18_nand0	A	spare_18_lo0	net5605	slot_end
spare_18_nand0	B	spare_18_lo0	spare_18_flop1_Q	dropped_slot
spare_18_nand0	Y	-	settle_dropped_slot_end_n	~(slot_end & dropped_slot)
spare_18_oai	A1	spare_18_lo2	settle_dropped_slot_end_n	~(slot_end & dropped_slot)
spare_18_oai	A2	spare_18_lo2	u_profile\/next_drop_update	next_drop_update
spare_18_oai	B1	spare_18_lo2	spare_18_flop0_Q	sum_changed
spare_18_oai	Y	-	settle_sum_changed_held_n	~(sum_changed & ~settle_end)
spare_18_nand1	A	spare_18_lo0	_04369_	~valid_clear
spare_18_nand1	B	spare_18_lo0	settle_sum_changed_held_n	~(sum_changed & ~settle_end)
spare_18_nand1	Y	-	settle_sum_changed_next	sum_changed next state
spare_18_inv0	A	spare_18_lo1	u_profile\/save_lanes\[2\]	save_lanes[2]
spare_18_inv0	Y	-	settle_save_lanes_n_2	~save_lanes[2]
spare_18_nor0	A	spare_18_lo1	settle_save_lanes_n_2	~save_lanes[2]
spare_18_nor0	B	spare_18_lo1	spare_18_flop0_Q	sum_changed
spare_18_nor0	Y	-	settle_settled_lanes_2	settled_lanes[2]
_33448_	B	u_profile\/save_lanes\[2\]	settle_settled_lanes_2	settled_lanes[2]
spare_18_inv1	A	spare_18_lo1	u_profile\/save_lanes\[0\]	save_lanes[0]
spare_18_inv1	Y	-	settle_save_lanes_n_0	~save_lanes[0]
spare_18_nor1	A	spare_18_lo1	settle_save_lanes_n_0	~save_lanes[0]
spare_18_nor1	B	spare_18_lo1	spare_18_flop0_Q	sum_changed
spare_18_nor1	Y	-	settle_settled_lanes_0	settled_lanes[0]
_33449_	B	u_profile\/save_lanes\[0\]	settle_settled_lanes_0	settled_lanes[0]
spare_21_mux	S	spare_21_lo3	spare_18_flop0_Q	sum_changed
spare_21_mux	A0	spare_21_lo3	u_profile\/save_lanes\[3\]	save_lanes[3]
spare_21_mux	X	-	settle_settled_lanes_3	settled_lanes[3]
_33447_	C	u_profile\/save_lanes\[3\]	settle_settled_lanes_3	settled_lanes[3]
spare_21_inv0	A	spare_21_lo1	u_profile\/save_lanes\[1\]	save_lanes[1]
spare_21_inv0	Y	-	settle_save_lanes_n_1	~save_lanes[1]
spare_21_nor0	A	spare_21_lo1	settle_save_lanes_n_1	~save_lanes[1]
spare_21_nor0	B	spare_21_lo1	spare_18_flop0_Q	sum_changed
spare_21_nor0	Y	-	settle_settled_lanes_1	settled_lanes[1]
_33444_	A	u_profile\/save_lanes\[1\]	settle_settled_lanes_1	settled_lanes[1]
