# Corvo-BFW sign-off configuration
include = "signoff/corvo_bfw.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/corvo_bfw/base/1_synth.v"
def = "build/flow/results/asap7/corvo_bfw/base/6_final.def"
gds = "build/flow/results/asap7/corvo_bfw/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corvo_bfw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corvo_bfw_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[power]
mode = "func"
workload = "test=workload"

# Clock and reset pins in the functional mode
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
