# Detailed routing stage

source flow/lib/common.tcl
load_stage $build_dir/5_global_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route in detail, writing the violations after every pass so that a slow
# run can be judged before it ends
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 1 -verbose 1
set violations [detailed_route_num_drvs]
note "detailed route done with $violations violations"
if {$violations > 0} {
    save_stage $build_dir/5_route-failed.odb
    exit 1
}
save_stage $build_dir/5_route.odb
