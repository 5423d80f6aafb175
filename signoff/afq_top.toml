include = "signoff/afq_top.limits.toml"
design = "designs/afq_top.json"
# The timing audit of the top's 3,111 ports took 55 minutes at 67,000 cells and passed the
# 60 minutes of the default patience (3) at 78,000
patience = 5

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
reason = "each reset is sampled at its port and synchronised by two flip-flops in its own domain"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are whole 32-bit words, so the two low byte-address bits select nothing"

# The partitions as hardened blocks, by the views and the GDS of the routed partition
[[macro]]
name = "afq_link"
lef = "build/afq_link/views/afq_link.lef"
gds = "build/afq_link/6_final.gds"
lib = { slow = "build/afq_link/views/afq_link_ss.lib", typical = "build/afq_link/views/afq_link_tt.lib", fast = "build/afq_link/views/afq_link_ff.lib" }

# Every other port, scan included, keeps at least the 400 ps of the partitions' north side
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Written by scripts/bump_sources.py from the routed top's DEF. Bumps of 16 um
# on a 43.2 um grid, VDD and VSS alternating along both axes, centred on the die
# over the M9 strap pairs. Each feeds 5 points along its own rail's strap.
[power]
sources.VDD = [
  ["M9", 33.62, 17.76], ["M9", 33.62, 20.76], ["M9", 33.62, 23.76], ["M9", 33.62, 26.76], ["M9", 33.62, 29.76],
  ["M9", 120.02, 17.76], ["M9", 120.02, 20.76], ["M9", 120.02, 23.76], ["M9", 120.02, 26.76], ["M9", 120.02, 29.76],
  ["M9", 206.42, 17.76], ["M9", 206.42, 20.76], ["M9", 206.42, 23.76], ["M9", 206.42, 26.76], ["M9", 206.42, 29.76],
  ["M9", 292.82, 17.76], ["M9", 292.82, 20.76], ["M9", 292.82, 23.76], ["M9", 292.82, 26.76], ["M9", 292.82, 29.76],
  ["M9", 379.22, 17.76], ["M9", 379.22, 20.76], ["M9", 379.22, 23.76], ["M9", 379.22, 26.76], ["M9", 379.22, 29.76],
  ["M9", 76.82, 60.96], ["M9", 76.82, 63.96], ["M9", 76.82, 66.96], ["M9", 76.82, 69.96], ["M9", 76.82, 72.96],
  ["M9", 163.22, 60.96], ["M9", 163.22, 63.96], ["M9", 163.22, 66.96], ["M9", 163.22, 69.96], ["M9", 163.22, 72.96],
  ["M9", 249.62, 60.96], ["M9", 249.62, 63.96], ["M9", 249.62, 66.96], ["M9", 249.62, 69.96], ["M9", 249.62, 72.96],
  ["M9", 336.02, 60.96], ["M9", 336.02, 63.96], ["M9", 336.02, 66.96], ["M9", 336.02, 69.96], ["M9", 336.02, 72.96],
  ["M9", 422.42, 60.96], ["M9", 422.42, 63.96], ["M9", 422.42, 66.96], ["M9", 422.42, 69.96], ["M9", 422.42, 72.96],
  ["M9", 33.62, 104.16], ["M9", 33.62, 107.16], ["M9", 33.62, 110.16], ["M9", 33.62, 113.16], ["M9", 33.62, 116.16],
  ["M9", 120.02, 104.16], ["M9", 120.02, 107.16], ["M9", 120.02, 110.16], ["M9", 120.02, 113.16], ["M9", 120.02, 116.16],
  ["M9", 206.42, 104.16], ["M9", 206.42, 107.16], ["M9", 206.42, 110.16], ["M9", 206.42, 113.16], ["M9", 206.42, 116.16],
  ["M9", 292.82, 104.16], ["M9", 292.82, 107.16], ["M9", 292.82, 110.16], ["M9", 292.82, 113.16], ["M9", 292.82, 116.16],
  ["M9", 379.22, 104.16], ["M9", 379.22, 107.16], ["M9", 379.22, 110.16], ["M9", 379.22, 113.16], ["M9", 379.22, 116.16],
  ["M9", 76.82, 147.36], ["M9", 76.82, 150.36], ["M9", 76.82, 153.36], ["M9", 76.82, 156.36], ["M9", 76.82, 159.36],
  ["M9", 163.22, 147.36], ["M9", 163.22, 150.36], ["M9", 163.22, 153.36], ["M9", 163.22, 156.36], ["M9", 163.22, 159.36],
  ["M9", 249.62, 147.36], ["M9", 249.62, 150.36], ["M9", 249.62, 153.36], ["M9", 249.62, 156.36], ["M9", 249.62, 159.36],
  ["M9", 336.02, 147.36], ["M9", 336.02, 150.36], ["M9", 336.02, 153.36], ["M9", 336.02, 156.36], ["M9", 336.02, 159.36],
  ["M9", 422.42, 147.36], ["M9", 422.42, 150.36], ["M9", 422.42, 153.36], ["M9", 422.42, 156.36], ["M9", 422.42, 159.36],
  ["M9", 33.62, 190.56], ["M9", 33.62, 193.56], ["M9", 33.62, 196.56], ["M9", 33.62, 199.56], ["M9", 33.62, 202.56],
  ["M9", 120.02, 190.56], ["M9", 120.02, 193.56], ["M9", 120.02, 196.56], ["M9", 120.02, 199.56], ["M9", 120.02, 202.56],
  ["M9", 206.42, 190.56], ["M9", 206.42, 193.56], ["M9", 206.42, 196.56], ["M9", 206.42, 199.56], ["M9", 206.42, 202.56],
  ["M9", 292.82, 190.56], ["M9", 292.82, 193.56], ["M9", 292.82, 196.56], ["M9", 292.82, 199.56], ["M9", 292.82, 202.56],
  ["M9", 379.22, 190.56], ["M9", 379.22, 193.56], ["M9", 379.22, 196.56], ["M9", 379.22, 199.56], ["M9", 379.22, 202.56],
]
sources.VSS = [
  ["M9", 71.82, 17.76], ["M9", 71.82, 20.76], ["M9", 71.82, 23.76], ["M9", 71.82, 26.76], ["M9", 71.82, 29.76],
  ["M9", 158.22, 17.76], ["M9", 158.22, 20.76], ["M9", 158.22, 23.76], ["M9", 158.22, 26.76], ["M9", 158.22, 29.76],
  ["M9", 244.62, 17.76], ["M9", 244.62, 20.76], ["M9", 244.62, 23.76], ["M9", 244.62, 26.76], ["M9", 244.62, 29.76],
  ["M9", 331.02, 17.76], ["M9", 331.02, 20.76], ["M9", 331.02, 23.76], ["M9", 331.02, 26.76], ["M9", 331.02, 29.76],
  ["M9", 417.42, 17.76], ["M9", 417.42, 20.76], ["M9", 417.42, 23.76], ["M9", 417.42, 26.76], ["M9", 417.42, 29.76],
  ["M9", 28.62, 60.96], ["M9", 28.62, 63.96], ["M9", 28.62, 66.96], ["M9", 28.62, 69.96], ["M9", 28.62, 72.96],
  ["M9", 115.02, 60.96], ["M9", 115.02, 63.96], ["M9", 115.02, 66.96], ["M9", 115.02, 69.96], ["M9", 115.02, 72.96],
  ["M9", 201.42, 60.96], ["M9", 201.42, 63.96], ["M9", 201.42, 66.96], ["M9", 201.42, 69.96], ["M9", 201.42, 72.96],
  ["M9", 287.82, 60.96], ["M9", 287.82, 63.96], ["M9", 287.82, 66.96], ["M9", 287.82, 69.96], ["M9", 287.82, 72.96],
  ["M9", 374.22, 60.96], ["M9", 374.22, 63.96], ["M9", 374.22, 66.96], ["M9", 374.22, 69.96], ["M9", 374.22, 72.96],
  ["M9", 71.82, 104.16], ["M9", 71.82, 107.16], ["M9", 71.82, 110.16], ["M9", 71.82, 113.16], ["M9", 71.82, 116.16],
  ["M9", 158.22, 104.16], ["M9", 158.22, 107.16], ["M9", 158.22, 110.16], ["M9", 158.22, 113.16], ["M9", 158.22, 116.16],
  ["M9", 244.62, 104.16], ["M9", 244.62, 107.16], ["M9", 244.62, 110.16], ["M9", 244.62, 113.16], ["M9", 244.62, 116.16],
  ["M9", 331.02, 104.16], ["M9", 331.02, 107.16], ["M9", 331.02, 110.16], ["M9", 331.02, 113.16], ["M9", 331.02, 116.16],
  ["M9", 417.42, 104.16], ["M9", 417.42, 107.16], ["M9", 417.42, 110.16], ["M9", 417.42, 113.16], ["M9", 417.42, 116.16],
  ["M9", 28.62, 147.36], ["M9", 28.62, 150.36], ["M9", 28.62, 153.36], ["M9", 28.62, 156.36], ["M9", 28.62, 159.36],
  ["M9", 115.02, 147.36], ["M9", 115.02, 150.36], ["M9", 115.02, 153.36], ["M9", 115.02, 156.36], ["M9", 115.02, 159.36],
  ["M9", 201.42, 147.36], ["M9", 201.42, 150.36], ["M9", 201.42, 153.36], ["M9", 201.42, 156.36], ["M9", 201.42, 159.36],
  ["M9", 287.82, 147.36], ["M9", 287.82, 150.36], ["M9", 287.82, 153.36], ["M9", 287.82, 156.36], ["M9", 287.82, 159.36],
  ["M9", 374.22, 147.36], ["M9", 374.22, 150.36], ["M9", 374.22, 153.36], ["M9", 374.22, 156.36], ["M9", 374.22, 159.36],
  ["M9", 71.82, 190.56], ["M9", 71.82, 193.56], ["M9", 71.82, 196.56], ["M9", 71.82, 199.56], ["M9", 71.82, 202.56],
  ["M9", 158.22, 190.56], ["M9", 158.22, 193.56], ["M9", 158.22, 196.56], ["M9", 158.22, 199.56], ["M9", 158.22, 202.56],
  ["M9", 244.62, 190.56], ["M9", 244.62, 193.56], ["M9", 244.62, 196.56], ["M9", 244.62, 199.56], ["M9", 244.62, 202.56],
  ["M9", 331.02, 190.56], ["M9", 331.02, 193.56], ["M9", 331.02, 196.56], ["M9", 331.02, 199.56], ["M9", 331.02, 202.56],
  ["M9", 417.42, 190.56], ["M9", 417.42, 193.56], ["M9", 417.42, 196.56], ["M9", 417.42, 199.56], ["M9", 417.42, 202.56],
]

# Power and drop over the steady state of the workload test, whose lanes and links run at one flit a
# cycle; the run's other tests and the bring-up are left out.
workload = "test=workload,hold_walk,large_far_limits"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
