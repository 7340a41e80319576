# mapocho_atvd clock tree settings

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold 8
# sinks at most.
set ::clock(args) {-sink_clustering_size 8 -sink_clustering_max_diameter 60}

# ---- south strip clock
# The strip's port registers lie along the whole south edge, below the
# partitions, whose own registers sit a partition's tree deeper than their
# clock pins. The tree builder balanced the strip like a clock gate's branch
# and reached it by long delay chains: their spread came to 0.35 ns and
# moved between layouts, and feeding that branch from a partition's net
# after the tree left the strip 0.1 to 0.3 ns late (R009).
#
# So the builder builds the tree with the strip below one root, as before,
# and the strip's part is then rebuilt by hand: one section a partition,
# each fed at that partition's clock pin through as many delay stages as
# bring the section's mean arrival nearest the mean of all registers of both
# levels, into a tree of leaves of at most 8 registers and parents of at
# most 4 children, each buffer at the middle of what it drives. A section
# thus follows its partition's pin, and its stages stand for the partition's
# own tree, at every corner.
set ::clock(strip_centre) {1650.0 100.0}
# A stage only adds delay and drives the next one 10 um away, so it is the
# smallest clock buffer; a leaf drives 8 registers. With buf_8 for both, the
# strip's 79 buf_8 drew 1.09 mW of the top's 4.1 mW clock network on the
# workload; with buf_2 stages and buf_4 leaves the top's own power fell from
# 9.92 to 9.14 mW in a trial build, the stages still 0.10 to 0.11 ns each.
set ::clock(strip_root_cell) sg13g2_buf_16
set ::clock(strip_stage_cell) sg13g2_buf_2
set ::clock(strip_branch_cell) sg13g2_buf_16
set ::clock(strip_leaf_cell) sg13g2_buf_4
set ::clock(strip_leaf_size) 8
set ::clock(strip_branch_size) 4
set ::clock(strip_stages_max) 16
# The strip aims this far (ns, slow corner) after the estimated mean of all
# registers. The estimates read the strip's stages slower than extraction
# does, which left it 0.07 to 0.14 ns early in trial builds, and an output
# register ahead of the mean loses hold at the fast corner (both sides'
# derates act on 1.3 ns of clock).
set ::clock(strip_aim) 0.20
# stage buffers stand this far apart (um) along the strip's top row
set ::clock(strip_stage_pitch) 10.0

proc strip_sink {name} {
    foreach pattern $::setup(south_strip) {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# A net never takes an instance's name: sign-off's parasitics then lost it
# (89 nets without parasitics in a release run).
proc strip_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer at (x, y) dbu, in the south strip's group.
proc strip_buffer {cell name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock($cell)] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$block findGroup south_strip] addInst $inst
    return $inst
}

proc strip_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "south strip clock: [$inst getName] has no output"
}

# Before the tree: the strip's registers below one root, which the tree
# builder balances like a clock gate's branch.
proc level_before_tree {} {
    set block [ord::get_db_block]
    set clock [$block findNet clk_core]
    set net [strip_net clk_core_strip]
    lassign $::clock(strip_centre) x y
    set root [strip_buffer strip_root_cell strip_clock_root [um $x] [um $y]]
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
    # The tree builder copies a gate that drives far-apart sinks.
    set_dont_touch [get_cells strip_clock_root]
    flow_note "south strip clock: $moved sinks below strip_clock_root"

    # The partitions' clock pins stay off the builder's tree too. It balanced
    # each against its partition's own latency (1.35 ns in release 2.1, 1.08
    # in 2.0), so it hung two pins and the whole north strip below one
    # level-one buffer and delayed the north with long wires round the
    # profile SRAMs. Routed, those came out 0.3 ns slower than estimated, and
    # the top's registers 0.27 ns later than in release 2.0 (R019).
    set waiting [strip_net clk_core_partitions]
    foreach pin [partition_pins] {
        $pin disconnect
        $pin connect $waiting
    }
}

