# Sign-off configuration of the 16-queue derivative
include = "signoff/qarb16.limits.toml"
design = "designs/qarb16.json"
patience = 3

[files]
synth = "build/qarb16/synth/qarb.v"
def = "build/qarb16/final/qarb.def"
gds = "build/qarb16/final/qarb.gds"

# State banks, with a model that has the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Context banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan flops and chains are added by the layout flow after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Ingress FIFO pointers and the reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_command_fifo.write_gray", "u_command_fifo.read_gray", "u_doorbell_fifo.write_gray", "u_doorbell_fifo.read_gray", "u_reset_control.acknowledge", "u_reset_control.clear_acknowledge", "u_reset_control.reset_hold", "u_reset_control.stop", "u_reset_control.clear_request", "u_reset_control.flush_reported", "u_reset_control.core_hold"]
reason = "Gray pointers of the ingress FIFOs and the single levels of the reset handshake, each through a two-stage synchronizer"

# Ingress FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.storage", "u_doorbell_fifo.storage"]
reason = "a FIFO word is read only after the synchronized write pointer covers it"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each raw reset pin feeds only its own two-stage reset synchronizer"

# LEF abstract with the reserved M6 and M7 tracks free
[[rebuilt]]
committed = "views/qarb16.lef"
built = "build/qarb16/views/qarb16.lef"

# Timing model at the slow corner
[[rebuilt]]
committed = "views/qarb16_slow.lib"
built = "build/qarb16/views/qarb16_slow.lib"

# Timing model at the fast corner
[[rebuilt]]
committed = "views/qarb16_fast.lib"
built = "build/qarb16/views/qarb16_fast.lib"
