# ------------------------------------------------------------------
# dir_slice_950.toml  sign-off configuration of the 950 MHz grade
# ------------------------------------------------------------------

include = "signoff/dir_slice_950.limits.toml"
design  = "design.json"

# The layout judged is the flow's own unless -D layout=FOLDER names
# another, such as release 1.4's rebuilt layout timed at this grade
[vars]
layout = "build/flow"

[files]
synth = "build/synth/dir_slice.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------
# Frozen release 1.4 boundary
# ------------------------------------------------------------------

# Either grade drops into the slot of release 1.4's abstract.
[frozen]
start  = "build/releases/release-1.4/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the chip integrates release 1.4's abstract in one slot for either grade; placement, clock trees and routing are new"

# ------------------------------------------------------------------
# Project goals of the grade
# ------------------------------------------------------------------

# Flat timing at the chip can read hold inside the block a few
# picoseconds worse, so the block keeps at least 6 ps of hold at FF, the
# hold corner, in both modes, and in scan shift at SS as well, where the
# chain heads from scan_in had the least margin in release 1.1.
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.006

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.006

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
from   = ["u_ring.frame_write", "u_ring.frame_addr", "u_ring.frame_data", "u_ring.frame_parity"]
reason = "the frame and its parity bit are held from the request until the acknowledge, and are captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata", "u_regs.rdata_parity", "u_regs.err"]
reason = "read data, its parity bit and error are held while the acknowledge is high, and are captured on the synchronized acknowledge"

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

# The workload runs the main clock at this grade's period, which the
# bench takes as a plusarg; every other run keeps the period of
# design.json, since the bench counts in cycles. Power is judged over
# the workload's mix of requests and writes. The run then measures the
# response port and the acceptance rate, whose traffic is left out of
# the window.
[power]
workload = "test=workload +period_ns=1.0526"
to_ns    = "workload_end_ns"

