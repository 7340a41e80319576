# The top level's south strip (group south_strip, made by its floorplan).

# A buffer, inverter or tie cell outside every group joins the south strip
# when a south-edge port drives it, or when all its loads are on the south
# side: south strip members, south-edge ports and the partitions' south-edge
# pins. Repeated until none joins, so that a chain of repeaters joins whole.
# Legalisation would otherwise push these cells out of the strip, and the
# nearest rows outside it are in the north strip. Positions are no guide:
# before legalisation the placer and the repairs leave cells over the
# partition row, where there are no rows.
proc top_strip_join {} {
    set block [ord::get_db_block]
    set south [$block findGroup south_strip]
    if {$south eq "NULL"} { error "strips: the floorplan made no group south_strip" }
    set die_south [[$block getDieArea] yMin]
    set south_ports {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getBBox] yMin] == $die_south} { lappend south_ports [$bterm getName] }
    }
    set partition_y {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::setup(partitions)} {
            lappend partition_y [[$inst getBBox] yMin] [[$inst getBBox] yMax]
        }
    }
    set middle [expr {([tcl::mathfunc::min {*}$partition_y] + [tcl::mathfunc::max {*}$partition_y]) / 2}]

    set repeaters [list [lindex $::tech::tie_hi 0] [lindex $::tech::tie_lo 0]]
    foreach cell [get_lib_cells *] {
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            lappend repeaters [get_property $cell name]
        }
    }
    set free {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getName] in $repeaters} { lappend free $inst }
    }

    set south_count 0
    set changed 1
    while {$changed} {
        set changed 0
        set left {}
        foreach inst $free {
            set loads 0
            set south_loads 0
            set south_driver 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[$iterm isInputSignal]} {
                    foreach bterm [$net getBTerms] {
                        if {[$bterm getName] in $south_ports} { set south_driver 1 }
                    }
                    continue
                }
                if {![$iterm isOutputSignal]} continue
                foreach other [$net getITerms] {
                    if {![$other isInputSignal]} continue
                    incr loads
                    set load [$other getInst]
                    if {[$load getGroup] eq $south || ([[$load getMaster] getName] in $::setup(partitions) \
                            && [[$other getBBox] yMax] < $middle)} {
                        incr south_loads
                    }
                }
                foreach bterm [$net getBTerms] {
                    incr loads
                    if {[$bterm getName] in $south_ports} { incr south_loads }
                }
            }
            if {$south_driver || ($loads > 0 && $south_loads == $loads)} {
                $south addInst $inst
                incr south_count
                set changed 1
            } else {
                lappend left $inst
            }
        }
        set free $left
    }
    flow_note "strips: $south_count repeaters and tie cells joined the south strip, [llength [$south getInsts]] cells in all"
}
