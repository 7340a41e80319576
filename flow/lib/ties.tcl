# Shared tie cells: after a first placement, loads of the same constant that
# lie close together share one tie cell, up to the library's fanout limit.
#
# repair_tie_fanout gives every tied input its own cell: 928 of them in the
# release 2.4 partition (6,735 um2, 1.1% of its placed area), most on the
# SRAMs' test pins and the reset pins of flops without a reset. Groups stay
# within a small reach, so a tie net is a short local wire, and at most the
# library's fanout limit of loads.

proc ties_share {max_loads reach} {
    set block [ord::get_db_block]
    set before 0
    set after 0
    foreach tie [list $::tech::tie_hi $::tech::tie_lo] {
        lassign $tie master_name pin_name
        set master [[ord::get_db] findMaster $master_name]

        # every load of this constant, with its place; the old ties go
        set loads {}
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} continue
            if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} continue
            incr before
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm getInst] eq $inst} continue
                    set box [$iterm getBBox]
                    lappend loads [list $iterm [dbu2um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [dbu2um [expr {([$box yMin] + [$box yMax]) / 2}]]]
                    $iterm disconnect
                }
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
        }

        # greedy groups along the rows: nearest free loads within reach
        set loads [lsort -real -index 1 [lsort -real -index 2 $loads]]
        set count [llength $loads]
        set taken [lrepeat $count 0]
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $taken $i]} continue
            lassign [lindex $loads $i] - x0 y0
            lset taken $i 1
            set members [list $i]
            set near {}
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                if {[lindex $taken $j]} continue
                lassign [lindex $loads $j] - x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$distance <= $reach} { lappend near [list $j $distance] }
            }
            foreach entry [lsort -real -index 1 $near] {
                if {[llength $members] >= $max_loads} break
                lappend members [lindex $entry 0]
                lset taken [lindex $entry 0] 1
            }

            # one tie at the group's centre
            set name "tie_shared_${pin_name}_$after"
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$inst findITerm $pin_name] connect $net
            set sum_x 0.0
            set sum_y 0.0
            foreach m $members {
                lassign [lindex $loads $m] iterm x y
                $iterm connect $net
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set n [llength $members]
            $inst setLocation [um [expr {$sum_x / $n}]] [um [expr {$sum_y / $n}]]
            $inst setPlacementStatus PLACED
            # Left free, each later stage's electrical repair gave every
            # load its own tie again (473 ties after placement, 893 after
            # global routing in a trial build at 140 MHz), so the shared
            # tie and its net are kept as they are.
            $inst setDoNotTouch 1
            $net setDoNotTouch 1
            incr after
        }
    }
    global_connect
    flow_note "ties: $before tie cells now $after, at most $max_loads loads within $reach um"
}
