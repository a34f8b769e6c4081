set libraries_only 1
source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(IMAGE_DEF)

save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} $::env(IMAGE_FILE)
