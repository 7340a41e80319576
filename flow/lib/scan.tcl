# Scan by odb scripts (the layout tool has no scan commands).
#
#   scan_swap            after the floorplan, before the power grid (on IHP the
#                        cell swap fails once the grid is built): every plain
#                        flop becomes its scan twin, SCE on scan_en, SCD looped
#                        to its own Q until the chains are stitched.
#   scan_stitch N        after a first global placement: the scan flops are
#                        ordered by place and cut into N balanced chains
#                        scan_in[i] -> ... -> scan_out[i], with a lockup latch
#                        where a chain passes from one clock to another.
#   scan_check_gates     every clock gate's test enable is on scan_en.
#
# Rules kept: a chain never ends on a synchronizer's first stage (its output
# would go straight to a port, which the crossings check fails); registers of
# one clock stay together, the clocks in the order given.

namespace eval scan {
    variable enable_port scan_en
    variable in_port scan_in
    variable out_port scan_out
    # instance-name patterns of synchronizer first stages (rtl/common)
    variable sync_first {*meta_q*}
}

proc scan::block {} { ord::get_db_block }

proc scan::master {name} {
    set m [[ord::get_db] findMaster $name]
    if {$m eq "NULL" || $m eq ""} { error "scan: no master $name" }
    return $m
}

proc scan::port_net {name} {
    set bt [[scan::block] findBTerm $name]
    if {$bt eq "NULL" || $bt eq ""} { error "scan: no port $name" }
    set net [$bt getNet]
    if {$net eq "NULL"} { error "scan: port $name has no net" }
    return $net
}

proc scan::iterm_net {inst pin} {
    set it [$inst findITerm $pin]
    if {$it eq "NULL" || $it eq ""} { return "NULL" }
    return [$it getNet]
}

# ---------------------------------------------------------------- swap
proc scan_swap {} {
    set block [scan::block]
    set se [scan::port_net $scan::enable_port]
    array set twin [array get ::tech::scan_flop]
    set count 0
    set todo {}
    foreach inst [$block getInsts] {
        set mname [[$inst getMaster] getName]
        if {[info exists twin($mname)]} { lappend todo $inst }
    }
    foreach inst $todo {
        set name [$inst getName]
        set new_master [scan::master $twin([[$inst getMaster] getName])]
        # connections by pin name
        set conns {}
        foreach it [$inst getITerms] {
            set net [$it getNet]
            if {$net ne "NULL" && [[$it getMTerm] getSigType] ni {POWER GROUND}} {
                lappend conns [[$it getMTerm] getName] $net
            }
        }
        set loc [$inst getLocation]; set orient [$inst getOrient]; set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block $new_master $name]
        foreach {pin net} $conns { [$new findITerm $pin] connect $net }
        [$new findITerm SCE] connect $se
        # SCD waits on the flop's own Q: a harmless loop in shift until stitched
        set q [dict get $conns Q]
        [$new findITerm SCD] connect $q
        if {$status ne "NONE"} { $new setLocation {*}$loc; $new setOrient $orient; $new setPlacementStatus $status }
        incr count
    }
    flow_note "scan: swapped $count flops to scan flops (SCE on $scan::enable_port)"
    return $count
}

proc scan_check_gates {} {
    lassign $::tech::clock_gate cell clk en te gclk
    set se [scan::port_net $scan::enable_port]
    set bad 0; set n 0
    foreach inst [[scan::block] getInsts] {
        if {[[$inst getMaster] getName] ne $cell} continue
        incr n
        set net [scan::iterm_net $inst $te]
        if {$net eq "NULL"} {
            [$inst findITerm $te] connect $se
            flow_note "scan: clock gate [$inst getName] had no test enable: tied to $scan::enable_port"
        } elseif {[$net getName] ne [$se getName]} {
            incr bad
            flow_note "scan: WARNING clock gate [$inst getName] test enable on [$net getName], not $scan::enable_port"
        }
    }
    flow_note "scan: $n clock gates, $bad with a test enable other than $scan::enable_port"
    return $bad
}

