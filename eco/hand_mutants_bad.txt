# A failing case of make eco-hand-mutants (ECO_MUTANTS_LIST=eco/hand_mutants_bad.txt): the first
# mutant is an equivalent rewrite of the RRESP term, which no run can catch, so the target must fail.
equivalent_rresp	rtl/top/ecmp_fill_router.v	s/pin_rresp != 2'b00 | !pin_rlast/(|pin_rresp) | !pin_rlast/	id_read
id_bit0	rtl/top/ecmp_apb_regs.v	s/32'hec3a0002/32'hec3a0003/	id_read
