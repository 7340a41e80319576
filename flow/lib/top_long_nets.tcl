# Long nets of the top level that repair alone served badly.
#
# Reset trees: a reset synchronizer's output runs 2 mm or more to the
# partitions and across the strips, and repair left it on a mux2_1 and
# strings of buf_1 and buf_2, up to 18 deep (0.8 ns of setup lost at the
# route stage). Each such net gets a tree: groups of at most FANOUT loads in
# order along x, each under a buffer at its middle, and so on up to one root
# beside the driver.
#
# Long nets: a partition's own output buffer was left driving up to 1.6 mm
# of top wire, over the slew limit after extraction, and a reset
# synchronizer's flop 2 mm to its release gate. Each net over a given span
# gets a strong buffer beside its driver, and repair takes it from there.

proc top_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc top_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc top_reset_tree {net name root_cell leaf_cell fanout} {
    set block [ord::get_db_block]
    set driver [top_driver $net]
    if {$driver eq ""} { error "reset tree $name: [$net getName] has no driver" }
    set nodes {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend nodes [list $x $y $iterm]
    }
    # levels from the loads up: groups of at most FANOUT in order along x,
    # each driven by a buffer at its middle, until the driver's own group
    set level 0
    set count 0
    while {[llength $nodes] > 1} {
        set nodes [lsort -integer -index 0 $nodes]
        set groups [expr {int(ceil([llength $nodes] / double($fanout)))}]
        set parents {}
        for {set g 0} {$g < $groups} {incr g} {
            set members [lrange $nodes [expr {$g * [llength $nodes] / $groups}] [expr {($g + 1) * [llength $nodes] / $groups - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
            set cell [expr {$groups == 1 ? $root_cell : $leaf_cell}]
            set buffer [top_buffer $cell ${name}_l${level}_$g $x $y]
            set out [odb::dbNet_create $block ${name}_l${level}_${g}_net]
            [$buffer findITerm X] connect $out
            foreach m $members {
                set iterm [lindex $m 2]
                $iterm disconnect
                $iterm connect $out
            }
            lappend parents [list $x $y [$buffer findITerm A]]
            incr count
        }
        set nodes $parents
        incr level
        if {$groups == 1} break
    }
    [lindex $nodes 0 2] connect $net
    # the root beside its driver, in the driver's strip
    set root [[lindex $nodes 0 2] getInst]
    lassign [$driver getAvgXY] ok dx dy
    $root setLocation $dx $dy
    set group [[$driver getInst] getGroup]
    if {$group ne "NULL"} { $group addInst $root }
    flow_note "reset tree $name: [[$driver getInst] getName] drives $count buffers in $level levels"
    return $count
}

# A buffer beside the driver of every net whose span (half the perimeter of
# its pins' box, in um) is over LENGTH, or over PARTITION_LENGTH where a
# partition's output drives it. Clock nets and scan_en's tree are left out.
proc top_long_net_drivers {cell length partition_length} {
    set block [ord::get_db_block]
    set count 0
    set from_partitions 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0} continue
        set driver ""
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x; lappend ys $y
        }
        if {$driver eq "" || [llength $xs] < 2} continue
        if {[[[$driver getInst] getMaster] getName] in [list [lindex $::tech::tie_hi 0] [lindex $::tech::tie_lo 0]]} continue
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]; lappend ys [$box yMin]
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set partition [expr {[[[$driver getInst] getMaster] getName] in $::setup(partitions)}]
        if {$span <= [um [expr {$partition ? $partition_length : $length}]]} continue
        lassign [$driver getAvgXY] ok x y
        # the net not by the buffer's name, which sign-off's parasitics lose
        set buffer [top_buffer $cell long_net_$count $x $y]
        set out [odb::dbNet_create $block long_net_${count}_net]
        foreach other [$net getITerms] {
            if {$other eq $driver} continue
            $other disconnect
            $other connect $out
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        incr count
        incr from_partitions $partition
    }
    flow_note "long nets: $count buffered at their drivers, $from_partitions of them from partition outputs"
    return $count
}
