include = ["signoff/enq_top.limits.toml", "signoff/enq_top.bumps.toml"]
design = "designs/enq_top.json"
patience = 4

# -D top_work=build/NAME judges a top built in another work folder (make -f flow/top.mk TOP_WORK=...);
# the routed top after the third round of its repair stage (variant eco3); -D variant=eco2 and
# -D variant=eco judge the earlier rounds and -D variant=base the route before them
[vars]
# the makefiles take the final round from the variant line below (flow/common/final_round.mk)
slice_views = "build/enq_slice/views"
top_work = "build/enq_top"
variant = "eco3"

[files]
synth = "$top_work/results/asap7/enq_top/base/1_2_yosys.v"
odb = "$top_work/results/asap7/enq_top/$variant/6_final.odb"
gds = "$top_work/results/asap7/enq_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/enq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/enq_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the routed slice's hand-off views; CI's early checks name the views that the top writes for itself
[[macro]]
name = "enq_slice"
lef = "$slice_views/enq_slice.lef"
gds = "build/enq_slice/views/enq_slice.gds"
lib = { slow = "$slice_views/enq_slice_slow.lib", fast = "$slice_views/enq_slice_fast.lib", typical = "$slice_views/enq_slice_typical.lib" }

# Scan ports carry no data in the functional mode, so there they keep a nominal tenth of the
# period outside, and the shift mode's limits give their budget.
[[timing.port]]
name = "scan_in[9]"
modes = ["func"]
input_ns = [0.0, 0.125]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[9]"
modes = ["func"]
output_ns = [0.0, 0.125]
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.091]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.091]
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

# the configuration slave handles NONSEQ and SEQ transfers alike
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave that treats NONSEQ and SEQ alike decodes only ahb_htrans[1]"

# clock-domain crossings of the configuration unit
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.request", "u_cfg.ack", "u_cfg.q_ready"]
reason = "four-phase request and acknowledge on levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.write_hold", "u_cfg.wdata_hold", "u_cfg.addr_hold"]
reason = "fabric-side holding registers, stable from before the request rises until the acknowledge returns; the queue side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.read_data"]
reason = "queue-side read data, loaded before the acknowledge rises and read by the fabric side on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_q_n"]
to = ["u_rst_sync_q.async_stage"]
modes = ["func"]
reason = "queue reset, asserted asynchronously and released through two asynchronous-reset stages and two plain stages"

[[crossing]]
scheme = "reset"
from = ["rst_f_n"]
to = ["u_rst_sync_f.async_stage"]
modes = ["func"]
reason = "fabric reset, asserted asynchronously and released through two asynchronous-reset stages and two plain stages"
