# Timing report of a saved stage in another mode, e.g. shift after
# placement: the scan_en tree and the chains against the tester clock.
# Environment: DESIGN, STAGE=report, FROM (the stage, e.g. place), MODE.
source flow/lib/flow.tcl
flow_init
flow_load $env(FROM)
estimate_parasitics -placement
set tag $env(FROM)_$::flow(mode)
set t [flow_timing_report $::flow(out)/${tag}_timing.rpt 20]
report_checks -path_delay min -group_path_count 10 -digits 3 >> $::flow(out)/${tag}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::flow(out)/${tag}_timing.rpt
flow_worst_paths $::flow(out)/${tag}_worst_paths.txt 20
dict set t hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
flow_figures $tag $t
