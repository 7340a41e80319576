# Global-route estimate of a level's parasitics, written as SPEF, with the
# estimate's own wire lengths by layer beside it.
# Environment: DESIGN, DATABASE (a database with the router's guides), SPEF.
source build/tech/tech.tcl

foreach name {DESIGN DATABASE SPEF} {
    if {![info exists env($name)] || $env($name) eq ""} { error "correlation: $name is not set" }
}
if {![file exists $env(DATABASE)]} { error "correlation: missing $env(DATABASE)" }
set design $env(DESIGN)
source flow/$design/setup.tcl

# ---- views as the flow loads them, at the slow corner
read_lef $::tech::tech_lef
read_lef $::tech::sc_lef
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $::tech::macro($sram,lef)
    read_liberty $::tech::macro($sram,slow)
}
read_liberty $::tech::sc_lib(slow)
if {[info exists ::setup(partitions)]} {
    foreach partition $::setup(partitions) {
        read_lef build/$partition/abstract/$partition.lef
        read_liberty build/$partition/abstract/${partition}_slow.lib
    }
}
read_db $env(DATABASE)
read_sdc constraints/$design/func.sdc
source $::tech::rc

# ---- the estimate from the guides that the database keeps
file mkdir [file dirname $env(SPEF)]
estimate_parasitics -global_routing -spef_file $env(SPEF)

# ---- the estimate's lengths
# The estimate is linear in each layer's figures, so one layer at 1 fF/um
# and 1 ohm/um, the others at next to nothing, gives each net's length on
# that layer as the estimate sees it. Vias at 1 ohm each, and no metal,
# count the estimate's vias.
set base [file rootname $env(SPEF)]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set vias {Via1 Via2 Via3 Via4 TopVia1}
proc quiet_layers {} {
    foreach layer $::layers { set_layer_rc -layer $layer -resistance 1e-9 -capacitance 1e-12 }
    foreach via $::vias { set_layer_rc -via $via -resistance 1e-9 }
}
foreach layer $layers {
    quiet_layers
    set_layer_rc -layer $layer -resistance 0.001 -capacitance 0.001
    estimate_parasitics -global_routing -spef_file $base.$layer.spef
}
quiet_layers
foreach via $vias { set_layer_rc -via $via -resistance 0.001 }
estimate_parasitics -global_routing -spef_file $base.vias.spef

# The placement estimate, at 1 fF/um and 1 ohm/um, gives the lengths that
# set_wire_rc prices after the tree.
source $::tech::rc
set_wire_rc -signal -resistance 0.001 -capacitance 0.001
estimate_parasitics -placement -spef_file $base.placement.spef
