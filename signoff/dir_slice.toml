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
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cmp_data[18]", "cmp_data[19]", "cmp_data[20]", "cmp_data[21]", "cmp_data[22]", "cmp_data[23]", "cmp_data[24]", "cmp_data[25]", "cmp_data[26]", "cmp_data[27]", "cmp_data[28]", "cmp_data[29]", "cmp_data[30]", "cmp_data[31]",
          "l3_data[0]", "l3_data[1]",
          "l3_data[61]", "l3_data[62]", "l3_data[63]"]
reason = "reserved completion bits and L3 request bits are sent as zero, and the L3 opcode has only its read code in use (interface, sections 3.4 and 3.5)"

[[allow]]
what   = "unread_input"
names  = ["req_data[62]", "req_data[63]", "req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]",
          "srsp_data[8]", "srsp_data[9]", "srsp_data[10]", "srsp_data[11]", "srsp_data[12]", "srsp_data[13]", "srsp_data[14]", "srsp_data[15]", "srsp_data[16]", "srsp_data[17]", "srsp_data[18]", "srsp_data[19]", "srsp_data[20]", "srsp_data[21]", "srsp_data[22]", "srsp_data[23]"]
reason = "reserved request and response bits are ignored, and the response kind is not needed because the slice only counts responses (interface, sections 3.1 and 3.3)"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# Synthesis that may merge equal registers folds the second copy of
# each output port register into the first. The copies rule of the
# cell check must catch it.
[[fault]]
name    = "merged_port_registers"
patch   = "tools/faults/merged_port_registers.patch"
build   = "make synth THREADS=4"
command = "make check-cells"
says    = "check_cells: FAIL copies u_outq.u_cmp.u_port_a and u_outq.u_cmp.u_port_b differ"
needs   = ["build/synth/dir_slice.v", "build/libs/*_SS_nldm_*.lib"]

# Restricted libraries that keep one SLVT flop on the approved list
[[fault]]
name    = "approved_slvt_flop"
patch   = "tests/faults/approved_slvt_flop.patch"
build   = "make libs"
command = "make check-cells"
says    = "check_cells: FAIL approved list holds the SLVT sequential cell DFFHQNx1_ASAP7_75t_SL"
needs   = ["build/synth/dir_slice.v"]
