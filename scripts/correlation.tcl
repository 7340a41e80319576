# Global-route estimate of a level's parasitics, written as SPEF.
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
