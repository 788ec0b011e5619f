include = "signoff/tsa_top.limits.toml"
design = "design.json"

# CI times the top's synthesized netlist against views of the placed tile.
# The top is routed to a copy of the tile's LEF whose M3 pins have the kit's
# M3 width (flow/top/tile_abstract.py), so that copy is the macro's LEF.
[vars]
tile_views = "build/tsa_tile/views"
tile_abstract = "build/tsa_top/abstract"

[files]
synth = "build/tsa_top/1_synth.v"
odb = "build/tsa_top/7_eco.odb"
gds = "build/tsa_top/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsa_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsa_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "tsa_tile"
lef = "$tile_abstract/tsa_tile.lef"
gds = "build/tsa_tile/6_final.gds"
lib = { slow = "$tile_views/tsa_tile_SS.lib", fast = "$tile_views/tsa_tile_FF.lib", typical = "$tile_views/tsa_tile_TT.lib" }

[[inserted]]
hold = { scan_en = 0, "tsa_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# GOALS
# The top's own logic at most at its planned ceiling after synthesis, and an
# outline no larger than that of release 1.0.
[[goal]]
figure = "synth_cells"
max = 28000

[[goal]]
figure = "die_area_um2"
max = 96300

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so byte address bits 1 and 0 select nothing"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts on apb_psel in the setup phase and raises apb_pready no earlier than the next cycle, which the protocol makes the access phase; an RTL assertion holds apb_penable high there"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every register field lies in bits 4:0"

[[allow]]
what = "unread_input"
names = ["cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "command fields end at bit 51 (MATMUL wait); bits 63:52 are reserved"

[[allow]]
what = "constant_output"
names = ["apb_prdata[5]", "apb_prdata[6]", "apb_prdata[7]", "apb_prdata[8]", "apb_prdata[9]", "apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "every register field lies in bits 4:0, and the other bits read 0"

[[allow]]
what = "constant_output"
names = ["cmd_rsp_data[12]", "cmd_rsp_data[13]", "cmd_rsp_data[14]", "cmd_rsp_data[15]"]
reason = "the completion record ends at bit 11 (framing error); bits 15:12 are 0"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_first_stage", "u_core_reset_sync.u_second_stage"]
reason = "core reset, asserted asynchronously and released through two clk flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.u_first_stage", "u_apb_reset_sync.u_second_stage"]
reason = "APB reset, asserted asynchronously and released through two pclk flops"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.u_second_stage"]
reason = "the APB side's reset, seen in the core clock domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_cdc.request_reg", "u_apb.u_cdc.acknowledge_reg", "u_apb.u_cdc.notice_reg", "u_apb.u_cdc.notice_echo_reg"]
reason = "four-phase request and acknowledge, and the core reset notice with its echo, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_cdc.launch_address[*]_reg", "u_apb.u_cdc.launch_data[*]_reg", "u_apb.u_cdc.launch_write_reg"]
reason = "held from the launch until the acknowledge falls; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_cdc.acknowledge_data[*]_reg"]
reason = "held while the acknowledge is high; the APB side captures it through a clock gate enabled by the synchronized acknowledge"

