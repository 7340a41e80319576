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

# ---- duty cycle
# Every SRAM wrapper clocks its macro on the falling edge of clk_core, so
# paths run between opposite edges of the clock: a macro's inputs have the
# high phase from their registers, and a read has a cycle and a half, of
# which one phase, to its capture register. The block asks of its clock pins
# that each phase lasts at least 45% of the period (3.214 ns of 7.142 ns,
# 3.461 ns at the specification's 130 MHz, 9.0 ns of the 20 ns shift clock).
# A path between opposite edges is therefore timed with the short phase:
# 5% of the period (0.357 ns in func, 1.0 ns in shift) on top of the 0.23 ns
# setup uncertainty, which an edge-to-edge uncertainty replaces in SDC, so
# the figure set here is the sum. Paths between like edges keep 0.23 ns.
# Hold between opposite edges is checked against an edge half a period
# before the launch, which leaves far more slack than the duty cycle can
# take, so the hold figure stays 0.05 ns. It is set here alike because the
# edge-to-edge entry replaces the clock's own for both checks.
set ::duty_min_fraction 0.45
set ::setup_uncertainty_ns 0.23
set ::hold_uncertainty_ns 0.05

# the allowance of a clock of the given period: the phase lost at 45%
proc ::mapocho_duty_allowance {period} {
    return [expr {(0.5 - $::duty_min_fraction) * $period}]
}

# Opposite-edge uncertainty among the named clocks, which share one period
# (func: clk_core alone; shift: both pins carry the one tester clock), with
# the given extra setup uncertainty on top (0 in the constraints; the
# synthesis stage adds its own margin).
proc ::mapocho_edge_uncertainty {clocks period {extra_setup 0.0}} {
    set setup [expr {$::setup_uncertainty_ns + [::mapocho_duty_allowance $period] + $extra_setup}]
    foreach from $clocks {
        foreach to $clocks {
            set_clock_uncertainty -setup $setup -rise_from [get_clocks $from] -fall_to [get_clocks $to]
            set_clock_uncertainty -setup $setup -fall_from [get_clocks $from] -rise_to [get_clocks $to]
            set_clock_uncertainty -hold $::hold_uncertainty_ns -rise_from [get_clocks $from] -fall_to [get_clocks $to]
            set_clock_uncertainty -hold $::hold_uncertainty_ns -fall_from [get_clocks $from] -rise_to [get_clocks $to]
        }
    }
    set ::edge_setup_uncertainty_ns $setup
    return $setup
}
