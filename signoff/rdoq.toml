include = "signoff/rdoq.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rdoq/synth.v"
odb = "build/rdoq/final.odb"
gds = "build/rdoq/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports that the functional budgets leave out. Scan and test ports are static
# in functional use and get the north-edge status budget; rst_n is
# asynchronous, and its zero input delay only starts its set_max_delay bound.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after placement"

# Crossings between ring_clk and clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_rate_ring.commit_req*"]
reason = "commit request of the four-phase handshake, from ring_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_table.commit_ack*"]
reason = "commit acknowledge of the four-phase handshake, from clk back into ring_clk"

# The last shadow bit also drives ring_out, and the netlist names its flop
# after that port.
[[crossing]]
scheme = "qualified"
from = ["u_rate_ring.shadow*", "u_rate_ring.ring_out"]
reason = "the pending table copies the shadow at the third clk edge after the commit edge, or after rst_n rises for a held commit, while the host keeps ring_shift low for 4 ring_clk edges and clk runs"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, asynchronous at the pin and synchronised in their own domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds both resets steady while it shifts"
