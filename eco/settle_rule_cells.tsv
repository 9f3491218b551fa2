# Written by make eco2-map (flow/eco_settle_map.tcl) from release 2.0's final layout.
cell	group	master	x_um	y_um	implements
spare_18_flop0	18	sg13g2_sdfrbpq_1	1682.40	835.38	u_profile.sum_changed
spare_18_flop1	18	sg13g2_sdfrbpq_1	1699.20	835.38	u_profile.dropped_slot
spare_18_mux	18	sg13g2_mux2_1	1699.68	839.16	u_profile.dropped_slot next state
spare_18_nand0	18	sg13g2_nand2_1	1684.32	839.16	~(slot_end & dropped_slot)
spare_18_oai	18	sg13g2_o21ai_1	1697.28	839.16	~(sum_changed & ~settle_end)
spare_18_nand1	18	sg13g2_nand2_1	1686.24	839.16	u_profile.sum_changed next state
spare_18_inv0	18	sg13g2_inv_1	1692.00	839.16	~save_lanes[2]
spare_18_nor0	18	sg13g2_nor2_1	1688.16	839.16	u_profile.settled_lanes[2]
spare_18_inv1	18	sg13g2_inv_1	1693.44	839.16	~save_lanes[0]
spare_18_nor1	18	sg13g2_nor2_1	1690.08	839.16	u_profile.settled_lanes[0]
spare_21_mux	21	sg13g2_mux2_1	1870.56	839.16	u_profile.settled_lanes[3]
spare_21_inv0	21	sg13g2_inv_1	1862.88	839.16	~save_lanes[1]
spare_21_nor0	21	sg13g2_nor2_1	1859.04	839.16	u_profile.settled_lanes[1]
