include = "signoff/tsa_tile.limits.toml"
design = "designs/tsa_tile.json"

# Revision A1 runs from the root of the patched copy (build/a1/src), whose
# design file names the A1 RTL and bench. make links the A1 synthesis and both
# layouts into the copy's build folder under these names, so that the run
# lists them among its inputs, where the top's levels check looks for the
# tile's GDS.
[vars]
a1_synthesis = "build/a1_synthesis"
a1_tile = "build/tsa_tile_a1"
a0_tile = "build/tsa_tile"

[files]
synth = "$a1_synthesis/1_synth.v"
odb = "$a1_tile/6_final.odb"
gds = "$a1_tile/6_final.gds"

[frozen]
start = "$a0_tile/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

[[mode]]
name = "func"
sdc = ["constraints/tsa_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsa_tile.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Tile port budgets are the project's: 450 ps in and out leaves the top 450 ps
# less its clock-to-output to reach a tile pin.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["seq_p_addr[0]", "seq_p_addr[1]", "seq_q_addr[0]", "seq_q_addr[1]"]
reason = "P and Q base words are multiples of 4 (the top completes any other as malformed), so bits 1 and 0 carry nothing"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer for test_mode to bypass; the port keeps the tile's test ports the same as the top's"

# GOALS
# The ECO may add or move at most 400 cells (a metal-only change adds, moves
# and resizes none), and the bench's held fill must reach one strip per cycle.
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved + cells_resized"
max = 400

[[goal]]
figure = "bench_fill_strips_per_cycle"
min = 1.0
