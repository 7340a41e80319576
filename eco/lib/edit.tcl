# Procs of the functional ECO on a routed partition: the cones that
# eco/cones.py lists, brought into the database by odb, the dead gates swept,
# and the new registers clocked and stitched into the scan chains.

namespace eval eco {
    variable gates {}
    variable registers {}
    variable reconnects {}
    variable removals {}
    variable outputs {}
    variable created {}
    variable new_registers {}
    variable swept_nets {}
    variable touched_nets {}
    variable ties 0
    variable removed {}
    variable resized {}
}

# ---- the edits file: each line only records its edit
proc eco::gate {name master connections} { lappend ::eco::gates [list $name $master $connections] }
proc eco::register {name master clock_pin root connections} {
    lappend ::eco::registers [list $name $master $clock_pin $root $connections]
}
proc eco::reconnect {base connections} { lappend ::eco::reconnects [list $base $connections] }
proc eco::remove {base} { lappend ::eco::removals $base }
proc eco::output {port spec} { lappend ::eco::outputs [list $port $spec] }

proc eco::block {} { ord::get_db_block }

proc eco::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} { error "eco: no master $name" }
    return $master
}

# Registers by the name synthesis gave them, without the part after '$'
proc eco::index_registers {} {
    array unset ::eco::by_base
    foreach inst [[eco::block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set name [$inst getName]
        set cut [string first {$} $name]
        if {$cut > 0} { set ::eco::by_base([string range $name 0 [expr {$cut - 1}]]) $inst }
    }
}

proc eco::register_inst {base} {
    if {![info exists ::eco::by_base($base)]} { error "eco: no register $base in the database" }
    return $::eco::by_base($base)
}

proc eco::net_named {name} {
    set block [eco::block]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc eco::iterm_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "eco: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [eco::block] "[string map {\\ {}} [$inst getName]]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A connection of the edits file, as a net of the database. Constants get a
# tie cell of their own, placed later beside their load.
proc eco::resolve {spec} {
    lassign $spec kind a b
    switch $kind {
        net { return [eco::net_named $a] }
        reg { return [eco::iterm_net [eco::register_inst $a] $b] }
        pin {
            set inst [[eco::block] findInst $a]
            if {$inst eq "NULL"} { error "eco: no cell $a to reuse" }
            return [eco::iterm_net $inst $b]
        }
        macro {
            set inst [[eco::block] findInst $a]
            if {$inst eq "NULL"} { error "eco: no macro $a" }
            return [eco::iterm_net $inst $b]
        }
        port {
            set bterm [[eco::block] findBTerm $a]
            if {$bterm eq "NULL"} { error "eco: no port $a" }
            return [eco::port_net $bterm]
        }
        const {
            set cell [expr {$a eq "1" ? $::tech::tie_hi : $::tech::tie_lo}]
            set name "$::eco::prefix[incr ::eco::ties]_tie"
            set inst [odb::dbInst_create [eco::block] [eco::master [lindex $cell 0]] $name]
            set net [odb::dbNet_create [eco::block] "${name}_net"]
            [$inst findITerm [lindex $cell 1]] connect $net
            lappend ::eco::created $inst
            return $net
        }
    }
    error "eco: cannot read the connection $spec"
}

# An input port's net, past the port buffer where the flow put one
proc eco::port_net {bterm} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} { return [eco::iterm_net $inst X] }
    }
    return $net
}

proc eco::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::eco::swept_nets [$old getName]
        lappend ::eco::touched_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::eco::touched_nets [$net getName]
}

