# Metal-only ECO stage: the patch's cells are spare cells of the start
# database, reconnected by its edits file. No cell is added, removed, moved or
# resized, fill included: only the touched nets are routed again.
# Environment: DESIGN, STAGE=metal, OUT (the ECO's folder), EDITS.
source flow/lib/flow.tcl
flow_init
set ::flow(out) $env(OUT)
lappend ::flow(tree_stages) start metal
flow_load start {slow fast}
flow_routing_layers

namespace eval eco {
    variable touched {}
    variable block [ord::get_db_block]
}

proc eco::find_net {name} {
    set net [$eco::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc eco::find_inst {name} {
    set inst [$eco::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc eco::net_create {name} {
    if {[$eco::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $eco::block $name
}

proc eco::pin_net {inst pin} {
    set net [[[eco::find_inst $inst] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $inst/$pin is not connected" }
    return [$net getName]
}

# Move one pin to a net (by name), keeping note of both nets. Spares and
# their tie nets are dont_touch in the base, which the edit lifts.
proc eco::connect {inst pin net_name} {
    set instance [eco::find_inst $inst]
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst has no pin $pin" }
    set net [eco::find_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} { return }
        lappend eco::touched [$old getName]
        $instance setDoNotTouch 0
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $instance setDoNotTouch 0
    $iterm connect $net
    lappend eco::touched $net_name
}

# A pin that must stay constant: a spare's pin is on its tie cell already.
proc eco::tied {inst pin value} {
    set net [[[eco::find_inst $inst] findITerm $pin] getNet]
    set master ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set master [[[$iterm getInst] getMaster] getName] }
        }
    }
    set wanted [expr {$value ? $::tech::tie_hi : $::tech::tie_lo}]
    if {$master ne [lindex $wanted 0]} { error "eco: $inst/$pin should be tied to $value, and is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]" }
}

# cells placed and sized as in the start
proc eco::cell_state {} {
    set state {}
    foreach inst [$eco::block getInsts] {
        lappend state [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $state]
}
set before_cells [eco::cell_state]
read_spef $::flow(out)/start.spef
set before [flow_stage_reports metal_before]
flow_note "before the ECO: $before"

# edits, then the touched nets routed again on their own
global_route -start_incremental
source $env(EDITS)
set eco::touched [lsort -unique $eco::touched]
foreach name $eco::touched {
    set net [eco::find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::flow(out)/metal_congestion.rpt
flow_note "edits: [llength $eco::touched] nets touched"
# the ECO's exceptions once more, now that the nets they name exist
if {[info exists env(ECO_SDC_func)]} { read_sdc $env(ECO_SDC_func) }
detailed_route -output_drc $::flow(out)/metal_drc.rpt -droute_end_iter 64 -verbose 1

if {[eco::cell_state] ne $before_cells} { error "eco: a cell was added, removed, moved or resized" }
set antennas [check_antennas -report_file $::flow(out)/metal_antennas.rpt]
flow_extract
write_spef $::flow(out)/metal.spef
read_spef $::flow(out)/metal.spef
set t [flow_stage_reports metal]
dict set t wns_before_eco_ns [dict get $before wns_ns]
dict set t hold_wns_before_eco_ns [dict get $before hold_wns_ns]
dict set t drc_violations [flow_count_drc $::flow(out)/metal_drc.rpt]
dict set t antenna_violations $antennas
dict set t nets_touched [llength $eco::touched]
flow_figures metal [dict merge [flow_cell_summary] $t]
flow_save metal
