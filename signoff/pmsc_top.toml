include = "signoff/pmsc_top.limits.toml"
design = "design.json"
patience = 3

[vars]
top = "build/top/results/asap7/pmsc_top/base"
final = "7_eco"
slice = "build/slice/results/asap7/pmsc_slice/base"
views = "build/slice/views"

[files]
synth = "$top/1_2_yosys.v"
def = "$top/$final.def"
gds = "$top/$final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/pmsc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pmsc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/pmsc_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/pmsc_top_mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["flow/sdc/pmsc_top_jtag.sdc"]

# The budgets of the interface ports hold in shift too, at the shift clocks.
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "swap_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tms"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tdi"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tdo"
modes = ["shift", "capture"]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The system releases hresetn on an hclk edge, so it has the AHB budget.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan ports, 40% of the core clock outside
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, asynchronous resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# macros
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "pmsc_slice"
lef = "$views/pmsc_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$views/pmsc_slice_slow.lib", typical = "$views/pmsc_slice_typical.lib", fast = "$views/pmsc_slice_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# slice field of a slow read tag
[[allow]]
what = "unread_input"
names = ["swap_slow_rd_tag[2]", "swap_slow_rd_tag[3]"]
reason = "metadata beats come only on the fast read path; a slow beat with a metadata tag is taken and dropped, so its slice field is never used"

# lockup latches of the block chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a block chain passes between clock branches, inserted by the scan stitch"

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode takes the resets straight from their ports, and the tester changes them only between clock pulses"

