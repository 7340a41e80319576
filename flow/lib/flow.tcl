# Shared procs of the MAPOCHO-ATVD place-and-route flow (PNR of tools.mk, from the
# project's root). Stage scripts source this file, then the level's setup.tcl.
#
# Each stage restarts from the previous stage's database (build/LEVEL/STAGE.odb)
# and saves its own .odb and DEF beside it.

proc flow_init {} {
    global env
    foreach v {DESIGN STAGE} {
        if {![info exists env($v)]} { error "flow: environment variable $v is not set" }
    }
    set ::flow(design) $env(DESIGN)
    set ::flow(stage) $env(STAGE)
    set ::flow(root) [pwd]
    set ::flow(out) build/$::flow(design)
    set ::flow(mode) [expr {[info exists env(MODE)] ? $env(MODE) : "func"}]
    file mkdir $::flow(out)
    source build/tech/tech.tcl
    source flow/$::flow(design)/setup.tcl
    set ::flow(level) $::setup(level)
    set ::flow(t0) [clock milliseconds]
    flow_note "stage $::flow(stage) of $::flow(design) ($::flow(level)), [clock format [clock seconds]]"
}

proc flow_note {text} { puts "FLOW: $text" }

# A level's own step at a named point of a stage: the proc level_POINT, if
# the level's setup.tcl defines one.
proc flow_hook {point} {
    if {[llength [info procs ::level_$point]]} { ::level_$point }
}

proc um {v} { expr {round($v * [[ord::get_db_tech] getDbUnitsPerMicron])} }
proc dbu2um {v} { expr {$v / double([[ord::get_db_tech] getDbUnitsPerMicron])} }

proc flow_elapsed {} { format "%.1f s" [expr {([clock milliseconds] - $::flow(t0)) / 1000.0}] }

# The macros a netlist instantiates, by master name (kit SRAMs only).
proc flow_used_macros {netlist} {
    set fh [open $netlist]; set text [read $fh]; close $fh
    set used {}
    foreach m $::tech::macros { if {[string first "$m " $text] >= 0} { lappend used $m } }
    return $used
}

# Libraries and LEFs. One corner (role) by default; with several, corners are
# defined by role name.
proc flow_read_views {macros {roles slow}} {
    read_lef $::tech::tech_lef
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} { set ::flow(cut_resistance,[$layer getName]) [$layer getResistance] }
    }
    read_lef $::tech::sc_lef
    foreach m $macros { read_lef $::tech::macro($m,lef) }
    foreach p [flow_partitions] { read_lef build/$p/abstract/$p.lef }
    if {[llength $roles] > 1} {
        define_corners {*}$roles
        foreach r $roles {
            read_liberty -corner $r $::tech::sc_lib($r)
            foreach m $macros { read_liberty -corner $r $::tech::macro($m,$r) }
            foreach p [flow_partitions] { read_liberty -corner $r build/$p/abstract/${p}_$r.lib }
        }
    } else {
        set r [lindex $roles 0]
        read_liberty $::tech::sc_lib($r)
        foreach m $macros { read_liberty $::tech::macro($m,$r) }
        foreach p [flow_partitions] { read_liberty build/$p/abstract/${p}_$r.lib }
    }
    set ::flow(macros) $macros
    set ::flow(roles) $roles
}

# Extraction of the routed wires. The estimates' set_layer_rc lines leave
# their via resistance in the database (a tenth of the kit's on Via1 to
# Via4), and the extractor reads it from there, so the kit's cut resistance
# from the technology LEF goes back first.
proc flow_extract {} {
    foreach key [array names ::flow cut_resistance,*] {
        [[ord::get_db_tech] findLayer [lindex [split $key ,] 1]] setResistance $::flow($key)
    }
    extract_parasitics -ext_model_file $::tech::rcx_rules
}

proc flow_partitions {} {
    expr {[info exists ::setup(partitions)] ? $::setup(partitions) : {}}
}

