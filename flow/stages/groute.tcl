# Global route stage: routes on the gcell grid, repair on those wires,
# antenna diodes, then fill, so that detailed routing starts on full rows.
# Environment: DESIGN, STAGE=groute. Restarts from build/DESIGN/cts.odb.
source flow/lib/flow.tcl
flow_init
flow_load cts {slow fast}
flow_routing_layers
flow_hook before_global_route

# first route: it must end without overflow
global_route -congestion_iterations 100 -congestion_report_file $::flow(out)/groute_congestion.rpt
estimate_parasitics -global_routing
set before [flow_timing_report $::flow(out)/groute_before_timing.rpt 10]
flow_note "global route after [flow_elapsed]: $before"

# repair on the routed estimate
global_route -start_incremental
flow_repair_design
flow_repair_timing route
flow_hook new_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::flow(out)/groute_congestion.rpt

# Antenna diodes on the global routes; the kit's rule ratio is kept 30%
# under its limit, since detailed routing lengthens some wires.
set diodes [repair_antennas [lindex $::tech::antenna_cell 0] -ratio_margin 30]
flow_note "antenna diodes: $diodes"
global_connect

# Fill before detailed routing, with no decap cells (they break M1.b once
# placed after the routes).
filler_placement $::tech::fill_cells
global_connect
check_placement

estimate_parasitics -global_routing
set t [flow_stage_reports groute]
dict set t wns_before_repair_ns [dict get $before wns_ns]
write_guides $::flow(out)/groute.guide
flow_figures groute [dict merge [flow_cell_summary] $t]
flow_save groute
