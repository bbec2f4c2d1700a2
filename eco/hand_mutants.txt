# Hand mutants of the Release 1.2.1 change for make eco-hand-mutants: name, file of the patched copy,
# sed expression, runs of the patched testbench; the fields are separated by tabs.
rlast_ignored	rtl/top/ecmp_fill_router.v	s/ | !pin_rlast, pin_rid/, pin_rid/	rlast_error rlast_merged axi_error
rlast_inverted	rtl/top/ecmp_fill_router.v	s/ | !pin_rlast, pin_rid/ | pin_rlast, pin_rid/	rlast_error axi_error workload
rlast_and	rtl/top/ecmp_fill_router.v	s/!= 2'b00 | !pin_rlast/!= 2'b00 \& !pin_rlast/	rlast_error axi_error
rlast_stuck_high	rtl/top/ecmp_fill_router.v	s/pin_rlast <= m_axi_rlast;/pin_rlast <= 1'b1;/	rlast_error rlast_merged
id_bit0	rtl/top/ecmp_apb_regs.v	s/32'hec3a0002/32'hec3a0003/	id_read workload
id_released	rtl/top/ecmp_apb_regs.v	s/32'hec3a0002/32'hec3a0001/	id_read workload
