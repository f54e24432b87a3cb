# A denser metal fill than the kit's filler draws at its batch settings, on Metal2 to Metal5, as a measurement
#
#   klayout -b -r scripts/dense_metal_fill.drc -rd input=TOP.gds -rd output=FILL.gds
#
# Writes only the fill: 2 x 2 um squares on a 2.6 um pitch, 0.6 um from the layer's own metal (the kit's rule
# MFil.c asks for 0.42 um and MFil.a2 allows up to 5 um), kept out of the no-fill markers. Used to find whether
# the 800 um window rules can pass on this block with a denser fill than the kit's filler draws
# (scripts/representative_fill.py); never handed off.

source($input)
target($output, source.cell_name)
deep
threads(4)

die = extent
[[10, "Metal2"], [30, "Metal3"], [50, "Metal4"], [67, "Metal5"]].each do |number, name|
  metal = input(number, 0) + input(number, 2)
  keep_out = metal.sized(0.6) + input(number, 23)
  free = die - keep_out
  pattern = fill_pattern("DENSE_FILL_#{name}").shape(number, 22, box(0.0, 0.0, 2.0, 2.0)).origin(-0.3, -0.3).dim(2.6, 2.6)
  free.fill(pattern, hstep(2.6), vstep(2.6))
  log("filled #{name}")
end
