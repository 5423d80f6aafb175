set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {$::env(LEVEL) eq "afq_top"} {
  read_lef build/afq_link/views/afq_link.lef
}
read_def $build_dir/3_place.def

# Supply nets, taps and blockages are left out, so that the cells show. At a
# coarser scale than this the viewer draws no standard cells at all.
save_image -resolution 0.07 \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Blockages/* false} \
  $build_dir/3_place.png
