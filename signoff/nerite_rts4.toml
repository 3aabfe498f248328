# Nerite-RTS four-channel sign-off configuration

include = "signoff/nerite_rts4.limits.toml"
design = "designs/nerite_rts4.json"
patience = 4

# Build folder of the flow, as make's BUILD_DIR (signoff run -D flow=...)
[vars]
flow = "build/nerite_rts4/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nerite_rts_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nerite_rts_shift.sdc"]

# Macros, with models that write without the kit model's OR
# The Liberty copies have the views' placeholder power groups removed, timing
# unchanged, so that the specified SRAM power stands alone (make macro-views).
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
lib = { slow = "build/views/fakeram_256x128_nopower.lib", typical = "build/views/fakeram_256x128_nopower.lib", fast = "build/views/fakeram_256x128_nopower.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
lib = { slow = "build/views/fakeregfile_64x64_nopower.lib", typical = "build/views/fakeregfile_64x64_nopower.lib", fast = "build/views/fakeregfile_64x64_nopower.lib" }

# Scan ports in functional mode, at 40% of their chain's clock
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 1.024]
output_ns = [0.0, 1.024]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# Every port in shift mode, at the functional shares of the 10 ns period
[[timing.port]]
name = ["dac_*"]
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["host_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["chirp_trigger", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after global placement; the RTL carries the scan ports with outputs tied low"

# Peak-power window of the sustained workload
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_side.u_scene_handshake.acknowledge", "u_core.u_host_side.u_scene_handshake.owned", "u_core.u_host_side.u_scene_handshake.ready_level", "u_core.u_host_side.u_scene_handshake.request"]
reason = "table ownership, commit request and acknowledge, and the core's ready level cross as levels through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_side.u_scene_handshake.held_count", "u_core.u_host_side.u_scene_handshake.held_chirps", "u_core.u_host_side.u_scene_handshake.held_scaling", "u_core.u_host_side.u_scene_handshake.held_shift"]
reason = "commit fields load only when the request rises and are taken by the core through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core.u_core_reset.stage1", "u_core.u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset port asserts asynchronously and is released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_core.u_host_side.u_host_reset_sync.stage1", "u_core.u_host_side.u_host_reset_sync.stage2"]
modes = ["func"]
reason = "the host reset port asserts asynchronously and is released through its two-stage synchronizer"

# Loop assertions, each planted wrong to show that the bench fails on it
[[fault]]
patch = "tests/faults/lane_loop_check.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/render_loop_check.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/parity_copy_check.patch"
fails = "bench"
