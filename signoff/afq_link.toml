include = "signoff/afq_link.limits.toml"
design = "designs/afq_link.json"

[files]
synth = "build/afq_link/1_synth.v"
def = "build/afq_link/6_final.def"
gds = "build/afq_link/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/afq_link_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afq_link_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after global placement"

# The partition's own budgets. Its ports meet top registers nearby, so the north side keeps 400 ps
# outside; the south link ports abut the top's link pins, whose 409 ps budget and 30 ps of top wiring
# give 439 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "link_*"
input_ns = [0.0, 0.439]
output_ns = [0.0, 0.439]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
against = "mean"

# Power and drop over the steady state of the workload test, whose lanes and links run at one flit a
# cycle; the run's other test and the bring-up are left out.
[power]
workload = "test=workload,large_far_limits"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
