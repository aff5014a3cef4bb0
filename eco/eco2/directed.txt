# Directed patterns of the ECO 2 logic comparison, one group per blank-line
# separated block, each taken in a random part of the patterns

# a decided CONFIG of register 4, bits [39:4] clear, nothing spilled, reset released
u_cmd_decoder.main_q[63:56] = 0x44
u_cmd_decoder.main_q[39:4] = 0
u_cmd_decoder.main_valid_q = 1
u_residency.pix_count_q[15:0] = 0
u_residency.scr_count_q[15:0] = 0
u_reset_sync.stage1_q = 1
u_reset_sync.stage2_q = 1
