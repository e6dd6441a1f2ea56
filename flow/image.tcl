# Usage: openroad -exit flow/image.tcl with IMAGE_DB and IMAGE_PNG set
source flow/open.tcl

load_libraries
read_db $::env(IMAGE_DB)
save_image -width 1000 $::env(IMAGE_PNG)
