# Path table for the path study: one row for each setup path end given (the
# worst path to each endpoint), with its kind, the units it starts and ends
# in, its logic depth and its cell, wire and clock-skew shares.
#
#   path_table FILE ENDS PARTITIONS
#
# PARTITIONS names the hardened partitions' instances (empty at a level's own
# timing), so that a flat path that crosses a partition's edge is told apart.
# Times are in ns. Columns:
#   slack   the path's slack
#   kind    reg-reg, in-reg, reg-out, in-out, sram-read, sram-write,
#           gate-enable, reset (recovery and removal), bound (set_max_delay),
#           boundary (flat: starts and ends at different levels); sram and
#           gate kinds win over the others
#   from_level, from_unit, to_level, to_unit: level is top or a partition's
#           instance; unit is the first name in the instance path below it
#           (u_agc, u_corr, ...) or "-" for a cell outside any unit (repair
#           buffers are named after the net they drive and count as "-")
#   depth   cells on the data path after the launching one, buffers and
#           inverters among them in bufs
#   cell_ns, wire_ns: the data path's delay in cell arcs (the launching
#           cell's clock-to-output included) and in wires
#   launch_ns, capture_ns: clock arrival at the launching and the capturing
#           register ("-" at a port; 0 at the launch before the clock tree,
#           where clocks are ideal), skew_ns: what the clocks cost the
#           path's setup, launch less capture less the pessimism that the
#           common clock path gives back (positive costs setup)
#   start, end: pin names

proc path_table_level {name partitions} {
    foreach partition $partitions {
        if {[string first "$partition/" $name] == 0} {
            return [list $partition [string range $name [string length $partition/] end]]
        }
    }
    return [list top $name]
}

proc path_table_unit {local} {
    # flattened names keep the hierarchy as dots (u_agc.gain_q[3]) or slashes
    set head [lindex [split $local "./"] 0]
    if {[string match u_* $head] && [string length $head] < [string length $local]} { return $head }
    return "-"
}

proc path_table_macro {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    set instance [$pin instance]
    expr {[string match RM_IHPSG13_* [get_property $instance ref_name]]}
}

proc path_table_clock_gate {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    expr {[string match *gcp* [get_property [$pin instance] ref_name]]}
}

proc path_table_clock_arrival {pin} {
    # clock arrival at a register's or macro's clock pin (late, rising)
    if {[$pin is_top_level_port]} { return "-" }
    set instance [$pin instance]
    foreach candidate [get_pins -of_objects $instance -filter "direction == input"] {
        if {[regexp {(^|_)CLK$} [get_name $candidate]]} {
            return [format %.4f [expr {[get_property $candidate arrival_max_rise]}]]
        }
    }
    return "-"
}

proc path_table {file ends partitions} {
    set propagated [get_property [lindex [all_clocks] 0] is_propagated]
    set fh [open $file w]
    puts $fh [join {slack kind from_level from_unit to_level to_unit depth bufs cell_ns wire_ns launch_ns capture_ns skew_ns group start end} "\t"]
    foreach end $ends {
        set points [get_property $end points]
        if {![llength $points]} continue
        set start_pin [[lindex $points 0] pin]
        set end_pin [[lindex $points end] pin]
        set start [get_full_name $start_pin]
        set finish [get_full_name $end_pin]
        lassign [path_table_level $start $partitions] from_level from_local
        lassign [path_table_level $finish $partitions] to_level to_local
        set from_unit [path_table_unit $from_local]
        set to_unit [path_table_unit $to_local]
        # shares: a driver pin's arrival step is a cell arc, a load pin's a wire
        set cell 0.0; set wire 0.0; set depth 0; set bufs 0
        set previous ""
        foreach point $points {
            set pin [$point pin]
            set arrival [$point arrival]
            if {$previous ne ""} {
                set step [expr {($arrival - $previous) * 1e9}]
                if {[$pin is_driver] && ![$pin is_top_level_port]} {
                    set cell [expr {$cell + $step}]
                    incr depth
                    if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property [$pin instance] ref_name]]} { incr bufs }
                } else {
                    set wire [expr {$wire + $step}]
                }
            }
            set previous $arrival
        }
        # the launching register's clock-to-output: its clock pin's arrival
        # before the first point
        set launch [path_table_clock_arrival $start_pin]
        if {$launch ne "-" && !$propagated} { set launch 0.0 }
        if {$launch ne "-"} {
            set first [expr {[[lindex $points 0] arrival] * 1e9}]
            set cell [expr {$cell + $first - $launch}]
            incr depth -1
        }
        set capture "-"
        if {[$end is_check] || [$end is_gated_clock]} {
            set capture [format %.4f [expr {[$end target_clk_delay] * 1e9}]]
        }
        set skew "-"
        if {$launch ne "-" && $capture ne "-"} { set skew [format %.4f [expr {$launch - $capture - [$end check_crpr] * 1e9}]] }
        set group [$end path_group_name]
        if {[path_table_macro $start_pin]} {
            set kind sram-read
        } elseif {[path_table_macro $end_pin]} {
            set kind sram-write
        } elseif {[path_table_clock_gate $end_pin]} {
            set kind gate-enable
        } elseif {[$end is_path_delay]} {
            set kind bound
        } elseif {$group eq "asynchronous" || [get_name $end_pin] in {RESET_B SET_B}} {
            set kind reset
        } elseif {$from_level ne $to_level} {
            set kind boundary
        } elseif {[$start_pin is_top_level_port] && [$end_pin is_top_level_port]} {
            set kind in-out
        } elseif {[$start_pin is_top_level_port]} {
            set kind in-reg
        } elseif {[$end_pin is_top_level_port]} {
            set kind reg-out
        } else {
            set kind reg-reg
        }
        puts $fh [join [list [format %.4f [expr {[$end slack] * 1e9}]] $kind $from_level $from_unit $to_level $to_unit \
            $depth $bufs [format %.4f $cell] [format %.4f $wire] $launch $capture $skew $group $start $finish] "\t"]
    }
    close $fh
}
