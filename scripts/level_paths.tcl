# Setup paths of one level at a saved stage, for the path study: the worst
# path to each endpoint with slack under SLACK_MAX, at the slow corner, with
# the functional constraints as sign-off reads them (scan_en held at 0).
# Environment: DESIGN, FROM (place, cts, groute, route or eco), PARASITICS
# (estimate: the stage's own placement or global-route estimate; extracted:
# the stage's extraction, FROM.spef), SLACK_MAX (ns), TABLE (file to write).
foreach name {DESIGN FROM PARASITICS SLACK_MAX TABLE} {
    if {![info exists env($name)] || $env($name) eq ""} { error "level paths: $name is not set" }
}
set env(STAGE) paths
source flow/lib/flow.tcl
source scripts/path_table.tcl
flow_init
set ::sdc_layout 0
flow_load $env(FROM) slow
if {$env(PARASITICS) eq "extracted"} {
    set spef $::flow(out)/$env(FROM).spef
    if {![file exists $spef]} { error "level paths: missing $spef" }
    read_spef $spef
} elseif {$env(PARASITICS) eq "estimate"} {
    if {$env(FROM) in {groute}} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
} else {
    error "level paths: PARASITICS is $env(PARASITICS), not estimate or extracted"
}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $env(SLACK_MAX) -sort_by_slack]
path_table $env(TABLE) $ends {}
puts "level paths: [llength $ends] ends under $env(SLACK_MAX) ns, WNS [sta::time_sta_ui [sta::worst_slack_cmd max]] ns; $env(TABLE)"
