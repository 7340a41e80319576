# Clock tree stage: trees on clk_core (and clk_reg at the top), then setup and
# hold repair against the tree, at the slow and the fast corner together.
# Environment: DESIGN, STAGE=cts. Restarts from build/DESIGN/place.odb.
source flow/lib/flow.tcl
flow_init
flow_load place {slow fast}
flow_tool_hook aim

# tree
flow_routing_layers
source flow/$::flow(design)/clock.tcl
set_dont_use $::tech::dont_use_cts
set ::flow(tool_cts_args) {}
flow_tool_hook cts_args
flow_hook before_tree
clock_tree_synthesis -buf_list $::tech::clock_buffers -root_buf $::tech::clock_root_buffer \
    {*}$::clock(args) {*}$::flow(tool_cts_args)
unset_dont_use [lsort -unique [concat $::tech::clock_buffers $::tech::clock_inverters sg13g2_buf_1 sg13g2_inv_1]]
set_dont_use $::tech::dont_use_pnr
flow_note "clock tree after [flow_elapsed]"

# The port budgets count from the tree's mean arrival at the registers, so
# the constraints are read again now that the tree stands.
set ::clock_tree_built 1
flow_constraints
set_propagated_clock [all_clocks]
flow_hook after_tree

# repair: setup first, then hold with the delay cells freed
estimate_parasitics -placement
flow_repair_design
flow_repair_timing cts
flow_hook new_cells
detailed_placement
check_placement
flow_hook tree_placed
estimate_parasitics -placement

# reports
set t [flow_stage_reports cts]
flow_figures cts [dict merge [flow_cell_summary] [flow_clock_figures] $t]
flow_save cts
