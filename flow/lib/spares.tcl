# Spare cells for fixes in the metal and via masks alone. Every spare is
# named spare_CLUSTER_KIND_N (spare_c07_nand2_1), so an ECO finds them with
# get_cells spare_*.

namespace eval spares {
    variable clock_port clk_core
    # Liberty's fanout limit on this kit, which the sign-off electrical check counts
    variable tie_fanout 8
    variable taken {}
}

proc spares::kind {master} {
    regsub {_[0-9]+$} [regsub {^[^_]+_} $master ""] "" kind
    return $kind
}

# Boxes (dbu) that no spare may overlap: placement blockages, the fixed
# macros and partitions, and the regions (the top's south strip).
proc spares::obstacles {block} {
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [[$blockage getBBox] getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc spares::overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Rows, each {x0 y0 x1 y1 site orient}, by y.
proc spares::rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [[$row getSite] getWidth] [$row getOrient]]
    }
    return [lsort -integer -index 1 $rows]
}

# Masters of a mix, one entry a cell, widest first.
proc spares::expand {mix} {
    set masters {}
    foreach {name count} $mix {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL" || $master eq ""} { error "spares: no master $name in the mix" }
        for {set i 0} {$i < $count} {incr i} { lappend masters $master }
    }
    return [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]
}

# The low and high tie inputs that a mix needs.
proc spares::tie_inputs {masters} {
    set low 0
    set high 0
    foreach master $masters {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            set pin [$mterm getName]
            if {![$master isSequential]} {
                incr low
            } elseif {$pin eq "D"} {
                incr low
            } elseif {$pin eq "RESET_B"} {
                incr high
            } elseif {$pin ni {CLK SCE SCD}} {
                error "spares: no rule for pin $pin of [$master getName]"
            }
        }
    }
    return [list $low $high]
}

# Places for the cells of one cluster round (x, y) dbu: the cells packed
# side by side in a few neighbouring rows, on the sites, clear of the
# obstacles and of the clusters before. Empty if they don't fit there.
proc spares::pack {masters x y} {
    variable rows
    variable obstacles
    variable taken
    set height [[lindex $masters 0] getHeight]
    set total 0
    foreach master $masters { incr total [$master getWidth] }
    set lines [expr {max(1, int(round(sqrt($total / double($height)))))}]

    # balance the rows' widths, widest cells first
    set widths [lrepeat $lines 0]
    set cells [lrepeat $lines {}]
    foreach master $masters {
        set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
        lset widths $shortest [expr {[lindex $widths $shortest] + [$master getWidth]}]
        lset cells $shortest [concat [lindex $cells $shortest] [list $master]]
    }

    # the row that holds y, and lines - 1 more centred on it
    set centre -1
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1} { set centre [lindex $row 1]; break }
    }
    if {$centre < 0} { return {} }
    set first [expr {$centre - ($lines / 2) * $height}]

    set places {}
    set boxes {}
    for {set line 0} {$line < $lines} {incr line} {
        set row_y [expr {$first + $line * $height}]
        set width [lindex $widths $line]
        set found ""
        foreach row $rows {
            lassign $row x0 y0 x1 y1 site orient
            if {$y0 != $row_y} continue
            set start [expr {$x0 + (($x - $width / 2 - $x0) / $site) * $site}]
            if {$start >= $x0 && $start + $width <= $x1} { set found [list $start $orient]; break }
        }
        if {$found eq ""} { return {} }
        lassign $found start orient
        set box [list $start $row_y [expr {$start + $width}] [expr {$row_y + $height}]]
        foreach other [concat $obstacles $taken] {
            if {[spares::overlaps $box $other]} { return {} }
        }
        lappend boxes $box
        foreach master [lindex $cells $line] {
            lappend places [list $master $start $row_y $orient]
            incr start [$master getWidth]
        }
    }
    lappend taken {*}$boxes
    return $places
}

