# Power grid procs (pdngen). One supply pair, VDD and VSS.
#
# Partition: Metal1 rails, Metal5 straps (horizontal) and TopMetal1 straps
# (vertical, the partition's supply pins). The kit SRAMs' VDD!, VDDARRAY! and
# VSS! pins are Metal4 stripes that run along the macro's height in R0, so the
# grid crosses them: Metal5 where they stand upright (R0, R180, MX, MY),
# TopMetal1 where the macro is turned (R90, R270), with stacked vias down to Metal4.
# Top: the same plus TopMetal2 straps, its supply pins.

proc pdn_connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# cfg: dict of widths, pitches and offsets (setup.tcl); level: partition | top.
proc pdn_build {level cfg} {
    pdn_connect_supplies
    set_voltage_domain -name CORE -power VDD -ground VSS
    set pins [lindex $::tech::layers($level,grid) end]
    define_pdn_grid -name core -voltage_domains CORE -pins $pins
    add_pdn_stripe -grid core -layer Metal1 -width [dict get $cfg rail_width] -followpins
    add_pdn_stripe -grid core -layer Metal5 -width [dict get $cfg m5_width] \
        -pitch [dict get $cfg m5_pitch] -offset [dict get $cfg m5_offset]
    add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $cfg tm1_width] \
        -pitch [dict get $cfg tm1_pitch] -offset [dict get $cfg tm1_offset]
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
    add_pdn_connect -grid core -layers {Metal5 TopMetal1}
    if {$level eq "top"} {
        add_pdn_stripe -grid core -layer TopMetal2 -width [dict get $cfg tm2_width] \
            -pitch [dict get $cfg tm2_pitch] -offset [dict get $cfg tm2_offset] -extend_to_boundary
        add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
    }
    pdn_macro_grids $cfg
    pdngen
}

# One macro grid per orientation class of the kit SRAMs that stand in the
# design. The grids draw no straps of their own: the core grid's straps run
# over the macros (the SRAMs obstruct Metal1 to Metal4 only), and each macro
# grid only adds the vias from the crossing layer down to the Metal4 pins.
# A grid with straps of its own was reported cut off from the core grid by
# the power-grid check.
proc pdn_macro_grids {cfg} {
    set upright {}; set turned {}
    foreach inst [[ord::get_db_block] getInsts] {
        set m [$inst getMaster]
        if {![$m isBlock] || ![string match RM_IHPSG13_* [$m getName]]} continue
        if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} { lappend turned [$inst getName] } else { lappend upright [$inst getName] }
    }
    if {[llength $turned]} {
        # turned: the Metal4 pins lie horizontal, under the vertical TopMetal1 straps
        define_pdn_grid -name sram_turned -macro -instances [pdn_exact $turned] -grid_over_boundary \
            -voltage_domains CORE -halo {0 0 0 0}
        add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
    }
    if {[llength $upright]} {
        # upright: the Metal4 pins stand vertical, under the horizontal Metal5 straps
        define_pdn_grid -name sram_upright -macro -instances [pdn_exact $upright] -grid_over_boundary \
            -voltage_domains CORE -halo {0 0 0 0}
        add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
    }
    # hardened partitions: their TopMetal1 supply pins join the TopMetal2 straps
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in [flow_partitions]} { lappend blocks [$inst getName] }
    }
    if {[llength $blocks]} {
        define_pdn_grid -name partitions -macro -instances [pdn_exact $blocks] -grid_over_boundary \
            -voltage_domains CORE -halo {0 0 0 0}
        add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
    }
    flow_note "power: macro grids for [llength $turned] turned and [llength $upright] upright SRAMs, [llength $blocks] partitions"
}

# Regular expressions that match exactly these instance names.
proc pdn_exact {names} {
    set esc {. {\.} [ {\[} ] {\]} ( {\(} ) {\)} * {\*} + {\+} ? {\?} ^ {\^} | {\|} $ {\$} \\ {\\}}
    lmap n $names { format "^%s$" [string map $esc $n] }
}
