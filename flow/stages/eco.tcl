# ECO stage on the routed database: the level's own edits, then a repair
# round on extracted wires (timing and electrical limits), routed again in
# place. Environment: DESIGN, STAGE=eco. Restarts from build/DESIGN/route.odb.
source flow/lib/flow.tcl
source flow/lib/spares.tcl
flow_init
flow_load route {slow fast}
flow_routing_layers
file delete -force $::flow(out)/eco_drc.rpt
# The repair round prices vias with the estimates' resistance, as every stage
# before it did: with the kit's, the round removed the buffers of two input
# ports (trial build of e619a28 with the stock figures). Sign-off and the SPEF below take the kit's.
extract_parasitics -ext_model_file $::tech::rcx_rules
set before [flow_stage_reports eco_before]
flow_note "before the ECO: $before"

source flow/$::flow(design)/eco.tcl

# The round's setup target: the routing margin, or the level's own ECO target
# where it sets one (reason there).
set ::flow(eco_setup_margin) $::tech::setup_margin(route)
if {[info exists ::setup(eco_setup_target)]} { set ::flow(eco_setup_margin) $::setup(eco_setup_target) }
flow_note "ECO setup target $::flow(eco_setup_margin) ns"

# A repair round on the extracted wires, then the touched nets routed again.
# Fill comes out first and goes back after placement. The layout tool's own
# round, where the hook has one, takes the place of the plain one.
set ::flow(eco_repaired) 0
flow_tool_hook eco_repair
if {!$::flow(eco_repaired)} {
    remove_fillers
    global_route -start_incremental
    flow_repair_design
    repair_timing -setup -setup_margin $::flow(eco_setup_margin)
    unset_dont_use $::tech::delay_cells
    repair_timing -hold -hold_margin $::tech::hold_margin(route)
    set_dont_use $::tech::delay_cells
    detailed_placement
    global_route -end_incremental
    filler_placement $::tech::fill_cells
    global_connect
    detailed_route -output_drc $::flow(out)/eco_drc.rpt -droute_end_iter 64 -verbose 1
    flow_extract
}

if {![file exists $::flow(out)/eco_drc.rpt]} { file copy -force $::flow(out)/route_drc.rpt $::flow(out)/eco_drc.rpt }
set antennas [check_antennas -report_file $::flow(out)/eco_antennas.rpt]
flow_extract
write_spef $::flow(out)/eco.spef
set t [flow_stage_reports eco]
dict set t wns_before_eco_ns [dict get $before wns_ns]
dict set t hold_wns_before_eco_ns [dict get $before hold_wns_ns]
dict set t drc_violations [flow_count_drc $::flow(out)/eco_drc.rpt]
dict set t antenna_violations $antennas
flow_figures eco [dict merge [flow_cell_summary] [flow_clock_figures] $t [spare_figures]]
flow_save eco
