include = "signoff/pmsc_slice.limits.toml"
design = "designs/pmsc_slice.json"
patience = 2

[files]
synth = "build/slice/results/asap7/pmsc_slice/base/1_2_yosys.v"
def = "build/slice/results/asap7/pmsc_slice/base/6_final.def"
gds = "build/slice/results/asap7/pmsc_slice/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/pmsc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pmsc_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/pmsc_slice_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/pmsc_slice_mbist.sdc"]

# Port budgets, derived from the top's pipeline in the slice's constraints, in every mode.
# Commands and credits leave the most to the top, for the wire to the south edge.
[[timing.port]]
name = "cmd_*"
input_ns = [0.0, 0.770]
output_ns = [0.0, 0.770]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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

[[timing.port]]
name = "disp_*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stage_*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "meta_*"
input_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sweep_done"
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clock and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# macros
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# The top's macros appear only in the bench, where the slice is tested in place.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
