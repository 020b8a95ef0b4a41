include = "signoff/enq_slice.limits.toml"
design = "designs/enq_slice.json"

# the routed slice after its repair stage (its third round, fix); -D variant=base judges the route before it
[vars]
# the makefiles take the final round from the variant line below (flow/common/final_round.mk)
variant = "fix"

[files]
synth = "build/enq_slice/results/asap7/enq_slice/base/1_2_yosys.v"
odb = "build/enq_slice/results/asap7/enq_slice/$variant/6_final.odb"
gds = "build/enq_slice/results/asap7/enq_slice/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enq_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enq_slice.shift.sdc"]

# the kit's model ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Slice port budgets: registered at the pin, 730 ps outside, about 150 ps inside. The top drives
# every input no earlier than 30 ps after the mean clock arrival at the slice's registers.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.030, 0.730]
output_ns = [0.0, 0.730]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.030, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location"
