# Corvo-BFW sign-off configuration
include = "signoff/corvo_bfw.limits.toml"
design = "design.json"
patience = 4

# Layout variant under build/flow, for trials beside the product's own
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/corvo_bfw/$variant/1_synth.v"
def = "build/flow/results/asap7/corvo_bfw/$variant/6_final.def"
gds = "build/flow/results/asap7/corvo_bfw/$variant/6_final.gds"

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

# The four-lane grade's outline, pins and pin order, from release 1.5 on
# The four-lane grade's outline is derived at 48% from its frozen netlist, and its pins keep release 1.1's names,
# edges, order and layers at new places. Its die, rows and pins are held to a DEF that scripts/start_def.py
# wrote from the floorplan of its freeze (make floorplan at the commit that froze the outline).
[frozen]
start = "signoff/release_1_5_start.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Goals of the four-lane grade at 1.0 GHz, releases 1.5 and 1.6
# The deadline keeps about 3% of room at four lanes, and the die is 3% below the three-lane die of releases 1.0 to
# 1.3. The workload energy is release 1.4's, since the same work in fewer cycles must take no more, and the power
# is release 1.3's, the envelope that a chip's supply already serves for this block.
[[goal]]
figure = "bench_deadline_cycles"
max = 18000

[[goal]]
figure = "grade_die_area_um2"
value = "die_area_um2"
max = 51500

[[goal]]
figure = "workload_energy_nj"
max = 7548

[[goal]]
figure = "power_mw"
max = 82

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link.config_acknowledge", "u_link.status_request", "u_ring.config_request", "u_ring.status_acknowledge"]
gated_by = ["u_link.return_awaited", "u_ring.return_awaited"]
reason = "request and acknowledge toggles of the configuration and status handshakes, three-stage synchronizers on the far side, so that a toggle cleared by a reset arrives no earlier than that reset; the synchronizers are also cleared while each end waits for the other side's view of its own reset to come back (return_awaited, set by the synchronized reset)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1_q", "u_ring_reset.stage2_q"]
reason = "ring reset pin, asserted asynchronously and released through the ring domain's reset synchronizer; test_mode, held low in this mode, blocks its scan bypass cell, so the core domain sees only the synchronized ring reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q"]
reason = "core reset pin, asserted asynchronously and released through the core domain's reset synchronizer; test_mode, held low in this mode, blocks its scan bypass cell, so the ring domain sees only the synchronized core reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage4_q", "u_link.u_ring_reset_sync.stage4_q", "u_ring.u_core_reset_sync.stage4_q", "u_ring_reset.stage4_q"]
reason = "each domain's synchronized reset, carried into the other domain through a reset synchronizer there"

[[crossing]]
scheme = "qualified"
from = ["u_link.status_held"]
to = ["u_ring.status_value"]
reason = "status word held stable while its request toggle crosses; captured on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_held"]
to = ["u_link.cfg_comb", "u_link.cfg_prb_code", "u_link.cfg_root", "u_link.cfg_sym_code", "u_link.cfg_users"]
reason = "committed configuration held stable while its request toggle crosses; copied on the synchronized toggle"

# Own checks, each shown failing on a planted fault
[[fault]]
patch = "tests/faults/weight_valid_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
patch = "tests/faults/idft_gate_reset.patch"
command = "make gate-reset-rtl"
says = "GATE RESET FAIL"

[[fault]]
patch = "tests/faults/reset_sync_first_stage.patch"
command = "make resets"
says = "RESET TRACE FAIL"

[[fault]]
patch = "tests/faults/loader_half_reset.patch"
command = "make equiv-units EQUIV_UNITS=corvo_vector_loader"
says = "corvo_vector_loader NOT EQUIVALENT"

[[fault]]
name = "dropped_model_arc"
build = "python3 scripts/break_model.py build/views/corvo_bfw_ss.lib"
command = "make check-views"
says = "weight_tready setup arc missing in the model"
needs = ["build/flow/results/asap7/corvo_bfw/base/6_final.odb", "build/flow/results/asap7/corvo_bfw/base/6_final.spef"]

# Hand-off views, held equal to a rebuild
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Scan ports in the functional mode, where scan_en holds them idle
[[timing.port]]
name = "scan_in[16]"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out[16]"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
