# Short global route of a placed database for its congestion map, with overflow allowed
# Run with: make congestion ODB=3_place.odb PNG=runs/name.png
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SSI_PICTURE_ODB) 3_place.sdc
source $::env(FASTROUTE_TCL)
if {[info exists ::env(SSI_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(SSI_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_trial.rpt

save_image -width 900 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(SSI_PICTURE_PNG)
