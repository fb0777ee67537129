# Small picture of a database for the README and runs/: placement density, or
# the routed layout with SSI_PICTURE_ROUTED=1
# Run with: make picture ODB=3_6_place_repair_timing.odb PNG=runs/place-N.png
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SSI_PICTURE_ODB) 3_place.sdc

if {[info exists ::env(SSI_PICTURE_ROUTED)] && $::env(SSI_PICTURE_ROUTED)} {
  save_image -width 900 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(SSI_PICTURE_PNG)
} else {
  save_image -width 700 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(SSI_PICTURE_PNG)
}
