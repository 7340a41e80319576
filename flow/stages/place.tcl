# Placement stage (the layout tool of tools.mk): global placement, spare cells, scan stitch,
# timing-driven placement, repair, detailed placement; reports at the slow corner.
# Environment: DESIGN, STAGE=place. Restarts from build/DESIGN/floorplan.odb.
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/ties.tcl
flow_init
flow_load floorplan

set level $::flow(level)
set_routing_layers -signal $::tech::layers($level,signal_min)-$::tech::layers($level,signal_max)
# Global-route room per layer (closing notes, IHP at size): Metal2 is crowded by pins.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::tech::layers($level,signal_max) 0.15

# Synthesis buffers were chosen before the cells had places: placement and
# repair build better ones. Then a buffer at every port that switches
# (sign-off's electrical check).
remove_buffers
repair_tie_fanout
buffer_ports -inputs -buffer_cell $::tech::port_buffer
buffer_ports -outputs -buffer_cell [expr {[info exists ::setup(output_buffer)] ? $::setup(output_buffer) : $::tech::port_buffer}]
flow_hook new_cells

# 1. a first global placement, by wire length, for the scan order
global_placement -density $::setup(density)
flow_note "first global placement after [flow_elapsed]"
flow_hook after_first_placement

# 2. spare cells, FIRM at their grid points from here on. Their flops are
# placed before the stitch, so they join the chains like every other flop.
if {[info exists ::setup(spare_mix)]} {
    spares_insert
    global_connect
}

# 3. scan chains by location
if {[info exists ::setup(scan_chains)] && $::setup(scan_chains) > 0} {
    scan_stitch $::setup(scan_chains) [expr {[info exists ::setup(scan_clock_order)] ? $::setup(scan_clock_order) : {}}] \
        40.0 [expr {[info exists ::setup(scan_ports)] ? $::setup(scan_ports) : {}}] \
        [expr {[info exists ::setup(scan_end_at_port)] ? $::setup(scan_end_at_port) : 0}]
    scan_write_chains $::flow(out)/scan_chains.txt
    global_connect
    flow_hook new_cells
}

# 4. timing-driven placement from there
global_placement -density $::setup(density) -timing_driven -skip_initial_place
flow_note "second global placement after [flow_elapsed]"

# 5. electrical repair (scan_en's tree too, though held at 0 in func), then setup
estimate_parasitics -placement
flow_repair_design
repair_timing -setup -setup_margin $::tech::setup_margin(place)
flow_hook new_cells
if {[info exists ::setup(tie_share)]} { ties_share {*}$::setup(tie_share) }
detailed_placement
check_placement
estimate_parasitics -placement

# 6. reports: slow corner, the SDC's 5% derates and 0.23 ns setup uncertainty
set t [flow_timing_report $::flow(out)/place_timing.rpt 30]
flow_worst_paths $::flow(out)/place_worst_paths.txt 40
report_design_area
flow_figures place [dict merge [flow_cell_summary] $t [spare_figures]]
flow_save place
