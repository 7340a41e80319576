# Flat timing of the top with its partitions, one corner and mode a session.
# Environment: CORNER (slow, typ or fast), MODE (func or shift), TOP_NETLIST,
# PARTITION_NETLIST, TOP_SPEF and PARTITION_SPEF ({corner} stands for the
# corner's name), OUT (a folder of its own).
source build/tech/tech.tcl

foreach name {CORNER MODE TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF OUT} {
    if {![info exists env($name)] || $env($name) eq ""} { error "flat timing: $name is not set" }
}
set role $env(CORNER)
set mode $env(MODE)
set corner_name $::tech::corner($role)
set top_spef [string map [list "{corner}" $corner_name] $env(TOP_SPEF)]
set partition_spef [string map [list "{corner}" $corner_name] $env(PARTITION_SPEF)]
set sdc constraints/mapocho_atvd/$mode.sdc
set missing {}
foreach path [list $env(TOP_NETLIST) $env(PARTITION_NETLIST) $top_spef $partition_spef $sdc] {
    if {![file exists $path]} { lappend missing $path }
}
if {[llength $missing]} { error "flat timing: missing [join $missing {, }]" }
set out $env(OUT)
file mkdir $out
set started [clock milliseconds]

# ---- views: the kit's cells and SRAMs at this corner, the partition as its netlist
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
read_lef $::tech::tech_lef
read_lef $::tech::sc_lef
foreach sram $srams { read_lef $::tech::macro($sram,lef) }
read_liberty $::tech::sc_lib($role)
foreach sram $srams { read_liberty $::tech::macro($sram,$role) }
read_verilog $env(PARTITION_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design -hier mapocho_atvd

# ---- parasitics, each partition instance from its own extraction
set partitions [get_cells * -filter "ref_name =~ atvd_channel*"]
if {[llength $partitions] != 4} { error "flat timing: [llength $partitions] partition instances found, 4 expected" }
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_spef
}
read_spef $top_spef
with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

# ---- constraints: the top's mode, read as sign-off reads it after the tree
set ::clock_tree_built 1
read_sdc $sdc
if {![info exists ::reset_assert_bound_ns]} { error "flat timing: the constraints set no reset_assert_bound_ns" }
# paths between opposite edges carry the duty-cycle allowance (constraints' clocks.tcl)
if {![info exists ::edge_setup_uncertainty_ns]} { error "flat timing: the constraints set no opposite-edge uncertainty" }
set_propagated_clock [all_clocks]

# Each partition's own constraints bound the asynchronous assertion of its
# reset, from the rst_core_n pin through its synchronizer's release gate, at
# two cycles with no hold check, because a release never passes that gate in
# the same cycle. The top's constraints end at the partition's pin, so the
# flat session repeats that exception for every instance. The top bounds
# every path from its own rst_core_n pin at one cycle, and an exception that
# names a -from takes precedence over one with -through alone, so the
# partition's bound is given once more from that pin: otherwise the top's
# one cycle would also cover the partition's interior, which its own
# constraints give two.
if {$mode eq "func"} {
    foreach partition $partitions {
        set name [get_full_name $partition]
        set reset_pin [get_pins -quiet $name/rst_core_n]
        set gate [get_cells -quiet $name/u_reset*u_release_gate]
        if {[llength $reset_pin] != 1 || [llength $gate] != 1} {
            error "flat timing: $name has no rst_core_n pin or no single reset release gate (u_reset*u_release_gate)"
        }
        set gate_pin [get_pins [get_full_name $gate]/A]
        # partition's bound on the reset assertion, as in its own constraints (reason above)
        set_max_delay -ignore_clock_latency $::reset_assert_bound_ns -through $reset_pin -through $gate_pin
        # partition's reset assertion has no hold check, as in its own constraints (reason above)
        set_false_path -hold -through $reset_pin -through $gate_pin
        # the same bound from the top's pin (reason above)
        set_max_delay -ignore_clock_latency $::reset_assert_bound_ns -from [get_ports rst_core_n] -through $reset_pin -through $gate_pin
    }
}

# An ECO's own exceptions inside the partition, given once for each instance
# (the ECO's constraints name its cells after eco_prefix)
if {[info exists ::env(PARTITION_ECO_SDC_$mode)]} {
    foreach partition $partitions {
        set ::eco_prefix "[get_full_name $partition]/"
        read_sdc $::env(PARTITION_ECO_SDC_$mode)
    }
    unset ::eco_prefix
}

# ---- slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 > $out/setup.rpt
# the path study's table of setup ends under PATHS_SLACK_MAX ns, where asked
if {[info exists env(PATHS_SLACK_MAX)] && $env(PATHS_SLACK_MAX) ne ""} {
    source scripts/path_table.tcl
    path_table $out/setup_paths.tsv [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $env(PATHS_SLACK_MAX) -sort_by_slack] [lmap partition $partitions { get_full_name $partition }]
}
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end -digits 3 >> $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 > $out/hold.rpt
report_checks -path_delay min -group_path_count 500 -endpoint_path_count 1 -format end -digits 3 >> $out/hold.rpt