# Constraints of a mode, RC, don't-use of the stage's kind (pnr, cts, hold).
proc flow_constraints {{mode ""}} {
    if {$mode eq ""} { set mode $::flow(mode) }
    if {![info exists ::sdc_layout]} { set ::sdc_layout 1 }
    read_sdc constraints/$::flow(design)/$mode.sdc
    # an ECO's own exceptions of the mode, where its stage names them
    if {[info exists ::env(ECO_SDC_$mode)]} { read_sdc $::env(ECO_SDC_$mode) }
    flow_hook after_constraints
    source $::tech::rc
    set_dont_use $::tech::dont_use_pnr
}

# Stages whose database holds a clock tree.
set ::flow(tree_stages) {cts groute route eco final}

# Load the previous stage's database with views and constraints. Behind a
# clock tree the SDC is read with ::clock_tree_built set, so that the port
# budgets count from the tree's mean arrival, and the clocks are propagated.
proc flow_load {stage {roles slow}} {
    set db $::flow(out)/$stage.odb
    if {![file exists $db]} { error "flow: $db is missing; run the $stage stage first" }
    set fh [open $::flow(out)/$stage.macros]; set macros [string trim [read $fh]]; close $fh
    flow_read_views $macros $roles
    read_db $db
    if {$stage in $::flow(tree_stages)} { set ::clock_tree_built 1 }
    flow_constraints
    if {$stage in $::flow(tree_stages)} { set_propagated_clock [all_clocks] }
    flow_tool_hook after_load
}

# The layout tool's own steps at a named point, from the hook folder that the
# tool's make include names (PNR_HOOKS); none without it.
proc flow_tool_hook {point} {
    if {![info exists ::env(PNR_HOOKS)]} { return }
    set file $::env(PNR_HOOKS)/$point.tcl
    if {[file exists $file]} {
        flow_note "tool hook $point"
        source $file
    }
}

# Save this stage: database, DEF, netlist, and the macro list for later stages.
proc flow_save {stage} {
    set base $::flow(out)/$stage
    write_db $base.odb
    write_def $base.def
    write_verilog $base.v
    set fh [open $base.macros w]; puts $fh $::flow(macros); close $fh
    flow_note "saved $base.odb and $base.def after [flow_elapsed]"
}

# Cell count and area, for the stage's report.
proc flow_cell_summary {} {
    set block [ord::get_db_block]
    set n 0; set area 0.0; set std 0; set std_area 0.0; set flops 0
    set physical 0
    foreach inst [$block getInsts] {
        set m [$inst getMaster]
        set a [expr {[$m getWidth] * [$m getHeight] / 1e6}]
        if {[string match "sg13g2_fill*" [$m getName]] || [string match "sg13g2_decap*" [$m getName]]} {
            incr physical; continue
        }
        incr n; set area [expr {$area + $a}]
        if {![$m isBlock]} { incr std; set std_area [expr {$std_area + $a}] }
        if {[$m isSequential]} { incr flops }
    }
    set core [[$block getCoreArea] area]
    set core_um2 [expr {$core / 1e6}]
    return [dict create cells $n area_um2 [format %.0f $area] std_cells $std \
                std_area_um2 [format %.0f $std_area] registers $flops \
                core_um2 [format %.0f $core_um2]]
}

# Clock network: the buffers, inverters and gates reached from the clock
# ports (a gate through its clock pin only), their nets' routed wire, and
# the worst setup slack at a gate's enable, which has less than a cycle
# because the gate sits ahead of its registers' leaves.
proc flow_clock_figures {} {
    set block [ord::get_db_block]
    set queue {}
    foreach name {clk_core clk_reg} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
    }
    set seen [dict create]
    set buffers 0; set gates 0; set wire 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set w [$net getWire]
        if {$w ne "NULL"} { set wire [expr {$wire + [$w getLength]}] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match "*lgcp*" $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                incr gates
            } elseif {[regexp {_(buf|inv)_} $master]} {
                incr buffers
            } else {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    set worst ""
    foreach cell [get_cells -quiet -filter "ref_name =~ *lgcp*" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ne "GATE"} continue
            set slack [get_property $pin slack_max]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    set t [dict create clock_buffers $buffers clock_gates $gates \
               clock_wire_um [format %.0f [expr {$wire / double([$block getDbUnitsPerMicron])}]]]
    if {$worst ne ""} { dict set t gate_enable_wns_ns [format %.3f $worst] }
    return $t
}

