# Pin rows of the top level: ports found by name, placed in a given order.

# Ports whose base name matches the patterns, pattern by pattern, each bus
# by ascending bit. The database keeps ports in name order, not in the
# order of the declaration, so the patterns give the order.
proc top_ports {patterns} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base bit]} {
            dict lappend bits $base [expr {$bit eq "" ? -1 : $bit}]
        }
    }
    set names {}
    set taken {}
    foreach pattern $patterns {
        foreach base [lsort [dict keys $bits $pattern]] {
            if {[dict exists $taken $base]} continue
            dict set taken $base 1
            foreach bit [lsort -integer [dict get $bits $base]] {
                lappend names [expr {$bit < 0 ? $base : "$base\[$bit\]"}]
            }
        }
    }
    return $names
}

# Stream ports of one kind (vid, iq, aud) in the neighbours' order: field by
# field, bit by bit, and channels 0 to channels-1 side by side within each
# bit. Fails on a port that a channel lacks.
proc top_interleaved {kind fields channels} {
    set names {}
    foreach field $fields {
        set first [top_ports [list ${kind}0_$field]]
        if {![llength $first]} { error "pins: no port ${kind}0_$field" }
        foreach name $first {
            set index [string range $name [string length ${kind}0_$field] end]
            for {set c 0} {$c < $channels} {incr c} {
                set name "${kind}${c}_${field}${index}"
                if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
                    error "pins: $name is missing, so the $kind group cannot be interleaved"
                }
                lappend names $name
            }
        }
    }
    return $names
}

# Places one port's pin on an edge, of the layer's least width and area, at
# a position (x on the south and north edges, y on the west and east edges)
# rounded to the layer's track pitch. Returns the position.
proc top_pin {name edge layer position} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set width [dbu2um [$tech_layer getWidth]]
    set depth [dbu2um [expr {max([$tech_layer getWidth], int(ceil([$tech_layer getArea] / double([$tech_layer getWidth]) / $grid)) * $grid)}]]
    set pitch [dbu2um [$tech_layer getPitch]]
    set position [expr {round($position / $pitch) * $pitch}]
    set die [[ord::get_db_block] getDieArea]
    switch $edge {
        south { set location [list $position [expr {[dbu2um [$die yMin]] + $depth / 2}]]; set size [list $width $depth] }
        north { set location [list $position [expr {[dbu2um [$die yMax]] - $depth / 2}]]; set size [list $width $depth] }
        west  { set location [list [expr {[dbu2um [$die xMin]] + $depth / 2}] $position]; set size [list $depth $width] }
        east  { set location [list [expr {[dbu2um [$die xMax]] - $depth / 2}] $position]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    return $position
}

# Places the ports in order along an edge, the first at start, then step um
# apart (both on the layer's track pitch).
proc top_pin_row {names edge layer start step} {
    set position $start
    foreach name $names {
        set last [top_pin $name $edge $layer $position]
        set position [expr {$position + $step}]
    }
    flow_note [format "pins: %d on the %s edge, %.2f to %.2f um" [llength $names] $edge $start $last]
}
