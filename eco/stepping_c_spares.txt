# Spare chosen for each gate and flip-flop of the stepping C logical patch

request_or_product   spare_45_mux2
window_keep_n        spare_45_oai21
window_next          spare_45_nand2
window               spare_45_flop
mixed_set_n          spare_45_aoi21
mixed_set_n_1        spare_45_buf
mixed_set_n_2        spare_57_buf
mixed_set_n_3        spare_62_buf
mixed_clear          spare_69_mux2
mixed_n              spare_69_inv
mixed_next           spare_69_oai21
mixed                spare_69_flop
mixed_read_n         spare_69_nand2
mixed_read_n_1       spare_69_buf
response_bit4_n      spare_79_inv
response_bit4_next   spare_79_oai21
