source flow/open.tcl

load_libraries
read_db $::env(IMAGE_DB)
# Supply straps would hide the cells.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_PNG)