# The builder's strip branch comes out: the buffers below the root, the root,
# and the buffers above it that fed only the root.
proc strip_remove_branch {} {
    set block [ord::get_db_block]
    set root [$block findInst strip_clock_root]
    unset_dont_touch [get_cells strip_clock_root]
    set sinks {}
    set removed 0
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set net [[strip_output $inst] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {$master in $::tech::clock_buffers || $master in $::tech::clock_inverters} {
                    lappend next $load
                } else {
                    lappend sinks $iterm
                    $iterm disconnect
                }
            }
            if {$inst ne $root} {
                foreach iterm [$inst getITerms] { $iterm disconnect }
                odb::dbInst_destroy $inst
                incr removed
            }
            odb::dbNet_destroy $net
        }
        set frontier $next
    }
    set inst $root
    while {1} {
        set input [$inst findITerm A]
        set net [$input getNet]
        foreach iterm [$inst getITerms] { $iterm disconnect }
        odb::dbInst_destroy $inst
        incr removed
        if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} break
        set inst [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
    flow_note "south strip clock: the tree builder's branch came out ($removed buffers, [llength $sinks] registers)"
    return $sinks
}

proc strip_mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc strip_arrival {pin} { get_property [get_pins $pin] arrival_max_rise }

# A section's tree below SOURCE (a net), level by level from the registers up.
proc strip_section_tree {section sinks source} {
    set nodes {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        lappend nodes [list $x $y $iterm]
    }
    set nodes [lsort -integer -index 0 $nodes]
    set level 0
    set size $::clock(strip_leaf_size)
    set cell strip_leaf_cell
    set buffers 0
    while {1} {
        set last_level [expr {[llength $nodes] <= $size}]
        set parents {}
        set groups [expr {int(ceil([llength $nodes] / double($size)))}]
        for {set g 0} {$g < $groups} {incr g} {
            set members [lrange $nodes [expr {$g * [llength $nodes] / $groups}] [expr {($g + 1) * [llength $nodes] / $groups - 1}]]
            set x [strip_mean [lmap m $members {lindex $m 0}]]
            set y [strip_mean [lmap m $members {lindex $m 1}]]
            set name strip_clock_s${section}_l${level}_$g
            set buffer [strip_buffer [expr {$last_level ? "strip_root_cell" : $cell}] $name $x $y]
            set out [strip_net ${name}_net]
            [$buffer findITerm X] connect $out
            foreach m $members {
                set iterm [lindex $m 2]
                $iterm disconnect
                $iterm connect $out
            }
            lappend parents [list [expr {int($x)}] [expr {int($y)}] [$buffer findITerm A]]
            incr buffers
        }
        set nodes $parents
        if {$last_level} break
        set size $::clock(strip_branch_size)
        set cell strip_branch_cell
        incr level
    }
    [lindex $nodes 0 2] connect $source
    return [list $buffers [expr {$level + 1}]]
}

# The partition's own mean register latency and register count, from its
# timing figures.
proc partition_latency {} {
    set figures build/[lindex $::setup(partitions) 0]/abstract_slow.figures
    set fh [open $figures]; set text [read $fh]; close $fh
    if {![regexp {clock_mean_ns (\S+)} $text -> latency] || ![regexp {clock_registers (\d+)} $text -> count]} {
        error "south strip clock: $figures gives no clock_mean_ns and clock_registers"
    }
    return [list $latency $count]
}

proc partition_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::setup(partitions)} { lappend pins [$inst findITerm clk_core] }
    }
    return $pins
}

# Arrivals at the top's own registers, the strip's, macros and gates left out.
proc top_arrivals {} {
    set times {}
    foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || [strip_sink [get_full_name $inst]]} continue
        if {[llength [get_pins -of_objects $inst -filter "direction == output && is_clock"]]} continue
        lappend times [strip_arrival [get_full_name $pin]]
    }
    return $times
}

