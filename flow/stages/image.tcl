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
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible true
save_image -resolution 1.0 $env(IMAGE)