# Scan ports and shift-mode budgets are the project's. The tester drives scan
# at 100 MHz, so 200 ps each side leaves most of the 10 ns period inside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cmd_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Supplies enter from the package bumps: 16 um pads in rows 43.2 um apart,
# VDD and VSS in turn every 21.6 um along a row, so one bump a rail in every
# 43.2 x 43.2 um. Each pad feeds the M9 straps of its rail under it at four
# points.
[power]
# BEGIN bump sources, written by flow/top/bump_sources.tcl
sources.VDD = [
  ["M9", 14.54, 8.33], ["M9", 14.54, 12.33], ["M9", 14.54, 16.33], ["M9", 14.54, 20.33],
  ["M9", 57.74, 8.33], ["M9", 57.74, 12.33], ["M9", 57.74, 16.33], ["M9", 57.74, 20.33],
  ["M9", 100.94, 8.33], ["M9", 100.94, 12.33], ["M9", 100.94, 16.33], ["M9", 100.94, 20.33],
  ["M9", 144.14, 8.33], ["M9", 144.14, 12.33], ["M9", 144.14, 16.33], ["M9", 144.14, 20.33],
  ["M9", 187.34, 8.33], ["M9", 187.34, 12.33], ["M9", 187.34, 16.33], ["M9", 187.34, 20.33],
  ["M9", 230.54, 8.33], ["M9", 230.54, 12.33], ["M9", 230.54, 16.33], ["M9", 230.54, 20.33],
  ["M9", 273.74, 8.33], ["M9", 273.74, 12.33], ["M9", 273.74, 16.33], ["M9", 273.74, 20.33],
  ["M9", 316.94, 8.33], ["M9", 316.94, 12.33], ["M9", 316.94, 16.33], ["M9", 316.94, 20.33],
  ["M9", 36.14, 51.53], ["M9", 36.14, 55.53], ["M9", 36.14, 59.53], ["M9", 36.14, 63.53],
  ["M9", 79.34, 51.53], ["M9", 79.34, 55.53], ["M9", 79.34, 59.53], ["M9", 79.34, 63.53],
  ["M9", 122.54, 51.53], ["M9", 122.54, 55.53], ["M9", 122.54, 59.53], ["M9", 122.54, 63.53],
  ["M9", 165.74, 51.53], ["M9", 165.74, 55.53], ["M9", 165.74, 59.53], ["M9", 165.74, 63.53],
  ["M9", 208.94, 51.53], ["M9", 208.94, 55.53], ["M9", 208.94, 59.53], ["M9", 208.94, 63.53],
  ["M9", 252.14, 51.53], ["M9", 252.14, 55.53], ["M9", 252.14, 59.53], ["M9", 252.14, 63.53],
  ["M9", 295.34, 51.53], ["M9", 295.34, 55.53], ["M9", 295.34, 59.53], ["M9", 295.34, 63.53],
  ["M9", 14.54, 94.73], ["M9", 14.54, 98.73], ["M9", 14.54, 102.73], ["M9", 14.54, 106.73],
  ["M9", 57.74, 94.73], ["M9", 57.74, 98.73], ["M9", 57.74, 102.73], ["M9", 57.74, 106.73],
  ["M9", 100.94, 94.73], ["M9", 100.94, 98.73], ["M9", 100.94, 102.73], ["M9", 100.94, 106.73],
  ["M9", 144.14, 94.73], ["M9", 144.14, 98.73], ["M9", 144.14, 102.73], ["M9", 144.14, 106.73],
  ["M9", 187.34, 94.73], ["M9", 187.34, 98.73], ["M9", 187.34, 102.73], ["M9", 187.34, 106.73],
  ["M9", 230.54, 94.73], ["M9", 230.54, 98.73], ["M9", 230.54, 102.73], ["M9", 230.54, 106.73],
  ["M9", 273.74, 94.73], ["M9", 273.74, 98.73], ["M9", 273.74, 102.73], ["M9", 273.74, 106.73],
  ["M9", 316.94, 94.73], ["M9", 316.94, 98.73], ["M9", 316.94, 102.73], ["M9", 316.94, 106.73],
  ["M9", 36.14, 137.94], ["M9", 36.14, 141.94], ["M9", 36.14, 145.94], ["M9", 36.14, 149.94],
  ["M9", 79.34, 137.94], ["M9", 79.34, 141.94], ["M9", 79.34, 145.94], ["M9", 79.34, 149.94],
  ["M9", 122.54, 137.94], ["M9", 122.54, 141.94], ["M9", 122.54, 145.94], ["M9", 122.54, 149.94],
  ["M9", 165.74, 137.94], ["M9", 165.74, 141.94], ["M9", 165.74, 145.94], ["M9", 165.74, 149.94],
  ["M9", 208.94, 137.94], ["M9", 208.94, 141.94], ["M9", 208.94, 145.94], ["M9", 208.94, 149.94],
  ["M9", 252.14, 137.94], ["M9", 252.14, 141.94], ["M9", 252.14, 145.94], ["M9", 252.14, 149.94],
  ["M9", 295.34, 137.94], ["M9", 295.34, 141.94], ["M9", 295.34, 145.94], ["M9", 295.34, 149.94],
  ["M9", 14.54, 181.13], ["M9", 14.54, 185.13], ["M9", 14.54, 189.13], ["M9", 14.54, 193.13],
  ["M9", 57.74, 181.13], ["M9", 57.74, 185.13], ["M9", 57.74, 189.13], ["M9", 57.74, 193.13],
  ["M9", 100.94, 181.13], ["M9", 100.94, 185.13], ["M9", 100.94, 189.13], ["M9", 100.94, 193.13],
  ["M9", 144.14, 181.13], ["M9", 144.14, 185.13], ["M9", 144.14, 189.13], ["M9", 144.14, 193.13],
  ["M9", 187.34, 181.13], ["M9", 187.34, 185.13], ["M9", 187.34, 189.13], ["M9", 187.34, 193.13],
  ["M9", 230.54, 181.13], ["M9", 230.54, 185.13], ["M9", 230.54, 189.13], ["M9", 230.54, 193.13],
  ["M9", 273.74, 181.13], ["M9", 273.74, 185.13], ["M9", 273.74, 189.13], ["M9", 273.74, 193.13],
  ["M9", 316.94, 181.13], ["M9", 316.94, 185.13], ["M9", 316.94, 189.13], ["M9", 316.94, 193.13],
  ["M9", 36.14, 224.33], ["M9", 36.14, 228.33], ["M9", 36.14, 232.33], ["M9", 36.14, 236.33],
  ["M9", 79.34, 224.33], ["M9", 79.34, 228.33], ["M9", 79.34, 232.33], ["M9", 79.34, 236.33],
  ["M9", 122.54, 224.33], ["M9", 122.54, 228.33], ["M9", 122.54, 232.33], ["M9", 122.54, 236.33],
  ["M9", 165.74, 224.33], ["M9", 165.74, 228.33], ["M9", 165.74, 232.33], ["M9", 165.74, 236.33],
  ["M9", 208.94, 224.33], ["M9", 208.94, 228.33], ["M9", 208.94, 232.33], ["M9", 208.94, 236.33],
  ["M9", 252.14, 224.33], ["M9", 252.14, 228.33], ["M9", 252.14, 232.33], ["M9", 252.14, 236.33],
  ["M9", 295.34, 224.33], ["M9", 295.34, 228.33], ["M9", 295.34, 232.33], ["M9", 295.34, 236.33],
  ["M9", 14.54, 267.54], ["M9", 14.54, 271.54], ["M9", 14.54, 275.54], ["M9", 14.54, 279.54],
  ["M9", 57.74, 267.54], ["M9", 57.74, 271.54], ["M9", 57.74, 275.54], ["M9", 57.74, 279.54],
  ["M9", 100.94, 267.54], ["M9", 100.94, 271.54], ["M9", 100.94, 275.54], ["M9", 100.94, 279.54],
  ["M9", 144.14, 267.54], ["M9", 144.14, 271.54], ["M9", 144.14, 275.54], ["M9", 144.14, 279.54],
  ["M9", 187.34, 267.54], ["M9", 187.34, 271.54], ["M9", 187.34, 275.54], ["M9", 187.34, 279.54],
  ["M9", 230.54, 267.54], ["M9", 230.54, 271.54], ["M9", 230.54, 275.54], ["M9", 230.54, 279.54],
  ["M9", 273.74, 267.54], ["M9", 273.74, 271.54], ["M9", 273.74, 275.54], ["M9", 273.74, 279.54],
  ["M9", 316.94, 267.54], ["M9", 316.94, 271.54], ["M9", 316.94, 275.54], ["M9", 316.94, 279.54],
]
sources.VSS = [
  ["M9", 32.94, 8.33], ["M9", 32.94, 12.33], ["M9", 32.94, 16.33], ["M9", 32.94, 20.33],
  ["M9", 43.74, 8.33], ["M9", 43.74, 12.33], ["M9", 43.74, 16.33], ["M9", 43.74, 20.33],
  ["M9", 76.14, 8.33], ["M9", 76.14, 12.33], ["M9", 76.14, 16.33], ["M9", 76.14, 20.33],
  ["M9", 86.94, 8.33], ["M9", 86.94, 12.33], ["M9", 86.94, 16.33], ["M9", 86.94, 20.33],
  ["M9", 119.34, 8.33], ["M9", 119.34, 12.33], ["M9", 119.34, 16.33], ["M9", 119.34, 20.33],
  ["M9", 130.14, 8.33], ["M9", 130.14, 12.33], ["M9", 130.14, 16.33], ["M9", 130.14, 20.33],
  ["M9", 162.54, 8.33], ["M9", 162.54, 12.33], ["M9", 162.54, 16.33], ["M9", 162.54, 20.33],
  ["M9", 173.34, 8.33], ["M9", 173.34, 12.33], ["M9", 173.34, 16.33], ["M9", 173.34, 20.33],
  ["M9", 205.74, 8.33], ["M9", 205.74, 12.33], ["M9", 205.74, 16.33], ["M9", 205.74, 20.33],
  ["M9", 216.54, 8.33], ["M9", 216.54, 12.33], ["M9", 216.54, 16.33], ["M9", 216.54, 20.33],
  ["M9", 248.94, 8.33], ["M9", 248.94, 12.33], ["M9", 248.94, 16.33], ["M9", 248.94, 20.33],
  ["M9", 259.74, 8.33], ["M9", 259.74, 12.33], ["M9", 259.74, 16.33], ["M9", 259.74, 20.33],
  ["M9", 292.14, 8.33], ["M9", 292.14, 12.33], ["M9", 292.14, 16.33], ["M9", 292.14, 20.33],
  ["M9", 302.94, 8.33], ["M9", 302.94, 12.33], ["M9", 302.94, 16.33], ["M9", 302.94, 20.33],
  ["M9", 11.34, 51.53], ["M9", 11.34, 55.53], ["M9", 11.34, 59.53], ["M9", 11.34, 63.53],
  ["M9", 22.14, 51.53], ["M9", 22.14, 55.53], ["M9", 22.14, 59.53], ["M9", 22.14, 63.53],
  ["M9", 54.54, 51.53], ["M9", 54.54, 55.53], ["M9", 54.54, 59.53], ["M9", 54.54, 63.53],
  ["M9", 65.34, 51.53], ["M9", 65.34, 55.53], ["M9", 65.34, 59.53], ["M9", 65.34, 63.53],
  ["M9", 97.74, 51.53], ["M9", 97.74, 55.53], ["M9", 97.74, 59.53], ["M9", 97.74, 63.53],
  ["M9", 108.54, 51.53], ["M9", 108.54, 55.53], ["M9", 108.54, 59.53], ["M9", 108.54, 63.53],
  ["M9", 140.94, 51.53], ["M9", 140.94, 55.53], ["M9", 140.94, 59.53], ["M9", 140.94, 63.53],
  ["M9", 151.74, 51.53], ["M9", 151.74, 55.53], ["M9", 151.74, 59.53], ["M9", 151.74, 63.53],
  ["M9", 184.14, 51.53], ["M9", 184.14, 55.53], ["M9", 184.14, 59.53], ["M9", 184.14, 63.53],
  ["M9", 194.94, 51.53], ["M9", 194.94, 55.53], ["M9", 194.94, 59.53], ["M9", 194.94, 63.53],
  ["M9", 227.34, 51.53], ["M9", 227.34, 55.53], ["M9", 227.34, 59.53], ["M9", 227.34, 63.53],
  ["M9", 238.14, 51.53], ["M9", 238.14, 55.53], ["M9", 238.14, 59.53], ["M9", 238.14, 63.53],
  ["M9", 270.54, 51.53], ["M9", 270.54, 55.53], ["M9", 270.54, 59.53], ["M9", 270.54, 63.53],
  ["M9", 281.34, 51.53], ["M9", 281.34, 55.53], ["M9", 281.34, 59.53], ["M9", 281.34, 63.53],
  ["M9", 313.74, 51.53], ["M9", 313.74, 55.53], ["M9", 313.74, 59.53], ["M9", 313.74, 63.53],
  ["M9", 324.54, 51.53], ["M9", 324.54, 55.53], ["M9", 324.54, 59.53], ["M9", 324.54, 63.53],
  ["M9", 32.94, 94.73], ["M9", 32.94, 98.73], ["M9", 32.94, 102.73], ["M9", 32.94, 106.73],
  ["M9", 43.74, 94.73], ["M9", 43.74, 98.73], ["M9", 43.74, 102.73], ["M9", 43.74, 106.73],
  ["M9", 76.14, 94.73], ["M9", 76.14, 98.73], ["M9", 76.14, 102.73], ["M9", 76.14, 106.73],
  ["M9", 86.94, 94.73], ["M9", 86.94, 98.73], ["M9", 86.94, 102.73], ["M9", 86.94, 106.73],
  ["M9", 119.34, 94.73], ["M9", 119.34, 98.73], ["M9", 119.34, 102.73], ["M9", 119.34, 106.73],
  ["M9", 130.14, 94.73], ["M9", 130.14, 98.73], ["M9", 130.14, 102.73], ["M9", 130.14, 106.73],
  ["M9", 162.54, 94.73], ["M9", 162.54, 98.73], ["M9", 162.54, 102.73], ["M9", 162.54, 106.73],
  ["M9", 173.34, 94.73], ["M9", 173.34, 98.73], ["M9", 173.34, 102.73], ["M9", 173.34, 106.73],
  ["M9", 205.74, 94.73], ["M9", 205.74, 98.73], ["M9", 205.74, 102.73], ["M9", 205.74, 106.73],
  ["M9", 216.54, 94.73], ["M9", 216.54, 98.73], ["M9", 216.54, 102.73], ["M9", 216.54, 106.73],
  ["M9", 248.94, 94.73], ["M9", 248.94, 98.73], ["M9", 248.94, 102.73], ["M9", 248.94, 106.73],
  ["M9", 259.74, 94.73], ["M9", 259.74, 98.73], ["M9", 259.74, 102.73], ["M9", 259.74, 106.73],
  ["M9", 292.14, 94.73], ["M9", 292.14, 98.73], ["M9", 292.14, 102.73], ["M9", 292.14, 106.73],
  ["M9", 302.94, 94.73], ["M9", 302.94, 98.73], ["M9", 302.94, 102.73], ["M9", 302.94, 106.73],
  ["M9", 11.34, 137.94], ["M9", 11.34, 141.94], ["M9", 11.34, 145.94], ["M9", 11.34, 149.94],
  ["M9", 22.14, 137.94], ["M9", 22.14, 141.94], ["M9", 22.14, 145.94], ["M9", 22.14, 149.94],
  ["M9", 54.54, 137.94], ["M9", 54.54, 141.94], ["M9", 54.54, 145.94], ["M9", 54.54, 149.94],
  ["M9", 65.34, 137.94], ["M9", 65.34, 141.94], ["M9", 65.34, 145.94], ["M9", 65.34, 149.94],
  ["M9", 97.74, 137.94], ["M9", 97.74, 141.94], ["M9", 97.74, 145.94], ["M9", 97.74, 149.94],
  ["M9", 108.54, 137.94], ["M9", 108.54, 141.94], ["M9", 108.54, 145.94], ["M9", 108.54, 149.94],
  ["M9", 140.94, 137.94], ["M9", 140.94, 141.94], ["M9", 140.94, 145.94], ["M9", 140.94, 149.94],
  ["M9", 151.74, 137.94], ["M9", 151.74, 141.94], ["M9", 151.74, 145.94], ["M9", 151.74, 149.94],
  ["M9", 184.14, 137.94], ["M9", 184.14, 141.94], ["M9", 184.14, 145.94], ["M9", 184.14, 149.94],
  ["M9", 194.94, 137.94], ["M9", 194.94, 141.94], ["M9", 194.94, 145.94], ["M9", 194.94, 149.94],
  ["M9", 227.34, 137.94], ["M9", 227.34, 141.94], ["M9", 227.34, 145.94], ["M9", 227.34, 149.94],
  ["M9", 238.14, 137.94], ["M9", 238.14, 141.94], ["M9", 238.14, 145.94], ["M9", 238.14, 149.94],
  ["M9", 270.54, 137.94], ["M9", 270.54, 141.94], ["M9", 270.54, 145.94], ["M9", 270.54, 149.94],
  ["M9", 281.34, 137.94], ["M9", 281.34, 141.94], ["M9", 281.34, 145.94], ["M9", 281.34, 149.94],
  ["M9", 313.74, 137.94], ["M9", 313.74, 141.94], ["M9", 313.74, 145.94], ["M9", 313.74, 149.94],
  ["M9", 324.54, 137.94], ["M9", 324.54, 141.94], ["M9", 324.54, 145.94], ["M9", 324.54, 149.94],
  ["M9", 32.94, 181.13], ["M9", 32.94, 185.13], ["M9", 32.94, 189.13], ["M9", 32.94, 193.13],
  ["M9", 43.74, 181.13], ["M9", 43.74, 185.13], ["M9", 43.74, 189.13], ["M9", 43.74, 193.13],
  ["M9", 76.14, 181.13], ["M9", 76.14, 185.13], ["M9", 76.14, 189.13], ["M9", 76.14, 193.13],
  ["M9", 86.94, 181.13], ["M9", 86.94, 185.13], ["M9", 86.94, 189.13], ["M9", 86.94, 193.13],
  ["M9", 119.34, 181.13], ["M9", 119.34, 185.13], ["M9", 119.34, 189.13], ["M9", 119.34, 193.13],
  ["M9", 130.14, 181.13], ["M9", 130.14, 185.13], ["M9", 130.14, 189.13], ["M9", 130.14, 193.13],
  ["M9", 162.54, 181.13], ["M9", 162.54, 185.13], ["M9", 162.54, 189.13], ["M9", 162.54, 193.13],
  ["M9", 173.34, 181.13], ["M9", 173.34, 185.13], ["M9", 173.34, 189.13], ["M9", 173.34, 193.13],
  ["M9", 205.74, 181.13], ["M9", 205.74, 185.13], ["M9", 205.74, 189.13], ["M9", 205.74, 193.13],
  ["M9", 216.54, 181.13], ["M9", 216.54, 185.13], ["M9", 216.54, 189.13], ["M9", 216.54, 193.13],
  ["M9", 248.94, 181.13], ["M9", 248.94, 185.13], ["M9", 248.94, 189.13], ["M9", 248.94, 193.13],
  ["M9", 259.74, 181.13], ["M9", 259.74, 185.13], ["M9", 259.74, 189.13], ["M9", 259.74, 193.13],
  ["M9", 292.14, 181.13], ["M9", 292.14, 185.13], ["M9", 292.14, 189.13], ["M9", 292.14, 193.13],
  ["M9", 302.94, 181.13], ["M9", 302.94, 185.13], ["M9", 302.94, 189.13], ["M9", 302.94, 193.13],
  ["M9", 11.34, 224.33], ["M9", 11.34, 228.33], ["M9", 11.34, 232.33], ["M9", 11.34, 236.33],
  ["M9", 22.14, 224.33], ["M9", 22.14, 228.33], ["M9", 22.14, 232.33], ["M9", 22.14, 236.33],
  ["M9", 54.54, 224.33], ["M9", 54.54, 228.33], ["M9", 54.54, 232.33], ["M9", 54.54, 236.33],
  ["M9", 65.34, 224.33], ["M9", 65.34, 228.33], ["M9", 65.34, 232.33], ["M9", 65.34, 236.33],
  ["M9", 97.74, 224.33], ["M9", 97.74, 228.33], ["M9", 97.74, 232.33], ["M9", 97.74, 236.33],
  ["M9", 108.54, 224.33], ["M9", 108.54, 228.33], ["M9", 108.54, 232.33], ["M9", 108.54, 236.33],
  ["M9", 140.94, 224.33], ["M9", 140.94, 228.33], ["M9", 140.94, 232.33], ["M9", 140.94, 236.33],
  ["M9", 151.74, 224.33], ["M9", 151.74, 228.33], ["M9", 151.74, 232.33], ["M9", 151.74, 236.33],
  ["M9", 184.14, 224.33], ["M9", 184.14, 228.33], ["M9", 184.14, 232.33], ["M9", 184.14, 236.33],
  ["M9", 194.94, 224.33], ["M9", 194.94, 228.33], ["M9", 194.94, 232.33], ["M9", 194.94, 236.33],
  ["M9", 227.34, 224.33], ["M9", 227.34, 228.33], ["M9", 227.34, 232.33], ["M9", 227.34, 236.33],
  ["M9", 238.14, 224.33], ["M9", 238.14, 228.33], ["M9", 238.14, 232.33], ["M9", 238.14, 236.33],
  ["M9", 270.54, 224.33], ["M9", 270.54, 228.33], ["M9", 270.54, 232.33], ["M9", 270.54, 236.33],
  ["M9", 281.34, 224.33], ["M9", 281.34, 228.33], ["M9", 281.34, 232.33], ["M9", 281.34, 236.33],
  ["M9", 313.74, 224.33], ["M9", 313.74, 228.33], ["M9", 313.74, 232.33], ["M9", 313.74, 236.33],
  ["M9", 324.54, 224.33], ["M9", 324.54, 228.33], ["M9", 324.54, 232.33], ["M9", 324.54, 236.33],
  ["M9", 32.94, 267.54], ["M9", 32.94, 271.54], ["M9", 32.94, 275.54], ["M9", 32.94, 279.54],
  ["M9", 43.74, 267.54], ["M9", 43.74, 271.54], ["M9", 43.74, 275.54], ["M9", 43.74, 279.54],
  ["M9", 76.14, 267.54], ["M9", 76.14, 271.54], ["M9", 76.14, 275.54], ["M9", 76.14, 279.54],
  ["M9", 86.94, 267.54], ["M9", 86.94, 271.54], ["M9", 86.94, 275.54], ["M9", 86.94, 279.54],
  ["M9", 119.34, 267.54], ["M9", 119.34, 271.54], ["M9", 119.34, 275.54], ["M9", 119.34, 279.54],
  ["M9", 130.14, 267.54], ["M9", 130.14, 271.54], ["M9", 130.14, 275.54], ["M9", 130.14, 279.54],
  ["M9", 162.54, 267.54], ["M9", 162.54, 271.54], ["M9", 162.54, 275.54], ["M9", 162.54, 279.54],
  ["M9", 173.34, 267.54], ["M9", 173.34, 271.54], ["M9", 173.34, 275.54], ["M9", 173.34, 279.54],
  ["M9", 205.74, 267.54], ["M9", 205.74, 271.54], ["M9", 205.74, 275.54], ["M9", 205.74, 279.54],
  ["M9", 216.54, 267.54], ["M9", 216.54, 271.54], ["M9", 216.54, 275.54], ["M9", 216.54, 279.54],
  ["M9", 248.94, 267.54], ["M9", 248.94, 271.54], ["M9", 248.94, 275.54], ["M9", 248.94, 279.54],
  ["M9", 259.74, 267.54], ["M9", 259.74, 271.54], ["M9", 259.74, 275.54], ["M9", 259.74, 279.54],
  ["M9", 292.14, 267.54], ["M9", 292.14, 271.54], ["M9", 292.14, 275.54], ["M9", 292.14, 279.54],
  ["M9", 302.94, 267.54], ["M9", 302.94, 271.54], ["M9", 302.94, 275.54], ["M9", 302.94, 279.54],
]
# END bump sources
