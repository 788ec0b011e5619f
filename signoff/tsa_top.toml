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
odb = "build/tsa_top/6_final.odb"
gds = "build/tsa_top/6_final.gds"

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

# Supplies enter from the package bumps, one a rail every 43.2 um, each under
# a 16 um pad that feeds its M9 strap at four points.
[power]
# BEGIN bump sources, written by flow/top/bump_sources.tcl
sources.VDD = [
  ["M9", 14.54, 15.60], ["M9", 14.54, 19.60], ["M9", 14.54, 23.60], ["M9", 14.54, 27.60],
  ["M9", 57.74, 15.60], ["M9", 57.74, 19.60], ["M9", 57.74, 23.60], ["M9", 57.74, 27.60],
  ["M9", 100.94, 15.60], ["M9", 100.94, 19.60], ["M9", 100.94, 23.60], ["M9", 100.94, 27.60],
  ["M9", 144.14, 15.60], ["M9", 144.14, 19.60], ["M9", 144.14, 23.60], ["M9", 144.14, 27.60],
  ["M9", 187.34, 15.60], ["M9", 187.34, 19.60], ["M9", 187.34, 23.60], ["M9", 187.34, 27.60],
  ["M9", 230.54, 15.60], ["M9", 230.54, 19.60], ["M9", 230.54, 23.60], ["M9", 230.54, 27.60],
  ["M9", 273.74, 15.60], ["M9", 273.74, 19.60], ["M9", 273.74, 23.60], ["M9", 273.74, 27.60],
  ["M9", 316.94, 15.60], ["M9", 316.94, 19.60], ["M9", 316.94, 23.60], ["M9", 316.94, 27.60],
  ["M9", 14.54, 58.80], ["M9", 14.54, 62.80], ["M9", 14.54, 66.80], ["M9", 14.54, 70.80],
  ["M9", 57.74, 58.80], ["M9", 57.74, 62.80], ["M9", 57.74, 66.80], ["M9", 57.74, 70.80],
  ["M9", 100.94, 58.80], ["M9", 100.94, 62.80], ["M9", 100.94, 66.80], ["M9", 100.94, 70.80],
  ["M9", 144.14, 58.80], ["M9", 144.14, 62.80], ["M9", 144.14, 66.80], ["M9", 144.14, 70.80],
  ["M9", 187.34, 58.80], ["M9", 187.34, 62.80], ["M9", 187.34, 66.80], ["M9", 187.34, 70.80],
  ["M9", 230.54, 58.80], ["M9", 230.54, 62.80], ["M9", 230.54, 66.80], ["M9", 230.54, 70.80],
  ["M9", 273.74, 58.80], ["M9", 273.74, 62.80], ["M9", 273.74, 66.80], ["M9", 273.74, 70.80],
  ["M9", 316.94, 58.80], ["M9", 316.94, 62.80], ["M9", 316.94, 66.80], ["M9", 316.94, 70.80],
  ["M9", 14.54, 102.00], ["M9", 14.54, 106.00], ["M9", 14.54, 110.00], ["M9", 14.54, 114.00],
  ["M9", 57.74, 102.00], ["M9", 57.74, 106.00], ["M9", 57.74, 110.00], ["M9", 57.74, 114.00],
  ["M9", 100.94, 102.00], ["M9", 100.94, 106.00], ["M9", 100.94, 110.00], ["M9", 100.94, 114.00],
  ["M9", 144.14, 102.00], ["M9", 144.14, 106.00], ["M9", 144.14, 110.00], ["M9", 144.14, 114.00],
  ["M9", 187.34, 102.00], ["M9", 187.34, 106.00], ["M9", 187.34, 110.00], ["M9", 187.34, 114.00],
  ["M9", 230.54, 102.00], ["M9", 230.54, 106.00], ["M9", 230.54, 110.00], ["M9", 230.54, 114.00],
  ["M9", 273.74, 102.00], ["M9", 273.74, 106.00], ["M9", 273.74, 110.00], ["M9", 273.74, 114.00],
  ["M9", 316.94, 102.00], ["M9", 316.94, 106.00], ["M9", 316.94, 110.00], ["M9", 316.94, 114.00],
  ["M9", 14.54, 145.20], ["M9", 14.54, 149.20], ["M9", 14.54, 153.20], ["M9", 14.54, 157.20],
  ["M9", 57.74, 145.20], ["M9", 57.74, 149.20], ["M9", 57.74, 153.20], ["M9", 57.74, 157.20],
  ["M9", 100.94, 145.20], ["M9", 100.94, 149.20], ["M9", 100.94, 153.20], ["M9", 100.94, 157.20],
  ["M9", 144.14, 145.20], ["M9", 144.14, 149.20], ["M9", 144.14, 153.20], ["M9", 144.14, 157.20],
  ["M9", 187.34, 145.20], ["M9", 187.34, 149.20], ["M9", 187.34, 153.20], ["M9", 187.34, 157.20],
  ["M9", 230.54, 145.20], ["M9", 230.54, 149.20], ["M9", 230.54, 153.20], ["M9", 230.54, 157.20],
  ["M9", 273.74, 145.20], ["M9", 273.74, 149.20], ["M9", 273.74, 153.20], ["M9", 273.74, 157.20],
  ["M9", 316.94, 145.20], ["M9", 316.94, 149.20], ["M9", 316.94, 153.20], ["M9", 316.94, 157.20],
  ["M9", 14.54, 188.40], ["M9", 14.54, 192.40], ["M9", 14.54, 196.40], ["M9", 14.54, 200.40],
  ["M9", 57.74, 188.40], ["M9", 57.74, 192.40], ["M9", 57.74, 196.40], ["M9", 57.74, 200.40],
  ["M9", 100.94, 188.40], ["M9", 100.94, 192.40], ["M9", 100.94, 196.40], ["M9", 100.94, 200.40],
  ["M9", 144.14, 188.40], ["M9", 144.14, 192.40], ["M9", 144.14, 196.40], ["M9", 144.14, 200.40],
  ["M9", 187.34, 188.40], ["M9", 187.34, 192.40], ["M9", 187.34, 196.40], ["M9", 187.34, 200.40],
  ["M9", 230.54, 188.40], ["M9", 230.54, 192.40], ["M9", 230.54, 196.40], ["M9", 230.54, 200.40],
  ["M9", 273.74, 188.40], ["M9", 273.74, 192.40], ["M9", 273.74, 196.40], ["M9", 273.74, 200.40],
  ["M9", 316.94, 188.40], ["M9", 316.94, 192.40], ["M9", 316.94, 196.40], ["M9", 316.94, 200.40],
  ["M9", 14.54, 231.60], ["M9", 14.54, 235.60], ["M9", 14.54, 239.60], ["M9", 14.54, 243.60],
  ["M9", 57.74, 231.60], ["M9", 57.74, 235.60], ["M9", 57.74, 239.60], ["M9", 57.74, 243.60],
  ["M9", 100.94, 231.60], ["M9", 100.94, 235.60], ["M9", 100.94, 239.60], ["M9", 100.94, 243.60],
  ["M9", 144.14, 231.60], ["M9", 144.14, 235.60], ["M9", 144.14, 239.60], ["M9", 144.14, 243.60],
  ["M9", 187.34, 231.60], ["M9", 187.34, 235.60], ["M9", 187.34, 239.60], ["M9", 187.34, 243.60],
  ["M9", 230.54, 231.60], ["M9", 230.54, 235.60], ["M9", 230.54, 239.60], ["M9", 230.54, 243.60],
  ["M9", 273.74, 231.60], ["M9", 273.74, 235.60], ["M9", 273.74, 239.60], ["M9", 273.74, 243.60],
  ["M9", 316.94, 231.60], ["M9", 316.94, 235.60], ["M9", 316.94, 239.60], ["M9", 316.94, 243.60],
  ["M9", 14.54, 274.80], ["M9", 14.54, 278.80], ["M9", 14.54, 282.80], ["M9", 14.54, 286.80],
  ["M9", 57.74, 274.80], ["M9", 57.74, 278.80], ["M9", 57.74, 282.80], ["M9", 57.74, 286.80],
  ["M9", 100.94, 274.80], ["M9", 100.94, 278.80], ["M9", 100.94, 282.80], ["M9", 100.94, 286.80],
  ["M9", 144.14, 274.80], ["M9", 144.14, 278.80], ["M9", 144.14, 282.80], ["M9", 144.14, 286.80],
  ["M9", 187.34, 274.80], ["M9", 187.34, 278.80], ["M9", 187.34, 282.80], ["M9", 187.34, 286.80],
  ["M9", 230.54, 274.80], ["M9", 230.54, 278.80], ["M9", 230.54, 282.80], ["M9", 230.54, 286.80],
  ["M9", 273.74, 274.80], ["M9", 273.74, 278.80], ["M9", 273.74, 282.80], ["M9", 273.74, 286.80],
  ["M9", 316.94, 274.80], ["M9", 316.94, 278.80], ["M9", 316.94, 282.80], ["M9", 316.94, 286.80],
]
sources.VSS = [
  ["M9", 32.94, 37.20], ["M9", 32.94, 41.20], ["M9", 32.94, 45.20], ["M9", 32.94, 49.20],
  ["M9", 76.14, 37.20], ["M9", 76.14, 41.20], ["M9", 76.14, 45.20], ["M9", 76.14, 49.20],
  ["M9", 119.34, 37.20], ["M9", 119.34, 41.20], ["M9", 119.34, 45.20], ["M9", 119.34, 49.20],
  ["M9", 162.54, 37.20], ["M9", 162.54, 41.20], ["M9", 162.54, 45.20], ["M9", 162.54, 49.20],
  ["M9", 205.74, 37.20], ["M9", 205.74, 41.20], ["M9", 205.74, 45.20], ["M9", 205.74, 49.20],
  ["M9", 248.94, 37.20], ["M9", 248.94, 41.20], ["M9", 248.94, 45.20], ["M9", 248.94, 49.20],
  ["M9", 292.14, 37.20], ["M9", 292.14, 41.20], ["M9", 292.14, 45.20], ["M9", 292.14, 49.20],
  ["M9", 32.94, 80.40], ["M9", 32.94, 84.40], ["M9", 32.94, 88.40], ["M9", 32.94, 92.40],
  ["M9", 76.14, 80.40], ["M9", 76.14, 84.40], ["M9", 76.14, 88.40], ["M9", 76.14, 92.40],
  ["M9", 119.34, 80.40], ["M9", 119.34, 84.40], ["M9", 119.34, 88.40], ["M9", 119.34, 92.40],
  ["M9", 162.54, 80.40], ["M9", 162.54, 84.40], ["M9", 162.54, 88.40], ["M9", 162.54, 92.40],
  ["M9", 205.74, 80.40], ["M9", 205.74, 84.40], ["M9", 205.74, 88.40], ["M9", 205.74, 92.40],
  ["M9", 248.94, 80.40], ["M9", 248.94, 84.40], ["M9", 248.94, 88.40], ["M9", 248.94, 92.40],
  ["M9", 292.14, 80.40], ["M9", 292.14, 84.40], ["M9", 292.14, 88.40], ["M9", 292.14, 92.40],
  ["M9", 32.94, 123.60], ["M9", 32.94, 127.60], ["M9", 32.94, 131.60], ["M9", 32.94, 135.60],
  ["M9", 76.14, 123.60], ["M9", 76.14, 127.60], ["M9", 76.14, 131.60], ["M9", 76.14, 135.60],
  ["M9", 119.34, 123.60], ["M9", 119.34, 127.60], ["M9", 119.34, 131.60], ["M9", 119.34, 135.60],
  ["M9", 162.54, 123.60], ["M9", 162.54, 127.60], ["M9", 162.54, 131.60], ["M9", 162.54, 135.60],
  ["M9", 205.74, 123.60], ["M9", 205.74, 127.60], ["M9", 205.74, 131.60], ["M9", 205.74, 135.60],
  ["M9", 248.94, 123.60], ["M9", 248.94, 127.60], ["M9", 248.94, 131.60], ["M9", 248.94, 135.60],
  ["M9", 292.14, 123.60], ["M9", 292.14, 127.60], ["M9", 292.14, 131.60], ["M9", 292.14, 135.60],
  ["M9", 32.94, 166.80], ["M9", 32.94, 170.80], ["M9", 32.94, 174.80], ["M9", 32.94, 178.80],
  ["M9", 76.14, 166.80], ["M9", 76.14, 170.80], ["M9", 76.14, 174.80], ["M9", 76.14, 178.80],
  ["M9", 119.34, 166.80], ["M9", 119.34, 170.80], ["M9", 119.34, 174.80], ["M9", 119.34, 178.80],
  ["M9", 162.54, 166.80], ["M9", 162.54, 170.80], ["M9", 162.54, 174.80], ["M9", 162.54, 178.80],
  ["M9", 205.74, 166.80], ["M9", 205.74, 170.80], ["M9", 205.74, 174.80], ["M9", 205.74, 178.80],
  ["M9", 248.94, 166.80], ["M9", 248.94, 170.80], ["M9", 248.94, 174.80], ["M9", 248.94, 178.80],
  ["M9", 292.14, 166.80], ["M9", 292.14, 170.80], ["M9", 292.14, 174.80], ["M9", 292.14, 178.80],
  ["M9", 32.94, 210.00], ["M9", 32.94, 214.00], ["M9", 32.94, 218.00], ["M9", 32.94, 222.00],
  ["M9", 76.14, 210.00], ["M9", 76.14, 214.00], ["M9", 76.14, 218.00], ["M9", 76.14, 222.00],
  ["M9", 119.34, 210.00], ["M9", 119.34, 214.00], ["M9", 119.34, 218.00], ["M9", 119.34, 222.00],
  ["M9", 162.54, 210.00], ["M9", 162.54, 214.00], ["M9", 162.54, 218.00], ["M9", 162.54, 222.00],
  ["M9", 205.74, 210.00], ["M9", 205.74, 214.00], ["M9", 205.74, 218.00], ["M9", 205.74, 222.00],
  ["M9", 248.94, 210.00], ["M9", 248.94, 214.00], ["M9", 248.94, 218.00], ["M9", 248.94, 222.00],
  ["M9", 292.14, 210.00], ["M9", 292.14, 214.00], ["M9", 292.14, 218.00], ["M9", 292.14, 222.00],
  ["M9", 32.94, 253.20], ["M9", 32.94, 257.20], ["M9", 32.94, 261.20], ["M9", 32.94, 265.20],
  ["M9", 76.14, 253.20], ["M9", 76.14, 257.20], ["M9", 76.14, 261.20], ["M9", 76.14, 265.20],
  ["M9", 119.34, 253.20], ["M9", 119.34, 257.20], ["M9", 119.34, 261.20], ["M9", 119.34, 265.20],
  ["M9", 162.54, 253.20], ["M9", 162.54, 257.20], ["M9", 162.54, 261.20], ["M9", 162.54, 265.20],
  ["M9", 205.74, 253.20], ["M9", 205.74, 257.20], ["M9", 205.74, 261.20], ["M9", 205.74, 265.20],
  ["M9", 248.94, 253.20], ["M9", 248.94, 257.20], ["M9", 248.94, 261.20], ["M9", 248.94, 265.20],
  ["M9", 292.14, 253.20], ["M9", 292.14, 257.20], ["M9", 292.14, 261.20], ["M9", 292.14, 265.20],
]
# END bump sources
