# ECO route stage: the nets that the patch stage changed routed in detail
# beside the start's wiring, antenna diodes where the new wires need them,
# fill, and extraction. Environment: DESIGN, STAGE=eco, OUT.
source flow/lib/flow.tcl
source eco/lib/edit.tcl
flow_init
set ::flow(out) $env(OUT)
lappend ::flow(tree_stages) patch
flow_load patch {slow fast}
flow_routing_layers
read_guides $::flow(out)/patch.guide
detailed_route -output_drc $::flow(out)/eco_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $::flow(out)/eco_antennas.rpt]
flow_note "route after [flow_elapsed], $antennas antenna violations"

# fill, with the new cells in place
filler_placement $::tech::fill_cells
global_connect
check_placement

flow_extract
write_spef $::flow(out)/eco.spef
read_spef $::flow(out)/eco.spef
set t [flow_stage_reports eco]
dict set t drc_violations [flow_count_drc $::flow(out)/eco_drc.rpt]
dict set t antenna_violations $antennas
flow_figures eco [dict merge [flow_cell_summary] $t]
flow_save eco
