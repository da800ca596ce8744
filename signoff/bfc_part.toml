include = "signoff/bfc_part.limits.toml"
design = "designs/bfc_part.json"

[files]
synth = "build/flow/results/asap7/bfc_part/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bfc_part/base/6_final.odb"
gds = "build/flow/results/asap7/bfc_part/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bfc_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bfc_part.sdc"]

[[macro]]
name = "fakeram_256x128"

# Only in the top's RTL, which the partition's bench runs around it
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Link budgets
# Every link is registered at both ends, with a spine stage in the top where
# the distance needs one. The top's side keeps 450 ps of the 909 ps period for
# its flop, that flop's offset from the mean and the wire to our pin, and the
# partition keeps the other 459 ps. The same figures stand in shift.
[[timing.port]]
name = "lnk_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "wgt_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "bank_*"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ctl_shift*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "busy"
output_ns = [0.0, 0.45]

# Scan links get half the period in shift, for the tester's 1 ns and the
# top's wire from the south edge.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

# Every port, clock included: a spine buffer and its wire
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after floorplan and chains are stitched after global placement"

# With LANES 4 every lane's sample lies inside the window, so tag_first is
# always 1 once loaded and vector_last is never read. Synthesis folds those
# registers away, and the delay stage behind tag_first then holds a constant.
[[retimed]]
registers = ["tag_first*", "u_win_rd.vector_last*", "u_mac_sum.delay_tag[29]", "u_mac_sum.delay_tag[30]", "u_mac_sum.delay_tag[31]", "u_mac_sum.delay_tag[32]"]
reason = "registers that LANES 4 makes constant or unread are folded away by synthesis"
