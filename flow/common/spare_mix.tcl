# Spare cells: the mix of one cluster, its names and its ties, shared by the
# spare-cell stage and the check of the routed levels (scripts/check_spares.tcl).
#
# A cluster is named spare_cNN. Each of its cells is spare_cNN_KIND, with the
# kinds below, and its two tie cells spare_cNN_tielo and spare_cNN_tiehi
# drive the nets spare_cNN_lo and spare_cNN_hi. Every input of the cluster is
# on one of these nets, and every output is left open.

# kind, master, and the tie net of its inputs (lo or hi)
# - inverters and buffers at two drive strengths: an ECO's inversion, a
#   repaired slew or a delayed hold path;
# - 2- and 3-input NAND and NOR: the usual gate of a changed enable or decode;
# - AOI21, OAI21, AOI22 and OAI22: a mux or a gated term in one cell, the
#   complex gates that synthesis uses most in this design (OAI22x1 most of
#   all in the bank);
# - XOR2 and XNOR2: a changed compare, parity or hash bit;
# - two plain flip-flops (DFFHQNx1, the cell synthesis maps every register
#   to before the scan swap): a new pipeline stage or state bit.
set spare_mix {
    inv2  INVx2_ASAP7_75t_R   lo
    inv4  INVx4_ASAP7_75t_R   lo
    buf2  BUFx2_ASAP7_75t_R   lo
    buf4  BUFx4_ASAP7_75t_R   lo
    nand2 NAND2x1_ASAP7_75t_R lo
    nand3 NAND3x1_ASAP7_75t_R lo
    nor2  NOR2x1_ASAP7_75t_R  lo
    nor3  NOR3x1_ASAP7_75t_R  lo
    aoi21 AOI21x1_ASAP7_75t_R hi
    oai21 OAI21x1_ASAP7_75t_R hi
    aoi22 AOI22x1_ASAP7_75t_R hi
    oai22 OAI22x1_ASAP7_75t_R hi
    xor2  XOR2x1_ASAP7_75t_R  hi
    xnor2 XNOR2x1_ASAP7_75t_R hi
    dff0  DFFHQNx1_ASAP7_75t_R lo
    dff1  DFFHQNx1_ASAP7_75t_R lo
}

# tie cells: kind, master, output pin, net suffix
set spare_ties {
    tielo TIELOx1_ASAP7_75t_R L lo
    tiehi TIEHIx1_ASAP7_75t_R H hi
}

# Each tie net serves 18 inputs: the low net the inverters, buffers, NAND,
# NOR and both flip-flops (data and clock, so that no spare flop is a clock
# sink or toggles), the high net the AOI, OAI, XOR and XNOR gates.

proc spare_cluster_name {index} {
    return [format "spare_c%02d" $index]
}
