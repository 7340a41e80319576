# Abstract of a placed partition for the level above, one corner a
# session: with several corners loaded, every view got the slow corner's
# clock-to-output, which hides hold at the top (closing notes, Partitions).
# Environment: DESIGN, STAGE=abstract, CORNER=slow|typ|fast. Reads the
# routed database after the ECO, build/DESIGN/eco.odb, and its extraction. Writes
# build/DESIGN/abstract/DESIGN_CORNER.lib, and DESIGN.lef in the slow session.
#
# The SDC is read without set_driving_cell (::sdc_no_drivers): write_timing_model
# would count the clock port's driving cell into every arc.
source flow/lib/flow.tcl
flow_init
set role $env(CORNER)
set ::sdc_no_drivers 1
set ::sdc_timing_view 1
set ::sdc_layout 0
flow_load eco $role
set dir $::flow(out)/abstract
file mkdir $dir
read_spef $::flow(out)/eco.spef
set lib $dir/$::flow(design)_$role.lib
write_timing_model -library_name $::flow(design)_$::tech::corner($role) -cell_name $::flow(design) $lib
flow_note "wrote $lib"
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $dir/$::flow(design).lef
    # The partition's own signals end at Metal5; on TopMetal1 it has only its
    # supply straps, which are pins of the LEF. Open that layer's blanket
    # obstruction so that the top may route TopMetal1 between the straps.
    flow_lef_open_layer $dir/$::flow(design).lef $::tech::layers(partition,supply_pins)
    flow_note "wrote $dir/$::flow(design).lef"
}
# The mean clock latency of the registers (macros and clock gates left out),
# which the top's strip clock aims at.
set times {}
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    if {[llength [get_pins -of_objects $inst -filter "direction == output && is_clock"]]} continue
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
flow_figures abstract_$role [dict create corner $::tech::corner($role) clock_registers [llength $times] \
    clock_mean_ns [format %.4f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]]
