# Stepping C connections on stepping B's database
# Written by scripts/eco_c_patch.py from eco/stepping_c_logic.txt and eco/stepping_c_spares.txt. Do not edit.
# connect INSTANCE PIN NET moves the pin from its present net to NET
# tied INSTANCE PIN stays on its cluster's low tie

# request_or_product
connect spare_45_mux2 A0 spare_45_tie_high_net
connect spare_45_mux2 A1 u_seq.pilot_read_q
connect spare_45_mux2 S _20519_
connect spare_45_mux2 X eco_c_request_or_product
# window_keep_n
connect spare_45_oai21 A1 _20469_
connect spare_45_oai21 A2 eco_c_request_or_product
connect spare_45_oai21 B1 eco_c_window
connect spare_45_oai21 Y eco_c_window_keep_n
# window_next
connect spare_45_nand2 A _44474_
connect spare_45_nand2 B eco_c_window_keep_n
connect spare_45_nand2 Y eco_c_window_next
# window
connect spare_45_flop D eco_c_window_next
connect spare_45_flop RESET_B net6460
connect spare_45_flop Q eco_c_window
# mixed_set_n
connect spare_45_aoi21 A1 net9225
connect spare_45_aoi21 A2 eco_c_window_next
tied spare_45_aoi21 B1
connect spare_45_aoi21 Y eco_c_mixed_set_n
# mixed_set
connect spare_45_inv A eco_c_mixed_set_n
connect spare_45_inv Y eco_c_mixed_set
# mixed_set_n_1
connect spare_57_inv A eco_c_mixed_set
connect spare_57_inv Y eco_c_mixed_set_n_1
# mixed_clear_n
connect spare_69_nand2 A _44551_
connect spare_69_nand2 B net8666
connect spare_69_nand2 Y eco_c_mixed_clear_n
# mixed_keep_n
connect spare_62_nand2 A eco_c_mixed
connect spare_62_nand2 B eco_c_mixed_clear_n
connect spare_62_nand2 Y eco_c_mixed_keep_n
# mixed_next
connect spare_62_oai21 A1 eco_c_mixed_set_n_1
tied spare_62_oai21 A2
connect spare_62_oai21 B1 eco_c_mixed_keep_n
connect spare_62_oai21 Y eco_c_mixed_next
# mixed
connect spare_62_flop D eco_c_mixed_next
connect spare_62_flop RESET_B net6576
connect spare_62_flop Q eco_c_mixed
# mixed_n
connect spare_62_inv A eco_c_mixed
connect spare_62_inv Y eco_c_mixed_n
# mixed_far
connect spare_67_inv A eco_c_mixed_n
connect spare_67_inv Y eco_c_mixed_far
# mixed_read_n
connect spare_79_nand2 A net12398
connect spare_79_nand2 B eco_c_mixed_far
connect spare_79_nand2 Y eco_c_mixed_read_n
# response_bit4_n
connect spare_79_inv A _03611_
connect spare_79_inv Y eco_c_response_bit4_n
# response_bit4_next
connect spare_79_oai21 A1 net1993
connect spare_79_oai21 A2 eco_c_mixed_read_n
connect spare_79_oai21 B1 eco_c_response_bit4_n
connect spare_79_oai21 Y eco_c_response_bit4_next
# u_input.resp_data[4]_reg D
connect u_input.resp_data[4]_reg D eco_c_response_bit4_next