# One cluster: the mix and its tie cells at (x, y) dbu, named after tag.
# Returns the instances made, none if the cells don't fit there.
proc spares::cluster {tag mix x y} {
    variable tie_fanout
    set block [ord::get_db_block]
    set masters [spares::expand $mix]
    lassign [spares::tie_inputs $masters] low high
    set tie_low [lindex $::tech::tie_lo 0]
    set tie_high [lindex $::tech::tie_hi 0]
    set ties {}
    for {set i 0} {$i < ($low + $tie_fanout - 1) / $tie_fanout} {incr i} { lappend ties [[ord::get_db] findMaster $tie_low] }
    for {set i 0} {$i < ($high + $tie_fanout - 1) / $tie_fanout} {incr i} { lappend ties [[ord::get_db] findMaster $tie_high] }
    set places [spares::pack [concat $masters $ties] $x $y]
    if {![llength $places]} { return {} }

    # instances, numbered by kind within the cluster
    set made {}
    set count [dict create]
    foreach place $places {
        lassign $place master px py orient
        set kind [spares::kind [$master getName]]
        dict incr count $kind
        set inst [odb::dbInst_create $block $master spare_${tag}_${kind}_[dict get $count $kind]]
        $inst setOrient $orient
        $inst setLocation $px $py
        $inst setPlacementStatus FIRM
        lappend made $inst
    }

    # ties, each on at most tie_fanout inputs
    set low_pins {}
    set high_pins {}
    set flops {}
    foreach inst $made {
        set master [$inst getMaster]
        if {[$master getName] in [list $tie_low $tie_high]} continue
        if {[$master isSequential]} {
            lappend flops $inst
            lappend low_pins [$inst findITerm D]
            lappend high_pins [$inst findITerm RESET_B]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend low_pins $iterm }
        }
    }
    set tie_nets {}
    foreach {cell pin pins word} [list $tie_low [lindex $::tech::tie_lo 1] $low_pins low \
                                       $tie_high [lindex $::tech::tie_hi 1] $high_pins high] {
        set kind [spares::kind $cell]
        for {set index 1} {[set tie [$block findInst spare_${tag}_${kind}_$index]] ne "NULL"} {incr index} {
            set net [odb::dbNet_create $block spare_${tag}_${word}_$index]
            [$tie findITerm $pin] connect $net
            foreach iterm [lrange $pins [expr {($index - 1) * $tie_fanout}] [expr {$index * $tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend tie_nets [$net getName]
        }
    }

    # flops: clocked and scan-enabled like every scan flop, SCD on their own
    # Q until the stitch
    foreach inst $flops {
        [$inst findITerm CLK] connect $::spares::clock_net
        [$inst findITerm SCE] connect $::spares::enable_net
        set q [odb::dbNet_create $block [$inst getName]_q]
        [$inst findITerm Q] connect $q
        [$inst findITerm SCD] connect $q
    }

    set logic {}
    foreach inst $made {
        if {$inst ni $flops} { lappend logic [$inst getName] }
    }
    set_dont_touch [get_cells $logic]
    set_dont_touch [get_nets $tie_nets]
    return $made
}

# The net that most scan flops take on SCE (scan_en behind its port buffer).
proc spares::enable_net {block} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {![scan::is_scan_flop $inst]} continue
        set net [scan::iterm_net $inst SCE]
        if {$net ne "NULL"} { dict incr nets [$net getName] }
    }
    if {![dict size $nets]} { error "spares: no scan flop has SCE connected" }
    set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $nets] 0]
    return [$block findNet $best]
}

