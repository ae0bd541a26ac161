include = "signoff/fde.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "7_eco"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

# The timing ECO starts from the routed database of the routing stage: it may add buffers, resize cells and copy
# drivers, and must leave the logic, the ports and the outline as they were.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the timing ECO on the routed database changes only buffers, sizes and driver copies"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# registers on port paths within 30 ps of their mean clock arrival
[[goal]]
figure = "port_skew_ns"
max = 0.030

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers are bypassed, so both resets come straight from their ports"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_master.request", "u_regs.u_slave.acknowledge", "u_regs.u_slave.busy", "u_core_reset_sync.stage2"]
reason = "handshake bits and the synchronized core reset, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_master.request_word", "u_regs.u_slave.response_word"]
reason = "held words, captured only once the synchronized handshake bit has been seen"
