include = "signoff/fde.limits.toml"
name = "fde-c"
design = "design_c.json"
patience = 4

[vars]
round = "1"

[files]
synth = "build/flow/7_eco.v"
odb = "build/eco_c/round$round/7_eco.odb"
gds = "build/eco_c/round$round/7_eco.gds"

# Revision C's rounds start from revision B's routed database and may size, swap the threshold voltage of, buffer,
# copy gates and buffers and move cells. Logic, ports, pins, outline, the clock tree and the supply layers above
# the signal layers stay as they were. equiv proves each round against the frozen base's netlist.
[frozen]
start = "build/eco/round1/7_eco.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "the 1.20 GHz speed grade is reached by a timing ECO on revision B's routed database"

[[mode]]
name = "func"
sdc = ["constraints/func_833.sdc"]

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

# the 1.20 GHz speed grade
[[goal]]
figure = "period_ns"
max = 0.833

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
