# Picture of a stage's DEF

source $::env(FLOW_DIR)/common.tcl

read_layouts
read_def $::env(DEF)

save_image -width $::env(IMAGE_WIDTH) \
  -display_option [list "Misc/Instances/Names" false] \
  -display_option [list "Nets/Signal" false] \
  -display_option [list "Layers/TopMetal2" false] \
  $::env(IMAGE)
