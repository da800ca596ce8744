# ECO revision: the base's routed top with the early gate close after a muted
# symbol, made by flow/scripts/eco_layout.tcl
include = ["signoff/bfc_top.limits.toml", "build/eco/frozen.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/bfc_top/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/bfc_top/eco/6_final.odb"
gds = "build/flow/results/asap7/bfc_top/eco/6_final.gds"

# What the ECO leaves as it was in the base's routed top: the [frozen] table
# is written by scripts/eco_frozen.py (make eco-frozen) from the ECO layout's
# record of changes on the base at hand, so that its exceptions name the
# cells of that base and no other.

[[mode]]
name = "func"
sdc = ["flow/constraints/bfc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bfc_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "bfc_part"
lef = "build/flow/results/asap7/bfc_part/base/bfc_part.lef"
gds = "build/flow/results/asap7/bfc_part/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/bfc_part/base/bfc_part_slow.lib", typical = "build/flow/results/asap7/bfc_part/base/bfc_part_typ.lib", fast = "build/flow/results/asap7/bfc_part/base/bfc_part_fast.lib" }

# Shift keeps the specification's functional budgets
[[timing.port]]
name = "s_axis_ant_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "m_axis_lyr_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "srs_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "slot_strobe"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports carry nothing in func and get a token 100 ps there. In shift the
# tester gets a fifth of the 5 ns period on each side.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]

# Resets
# Sign-off searches func only. In shift, test_mode bypasses the synchronizers
# and the tester drives both resets directly.
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins and released through sync_2ff in their own domains"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.req_level_q", "u_reg_if.ack_level_q"]
reason = "four-phase request and acknowledge levels, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.access_we_q", "u_reg_if.access_word_q", "u_reg_if.access_data_q", "u_reg_if.read_data_q"]
reason = "captured before the level they travel with is raised and held until it is acknowledged"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after floorplan and chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 3, so those write data bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axis_ant_tuser[21]", "s_axis_ant_tuser[22]", "s_axis_ant_tuser[23]"]
reason = "reserved tuser bits, zero by the interface"

[[allow]]
what = "constant_output"
names = ["m_axis_lyr_tuser[19]", "m_axis_lyr_tuser[20]", "m_axis_lyr_tuser[21]", "m_axis_lyr_tuser[22]", "m_axis_lyr_tuser[23]"]
reason = "reserved tuser bits, driven zero by the interface"

[[allow]]
what = "constant_output"
names = ["reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "above bit 19 only the chip identifier 0x42464301 is read, and these of its bits are zero"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit words, so the two low bits select nothing"

[[allow]]
what = "latch"
names = ["scan_lockup_19_0", "scan_lockup_19_1"]
reason = "scan lock-up latches before and after the root gate enable flops near the end of chain 19, which carry shift data only"