# The mean arrival of all registers of both levels, as flat timing sees it:
# the top's own registers but the strip's, and each partition's registers
# at its clock pin's arrival plus the partition's own mean latency.
proc strip_target {} {
    lassign [partition_latency] latency count
    set times [top_arrivals]
    set sum [tcl::mathop::+ 0.0 {*}$times]
    set n [llength $times]
    foreach pin [partition_pins] {
        set sum [expr {$sum + $count * ([strip_pin_arrival $pin] + $latency)}]
        incr n $count
    }
    set target [expr {$sum / $n}]
    flow_note [format "south strip clock: mean of all registers %.3f ns, of %d top and %d partition registers (own latency %.3f ns); the strip aims %.3f ns later" \
        $target [llength $times] [expr {$n - [llength $times]}] $latency $::clock(strip_aim)]
    return $target
}

# A chain of COUNT stage buffers named NAME_0, NAME_1 ... from the net SOURCE
# to the pin SINK, along the strip's top row from (x, y) dbu eastwards. An
# earlier chain of that name comes out first; with no stage SINK is on SOURCE.
proc strip_chain {name source sink count x y} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match ${name}_* [$inst getName]]} {
            foreach iterm [$inst getITerms] { $iterm disconnect }
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match ${name}_* [$net getName]]} { odb::dbNet_destroy $net }
    }
    $sink disconnect
    set previous $source
    for {set i 0} {$i < $count} {incr i} {
        set stage [strip_buffer strip_stage_cell ${name}_$i [expr {$x + [um $::clock(strip_stage_pitch)] * $i}] $y]
        [$stage findITerm A] connect $previous
        set previous [strip_net ${name}_${i}_net]
        [$stage findITerm X] connect $previous
    }
    $sink connect $previous
}

# The stage count of a chain whose MEASURE (a command giving a mean arrival)
# lands nearest TARGET: from one stage's delay, then the neighbours tried.
proc strip_fit {name source sink x y least measure target} {
    set tried {}
    foreach count [list $least [expr {$least + 1}]] {
        strip_chain $name $source $sink $count $x $y
        estimate_parasitics -placement
        dict set tried $count [{*}$measure]
    }
    set step [expr {[dict get $tried [expr {$least + 1}]] - [dict get $tried $least]}]
    set guess [expr {max($least, min($::clock(strip_stages_max), $least + round(($target - [dict get $tried $least]) / $step)))}]
    foreach count [list $guess [expr {$guess - 1}] [expr {$guess + 1}]] {
        if {$count < $least || $count > $::clock(strip_stages_max) || [dict exists $tried $count]} continue
        strip_chain $name $source $sink $count $x $y
        estimate_parasitics -placement
        dict set tried $count [{*}$measure]
    }
    set best ""
    dict for {count mean} $tried {
        if {$best eq "" || abs($mean - $target) < abs([dict get $tried $best] - $target)} { set best $count }
    }
    strip_chain $name $source $sink $best $x $y
    estimate_parasitics -placement
    return [list $best [dict get $tried $best] $step]
}

proc strip_pin_arrival {pin} { strip_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName] }

proc strip_section_mean {sinks} {
    strip_mean [lmap iterm $sinks {strip_pin_arrival $iterm}]
}

# The strip's top row, where stages stand.
proc strip_row_y {} {
    set strip_top 0
    foreach inst [[[ord::get_db_block] findGroup south_strip] getInsts] {
        set strip_top [expr {max($strip_top, [[$inst getBBox] yMax])}]
    }
    return [expr {$strip_top - [um 3.78]}]
}

