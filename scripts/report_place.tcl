# Slack, worst paths and a picture of the placed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1

# Cells smaller than a pixel are not drawn, so the picture needs about 0.15 um a pixel.
set image $::env(WORK_HOME)/ssi_place.png
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "Image: $image"
