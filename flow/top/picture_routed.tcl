# Routed top picture from the final DEF: openroad -no_init -exit flow/top/picture_routed.tcl,
# with PICTURE_DEF, PICTURE_PNG and BANK_LEF in the environment and QT_QPA_PLATFORM=offscreen.

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 2
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(BANK_LEF)
read_def $::env(PICTURE_DEF)

# signal wires on M2 to M7 around the banks, without rails, straps, fill and vias
save_image -resolution 0.25 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} \
  -display_option {Layers/V5 false} \
  -display_option {Layers/V6 false} \
  -display_option {Layers/V7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/V8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PICTURE_PNG)
