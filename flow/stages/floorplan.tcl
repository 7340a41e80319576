# Floorplan stage (the layout tool of tools.mk): netlist -> outline, macros, pins, scan flops, power grid.
# Environment: DESIGN, STAGE=floorplan. Reads build/DESIGN/synth.v.
source flow/lib/flow.tcl
source flow/lib/floorplan.tcl
source flow/lib/pdn.tcl
source flow/lib/scan.tcl
flow_init

set netlist $::flow(out)/synth.v
flow_read_views [flow_used_macros $netlist] slow
read_verilog $netlist
link_design $::flow(design)

# the level's own floorplan: outline, macros, keep-outs, pins
source flow/$::flow(design)/floorplan.tcl

# scan flops before the power grid (the swap fails on IHP once it is built);
# the constraints are read after it, as the swap renews the flops' instances
if {[info exists ::setup(scan_chains)] && $::setup(scan_chains) > 0} {
    scan_swap
    scan_check_gates
}
flow_constraints

pdn_build $::flow(level) $::setup(pdn)
check_power_grid -net VDD
check_power_grid -net VSS

flow_figures floorplan [flow_cell_summary]
flow_save floorplan
