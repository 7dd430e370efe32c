# Sign-off configuration of the flat block uqa; the limits come from the specification
include = "signoff/uqa.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/uqa_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/uqa_scan.sdc"]

# Scan ports in functional mode, where they carry nothing: the allocation
# port's budget on the same clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[power]
workload = "test=workload"

# Scan chains are stitched by the flow after global placement; test_mode holds
# every clock gate open and bypasses the reset synchronizers in scan test only.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added after synthesis; functional mode holds scan_en and test_mode low"