# ---- apply: new registers, then the cones, then the register inputs
proc eco::apply {} {
    set block [eco::block]
    eco::index_registers
    set scan_enable [eco::port_net [$block findBTerm $::scan::enable_port]]
    foreach entry $::eco::registers {
        lassign $entry name master clock_pin root connections
        set twin $::tech::scan_flop($master)
        set inst [odb::dbInst_create $block [eco::master $twin] $name]
        lappend ::eco::created $inst
        lappend ::eco::new_registers [list $inst $clock_pin [list {*}$root]]
        set ::eco::by_base([string range $name 0 [expr {[string first {$} $name] - 1}]]) $inst
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect [eco::iterm_net $inst Q]
    }
    foreach entry $::eco::gates {
        lassign $entry name master connections
        set inst [odb::dbInst_create $block [eco::master $master] $name]
        lappend ::eco::created $inst
        foreach {pin spec} $connections { eco::connect $inst $pin [eco::resolve $spec] }
    }
    foreach entry $::eco::registers {
        lassign $entry name master clock_pin root connections
        set inst [$block findInst $name]
        foreach {pin spec} $connections { eco::connect $inst $pin [eco::resolve $spec] }
    }
    foreach entry $::eco::reconnects {
        lassign $entry base connections
        set inst [eco::register_inst $base]
        foreach {pin spec} $connections {
            set net [eco::resolve $spec]
            if {[[$inst findITerm $pin] getNet] ne $net} { eco::connect $inst $pin $net }
        }
    }
    foreach entry $::eco::outputs {
        lassign $entry port spec
        error "eco: output port $port changes, which this ECO does not handle"
    }
    flow_note "eco: [llength $::eco::registers] new registers, [llength $::eco::gates] gates,\
        [llength $::eco::reconnects] registers reconnected, [llength $::eco::removals] to remove"
}

# ---- scan: new registers into the chain beside their nearest chained
# register, removed ones out of it
proc eco::read_chains {file} {
    set ::eco::chains {}
    set fh [open $file]
    foreach line [split [read $fh] "\n"] {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} [string trim $line] -> port position name]} continue
        dict lappend ::eco::chains $port $name
    }
    close $fh
}

# The pin that the chain element after position k of a chain feeds from:
# the next register's SCD, or the scan-out buffer's input at the end.
proc eco::chain_next_pin {port k} {
    set chain [dict get $::eco::chains $port]
    if {$k + 1 < [llength $chain]} {
        set inst [[eco::block] findInst [lindex $chain [expr {$k + 1}]]]
        return [$inst findITerm SCD]
    }
    set buffer [[eco::block] findInst "scan_out_buf_$port"]
    if {$buffer eq "NULL"} { error "eco: chain $port has no scan_out_buf_$port" }
    return [$buffer findITerm A]
}

proc eco::unchain {inst} {
    set name [$inst getName]
    dict for {port chain} $::eco::chains {
        set k [lsearch -exact $chain $name]
        if {$k < 0} continue
        set next [eco::chain_next_pin $port $k]
        set feed [[$inst findITerm SCD] getNet]
        lappend ::eco::touched_nets [[$next getNet] getName] [$feed getName]
        # hold buffers between the two registers go with the removed one
        lappend ::eco::swept_nets [[$next getNet] getName]
        $next disconnect
        $next connect $feed
        dict set ::eco::chains $port [lreplace $chain $k $k]
        return
    }
    error "eco: register $name is in no chain"
}

proc eco::chain_after_nearest {inst} {
    lassign [$inst getLocation] x y
    set best ""; set best_distance 1e30
    dict for {port chain} $::eco::chains {
        set k 0
        foreach name $chain {
            set other [[eco::block] findInst $name]
            lassign [$other getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance < $best_distance && [lsearch -exact $::eco::created $other] < 0} {
                set best_distance $distance; set best [list $port $k]
            }
            incr k
        }
    }
    lassign $best port k
    set next [eco::chain_next_pin $port $k]
    set feed [$next getNet]
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $feed
    set q [eco::iterm_net $inst Q]
    $next disconnect
    $next connect $q
    lappend ::eco::touched_nets [$feed getName] [$q getName]
    dict set ::eco::chains $port [linsert [dict get $::eco::chains $port] [expr {$k + 1}] [$inst getName]]
}

proc eco::write_chains {file} {
    set fh [open $file w]
    dict for {port chain} $::eco::chains {
        set k 0
        foreach name $chain { puts $fh "$port $k $name"; incr k }
    }
    close $fh
}

# ---- removal and the sweep of dead gates: a gate goes when none of its
# outputs has a load left (antenna diodes are no load), and its inputs'
# drivers are looked at next.
proc eco::is_diode {iterm} {
    string equal [[[$iterm getInst] getMaster] getName] [lindex $::tech::antenna_cell 0]
}

