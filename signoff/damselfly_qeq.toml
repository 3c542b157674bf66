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
