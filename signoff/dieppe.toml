include = "signoff/dieppe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dieppe/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dieppe/base/6_final.odb"
gds = "build/flow/results/asap7/dieppe/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/dieppe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dieppe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/dieppe_capture.sdc"]

# SRAM macros
# The Liberty copies have no internal or leakage power, so each macro draws
# exactly the power that the specification gives it. Timing is the kit's.
[[macro]]
name = "fakeram_256x128"
lib = "build/macros/fakeram_256x128.lib"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lib = "build/macros/fakeram_256x64.lib"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/macros/fakeram7_256x32.lib"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/macros/fakeram7_128x64.lib"
model = ["sim/fakeram7_128x64.sv"]

# Power
# The bumps form one array on a 50 um pitch, 5 x 3 sites centred on the
# die, with VDD on the corner sites and VSS on the others, so that every
# bump's nearest neighbours are of the other rail. Each bump feeds the M9
# straps of its net that pass under its 16 um pad, level with the pad's
# centre. flow/power_sources.tcl writes these points from the floorplan.
[power]
sources.VDD = [
  ["M9", 24.660, 32.485], ["M9", 30.660, 32.485], ["M9", 36.660, 32.485],
  ["M9", 126.660, 32.485], ["M9", 132.660, 32.485], ["M9", 138.660, 32.485],
  ["M9", 222.660, 32.485], ["M9", 228.660, 32.485], ["M9", 234.660, 32.485],
  ["M9", 72.660, 82.485], ["M9", 78.660, 82.485], ["M9", 84.660, 82.485],
  ["M9", 174.660, 82.485], ["M9", 180.660, 82.485], ["M9", 186.660, 82.485],
  ["M9", 24.660, 132.485], ["M9", 30.660, 132.485], ["M9", 36.660, 132.485],
  ["M9", 126.660, 132.485], ["M9", 132.660, 132.485], ["M9", 138.660, 132.485],
  ["M9", 222.660, 132.485], ["M9", 228.660, 132.485], ["M9", 234.660, 132.485],
]
sources.VSS = [
  ["M9", 75.660, 32.485], ["M9", 81.660, 32.485], ["M9", 87.660, 32.485],
  ["M9", 177.660, 32.485], ["M9", 183.660, 32.485], ["M9", 27.660, 82.485],
  ["M9", 33.660, 82.485], ["M9", 123.660, 82.485], ["M9", 129.660, 82.485],
  ["M9", 135.660, 82.485], ["M9", 225.660, 82.485], ["M9", 231.660, 82.485],
  ["M9", 237.660, 82.485], ["M9", 75.660, 132.485], ["M9", 81.660, 132.485],
  ["M9", 87.660, 132.485], ["M9", 177.660, 132.485], ["M9", 183.660, 132.485],
]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released by a two-stage synchronizer on its own domain's clock"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_reset_sync.stage2*"]
modes = ["func"]
reason = "the register port sees the synchronized core reset through a reset synchronizer of its own on reg_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in shift and capture the reset synchronizers are bypassed, so each reset port acts on its registers directly, under the tester's control"

[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["func"]
reason = "test_mode is static within a mode: the specification stops test_clk for 10 ns around each change, and in func mode it holds the unit clock gates' test enable at 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.acknowledge_level"]
reason = "four-phase request and acknowledge levels between reg_clk and clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_address", "u_reg_port.held_write", "u_reg_port.held_data"]
reason = "held from the start of an access until its acknowledge, and captured in the core only under the bank clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_error", "u_reg_port.core_read_data"]
reason = "held in the core while the acknowledge level is up, and taken on reg_clk only after the synchronized acknowledge"

# Unread inputs
# Every writable register is at most 16 bits wide, and the interface
# specification ignores reserved bits on a write, so nothing reads the upper
# half of the write data.
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every writable register is at most 16 bits wide, and reserved bits are ignored on a write"

# Test-mode bench
# It checks the shift-phase sequence of the RTL, which the main bench must
# not drive because scan_en at 1 shifts the chains of the final netlist.
[[extra_bench]]
top = "dieppe_test_mode_tb"
files = ["tb/dieppe_test_mode_tb.sv"]
plusargs = ["+test=shift_phases"]
