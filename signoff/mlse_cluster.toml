# the power sources are the bumps' pad footprints on M9, listed by flow/bump_sources.tcl
include = ["signoff/mlse_cluster.limits.toml", "signoff/mlse_cluster.bumps.toml"]
design = "design.json"
# six engines read flat take longer than the default time-outs
patience = 4

[files]
synth = "build/mlse_cluster/1_synth.v"
odb = "build/mlse_cluster/6_final.odb"
gds = "build/mlse_cluster/6_final.gds"

# scan ports are registered at both ends in shift mode, where they are used;
# in functional mode they carry no function and keep a nominal 100 ps outside
# the cluster. The fclk chain has the AHB-Lite budget
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# shift mode keeps the functional budgets
[[timing.port]]
name = "feed_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[mode]]
name = "func"
sdc = ["constraints/mlse_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_cluster.shift.sdc"]

# the hardened engine, by the views of its own flow
[[macro]]
name = "mlse_engine"
lef = "build/mlse_engine/views/mlse_engine.lef"
gds = "build/mlse_engine/6_final.gds"
lib = { slow = "build/mlse_engine/views/mlse_engine_SS.lib", typical = "build/mlse_engine/views/mlse_engine_TT.lib", fast = "build/mlse_engine/views/mlse_engine_FF.lib" }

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
reason = "the floorplan replaces every flop but the reset synchronizers with a scan flop, and the chains are stitched after placement; the RTL ties the top's own scan_out bits low"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_engine*.u_engine.rst_n"]
reason = "the raw core reset goes to each engine's rst_n pin, behind which the engine's own two-flop reset synchronizer takes it; the engine's sign-off judges that synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "frst_n"]
reason = "inside the top each raw reset only sets its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset", "need_taps", "u_update_receive.req", "u_update_receive.ack", "status_req", "status_ack"]
reason = "the core-in-reset flag into fclk, the update's four-phase request and acknowledge with the reload request, and the status mirror's request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_update_receive.word", "status_word"]
to = ["held_word", "fabric_status"]
reason = "a held word is loaded only while its request and acknowledge are both low and the core is out of reset, and is taken after the synchronized request rises"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave takes single transfers only and ignores burst and protection; htrans[1] alone tells an active transfer from IDLE and BUSY (Interface, Register map)"

[[allow]]
what = "unread_input"
names = ["hwdata[6]", "hwdata[7]", "hwdata[14]", "hwdata[15]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register has a field in these bits; writes to them are ignored (Interface, Register map)"

[[allow]]
what = "constant_output"
names = ["hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register has a field above bit 23, so those read bits are always 0 (Interface, Register map)"