proc eco::has_load {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![eco::is_diode $iterm]} { return 1 }
    }
    return 0
}

proc eco::destroy_inst {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend ::eco::swept_nets [$net getName]
        lappend ::eco::touched_nets [$net getName]
    }
    lappend ::eco::removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

proc eco::remove_registers {} {
    foreach base $::eco::removals {
        set inst [eco::register_inst $base]
        eco::unchain $inst
        eco::destroy_inst $inst
    }
}

proc eco::sweep {} {
    set block [eco::block]
    set swept 0
    while {[llength $::eco::swept_nets]} {
        set names [lsort -unique $::eco::swept_nets]
        set ::eco::swept_nets {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || $net eq ""} continue
            if {[eco::has_load $net]} continue
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            foreach iterm [$net getITerms] {
                if {[eco::is_diode $iterm]} { eco::destroy_inst [$iterm getInst] }
            }
            if {$driver ne "" && ![[$driver getMaster] isBlock] && ![[$driver getMaster] isSequential]} {
                set live 0
                foreach iterm [$driver getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net \
                        && [eco::has_load [$iterm getNet]]} { set live 1 }
                }
                if {!$live} { eco::destroy_inst $driver; incr swept }
            }
            if {[$block findNet $name] eq $net && [llength [$net getITerms]] == 0 \
                && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    flow_note "eco: swept $swept dead gates"
    return $swept
}

# ---- first places: each new cell at the mean of the pins it connects to,
# in a few rounds, since new cells also connect to each other
proc eco::seed_places {} {
    set block [eco::block]
    set core [$block getCoreArea]
    foreach inst $::eco::created { set place($inst) {} }
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $::eco::created {
            set xs {}; set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
                if {[$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    set o [$other getInst]
                    if {$o eq $inst} continue
                    if {[info exists place($o)]} {
                        if {[llength $place($o)]} { lappend xs [lindex $place($o) 0]; lappend ys [lindex $place($o) 1] }
                    } else {
                        lassign [$o getLocation] ox oy
                        lappend xs $ox; lappend ys $oy
                    }
                }
            }
            if {[llength $xs]} {
                set place($inst) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                       [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            }
        }
    }
    foreach inst $::eco::created {
        if {![llength $place($inst)]} { error "eco: no connection places [$inst getName]" }
        lassign $place($inst) x y
        set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# ---- legalisation of the new and changed cells alone: every other cell
# stands locked meanwhile
proc eco::legalize {} {
    set block [eco::block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::eco::created $inst] >= 0} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ---- clock: a new register joins the nearest leaf of its clock that has
# room, else a new leaf buffer beside it, fed from that leaf's own input
proc eco::clock_source {net} {
    set block [eco::block]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {$master eq [lindex $::tech::clock_gate 0]} {
            set name [$driver getName]
            return [list cell [string range $name 0 [expr {[string first {$} "$name\$"] - 1}]] [lindex $::tech::clock_gate 4]]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || $input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc eco::clock_leaves {root} {
    set leaves {}
    foreach inst [[eco::block] getInsts] {
        if {![[$inst getMaster] isSequential] || [lsearch -exact $::eco::created $inst] >= 0} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || $clock eq ""} continue
        set net [$clock getNet]
        if {$net eq "NULL" || [lsearch -exact $leaves $net] >= 0} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || [[$driver getMaster] getName] ni $::tech::clock_buffers} continue
        # A leaf that also clocks a clock gate or a block comes early, since
        # the tree balances the gate's own branch behind it: registers only.
        set registers_only 1
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            if {[[$sink getMaster] isBlock] || [[$sink getMaster] getName] eq [lindex $::tech::clock_gate 0]} {
                set registers_only 0
            }
        }
        if {$registers_only && [eco::clock_source $net] eq $root} { lappend leaves $net }
    }
    return $leaves
}

proc eco::net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

proc eco::sinks {net} {
    set n 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr n } }
    return $n
}

