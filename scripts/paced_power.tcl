# Power of a routed level from a simulated run's activity, typical corner
#
# Environment: POWER_DESIGN, POWER_NETLIST, POWER_SPEF, POWER_SAIF, POWER_SCOPE,
# POWER_LIB (standard cells, typical corner), POWER_MACROS (cell names),
# POWER_CLOCKS (name and period in ns of each), POWER_LOADS (load in pF and
# ports of each), POWER_REPORT (stem of the reports); POWER_BLOCKS (LEF and
# Liberty of each block) where the level has any

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {name} {
    set path [need $name]
    if {![file isfile $path] || [file size $path] == 0} {
        puts "Error: $name: $path is missing or empty"
        exit 1
    }
    return $path
}

set design [need POWER_DESIGN]
set netlist [need_file POWER_NETLIST]
set spef   [need_file POWER_SPEF]
set saif   [need_file POWER_SAIF]
set scope  [need POWER_SCOPE]
set report [need POWER_REPORT]
set macros [need POWER_MACROS]
set kit    [file join [need PDK_ROOT] ihp-sg13g2 libs.ref]

# views of the kit, typical corner
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set libs [list [need POWER_LIB]]
foreach macro $macros {
    lappend lefs $kit/sg13g2_sram/lef/$macro.lef
    lappend libs $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
# blocks of the level, as their abstracts
if {[info exists ::env(POWER_BLOCKS)]} {
    foreach {lef lib} $::env(POWER_BLOCKS) {
        lappend lefs $lef
        lappend libs $lib
    }
}
foreach path [concat $lefs $libs] {
    if {![file isfile $path]} {
        puts "Error: view $path is missing"
        exit 1
    }
}

if {[catch {
    foreach lef $lefs { read_lef $lef }
    foreach lib $libs { read_liberty $lib }
    read_verilog $netlist
    link_design $design
} message]} {
    puts "Error: reading the netlist: $message"
    exit 1
}

# parasitics
if {[catch { read_spef $spef } message]} {
    puts "Error: reading $spef: $message"
    exit 1
}

# clocks and ports as the level's constraints set them
foreach {clock clock_period} [need POWER_CLOCKS] {
    create_clock -name $clock -period $clock_period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
foreach {load ports} [need POWER_LOADS] {
    set_load $load [get_ports -filter "direction == output" $ports]
}

# activity of the run
if {[catch { read_saif -scope $scope $saif } message]} {
    puts "Error: reading $saif: $message"
    exit 1
}

# nets without parasitics, pins without activity of their own, then the power
report_parasitic_annotation > $report.parasitics
report_activity_annotation > $report.activity
# Outputs left open (spare cells) have no net, so no activity: they are
# counted apart, and only the other pins must all come from the run.
set open_outputs 0
foreach pin [get_pins -hierarchical -quiet -filter "direction == output" *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} { incr open_outputs }
}
set fh [open $report.activity a]
puts $fh "open outputs $open_outputs"
close $fh
report_power -digits 4 > $report.txt
report_power -digits 6 -format json > $report.json
puts "POWER REPORT $report"
