# mapocho_atvd clock tree settings

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold 8
# sinks at most. The partitions' clock pins carry their own trees' insertion
# delay in their timing views, which the tree builder balances against.
set ::clock(args) {-sink_clustering_size 8 -sink_clustering_max_diameter 60}

# ---- south strip clock
# The strip's port registers lie along the whole south edge, next to the
# clock port, while the partitions' registers sit a partition's own tree
# deeper. Left to the tree builder, the strip was reached by long delay
# chains whose latency spread over 0.35 ns and moved from layout to layout.
# So the strip gets a tree of its own below one root buffer at its centre,
# which the tree builder builds like a clock gate's. After the tree the root
# is fed from the net that clocks the nearest partition, so the strip's
# latency is that partition's pin arrival plus a tree of about the
# partition's own depth, at every corner.
set ::clock(strip_centre) {1650.0 100.0}
set ::clock(strip_root_cell) sg13g2_buf_16
set ::clock(strip_tap_cell) sg13g2_buf_8

proc strip_sink {name} {
    foreach pattern $::setup(south_strip) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc level_before_tree {} {
    set block [ord::get_db_block]
    set clock [$block findNet clk_core]
    set net [odb::dbNet_create $block clk_core_strip]
    $net setSigType CLOCK
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::clock(strip_root_cell)] strip_clock_root]
    lassign $::clock(strip_centre) x y
    $root setLocation [um $x] [um $y]
    $root setPlacementStatus PLACED
    set moved 0
    foreach iterm [$clock getITerms] {
        if {[strip_sink [[$iterm getInst] getName]]} {
            $iterm disconnect
            $iterm connect $net
            incr moved
        }
    }
    [$root findITerm A] connect $clock
    [$root findITerm X] connect $net
    # The tree builder copies a gate that drives far-apart sinks. A copy of
    # the root would stay on the tree that it was built on.
    set_dont_touch [get_cells strip_clock_root]
    flow_note "south strip clock: $moved sinks below strip_clock_root"
}

# After the tree: the root is fed from the net that clocks the partition
# nearest to it, through a tap buffer beside that net's driver, so that the
# partition's net takes one more input pin and none of the strip's wire.
proc level_after_tree {} {
    set block [ord::get_db_block]
    set root [$block findInst strip_clock_root]
    unset_dont_touch [get_cells strip_clock_root]
    set copies [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *strip_clock_root?*]
    if {[llength $copies]} { error "south strip clock: the tree builder copied the root ($copies)" }
    lassign [$root getLocation] x y
    set nearest ""; set best 1e12
    foreach inst [$block getInsts] {
        if {[lsearch -exact [flow_partitions] [[$inst getMaster] getName]] < 0} { continue }
        set iterm [$inst findITerm clk_core]
        lassign [$iterm getAvgXY] ok px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} { set best $distance; set nearest $iterm }
    }
    set net [$nearest getNet]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::clock(strip_tap_cell)] strip_clock_tap]
    $tap setLocation {*}[$driver getLocation]
    $tap setPlacementStatus PLACED
    set feed [odb::dbNet_create $block clk_core_strip_tap]
    $feed setSigType CLOCK
    set input [$root findITerm A]
    $input disconnect
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $feed
    $input connect $feed
    flow_note "south strip clock: root fed from [$net getName] through strip_clock_tap"
}
