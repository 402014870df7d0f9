# Registers of the patched RTL on spare cells of release 2.1
config_reset_sync/stage1	spare_r1_c2_sdfh_0
config_reset_sync/stage2	spare_r1_c2_sdfh_1