# Each partition's clock pin is fed from a root of its own beside the clock
# pin, along the south strip, through as many stages as bring the
# partition's registers nearest the mean of the top's own.
proc partition_feed {} {
    set block [ord::get_db_block]
    set feed [$block findNet partition_clock_feed]
    if {$feed eq "NULL"} {
        lassign $::clock(strip_centre) x y
        set root [strip_buffer strip_root_cell partition_clock_root [um $x] [um $y]]
        [$root findITerm A] connect [[$block findBTerm clk_core] getNet]
        set feed [strip_net partition_clock_feed]
        [$root findITerm X] connect $feed
        odb::dbNet_destroy [$block findNet clk_core_partitions]
    }
    estimate_parasitics -placement
    lassign [partition_latency] latency count
    set top [strip_mean [top_arrivals]]
    set target [expr {$top - $latency}]
    set row_y [strip_row_y]
    foreach pin [partition_pins] {
        set name [[$pin getInst] getName]
        lassign [$pin getAvgXY] ok px py
        lassign [strip_fit partition_clock_${name} $feed $pin [expr {$px - [um 40]}] $row_y 0 \
            [list strip_pin_arrival $pin] $target] stages after
        flow_note [format "partition clock: %s with %d stages at %.3f ns, %+.0f ps from the top's registers (%.3f ns) less the partition's latency (%.3f ns)" \
            $name $stages $after [expr {($after - $target) * 1000}] $top $latency]
    }
}

# The repairs after the tree need the partitions clocked, and legalisation
# then moves cells, so the feed is fitted twice.
proc level_after_tree {} {
    flow_tool_hook after_load
    partition_feed
    source $::tech::rc
}

# Once the tree's cells are legal (legalisation moves some of them by up to
# 1.8 mm, between the strips), the partitions' feed is fitted again and the
# strip is rebuilt in sections, each fed at its partition's clock pin.
proc level_tree_placed {} {
    set block [ord::get_db_block]
    # Arrivals are judged on the estimates that foretell extraction, as the
    # tree builder's are; the figures in force come back at the end. On
    # those figures the partitions' pins read within 0.07 ns of each other
    # where extraction put them 0.64 ns apart (trial build).
    flow_tool_hook after_load
    set sinks [strip_remove_branch]
    set copies [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *strip_clock_root?*]
    if {[llength $copies]} { error "south strip clock: the tree builder copied the root ($copies)" }
    set row_y [strip_row_y]
    partition_feed
    set pins [partition_pins]

    # sections: each register goes to the partition whose clock pin is nearest along x
    set sections {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        set best ""
        foreach pin $pins {
            lassign [$pin getAvgXY] ok px py
            if {$best eq "" || abs($px - $x) < [lindex $best 0]} { set best [list [expr {abs($px - $x)}] $pin] }
        }
        dict lappend sections [lindex $best 1] $iterm
    }
    set target [expr {[strip_target] + $::clock(strip_aim)}]
    set index 0
    foreach pin $pins {
        if {![dict exists $sections $pin]} continue
        set section_sinks [dict get $sections $pin]
        set input [$pin getNet]
        lassign [strip_section_tree $index $section_sinks $input] buffers levels
        set root [$block findInst strip_clock_s${index}_l[expr {$levels - 1}]_0]
        lassign [$pin getAvgXY] ok px py
        lassign [strip_fit strip_clock_s${index}_stage [$pin getNet] [$root findITerm A] [expr {$px + [um 10]}] $row_y 1 \
            [list strip_section_mean $section_sinks] $target] stages mean step
        set times [lmap iterm $section_sinks {strip_pin_arrival $iterm}]
        flow_note [format "south strip clock: section %d at %s, %d registers, %d buffers in %d levels, %d stages of %.3f ns, mean %.3f ns (%+.0f ps from the target), spread %.0f ps" \
            $index [[$pin getInst] getName] [llength $section_sinks] $buffers $levels $stages $step $mean \
            [expr {($mean - $target) * 1000}] [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1000}]]
        incr index
    }
    source $::tech::rc
    detailed_placement
    check_placement
}
