# Hand-off views of a level from its final (ECO) database, one part a session.
# Environment: DESIGN, STAGE=views, VIEWS (the views folder of all levels),
# PART (layout, liberty, constraints or reading) and CORNER or MODE.
source flow/lib/flow.tcl
flow_init
set design $::flow(design)
set views $env(VIEWS)
set dir $views/$design
file mkdir $dir
set part $env(PART)

# Views of the kit and the partitions' hand-off views, then the database.
# With several roles, corners are defined by role name.
proc views_load {roles} {
    global views
    set fh [open $::flow(out)/eco.macros]; set macros [string trim [read $fh]]; close $fh
    read_lef $::tech::tech_lef
    # the kit's cut resistance, before the database's takes its place
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} { set ::cut_resistance([$layer getName]) [$layer getResistance] }
    }
    read_lef $::tech::sc_lef
    foreach macro $macros { read_lef $::tech::macro($macro,lef) }
    foreach partition [flow_partitions] { read_lef $views/$partition/$partition.lef }
    if {[llength $roles] > 1} { define_corners {*}$roles }
    foreach role $roles {
        set corner_option [expr {[llength $roles] > 1 ? [list -corner $role] : {}}]
        read_liberty {*}$corner_option $::tech::sc_lib($role)
        foreach macro $macros { read_liberty {*}$corner_option $::tech::macro($macro,$role) }
        foreach partition [flow_partitions] {
            read_liberty {*}$corner_option $views/$partition/${partition}_$::tech::corner($role).lib
        }
    }
    read_db $::flow(out)/eco.odb
}

# Parasitics of each loaded role from this level's corner SPEFs
proc views_read_spef {roles} {
    global dir design
    foreach role $roles {
        set corner_option [expr {[llength $roles] > 1 ? [list -corner $role] : {}}]
        read_spef {*}$corner_option $dir/${design}_$::tech::corner($role).spef
    }
}

switch $part {
    layout {
        views_load slow

        # LEF, as the partition's abstract: the supply pin layer is opened
        # so that the level above can route between the straps.
        set lef $dir/$design.lef
        write_abstract_lef -bloat_occupied_layers $lef
        flow_lef_open_layer $lef $::tech::layers($::flow(level),supply_pins)
        flow_note "wrote $lef"

        write_verilog $dir/$design.v
        write_verilog -include_pwr_gnd $dir/$design.pg.v
        flow_note "wrote $dir/$design.v and $design.pg.v"

        # The database holds the via resistance that set_layer_rc gave the
        # estimates, not the kit's, so the kit's cut resistance goes back first.
        foreach layer [array names ::cut_resistance] {
            [[ord::get_db_tech] findLayer $layer] setResistance $::cut_resistance($layer)
        }
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::tech::rcx_rules
        set nominal $dir/$design.nominal.spef
        write_spef $nominal

        # Sign-off's RC corners: capacitance scaled 1.12 at the slow corner
        # and 0.88 at the fast one, resistance as extracted. Each corner's
        # file is the nominal extraction under the corner's C_UNIT.
        array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
        set fh [open $nominal]; set text [read $fh]; close $fh
        file delete $nominal
        set first_line_end [string first "\n" $text]
        set unit_start [string first "\n*C_UNIT 1 PF\n" $text]
        if {$unit_start < 0} { error "views: $nominal has no *C_UNIT 1 PF line" }
        foreach role $::tech::roles {
            set corner $::tech::corner($role)
            set scale $capacitance_scale($role)
            set header [join [list \
                "// $design at $corner, written by flow/stages/views.tcl from $::flow(out)/eco.odb" \
                "// (the final database, as final.def). Extracted once with [file tail $::tech::rcx_rules]," \
                "// model 0, and the technology LEF's cut resistance. Sign-off's RC corner for $role:" \
                "// capacitance times $scale through *C_UNIT, resistance as extracted." \
                ""] "\n"]
            set body [string range $text $first_line_end+1 $unit_start]
            set rest [string range $text $unit_start+[string length "\n*C_UNIT 1 PF\n"] end]
            set spef $dir/${design}_$corner.spef
            set fh [open $spef w]
            puts -nonewline $fh "[string range $text 0 $first_line_end]$header$body*C_UNIT $scale PF\n$rest"
            close $fh
            flow_note "wrote $spef"
        }
    }

    liberty {
        # One corner a session: with several loaded, every view took the
        # slow corner's clock-to-output. The SDC has no driving cell, which
        # the model would count into every arc.
        set role $env(CORNER)
        set corner $::tech::corner($role)
        views_load $role
        set ::clock_tree_built 1
        set ::sdc_no_drivers 1
        set ::sdc_timing_view 1
        set ::sdc_layout 0

        # The SPEF goes in ahead of the SDC, whose budgets count from the
        # extracted tree, and again after it, since a load set later is
        # timed wrongly until the parasitics are read again.
        views_read_spef $role
        read_sdc constraints/$design/func.sdc
        set_propagated_clock [all_clocks]
        views_read_spef $role

        set lib $dir/${design}_$corner.lib
        write_timing_model -library_name ${design}_$corner -cell_name $design $lib
        flow_note "wrote $lib"
    }

    constraints {
        # Each mode's SDC as sign-off reads it, written out flat. All three
        # corners are loaded, so that the reference pin of the port budgets
        # is the register nearest the mean arrival at every corner.
        set mode $env(MODE)
        views_load $::tech::roles
        views_read_spef $::tech::roles
        set ::clock_tree_built 1
        set ::sdc_no_drivers 0
        set ::sdc_layout 0
        set source constraints/$design/$mode.sdc
        puts "VIEWS: reading $source"
        if {[catch {read_sdc $source} message]} {
            puts "VIEWS: error in $source: $message"
            exit 1
        }
        set_propagated_clock [all_clocks]
        puts "VIEWS: read $source"
        set sdc $dir/${design}_$mode.sdc
        write_sdc -digits 6 $sdc

        # The driving cell comes out with the slow corner's library, which
        # the other corners lack: it goes, as in the project's constraints.
        set fh [open $sdc]; set text [read $fh]; close $fh
        set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
        set fh [open $sdc w]; puts -nonewline $fh $text; close $fh
        flow_note "wrote $sdc ($count driving cells with no library)"
    }

    reading {
        # A written SDC on the hand-off netlist alone, with the typical views
        set mode $env(MODE)
        set fh [open $::flow(out)/eco.macros]; set macros [string trim [read $fh]]; close $fh
        read_liberty $::tech::sc_lib(typ)
        foreach macro $macros { read_liberty $::tech::macro($macro,typ) }
        foreach partition [flow_partitions] {
            read_liberty $views/$partition/${partition}_$::tech::corner(typ).lib
        }
        read_verilog $dir/$design.v
        link_design $design
        set sdc $dir/${design}_$mode.sdc
        puts "VIEWS: reading $sdc"
        if {[catch {read_sdc $sdc} message]} {
            puts "VIEWS: error in $sdc: $message"
        } else {
            puts "VIEWS: read $sdc"
        }
    }

    default { error "views: no part $part" }
}