# The tree's own largest leaf and branch set the room: a leaf takes a new
# register while it drives fewer sinks than the largest leaf of the tree.
proc eco::connect_clocks {max_distance} {
    set block [eco::block]
    set leaves_of {}
    set added 0
    foreach entry $::eco::new_registers {
        lassign $entry inst clock_pin root
        set key [join $root :]
        if {![dict exists $leaves_of $key]} {
            set leaves [eco::clock_leaves $root]
            if {![llength $leaves]} { error "eco: no clock leaf of [join $root] for [$inst getName]" }
            dict set leaves_of $key $leaves
            set max_sinks 0; set max_branch 0
            foreach net $leaves {
                set max_sinks [expr {max($max_sinks, [eco::sinks $net])}]
                set parent [[[eco::net_driver $net] findITerm A] getNet]
                set max_branch [expr {max($max_branch, [eco::sinks $parent])}]
            }
            dict set limits $key [list $max_sinks $max_branch]
            flow_note "eco: clock [join $root]: [llength $leaves] leaves of up to $max_sinks sinks, branches of up to $max_branch"
        }
        lassign [dict get $limits $key] max_sinks max_branch
        lassign [$inst getLocation] x y
        # The module's own registers share a part of the tree that the
        # builder balanced together, and the new register's paths run among
        # them: its leaf is one of theirs where one has room.
        set module "[lindex [split [$inst getName] .] 0]."
        set own {}
        foreach net [dict get $leaves_of $key] {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string first $module [[$iterm getInst] getName]] == 0} {
                    lappend own $net
                    break
                }
            }
        }
        if {![llength $own]} { set own [dict get $leaves_of $key] }
        set best ""; set best_distance 1e30
        foreach net $own {
            if {[eco::sinks $net] >= $max_sinks} continue
            lassign [[eco::net_driver $net] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} { set best_distance $distance; set best $net }
        }
        if {$best eq "" || [dbu2um $best_distance] > $max_distance} {
            # a new leaf: the nearest leaf buffer's master and input net
            set nearest ""; set nearest_distance 1e30
            foreach net $own {
                set driver [eco::net_driver $net]
                set parent [[$driver findITerm A] getNet]
                if {[eco::sinks $parent] >= $max_branch} continue
                lassign [$driver getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $nearest_distance} { set nearest_distance $distance; set nearest $driver }
            }
            if {$nearest eq ""} { error "eco: no clock leaf with room for [$inst getName]" }
            set name "$::eco::prefix[incr added]_clock"
            set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
            set leaf [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
            [$buffer findITerm X] connect $leaf
            $leaf setSigType CLOCK
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend ::eco::created $buffer
            lappend ::eco::touched_nets [[[$nearest findITerm A] getNet] getName]
            dict lappend leaves_of $key $leaf
            set best $leaf
        }
        [$inst findITerm $clock_pin] connect $best
        lappend ::eco::touched_nets [$best getName]
    }
    flow_note "eco: [llength $::eco::new_registers] new registers clocked, $added new clock leaves"
    return $added
}

# ---- loads on buffered nets: a new cell's input moves to the copy of its
# net (behind the flow's buffers) whose driver stands nearest, so that new
# loads spread over the existing tree
proc eco::is_buffer {inst} { string match "sg13g2_buf_*" [[$inst getMaster] getName] }

proc eco::tree_nets {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [eco::net_driver $net]
        if {$driver eq "" || ![eco::is_buffer $driver]} break
        set net [[$driver findITerm A] getNet]
    }
    set tree [list $net]
    for {set k 0} {$k < [llength $tree]} {incr k} {
        foreach iterm [[lindex $tree $k] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [eco::is_buffer $inst]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL" && [lsearch -exact $tree $out] < 0} { lappend tree $out }
            }
        }
    }
    return $tree
}

