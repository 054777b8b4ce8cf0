include = "signoff/lsg_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/lsg_top/1_synth.v"
odb = "build/lsg_top/6_final.odb"
gds = "build/lsg_top/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "lsg_tile"
lef = "build/lsg_tile/lsg_tile.lef"
gds = "build/lsg_tile/6_final.gds"
lib = { slow = "build/lsg_tile/lsg_tile_SS.lib", typical = "build/lsg_tile/lsg_tile_TT.lib", fast = "build/lsg_tile/lsg_tile_FF.lib" }

# SUPPLY
# The bumps of the 40 um VDD/VSS checkerboard, each as points 1.6 um apart along every M9 strap of
# its net under its 16 um pad (printed by scripts/bump_sources.tcl from the floorplan).
[power]
sources.VDD = [
  ["M9", 29.280, 16.750], ["M9", 29.280, 18.350], ["M9", 29.280, 19.950], ["M9", 29.280, 21.550], ["M9", 29.280, 23.150], ["M9", 29.280, 24.750],
  ["M9", 29.280, 26.350], ["M9", 29.280, 27.950], ["M9", 29.280, 29.550], ["M9", 29.280, 31.150], ["M9", 39.280, 16.750], ["M9", 39.280, 18.350],
  ["M9", 39.280, 19.950], ["M9", 39.280, 21.550], ["M9", 39.280, 23.150], ["M9", 39.280, 24.750], ["M9", 39.280, 26.350], ["M9", 39.280, 27.950],
  ["M9", 39.280, 29.550], ["M9", 39.280, 31.150], ["M9", 109.280, 16.750], ["M9", 109.280, 18.350], ["M9", 109.280, 19.950], ["M9", 109.280, 21.550],
  ["M9", 109.280, 23.150], ["M9", 109.280, 24.750], ["M9", 109.280, 26.350], ["M9", 109.280, 27.950], ["M9", 109.280, 29.550], ["M9", 109.280, 31.150],
  ["M9", 119.280, 16.750], ["M9", 119.280, 18.350], ["M9", 119.280, 19.950], ["M9", 119.280, 21.550], ["M9", 119.280, 23.150], ["M9", 119.280, 24.750],
  ["M9", 119.280, 26.350], ["M9", 119.280, 27.950], ["M9", 119.280, 29.550], ["M9", 119.280, 31.150], ["M9", 189.280, 16.750], ["M9", 189.280, 18.350],
  ["M9", 189.280, 19.950], ["M9", 189.280, 21.550], ["M9", 189.280, 23.150], ["M9", 189.280, 24.750], ["M9", 189.280, 26.350], ["M9", 189.280, 27.950],
  ["M9", 189.280, 29.550], ["M9", 189.280, 31.150], ["M9", 199.280, 16.750], ["M9", 199.280, 18.350], ["M9", 199.280, 19.950], ["M9", 199.280, 21.550],
  ["M9", 199.280, 23.150], ["M9", 199.280, 24.750], ["M9", 199.280, 26.350], ["M9", 199.280, 27.950], ["M9", 199.280, 29.550], ["M9", 199.280, 31.150],
  ["M9", 269.280, 16.750], ["M9", 269.280, 18.350], ["M9", 269.280, 19.950], ["M9", 269.280, 21.550], ["M9", 269.280, 23.150], ["M9", 269.280, 24.750],
  ["M9", 269.280, 26.350], ["M9", 269.280, 27.950], ["M9", 269.280, 29.550], ["M9", 269.280, 31.150], ["M9", 279.280, 16.750], ["M9", 279.280, 18.350],
  ["M9", 279.280, 19.950], ["M9", 279.280, 21.550], ["M9", 279.280, 23.150], ["M9", 279.280, 24.750], ["M9", 279.280, 26.350], ["M9", 279.280, 27.950],
  ["M9", 279.280, 29.550], ["M9", 279.280, 31.150], ["M9", 349.280, 16.750], ["M9", 349.280, 18.350], ["M9", 349.280, 19.950], ["M9", 349.280, 21.550],
  ["M9", 349.280, 23.150], ["M9", 349.280, 24.750], ["M9", 349.280, 26.350], ["M9", 349.280, 27.950], ["M9", 349.280, 29.550], ["M9", 349.280, 31.150],
  ["M9", 359.280, 16.750], ["M9", 359.280, 18.350], ["M9", 359.280, 19.950], ["M9", 359.280, 21.550], ["M9", 359.280, 23.150], ["M9", 359.280, 24.750],
  ["M9", 359.280, 26.350], ["M9", 359.280, 27.950], ["M9", 359.280, 29.550], ["M9", 359.280, 31.150], ["M9", 429.280, 16.750], ["M9", 429.280, 18.350],
  ["M9", 429.280, 19.950], ["M9", 429.280, 21.550], ["M9", 429.280, 23.150], ["M9", 429.280, 24.750], ["M9", 429.280, 26.350], ["M9", 429.280, 27.950],
  ["M9", 429.280, 29.550], ["M9", 429.280, 31.150], ["M9", 439.280, 16.750], ["M9", 439.280, 18.350], ["M9", 439.280, 19.950], ["M9", 439.280, 21.550],
  ["M9", 439.280, 23.150], ["M9", 439.280, 24.750], ["M9", 439.280, 26.350], ["M9", 439.280, 27.950], ["M9", 439.280, 29.550], ["M9", 439.280, 31.150],
  ["M9", 509.280, 16.750], ["M9", 509.280, 18.350], ["M9", 509.280, 19.950], ["M9", 509.280, 21.550], ["M9", 509.280, 23.150], ["M9", 509.280, 24.750],
  ["M9", 509.280, 26.350], ["M9", 509.280, 27.950], ["M9", 509.280, 29.550], ["M9", 509.280, 31.150], ["M9", 519.280, 16.750], ["M9", 519.280, 18.350],
  ["M9", 519.280, 19.950], ["M9", 519.280, 21.550], ["M9", 519.280, 23.150], ["M9", 519.280, 24.750], ["M9", 519.280, 26.350], ["M9", 519.280, 27.950],
  ["M9", 519.280, 29.550], ["M9", 519.280, 31.150], ["M9", 589.280, 16.750], ["M9", 589.280, 18.350], ["M9", 589.280, 19.950], ["M9", 589.280, 21.550],
  ["M9", 589.280, 23.150], ["M9", 589.280, 24.750], ["M9", 589.280, 26.350], ["M9", 589.280, 27.950], ["M9", 589.280, 29.550], ["M9", 589.280, 31.150],
  ["M9", 599.280, 16.750], ["M9", 599.280, 18.350], ["M9", 599.280, 19.950], ["M9", 599.280, 21.550], ["M9", 599.280, 23.150], ["M9", 599.280, 24.750],
  ["M9", 599.280, 26.350], ["M9", 599.280, 27.950], ["M9", 599.280, 29.550], ["M9", 599.280, 31.150], ["M9", 69.280, 56.750], ["M9", 69.280, 58.350],
  ["M9", 69.280, 59.950], ["M9", 69.280, 61.550], ["M9", 69.280, 63.150], ["M9", 69.280, 64.750], ["M9", 69.280, 66.350], ["M9", 69.280, 67.950],
  ["M9", 69.280, 69.550], ["M9", 69.280, 71.150], ["M9", 79.280, 56.750], ["M9", 79.280, 58.350], ["M9", 79.280, 59.950], ["M9", 79.280, 61.550],
  ["M9", 79.280, 63.150], ["M9", 79.280, 64.750], ["M9", 79.280, 66.350], ["M9", 79.280, 67.950], ["M9", 79.280, 69.550], ["M9", 79.280, 71.150],
  ["M9", 149.280, 56.750], ["M9", 149.280, 58.350], ["M9", 149.280, 59.950], ["M9", 149.280, 61.550], ["M9", 149.280, 63.150], ["M9", 149.280, 64.750],
  ["M9", 149.280, 66.350], ["M9", 149.280, 67.950], ["M9", 149.280, 69.550], ["M9", 149.280, 71.150], ["M9", 159.280, 56.750], ["M9", 159.280, 58.350],
  ["M9", 159.280, 59.950], ["M9", 159.280, 61.550], ["M9", 159.280, 63.150], ["M9", 159.280, 64.750], ["M9", 159.280, 66.350], ["M9", 159.280, 67.950],
  ["M9", 159.280, 69.550], ["M9", 159.280, 71.150], ["M9", 229.280, 56.750], ["M9", 229.280, 58.350], ["M9", 229.280, 59.950], ["M9", 229.280, 61.550],
  ["M9", 229.280, 63.150], ["M9", 229.280, 64.750], ["M9", 229.280, 66.350], ["M9", 229.280, 67.950], ["M9", 229.280, 69.550], ["M9", 229.280, 71.150],
  ["M9", 239.280, 56.750], ["M9", 239.280, 58.350], ["M9", 239.280, 59.950], ["M9", 239.280, 61.550], ["M9", 239.280, 63.150], ["M9", 239.280, 64.750],
  ["M9", 239.280, 66.350], ["M9", 239.280, 67.950], ["M9", 239.280, 69.550], ["M9", 239.280, 71.150], ["M9", 309.280, 56.750], ["M9", 309.280, 58.350],
  ["M9", 309.280, 59.950], ["M9", 309.280, 61.550], ["M9", 309.280, 63.150], ["M9", 309.280, 64.750], ["M9", 309.280, 66.350], ["M9", 309.280, 67.950],
  ["M9", 309.280, 69.550], ["M9", 309.280, 71.150], ["M9", 319.280, 56.750], ["M9", 319.280, 58.350], ["M9", 319.280, 59.950], ["M9", 319.280, 61.550],
  ["M9", 319.280, 63.150], ["M9", 319.280, 64.750], ["M9", 319.280, 66.350], ["M9", 319.280, 67.950], ["M9", 319.280, 69.550], ["M9", 319.280, 71.150],
  ["M9", 389.280, 56.750], ["M9", 389.280, 58.350], ["M9", 389.280, 59.950], ["M9", 389.280, 61.550], ["M9", 389.280, 63.150], ["M9", 389.280, 64.750],
  ["M9", 389.280, 66.350], ["M9", 389.280, 67.950], ["M9", 389.280, 69.550], ["M9", 389.280, 71.150], ["M9", 399.280, 56.750], ["M9", 399.280, 58.350],
  ["M9", 399.280, 59.950], ["M9", 399.280, 61.550], ["M9", 399.280, 63.150], ["M9", 399.280, 64.750], ["M9", 399.280, 66.350], ["M9", 399.280, 67.950],
  ["M9", 399.280, 69.550], ["M9", 399.280, 71.150], ["M9", 469.280, 56.750], ["M9", 469.280, 58.350], ["M9", 469.280, 59.950], ["M9", 469.280, 61.550],
  ["M9", 469.280, 63.150], ["M9", 469.280, 64.750], ["M9", 469.280, 66.350], ["M9", 469.280, 67.950], ["M9", 469.280, 69.550], ["M9", 469.280, 71.150],
  ["M9", 479.280, 56.750], ["M9", 479.280, 58.350], ["M9", 479.280, 59.950], ["M9", 479.280, 61.550], ["M9", 479.280, 63.150], ["M9", 479.280, 64.750],
  ["M9", 479.280, 66.350], ["M9", 479.280, 67.950], ["M9", 479.280, 69.550], ["M9", 479.280, 71.150], ["M9", 549.280, 56.750], ["M9", 549.280, 58.350],
  ["M9", 549.280, 59.950], ["M9", 549.280, 61.550], ["M9", 549.280, 63.150], ["M9", 549.280, 64.750], ["M9", 549.280, 66.350], ["M9", 549.280, 67.950],
  ["M9", 549.280, 69.550], ["M9", 549.280, 71.150], ["M9", 559.280, 56.750], ["M9", 559.280, 58.350], ["M9", 559.280, 59.950], ["M9", 559.280, 61.550],
  ["M9", 559.280, 63.150], ["M9", 559.280, 64.750], ["M9", 559.280, 66.350], ["M9", 559.280, 67.950], ["M9", 559.280, 69.550], ["M9", 559.280, 71.150],
  ["M9", 29.280, 96.750], ["M9", 29.280, 98.350], ["M9", 29.280, 99.950], ["M9", 29.280, 101.550], ["M9", 29.280, 103.150], ["M9", 29.280, 104.750],
  ["M9", 29.280, 106.350], ["M9", 29.280, 107.950], ["M9", 29.280, 109.550], ["M9", 29.280, 111.150], ["M9", 39.280, 96.750], ["M9", 39.280, 98.350],
  ["M9", 39.280, 99.950], ["M9", 39.280, 101.550], ["M9", 39.280, 103.150], ["M9", 39.280, 104.750], ["M9", 39.280, 106.350], ["M9", 39.280, 107.950],
  ["M9", 39.280, 109.550], ["M9", 39.280, 111.150], ["M9", 109.280, 96.750], ["M9", 109.280, 98.350], ["M9", 109.280, 99.950], ["M9", 109.280, 101.550],
  ["M9", 109.280, 103.150], ["M9", 109.280, 104.750], ["M9", 109.280, 106.350], ["M9", 109.280, 107.950], ["M9", 109.280, 109.550], ["M9", 109.280, 111.150],
  ["M9", 119.280, 96.750], ["M9", 119.280, 98.350], ["M9", 119.280, 99.950], ["M9", 119.280, 101.550], ["M9", 119.280, 103.150], ["M9", 119.280, 104.750],
  ["M9", 119.280, 106.350], ["M9", 119.280, 107.950], ["M9", 119.280, 109.550], ["M9", 119.280, 111.150], ["M9", 189.280, 96.750], ["M9", 189.280, 98.350],
  ["M9", 189.280, 99.950], ["M9", 189.280, 101.550], ["M9", 189.280, 103.150], ["M9", 189.280, 104.750], ["M9", 189.280, 106.350], ["M9", 189.280, 107.950],
  ["M9", 189.280, 109.550], ["M9", 189.280, 111.150], ["M9", 199.280, 96.750], ["M9", 199.280, 98.350], ["M9", 199.280, 99.950], ["M9", 199.280, 101.550],
  ["M9", 199.280, 103.150], ["M9", 199.280, 104.750], ["M9", 199.280, 106.350], ["M9", 199.280, 107.950], ["M9", 199.280, 109.550], ["M9", 199.280, 111.150],
  ["M9", 269.280, 96.750], ["M9", 269.280, 98.350], ["M9", 269.280, 99.950], ["M9", 269.280, 101.550], ["M9", 269.280, 103.150], ["M9", 269.280, 104.750],
  ["M9", 269.280, 106.350], ["M9", 269.280, 107.950], ["M9", 269.280, 109.550], ["M9", 269.280, 111.150], ["M9", 279.280, 96.750], ["M9", 279.280, 98.350],
  ["M9", 279.280, 99.950], ["M9", 279.280, 101.550], ["M9", 279.280, 103.150], ["M9", 279.280, 104.750], ["M9", 279.280, 106.350], ["M9", 279.280, 107.950],
  ["M9", 279.280, 109.550], ["M9", 279.280, 111.150], ["M9", 349.280, 96.750], ["M9", 349.280, 98.350], ["M9", 349.280, 99.950], ["M9", 349.280, 101.550],
  ["M9", 349.280, 103.150], ["M9", 349.280, 104.750], ["M9", 349.280, 106.350], ["M9", 349.280, 107.950], ["M9", 349.280, 109.550], ["M9", 349.280, 111.150],
  ["M9", 359.280, 96.750], ["M9", 359.280, 98.350], ["M9", 359.280, 99.950], ["M9", 359.280, 101.550], ["M9", 359.280, 103.150], ["M9", 359.280, 104.750],
  ["M9", 359.280, 106.350], ["M9", 359.280, 107.950], ["M9", 359.280, 109.550], ["M9", 359.280, 111.150], ["M9", 429.280, 96.750], ["M9", 429.280, 98.350],
  ["M9", 429.280, 99.950], ["M9", 429.280, 101.550], ["M9", 429.280, 103.150], ["M9", 429.280, 104.750], ["M9", 429.280, 106.350], ["M9", 429.280, 107.950],
  ["M9", 429.280, 109.550], ["M9", 429.280, 111.150], ["M9", 439.280, 96.750], ["M9", 439.280, 98.350], ["M9", 439.280, 99.950], ["M9", 439.280, 101.550],
  ["M9", 439.280, 103.150], ["M9", 439.280, 104.750], ["M9", 439.280, 106.350], ["M9", 439.280, 107.950], ["M9", 439.280, 109.550], ["M9", 439.280, 111.150],
  ["M9", 509.280, 96.750], ["M9", 509.280, 98.350], ["M9", 509.280, 99.950], ["M9", 509.280, 101.550], ["M9", 509.280, 103.150], ["M9", 509.280, 104.750],
  ["M9", 509.280, 106.350], ["M9", 509.280, 107.950], ["M9", 509.280, 109.550], ["M9", 509.280, 111.150], ["M9", 519.280, 96.750], ["M9", 519.280, 98.350],
  ["M9", 519.280, 99.950], ["M9", 519.280, 101.550], ["M9", 519.280, 103.150], ["M9", 519.280, 104.750], ["M9", 519.280, 106.350], ["M9", 519.280, 107.950],
  ["M9", 519.280, 109.550], ["M9", 519.280, 111.150], ["M9", 589.280, 96.750], ["M9", 589.280, 98.350], ["M9", 589.280, 99.950], ["M9", 589.280, 101.550],
  ["M9", 589.280, 103.150], ["M9", 589.280, 104.750], ["M9", 589.280, 106.350], ["M9", 589.280, 107.950], ["M9", 589.280, 109.550], ["M9", 589.280, 111.150],
  ["M9", 599.280, 96.750], ["M9", 599.280, 98.350], ["M9", 599.280, 99.950], ["M9", 599.280, 101.550], ["M9", 599.280, 103.150], ["M9", 599.280, 104.750],
  ["M9", 599.280, 106.350], ["M9", 599.280, 107.950], ["M9", 599.280, 109.550], ["M9", 599.280, 111.150], ["M9", 69.280, 136.750], ["M9", 69.280, 138.350],
  ["M9", 69.280, 139.950], ["M9", 69.280, 141.550], ["M9", 69.280, 143.150], ["M9", 69.280, 144.750], ["M9", 69.280, 146.350], ["M9", 69.280, 147.950],
  ["M9", 69.280, 149.550], ["M9", 69.280, 151.150], ["M9", 79.280, 136.750], ["M9", 79.280, 138.350], ["M9", 79.280, 139.950], ["M9", 79.280, 141.550],
  ["M9", 79.280, 143.150], ["M9", 79.280, 144.750], ["M9", 79.280, 146.350], ["M9", 79.280, 147.950], ["M9", 79.280, 149.550], ["M9", 79.280, 151.150],
  ["M9", 149.280, 136.750], ["M9", 149.280, 138.350], ["M9", 149.280, 139.950], ["M9", 149.280, 141.550], ["M9", 149.280, 143.150], ["M9", 149.280, 144.750],
  ["M9", 149.280, 146.350], ["M9", 149.280, 147.950], ["M9", 149.280, 149.550], ["M9", 149.280, 151.150], ["M9", 159.280, 136.750], ["M9", 159.280, 138.350],
  ["M9", 159.280, 139.950], ["M9", 159.280, 141.550], ["M9", 159.280, 143.150], ["M9", 159.280, 144.750], ["M9", 159.280, 146.350], ["M9", 159.280, 147.950],
  ["M9", 159.280, 149.550], ["M9", 159.280, 151.150], ["M9", 229.280, 136.750], ["M9", 229.280, 138.350], ["M9", 229.280, 139.950], ["M9", 229.280, 141.550],
  ["M9", 229.280, 143.150], ["M9", 229.280, 144.750], ["M9", 229.280, 146.350], ["M9", 229.280, 147.950], ["M9", 229.280, 149.550], ["M9", 229.280, 151.150],
  ["M9", 239.280, 136.750], ["M9", 239.280, 138.350], ["M9", 239.280, 139.950], ["M9", 239.280, 141.550], ["M9", 239.280, 143.150], ["M9", 239.280, 144.750],
  ["M9", 239.280, 146.350], ["M9", 239.280, 147.950], ["M9", 239.280, 149.550], ["M9", 239.280, 151.150], ["M9", 309.280, 136.750], ["M9", 309.280, 138.350],
  ["M9", 309.280, 139.950], ["M9", 309.280, 141.550], ["M9", 309.280, 143.150], ["M9", 309.280, 144.750], ["M9", 309.280, 146.350], ["M9", 309.280, 147.950],
  ["M9", 309.280, 149.550], ["M9", 309.280, 151.150], ["M9", 319.280, 136.750], ["M9", 319.280, 138.350], ["M9", 319.280, 139.950], ["M9", 319.280, 141.550],
  ["M9", 319.280, 143.150], ["M9", 319.280, 144.750], ["M9", 319.280, 146.350], ["M9", 319.280, 147.950], ["M9", 319.280, 149.550], ["M9", 319.280, 151.150],
  ["M9", 389.280, 136.750], ["M9", 389.280, 138.350], ["M9", 389.280, 139.950], ["M9", 389.280, 141.550], ["M9", 389.280, 143.150], ["M9", 389.280, 144.750],
  ["M9", 389.280, 146.350], ["M9", 389.280, 147.950], ["M9", 389.280, 149.550], ["M9", 389.280, 151.150], ["M9", 399.280, 136.750], ["M9", 399.280, 138.350],
  ["M9", 399.280, 139.950], ["M9", 399.280, 141.550], ["M9", 399.280, 143.150], ["M9", 399.280, 144.750], ["M9", 399.280, 146.350], ["M9", 399.280, 147.950],
  ["M9", 399.280, 149.550], ["M9", 399.280, 151.150], ["M9", 469.280, 136.750], ["M9", 469.280, 138.350], ["M9", 469.280, 139.950], ["M9", 469.280, 141.550],
  ["M9", 469.280, 143.150], ["M9", 469.280, 144.750], ["M9", 469.280, 146.350], ["M9", 469.280, 147.950], ["M9", 469.280, 149.550], ["M9", 469.280, 151.150],
  ["M9", 479.280, 136.750], ["M9", 479.280, 138.350], ["M9", 479.280, 139.950], ["M9", 479.280, 141.550], ["M9", 479.280, 143.150], ["M9", 479.280, 144.750],
  ["M9", 479.280, 146.350], ["M9", 479.280, 147.950], ["M9", 479.280, 149.550], ["M9", 479.280, 151.150], ["M9", 549.280, 136.750], ["M9", 549.280, 138.350],
  ["M9", 549.280, 139.950], ["M9", 549.280, 141.550], ["M9", 549.280, 143.150], ["M9", 549.280, 144.750], ["M9", 549.280, 146.350], ["M9", 549.280, 147.950],
  ["M9", 549.280, 149.550], ["M9", 549.280, 151.150], ["M9", 559.280, 136.750], ["M9", 559.280, 138.350], ["M9", 559.280, 139.950], ["M9", 559.280, 141.550],
  ["M9", 559.280, 143.150], ["M9", 559.280, 144.750], ["M9", 559.280, 146.350], ["M9", 559.280, 147.950], ["M9", 559.280, 149.550], ["M9", 559.280, 151.150],
  ["M9", 29.280, 176.750], ["M9", 29.280, 178.350], ["M9", 29.280, 179.950], ["M9", 29.280, 181.550], ["M9", 29.280, 183.150], ["M9", 29.280, 184.750],
  ["M9", 29.280, 186.350], ["M9", 29.280, 187.950], ["M9", 29.280, 189.550], ["M9", 29.280, 191.150], ["M9", 39.280, 176.750], ["M9", 39.280, 178.350],
  ["M9", 39.280, 179.950], ["M9", 39.280, 181.550], ["M9", 39.280, 183.150], ["M9", 39.280, 184.750], ["M9", 39.280, 186.350], ["M9", 39.280, 187.950],
  ["M9", 39.280, 189.550], ["M9", 39.280, 191.150], ["M9", 109.280, 176.750], ["M9", 109.280, 178.350], ["M9", 109.280, 179.950], ["M9", 109.280, 181.550],
  ["M9", 109.280, 183.150], ["M9", 109.280, 184.750], ["M9", 109.280, 186.350], ["M9", 109.280, 187.950], ["M9", 109.280, 189.550], ["M9", 109.280, 191.150],
  ["M9", 119.280, 176.750], ["M9", 119.280, 178.350], ["M9", 119.280, 179.950], ["M9", 119.280, 181.550], ["M9", 119.280, 183.150], ["M9", 119.280, 184.750],
  ["M9", 119.280, 186.350], ["M9", 119.280, 187.950], ["M9", 119.280, 189.550], ["M9", 119.280, 191.150], ["M9", 189.280, 176.750], ["M9", 189.280, 178.350],
  ["M9", 189.280, 179.950], ["M9", 189.280, 181.550], ["M9", 189.280, 183.150], ["M9", 189.280, 184.750], ["M9", 189.280, 186.350], ["M9", 189.280, 187.950],
  ["M9", 189.280, 189.550], ["M9", 189.280, 191.150], ["M9", 199.280, 176.750], ["M9", 199.280, 178.350], ["M9", 199.280, 179.950], ["M9", 199.280, 181.550],
  ["M9", 199.280, 183.150], ["M9", 199.280, 184.750], ["M9", 199.280, 186.350], ["M9", 199.280, 187.950], ["M9", 199.280, 189.550], ["M9", 199.280, 191.150],
  ["M9", 269.280, 176.750], ["M9", 269.280, 178.350], ["M9", 269.280, 179.950], ["M9", 269.280, 181.550], ["M9", 269.280, 183.150], ["M9", 269.280, 184.750],
  ["M9", 269.280, 186.350], ["M9", 269.280, 187.950], ["M9", 269.280, 189.550], ["M9", 269.280, 191.150], ["M9", 279.280, 176.750], ["M9", 279.280, 178.350],
  ["M9", 279.280, 179.950], ["M9", 279.280, 181.550], ["M9", 279.280, 183.150], ["M9", 279.280, 184.750], ["M9", 279.280, 186.350], ["M9", 279.280, 187.950],
  ["M9", 279.280, 189.550], ["M9", 279.280, 191.150], ["M9", 349.280, 176.750], ["M9", 349.280, 178.350], ["M9", 349.280, 179.950], ["M9", 349.280, 181.550],
  ["M9", 349.280, 183.150], ["M9", 349.280, 184.750], ["M9", 349.280, 186.350], ["M9", 349.280, 187.950], ["M9", 349.280, 189.550], ["M9", 349.280, 191.150],
  ["M9", 359.280, 176.750], ["M9", 359.280, 178.350], ["M9", 359.280, 179.950], ["M9", 359.280, 181.550], ["M9", 359.280, 183.150], ["M9", 359.280, 184.750],
  ["M9", 359.280, 186.350], ["M9", 359.280, 187.950], ["M9", 359.280, 189.550], ["M9", 359.280, 191.150], ["M9", 429.280, 176.750], ["M9", 429.280, 178.350],
  ["M9", 429.280, 179.950], ["M9", 429.280, 181.550], ["M9", 429.280, 183.150], ["M9", 429.280, 184.750], ["M9", 429.280, 186.350], ["M9", 429.280, 187.950],
  ["M9", 429.280, 189.550], ["M9", 429.280, 191.150], ["M9", 439.280, 176.750], ["M9", 439.280, 178.350], ["M9", 439.280, 179.950], ["M9", 439.280, 181.550],
  ["M9", 439.280, 183.150], ["M9", 439.280, 184.750], ["M9", 439.280, 186.350], ["M9", 439.280, 187.950], ["M9", 439.280, 189.550], ["M9", 439.280, 191.150],
  ["M9", 509.280, 176.750], ["M9", 509.280, 178.350], ["M9", 509.280, 179.950], ["M9", 509.280, 181.550], ["M9", 509.280, 183.150], ["M9", 509.280, 184.750],
  ["M9", 509.280, 186.350], ["M9", 509.280, 187.950], ["M9", 509.280, 189.550], ["M9", 509.280, 191.150], ["M9", 519.280, 176.750], ["M9", 519.280, 178.350],
  ["M9", 519.280, 179.950], ["M9", 519.280, 181.550], ["M9", 519.280, 183.150], ["M9", 519.280, 184.750], ["M9", 519.280, 186.350], ["M9", 519.280, 187.950],
  ["M9", 519.280, 189.550], ["M9", 519.280, 191.150], ["M9", 589.280, 176.750], ["M9", 589.280, 178.350], ["M9", 589.280, 179.950], ["M9", 589.280, 181.550],
  ["M9", 589.280, 183.150], ["M9", 589.280, 184.750], ["M9", 589.280, 186.350], ["M9", 589.280, 187.950], ["M9", 589.280, 189.550], ["M9", 589.280, 191.150],
  ["M9", 599.280, 176.750], ["M9", 599.280, 178.350], ["M9", 599.280, 179.950], ["M9", 599.280, 181.550], ["M9", 599.280, 183.150], ["M9", 599.280, 184.750],
  ["M9", 599.280, 186.350], ["M9", 599.280, 187.950], ["M9", 599.280, 189.550], ["M9", 599.280, 191.150],
]
sources.VSS = [
  ["M9", 66.080, 16.750], ["M9", 66.080, 18.350], ["M9", 66.080, 19.950], ["M9", 66.080, 21.550], ["M9", 66.080, 23.150], ["M9", 66.080, 24.750],
  ["M9", 66.080, 26.350], ["M9", 66.080, 27.950], ["M9", 66.080, 29.550], ["M9", 66.080, 31.150], ["M9", 76.080, 16.750], ["M9", 76.080, 18.350],
  ["M9", 76.080, 19.950], ["M9", 76.080, 21.550], ["M9", 76.080, 23.150], ["M9", 76.080, 24.750], ["M9", 76.080, 26.350], ["M9", 76.080, 27.950],
  ["M9", 76.080, 29.550], ["M9", 76.080, 31.150], ["M9", 146.080, 16.750], ["M9", 146.080, 18.350], ["M9", 146.080, 19.950], ["M9", 146.080, 21.550],
  ["M9", 146.080, 23.150], ["M9", 146.080, 24.750], ["M9", 146.080, 26.350], ["M9", 146.080, 27.950], ["M9", 146.080, 29.550], ["M9", 146.080, 31.150],
  ["M9", 156.080, 16.750], ["M9", 156.080, 18.350], ["M9", 156.080, 19.950], ["M9", 156.080, 21.550], ["M9", 156.080, 23.150], ["M9", 156.080, 24.750],
  ["M9", 156.080, 26.350], ["M9", 156.080, 27.950], ["M9", 156.080, 29.550], ["M9", 156.080, 31.150], ["M9", 226.080, 16.750], ["M9", 226.080, 18.350],
  ["M9", 226.080, 19.950], ["M9", 226.080, 21.550], ["M9", 226.080, 23.150], ["M9", 226.080, 24.750], ["M9", 226.080, 26.350], ["M9", 226.080, 27.950],
  ["M9", 226.080, 29.550], ["M9", 226.080, 31.150], ["M9", 236.080, 16.750], ["M9", 236.080, 18.350], ["M9", 236.080, 19.950], ["M9", 236.080, 21.550],
  ["M9", 236.080, 23.150], ["M9", 236.080, 24.750], ["M9", 236.080, 26.350], ["M9", 236.080, 27.950], ["M9", 236.080, 29.550], ["M9", 236.080, 31.150],
  ["M9", 306.080, 16.750], ["M9", 306.080, 18.350], ["M9", 306.080, 19.950], ["M9", 306.080, 21.550], ["M9", 306.080, 23.150], ["M9", 306.080, 24.750],
  ["M9", 306.080, 26.350], ["M9", 306.080, 27.950], ["M9", 306.080, 29.550], ["M9", 306.080, 31.150], ["M9", 316.080, 16.750], ["M9", 316.080, 18.350],
  ["M9", 316.080, 19.950], ["M9", 316.080, 21.550], ["M9", 316.080, 23.150], ["M9", 316.080, 24.750], ["M9", 316.080, 26.350], ["M9", 316.080, 27.950],
  ["M9", 316.080, 29.550], ["M9", 316.080, 31.150], ["M9", 386.080, 16.750], ["M9", 386.080, 18.350], ["M9", 386.080, 19.950], ["M9", 386.080, 21.550],
  ["M9", 386.080, 23.150], ["M9", 386.080, 24.750], ["M9", 386.080, 26.350], ["M9", 386.080, 27.950], ["M9", 386.080, 29.550], ["M9", 386.080, 31.150],
  ["M9", 396.080, 16.750], ["M9", 396.080, 18.350], ["M9", 396.080, 19.950], ["M9", 396.080, 21.550], ["M9", 396.080, 23.150], ["M9", 396.080, 24.750],
  ["M9", 396.080, 26.350], ["M9", 396.080, 27.950], ["M9", 396.080, 29.550], ["M9", 396.080, 31.150], ["M9", 466.080, 16.750], ["M9", 466.080, 18.350],
  ["M9", 466.080, 19.950], ["M9", 466.080, 21.550], ["M9", 466.080, 23.150], ["M9", 466.080, 24.750], ["M9", 466.080, 26.350], ["M9", 466.080, 27.950],
  ["M9", 466.080, 29.550], ["M9", 466.080, 31.150], ["M9", 476.080, 16.750], ["M9", 476.080, 18.350], ["M9", 476.080, 19.950], ["M9", 476.080, 21.550],
  ["M9", 476.080, 23.150], ["M9", 476.080, 24.750], ["M9", 476.080, 26.350], ["M9", 476.080, 27.950], ["M9", 476.080, 29.550], ["M9", 476.080, 31.150],
  ["M9", 546.080, 16.750], ["M9", 546.080, 18.350], ["M9", 546.080, 19.950], ["M9", 546.080, 21.550], ["M9", 546.080, 23.150], ["M9", 546.080, 24.750],
  ["M9", 546.080, 26.350], ["M9", 546.080, 27.950], ["M9", 546.080, 29.550], ["M9", 546.080, 31.150], ["M9", 556.080, 16.750], ["M9", 556.080, 18.350],
  ["M9", 556.080, 19.950], ["M9", 556.080, 21.550], ["M9", 556.080, 23.150], ["M9", 556.080, 24.750], ["M9", 556.080, 26.350], ["M9", 556.080, 27.950],
  ["M9", 556.080, 29.550], ["M9", 556.080, 31.150], ["M9", 26.080, 56.750], ["M9", 26.080, 58.350], ["M9", 26.080, 59.950], ["M9", 26.080, 61.550],
  ["M9", 26.080, 63.150], ["M9", 26.080, 64.750], ["M9", 26.080, 66.350], ["M9", 26.080, 67.950], ["M9", 26.080, 69.550], ["M9", 26.080, 71.150],
  ["M9", 36.080, 56.750], ["M9", 36.080, 58.350], ["M9", 36.080, 59.950], ["M9", 36.080, 61.550], ["M9", 36.080, 63.150], ["M9", 36.080, 64.750],
  ["M9", 36.080, 66.350], ["M9", 36.080, 67.950], ["M9", 36.080, 69.550], ["M9", 36.080, 71.150], ["M9", 106.080, 56.750], ["M9", 106.080, 58.350],
  ["M9", 106.080, 59.950], ["M9", 106.080, 61.550], ["M9", 106.080, 63.150], ["M9", 106.080, 64.750], ["M9", 106.080, 66.350], ["M9", 106.080, 67.950],
  ["M9", 106.080, 69.550], ["M9", 106.080, 71.150], ["M9", 116.080, 56.750], ["M9", 116.080, 58.350], ["M9", 116.080, 59.950], ["M9", 116.080, 61.550],
  ["M9", 116.080, 63.150], ["M9", 116.080, 64.750], ["M9", 116.080, 66.350], ["M9", 116.080, 67.950], ["M9", 116.080, 69.550], ["M9", 116.080, 71.150],
  ["M9", 186.080, 56.750], ["M9", 186.080, 58.350], ["M9", 186.080, 59.950], ["M9", 186.080, 61.550], ["M9", 186.080, 63.150], ["M9", 186.080, 64.750],
  ["M9", 186.080, 66.350], ["M9", 186.080, 67.950], ["M9", 186.080, 69.550], ["M9", 186.080, 71.150], ["M9", 196.080, 56.750], ["M9", 196.080, 58.350],
  ["M9", 196.080, 59.950], ["M9", 196.080, 61.550], ["M9", 196.080, 63.150], ["M9", 196.080, 64.750], ["M9", 196.080, 66.350], ["M9", 196.080, 67.950],
  ["M9", 196.080, 69.550], ["M9", 196.080, 71.150], ["M9", 266.080, 56.750], ["M9", 266.080, 58.350], ["M9", 266.080, 59.950], ["M9", 266.080, 61.550],
  ["M9", 266.080, 63.150], ["M9", 266.080, 64.750], ["M9", 266.080, 66.350], ["M9", 266.080, 67.950], ["M9", 266.080, 69.550], ["M9", 266.080, 71.150],
  ["M9", 276.080, 56.750], ["M9", 276.080, 58.350], ["M9", 276.080, 59.950], ["M9", 276.080, 61.550], ["M9", 276.080, 63.150], ["M9", 276.080, 64.750],
  ["M9", 276.080, 66.350], ["M9", 276.080, 67.950], ["M9", 276.080, 69.550], ["M9", 276.080, 71.150], ["M9", 346.080, 56.750], ["M9", 346.080, 58.350],
  ["M9", 346.080, 59.950], ["M9", 346.080, 61.550], ["M9", 346.080, 63.150], ["M9", 346.080, 64.750], ["M9", 346.080, 66.350], ["M9", 346.080, 67.950],
  ["M9", 346.080, 69.550], ["M9", 346.080, 71.150], ["M9", 356.080, 56.750], ["M9", 356.080, 58.350], ["M9", 356.080, 59.950], ["M9", 356.080, 61.550],
  ["M9", 356.080, 63.150], ["M9", 356.080, 64.750], ["M9", 356.080, 66.350], ["M9", 356.080, 67.950], ["M9", 356.080, 69.550], ["M9", 356.080, 71.150],
  ["M9", 426.080, 56.750], ["M9", 426.080, 58.350], ["M9", 426.080, 59.950], ["M9", 426.080, 61.550], ["M9", 426.080, 63.150], ["M9", 426.080, 64.750],
  ["M9", 426.080, 66.350], ["M9", 426.080, 67.950], ["M9", 426.080, 69.550], ["M9", 426.080, 71.150], ["M9", 436.080, 56.750], ["M9", 436.080, 58.350],
  ["M9", 436.080, 59.950], ["M9", 436.080, 61.550], ["M9", 436.080, 63.150], ["M9", 436.080, 64.750], ["M9", 436.080, 66.350], ["M9", 436.080, 67.950],
  ["M9", 436.080, 69.550], ["M9", 436.080, 71.150], ["M9", 506.080, 56.750], ["M9", 506.080, 58.350], ["M9", 506.080, 59.950], ["M9", 506.080, 61.550],
  ["M9", 506.080, 63.150], ["M9", 506.080, 64.750], ["M9", 506.080, 66.350], ["M9", 506.080, 67.950], ["M9", 506.080, 69.550], ["M9", 506.080, 71.150],
  ["M9", 516.080, 56.750], ["M9", 516.080, 58.350], ["M9", 516.080, 59.950], ["M9", 516.080, 61.550], ["M9", 516.080, 63.150], ["M9", 516.080, 64.750],
  ["M9", 516.080, 66.350], ["M9", 516.080, 67.950], ["M9", 516.080, 69.550], ["M9", 516.080, 71.150], ["M9", 586.080, 56.750], ["M9", 586.080, 58.350],
  ["M9", 586.080, 59.950], ["M9", 586.080, 61.550], ["M9", 586.080, 63.150], ["M9", 586.080, 64.750], ["M9", 586.080, 66.350], ["M9", 586.080, 67.950],
  ["M9", 586.080, 69.550], ["M9", 586.080, 71.150], ["M9", 596.080, 56.750], ["M9", 596.080, 58.350], ["M9", 596.080, 59.950], ["M9", 596.080, 61.550],
  ["M9", 596.080, 63.150], ["M9", 596.080, 64.750], ["M9", 596.080, 66.350], ["M9", 596.080, 67.950], ["M9", 596.080, 69.550], ["M9", 596.080, 71.150],
  ["M9", 66.080, 96.750], ["M9", 66.080, 98.350], ["M9", 66.080, 99.950], ["M9", 66.080, 101.550], ["M9", 66.080, 103.150], ["M9", 66.080, 104.750],
  ["M9", 66.080, 106.350], ["M9", 66.080, 107.950], ["M9", 66.080, 109.550], ["M9", 66.080, 111.150], ["M9", 76.080, 96.750], ["M9", 76.080, 98.350],
  ["M9", 76.080, 99.950], ["M9", 76.080, 101.550], ["M9", 76.080, 103.150], ["M9", 76.080, 104.750], ["M9", 76.080, 106.350], ["M9", 76.080, 107.950],
  ["M9", 76.080, 109.550], ["M9", 76.080, 111.150], ["M9", 146.080, 96.750], ["M9", 146.080, 98.350], ["M9", 146.080, 99.950], ["M9", 146.080, 101.550],
  ["M9", 146.080, 103.150], ["M9", 146.080, 104.750], ["M9", 146.080, 106.350], ["M9", 146.080, 107.950], ["M9", 146.080, 109.550], ["M9", 146.080, 111.150],
  ["M9", 156.080, 96.750], ["M9", 156.080, 98.350], ["M9", 156.080, 99.950], ["M9", 156.080, 101.550], ["M9", 156.080, 103.150], ["M9", 156.080, 104.750],
  ["M9", 156.080, 106.350], ["M9", 156.080, 107.950], ["M9", 156.080, 109.550], ["M9", 156.080, 111.150], ["M9", 226.080, 96.750], ["M9", 226.080, 98.350],
  ["M9", 226.080, 99.950], ["M9", 226.080, 101.550], ["M9", 226.080, 103.150], ["M9", 226.080, 104.750], ["M9", 226.080, 106.350], ["M9", 226.080, 107.950],
  ["M9", 226.080, 109.550], ["M9", 226.080, 111.150], ["M9", 236.080, 96.750], ["M9", 236.080, 98.350], ["M9", 236.080, 99.950], ["M9", 236.080, 101.550],
  ["M9", 236.080, 103.150], ["M9", 236.080, 104.750], ["M9", 236.080, 106.350], ["M9", 236.080, 107.950], ["M9", 236.080, 109.550], ["M9", 236.080, 111.150],
  ["M9", 306.080, 96.750], ["M9", 306.080, 98.350], ["M9", 306.080, 99.950], ["M9", 306.080, 101.550], ["M9", 306.080, 103.150], ["M9", 306.080, 104.750],
  ["M9", 306.080, 106.350], ["M9", 306.080, 107.950], ["M9", 306.080, 109.550], ["M9", 306.080, 111.150], ["M9", 316.080, 96.750], ["M9", 316.080, 98.350],
  ["M9", 316.080, 99.950], ["M9", 316.080, 101.550], ["M9", 316.080, 103.150], ["M9", 316.080, 104.750], ["M9", 316.080, 106.350], ["M9", 316.080, 107.950],
  ["M9", 316.080, 109.550], ["M9", 316.080, 111.150], ["M9", 386.080, 96.750], ["M9", 386.080, 98.350], ["M9", 386.080, 99.950], ["M9", 386.080, 101.550],
  ["M9", 386.080, 103.150], ["M9", 386.080, 104.750], ["M9", 386.080, 106.350], ["M9", 386.080, 107.950], ["M9", 386.080, 109.550], ["M9", 386.080, 111.150],
  ["M9", 396.080, 96.750], ["M9", 396.080, 98.350], ["M9", 396.080, 99.950], ["M9", 396.080, 101.550], ["M9", 396.080, 103.150], ["M9", 396.080, 104.750],
  ["M9", 396.080, 106.350], ["M9", 396.080, 107.950], ["M9", 396.080, 109.550], ["M9", 396.080, 111.150], ["M9", 466.080, 96.750], ["M9", 466.080, 98.350],
  ["M9", 466.080, 99.950], ["M9", 466.080, 101.550], ["M9", 466.080, 103.150], ["M9", 466.080, 104.750], ["M9", 466.080, 106.350], ["M9", 466.080, 107.950],
  ["M9", 466.080, 109.550], ["M9", 466.080, 111.150], ["M9", 476.080, 96.750], ["M9", 476.080, 98.350], ["M9", 476.080, 99.950], ["M9", 476.080, 101.550],
  ["M9", 476.080, 103.150], ["M9", 476.080, 104.750], ["M9", 476.080, 106.350], ["M9", 476.080, 107.950], ["M9", 476.080, 109.550], ["M9", 476.080, 111.150],
  ["M9", 546.080, 96.750], ["M9", 546.080, 98.350], ["M9", 546.080, 99.950], ["M9", 546.080, 101.550], ["M9", 546.080, 103.150], ["M9", 546.080, 104.750],
  ["M9", 546.080, 106.350], ["M9", 546.080, 107.950], ["M9", 546.080, 109.550], ["M9", 546.080, 111.150], ["M9", 556.080, 96.750], ["M9", 556.080, 98.350],
  ["M9", 556.080, 99.950], ["M9", 556.080, 101.550], ["M9", 556.080, 103.150], ["M9", 556.080, 104.750], ["M9", 556.080, 106.350], ["M9", 556.080, 107.950],
  ["M9", 556.080, 109.550], ["M9", 556.080, 111.150], ["M9", 26.080, 136.750], ["M9", 26.080, 138.350], ["M9", 26.080, 139.950], ["M9", 26.080, 141.550],
  ["M9", 26.080, 143.150], ["M9", 26.080, 144.750], ["M9", 26.080, 146.350], ["M9", 26.080, 147.950], ["M9", 26.080, 149.550], ["M9", 26.080, 151.150],
  ["M9", 36.080, 136.750], ["M9", 36.080, 138.350], ["M9", 36.080, 139.950], ["M9", 36.080, 141.550], ["M9", 36.080, 143.150], ["M9", 36.080, 144.750],
  ["M9", 36.080, 146.350], ["M9", 36.080, 147.950], ["M9", 36.080, 149.550], ["M9", 36.080, 151.150], ["M9", 106.080, 136.750], ["M9", 106.080, 138.350],
  ["M9", 106.080, 139.950], ["M9", 106.080, 141.550], ["M9", 106.080, 143.150], ["M9", 106.080, 144.750], ["M9", 106.080, 146.350], ["M9", 106.080, 147.950],
  ["M9", 106.080, 149.550], ["M9", 106.080, 151.150], ["M9", 116.080, 136.750], ["M9", 116.080, 138.350], ["M9", 116.080, 139.950], ["M9", 116.080, 141.550],
  ["M9", 116.080, 143.150], ["M9", 116.080, 144.750], ["M9", 116.080, 146.350], ["M9", 116.080, 147.950], ["M9", 116.080, 149.550], ["M9", 116.080, 151.150],
  ["M9", 186.080, 136.750], ["M9", 186.080, 138.350], ["M9", 186.080, 139.950], ["M9", 186.080, 141.550], ["M9", 186.080, 143.150], ["M9", 186.080, 144.750],
  ["M9", 186.080, 146.350], ["M9", 186.080, 147.950], ["M9", 186.080, 149.550], ["M9", 186.080, 151.150], ["M9", 196.080, 136.750], ["M9", 196.080, 138.350],
  ["M9", 196.080, 139.950], ["M9", 196.080, 141.550], ["M9", 196.080, 143.150], ["M9", 196.080, 144.750], ["M9", 196.080, 146.350], ["M9", 196.080, 147.950],
  ["M9", 196.080, 149.550], ["M9", 196.080, 151.150], ["M9", 266.080, 136.750], ["M9", 266.080, 138.350], ["M9", 266.080, 139.950], ["M9", 266.080, 141.550],
  ["M9", 266.080, 143.150], ["M9", 266.080, 144.750], ["M9", 266.080, 146.350], ["M9", 266.080, 147.950], ["M9", 266.080, 149.550], ["M9", 266.080, 151.150],
  ["M9", 276.080, 136.750], ["M9", 276.080, 138.350], ["M9", 276.080, 139.950], ["M9", 276.080, 141.550], ["M9", 276.080, 143.150], ["M9", 276.080, 144.750],
  ["M9", 276.080, 146.350], ["M9", 276.080, 147.950], ["M9", 276.080, 149.550], ["M9", 276.080, 151.150], ["M9", 346.080, 136.750], ["M9", 346.080, 138.350],
  ["M9", 346.080, 139.950], ["M9", 346.080, 141.550], ["M9", 346.080, 143.150], ["M9", 346.080, 144.750], ["M9", 346.080, 146.350], ["M9", 346.080, 147.950],
  ["M9", 346.080, 149.550], ["M9", 346.080, 151.150], ["M9", 356.080, 136.750], ["M9", 356.080, 138.350], ["M9", 356.080, 139.950], ["M9", 356.080, 141.550],
  ["M9", 356.080, 143.150], ["M9", 356.080, 144.750], ["M9", 356.080, 146.350], ["M9", 356.080, 147.950], ["M9", 356.080, 149.550], ["M9", 356.080, 151.150],
  ["M9", 426.080, 136.750], ["M9", 426.080, 138.350], ["M9", 426.080, 139.950], ["M9", 426.080, 141.550], ["M9", 426.080, 143.150], ["M9", 426.080, 144.750],
  ["M9", 426.080, 146.350], ["M9", 426.080, 147.950], ["M9", 426.080, 149.550], ["M9", 426.080, 151.150], ["M9", 436.080, 136.750], ["M9", 436.080, 138.350],
  ["M9", 436.080, 139.950], ["M9", 436.080, 141.550], ["M9", 436.080, 143.150], ["M9", 436.080, 144.750], ["M9", 436.080, 146.350], ["M9", 436.080, 147.950],
  ["M9", 436.080, 149.550], ["M9", 436.080, 151.150], ["M9", 506.080, 136.750], ["M9", 506.080, 138.350], ["M9", 506.080, 139.950], ["M9", 506.080, 141.550],
  ["M9", 506.080, 143.150], ["M9", 506.080, 144.750], ["M9", 506.080, 146.350], ["M9", 506.080, 147.950], ["M9", 506.080, 149.550], ["M9", 506.080, 151.150],
  ["M9", 516.080, 136.750], ["M9", 516.080, 138.350], ["M9", 516.080, 139.950], ["M9", 516.080, 141.550], ["M9", 516.080, 143.150], ["M9", 516.080, 144.750],
  ["M9", 516.080, 146.350], ["M9", 516.080, 147.950], ["M9", 516.080, 149.550], ["M9", 516.080, 151.150], ["M9", 586.080, 136.750], ["M9", 586.080, 138.350],
  ["M9", 586.080, 139.950], ["M9", 586.080, 141.550], ["M9", 586.080, 143.150], ["M9", 586.080, 144.750], ["M9", 586.080, 146.350], ["M9", 586.080, 147.950],
  ["M9", 586.080, 149.550], ["M9", 586.080, 151.150], ["M9", 596.080, 136.750], ["M9", 596.080, 138.350], ["M9", 596.080, 139.950], ["M9", 596.080, 141.550],
  ["M9", 596.080, 143.150], ["M9", 596.080, 144.750], ["M9", 596.080, 146.350], ["M9", 596.080, 147.950], ["M9", 596.080, 149.550], ["M9", 596.080, 151.150],
  ["M9", 66.080, 176.750], ["M9", 66.080, 178.350], ["M9", 66.080, 179.950], ["M9", 66.080, 181.550], ["M9", 66.080, 183.150], ["M9", 66.080, 184.750],
  ["M9", 66.080, 186.350], ["M9", 66.080, 187.950], ["M9", 66.080, 189.550], ["M9", 66.080, 191.150], ["M9", 76.080, 176.750], ["M9", 76.080, 178.350],
  ["M9", 76.080, 179.950], ["M9", 76.080, 181.550], ["M9", 76.080, 183.150], ["M9", 76.080, 184.750], ["M9", 76.080, 186.350], ["M9", 76.080, 187.950],
  ["M9", 76.080, 189.550], ["M9", 76.080, 191.150], ["M9", 146.080, 176.750], ["M9", 146.080, 178.350], ["M9", 146.080, 179.950], ["M9", 146.080, 181.550],
  ["M9", 146.080, 183.150], ["M9", 146.080, 184.750], ["M9", 146.080, 186.350], ["M9", 146.080, 187.950], ["M9", 146.080, 189.550], ["M9", 146.080, 191.150],
  ["M9", 156.080, 176.750], ["M9", 156.080, 178.350], ["M9", 156.080, 179.950], ["M9", 156.080, 181.550], ["M9", 156.080, 183.150], ["M9", 156.080, 184.750],
  ["M9", 156.080, 186.350], ["M9", 156.080, 187.950], ["M9", 156.080, 189.550], ["M9", 156.080, 191.150], ["M9", 226.080, 176.750], ["M9", 226.080, 178.350],
  ["M9", 226.080, 179.950], ["M9", 226.080, 181.550], ["M9", 226.080, 183.150], ["M9", 226.080, 184.750], ["M9", 226.080, 186.350], ["M9", 226.080, 187.950],
  ["M9", 226.080, 189.550], ["M9", 226.080, 191.150], ["M9", 236.080, 176.750], ["M9", 236.080, 178.350], ["M9", 236.080, 179.950], ["M9", 236.080, 181.550],
  ["M9", 236.080, 183.150], ["M9", 236.080, 184.750], ["M9", 236.080, 186.350], ["M9", 236.080, 187.950], ["M9", 236.080, 189.550], ["M9", 236.080, 191.150],
  ["M9", 306.080, 176.750], ["M9", 306.080, 178.350], ["M9", 306.080, 179.950], ["M9", 306.080, 181.550], ["M9", 306.080, 183.150], ["M9", 306.080, 184.750],
  ["M9", 306.080, 186.350], ["M9", 306.080, 187.950], ["M9", 306.080, 189.550], ["M9", 306.080, 191.150], ["M9", 316.080, 176.750], ["M9", 316.080, 178.350],
  ["M9", 316.080, 179.950], ["M9", 316.080, 181.550], ["M9", 316.080, 183.150], ["M9", 316.080, 184.750], ["M9", 316.080, 186.350], ["M9", 316.080, 187.950],
  ["M9", 316.080, 189.550], ["M9", 316.080, 191.150], ["M9", 386.080, 176.750], ["M9", 386.080, 178.350], ["M9", 386.080, 179.950], ["M9", 386.080, 181.550],
  ["M9", 386.080, 183.150], ["M9", 386.080, 184.750], ["M9", 386.080, 186.350], ["M9", 386.080, 187.950], ["M9", 386.080, 189.550], ["M9", 386.080, 191.150],
  ["M9", 396.080, 176.750], ["M9", 396.080, 178.350], ["M9", 396.080, 179.950], ["M9", 396.080, 181.550], ["M9", 396.080, 183.150], ["M9", 396.080, 184.750],
  ["M9", 396.080, 186.350], ["M9", 396.080, 187.950], ["M9", 396.080, 189.550], ["M9", 396.080, 191.150], ["M9", 466.080, 176.750], ["M9", 466.080, 178.350],
  ["M9", 466.080, 179.950], ["M9", 466.080, 181.550], ["M9", 466.080, 183.150], ["M9", 466.080, 184.750], ["M9", 466.080, 186.350], ["M9", 466.080, 187.950],
  ["M9", 466.080, 189.550], ["M9", 466.080, 191.150], ["M9", 476.080, 176.750], ["M9", 476.080, 178.350], ["M9", 476.080, 179.950], ["M9", 476.080, 181.550],
  ["M9", 476.080, 183.150], ["M9", 476.080, 184.750], ["M9", 476.080, 186.350], ["M9", 476.080, 187.950], ["M9", 476.080, 189.550], ["M9", 476.080, 191.150],
  ["M9", 546.080, 176.750], ["M9", 546.080, 178.350], ["M9", 546.080, 179.950], ["M9", 546.080, 181.550], ["M9", 546.080, 183.150], ["M9", 546.080, 184.750],
  ["M9", 546.080, 186.350], ["M9", 546.080, 187.950], ["M9", 546.080, 189.550], ["M9", 546.080, 191.150], ["M9", 556.080, 176.750], ["M9", 556.080, 178.350],
  ["M9", 556.080, 179.950], ["M9", 556.080, 181.550], ["M9", 556.080, 183.150], ["M9", 556.080, 184.750], ["M9", 556.080, 186.350], ["M9", 556.080, 187.950],
  ["M9", 556.080, 189.550], ["M9", 556.080, 191.150],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lsg_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsg_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lsg_top/capture.sdc"]

# Capture at the shift period, in which the tester may pulse the resets
[[mode]]
name = "reset_capture"
sdc = ["constraints/lsg_top/reset_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lsg_top/bist.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after placement; the ports stand in the RTL with outputs tied low. The chains rewire each tile's scan inputs, which the tile reads only while scan_en is high, as its own sign-off shows, so they are held like the ports"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tile_*"]
reason = "each tile synchronizes rst_n with a synchronizer of its own, checked at the tile's level"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n", "trst_n"]
modes = ["reset_capture"]
reason = "in reset capture each reset passes its synchronizer's bypass as a test input, timed at the shift period with the test inputs' budget"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "each reset is asynchronous to its domain at the domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["bist_done", "bist_start_request", "u_reg_port.done_level", "u_reg_port.request_level"]
reason = "BIST start and done between the TAP and the core, and the register port's request and done levels, each one bit held until answered"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_in", "u_reg_port.wdata_in", "u_reg_port.addr_in"]
reason = "held by the front end while its request is high; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_hold", "u_reg_port.error_hold"]
reason = "held by the core while its done level is high; the front end takes them on the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["bist_diagnosis_mode"]
reason = "written through the TAP before a start request and held while it is high; BIST takes it on the synchronized start"

[[crossing]]
scheme = "other"
from = ["bist_status", "u_bist.refused"]
to = ["u_tap.data_shift"]
reason = "stable once BIST is done; the tester reads the done bit through its synchronizer before it captures the status into the TAP's data register"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_tile_*.scan_in"]
reason = "chain 7 leaves the top's JTAG-clock flops for the first tile's chain through a lockup latch; the hop carries data only in shift, where scan_en selects it and the tester pulses every scan clock once a shift cycle"

# NETLIST STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock domains on the scan chains"

[[allow]]
what = "constant_output"
names = ["noc_tx_flit[0]", "noc_tx_flit[1]", "noc_tx_flit[2]", "noc_tx_flit[3]", "noc_tx_flit[4]", "noc_tx_flit[5]", "noc_tx_flit[6]", "noc_tx_flit[7]", "noc_tx_flit[8]", "noc_tx_flit[9]", "noc_tx_flit[10]", "noc_tx_flit[11]", "noc_tx_flit[12]", "noc_tx_flit[13]", "noc_tx_flit[14]", "noc_tx_flit[15]", "noc_tx_flit[16]", "noc_tx_flit[17]", "noc_tx_flit[18]", "noc_tx_flit[19]", "noc_tx_flit[20]", "noc_tx_flit[21]", "noc_tx_flit[22]", "noc_tx_flit[23]", "noc_tx_flit[24]", "noc_tx_flit[25]", "noc_tx_flit[26]", "noc_tx_flit[27]", "noc_tx_flit[28]", "noc_tx_flit[29]", "noc_tx_flit[30]", "noc_tx_flit[31]", "noc_tx_flit[32]", "noc_tx_flit[33]", "noc_tx_flit[34]", "noc_tx_flit[35]", "noc_tx_flit[36]", "noc_tx_flit[37]", "noc_tx_flit[38]", "noc_tx_flit[39]", "noc_tx_flit[40]", "noc_tx_flit[41]", "noc_tx_flit[42]", "noc_tx_flit[43]", "noc_tx_flit[44]", "noc_tx_flit[45]", "noc_tx_flit[46]", "noc_tx_flit[47]", "noc_tx_flit[48]", "noc_tx_flit[49]", "noc_tx_flit[50]", "noc_tx_flit[51]", "noc_tx_flit[52]", "noc_tx_flit[53]", "noc_tx_flit[54]", "noc_tx_flit[55]", "noc_tx_flit[56]", "noc_tx_flit[57]", "noc_tx_flit[58]", "noc_tx_flit[59]", "noc_tx_flit[60]", "noc_tx_flit[61]", "noc_tx_flit[62]", "noc_tx_flit[63]", "noc_tx_flit[64]", "noc_tx_flit[65]", "noc_tx_flit[66]", "noc_tx_flit[67]", "noc_tx_flit[68]", "noc_tx_flit[69]", "noc_tx_flit[70]", "noc_tx_flit[71]", "noc_tx_flit[72]", "noc_tx_flit[73]", "noc_tx_flit[74]", "noc_tx_flit[75]", "noc_tx_flit[76]", "noc_tx_flit[77]", "noc_tx_flit[78]", "noc_tx_flit[79]", "noc_tx_flit[80]", "noc_tx_flit[81]", "noc_tx_flit[82]", "noc_tx_flit[83]", "noc_tx_flit[84]", "noc_tx_flit[85]", "noc_tx_flit[86]", "noc_tx_flit[127]"]
reason = "flit bits [86:0] are zero by the NoC link's format, and bit 127, the type's top bit, is zero in every type sent to the home"

[[allow]]
what = "unread_input"
names = ["noc_rx_flit[0]", "noc_rx_flit[1]", "noc_rx_flit[2]", "noc_rx_flit[3]", "noc_rx_flit[4]", "noc_rx_flit[5]", "noc_rx_flit[6]", "noc_rx_flit[7]", "noc_rx_flit[8]", "noc_rx_flit[9]", "noc_rx_flit[10]", "noc_rx_flit[11]", "noc_rx_flit[12]", "noc_rx_flit[13]", "noc_rx_flit[14]", "noc_rx_flit[15]", "noc_rx_flit[16]", "noc_rx_flit[17]", "noc_rx_flit[18]", "noc_rx_flit[19]", "noc_rx_flit[20]", "noc_rx_flit[21]", "noc_rx_flit[22]", "noc_rx_flit[23]", "noc_rx_flit[24]", "noc_rx_flit[25]", "noc_rx_flit[26]", "noc_rx_flit[27]", "noc_rx_flit[28]", "noc_rx_flit[29]", "noc_rx_flit[30]", "noc_rx_flit[31]", "noc_rx_flit[32]", "noc_rx_flit[33]", "noc_rx_flit[34]", "noc_rx_flit[35]", "noc_rx_flit[36]", "noc_rx_flit[37]", "noc_rx_flit[38]", "noc_rx_flit[39]", "noc_rx_flit[40]", "noc_rx_flit[41]", "noc_rx_flit[42]", "noc_rx_flit[43]", "noc_rx_flit[44]", "noc_rx_flit[45]", "noc_rx_flit[46]", "noc_rx_flit[47]", "noc_rx_flit[48]", "noc_rx_flit[49]", "noc_rx_flit[50]", "noc_rx_flit[51]", "noc_rx_flit[52]", "noc_rx_flit[53]", "noc_rx_flit[54]", "noc_rx_flit[55]", "noc_rx_flit[56]", "noc_rx_flit[57]", "noc_rx_flit[58]", "noc_rx_flit[59]", "noc_rx_flit[60]", "noc_rx_flit[61]", "noc_rx_flit[62]", "noc_rx_flit[63]", "noc_rx_flit[64]", "noc_rx_flit[65]", "noc_rx_flit[66]", "noc_rx_flit[67]", "noc_rx_flit[68]", "noc_rx_flit[69]", "noc_rx_flit[70]", "noc_rx_flit[71]", "noc_rx_flit[72]", "noc_rx_flit[73]", "noc_rx_flit[74]", "noc_rx_flit[75]", "noc_rx_flit[76]", "noc_rx_flit[77]", "noc_rx_flit[78]", "noc_rx_flit[79]", "noc_rx_flit[80]", "noc_rx_flit[81]", "noc_rx_flit[82]", "noc_rx_flit[83]", "noc_rx_flit[84]", "noc_rx_flit[85]", "noc_rx_flit[86]"]
reason = "flit bits [86:0] are zero by the NoC link's format"

# CLOCKS IN RESET CAPTURE
# Every clock pulses at the shift period, as in shift, so that the resets can be pulsed and timed.
[[timing.clock]]
name = "clk"
modes = ["reset_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["reset_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
modes = ["reset_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS IN SHIFT
# The locked budgets hold in the other modes. In shift every clock runs at 10 ns, and the JTAG
# budgets keep 40% of that period, because tdo launches on the falling edge.
[[timing.port]]
name = "cluster_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "local_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "noc_*"
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = "reg_port_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "tms"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdi"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdo"
modes = ["shift"]
output_ns = [0.0, 4.0]

# TEST PORTS AND RESETS, 40% of the core period
[[timing.port]]
name = "*"
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
