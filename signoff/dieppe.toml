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
# VDD bumps stand at (25 + 50i, 25 + 50j) um from the die's origin, and VSS
# bumps 25 um further in x and y. Each bump feeds the M9 straps of its net
# that pass under its 16 um pad, level with the pad's centre.
[power]
sources.VDD = [
  ["M9", 18.660, 25.000], ["M9", 24.660, 25.000], ["M9", 30.660, 25.000],
  ["M9", 66.660, 25.000], ["M9", 72.660, 25.000], ["M9", 78.660, 25.000],
  ["M9", 120.660, 25.000], ["M9", 126.660, 25.000], ["M9", 132.660, 25.000],
  ["M9", 168.660, 25.000], ["M9", 174.660, 25.000], ["M9", 180.660, 25.000],
  ["M9", 216.660, 25.000], ["M9", 222.660, 25.000], ["M9", 228.660, 25.000],
  ["M9", 18.660, 75.000], ["M9", 24.660, 75.000], ["M9", 30.660, 75.000],
  ["M9", 66.660, 75.000], ["M9", 72.660, 75.000], ["M9", 78.660, 75.000],
  ["M9", 120.660, 75.000], ["M9", 126.660, 75.000], ["M9", 132.660, 75.000],
  ["M9", 168.660, 75.000], ["M9", 174.660, 75.000], ["M9", 180.660, 75.000],
  ["M9", 216.660, 75.000], ["M9", 222.660, 75.000], ["M9", 228.660, 75.000],
  ["M9", 18.660, 125.000], ["M9", 24.660, 125.000], ["M9", 30.660, 125.000],
  ["M9", 66.660, 125.000], ["M9", 72.660, 125.000], ["M9", 78.660, 125.000],
  ["M9", 120.660, 125.000], ["M9", 126.660, 125.000], ["M9", 132.660, 125.000],
  ["M9", 168.660, 125.000], ["M9", 174.660, 125.000], ["M9", 180.660, 125.000],
  ["M9", 216.660, 125.000], ["M9", 222.660, 125.000], ["M9", 228.660, 125.000],
]
sources.VSS = [
  ["M9", 45.660, 50.000], ["M9", 51.660, 50.000], ["M9", 57.660, 50.000],
  ["M9", 93.660, 50.000], ["M9", 99.660, 50.000], ["M9", 105.660, 50.000],
  ["M9", 141.660, 50.000], ["M9", 147.660, 50.000], ["M9", 153.660, 50.000],
  ["M9", 195.660, 50.000], ["M9", 201.660, 50.000], ["M9", 207.660, 50.000],
  ["M9", 243.660, 50.000], ["M9", 249.660, 50.000], ["M9", 255.660, 50.000],
  ["M9", 45.660, 100.000], ["M9", 51.660, 100.000], ["M9", 57.660, 100.000],
  ["M9", 93.660, 100.000], ["M9", 99.660, 100.000], ["M9", 105.660, 100.000],
  ["M9", 141.660, 100.000], ["M9", 147.660, 100.000], ["M9", 153.660, 100.000],
  ["M9", 195.660, 100.000], ["M9", 201.660, 100.000], ["M9", 207.660, 100.000],
  ["M9", 243.660, 100.000], ["M9", 249.660, 100.000], ["M9", 255.660, 100.000],
  ["M9", 45.660, 150.000], ["M9", 51.660, 150.000], ["M9", 57.660, 150.000],
  ["M9", 93.660, 150.000], ["M9", 99.660, 150.000], ["M9", 105.660, 150.000],
  ["M9", 141.660, 150.000], ["M9", 147.660, 150.000], ["M9", 153.660, 150.000],
  ["M9", 195.660, 150.000], ["M9", 201.660, 150.000], ["M9", 207.660, 150.000],
  ["M9", 243.660, 150.000], ["M9", 249.660, 150.000], ["M9", 255.660, 150.000],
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