# Worst setup paths at the loaded (slow) corner, with the SDC's derates and
# uncertainty, and a one-line summary.
proc flow_timing_report {file {count 30}} {
    set fh [open $file w]; close $fh
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 >> $file
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 3 >> $file
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set unit [sta::time_sta_ui 1.0]
    return [dict create wns_ns [format %.3f [sta::time_sta_ui $wns]] tns_ns [format %.3f [sta::time_sta_ui $tns]]]
}

# A short endpoint table of the worst setup paths: start, end, slack.
proc flow_worst_paths {file {count 25}} {
    set fh [open $file w]
    puts $fh [format "%-9s %-60s %s" slack_ns startpoint endpoint]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [$path startpoint]]
        set end [get_full_name [$path endpoint]]
        puts $fh [format "%-9.3f %-60s %s" [sta::time_sta_ui [$path slack]] $start $end]
    }
    close $fh
}

# Record a stage's figures in build/LEVEL/STAGE.figures (Tcl dict text).
proc flow_figures {stage figures} {
    dict set figures seconds [expr {([clock milliseconds] - $::flow(t0)) / 1000.0}]
    set fh [open $::flow(out)/$stage.figures w]; puts $fh $figures; close $fh
    flow_note "$stage figures: $figures"
}

# Drop one layer's shapes from the OBS section of an abstract LEF.
proc flow_lef_open_layer {lef layer} {
    set fh [open $lef]; set lines [split [read $fh] "\n"]; close $fh
    set out {}; set in_obs 0; set skip 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set skip 0 }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set skip [expr {$name eq $layer}] }
        if {!$skip} { lappend out $line }
    }
    set fh [open $lef w]; puts -nonewline $fh [join $out "\n"]; close $fh
}

# Routing layers and global-route room per layer, the same at every stage
# that routes: Metal2 is crowded by the cells' pins, so it keeps a third of
# its tracks for them (closing notes, IHP at size).
#
# Clock nets keep to Metal4 and Metal5: on the lower layers the routed top
# tree came out 1.3 ns skewed against 0.19 ns as built on estimates.
proc flow_routing_layers {} {
    set level $::flow(level)
    set_routing_layers -signal $::tech::layers($level,signal_min)-$::tech::layers($level,signal_max) \
        -clock Metal4-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-$::tech::layers($level,signal_max) 0.15
}

# Setup and hold repair at the stage's margins; delay cells serve hold alone.
proc flow_repair_timing {stage} {
    repair_timing -setup -setup_margin $::tech::setup_margin($stage)
    unset_dont_use $::tech::delay_cells
    repair_timing -hold -hold_margin $::tech::hold_margin($stage)
    set_dont_use $::tech::delay_cells
}

# Timing figures of a stage: setup at the slow corner and hold at the fast
# one (worst over the loaded corners), with reports beside them.
proc flow_stage_reports {stage} {
    set rpt $::flow(out)/${stage}_timing.rpt
    set t [flow_timing_report $rpt 30]
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 >> $rpt
    report_clock_skew -digits 3 >> $rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt
    flow_worst_paths $::flow(out)/${stage}_worst_paths.txt 40
    dict set t hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    dict set t hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    return $t
}

# Violations in the router's report (one "violation type" line each); a
# missing report counts as a failure, not as zero.
proc flow_count_drc {file} {
    if {![file exists $file]} { error "flow: router report $file is missing" }
    set fh [open $file]; set text [read $fh]; close $fh
    return [regexp -all -line {^\s*violation type:} $text]
}

# Electrical repair at every stage: scan_en's tree too, though functional mode
# holds it at 0 (without -case_ports that net keeps all its loads), and with
# margins, since sign-off extracts 12% more capacitance at the slow corner
# than the estimates and the flow's own extraction.
proc flow_repair_design {} {
    repair_design -case_ports -slew_margin 10 -cap_margin 20
}
