# Layout picture

source flow/common/settings.tcl
set out $build_dir/rosario_bie

# Read the placed top with the partition's abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $bank_lef
read_lef $quad_views/rosario_quad.lef
read_def $out/place.def

# Draw the die at about 800 pixels wide
save_image -width 800 $out/layout.png
puts "picture: wrote $out/layout.png"
