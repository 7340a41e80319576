# The grade's clock figures, shared by both levels' constraints and by the
# flat timing script, each read from the project's root.
#
# The clk_core period is the design description's (design.json, the clock of
# port clk_core): the figure that the sign-off command also gives every bench
# run, so it is written once. Every other figure here is derived from it, and
# the partition's design description must carry the same period (make
# period-check compares them).

proc ::mapocho_core_period {path} {
    if {![file exists $path]} { error "clocks.tcl: $path is missing" }
    set fh [open $path r]
    set text [read $fh]
    close $fh
    if {![regexp {"port"\s*:\s*"clk_core"\s*,\s*"period_ns"\s*:\s*([0-9]+(\.[0-9]+)?)} $text -> period]} {
        error "clocks.tcl: no clk_core period_ns in $path"
    }
    return $period
}

# functional clk_core period in ns (140 MHz grade: 7.142)
set ::clk_core_period_ns [::mapocho_core_period design.json]
# scan shift: both clock pins carry the 50 MHz tester clock
set ::clk_shift_period_ns 20.0
# register port: 25 MHz, asynchronous to clk_core
set ::clk_reg_period_ns 40.0

# Asynchronous reset assertion through a release gate: two clk_core cycles,
# well inside the 16-cycle minimum reset (reasons in the SDC files).
set ::reset_assert_bound_ns [expr {2.0 * $::clk_core_period_ns}]

# Boundary budget of every partition port, from the mean clock arrival. Every
# port is registered inside the partition, so the inside share is one
# register and the port buffer:
#   clock-to-output or setup of the port register          0.45 ns
#   wire and port buffer (400 fF output load)               0.60 ns
#   output slew into the top's wire, input slew in          0.30 ns
#   setup uncertainty                                        0.23 ns
#   together 1.58 ns, taken as 1.60 ns
# Measured on the flow's extraction at the slow corner (path study, run
# R030), uncertainty included: release 3.0's layout at 130 MHz took at most
# 1.52 ns inside on an input (cfg_wdata to its register) and less than
# 1.49 ns on every output; release 3.0's RTL laid out at 140 MHz took 1.43 ns
# on an input and 1.49 ns on an output (a scan chain's last flop to
# scan_out, which takes the functional budget). 1.60 ns covers each of
# them, by 0.08 ns at the least, which is left for sign-off's extraction.
# A boundary path that used both shares whole would still keep the flat
# setup floor of +0.20 ns, so the outside share is the period less the
# inside share and the floor, rounded down to 0.1 ns:
# 7.142 - 1.60 - 0.20 = 5.342, written 5.3 ns.
set ::boundary_inside_ns 1.60
set ::flat_setup_floor_ns 0.20
set ::boundary_budget_ns [expr {floor(($::clk_core_period_ns - $::boundary_inside_ns - $::flat_setup_floor_ns) * 10.0 + 1e-6) / 10.0}]
