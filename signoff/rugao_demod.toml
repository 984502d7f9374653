# Rugao-DEMOD sign-off
include = "signoff/rugao_demod.limits.toml"
design = "design.json"

# A flat block of about 140,000 cells and nine SRAMs takes longer than a small one
patience = 3

# The final folder; -D final=FOLDER judges another build of the same netlist
[vars]
final = "build/flow/final"

[files]
synth = "build/flow/synth/rugao_demod.v"
odb = "$final/rugao_demod.odb"
gds = "$final/rugao_demod.gds"

# Modes
# One SDC serves both modes and picks its clocks and case analysis by SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["flow/constraints/rugao_demod.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rugao_demod.sdc"]

# Port drive and load
# A 10 fF load stands for about 50 um of wire and one buffer input in the neighbouring block.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan ports while idle in functional mode, half a core period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Every port in shift, strobed by the tester at 40% of the scan period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Macros, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches their chains after floorplan, and scan_out is tied low in the RTL; test_mode stays low in functional comparisons, where the clock mux selects clk_core"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n", "rst_qtr_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters its own two-flop synchronizer in u_clkrst"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_half_n", "rst_qtr_n"]
modes = ["shift"]
reason = "in shift every flop takes its scan input, so the reset pins reach the synchronizers only through data inputs that the scan mux ignores"

# Floorplan check
[[fault]]
name = "moved_macro"
build = "openroad -no_init -exit tests/faults/move_macro.tcl"
command = "openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL macro/"
needs = ["build/flow/place/rugao_demod.odb", "build/flow/scan/rugao_demod.odb"]
