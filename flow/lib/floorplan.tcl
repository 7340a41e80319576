# Floorplan procs: outline, macro columns found by master name, keep-outs, pins.


# Die from the setup, core inset by a margin and snapped to whole sites/rows.
proc fp_outline {die core_space} {
    lassign $die dx0 dy0 dx1 dy1
    set site_w 0.48; set row_h 3.78
    set cx0 [expr {ceil(($dx0 + $core_space) / $site_w) * $site_w}]
    set cy0 [expr {ceil(($dy0 + $core_space) / $row_h) * $row_h}]
    set rows [expr {int(floor(($dy1 - $core_space - $cy0) / $row_h))}]
    set sites [expr {int(floor(($dx1 - $core_space - $cx0) / $site_w))}]
    set cx1 [expr {$cx0 + $sites * $site_w}]
    set cy1 [expr {$cy0 + $rows * $row_h}]
    initialize_floorplan -die_area $die -core_area [list $cx0 $cy0 $cx1 $cy1] -site $::tech::site
    source $::tech::tracks
    flow_note [format "die %s, core %.2f %.2f %.2f %.2f (%d rows of %d sites)" $die $cx0 $cy0 $cx1 $cy1 $rows $sites]
}

# Instances of a master, sorted by name (the query that stands for names).
proc fp_insts_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}

# Size of an instance's master as placed in an orientation (um): {w h}.
proc fp_oriented_size {inst orient} {
    set m [$inst getMaster]
    set w [dbu2um [$m getWidth]]; set h [dbu2um [$m getHeight]]
    if {$orient in {R90 R270 MXR90 MYR90}} { return [list $h $w] }
    return [list $w $h]
}

# Stack macros in one column flush with the core's east edge, from the south,
# gap um apart (rounded up to rows). masters: one entry per macro, in order;
# macros of one master are taken by name. Returns the placed instances.
proc fp_macro_column_east {masters orient gap} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set cx1 [dbu2um [$core xMax]]; set y [dbu2um [$core yMin]]
    set taken {}
    set placed {}
    foreach master $masters {
        set inst ""
        foreach cand [fp_insts_of $master] { if {$cand ni $taken} { set inst $cand; break } }
        if {$inst eq ""} { flow_note "floorplan: no further instance of $master"; continue }
        lappend taken $inst
        lassign [fp_oriented_size $inst $orient] w h
        # x on the 0.48 um site grid, y on the row grid
        set x [expr {floor(($cx1 - $w) / 0.48) * 0.48}]
        $inst setOrient $orient
        $inst setLocation [um $x] [um $y]
        $inst setPlacementStatus FIRM
        flow_note [format "macro %s (%s) %s at %.2f %.2f, %.2f x %.2f" [$inst getName] $master $orient $x $y $w $h]
        lappend placed $inst
        set y [expr {ceil(($y + $h + $gap) / 3.78) * 3.78}]
    }
    return $placed
}

# Hard placement blockages round each macro (west and other halos), and over
# the channels between stacked macros, which no logic should fill.
proc fp_macro_keepouts {insts west other} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst $insts {
        set b [$inst getBBox]
        set x0 [expr {max([dbu2um [$b xMin]] - $west, [dbu2um [$core xMin]])}]
        set y0 [expr {max([dbu2um [$b yMin]] - $other, [dbu2um [$core yMin]])}]
        set x1 [expr {min([dbu2um [$b xMax]] + $other, [dbu2um [$core xMax]])}]
        set y1 [expr {min([dbu2um [$b yMax]] + $other, [dbu2um [$core yMax]])}]
        create_blockage -region [list $x0 $y0 $x1 $y1]
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    # channels between vertically stacked neighbours
    set sorted [lsort -real -index 1 $boxes]
    for {set i 0} {$i + 1 < [llength $sorted]} {incr i} {
        lassign [lindex $sorted $i] ax0 ay0 ax1 ay1
        lassign [lindex $sorted [expr {$i + 1}]] bx0 by0 bx1 by1
        if {$by0 > $ay1} {
            create_blockage -region [list [expr {min($ax0, $bx0)}] $ay1 [expr {max($ax1, $bx1)}] $by0]
        }
    }
    cut_rows -halo_width_x $other -halo_width_y $other
    flow_note "floorplan: [llength $boxes] macro keep-outs"
    return $boxes
}

# Ports matching patterns (of the block's BTerms).
proc fp_ports {patterns} {
    set names {}
    foreach bt [[ord::get_db_block] getBTerms] {
        set n [$bt getName]
        foreach p $patterns { if {[string match $p $n]} { lappend names $n; break } }
    }
    return $names
}

# Pins: each group on its edge, kept to the stretch x0..x1 (um).
proc fp_pins {south north x0 x1 hor_layers ver_layers} {
    set s [fp_ports $south]; set n [fp_ports $north]
    set_io_pin_constraint -pin_names $s -region bottom:$x0-$x1
    set_io_pin_constraint -pin_names $n -region top:$x0-$x1
    place_pins -hor_layers $hor_layers -ver_layers $ver_layers -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks
    flow_note "pins: [llength $s] south, [llength $n] north, x $x0 .. $x1"
}
