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

[[allow]]
what = "unread_input"
names = ["wgt_data[125]", "wgt_data[126]", "wgt_data[127]"]
reason = "the top of each weight row is zero padding"
