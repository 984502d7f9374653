# Rugao-DEMOD ECO 1 sign-off
# Runs at commit 4d12c99 (tag v1.1), which builds the ECO on release 1.0's final database
include = "signoff/rugao_demod_eco1.limits.toml"
design = "build/eco1/design.json"

# A flat block of about 150,000 cells and nine SRAMs takes longer than a small one
patience = 3

# The final folder; -D final=FOLDER judges another build of the same netlist
[vars]
final = "build/flow_eco1/final"

# The synthesized netlist is the patched RTL's, for the equivalence check
[files]
synth = "build/flow_eco1/synth/rugao_demod.v"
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

# Shift mode only shifts the chains and is not searched for crossings, so the reset
# pins need no entry of their own there.

# Release 1.0's final database, from which the ECO starts
# Placement is not kept: the timing round at TT splits a leaf whose clock pins
# pass 55 ps, and moves the release leaf buffer to the middle of its half
# (five leaves in R19, from the sinks that the new flops added). The goal on
# cells_moved bounds it instead.
[frozen]
start = "build/flow/final/rugao_demod.odb"
keep = ["pins", "pin_order", "outline"]

# Size of the change
# Counted by the splice before it routes (eco1_change.txt, R20): 1,027 cells from
# the new modules' synthesis, 28 inverters where a release register's output had
# none, and 236 link buffers (140 on the links out of the new flops, 96 on links
# into them from a release flop's QN), 1,291 in all; and the timing rounds' hold
# and repair buffers, bounded at four for each of the 140 new flops.
[[goal]]
figure = "cells_added"
max = 1851

[[goal]]
figure = "cells_removed"
max = 0

# One release leaf buffer for each of the 74 leaves that took new sinks, which
# the TT round moves when it splits the leaf, and one moved neighbour for each
# new flop
[[goal]]
figure = "cells_moved"
max = 214

# The splice's 1,701 changed nets and the nets of cells within 1 um of a new
# cell (11,473 in all, R20), and each timing round's reroutes, bounded at 2,500
# for each of the four rounds that may route (TT func, FF func, FF shift, SS
# func)
[[goal]]
figure = "nets_rerouted"
max = 21473

# Hand-off views of release 1.1
[[rebuilt]]
committed = "views/eco1/rugao_demod.lef"
built = "$final/views/rugao_demod.lef"

[[rebuilt]]
committed = "views/eco1/rugao_demod_*.lib"
built = "$final/views/rugao_demod_*.lib"

# Register file ports that the interface specification leaves unused
[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the register file answers OKAY (2'b00) or SLVERR (2'b10) only, so bit 0 of each response is always 0 (interface specification, register file)"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]", "csr_wdata[7]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb[3]"]
reason = "registers are word-aligned and the two low address bits are ignored; no writable field or write-one-to-clear bit uses data bits 7, 11 to 15 and 17 to 31, so the register file samples none of them, and byte 3 holds no writable field, so its strobe is unread (interface specification, register file)"

