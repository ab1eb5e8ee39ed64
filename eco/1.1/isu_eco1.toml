include = "signoff/isu.limits.toml"
design = "eco/isu_eco1.json"
patience = 4

# flow run folder under build/
[vars]
run = "eco1"
start = "isu"

# synthesis of the patched RTL, and the database that the ECO made from release 1.0's
[files]
synth = "build/$run/1_synth.v"
odb = "build/$run/6_final.odb"
gds = "build/$run/6_final.gds"

# The ECO keeps the ports and every cell of release 1.0 where it stands. Filler and decap cells give way
# to the new cells.
[frozen]
start = "build/$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO targets: no start cell moves, the new cells stay within twice the estimate of about 330 cells
# (Humanes-ISU specification, Release 1.1), and the rerouted nets are recorded
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 660

[[goal]]
figure = "nets_rerouted"

# seven-layer stack derived from the kit at build time by scripts/make_platform.py
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

[[mode]]
name = "func"
sdc = ["constraints/isu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isu.sdc"]

# The kit's SRAM views carry the generator's placeholder power (a 64x28 read 2.6 mW at 900 MHz), which
# sign-off adds to the specification's estimates. The copies from scripts/sram_views.py drop it and keep every arc.
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/views/sram/fakeram_256x128.lib", typical = "build/views/sram/fakeram_256x128.lib", fast = "build/views/sram/fakeram_256x128.lib" }
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
lib = { slow = "build/views/sram/fakeram7_64x28.lib", typical = "build/views/sram/fakeram7_64x28.lib", fast = "build/views/sram/fakeram7_64x28.lib" }
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/views/sram/fakeregfile_128x64.lib", typical = "build/views/sram/fakeregfile_128x64.lib", fast = "build/views/sram/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after global placement, so only the layout has them; scan_en at 0 keeps every flop on its functional input and each clock gate on its enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.u_main.acknowledge"]
reason = "the request and acknowledge levels of the ring handshake, each through a two-flop isu_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own domain through an isu_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write", "u_ring_node.held_addr", "u_ring_node.held_data"]
reason = "the held packet stays unchanged while the request is high, and the main side reads it only on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_main.answer_error", "u_ring_node.u_main.answer_data"]
reason = "the answer is loaded before the acknowledge rises and held while it is high, and the ring side takes it only on the synchronized acknowledge"

# ring clock uncertainty, as the main clock's
[[timing.clock]]
name = "ring_clk"
uncertainty_ns = [0.008, 0.035]

# drivers and loads of every port: an on-die neighbour's 4x buffer and about 20 um of wire with two gate pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan ports, 40% of the shift period on the chain's own clock
[[timing.port]]
name = ["scan_en", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in[7]"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out[7]"]
output_ns = [0.0, 4.0]

# functional ports in shift mode keep their functional budgets
[[timing.port]]
name = ["l2_*", "launch_*", "retire_*"]
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["return_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["pipe0_*", "pipe1_*", "branch0_*", "branch1_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# supply feed points on the 30 um lattice, on the M7 straps of each net
[power]
sources.VDD = [["M7", 1.8, 5.0], ["M7", 1.8, 35.0], ["M7", 1.8, 65.0], ["M7", 1.8, 95.0], ["M7", 1.8, 125.0], ["M7", 1.8, 155.0], ["M7", 31.8, 5.0], ["M7", 31.8, 35.0], ["M7", 31.8, 65.0], ["M7", 31.8, 95.0], ["M7", 31.8, 125.0], ["M7", 31.8, 155.0], ["M7", 61.8, 5.0], ["M7", 61.8, 35.0], ["M7", 61.8, 65.0], ["M7", 61.8, 95.0], ["M7", 61.8, 125.0], ["M7", 61.8, 155.0], ["M7", 91.8, 5.0], ["M7", 91.8, 35.0], ["M7", 91.8, 65.0], ["M7", 91.8, 95.0], ["M7", 91.8, 125.0], ["M7", 91.8, 155.0], ["M7", 121.8, 5.0], ["M7", 121.8, 35.0], ["M7", 121.8, 65.0], ["M7", 121.8, 95.0], ["M7", 121.8, 125.0], ["M7", 121.8, 155.0], ["M7", 151.8, 5.0], ["M7", 151.8, 35.0], ["M7", 151.8, 65.0], ["M7", 151.8, 95.0], ["M7", 151.8, 125.0], ["M7", 151.8, 155.0], ["M7", 181.8, 5.0], ["M7", 181.8, 35.0], ["M7", 181.8, 65.0], ["M7", 181.8, 95.0], ["M7", 181.8, 125.0], ["M7", 181.8, 155.0]]
sources.VSS = [["M7", 3.2, 5.0], ["M7", 3.2, 35.0], ["M7", 3.2, 65.0], ["M7", 3.2, 95.0], ["M7", 3.2, 125.0], ["M7", 3.2, 155.0], ["M7", 33.2, 5.0], ["M7", 33.2, 35.0], ["M7", 33.2, 65.0], ["M7", 33.2, 95.0], ["M7", 33.2, 125.0], ["M7", 33.2, 155.0], ["M7", 63.2, 5.0], ["M7", 63.2, 35.0], ["M7", 63.2, 65.0], ["M7", 63.2, 95.0], ["M7", 63.2, 125.0], ["M7", 63.2, 155.0], ["M7", 93.2, 5.0], ["M7", 93.2, 35.0], ["M7", 93.2, 65.0], ["M7", 93.2, 95.0], ["M7", 93.2, 125.0], ["M7", 93.2, 155.0], ["M7", 123.2, 5.0], ["M7", 123.2, 35.0], ["M7", 123.2, 65.0], ["M7", 123.2, 95.0], ["M7", 123.2, 125.0], ["M7", 123.2, 155.0], ["M7", 153.2, 5.0], ["M7", 153.2, 35.0], ["M7", 153.2, 65.0], ["M7", 153.2, 95.0], ["M7", 153.2, 125.0], ["M7", 153.2, 155.0], ["M7", 183.2, 5.0], ["M7", 183.2, 35.0], ["M7", 183.2, 65.0], ["M7", 183.2, 95.0], ["M7", 183.2, 125.0], ["M7", 183.2, 155.0]]
