include = "signoff/enq_top.limits.toml"
design = "designs/enq_top.json"
patience = 4

[files]
synth = "build/enq_top/results/asap7/enq_top/base/1_2_yosys.v"
odb = "build/enq_top/results/asap7/enq_top/base/6_final.odb"
gds = "build/enq_top/results/asap7/enq_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enq_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "enq_slice"
lef = "build/enq_top/slice_view/enq_slice.lef"
gds = "build/enq_slice/results/asap7/enq_slice/base/6_final.gds"
lib = { slow = "build/enq_top/slice_view/enq_slice_slow.lib", fast = "build/enq_top/slice_view/enq_slice_fast.lib", typical = "build/enq_top/slice_view/enq_slice_typical.lib" }

# ports that the specification gives no budget in functional mode
[[timing.port]]
name = "scan_in[9]"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[9]"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.455]
load_ff = 5.0

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location"
