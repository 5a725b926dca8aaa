action	instance	pin	net	reason
rename	spare_5_flop_0		u_config_sync.saturation_wanted$_DFF_PP0_	saturation request waiting in the core
rename	spare_5_flop_1		u_apb_regs.out_saturated$_DFF_PP0_	STATUS.out_saturated
rename	spare_4_flop_0		u_config_sync.saturation_transfer$_DFF_P_	saturation mark beside the status transfer register
connect	spare_13_nand2_0	A	_02465_	I of the difference fits 16 bits
connect	spare_13_nand2_0	B	_02508_	Q of the difference fits 16 bits
connect	spare_13_nand2_0	Y	eco_clipped	either component clips
connect	spare_13_nand2_1	A	eco_clipped	
connect	spare_13_nand2_1	B	_02462_	output register load
connect	spare_13_nand2_1	Y	eco_saturated_beat_n	clipped beat loaded at the next edge, active low
connect	spare_13_buf2_0	A	eco_saturated_beat_n	repeater from cluster 13 to cluster 10
connect	spare_13_buf2_0	X	eco_saturated_beat_n_13	
connect	spare_10_buf2_0	A	eco_saturated_beat_n_13	repeater from cluster 10 to cluster 8
connect	spare_10_buf2_0	X	eco_saturated_beat_n_10	
connect	spare_8_buf2_0	A	eco_saturated_beat_n_10	repeater from cluster 8 to cluster 5
connect	spare_8_buf2_0	X	eco_saturated_beat_n_8	
connect	spare_5_nand2_0	A	eco_saturation_wanted_n	
connect	spare_5_nand2_0	B	eco_saturated_beat_n_8	
connect	spare_5_nand2_0	Y	eco_saturation_waiting	request waiting or arriving
connect	spare_5_inv1_0	A	eco_saturation_waiting	
connect	spare_5_inv1_0	Y	eco_saturation_waiting_n	
connect	spare_5_nor2_0	A	_01503_	handshake start
connect	spare_5_nor2_0	B	eco_saturation_waiting_n	
connect	spare_5_nor2_0	Y	eco_saturation_wanted_next	cleared by a start, else set by a clipped beat
connect	spare_5_buf1_0	A	reset_1044_449	the full core reset leaf gives one load to this buffer
connect	spare_5_buf1_0	X	eco_core_reset_5	
connect	u_ridge_tracker.fit_start_value[0][3]$_DFFE_PP0P_	RESET_B	eco_core_reset_5	load moved behind spare_5_buf1_0
connect	u_config_sync.saturation_wanted$_DFF_PP0_	CLK	clknet_0__00405_	leaf of the control gate, open at every start and clipped beat
connect	u_config_sync.saturation_wanted$_DFF_PP0_	D	eco_saturation_wanted_next	
connect	u_config_sync.saturation_wanted$_DFF_PP0_	RESET_B	eco_core_reset_5	
connect	u_config_sync.saturation_wanted$_DFF_PP0_	Q	u_config_sync.saturation_wanted	
connect	u_config_sync.saturation_wanted$_DFF_PP0_	Q_N	eco_saturation_wanted_n	
connect	spare_5_nor2_1	A	u_config_sync.status_wanted	
connect	spare_5_nor2_1	B	u_config_sync.saturation_wanted	
connect	spare_5_nor2_1	Y	eco_no_status_request	neither a status nor a saturation request waits
connect	_31989_	A2	eco_no_status_request	start term, was the inverted status request alone
connect	spare_5_nand2_1	A	_02452_	no configuration or status request pulse
connect	spare_5_nand2_1	B	eco_saturated_beat_n_8	
connect	spare_5_nand2_1	Y	eco_control_request	
connect	spare_5_inv1_1	A	eco_control_request	
connect	spare_5_inv1_1	Y	eco_no_control_request	
connect	_32941_	D	eco_no_control_request	control gate enable, now also open for a clipped beat
connect	spare_5_buf2_1	A	eco_saturation_waiting	repeater to cluster 4
connect	spare_5_buf2_1	X	eco_saturation_waiting_4	
connect	u_config_sync.saturation_transfer$_DFF_P_	CLK	clknet_2_0__f__00366_	branch of the status transfer gate, open at every start
connect	u_config_sync.saturation_transfer$_DFF_P_	D	eco_saturation_waiting_4	
connect	u_config_sync.saturation_transfer$_DFF_P_	Q	u_config_sync.saturation_transfer	
connect	spare_4_buf2_0	A	u_config_sync.saturation_transfer	repeater to cluster 5
connect	spare_4_buf2_0	X	eco_saturation_transfer_5	
connect	spare_5_nand2_3	A	_01532_	capture of the handshake on the APB side
connect	spare_5_nand2_3	B	eco_saturation_transfer_5	
connect	spare_5_nand2_3	Y	eco_saturation_capture_n	
connect	spare_5_nand2_2	A	_01571_	write to STATUS
connect	spare_5_nand2_2	B	net60007	apb_pwdata[2]
connect	spare_5_nand2_2	Y	eco_saturation_kept	no clear of bit 2 at this edge
connect	spare_5_mux2_0	S	eco_saturation_kept	flag kept unless cleared; A0 stays tied low
connect	spare_5_mux2_0	A1	u_apb_regs.out_saturated	
connect	spare_5_mux2_0	X	eco_saturation_held	
connect	spare_5_mux2_1	S	eco_saturation_capture_n	set by a capture with the mark, else held
connect	spare_5_mux2_1	A0	spare_5_tiehi_1_net	
connect	spare_5_mux2_1	A1	eco_saturation_held	
connect	spare_5_mux2_1	X	eco_out_saturated_next	
connect	u_apb_regs.out_saturated$_DFF_PP0_	CLK	_00402_	leaf of the status flags gate, open at every capture and STATUS write
connect	u_apb_regs.out_saturated$_DFF_PP0_	D	eco_out_saturated_next	
connect	u_apb_regs.out_saturated$_DFF_PP0_	RESET_B	net67114	APB reset net with four loads
connect	u_apb_regs.out_saturated$_DFF_PP0_	Q	u_apb_regs.out_saturated	
connect	u_apb_regs.out_saturated$_DFF_PP0_	Q_N	eco_out_saturated_n	
connect	spare_5_nor2_2	A	_01543_	STATUS address decode, inverted
connect	spare_5_nor2_2	B	eco_out_saturated_n	
connect	spare_5_nor2_2	Y	eco_status_read_saturated	STATUS addressed and the flag set
connect	spare_5_nor2_3	A	net64201	read data bit 2 of the other registers
connect	spare_5_nor2_3	B	eco_status_read_saturated	
connect	spare_5_nor2_3	Y	eco_read_bit2_n	
connect	spare_5_inv2_0	A	eco_read_bit2_n	
connect	spare_5_inv2_0	Y	eco_read_bit2	read data bit 2 with STATUS.out_saturated
connect	_36596_	A1	eco_read_bit2	apb_prdata[2] load term, was net64201
