# Sign-off configuration of the status merge ECO of qarb
include = "signoff/qarb_eco1.limits.toml"
design = "designs/qarb_eco1.json"
patience = 3

# The synthesized netlist is the patched RTL copy's, and the layout is the ECO's final database.
[files]
synth = "build/qarb_eco1/synth/qarb.v"
def = "build/qarb_eco1/final/qarb.def"
gds = "build/qarb_eco1/final/qarb.gds"

# Frozen layout
# The ECO starts from the frozen level's final layout. Ports, pins, outline, clock tree and placement stay, and so do
# M6 to M9 with the vias that reach them, which hold the clock trunks, the reserved tracks and the power grid.
[frozen]
start = "build/flow/final/qarb.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# Goals of the ECO
# They are the counts of the netlist edit (make eco1-edit, which writes them to eco1_edit.txt), set before the
# layout was changed. At 8 queues the edit adds 41 cells: the compare and hold terms of both ports (five XNOR2, an
# AND3, an AND5, and an inverter where the netlist has no net of the busy term), a NAND2 and an OA211 for each
# request bit, and a buffer for each of the 9 loads that it puts on a worst-path net or far from the net's other
# pins. It removes none and resizes none. Its 41 new nets and the 43 nets that gained or lost a pin are routed
# again, 84 in all. No start cell may move.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 41

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 84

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
from = ["u_command_fifo.write_gray", "u_command_fifo.read_gray", "u_doorbell_fifo.write_gray", "u_doorbell_fifo.read_gray", "u_reset_control.acknowledge", "u_reset_control.clear_acknowledge", "u_reset_control.reset_hold", "u_reset_control.stop", "u_reset_control.clear_request", "u_reset_control.flush_reported"]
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
committed = "views/qarb.lef"
built = "build/qarb_eco1/views/qarb.lef"

# Timing model at the slow corner
[[rebuilt]]
committed = "views/qarb_eco1_slow.lib"
built = "build/qarb_eco1/views/qarb_slow.lib"

# Timing model at the fast corner
[[rebuilt]]
committed = "views/qarb_eco1_fast.lib"
built = "build/qarb_eco1/views/qarb_fast.lib"
