include = ["signoff/swale_doa.limits.toml", "signoff/bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/final/final.odb"
gds = "build/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray", "u_loader.flush_ack"]
reason = "FIFO Gray pointers and the flush acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.flush_request"]
to = ["u_loader.u_request_sync.stage"]
reason = "flush request from its own ingress register into the loader's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.memory"]
reason = "FIFO words, read only after the synchronized write pointer shows them written and stable"

[[crossing]]
scheme = "reset"
from = ["rst_fe_n"]
to = ["u_rst_fe.sync_stage"]
reason = "front-end reset port into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.sync_stage"]
reason = "core reset port into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.hold_stage[1]"]
reason = "core reset level into the ingress's three-flop synchronizer"
