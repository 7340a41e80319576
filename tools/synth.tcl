# gatesyn synthesis script for any level of MAPOCHO-ATVD.
#
#   gatesyn tools/synth.tcl DESIGN OUTDIR FILELIST [MODE]
#
# DESIGN    top module (atvd_channel, mapocho_atvd)
# OUTDIR    build/DESIGN: synth.v and reports go there
# FILELIST  one source a line (the Makefile writes it from designs/DESIGN.json)
# Run from the project's root. Reads build/tech/tech.tcl (make tech).
# Environment: THREADS (4), SYNTH_EFFORT (medium), PARTITIONS (hardened
# blocks the level instantiates as black boxes, with their abstract Liberty).

lassign $argv design out filelist
if {$filelist eq ""} { error "usage: gatesyn tools/synth.tcl DESIGN OUTDIR FILELIST" }
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set effort  [expr {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne "" ? $env(SYNTH_EFFORT) : "medium"}]
source build/tech/tech.tcl
file mkdir $out

set_thread_count $threads

# ---- libraries: standard cells at the slow corner first (it sets the units),
# then the kit macros that the sources instantiate, then hardened partitions.
set files {}
set fh [open $filelist]
foreach line [split [read $fh] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $fh
set text ""
foreach f $files { set fh [open $f]; append text [read $fh]; close $fh }
set used_macros {}
foreach m $::tech::macros { if {[string first $m $text] >= 0} { lappend used_macros $m } }

read_liberty $::tech::sc_lib(slow)
foreach m $used_macros { read_liberty $::tech::macro($m,slow) }
set boxes {}
if {[info exists env(PARTITIONS)]} {
    foreach p $env(PARTITIONS) {
        read_liberty build/$p/abstract/${p}_slow.lib
        read_lef build/$p/abstract/$p.lef
        lappend boxes $p
    }
}
read_lef $::tech::tech_lef $::tech::sc_lef
foreach m $used_macros { read_lef $::tech::macro($m,lef) }

# ---- cells: the technology setup's synthesis list (delay cells, scan flops,
# clock gates, three-state cells and cells lacking a view are barred).
set_dont_use $::tech::dont_use_synth

# A fix made of spare cells is synthesized from their kinds alone: SYNTH_CELLS
# names every library cell that may be used (logic, registers, ties).
if {[info exists env(SYNTH_CELLS)] && [string trim $env(SYNTH_CELLS)] ne ""} {
    set fh [open $::tech::sc_lib(slow)]
    set barred {}
    foreach {- cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} "\n[read $fh]"] {
        if {[lsearch -exact $env(SYNTH_CELLS) $cell] < 0} { lappend barred $cell }
    }
    close $fh
    set_dont_use -quiet $barred
}
set_tie_cells -high $::tech::tie_hi -low $::tech::tie_lo

# ---- registers as written: sign-off's rtl check and eqcheck pair registers by
# name and value, so none is joined, dropped for being constant, or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---- sources
foreach b $boxes { read_rtl -blackbox $b }
read_rtl -top $design {*}$files

# ---- constraints: the functional mode, with the synthesis margin on top of the
# sign-off setup uncertainty (0.23 ns, as the SDC sets it; reason in tech.tcl).
# The constraints read the grade's shared clock figures (constraints/clocks.tcl,
# and the period in design.json) from the project's root, so the root is a
# folder that they may read besides the sign-off helper's.
read_sdc -read_dir /opt/signoff -read_dir [pwd] constraints/$design/func.sdc
# A line of the constraints that fails is only a warning here, so the clock
# is checked: without it synthesis maps for area alone.
if {![llength [get_clocks -quiet clk_core]]} {
    error "synth: the constraints of $design created no clock clk_core"
}
set_clock_uncertainty -setup [expr {0.23 + $::tech::setup_margin(synth)}] [all_clocks]
# An edge-to-edge uncertainty of the constraints (paths between opposite edges
# of clk_core, the SRAM macros' falling-edge clock) replaces the clock's own,
# so the margin above would not reach those paths: they get the constraints'
# figure (0.23 ns and the duty-cycle allowance) plus the margin, from the
# shared clock figures.
source constraints/clocks.tcl
set edge_setup [::mapocho_edge_uncertainty clk_core $::clk_core_period_ns $::tech::setup_margin(synth)]
puts "synth: opposite-edge setup uncertainty $edge_setup ns on clk_core"

# The inner stages guide the equivalence proof of the RTL against this
# netlist; they do not change the netlist.
synthesize -effort $effort -stages $out/stages

# ---- results
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
# The worst path into an SRAM macro's enables, once with the opposite-edge
# uncertainty and once with the like-edge figure on those edges: the required
# times differ by the duty-cycle allowance. The netlist is written already.
set macro_pins [get_pins -quiet -hierarchical -filter "direction == input" *u_macro/*_MEN]
if {[llength $macro_pins]} {
    report_checks -to $macro_pins -path_count 1 > $out/synth_macro_path.txt
    set like_edges [expr {0.23 + $::tech::setup_margin(synth)}]
    foreach {from to} {-rise_from -fall_to -fall_from -rise_to} {
        set_clock_uncertainty -setup $like_edges $from [get_clocks clk_core] $to [get_clocks clk_core]
    }
    report_checks -to $macro_pins -path_count 1 > $out/synth_macro_path_like_edges.txt
    ::mapocho_edge_uncertainty clk_core $::clk_core_period_ns $::tech::setup_margin(synth)
    puts "synth: macro enable path with $edge_setup ns, then $like_edges ns: $out/synth_macro_path*.txt"
}
report_memories > $out/synth_memories.txt
report_results
