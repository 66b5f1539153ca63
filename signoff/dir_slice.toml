# ------------------------------------------------------------------
# dir_slice.toml  sign-off configuration of the directory slice
# ------------------------------------------------------------------

include = "signoff/dir_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/dir_slice.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dir_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dir_slice_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement, and scan_out is tied low in the RTL"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset asserts asynchronously and is released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses reset_sync, so the tester drives every reset of the domain from the pin"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_regs.ready", "u_regs.ack"]
reason = "ring handshake: the request and the acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.frame_write", "u_ring.frame_addr", "u_ring.frame_data"]
reason = "the frame is held from the request until the acknowledge, and is captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata", "u_regs.err"]
reason = "read data and error are held while the acknowledge is high, and are captured on the synchronized acknowledge"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
