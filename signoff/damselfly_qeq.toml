include = "signoff/damselfly_qeq.limits.toml"
design = "designs/damselfly_qeq.json"
patience = 4

[files]
synth = "build/damselfly_qeq/1_synth.v"
odb = "build/damselfly_qeq/6_final.odb"
gds = "build/damselfly_qeq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/damselfly_qeq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/damselfly_qeq_shift.sdc"]

# Supply bumps
# Each rail has a bump every 50 um in both directions, on its own M9 straps
# (VDD straps centred at x = 7 + 25 k um, VSS at x = 5 + 25 k um), the two
# rails offset by 25 um in x.
[power]
mode = "func"
sources.VDD = [
  ["M9", 7.0, 25.0],
  ["M9", 7.0, 75.0],
  ["M9", 7.0, 125.0],
  ["M9", 7.0, 175.0],
  ["M9", 7.0, 225.0],
  ["M9", 7.0, 275.0],
  ["M9", 7.0, 325.0],
  ["M9", 7.0, 375.0],
  ["M9", 7.0, 425.0],
  ["M9", 7.0, 475.0],
  ["M9", 7.0, 525.0],
  ["M9", 7.0, 575.0],
  ["M9", 7.0, 625.0],
  ["M9", 7.0, 675.0],
  ["M9", 7.0, 725.0],
  ["M9", 7.0, 775.0],
  ["M9", 7.0, 825.0],
  ["M9", 7.0, 875.0],
  ["M9", 57.0, 25.0],
  ["M9", 57.0, 75.0],
  ["M9", 57.0, 125.0],
  ["M9", 57.0, 175.0],
  ["M9", 57.0, 225.0],
  ["M9", 57.0, 275.0],
  ["M9", 57.0, 325.0],
  ["M9", 57.0, 375.0],
  ["M9", 57.0, 425.0],
  ["M9", 57.0, 475.0],
  ["M9", 57.0, 525.0],
  ["M9", 57.0, 575.0],
  ["M9", 57.0, 625.0],
  ["M9", 57.0, 675.0],
  ["M9", 57.0, 725.0],
  ["M9", 57.0, 775.0],
  ["M9", 57.0, 825.0],
  ["M9", 57.0, 875.0],
  ["M9", 107.0, 25.0],
  ["M9", 107.0, 75.0],
  ["M9", 107.0, 125.0],
  ["M9", 107.0, 175.0],
  ["M9", 107.0, 225.0],
  ["M9", 107.0, 275.0],
  ["M9", 107.0, 325.0],
  ["M9", 107.0, 375.0],
  ["M9", 107.0, 425.0],
  ["M9", 107.0, 475.0],
  ["M9", 107.0, 525.0],
  ["M9", 107.0, 575.0],
  ["M9", 107.0, 625.0],
  ["M9", 107.0, 675.0],
  ["M9", 107.0, 725.0],
  ["M9", 107.0, 775.0],
  ["M9", 107.0, 825.0],
  ["M9", 107.0, 875.0],
  ["M9", 157.0, 25.0],
  ["M9", 157.0, 75.0],
  ["M9", 157.0, 125.0],
  ["M9", 157.0, 175.0],
  ["M9", 157.0, 225.0],
  ["M9", 157.0, 275.0],
  ["M9", 157.0, 325.0],
  ["M9", 157.0, 375.0],
  ["M9", 157.0, 425.0],
  ["M9", 157.0, 475.0],
  ["M9", 157.0, 525.0],
  ["M9", 157.0, 575.0],
  ["M9", 157.0, 625.0],
  ["M9", 157.0, 675.0],
  ["M9", 157.0, 725.0],
  ["M9", 157.0, 775.0],
  ["M9", 157.0, 825.0],
  ["M9", 157.0, 875.0],
]
sources.VSS = [
  ["M9", 30.0, 25.0],
  ["M9", 30.0, 75.0],
  ["M9", 30.0, 125.0],
  ["M9", 30.0, 175.0],
  ["M9", 30.0, 225.0],
  ["M9", 30.0, 275.0],
  ["M9", 30.0, 325.0],
  ["M9", 30.0, 375.0],
  ["M9", 30.0, 425.0],
  ["M9", 30.0, 475.0],
  ["M9", 30.0, 525.0],
  ["M9", 30.0, 575.0],
  ["M9", 30.0, 625.0],
  ["M9", 30.0, 675.0],
  ["M9", 30.0, 725.0],
  ["M9", 30.0, 775.0],
  ["M9", 30.0, 825.0],
  ["M9", 30.0, 875.0],
  ["M9", 80.0, 25.0],
  ["M9", 80.0, 75.0],
  ["M9", 80.0, 125.0],
  ["M9", 80.0, 175.0],
  ["M9", 80.0, 225.0],
  ["M9", 80.0, 275.0],
  ["M9", 80.0, 325.0],
  ["M9", 80.0, 375.0],
  ["M9", 80.0, 425.0],
  ["M9", 80.0, 475.0],
  ["M9", 80.0, 525.0],
  ["M9", 80.0, 575.0],
  ["M9", 80.0, 625.0],
  ["M9", 80.0, 675.0],
  ["M9", 80.0, 725.0],
  ["M9", 80.0, 775.0],
  ["M9", 80.0, 825.0],
  ["M9", 80.0, 875.0],
  ["M9", 130.0, 25.0],
  ["M9", 130.0, 75.0],
  ["M9", 130.0, 125.0],
  ["M9", 130.0, 175.0],
  ["M9", 130.0, 225.0],
  ["M9", 130.0, 275.0],
  ["M9", 130.0, 325.0],
  ["M9", 130.0, 375.0],
  ["M9", 130.0, 425.0],
  ["M9", 130.0, 475.0],
  ["M9", 130.0, 525.0],
  ["M9", 130.0, 575.0],
  ["M9", 130.0, 625.0],
  ["M9", 130.0, 675.0],
  ["M9", 130.0, 725.0],
  ["M9", 130.0, 775.0],
  ["M9", 130.0, 825.0],
  ["M9", 130.0, 875.0],
  ["M9", 180.0, 25.0],
  ["M9", 180.0, 75.0],
  ["M9", 180.0, 125.0],
  ["M9", 180.0, 175.0],
  ["M9", 180.0, 225.0],
  ["M9", 180.0, 275.0],
  ["M9", 180.0, 325.0],
  ["M9", 180.0, 375.0],
  ["M9", 180.0, 425.0],
  ["M9", 180.0, 475.0],
  ["M9", 180.0, 525.0],
  ["M9", 180.0, 575.0],
  ["M9", 180.0, 625.0],
  ["M9", 180.0, 675.0],
  ["M9", 180.0, 725.0],
  ["M9", 180.0, 775.0],
  ["M9", 180.0, 825.0],
  ["M9", 180.0, 875.0],
]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "qeq_partition"
lef = "build/qeq_partition/abstract/qeq_partition.lef"
gds = "build/qeq_partition/6_final.gds"
lib = { slow = "build/qeq_partition/abstract/qeq_partition_ss.lib", typical = "build/qeq_partition/abstract/qeq_partition_tt.lib", fast = "build/qeq_partition/abstract/qeq_partition_ff.lib" }

# The pair records' bits 63:45 are reserved and ignored (interface
# specification, pair records), so the top reads no logic from them.
[[allow]]
what = "unread_input"
names = ["pair_data[45]", "pair_data[46]", "pair_data[47]", "pair_data[48]", "pair_data[49]", "pair_data[50]", "pair_data[51]", "pair_data[52]", "pair_data[53]", "pair_data[54]", "pair_data[55]", "pair_data[56]", "pair_data[57]", "pair_data[58]", "pair_data[59]", "pair_data[60]", "pair_data[61]", "pair_data[62]", "pair_data[63]"]
reason = "pair_data[63:45] is reserved in the pair record and ignored by the design, as the interface specification defines it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asynchronous at the pin and passes the two-stage synchronizer before any other flip-flop"

# Ports that the specification's port limits leave out. rst_n is
# synchronized at the pin and gets the west edge's budget, the scan ports
# keep their edge's budget in functional mode, and in shift mode every
# functional port gets the scan ports' 4 ns.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
