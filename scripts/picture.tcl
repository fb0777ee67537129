# Small placement-density picture of a placed database for the README and runs/
# Run with: make picture ODB=3_6_place_repair_timing.odb PNG=runs/place-N.png
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SSI_PICTURE_ODB) 3_place.sdc
save_image -width 700 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(SSI_PICTURE_PNG)
