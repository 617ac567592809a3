# Bank 0 turned R270 (DEF E): its pins then face the west pads, not the channel
s/(g_bank\\\[0\\\]\.u_ram\.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist \+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)) [A-Z]+ ;/\1 E ;/
