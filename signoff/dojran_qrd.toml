include = "signoff/dojran_qrd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/model/fakeram7_64x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each domain's reset is asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift both domains run on clk and the resets are held inactive by the tester"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the synchronized core reset clears the APB side's acknowledge and core-alive synchronizers asynchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req"]
reason = "APB request level into the core domain through u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "core acknowledge level back into the APB domain through u_apb_bridge.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr", "u_apb_bridge.req_write", "u_apb_bridge.req_wdata"]
reason = "request address, direction and write data are held while req is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_data", "u_regs.rsp_error"]
reason = "response data and error are held while ack is high"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after synthesis and the chains are stitched by placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB bridge starts a transfer on psel alone and ends it with pready, so penable carries nothing that it needs; the port stays for the bus's signal set"

# EXTRA BENCHES
# Watches the engine's clock gate cells from inside the design, which the design's own bench may not do
[[extra_bench]]
top = "stall_gate_tb"
files = ["tb/qrd_bench.sv", "tests/stall_gate/stall_gate_tb.sv"]
plusargs = ["+test=bus +seed=11"]

# HAND-OFF VIEWS
# Built by make handoff from the final database; the committed copies are what the chip team takes.
[[rebuilt]]
committed = "views/dojran_qrd.lef"
built = "build/handoff/dojran_qrd.lef"

[[rebuilt]]
committed = "views/dojran_qrd_ss.lib"
built = "build/handoff/dojran_qrd_ss.lib"

[[rebuilt]]
committed = "views/dojran_qrd_ff.lib"
built = "build/handoff/dojran_qrd_ff.lib"
