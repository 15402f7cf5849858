include = "signoff/mlse_engine.limits.toml"
design = "designs/mlse_engine.json"
# 62,000 cells and seven SRAMs take longer than the default time-outs
patience = 3

[files]
synth = "build/mlse_engine/1_synth.v"
odb = "build/mlse_engine/6_final.odb"
gds = "build/mlse_engine/6_final.gds"

# every port is registered on both sides of the boundary and driven from the top's spine
[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/mlse_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_engine.shift.sdc"]

# the kit's models of these macros do not match their views, so the project's own are used
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# the virus load keeps every engine on two windows, so power is counted over the steady
# state that the workload run prints: whole rounds of 2N windows after the window buffers
# fill and before the feed ends, in which the bench checks that no slot stands idle
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan replaces every flop but the reset synchronizer with a scan flop, and the chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the raw core reset only sets the engine's own two-flop reset synchronizer"
