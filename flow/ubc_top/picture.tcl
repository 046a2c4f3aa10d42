# Picture of the routed top for doc/images, written by OpenROAD with
# QT_QPA_PLATFORM=offscreen from PICTURE_DEF, PICTURE_LEFS and PICTURE_OUT

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires and cells, without the grid and the fill
save_image -width 900 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia2 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_OUT)
