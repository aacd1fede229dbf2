# Picture of the placed bfc_top, drawn by openroad from the placement DEF:
#   QT_QPA_PLATFORM=offscreen openroad -exit flow/top/image.tcl
# The README's small picture is the same with TOP_IMAGE=doc/images/bfc_top_small.png
# and TOP_IMAGE_RESOLUTION=0.9.

set project [file normalize [file dirname [info script]]/../..]
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir $project/build
if {[info exists ::env(BFC_BUILD)] && $::env(BFC_BUILD) ne ""} {
  set build_dir [file join $project $::env(BFC_BUILD)]
}
set stage_dir $build_dir/top
set bank_lef $build_dir/bank/bfc_bank.lef
if {[info exists ::env(BANK_LEF)]} {
  set bank_lef $::env(BANK_LEF)
}
set image $project/doc/images/bfc_top_placed.png
if {[info exists ::env(TOP_IMAGE)]} {
  set image $::env(TOP_IMAGE)
}
set resolution 0.25
if {[info exists ::env(TOP_IMAGE_RESOLUTION)]} {
  set resolution $::env(TOP_IMAGE_RESOLUTION)
}

set_thread_count 2
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $bank_lef
read_def $stage_dir/place.def

# cells, banks and pins, without the power grid and the tap cells
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $image
