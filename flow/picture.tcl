# ============================================================================
# picture.tcl : small picture of the placed lane
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins only: the grid and the rails would fill every pixel.
save_image -resolution $picture_resolution \
  -display_option {Layers/* false} \
  -display_option {Layers/M4 true} \
  -display_option {Instances/Physical/* false} \
  $::env(LAYOUT_PNG)
