include = "signoff/afq_top.limits.toml"
design = "designs/afq_top.json"

[files]
synth = "build/afq_top/1_synth.v"
def = "build/afq_top/6_final.def"
gds = "build/afq_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/afq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afq_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion at the ports; each is synchronised by two flip-flops in its own domain"

# The partitions as hardened blocks, by the abstract written from the placed partition
[[macro]]
name = "afq_link"
lef = "build/afq_link/afq_link.lef"
lib = "build/afq_link/afq_link_slow.lib"

# Every other port, scan included, keeps at least the 400 ps of the partitions' north side
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
