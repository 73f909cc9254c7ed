set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeram7_256x32} {
  read_lef $lef_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

# Supply wiring hides the cells, so the picture leaves it out.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