# ---------------------------------------------------------------- clocks
# The port that clocks a register: back from its CLK through buffers,
# inverters and clock gates (GCLK <- CLK) to a port.
proc scan::clock_root {inst} {
    set net [scan::iterm_net $inst CLK]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bt [$net getBTerms] { return [$bt getName] }
        set driver ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} { set driver $it; break }
        }
        if {$driver eq ""} { return "" }
        set d [$driver getInst]
        set mname [[$d getMaster] getName]
        set next ""
        foreach pin {CLK A} {
            set it [$d findITerm $pin]
            if {$it ne "NULL" && $it ne ""} { set next [$it getNet]; break }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# ---------------------------------------------------------------- stitch
proc scan::is_scan_flop {inst} {
    expr {[[$inst getMaster] getName] in [dict values [array get ::tech::scan_flop]] \
          && [$inst findITerm SCD] ne "NULL"}
}

# Serpentine order in bands of band um, from the north edge down, so that
# neighbours in a chain are neighbours on the die. With end_x the first band
# runs in the direction that makes the last one end at the side of end_x.
proc scan::order {insts band {end_x ""}} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int(floor([dbu2um $y] / $band))}]
        lappend keyed [list $row $x $inst]
    }
    set rows {}
    foreach k $keyed { dict lappend rows [lindex $k 0] $k }
    set ordered {}
    set flip 0
    if {$end_x ne ""} {
        set last [lindex [lsort -integer [dict keys $rows]] 0]
        set xs [lmap k [dict get $rows $last] { lindex $k 1 }]
        set west [expr {abs($end_x - [tcl::mathfunc::min {*}$xs]) < abs($end_x - [tcl::mathfunc::max {*}$xs])}]
        set flip [expr {([dict size $rows] - 1 + $west) % 2}]
    }
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
        set in_row [lsort -real -index 1 [dict get $rows $row]]
        if {$flip} { set in_row [lreverse $in_row] }
        set flip [expr {!$flip}]
        foreach k $in_row { lappend ordered [lindex $k 2] }
    }
    return $ordered
}

proc scan::is_sync_first {inst} {
    foreach p $scan::sync_first { if {[string match $p [$inst getName]]} { return 1 } }
    return 0
}