# A cluster of the mix at each grid point, then the extra clusters round
# one unit's cells. Run after the first global placement, which gives the
# unit's centroid, and before the scan stitch.
proc spares_insert {} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $::spares::clock_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "spares: no net on port $::spares::clock_port" }
    set ::spares::clock_net [$bterm getNet]
    set ::spares::enable_net [spares::enable_net $block]
    set ::spares::obstacles [spares::obstacles $block]
    set ::spares::rows [spares::rows $block]
    set ::spares::taken {}

    # grid: the free rows' span cut into tiles of about the pitch, a cluster
    # at the centre of each tile where it fits
    set free {}
    foreach row $::spares::rows {
        set fenced 0
        foreach box $::spares::obstacles {
            lassign $box bx0 by0 bx1 by1
            lassign $row x0 y0 x1 y1
            if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} { set fenced 1; break }
        }
        if {!$fenced} { lappend free $row }
    }
    set x0 [tcl::mathfunc::min {*}[lmap row $free {lindex $row 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap row $free {lindex $row 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap row $free {lindex $row 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap row $free {lindex $row 3}]]
    lassign $::setup(spare_pitch) pitch_x pitch_y
    set columns [expr {max(1, int(round(($x1 - $x0) / double([um $pitch_x]))))}]
    set lines [expr {max(1, int(round(($y1 - $y0) / double([um $pitch_y]))))}]
    set tile_x [expr {($x1 - $x0) / double($columns)}]
    set tile_y [expr {($y1 - $y0) / double($lines)}]
    set index 0
    set skipped 0
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {int($x0 + ($i + 0.5) * $tile_x)}]
            set y [expr {int($y0 + ($j + 0.5) * $tile_y)}]
            set tag [format c%02d $index]
            if {[llength [spares::cluster $tag $::setup(spare_mix) $x $y]]} {
                incr index
            } else {
                incr skipped
            }
        }
    }
    flow_note [format "spares: %d grid clusters in %d x %d tiles of %.1f x %.1f um, %d tiles without room" \
        $index $columns $lines [dbu2um $tile_x] [dbu2um $tile_y] $skipped]

    if {![info exists ::setup(spare_extra)]} { return }

    # extra clusters on a ring round the unit's centroid: half the reach
    # first, then nearer and farther, turning a little where none fits
    set extra $::setup(spare_extra)
    set name [dict get $extra name]
    set sx 0.0
    set sy 0.0
    set n 0
    foreach inst [$block getInsts] {
        if {![string match [dict get $extra cells] [$inst getName]]} continue
        lassign [$inst getLocation] ix iy
        set sx [expr {$sx + $ix}]
        set sy [expr {$sy + $iy}]
        incr n
    }
    if {!$n} { error "spares: no instance matches [dict get $extra cells]" }
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    set count [dict get $extra clusters]
    set reach [um [dict get $extra reach]]
    set pi [expr {acos(-1)}]
    set made 0
    for {set k 0} {$k < $count} {incr k} {
        set done 0
        foreach turn {0 0.25 -0.25 0.5 -0.5} {
            foreach share {0.5 0.3 0.7 0.9} {
                set angle [expr {2 * $pi * ($k + $turn) / $count}]
                set x [expr {int($cx + $share * $reach * cos($angle))}]
                set y [expr {int($cy + $share * $reach * sin($angle))}]
                if {[llength [spares::cluster [format %s%02d $name $k] $::setup(spare_extra_mix) $x $y]]} {
                    set done 1
                    break
                }
            }
            if {$done} break
        }
        if {$done} { incr made }
    }
    flow_note [format "spares: %d of %d clusters within %.0f um of the centroid of %d cells %s at %.1f %.1f um" \
        $made $count [dict get $extra reach] $n [dict get $extra cells] [dbu2um $cx] [dbu2um $cy]]
    if {$made < $count} { error "spares: only $made of $count clusters found room round [dict get $extra cells]" }
}

# Figures of the stage: spare cells, clusters, area and count by kind.
proc spare_figures {} {
    set cells 0
    set area 0.0
    set kinds [dict create]
    set tags [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_([^_]+)_} [$inst getName] -> tag]} continue
        set master [$inst getMaster]
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        dict incr kinds spare_[spares::kind [$master getName]]
        dict set tags $tag 1
    }
    set figures [dict create spare_cells $cells spare_clusters [dict size $tags] spare_area_um2 [format %.0f $area]]
    foreach kind [lsort [dict keys $kinds]] { dict set figures $kind [dict get $kinds $kind] }
    return $figures
}
