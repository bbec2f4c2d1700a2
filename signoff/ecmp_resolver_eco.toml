# Top level after the metal-only change of Release 1.2.1 (the RLAST check and
# the ID revision): sign-off configuration. The layout is the routed top of
# Release 1.2 with spare cells reconnected and only the changed nets routed
# again; the bank is Release 1.2's. files.synth is the patched RTL,
# synthesized, so that equivalence proves the changed netlist against the new
# function.
include = "signoff/ecmp_resolver.limits.toml"
design = "designs/ecmp_resolver_eco.json"
patience = 4

[files]
synth = "build/ecmp_resolver_eco/1_synth.v"
def = "build/ecmp_resolver_eco/final/ecmp_resolver.def"
gds = "build/ecmp_resolver_eco/final/ecmp_resolver.gds"

[[mode]]
name = "func"
sdc = ["constraints/ecmp_resolver_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecmp_resolver_shift.sdc"]

# Test and reset pins have no budget of the specification's in functional
# mode. scan_en and test_mode are held by case analysis, the resets are bounded
# as asynchronous inputs, and the chains only shift at 10 ns, so the scan data
# ports get a nominal 100 ps each way.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "ecmp_bank"
lef = "build/ecmp_bank/final/ecmp_bank.lef"
gds = "build/ecmp_bank/final/ecmp_bank.gds"
lib = { slow = "build/ecmp_bank/final/ecmp_bank_ss.lib", typical = "build/ecmp_bank/final/ecmp_bank_tt.lib", fast = "build/ecmp_bank/final/ecmp_bank_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each meets a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_en is free in the shift mode, so at capture both reset pins reach the same two-flop synchronizers as in functional operation; no reset bypasses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.command_request", "u_command_core.command_ack", "u_command_core.command_busy"]
reason = "the command handshake: request toward the core, acknowledge and busy back to the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_type", "u_apb_regs.command_data"]
reason = "command words are held while the request is high and copied once the synchronized request is seen"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]"]
reason = "every read is one 16-byte INCR beat of a 16-byte aligned slice, so these fields and the low address bits are fixed"

[[allow]]
what = "unread_input"
names = ["req_hash[0]", "req_hash[1]", "req_hash[2]", "req_hash[3]", "req_hash[4]", "req_hash[5]", "req_hash[6]", "req_hash[7]", "req_hash[8]", "req_hash[9]", "req_hash[10]", "req_hash[11]", "req_hash[12]", "req_hash[13]", "req_hash[14]", "req_hash[15]", "req_hash[32]", "req_hash[33]", "req_hash[34]", "req_hash[35]", "req_hash[36]", "req_hash[37]", "req_hash[38]", "req_hash[39]", "req_hash[40]", "req_hash[41]", "req_hash[42]", "req_hash[43]", "req_hash[44]", "req_hash[45]", "req_hash[46]", "req_hash[47]", "req_hash[64]", "req_hash[65]", "req_hash[66]", "req_hash[67]", "req_hash[68]", "req_hash[69]", "req_hash[70]", "req_hash[71]", "req_hash[72]", "req_hash[73]", "req_hash[74]", "req_hash[75]", "req_hash[76]", "req_hash[77]", "req_hash[78]", "req_hash[79]"]
reason = "the bucket uses only hash bits 31 to 16 of each lane"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "the command and TABLE_BASE registers take write data bits 15 to 0, and bit 31 selects an invalidate of all groups"

# The change is made in the metal layers alone (specification, Change after
# Release 1.2): every cell keeps its master, place and orientation, fill,
# taps, the power grid, pins and outline too. Wires and vias of the routing
# layers M1 to M7 may change; the grid's own layers above them may not.
[frozen]
start = "build/ecmp_resolver/final/ecmp_resolver.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "Release 1.2.1 reconnects spare cells for the RLAST check and the ID revision; only their nets and the changed logic's nets are routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
