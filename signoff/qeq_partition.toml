include = "signoff/qeq_partition.limits.toml"
design = "designs/qeq_partition.json"
patience = 2

[files]
synth = "build/qeq_partition/1_synth.v"
odb = "build/qeq_partition/6_final.odb"
gds = "build/qeq_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qeq_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qeq_partition_shift.sdc"]

# Partition port budgets, from the mean clock arrival: the top's registers in
# the next channel or cap take 600 ps of the period, the partition the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and stitched by location after placement"