[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n", "hresetn"]
to = ["u_resets.*"]
reason = "each clock domain takes the raw resets through pmsc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
to = ["u_tap.*"]
reason = "the TAP resets at once on trst_n or rst_n, as IEEE 1149.1 asks, and leaves reset on tck only after the release of rst_n has passed its pmsc_reset_sync"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "hresetn is released on an hclk edge, so the register file's hclk registers take it as a synchronous reset, and only the core clock takes it through pmsc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "synthesis builds each reset bypass mux with a consensus term, which leaves a structural path from rst_n past its pmsc_reset_sync that test_mode = 0 blocks logically; the command valids drop with rst_n at once"

# levels and toggles
[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "u_ahb_regs.busy_level", "u_ahb_regs.done_toggle", "u_ahb_regs.u_config.acknowledge", "u_ahb_regs.u_config.request", "u_ahb_regs.u_counters.acknowledge", "u_ahb_regs.u_counters.request", "u_ahb_regs.u_mode.acknowledge", "u_ahb_regs.u_mode.request", "u_mbist_ctrl.mbist_ran", "u_mbist_ctrl.tap_status_toggle", "u_tap.tap_mbist_req_toggle", "u_tap.tap_status_ack"]
reason = "single-bit levels and handshake toggles, each into a two-flop pmsc_sync"

# held words
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_mode.held", "u_ahb_regs.u_counters.held", "u_ahb_regs.u_config.held"]
to = ["u_ahb_regs.u_mode.dst_data", "u_ahb_regs.u_counters.dst_data", "u_ahb_regs.u_config.dst_data"]
reason = "held words of the register file's crossings, loaded only on the synchronized request toggle of their handshake"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.tap_status_data"]
to = ["u_tap.status"]
reason = "MBIST status word held until the TAP returns the acknowledge of its synchronized toggle, and captured on that toggle"

[[crossing]]
scheme = "qualified"
from = ["u_tap.tap_mbist_pattern"]
to = ["u_mbist_ctrl.request_pattern"]
reason = "pattern bit held with the start request and sampled after the request's synchronized toggle"

# Bumps on the 50 um grid of the routed outline (297.756 x 186.84 um, 24 bumps), each feeding the
# straps of its net under its 16 um pad; 'make top-bumps' prints this table anew after a change
# of the outline.
[power]
sources.VDD = [
  ["M9", 22.0, 19.0],
  ["M9", 22.0, 25.0],
  ["M9", 22.0, 31.0],
  ["M9", 32.0, 19.0],
  ["M9", 32.0, 25.0],
  ["M9", 32.0, 31.0],
  ["M9", 22.0, 119.0],
  ["M9", 22.0, 125.0],
  ["M9", 22.0, 131.0],
  ["M9", 32.0, 119.0],
  ["M9", 32.0, 125.0],
  ["M9", 32.0, 131.0],
  ["M9", 72.0, 69.0],
  ["M9", 72.0, 75.0],
  ["M9", 72.0, 81.0],
  ["M9", 82.0, 69.0],
  ["M9", 82.0, 75.0],
  ["M9", 82.0, 81.0],
  ["M9", 72.0, 169.0],
  ["M9", 72.0, 175.0],
  ["M9", 72.0, 181.0],
  ["M9", 82.0, 169.0],
  ["M9", 82.0, 175.0],
  ["M9", 82.0, 181.0],
  ["M9", 122.0, 19.0],
  ["M9", 122.0, 25.0],
  ["M9", 122.0, 31.0],
  ["M9", 132.0, 19.0],
  ["M9", 132.0, 25.0],
  ["M9", 132.0, 31.0],
  ["M9", 122.0, 119.0],
  ["M9", 122.0, 125.0],
  ["M9", 122.0, 131.0],
  ["M9", 132.0, 119.0],
  ["M9", 132.0, 125.0],
  ["M9", 132.0, 131.0],
  ["M9", 172.0, 69.0],
  ["M9", 172.0, 75.0],
  ["M9", 172.0, 81.0],
  ["M9", 182.0, 69.0],
  ["M9", 182.0, 75.0],
  ["M9", 182.0, 81.0],
  ["M9", 172.0, 169.0],
  ["M9", 172.0, 175.0],
  ["M9", 172.0, 181.0],
  ["M9", 182.0, 169.0],
  ["M9", 182.0, 175.0],
  ["M9", 182.0, 181.0],
  ["M9", 222.0, 19.0],
  ["M9", 222.0, 25.0],
  ["M9", 222.0, 31.0],
  ["M9", 232.0, 19.0],
  ["M9", 232.0, 25.0],
  ["M9", 232.0, 31.0],
  ["M9", 222.0, 119.0],
  ["M9", 222.0, 125.0],
  ["M9", 222.0, 131.0],
  ["M9", 232.0, 119.0],
  ["M9", 232.0, 125.0],
  ["M9", 232.0, 131.0],
  ["M9", 272.0, 69.0],
  ["M9", 272.0, 75.0],
  ["M9", 272.0, 81.0],
  ["M9", 282.0, 69.0],
  ["M9", 282.0, 75.0],
  ["M9", 282.0, 81.0],
  ["M9", 272.0, 169.0],
  ["M9", 272.0, 175.0],
  ["M9", 272.0, 181.0],
  ["M9", 282.0, 169.0],
  ["M9", 282.0, 175.0],
  ["M9", 282.0, 181.0],
]
sources.VSS = [
  ["M9", 17.0, 69.0],
  ["M9", 17.0, 75.0],
  ["M9", 17.0, 81.0],
  ["M9", 27.0, 69.0],
  ["M9", 27.0, 75.0],
  ["M9", 27.0, 81.0],
  ["M9", 17.0, 169.0],
  ["M9", 17.0, 175.0],
  ["M9", 17.0, 181.0],
  ["M9", 27.0, 169.0],
  ["M9", 27.0, 175.0],
  ["M9", 27.0, 181.0],
  ["M9", 67.0, 19.0],
  ["M9", 67.0, 25.0],
  ["M9", 67.0, 31.0],
  ["M9", 77.0, 19.0],
  ["M9", 77.0, 25.0],
  ["M9", 77.0, 31.0],
  ["M9", 67.0, 119.0],
  ["M9", 67.0, 125.0],
  ["M9", 67.0, 131.0],
  ["M9", 77.0, 119.0],
  ["M9", 77.0, 125.0],
  ["M9", 77.0, 131.0],
  ["M9", 117.0, 69.0],
  ["M9", 117.0, 75.0],
  ["M9", 117.0, 81.0],
  ["M9", 127.0, 69.0],
  ["M9", 127.0, 75.0],
  ["M9", 127.0, 81.0],
  ["M9", 117.0, 169.0],
  ["M9", 117.0, 175.0],
  ["M9", 117.0, 181.0],
  ["M9", 127.0, 169.0],
  ["M9", 127.0, 175.0],
  ["M9", 127.0, 181.0],
  ["M9", 167.0, 19.0],
  ["M9", 167.0, 25.0],
  ["M9", 167.0, 31.0],
  ["M9", 177.0, 19.0],
  ["M9", 177.0, 25.0],
  ["M9", 177.0, 31.0],
  ["M9", 167.0, 119.0],
  ["M9", 167.0, 125.0],
  ["M9", 167.0, 131.0],
  ["M9", 177.0, 119.0],
  ["M9", 177.0, 125.0],
  ["M9", 177.0, 131.0],
  ["M9", 217.0, 69.0],
  ["M9", 217.0, 75.0],
  ["M9", 217.0, 81.0],
  ["M9", 227.0, 69.0],
  ["M9", 227.0, 75.0],
  ["M9", 227.0, 81.0],
  ["M9", 217.0, 169.0],
  ["M9", 217.0, 175.0],
  ["M9", 217.0, 181.0],
  ["M9", 227.0, 169.0],
  ["M9", 227.0, 175.0],
  ["M9", 227.0, 181.0],
  ["M9", 267.0, 19.0],
  ["M9", 267.0, 25.0],
  ["M9", 267.0, 31.0],
  ["M9", 277.0, 19.0],
  ["M9", 277.0, 25.0],
  ["M9", 277.0, 31.0],
  ["M9", 267.0, 119.0],
  ["M9", 267.0, 125.0],
  ["M9", 267.0, 131.0],
  ["M9", 277.0, 119.0],
  ["M9", 277.0, 125.0],
  ["M9", 277.0, 131.0],
]