# A net takes a new load while it drives fewer than max_sinks - 1 loads, so
# that one place is left for a new buffer where no net of the tree has room.
proc eco::rehome {max_sinks} {
    set moved 0
    set added 0
    foreach inst $::eco::created {
        lassign [$inst getLocation] x y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {CLOCK POWER GROUND}} continue
            if {[string match "$::eco::prefix*" [$net getName]] && ![string match "*_fanout_net" [$net getName]]} continue
            set tree [eco::tree_nets $net]
            if {[llength $tree] < 2 && [eco::sinks $net] <= $max_sinks} continue
            $iterm disconnect
            set best ""; set best_distance 1e30
            set feed ""; set feed_distance 1e30
            set nearest ""; set nearest_distance 1e30
            foreach candidate $tree {
                set driver [eco::net_driver $candidate]
                if {$driver eq ""} continue
                lassign [$driver getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                set sinks [eco::sinks $candidate]
                if {$sinks < $max_sinks - 1 && $distance < $best_distance} { set best_distance $distance; set best $candidate }
                if {$sinks < $max_sinks && $distance < $feed_distance} { set feed_distance $distance; set feed $candidate }
                if {$distance < $nearest_distance} { set nearest_distance $distance; set nearest $candidate }
            }
            if {$best eq ""} {
                # a new buffer: on a net with room, else on the nearest net,
                # taking over that net's sink nearest to the new load
                set moving ""
                if {$feed eq ""} {
                    if {$nearest eq ""} { error "eco: no net of the tree of [$net getName] can feed [$inst getName]" }
                    set feed $nearest
                    set moving_distance 1e30
                    foreach sink [$feed getITerms] {
                        if {![$sink isInputSignal] || [eco::is_diode $sink]} continue
                        lassign [[$sink getInst] getLocation] sx sy
                        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                        if {$distance < $moving_distance} { set moving_distance $distance; set moving $sink }
                    }
                }
                set name "$::eco::prefix[incr added]_fanout"
                set buffer [odb::dbInst_create [eco::block] [eco::master sg13g2_buf_2] $name]
                set best [odb::dbNet_create [eco::block] "${name}_net"]
                [$buffer findITerm A] connect $feed
                [$buffer findITerm X] connect $best
                if {$moving ne ""} {
                    $moving disconnect
                    $moving connect $best
                }
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                lappend ::eco::created $buffer
                lappend ::eco::touched_nets [$feed getName]
            }
            $iterm connect $best
            lappend ::eco::touched_nets [$best getName]
            if {$best ne $net} { incr moved }
        }
    }
    flow_note "eco: $moved new loads moved to a nearer copy of their net, $added buffers added for room"
}

# ---- what the ECO changed, by name
proc eco::remember_cells {} {
    array unset ::eco::start_cell
    foreach inst [[eco::block] getInsts] {
        set ::eco::start_cell([$inst getName]) [[$inst getMaster] getName]
    }
}

proc eco::new_cells {} {
    set cells {}
    foreach inst [[eco::block] getInsts] {
        if {![info exists ::eco::start_cell([$inst getName])]} { lappend cells $inst }
    }
    return $cells
}

# Repair numbers its new buffers afresh, so one can take the name of a cell
# that the sweep removed: such a cell is new, and takes the ECO's prefix.
proc eco::rename_reused_names {} {
    set removed {}
    foreach entry $::eco::removed { dict set removed [lindex $entry 0] 1 }
    set renamed 0
    foreach inst [[eco::block] getInsts] {
        if {[dict exists $removed [$inst getName]]} {
            $inst rename "$::eco::prefix[$inst getName]"
            incr renamed
        }
    }
    flow_note "eco: $renamed new cells renamed off the names of removed ones"
}

proc eco::write_changes {file} {
    set fh [open $file w]
    array set present {}
    foreach inst [[eco::block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set present($name) 1
        if {$master in $::tech::fill_cells} continue
        if {![info exists ::eco::start_cell($name)]} {
            puts $fh "added $name $master"
        } elseif {$::eco::start_cell($name) ne $master} {
            puts $fh "resized $name $::eco::start_cell($name) $master"
        }
    }
    # fill comes out and goes back in whole, by the flow's own names
    foreach name [lsort [array names ::eco::start_cell]] {
        if {[info exists present($name)] || $::eco::start_cell($name) in $::tech::fill_cells} continue
        puts $fh "removed $name $::eco::start_cell($name)"
    }
    close $fh
}
