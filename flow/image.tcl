# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(LAYOUT)

# Draw the cells, SRAMs, pins and signal wires without the power grid
set size [list -resolution 0.1]
if {[info exists ::env(IMAGE_WIDTH)]} {
  set size [list -width $::env(IMAGE_WIDTH)]
}
save_image {*}$size \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
