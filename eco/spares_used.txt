# Spare cells used by the metal-only ECO of release 2.2, with their roles and nets as the change script wires them
spare_write_2_sdfrtp_b  # status_register: D=eco_access_error_status_next, RESET_B=net5249, SCD=u_block_sequencer.lane_replica[61], SCE=net10295, Q=scan_chain_1_657
spare_write_2_sdfrtp_a  # enable_register: D=eco_access_error_enable_next, RESET_B=net5249, SCD=u_ping_scheduler.u_snapshot.slot_length[7][7], SCE=net10295, Q=scan_chain_1_660
spare_write_2_nand2_a  # event_gate: A=_00760_, B=net5156, Y=eco_access_error_event_n
spare_write_2_nor3_a  # upper_gate: A=_00778_, B=net806, Y=eco_access_error_upper_n
spare_write_2_nand2_d  # word_gate: A=eco_access_error_upper_n, B=net807, Y=eco_access_error_word_n
spare_write_2_inv_b  # address_inverter: A=_00769_, Y=eco_access_error_address_2_n
spare_write_2_a22oi_a  # bit_gate: A1=_00769_, A2=scan_chain_1_660, B1=eco_access_error_address_2_n, B2=scan_chain_1_657, Y=eco_access_error_bit_n
spare_write_2_nor2_d  # hit_gate: A=eco_access_error_word_n, B=eco_access_error_bit_n, Y=eco_access_error_hit
spare_write_2_a21oi_b  # read_gate: A1=_00904_, A2=eco_access_error_hit, B1=_00974_, Y=eco_access_error_read_n
spare_write_2_xor2_b  # read_inverter: A=eco_access_error_read_n, X=eco_access_error_read_next
spare_write_2_nand2_c  # write_gate: A=_00760_, B=u_apb_bridge.write, Y=eco_access_error_write_n
spare_write_2_nor2_c  # word_write_gate: A=eco_access_error_write_n, B=eco_access_error_word_n, Y=eco_access_error_word_write
spare_write_2_o21ai_a  # load_gate: A1=eco_access_error_word_write, A2=eco_access_error_word_write, B1=_00769_, Y=eco_access_error_load_n
spare_write_2_mux2_b  # enable_gate: A0=u_apb_bridge.write_data[4], A1=scan_chain_1_660, S=eco_access_error_load_n, X=eco_access_error_enable_next
spare_write_2_nand3_a  # clear_gate: A=eco_access_error_word_write, B=eco_access_error_address_2_n, C=u_apb_bridge.write_data[4], Y=eco_access_error_clear_n
spare_write_2_nand2_b  # keep_gate: A=scan_chain_1_657, B=eco_access_error_clear_n, Y=eco_access_error_keep_n
spare_write_2_o21ai_b  # status_gate: A1=eco_access_error_keep_n, A2=eco_access_error_keep_n, B1=eco_access_error_event_n, Y=eco_access_error_status_next
spare_write_2_a21oi_a  # interrupt_term_gate: A1=scan_chain_1_657, A2=scan_chain_1_660, B1=_29407_, Y=eco_access_error_interrupt_n
spare_write_2_inv_a  # interrupt_gate: A=eco_access_error_interrupt_n, Y=eco_access_error_interrupt_next
