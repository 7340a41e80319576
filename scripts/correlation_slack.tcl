# Setup WNS of a saved stage at the slow corner, on the estimate that the
# clock tree stage reports or on the route stage's extraction, for the
# correlation of the two.
# Environment: DESIGN, FROM (cts or route), PARASITICS (estimate or
# extracted), FIGURES (the file to write).
foreach name {DESIGN FROM PARASITICS FIGURES} {
    if {![info exists env($name)] || $env($name) eq ""} { error "correlation: $name is not set" }
}
set env(STAGE) correlation
source flow/lib/flow.tcl
flow_init
file delete -force $env(FIGURES)

# Both sides read the functional constraints as sign-off does, with scan_en
# held at 0, and time the design as it stands: no repair, so no margin.
set ::sdc_layout 0
flow_load $env(FROM) slow
if {$env(PARASITICS) eq "extracted"} {
    set spef $::flow(out)/$env(FROM).spef
    if {![file exists $spef]} { error "correlation: missing $spef" }
    read_spef $spef
} elseif {$env(PARASITICS) eq "estimate"} {
    # as the tree stage estimates after its tree: placement, the set_wire_rc
    # and set_layer_rc figures of the technology setup
    estimate_parasitics -placement
} else {
    error "correlation: PARASITICS is $env(PARASITICS), not estimate or extracted"
}

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set fh [open $env(FIGURES) w]
puts $fh [format "wns_ns %.3f tns_ns %.3f" $wns $tns]
puts $fh "startpoint [get_full_name [$path startpoint]]"
puts $fh "endpoint [get_full_name [$path endpoint]]"
close $fh
flow_worst_paths [file rootname $env(FIGURES)]_paths.txt 20
