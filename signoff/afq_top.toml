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

# Bumps of 16 um on a 43.2 um grid, VDD and VSS alternating along both axes, each
# over an M9 strap of its rail; five feed points run along the strap under each bump.
[power]
sources.VDD = [
  ["M9", 31.82, 15.6], ["M9", 31.82, 18.6], ["M9", 31.82, 21.6], ["M9", 31.82, 24.6], ["M9", 31.82, 27.6],
  ["M9", 31.82, 102.0], ["M9", 31.82, 105.0], ["M9", 31.82, 108.0], ["M9", 31.82, 111.0], ["M9", 31.82, 114.0],
  ["M9", 31.82, 188.4], ["M9", 31.82, 191.4], ["M9", 31.82, 194.4], ["M9", 31.82, 197.4], ["M9", 31.82, 200.4],
  ["M9", 75.02, 58.8], ["M9", 75.02, 61.8], ["M9", 75.02, 64.8], ["M9", 75.02, 67.8], ["M9", 75.02, 70.8],
  ["M9", 75.02, 145.2], ["M9", 75.02, 148.2], ["M9", 75.02, 151.2], ["M9", 75.02, 154.2], ["M9", 75.02, 157.2],
  ["M9", 118.22, 15.6], ["M9", 118.22, 18.6], ["M9", 118.22, 21.6], ["M9", 118.22, 24.6], ["M9", 118.22, 27.6],
  ["M9", 118.22, 102.0], ["M9", 118.22, 105.0], ["M9", 118.22, 108.0], ["M9", 118.22, 111.0], ["M9", 118.22, 114.0],
  ["M9", 118.22, 188.4], ["M9", 118.22, 191.4], ["M9", 118.22, 194.4], ["M9", 118.22, 197.4], ["M9", 118.22, 200.4],
  ["M9", 161.42, 58.8], ["M9", 161.42, 61.8], ["M9", 161.42, 64.8], ["M9", 161.42, 67.8], ["M9", 161.42, 70.8],
  ["M9", 161.42, 145.2], ["M9", 161.42, 148.2], ["M9", 161.42, 151.2], ["M9", 161.42, 154.2], ["M9", 161.42, 157.2],
  ["M9", 204.62, 15.6], ["M9", 204.62, 18.6], ["M9", 204.62, 21.6], ["M9", 204.62, 24.6], ["M9", 204.62, 27.6],
  ["M9", 204.62, 102.0], ["M9", 204.62, 105.0], ["M9", 204.62, 108.0], ["M9", 204.62, 111.0], ["M9", 204.62, 114.0],
  ["M9", 204.62, 188.4], ["M9", 204.62, 191.4], ["M9", 204.62, 194.4], ["M9", 204.62, 197.4], ["M9", 204.62, 200.4],
  ["M9", 247.82, 58.8], ["M9", 247.82, 61.8], ["M9", 247.82, 64.8], ["M9", 247.82, 67.8], ["M9", 247.82, 70.8],
  ["M9", 247.82, 145.2], ["M9", 247.82, 148.2], ["M9", 247.82, 151.2], ["M9", 247.82, 154.2], ["M9", 247.82, 157.2],
  ["M9", 291.02, 15.6], ["M9", 291.02, 18.6], ["M9", 291.02, 21.6], ["M9", 291.02, 24.6], ["M9", 291.02, 27.6],
  ["M9", 291.02, 102.0], ["M9", 291.02, 105.0], ["M9", 291.02, 108.0], ["M9", 291.02, 111.0], ["M9", 291.02, 114.0],
  ["M9", 291.02, 188.4], ["M9", 291.02, 191.4], ["M9", 291.02, 194.4], ["M9", 291.02, 197.4], ["M9", 291.02, 200.4],
  ["M9", 334.22, 58.8], ["M9", 334.22, 61.8], ["M9", 334.22, 64.8], ["M9", 334.22, 67.8], ["M9", 334.22, 70.8],
  ["M9", 334.22, 145.2], ["M9", 334.22, 148.2], ["M9", 334.22, 151.2], ["M9", 334.22, 154.2], ["M9", 334.22, 157.2],
  ["M9", 377.42, 15.6], ["M9", 377.42, 18.6], ["M9", 377.42, 21.6], ["M9", 377.42, 24.6], ["M9", 377.42, 27.6],
  ["M9", 377.42, 102.0], ["M9", 377.42, 105.0], ["M9", 377.42, 108.0], ["M9", 377.42, 111.0], ["M9", 377.42, 114.0],
  ["M9", 377.42, 188.4], ["M9", 377.42, 191.4], ["M9", 377.42, 194.4], ["M9", 377.42, 197.4], ["M9", 377.42, 200.4],
  ["M9", 420.62, 58.8], ["M9", 420.62, 61.8], ["M9", 420.62, 64.8], ["M9", 420.62, 67.8], ["M9", 420.62, 70.8],
  ["M9", 420.62, 145.2], ["M9", 420.62, 148.2], ["M9", 420.62, 151.2], ["M9", 420.62, 154.2], ["M9", 420.62, 157.2],
]
sources.VSS = [
  ["M9", 28.62, 58.8], ["M9", 28.62, 61.8], ["M9", 28.62, 64.8], ["M9", 28.62, 67.8], ["M9", 28.62, 70.8],
  ["M9", 28.62, 145.2], ["M9", 28.62, 148.2], ["M9", 28.62, 151.2], ["M9", 28.62, 154.2], ["M9", 28.62, 157.2],
  ["M9", 71.82, 15.6], ["M9", 71.82, 18.6], ["M9", 71.82, 21.6], ["M9", 71.82, 24.6], ["M9", 71.82, 27.6],
  ["M9", 71.82, 102.0], ["M9", 71.82, 105.0], ["M9", 71.82, 108.0], ["M9", 71.82, 111.0], ["M9", 71.82, 114.0],
  ["M9", 71.82, 188.4], ["M9", 71.82, 191.4], ["M9", 71.82, 194.4], ["M9", 71.82, 197.4], ["M9", 71.82, 200.4],
  ["M9", 115.02, 58.8], ["M9", 115.02, 61.8], ["M9", 115.02, 64.8], ["M9", 115.02, 67.8], ["M9", 115.02, 70.8],
  ["M9", 115.02, 145.2], ["M9", 115.02, 148.2], ["M9", 115.02, 151.2], ["M9", 115.02, 154.2], ["M9", 115.02, 157.2],
  ["M9", 158.22, 15.6], ["M9", 158.22, 18.6], ["M9", 158.22, 21.6], ["M9", 158.22, 24.6], ["M9", 158.22, 27.6],
  ["M9", 158.22, 102.0], ["M9", 158.22, 105.0], ["M9", 158.22, 108.0], ["M9", 158.22, 111.0], ["M9", 158.22, 114.0],
  ["M9", 158.22, 188.4], ["M9", 158.22, 191.4], ["M9", 158.22, 194.4], ["M9", 158.22, 197.4], ["M9", 158.22, 200.4],
  ["M9", 201.42, 58.8], ["M9", 201.42, 61.8], ["M9", 201.42, 64.8], ["M9", 201.42, 67.8], ["M9", 201.42, 70.8],
  ["M9", 201.42, 145.2], ["M9", 201.42, 148.2], ["M9", 201.42, 151.2], ["M9", 201.42, 154.2], ["M9", 201.42, 157.2],
  ["M9", 244.62, 15.6], ["M9", 244.62, 18.6], ["M9", 244.62, 21.6], ["M9", 244.62, 24.6], ["M9", 244.62, 27.6],
  ["M9", 244.62, 102.0], ["M9", 244.62, 105.0], ["M9", 244.62, 108.0], ["M9", 244.62, 111.0], ["M9", 244.62, 114.0],
  ["M9", 244.62, 188.4], ["M9", 244.62, 191.4], ["M9", 244.62, 194.4], ["M9", 244.62, 197.4], ["M9", 244.62, 200.4],
  ["M9", 287.82, 58.8], ["M9", 287.82, 61.8], ["M9", 287.82, 64.8], ["M9", 287.82, 67.8], ["M9", 287.82, 70.8],
  ["M9", 287.82, 145.2], ["M9", 287.82, 148.2], ["M9", 287.82, 151.2], ["M9", 287.82, 154.2], ["M9", 287.82, 157.2],
  ["M9", 331.02, 15.6], ["M9", 331.02, 18.6], ["M9", 331.02, 21.6], ["M9", 331.02, 24.6], ["M9", 331.02, 27.6],
  ["M9", 331.02, 102.0], ["M9", 331.02, 105.0], ["M9", 331.02, 108.0], ["M9", 331.02, 111.0], ["M9", 331.02, 114.0],
  ["M9", 331.02, 188.4], ["M9", 331.02, 191.4], ["M9", 331.02, 194.4], ["M9", 331.02, 197.4], ["M9", 331.02, 200.4],
  ["M9", 374.22, 58.8], ["M9", 374.22, 61.8], ["M9", 374.22, 64.8], ["M9", 374.22, 67.8], ["M9", 374.22, 70.8],
  ["M9", 374.22, 145.2], ["M9", 374.22, 148.2], ["M9", 374.22, 151.2], ["M9", 374.22, 154.2], ["M9", 374.22, 157.2],
  ["M9", 417.42, 15.6], ["M9", 417.42, 18.6], ["M9", 417.42, 21.6], ["M9", 417.42, 24.6], ["M9", 417.42, 27.6],
  ["M9", 417.42, 102.0], ["M9", 417.42, 105.0], ["M9", 417.42, 108.0], ["M9", 417.42, 111.0], ["M9", 417.42, 114.0],
  ["M9", 417.42, 188.4], ["M9", 417.42, 191.4], ["M9", 417.42, 194.4], ["M9", 417.42, 197.4], ["M9", 417.42, 200.4],
]
