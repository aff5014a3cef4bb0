# ECO 2 on revision B's final layout, in the spare cells' functions
# Lines: gate NAME FUNCTION OUTPUT INPUTS (spare pin order, LOW keeps the tie),
# flop NAME REGISTER D QN, move INSTANCE PIN NET, port PORT NET, near CELL
# PORT... (a cell drawn towards ports), and reach, the farthest a spare may lie
# from the pins it joins (um).
reach 60

# existing nets that the patch reads
#   main_q[59:56], the register field: _03565_ ~59, _13597_ 58, _03563_ ~57, _03562_ ~56
#   main_q[3:0], the value: _13389_ 3, _13385_ 2; _00336_ ~3 .. _00333_ ~0
#   zero checks of the value: _13604_ [7:4], _13606_ [14:8], net5008 not [31:15], _13626_ [39:32]
#   nothing spilled: _13602_ pixel counts, _13613_ scratch counts
#   _13636_ refusal term (1 for registers 4 to 7), _26431_ reset released and CONFIG decided,
#   _10987_ reset released

# AxCACHE legal: allocate bits clear, or modifiable set
gate type_high   nand2 eco2_type_high   _00336_ _00335_
gate type_legal  nand2 eco2_type_legal  eco2_type_high _00334_

# register 4, the value's zero check, nothing spilled
gate reg_high    nand2 eco2_reg_high_n  _03565_ _13597_
gate reg_low     nand2 eco2_reg_low_n   _03563_ _03562_
gate zero_low    nand2 eco2_zero_low_n  _13604_ _13606_
gate zero_pix    nand2 eco2_zero_pix_n  _13626_ _13602_
gate scr_type    nand2 eco2_scr_type_n  _13613_ eco2_type_legal
gate reg_4       nor2  eco2_reg_4       eco2_reg_high_n eco2_reg_low_n
gate zero_mid    nor2  eco2_zero_mid    eco2_zero_low_n net5008
gate legal       nor2  eco2_legal       eco2_zero_pix_n eco2_scr_type_n
gate reg_zero    nand2 eco2_reg_zero_n  eco2_reg_4 eco2_zero_mid
gate legal_inv   inv   eco2_legal_n     eco2_legal
gate accept      nor2  eco2_accept      eco2_reg_zero_n eco2_legal_n

# a legal register-4 write is no longer refused: answer and error
gate refused_inv inv   eco2_refused_old_n _13636_
gate refused     nor2  eco2_refused     eco2_refused_old_n eco2_accept
move _52354_   C1 eco2_refused
move remap5053 A1 eco2_refused

# AXI_CACHE load, and the value held under the synchronous reset
gate load_n      nand2 eco2_load_n      _26431_ eco2_accept

# The register lies near its ports, about 95 um east of the decoder, where the
# port paths' short budget allows one inverter and the port buffers. Spare
# buffers carry the load term, the reset and the value east, so that no
# decoder net gains a long wire. Bits 0 and 1 (ports near y = 68 um) and bits
# 2 and 3 (near y = 16 um) each get their own load term.
gate far_load_a  buf   eco2_far_load_a_n eco2_load_n
gate far_load_b  buf   eco2_far_load_b_n eco2_load_n
gate far_rst     buf   eco2_far_rst     _10987_
gate far_v0      buf   eco2_far_v0_n    _00333_
gate far_v1      buf   eco2_far_v1_n    _00334_
gate far_v2      buf   eco2_far_v2_n    _00335_
gate far_v3      buf   eco2_far_v3_n    _00336_
gate load_a      inv   eco2_load_a      eco2_far_load_a_n
gate load_b      inv   eco2_load_b      eco2_far_load_b_n
gate rst_n       inv   eco2_far_rst_n   eco2_far_rst

# held value, or the reset value while the reset is applied
gate held_0      nor2  eco2_held_0_n    eco2_cache_0 eco2_far_rst_n
gate held_1      nor2  eco2_held_1_n    eco2_cache_1 eco2_far_rst_n
gate held_2      nand2 eco2_held_2_n    eco2_cache_2 eco2_far_rst
gate held_3      nand2 eco2_held_3_n    eco2_cache_3 eco2_far_rst

# AXI_CACHE, reset value 4'b0011
gate next_0      aoi22 eco2_cache_0_d   eco2_load_a eco2_far_v0_n eco2_far_load_a_n eco2_held_0_n
gate next_1      aoi22 eco2_cache_1_d   eco2_load_a eco2_far_v1_n eco2_far_load_a_n eco2_held_1_n
gate next_2      oai22 eco2_cache_2_d   eco2_far_load_b_n eco2_far_v2_n eco2_load_b eco2_held_2_n
gate next_3      oai22 eco2_cache_3_d   eco2_far_load_b_n eco2_far_v3_n eco2_load_b eco2_held_3_n
flop cache_0     u_cmd_decoder.axi_cache[0] eco2_cache_0_d eco2_cache_0_qn
flop cache_1     u_cmd_decoder.axi_cache[1] eco2_cache_1_d eco2_cache_1_qn
flop cache_2     u_cmd_decoder.axi_cache[2] eco2_cache_2_d eco2_cache_2_qn
flop cache_3     u_cmd_decoder.axi_cache[3] eco2_cache_3_d eco2_cache_3_qn
near cache_0     m_axi_awcache[0] m_axi_arcache[0]
near cache_1     m_axi_awcache[1] m_axi_arcache[1]
near cache_2     m_axi_awcache[2] m_axi_arcache[2]
near cache_3     m_axi_awcache[3] m_axi_arcache[3]
near next_0      m_axi_awcache[0] m_axi_arcache[0]
near next_1      m_axi_awcache[1] m_axi_arcache[1]
near next_2      m_axi_awcache[2] m_axi_arcache[2]
near next_3      m_axi_awcache[3] m_axi_arcache[3]
near load_a      m_axi_awcache[0] m_axi_awcache[1]
near load_b      m_axi_awcache[2] m_axi_awcache[3]
near held_0      m_axi_awcache[0] m_axi_arcache[0]
near held_1      m_axi_awcache[1] m_axi_arcache[1]
near held_2      m_axi_awcache[2] m_axi_arcache[2]
near held_3      m_axi_awcache[3] m_axi_arcache[3]

# port drive, one spare buffer a port
gate out_0       inv   eco2_cache_0     eco2_cache_0_qn
gate out_1       inv   eco2_cache_1     eco2_cache_1_qn
gate out_2       inv   eco2_cache_2     eco2_cache_2_qn
gate out_3       inv   eco2_cache_3     eco2_cache_3_qn
port m_axi_awcache[0] eco2_cache_0
port m_axi_arcache[0] eco2_cache_0
port m_axi_awcache[1] eco2_cache_1
port m_axi_arcache[1] eco2_cache_1
port m_axi_awcache[2] eco2_cache_2
port m_axi_arcache[2] eco2_cache_2
port m_axi_awcache[3] eco2_cache_3
port m_axi_arcache[3] eco2_cache_3

# version 2: bits 28 and 29 of the IDCODE from the opposite tie cells beside
# their drivers (u_rev0_lo and u_rev1_hi)
move _59935_ C2 _36226_
move _59937_ C2 _36227_
