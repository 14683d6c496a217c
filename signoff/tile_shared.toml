# Tile sign-off settings shared by both revisions of both speed grades; each grade's
# modes, functional scan port budgets and cluster power are in tile_900mhz.toml and
# tile_1ghz.toml

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous chip resets, each synchronized in its own domain"

# AXI4-Lite byte addresses: bits 1:0 are ignored, as the interface specifies
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every access is a whole 32-bit word, so address bits 1:0 are ignored"

# The tester drives and samples every port on the slow shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Feed points of the static drop: the chip's micro-bumps, modelled on the M9 straps of the tile mesh.
# Each rail has a bump every 43.2 um in both directions (every second strap of its net), VSS offset
# by 10.8 um in x and 21.6 um in y from VDD, so that the nearest bumps of the two rails stand 24 um
# apart, centre to centre. A bump's 16 um pad covers its strap, so each bump feeds three points along
# the strap, at its centre and 6 um to either side. The last column of each rail stands over schedule
# SRAM 4 at the east core edge: VDD on the edge strap at x = 401.76 um, VSS at x = 396.36 um.
[power]
sources.VDD = [
  ["M9", 18.36, 15.6], ["M9", 18.36, 21.6], ["M9", 18.36, 27.6],
  ["M9", 18.36, 58.8], ["M9", 18.36, 64.8], ["M9", 18.36, 70.8],
  ["M9", 18.36, 102.0], ["M9", 18.36, 108.0], ["M9", 18.36, 114.0],
  ["M9", 18.36, 145.2], ["M9", 18.36, 151.2], ["M9", 18.36, 157.2],
  ["M9", 18.36, 188.4], ["M9", 18.36, 194.4], ["M9", 18.36, 200.4],
  ["M9", 18.36, 231.6], ["M9", 18.36, 237.6], ["M9", 18.36, 243.6],
  ["M9", 18.36, 274.8], ["M9", 18.36, 280.8], ["M9", 18.36, 286.8],
  ["M9", 18.36, 318.0], ["M9", 18.36, 324.0], ["M9", 18.36, 330.0],
  ["M9", 18.36, 361.2], ["M9", 18.36, 367.2], ["M9", 18.36, 373.2],
  ["M9", 61.56, 15.6], ["M9", 61.56, 21.6], ["M9", 61.56, 27.6],
  ["M9", 61.56, 58.8], ["M9", 61.56, 64.8], ["M9", 61.56, 70.8],
  ["M9", 61.56, 102.0], ["M9", 61.56, 108.0], ["M9", 61.56, 114.0],
  ["M9", 61.56, 145.2], ["M9", 61.56, 151.2], ["M9", 61.56, 157.2],
  ["M9", 61.56, 188.4], ["M9", 61.56, 194.4], ["M9", 61.56, 200.4],
  ["M9", 61.56, 231.6], ["M9", 61.56, 237.6], ["M9", 61.56, 243.6],
  ["M9", 61.56, 274.8], ["M9", 61.56, 280.8], ["M9", 61.56, 286.8],
  ["M9", 61.56, 318.0], ["M9", 61.56, 324.0], ["M9", 61.56, 330.0],
  ["M9", 61.56, 361.2], ["M9", 61.56, 367.2], ["M9", 61.56, 373.2],
  ["M9", 104.76, 15.6], ["M9", 104.76, 21.6], ["M9", 104.76, 27.6],
  ["M9", 104.76, 58.8], ["M9", 104.76, 64.8], ["M9", 104.76, 70.8],
  ["M9", 104.76, 102.0], ["M9", 104.76, 108.0], ["M9", 104.76, 114.0],
  ["M9", 104.76, 145.2], ["M9", 104.76, 151.2], ["M9", 104.76, 157.2],
  ["M9", 104.76, 188.4], ["M9", 104.76, 194.4], ["M9", 104.76, 200.4],
  ["M9", 104.76, 231.6], ["M9", 104.76, 237.6], ["M9", 104.76, 243.6],
  ["M9", 104.76, 274.8], ["M9", 104.76, 280.8], ["M9", 104.76, 286.8],
  ["M9", 104.76, 318.0], ["M9", 104.76, 324.0], ["M9", 104.76, 330.0],
  ["M9", 104.76, 361.2], ["M9", 104.76, 367.2], ["M9", 104.76, 373.2],
  ["M9", 147.96, 15.6], ["M9", 147.96, 21.6], ["M9", 147.96, 27.6],
  ["M9", 147.96, 58.8], ["M9", 147.96, 64.8], ["M9", 147.96, 70.8],
  ["M9", 147.96, 102.0], ["M9", 147.96, 108.0], ["M9", 147.96, 114.0],
  ["M9", 147.96, 145.2], ["M9", 147.96, 151.2], ["M9", 147.96, 157.2],
  ["M9", 147.96, 188.4], ["M9", 147.96, 194.4], ["M9", 147.96, 200.4],
  ["M9", 147.96, 231.6], ["M9", 147.96, 237.6], ["M9", 147.96, 243.6],
  ["M9", 147.96, 274.8], ["M9", 147.96, 280.8], ["M9", 147.96, 286.8],
  ["M9", 147.96, 318.0], ["M9", 147.96, 324.0], ["M9", 147.96, 330.0],
  ["M9", 147.96, 361.2], ["M9", 147.96, 367.2], ["M9", 147.96, 373.2],
  ["M9", 191.16, 15.6], ["M9", 191.16, 21.6], ["M9", 191.16, 27.6],
  ["M9", 191.16, 58.8], ["M9", 191.16, 64.8], ["M9", 191.16, 70.8],
  ["M9", 191.16, 102.0], ["M9", 191.16, 108.0], ["M9", 191.16, 114.0],
  ["M9", 191.16, 145.2], ["M9", 191.16, 151.2], ["M9", 191.16, 157.2],
  ["M9", 191.16, 188.4], ["M9", 191.16, 194.4], ["M9", 191.16, 200.4],
  ["M9", 191.16, 231.6], ["M9", 191.16, 237.6], ["M9", 191.16, 243.6],
  ["M9", 191.16, 274.8], ["M9", 191.16, 280.8], ["M9", 191.16, 286.8],
  ["M9", 191.16, 318.0], ["M9", 191.16, 324.0], ["M9", 191.16, 330.0],
  ["M9", 191.16, 361.2], ["M9", 191.16, 367.2], ["M9", 191.16, 373.2],
  ["M9", 234.36, 15.6], ["M9", 234.36, 21.6], ["M9", 234.36, 27.6],
  ["M9", 234.36, 58.8], ["M9", 234.36, 64.8], ["M9", 234.36, 70.8],
  ["M9", 234.36, 102.0], ["M9", 234.36, 108.0], ["M9", 234.36, 114.0],
  ["M9", 234.36, 145.2], ["M9", 234.36, 151.2], ["M9", 234.36, 157.2],
  ["M9", 234.36, 188.4], ["M9", 234.36, 194.4], ["M9", 234.36, 200.4],
  ["M9", 234.36, 231.6], ["M9", 234.36, 237.6], ["M9", 234.36, 243.6],
  ["M9", 234.36, 274.8], ["M9", 234.36, 280.8], ["M9", 234.36, 286.8],
  ["M9", 234.36, 318.0], ["M9", 234.36, 324.0], ["M9", 234.36, 330.0],
  ["M9", 234.36, 361.2], ["M9", 234.36, 367.2], ["M9", 234.36, 373.2],
  ["M9", 277.56, 15.6], ["M9", 277.56, 21.6], ["M9", 277.56, 27.6],
  ["M9", 277.56, 58.8], ["M9", 277.56, 64.8], ["M9", 277.56, 70.8],
  ["M9", 277.56, 102.0], ["M9", 277.56, 108.0], ["M9", 277.56, 114.0],
  ["M9", 277.56, 145.2], ["M9", 277.56, 151.2], ["M9", 277.56, 157.2],
  ["M9", 277.56, 188.4], ["M9", 277.56, 194.4], ["M9", 277.56, 200.4],
  ["M9", 277.56, 231.6], ["M9", 277.56, 237.6], ["M9", 277.56, 243.6],
  ["M9", 277.56, 274.8], ["M9", 277.56, 280.8], ["M9", 277.56, 286.8],
  ["M9", 277.56, 318.0], ["M9", 277.56, 324.0], ["M9", 277.56, 330.0],
  ["M9", 277.56, 361.2], ["M9", 277.56, 367.2], ["M9", 277.56, 373.2],
  ["M9", 320.76, 15.6], ["M9", 320.76, 21.6], ["M9", 320.76, 27.6],
  ["M9", 320.76, 58.8], ["M9", 320.76, 64.8], ["M9", 320.76, 70.8],
  ["M9", 320.76, 102.0], ["M9", 320.76, 108.0], ["M9", 320.76, 114.0],
  ["M9", 320.76, 145.2], ["M9", 320.76, 151.2], ["M9", 320.76, 157.2],
  ["M9", 320.76, 188.4], ["M9", 320.76, 194.4], ["M9", 320.76, 200.4],
  ["M9", 320.76, 231.6], ["M9", 320.76, 237.6], ["M9", 320.76, 243.6],
  ["M9", 320.76, 274.8], ["M9", 320.76, 280.8], ["M9", 320.76, 286.8],
  ["M9", 320.76, 318.0], ["M9", 320.76, 324.0], ["M9", 320.76, 330.0],
  ["M9", 320.76, 361.2], ["M9", 320.76, 367.2], ["M9", 320.76, 373.2],
  ["M9", 363.96, 15.6], ["M9", 363.96, 21.6], ["M9", 363.96, 27.6],
  ["M9", 363.96, 58.8], ["M9", 363.96, 64.8], ["M9", 363.96, 70.8],
  ["M9", 363.96, 102.0], ["M9", 363.96, 108.0], ["M9", 363.96, 114.0],
  ["M9", 363.96, 145.2], ["M9", 363.96, 151.2], ["M9", 363.96, 157.2],
  ["M9", 363.96, 188.4], ["M9", 363.96, 194.4], ["M9", 363.96, 200.4],
  ["M9", 363.96, 231.6], ["M9", 363.96, 237.6], ["M9", 363.96, 243.6],
  ["M9", 363.96, 274.8], ["M9", 363.96, 280.8], ["M9", 363.96, 286.8],
  ["M9", 363.96, 318.0], ["M9", 363.96, 324.0], ["M9", 363.96, 330.0],
  ["M9", 363.96, 361.2], ["M9", 363.96, 367.2], ["M9", 363.96, 373.2],
  ["M9", 401.76, 15.6], ["M9", 401.76, 21.6], ["M9", 401.76, 27.6],
  ["M9", 401.76, 58.8], ["M9", 401.76, 64.8], ["M9", 401.76, 70.8],
  ["M9", 401.76, 102.0], ["M9", 401.76, 108.0], ["M9", 401.76, 114.0],
  ["M9", 401.76, 145.2], ["M9", 401.76, 151.2], ["M9", 401.76, 157.2],
  ["M9", 401.76, 188.4], ["M9", 401.76, 194.4], ["M9", 401.76, 200.4],
  ["M9", 401.76, 231.6], ["M9", 401.76, 237.6], ["M9", 401.76, 243.6],
  ["M9", 401.76, 274.8], ["M9", 401.76, 280.8], ["M9", 401.76, 286.8],
  ["M9", 401.76, 318.0], ["M9", 401.76, 324.0], ["M9", 401.76, 330.0],
  ["M9", 401.76, 361.2], ["M9", 401.76, 367.2], ["M9", 401.76, 373.2],
]
sources.VSS = [
  ["M9", 29.16, 37.2], ["M9", 29.16, 43.2], ["M9", 29.16, 49.2],
  ["M9", 29.16, 80.4], ["M9", 29.16, 86.4], ["M9", 29.16, 92.4],
  ["M9", 29.16, 123.6], ["M9", 29.16, 129.6], ["M9", 29.16, 135.6],
  ["M9", 29.16, 166.8], ["M9", 29.16, 172.8], ["M9", 29.16, 178.8],
  ["M9", 29.16, 210.0], ["M9", 29.16, 216.0], ["M9", 29.16, 222.0],
  ["M9", 29.16, 253.2], ["M9", 29.16, 259.2], ["M9", 29.16, 265.2],
  ["M9", 29.16, 296.4], ["M9", 29.16, 302.4], ["M9", 29.16, 308.4],
  ["M9", 29.16, 339.6], ["M9", 29.16, 345.6], ["M9", 29.16, 351.6],
  ["M9", 29.16, 382.8], ["M9", 29.16, 388.8], ["M9", 29.16, 394.8],
  ["M9", 72.36, 37.2], ["M9", 72.36, 43.2], ["M9", 72.36, 49.2],
  ["M9", 72.36, 80.4], ["M9", 72.36, 86.4], ["M9", 72.36, 92.4],
  ["M9", 72.36, 123.6], ["M9", 72.36, 129.6], ["M9", 72.36, 135.6],
  ["M9", 72.36, 166.8], ["M9", 72.36, 172.8], ["M9", 72.36, 178.8],
  ["M9", 72.36, 210.0], ["M9", 72.36, 216.0], ["M9", 72.36, 222.0],
  ["M9", 72.36, 253.2], ["M9", 72.36, 259.2], ["M9", 72.36, 265.2],
  ["M9", 72.36, 296.4], ["M9", 72.36, 302.4], ["M9", 72.36, 308.4],
  ["M9", 72.36, 339.6], ["M9", 72.36, 345.6], ["M9", 72.36, 351.6],
  ["M9", 72.36, 382.8], ["M9", 72.36, 388.8], ["M9", 72.36, 394.8],
  ["M9", 115.56, 37.2], ["M9", 115.56, 43.2], ["M9", 115.56, 49.2],
  ["M9", 115.56, 80.4], ["M9", 115.56, 86.4], ["M9", 115.56, 92.4],
  ["M9", 115.56, 123.6], ["M9", 115.56, 129.6], ["M9", 115.56, 135.6],
  ["M9", 115.56, 166.8], ["M9", 115.56, 172.8], ["M9", 115.56, 178.8],
  ["M9", 115.56, 210.0], ["M9", 115.56, 216.0], ["M9", 115.56, 222.0],
  ["M9", 115.56, 253.2], ["M9", 115.56, 259.2], ["M9", 115.56, 265.2],
  ["M9", 115.56, 296.4], ["M9", 115.56, 302.4], ["M9", 115.56, 308.4],
  ["M9", 115.56, 339.6], ["M9", 115.56, 345.6], ["M9", 115.56, 351.6],
  ["M9", 115.56, 382.8], ["M9", 115.56, 388.8], ["M9", 115.56, 394.8],
  ["M9", 158.76, 37.2], ["M9", 158.76, 43.2], ["M9", 158.76, 49.2],
  ["M9", 158.76, 80.4], ["M9", 158.76, 86.4], ["M9", 158.76, 92.4],
  ["M9", 158.76, 123.6], ["M9", 158.76, 129.6], ["M9", 158.76, 135.6],
  ["M9", 158.76, 166.8], ["M9", 158.76, 172.8], ["M9", 158.76, 178.8],
  ["M9", 158.76, 210.0], ["M9", 158.76, 216.0], ["M9", 158.76, 222.0],
  ["M9", 158.76, 253.2], ["M9", 158.76, 259.2], ["M9", 158.76, 265.2],
  ["M9", 158.76, 296.4], ["M9", 158.76, 302.4], ["M9", 158.76, 308.4],
  ["M9", 158.76, 339.6], ["M9", 158.76, 345.6], ["M9", 158.76, 351.6],
  ["M9", 158.76, 382.8], ["M9", 158.76, 388.8], ["M9", 158.76, 394.8],
  ["M9", 201.96, 37.2], ["M9", 201.96, 43.2], ["M9", 201.96, 49.2],
  ["M9", 201.96, 80.4], ["M9", 201.96, 86.4], ["M9", 201.96, 92.4],
  ["M9", 201.96, 123.6], ["M9", 201.96, 129.6], ["M9", 201.96, 135.6],
  ["M9", 201.96, 166.8], ["M9", 201.96, 172.8], ["M9", 201.96, 178.8],
  ["M9", 201.96, 210.0], ["M9", 201.96, 216.0], ["M9", 201.96, 222.0],
  ["M9", 201.96, 253.2], ["M9", 201.96, 259.2], ["M9", 201.96, 265.2],
  ["M9", 201.96, 296.4], ["M9", 201.96, 302.4], ["M9", 201.96, 308.4],
  ["M9", 201.96, 339.6], ["M9", 201.96, 345.6], ["M9", 201.96, 351.6],
  ["M9", 201.96, 382.8], ["M9", 201.96, 388.8], ["M9", 201.96, 394.8],
  ["M9", 245.16, 37.2], ["M9", 245.16, 43.2], ["M9", 245.16, 49.2],
  ["M9", 245.16, 80.4], ["M9", 245.16, 86.4], ["M9", 245.16, 92.4],
  ["M9", 245.16, 123.6], ["M9", 245.16, 129.6], ["M9", 245.16, 135.6],
  ["M9", 245.16, 166.8], ["M9", 245.16, 172.8], ["M9", 245.16, 178.8],
  ["M9", 245.16, 210.0], ["M9", 245.16, 216.0], ["M9", 245.16, 222.0],
  ["M9", 245.16, 253.2], ["M9", 245.16, 259.2], ["M9", 245.16, 265.2],
  ["M9", 245.16, 296.4], ["M9", 245.16, 302.4], ["M9", 245.16, 308.4],
  ["M9", 245.16, 339.6], ["M9", 245.16, 345.6], ["M9", 245.16, 351.6],
  ["M9", 245.16, 382.8], ["M9", 245.16, 388.8], ["M9", 245.16, 394.8],
  ["M9", 288.36, 37.2], ["M9", 288.36, 43.2], ["M9", 288.36, 49.2],
  ["M9", 288.36, 80.4], ["M9", 288.36, 86.4], ["M9", 288.36, 92.4],
  ["M9", 288.36, 123.6], ["M9", 288.36, 129.6], ["M9", 288.36, 135.6],
  ["M9", 288.36, 166.8], ["M9", 288.36, 172.8], ["M9", 288.36, 178.8],
  ["M9", 288.36, 210.0], ["M9", 288.36, 216.0], ["M9", 288.36, 222.0],
  ["M9", 288.36, 253.2], ["M9", 288.36, 259.2], ["M9", 288.36, 265.2],
  ["M9", 288.36, 296.4], ["M9", 288.36, 302.4], ["M9", 288.36, 308.4],
  ["M9", 288.36, 339.6], ["M9", 288.36, 345.6], ["M9", 288.36, 351.6],
  ["M9", 288.36, 382.8], ["M9", 288.36, 388.8], ["M9", 288.36, 394.8],
  ["M9", 331.56, 37.2], ["M9", 331.56, 43.2], ["M9", 331.56, 49.2],
  ["M9", 331.56, 80.4], ["M9", 331.56, 86.4], ["M9", 331.56, 92.4],
  ["M9", 331.56, 123.6], ["M9", 331.56, 129.6], ["M9", 331.56, 135.6],
  ["M9", 331.56, 166.8], ["M9", 331.56, 172.8], ["M9", 331.56, 178.8],
  ["M9", 331.56, 210.0], ["M9", 331.56, 216.0], ["M9", 331.56, 222.0],
  ["M9", 331.56, 253.2], ["M9", 331.56, 259.2], ["M9", 331.56, 265.2],
  ["M9", 331.56, 296.4], ["M9", 331.56, 302.4], ["M9", 331.56, 308.4],
  ["M9", 331.56, 339.6], ["M9", 331.56, 345.6], ["M9", 331.56, 351.6],
  ["M9", 331.56, 382.8], ["M9", 331.56, 388.8], ["M9", 331.56, 394.8],
  ["M9", 374.76, 37.2], ["M9", 374.76, 43.2], ["M9", 374.76, 49.2],
  ["M9", 374.76, 80.4], ["M9", 374.76, 86.4], ["M9", 374.76, 92.4],
  ["M9", 374.76, 123.6], ["M9", 374.76, 129.6], ["M9", 374.76, 135.6],
  ["M9", 374.76, 166.8], ["M9", 374.76, 172.8], ["M9", 374.76, 178.8],
  ["M9", 374.76, 210.0], ["M9", 374.76, 216.0], ["M9", 374.76, 222.0],
  ["M9", 374.76, 253.2], ["M9", 374.76, 259.2], ["M9", 374.76, 265.2],
  ["M9", 374.76, 296.4], ["M9", 374.76, 302.4], ["M9", 374.76, 308.4],
  ["M9", 374.76, 339.6], ["M9", 374.76, 345.6], ["M9", 374.76, 351.6],
  ["M9", 374.76, 382.8], ["M9", 374.76, 388.8], ["M9", 374.76, 394.8],
  ["M9", 396.36, 37.2], ["M9", 396.36, 43.2], ["M9", 396.36, 49.2],
  ["M9", 396.36, 80.4], ["M9", 396.36, 86.4], ["M9", 396.36, 92.4],
  ["M9", 396.36, 123.6], ["M9", 396.36, 129.6], ["M9", 396.36, 135.6],
  ["M9", 396.36, 166.8], ["M9", 396.36, 172.8], ["M9", 396.36, 178.8],
  ["M9", 396.36, 210.0], ["M9", 396.36, 216.0], ["M9", 396.36, 222.0],
  ["M9", 396.36, 253.2], ["M9", 396.36, 259.2], ["M9", 396.36, 265.2],
  ["M9", 396.36, 296.4], ["M9", 396.36, 302.4], ["M9", 396.36, 308.4],
  ["M9", 396.36, 339.6], ["M9", 396.36, 345.6], ["M9", 396.36, 351.6],
  ["M9", 396.36, 382.8], ["M9", 396.36, 388.8], ["M9", 396.36, 394.8],
]
