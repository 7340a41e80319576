# ECO patch stage: the patched RTL's cones brought into a copy of the
# partition's routed database, new registers clocked and chained, the new
# cells placed with every other cell locked, repaired and routed globally.
# Environment: DESIGN, STAGE=patch, OUT (the ECO's folder), PREFIX.
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source eco/lib/edit.tcl
flow_init
set ::flow(out) $env(OUT)
set ::eco::prefix $env(PREFIX)
lappend ::flow(tree_stages) start patch
flow_load start {slow fast}
flow_routing_layers
read_spef $::flow(out)/start.spef
set before [flow_stage_reports patch_before]
flow_note "before the ECO: $before"
eco::remember_cells

# netlist edits
remove_fillers
global_route -start_incremental
source $::flow(out)/edits.tcl
eco::apply
eco::read_chains $::flow(out)/start_chains.txt
eco::remove_registers
eco::sweep

# places, clock leaves and chains
eco::seed_places
eco::legalize
eco::rehome 8
eco::connect_clocks 60
set ::eco::created [eco::new_cells]
eco::legalize
foreach entry $::eco::new_registers { eco::chain_after_nearest [lindex $entry 0] }
eco::write_chains $::flow(out)/scan_chains.txt
global_connect

# Repair touches the new cells and the nets they join: every other cell and
# net is dont_touch meanwhile, so that no start cell moves or changes.
set touched [lsort -unique $::eco::touched_nets]
set free_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[lsearch -exact -sorted $touched [$net getName]] < 0 && ![string match "$::eco::prefix*" [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists ::eco::start_cell([$inst getName])]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement
flow_repair_design
# no buffer of the start database is taken out, whatever its dont_touch
repair_timing -setup -setup_margin $::tech::setup_margin(route) -skip_buffer_removal
unset_dont_use $::tech::delay_cells
repair_timing -hold -hold_margin $::tech::hold_margin(route) -skip_buffer_removal
set_dont_use $::tech::delay_cells
eco::rename_reused_names
set ::eco::created [eco::new_cells]
eco::legalize
foreach net [[ord::get_db_block] getNets] { $net setDoNotTouch 0 }
foreach inst [[ord::get_db_block] getInsts] { $inst setDoNotTouch 0 }
global_route -end_incremental -congestion_report_file $::flow(out)/patch_congestion.rpt
check_placement

estimate_parasitics -global_routing
set t [flow_stage_reports patch]
eco::write_changes $::flow(out)/changes.txt
write_guides $::flow(out)/patch.guide
flow_figures patch [dict merge [flow_cell_summary] $t]
flow_save patch
