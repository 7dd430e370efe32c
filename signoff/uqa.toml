# Sign-off configuration of the flat block uqa; the limits come from the specification
include = ["signoff/uqa.limits.toml", "signoff/uqa.sources.toml"]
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

# Feed points at the strap ends on the die edge, from scripts/power_sources.tcl
[power]
workload = "test=workload"

# Scan chains are stitched by the flow after global placement; test_mode holds
# the root clock gates open and bypasses the reset synchronizers in scan test
# only, and scan_en opens the synthesis clock gates for shift.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added after synthesis; functional mode holds scan_en and test_mode low"

# SRAM views: the LEF adds a gate area to each input for antenna repair, and
# the Liberty is the kit's, with its 0.04 ns slew limit on address and mask
# pins, which sign-off holds every such pin to
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/tech/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Lock-up latches between clock domains in the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch at each change of clock domain in a scan chain; transparent while its launching clock is low"

# Crossings (doc/crossings.rst)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_release.stage"]
modes = ["func"]
reason = "core reset: asserted asynchronously, released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset.u_release.stage"]
modes = ["func"]
reason = "receiver reset: asserted asynchronously, released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.u_release.stage"]
modes = ["func"]
reason = "register-port reset: asserted asynchronously, released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.busy", "u_capture.full", "u_core_reset.in_reset", "u_core_sees_reg.u_level.q", "u_core_sees_rx.u_level.q",
        "u_csr.ans_level", "u_csr.irq", "u_descriptor_queue.rbin[2]", "u_descriptor_queue.rgray", "u_descriptor_queue.wbin[2]",
        "u_descriptor_queue.wgray", "u_half_owner.done", "u_late_event.toggle", "u_long_event.toggle", "u_overrun_event.toggle",
        "u_reg_reset.in_reset", "u_reg_sees_core.u_level.q", "u_regport.req_level", "u_rx_reset.in_reset", "u_rx_sees_core.u_level.q",
        "u_window_queue.rbin[4]", "u_window_queue.rgray", "u_window_queue.wbin[4]", "u_window_queue.wgray"]
reason = "levels, toggles, reset-held flags and Gray queue pointers, each into its own two- or three-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_window_queue.storage"]
to = ["u_window_queue.rdata"]
reason = "queue words are read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_descriptor_queue.storage"]
to = ["u_descriptor_queue.rdata"]
reason = "queue words are read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.ans_rdata"]
to = ["u_regport.reg_rdata"]
reason = "the answer word is held until the synchronized answer level is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regport.req_addr", "u_regport.req_we", "u_regport.req_wdata"]
to = ["u_csr.op_addr", "u_csr.host_we", "u_csr.host_wdata"]
reason = "the request word is held while the synchronized request level is up"
