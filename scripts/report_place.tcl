# Slack, worst paths and a picture of a placed block, or of one with its clock tree

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(SSI_REPORT_STAGE)] ? $::env(SSI_REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1

# Cells smaller than a pixel are not drawn, so the picture needs about 0.15 um a pixel.
set image $::env(WORK_HOME)/ssi_$stage.png
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "Image: $image"
