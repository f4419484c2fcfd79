include = "signoff/vfe_encoder.limits.toml"
design = "designs/vfe_encoder.json"

[files]
synth = "build/synth/vfe_encoder/synth.v"
def = "build/flow/results/asap7/vfe_encoder/eco/6_final.def"
gds = "build/flow/results/asap7/vfe_encoder/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vfe_encoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfe_encoder_shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Macros elsewhere in the top, for the bench
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Port budgets
# Every port is registered on both sides: the top keeps 600 ps of the cycle,
# the encoder 400 ps, and the root gate's enable 100 ps more for the tree behind it.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ctl_phase*", "ctl_start", "sts_*", "cfg_*", "pnt_*", "mean_*", "upd_*", "wgt_*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["ctl_clk_en", "core_rst_n"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
