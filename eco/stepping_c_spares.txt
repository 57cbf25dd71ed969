# Spare chosen for each gate and flip-flop of the stepping C logical patch

request_or_product   spare_45_mux2
window_keep_n        spare_45_oai21
window_next          spare_45_nand2
window               spare_45_flop
mixed_set_n          spare_45_aoi21
mixed_set            spare_45_inv
mixed_set_n_1        spare_57_inv
mixed_clear_n        spare_69_nand2
mixed_keep_n         spare_62_nand2
mixed_next           spare_62_oai21
mixed                spare_62_flop
mixed_n              spare_62_inv
mixed_far            spare_67_inv
mixed_read_n         spare_79_nand2
response_bit4_n      spare_79_inv
response_bit4_next   spare_79_oai21
