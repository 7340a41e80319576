# A picture of a stage's layout (the VIEWER of tools.mk, as the layout tool draws none). Environment:
# DESIGN, STAGE, IMAGE (png). Run with QT_QPA_PLATFORM=offscreen.
source build/tech/tech.tcl
set out build/$env(DESIGN)
set fh [open $out/$env(STAGE).macros]; set macros [string trim [read $fh]]; close $fh
read_lef $::tech::tech_lef
read_lef $::tech::sc_lef
foreach m $macros { read_lef $::tech::macro($m,lef) }
source flow/$env(DESIGN)/setup.tcl
if {[info exists ::setup(partitions)]} {
    foreach p $::setup(partitions) { read_lef build/$p/abstract/$p.lef }
}
read_def $out/$env(STAGE).def
set resolution [expr {[info exists env(RESOLUTION)] ? $env(RESOLUTION) : 1.0}]
# wires hidden so that the cells, macros and partitions show
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $env(IMAGE)