# ---- the SRAM macros' opposite-edge paths: the worst into a macro's inputs
# (launched on a rising edge, sampled on the falling one) and the worst read
# from a macro's clock pin to its capture register, setup and hold, with the
# uncertainty shown in the required time
set macros [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_clocks [get_pins -of_objects $macros -filter "name =~ *_CLK && name !~ *BIST*"]
if {![llength $macros] || ![llength $macro_inputs] || ![llength $macro_clocks]} {
    error "flat timing: no SRAM macro pins found"
}
set macro_report $out/macro_paths.rpt
set fh [open $macro_report w]
puts $fh "opposite-edge setup uncertainty $::edge_setup_uncertainty_ns ns; [llength $macros] macros"
close $fh
foreach {side label} {max setup min hold} {
    foreach {kind option pins} [list inputs -to $macro_inputs reads -from $macro_clocks] {
        set fh [open $macro_report a]
        puts $fh "\n==== $label, macro $kind"
        close $fh
        report_checks -path_delay $side $option $pins -group_path_count 1 -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 3 >> $macro_report
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# ---- clock arrival at the registers of every clock
# The latency of a register is midway between the early and the late rising
# edge at its clock pin. Macros and clock gates are no registers here, as in
# sign-off's mean.
proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
proc level_of {name} {
    global partition_names
    set head [lindex [split $name /] 0]
    expr {$head in $partition_names && [string first / $name] > 0 ? $head : "top"}
}
proc is_clock_gate {instance} {
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $output]} { return 1 }
    }
    return 0
}
set partition_names [lmap partition $partitions { get_full_name $partition }]
set clock_pin {}
set clock_of {}
set summary {}
set insertion {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set times {}
    set by_level {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set instance [$pin instance]
        if {[get_property $instance is_macro] || [is_clock_gate $instance]} continue
        set pin_name [get_full_name $pin]
        dict set clock_pin [get_full_name $instance] $pin
        dict set clock_of $pin_name $clock_name
        set time [latency $pin]
        lappend times $time
        dict lappend by_level [level_of $pin_name] $time
    }
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend summary [list clock $clock_name [get_property $clock period] $mean [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    dict for {level level_times} $by_level {
        lappend insertion [list $clock_name $level [expr {[tcl::mathop::+ {*}$level_times] / [llength $level_times]}] [llength $level_times]]
    }
}

# ---- registers on port paths: the top's ports and each partition's pins
# Inputs give the registers that capture them, outputs those that launch
# them. Paths under a delay bound (resets, crossings) are no port paths.
proc capture_registers {ends} {
    set found {}
    foreach end $ends {
        if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
        lappend found [[$end target_clk_path] pin]
    }
    return $found
}
proc launch_registers {ends} {
    global clock_pin
    set found {}
    foreach end $ends {
        if {[$end is_path_delay]} continue
        set start [get_property $end startpoint]
        set instance [get_full_name [$start instance]]
        if {[dict exists $clock_pin $instance]} { lappend found [dict get $clock_pin $instance] }
    }
    return $found
}
set limit 1000000
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set found [concat \
    [capture_registers [find_timing_paths -from $inputs -path_delay max -group_path_count $limit -endpoint_path_count 1]] \
    [launch_registers [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $limit -endpoint_path_count 1]]]
foreach name $partition_names {
    set pins_in [get_pins $name/* -filter "direction == input"]
    set pins_out [get_pins $name/* -filter "direction == output"]
    lappend found {*}[capture_registers [find_timing_paths -through $pins_in -path_delay max -group_path_count $limit -endpoint_path_count 1]]
    lappend found {*}[launch_registers [find_timing_paths -through $pins_out -path_delay max -group_path_count $limit -endpoint_path_count 1]]
}
set table [open $out/port_registers.tsv w]
puts $table "level\tclock\tpin\tlatency_ns"
foreach pin $found {
    set pin_name [get_full_name $pin]
    if {[dict exists $clock_of $pin_name] && ![info exists seen($pin_name)]} {
        set seen($pin_name) 1
        puts $table "[level_of $pin_name]\t[dict get $clock_of $pin_name]\t$pin_name\t[format %.4f [latency $pin]]"
    }
}
close $table

# ---- clock slew: on every pin from the clock ports to the register clock
# pins, and on those clock pins alone
set worst_slew {0.0 ""}
set worst_sink_slew {0.0 ""}
foreach pin [get_fanout -from [get_ports $clock_ports] -flat] {
    set slew [get_property $pin slew_max]
    set pin_name [get_full_name $pin]
    if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew $pin_name] }
    if {[dict exists $clock_of $pin_name] && $slew > [lindex $worst_sink_slew 0]} { set worst_sink_slew [list $slew $pin_name] }
}

# ---- figures
set fh [open $out/summary.txt w]
puts $fh "mode $mode"
puts $fh "corner $role"
puts $fh "corner_name $corner_name"
puts $fh "top_spef $top_spef"
puts $fh "partition_spef $partition_spef"
puts $fh "setup_wns_ns [format %.4f $setup_wns]"
puts $fh "setup_tns_ns [format %.4f $setup_tns]"
puts $fh "hold_wns_ns [format %.4f $hold_wns]"
puts $fh "hold_tns_ns [format %.4f $hold_tns]"
puts $fh "unannotated_drivers $unannotated"
puts $fh "clock_slew_ns [format %.4f [lindex $worst_slew 0]] [lindex $worst_slew 1]"
puts $fh "clock_pin_slew_ns [format %.4f [lindex $worst_sink_slew 0]] [lindex $worst_sink_slew 1]"
foreach line $summary {
    lassign $line word name period mean count least most
    puts $fh "clock $name [format %.4f $period] [format %.4f $mean] $count [format %.4f $least] [format %.4f $most]"
}
foreach line $insertion {
    lassign $line name level mean count
    puts $fh "insertion $name $level [format %.4f $mean] $count"
}
puts $fh "seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]"
close $fh
puts "flat timing $mode $role: setup WNS $setup_wns ns, hold WNS $hold_wns ns; $out/summary.txt"
