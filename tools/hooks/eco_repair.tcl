# The layout tool's own repair round on the routed design: the clock trees
# evened out, then timing and electrical limits repaired on extracted wires,
# routed and extracted again, with bad rounds undone. Fill comes out first,
# since new cells need the room, and goes back at the end.
remove_fillers
set extract_args [list -ext_model_file $::tech::rcx_rules]
set route_args [list -output_drc $::flow(out)/eco_drc.rpt -droute_end_iter 64]
repair_clock_tree -max_skew 0.15 -route_args $route_args -extract_args $extract_args
unset_dont_use $::tech::delay_cells
repair_routed_timing -setup_margin $::flow(eco_setup_margin) -hold_margin $::tech::hold_margin(route) \
    -design_args {-case_ports -slew_margin 10 -cap_margin 20} \
    -extract_args $extract_args -route_args $route_args
set_dont_use $::tech::delay_cells
filler_placement $::tech::fill_cells
global_connect
extract_parasitics -ext_model_file $::tech::rcx_rules
set ::flow(eco_repaired) 1
