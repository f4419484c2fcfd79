include = "signoff/porgy_vfe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/porgy_vfe/synth.v"
def = "build/flow/results/asap7/porgy_vfe/base/6_final.def"
gds = "build/flow/results/asap7/porgy_vfe/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/porgy_vfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/porgy_vfe_shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Hardened partitions
[[macro]]
name = "vfe_bank"

[[macro]]
name = "vfe_encoder"

# Clock and reset crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset port is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_bridge.request*"]
reason = "the bridge's request level, two flops on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_regs.acknowledge*", "u_host.u_regs.irq_level*", "core_rst$*"]
reason = "the acknowledge, the interrupt level and the core-in-reset flag, two flops each on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_bridge.hold_*"]
reason = "the held address, direction and write data stand still while the request is up, and the core reads them only once the request has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_regs.hold_rdata*", "u_host.u_regs.hold_error*"]
reason = "the held read data and error stand still while the acknowledge is up, and the bridge reads them only once the acknowledge has crossed"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Port budgets of the clocks, resets and test pins
[[timing.port]]
name = ["core_clk", "hclk", "core_rst_n", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The functional ports keep their budgets while shifting
[[timing.port]]
name = ["s_axis_pts_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["m_axis_vox_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