# The chip feeds the slice from Pad straps across the M9 straps
# (floorplan document, section 6). Each crossing is a feed point.
# Generated by scripts/power_sources.tcl from the routed DEF; make
# power-sources checks that it still matches the layout.
# begin generated sources
# VDD: 24 M9 straps, 192 points
sources.VDD = [
  ["M9", 7.840, 10.000], ["M9", 7.840, 30.000], ["M9", 7.840, 50.000], ["M9", 7.840, 70.000],
  ["M9", 7.840, 90.000], ["M9", 7.840, 110.000], ["M9", 7.840, 130.000], ["M9", 7.840, 150.000],
  ["M9", 17.600, 10.000], ["M9", 17.600, 30.000], ["M9", 17.600, 50.000], ["M9", 17.600, 70.000],
  ["M9", 17.600, 90.000], ["M9", 17.600, 110.000], ["M9", 17.600, 130.000], ["M9", 17.600, 150.000],
  ["M9", 27.280, 10.000], ["M9", 27.280, 30.000], ["M9", 27.280, 50.000], ["M9", 27.280, 70.000],
  ["M9", 27.280, 90.000], ["M9", 27.280, 110.000], ["M9", 27.280, 130.000], ["M9", 27.280, 150.000],
  ["M9", 36.960, 10.000], ["M9", 36.960, 30.000], ["M9", 36.960, 50.000], ["M9", 36.960, 70.000],
  ["M9", 36.960, 90.000], ["M9", 36.960, 110.000], ["M9", 36.960, 130.000], ["M9", 36.960, 150.000],
  ["M9", 49.280, 10.000], ["M9", 49.280, 30.000], ["M9", 49.280, 50.000], ["M9", 49.280, 70.000],
  ["M9", 49.280, 90.000], ["M9", 49.280, 110.000], ["M9", 49.280, 130.000], ["M9", 49.280, 150.000],
  ["M9", 61.600, 10.000], ["M9", 61.600, 30.000], ["M9", 61.600, 50.000], ["M9", 61.600, 70.000],
  ["M9", 61.600, 90.000], ["M9", 61.600, 110.000], ["M9", 61.600, 130.000], ["M9", 61.600, 150.000],
  ["M9", 71.120, 10.000], ["M9", 71.120, 30.000], ["M9", 71.120, 50.000], ["M9", 71.120, 70.000],
  ["M9", 71.120, 90.000], ["M9", 71.120, 110.000], ["M9", 71.120, 130.000], ["M9", 71.120, 150.000],
  ["M9", 80.640, 10.000], ["M9", 80.640, 30.000], ["M9", 80.640, 50.000], ["M9", 80.640, 70.000],
  ["M9", 80.640, 90.000], ["M9", 80.640, 110.000], ["M9", 80.640, 130.000], ["M9", 80.640, 150.000],
  ["M9", 92.960, 10.000], ["M9", 92.960, 30.000], ["M9", 92.960, 50.000], ["M9", 92.960, 70.000],
  ["M9", 92.960, 90.000], ["M9", 92.960, 110.000], ["M9", 92.960, 130.000], ["M9", 92.960, 150.000],
  ["M9", 105.200, 10.000], ["M9", 105.200, 30.000], ["M9", 105.200, 50.000], ["M9", 105.200, 70.000],
  ["M9", 105.200, 90.000], ["M9", 105.200, 110.000], ["M9", 105.200, 130.000], ["M9", 105.200, 150.000],
  ["M9", 115.520, 10.000], ["M9", 115.520, 30.000], ["M9", 115.520, 50.000], ["M9", 115.520, 70.000],
  ["M9", 115.520, 90.000], ["M9", 115.520, 110.000], ["M9", 115.520, 130.000], ["M9", 115.520, 150.000],
  ["M9", 125.840, 10.000], ["M9", 125.840, 30.000], ["M9", 125.840, 50.000], ["M9", 125.840, 70.000],
  ["M9", 125.840, 90.000], ["M9", 125.840, 110.000], ["M9", 125.840, 130.000], ["M9", 125.840, 150.000],
  ["M9", 136.240, 10.000], ["M9", 136.240, 30.000], ["M9", 136.240, 50.000], ["M9", 136.240, 70.000],
  ["M9", 136.240, 90.000], ["M9", 136.240, 110.000], ["M9", 136.240, 130.000], ["M9", 136.240, 150.000],
  ["M9", 143.200, 10.000], ["M9", 143.200, 30.000], ["M9", 143.200, 50.000], ["M9", 143.200, 70.000],
  ["M9", 143.200, 90.000], ["M9", 143.200, 110.000], ["M9", 143.200, 130.000], ["M9", 143.200, 150.000],
  ["M9", 150.160, 10.000], ["M9", 150.160, 30.000], ["M9", 150.160, 50.000], ["M9", 150.160, 70.000],
  ["M9", 150.160, 90.000], ["M9", 150.160, 110.000], ["M9", 150.160, 130.000], ["M9", 150.160, 150.000],
  ["M9", 162.480, 10.000], ["M9", 162.480, 30.000], ["M9", 162.480, 50.000], ["M9", 162.480, 70.000],
  ["M9", 162.480, 90.000], ["M9", 162.480, 110.000], ["M9", 162.480, 130.000], ["M9", 162.480, 150.000],
  ["M9", 174.800, 10.000], ["M9", 174.800, 30.000], ["M9", 174.800, 50.000], ["M9", 174.800, 70.000],
  ["M9", 174.800, 90.000], ["M9", 174.800, 110.000], ["M9", 174.800, 130.000], ["M9", 174.800, 150.000],
  ["M9", 184.320, 10.000], ["M9", 184.320, 30.000], ["M9", 184.320, 50.000], ["M9", 184.320, 70.000],
  ["M9", 184.320, 90.000], ["M9", 184.320, 110.000], ["M9", 184.320, 130.000], ["M9", 184.320, 150.000],
  ["M9", 193.760, 10.000], ["M9", 193.760, 30.000], ["M9", 193.760, 50.000], ["M9", 193.760, 70.000],
  ["M9", 193.760, 90.000], ["M9", 193.760, 110.000], ["M9", 193.760, 130.000], ["M9", 193.760, 150.000],
  ["M9", 206.080, 10.000], ["M9", 206.080, 30.000], ["M9", 206.080, 50.000], ["M9", 206.080, 70.000],
  ["M9", 206.080, 90.000], ["M9", 206.080, 110.000], ["M9", 206.080, 130.000], ["M9", 206.080, 150.000],
  ["M9", 218.400, 10.000], ["M9", 218.400, 30.000], ["M9", 218.400, 50.000], ["M9", 218.400, 70.000],
  ["M9", 218.400, 90.000], ["M9", 218.400, 110.000], ["M9", 218.400, 130.000], ["M9", 218.400, 150.000],
  ["M9", 228.160, 10.000], ["M9", 228.160, 30.000], ["M9", 228.160, 50.000], ["M9", 228.160, 70.000],
  ["M9", 228.160, 90.000], ["M9", 228.160, 110.000], ["M9", 228.160, 130.000], ["M9", 228.160, 150.000],
  ["M9", 237.920, 10.000], ["M9", 237.920, 30.000], ["M9", 237.920, 50.000], ["M9", 237.920, 70.000],
  ["M9", 237.920, 90.000], ["M9", 237.920, 110.000], ["M9", 237.920, 130.000], ["M9", 237.920, 150.000],
  ["M9", 247.600, 10.000], ["M9", 247.600, 30.000], ["M9", 247.600, 50.000], ["M9", 247.600, 70.000],
  ["M9", 247.600, 90.000], ["M9", 247.600, 110.000], ["M9", 247.600, 130.000], ["M9", 247.600, 150.000]
]
# VSS: 24 M9 straps, 168 points
sources.VSS = [
  ["M9", 5.040, 20.000], ["M9", 5.040, 40.000], ["M9", 5.040, 60.000], ["M9", 5.040, 80.000],
  ["M9", 5.040, 100.000], ["M9", 5.040, 120.000], ["M9", 5.040, 140.000], ["M9", 14.800, 20.000],
  ["M9", 14.800, 40.000], ["M9", 14.800, 60.000], ["M9", 14.800, 80.000], ["M9", 14.800, 100.000],
  ["M9", 14.800, 120.000], ["M9", 14.800, 140.000], ["M9", 24.480, 20.000], ["M9", 24.480, 40.000],
  ["M9", 24.480, 60.000], ["M9", 24.480, 80.000], ["M9", 24.480, 100.000], ["M9", 24.480, 120.000],
  ["M9", 24.480, 140.000], ["M9", 34.160, 20.000], ["M9", 34.160, 40.000], ["M9", 34.160, 60.000],
  ["M9", 34.160, 80.000], ["M9", 34.160, 100.000], ["M9", 34.160, 120.000], ["M9", 34.160, 140.000],
  ["M9", 46.480, 20.000], ["M9", 46.480, 40.000], ["M9", 46.480, 60.000], ["M9", 46.480, 80.000],
  ["M9", 46.480, 100.000], ["M9", 46.480, 120.000], ["M9", 46.480, 140.000], ["M9", 58.800, 20.000],
  ["M9", 58.800, 40.000], ["M9", 58.800, 60.000], ["M9", 58.800, 80.000], ["M9", 58.800, 100.000],
  ["M9", 58.800, 120.000], ["M9", 58.800, 140.000], ["M9", 68.320, 20.000], ["M9", 68.320, 40.000],
  ["M9", 68.320, 60.000], ["M9", 68.320, 80.000], ["M9", 68.320, 100.000], ["M9", 68.320, 120.000],
  ["M9", 68.320, 140.000], ["M9", 77.840, 20.000], ["M9", 77.840, 40.000], ["M9", 77.840, 60.000],
  ["M9", 77.840, 80.000], ["M9", 77.840, 100.000], ["M9", 77.840, 120.000], ["M9", 77.840, 140.000],
  ["M9", 90.160, 20.000], ["M9", 90.160, 40.000], ["M9", 90.160, 60.000], ["M9", 90.160, 80.000],
  ["M9", 90.160, 100.000], ["M9", 90.160, 120.000], ["M9", 90.160, 140.000], ["M9", 102.400, 20.000],
  ["M9", 102.400, 40.000], ["M9", 102.400, 60.000], ["M9", 102.400, 80.000], ["M9", 102.400, 100.000],
  ["M9", 102.400, 120.000], ["M9", 102.400, 140.000], ["M9", 112.720, 20.000], ["M9", 112.720, 40.000],
  ["M9", 112.720, 60.000], ["M9", 112.720, 80.000], ["M9", 112.720, 100.000], ["M9", 112.720, 120.000],
  ["M9", 112.720, 140.000], ["M9", 123.040, 20.000], ["M9", 123.040, 40.000], ["M9", 123.040, 60.000],
  ["M9", 123.040, 80.000], ["M9", 123.040, 100.000], ["M9", 123.040, 120.000], ["M9", 123.040, 140.000],
  ["M9", 133.440, 20.000], ["M9", 133.440, 40.000], ["M9", 133.440, 60.000], ["M9", 133.440, 80.000],
  ["M9", 133.440, 100.000], ["M9", 133.440, 120.000], ["M9", 133.440, 140.000], ["M9", 140.400, 20.000],
  ["M9", 140.400, 40.000], ["M9", 140.400, 60.000], ["M9", 140.400, 80.000], ["M9", 140.400, 100.000],
  ["M9", 140.400, 120.000], ["M9", 140.400, 140.000], ["M9", 147.360, 20.000], ["M9", 147.360, 40.000],
  ["M9", 147.360, 60.000], ["M9", 147.360, 80.000], ["M9", 147.360, 100.000], ["M9", 147.360, 120.000],
  ["M9", 147.360, 140.000], ["M9", 159.680, 20.000], ["M9", 159.680, 40.000], ["M9", 159.680, 60.000],
  ["M9", 159.680, 80.000], ["M9", 159.680, 100.000], ["M9", 159.680, 120.000], ["M9", 159.680, 140.000],
  ["M9", 172.000, 20.000], ["M9", 172.000, 40.000], ["M9", 172.000, 60.000], ["M9", 172.000, 80.000],
  ["M9", 172.000, 100.000], ["M9", 172.000, 120.000], ["M9", 172.000, 140.000], ["M9", 181.520, 20.000],
  ["M9", 181.520, 40.000], ["M9", 181.520, 60.000], ["M9", 181.520, 80.000], ["M9", 181.520, 100.000],
  ["M9", 181.520, 120.000], ["M9", 181.520, 140.000], ["M9", 190.960, 20.000], ["M9", 190.960, 40.000],
  ["M9", 190.960, 60.000], ["M9", 190.960, 80.000], ["M9", 190.960, 100.000], ["M9", 190.960, 120.000],
  ["M9", 190.960, 140.000], ["M9", 203.280, 20.000], ["M9", 203.280, 40.000], ["M9", 203.280, 60.000],
  ["M9", 203.280, 80.000], ["M9", 203.280, 100.000], ["M9", 203.280, 120.000], ["M9", 203.280, 140.000],
  ["M9", 215.600, 20.000], ["M9", 215.600, 40.000], ["M9", 215.600, 60.000], ["M9", 215.600, 80.000],
  ["M9", 215.600, 100.000], ["M9", 215.600, 120.000], ["M9", 215.600, 140.000], ["M9", 225.360, 20.000],
  ["M9", 225.360, 40.000], ["M9", 225.360, 60.000], ["M9", 225.360, 80.000], ["M9", 225.360, 100.000],
  ["M9", 225.360, 120.000], ["M9", 225.360, 140.000], ["M9", 235.120, 20.000], ["M9", 235.120, 40.000],
  ["M9", 235.120, 60.000], ["M9", 235.120, 80.000], ["M9", 235.120, 100.000], ["M9", 235.120, 120.000],
  ["M9", 235.120, 140.000], ["M9", 244.800, 20.000], ["M9", 244.800, 40.000], ["M9", 244.800, 60.000],
  ["M9", 244.800, 80.000], ["M9", 244.800, 100.000], ["M9", 244.800, 120.000], ["M9", 244.800, 140.000]
]
# end generated sources

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# Synthesis that may merge equal registers folds the second copy of
# each output port register into the first. The copies rule of the
# cell check, which reads the synthesized netlist, must catch it.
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
