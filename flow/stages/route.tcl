# Detailed route stage: the guides of the global route, routed on the tracks,
# then extraction and timing on the extracted wires.
# Environment: DESIGN, STAGE=route. Restarts from build/DESIGN/groute.odb.
source flow/lib/flow.tcl
flow_init
flow_load groute {slow fast}
flow_routing_layers
read_guides $::flow(out)/groute.guide

detailed_route -output_drc $::flow(out)/route_drc.rpt -droute_end_iter 64 -verbose 1
flow_tool_hook after_detailed_route
set antennas [check_antennas -report_file $::flow(out)/route_antennas.rpt]
flow_note "route after [flow_elapsed], $antennas antenna violations"

# extraction, then timing on it
flow_extract
write_spef $::flow(out)/route.spef
# the timer takes the extracted wires only from a SPEF
read_spef $::flow(out)/route.spef
set t [flow_stage_reports route]
dict set t drc_violations [flow_count_drc $::flow(out)/route_drc.rpt]
dict set t antenna_violations $antennas
flow_figures route [dict merge [flow_cell_summary] $t]
flow_save route