# chains: number of chains; clock_order: clock ports in chain order (others after);
# end_at_port: the last chain ends at the side of its scan_out port.
proc scan_stitch {chains {clock_order {}} {band 40.0} {ports {}} {end_at_port 0}} {
    if {![llength $ports]} { for {set c 0} {$c < $chains} {incr c} { lappend ports $c } }
    set block [scan::block]
    set flops {}
    foreach inst [$block getInsts] { if {[scan::is_scan_flop $inst]} { lappend flops $inst } }
    if {![llength $flops]} {
        flow_note "scan: WARNING no scan flops to stitch; the chain ports stay as the netlist has them"
        set ::scan::chains {}
        set ::scan::chain_ports {}
        return {}
    }
    # group by clock, then order each group by place
    set groups {}
    foreach inst $flops { dict lappend groups [scan::clock_root $inst] $inst }
    set clocks $clock_order
    foreach c [lsort [dict keys $groups]] { if {$c ni $clocks} { lappend clocks $c } }
    set end_x ""
    if {$end_at_port} {
        set bt [$block findBTerm "$scan::out_port\[[lindex $ports end]\]"]
        if {$bt eq "NULL"} { error "scan: no port $scan::out_port\[[lindex $ports end]\]" }
        set end_x [lindex [$bt getFirstPinLocation] 1]
    }
    set present [lmap c $clocks { expr {[dict exists $groups $c] ? $c : [continue]} }]
    set sequence {}
    foreach c $present {
        set x [expr {$c eq [lindex $present end] ? $end_x : ""}]
        lappend sequence {*}[scan::order [dict get $groups $c] $band $x]
    }
    set total [llength $sequence]
    set per [expr {int(ceil($total / double($chains)))}]
    set ::scan::chains {}
    set ::scan::chain_ports {}
    set lockups 0
    set latch_master [scan::master [lindex $::tech::lockup_latch 0]]
    lassign $::tech::lockup_latch latch_cell latch_gate latch_d latch_q latch_reset
    set tiehi [scan::master [lindex $::tech::tie_hi 0]]
    set buf [scan::master sg13g2_buf_2]
    for {set c 0} {$c < $chains} {incr c} {
        set chain [lrange $sequence [expr {$c * $per}] [expr {min(($c + 1) * $per, $total) - 1}]]
        if {![llength $chain]} continue
        # never end on a synchronizer's first stage: move such a tail inwards
        set k [expr {[llength $chain] - 1}]
        while {$k > 0 && [scan::is_sync_first [lindex $chain $k]]} { incr k -1 }
        if {$k != [llength $chain] - 1} {
            set tail [lrange $chain $k+1 end]
            set chain [concat [lrange $chain 0 $k-1] $tail [list [lindex $chain $k]]]
        }
        set port [lindex $ports $c]
        set prev_net [scan::port_net "$scan::in_port\[$port\]"]
        set prev_clock ""
        set prev_inst ""
        foreach inst $chain {
            set clock [scan::clock_root $inst]
            if {$prev_inst ne "" && $clock ne $prev_clock} {
                # lockup latch: open while the launching clock is low, so the
                # bit waits half a cycle for the next clock's edge
                set name "scan_lockup_${port}_[incr lockups]"
                set latch [odb::dbInst_create $block $latch_master $name]
                [$latch findITerm $latch_gate] connect [scan::iterm_net $prev_inst CLK]
                [$latch findITerm $latch_d] connect $prev_net
                set lnet [odb::dbNet_create $block "${name}_q"]
                [$latch findITerm $latch_q] connect $lnet
                set tie [odb::dbInst_create $block $tiehi "${name}_tie"]
                set tnet [odb::dbNet_create $block "${name}_hi"]
                [$tie findITerm [lindex $::tech::tie_hi 1]] connect $tnet
                [$latch findITerm $latch_reset] connect $tnet
                lassign [$prev_inst getLocation] lx ly
                foreach i [list $latch $tie] { $i setLocation $lx $ly; $i setPlacementStatus PLACED }
                set prev_net $lnet
            }
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $prev_net
            set prev_net [scan::iterm_net $inst Q]
            set prev_clock $clock
            set prev_inst $inst
        }
        # the chain's end drives scan_out[c] by a buffer. The shell ties the
        # port to a constant whose net may be shared with other tied pins
        # (SRAM controls): those pins and the tie move to a net of their own,
        # and the port's net keeps the port alone.
        set out_net [scan::port_net "$scan::out_port\[$port\]"]
        # ports of one constant may share a net (after remove_buffers): give
        # this port a net of its own
        if {[llength [$out_net getBTerms]] > 1} {
            set bt [$block findBTerm "$scan::out_port\[$port\]"]
            set out_net [odb::dbNet_create $block "scan_out_${port}_port"]
            $bt connect $out_net
        }
        set others [$out_net getITerms]
        if {[llength $others]} {
            set keep [odb::dbNet_create $block "scan_out_${port}_const"]
            foreach it $others { $it disconnect; $it connect $keep }
        }
        set ob [odb::dbInst_create $block $buf "scan_out_buf_$port"]
        [$ob findITerm A] connect $prev_net
        [$ob findITerm X] connect $out_net
        lassign [$prev_inst getLocation] lx ly
        $ob setLocation $lx $ly; $ob setPlacementStatus PLACED
        lappend ::scan::chains [lmap i $chain { $i getName }]
        lappend ::scan::chain_ports $port
        flow_note "scan: chain $port has [llength $chain] flops, from $scan::in_port\[$port\] to $scan::out_port\[$port\]"
    }
    flow_note "scan: $total flops in $chains chains, $lockups lockup latches"
    return $::scan::chains
}

# One line per flop: chain, position, instance (for the scan shift simulation).
proc scan_write_chains {file} {
    set fh [open $file w]
    foreach chain $::scan::chains port $::scan::chain_ports {
        set k 0
        foreach name $chain { puts $fh "$port $k $name"; incr k }
    }
    close $fh
}
