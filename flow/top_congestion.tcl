# Global route of the placed top, for the congestion in the arms

source flow/top_read_design.tcl
read_db $build/scan.odb
read_constraints $::env(FLOW_SDC)
source flow/parasitics.tcl

set reports $build/reports
file mkdir $reports
# The router writes its list of congested edges only when it has one
close [open $reports/congestion.rpt w]
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
