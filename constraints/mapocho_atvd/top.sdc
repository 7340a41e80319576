# mapocho_atvd constraints, both modes. func.sdc and shift.sdc set
# ::mapocho_sdc_mode and source this file from the project's root.
# Sign-off reads the layout flat: only ports and leaf pins are named here.
# Set ::sdc_no_drivers to 1 to leave out set_driving_cell.

if {![info exists ::mapocho_sdc_mode]} { set ::mapocho_sdc_mode func }
if {![info exists ::sdc_no_drivers]} { set ::sdc_no_drivers 0 }
set shift [expr {$::mapocho_sdc_mode eq "shift"}]
if {![info exists ::sdc_layout]} { set ::sdc_layout 0 }

# ============================================================ clocks
# The grade's clock figures (period from the design description, bounds
# derived from it) are shared with the partition.
source constraints/clocks.tcl
# clk_core: processing clock at the grade's period (140 MHz: 7.142 ns);
# clk_reg: 25 MHz register-port clock,
# asynchronous to clk_core. In shift mode both pins carry one 50 MHz tester
# clock, so the two clocks are created alike and timed together there.
create_clock -name clk_core -period [expr {$shift ? $::clk_shift_period_ns : $::clk_core_period_ns}] [get_ports clk_core]
create_clock -name clk_reg  -period [expr {$shift ? $::clk_shift_period_ns : $::clk_reg_period_ns}] [get_ports clk_reg]
set_clock_uncertainty -setup $::setup_uncertainty_ns [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold  $::hold_uncertainty_ns [get_clocks {clk_core clk_reg}]
# Paths between opposite edges (the SRAM macros' falling-edge clock) also
# carry the short phase of a 45% duty cycle (reason in clocks.tcl); in shift
# mode both pins carry the one tester clock.
if {$shift} {
    ::mapocho_edge_uncertainty {clk_core clk_reg} $::clk_shift_period_ns
} else {
    ::mapocho_edge_uncertainty clk_core $::clk_core_period_ns
}

# ============================================================ test mode
if {$shift} {
    # Scan shift: test_mode is 1 for the whole test (reset bypass, clock gates open).
    set_case_analysis 1 [get_ports test_mode]
} elseif {!$::sdc_layout} {
    # Functional mode: scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test_mode is 0 (reset synchronizers and clock gates work).
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The layout flow times the functional mode alone, so it leaves scan_en
    # free and times it from 1 ns outside: its buffer tree is then built and
    # kept short. Held at 0, the tree had grown into a 30-buffer chain that
    # missed the shift mode's 14 ns.
    set_case_analysis 0 [get_ports test_mode]
}

# ============================================================ environment
# Every input is driven by an sg13g2_buf_4, the clocks too; no library is
# named, so each corner's session takes its own view of the cell.
if {!$::sdc_no_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
# Loads: video and register outputs 20 fF, audio outputs 50 fF (the farther
# audio processor); the chain outputs go to the tester's pins, 20 fF.
set_load 0.020 [get_ports {vid* reg_ack reg_rdata[*] reg_irq scan_out[*]}]
set_load 0.050 [get_ports {aud*}]
# On-chip variation: 5% early and late on cells and nets.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ============================================================ port budgets
# Budgets count from the mean clock arrival at each clock's registers.
source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival clk_core]
set at_reg  [at_mean_arrival clk_reg]

# ---- channelizer inputs (slow corner): 3.1 ns outside
set_input_delay  {*}$at_core -max 3.1 [get_ports {iq*}]
set_input_delay  {*}$at_core -min 0.0 [get_ports {iq*}]
# ---- video to the adjacent measurement engine: 3.5 ns outside
set_output_delay {*}$at_core -max 3.5 [get_ports {vid*}]
set_output_delay {*}$at_core -min 0.0 [get_ports {vid*}]
# ---- audio to the farther audio processor: 4.2 ns outside
set_output_delay {*}$at_core -max 4.2 [get_ports {aud*}]
set_output_delay {*}$at_core -min 0.0 [get_ports {aud*}]
# ---- register port and interrupt, against clk_reg: 16 ns outside. In shift
# mode the tester drives and samples them like the scan ports, 6 ns outside
# the 20 ns tester clock.
if {$shift} { set reg_outside 6.0 } else { set reg_outside 16.0 }
set_input_delay  {*}$at_reg -max $reg_outside [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$at_reg -min 0.0  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$at_reg -max $reg_outside [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_output_delay {*}$at_reg -min 0.0  [get_ports {reg_ack reg_rdata[*] reg_irq}]

# ---- scan. Chain 9 starts in the clk_reg register port, so scan_in[9] counts
# against clk_reg; the other chain inputs and all outputs against clk_core.
# Shift mode: the 50 MHz tester gives each side 6 ns (its skew and the pads),
# 14 ns inside for the scan_en tree and the chain ends. Functional mode:
# scan_en is held at 0, and the chain ports keep the stream budgets.
if {$shift} {
    set scan_in_max 6.0; set scan_out_max 6.0
    set_input_delay {*}$at_core -max 6.0 [get_ports scan_en]
    set_input_delay {*}$at_core -min 0.0 [get_ports scan_en]
} else {
    set scan_in_max 3.1; set scan_out_max 3.5
    if {$::sdc_layout} {
        set_input_delay {*}$at_core -max 1.0 [get_ports scan_en]
        set_input_delay {*}$at_core -min 0.0 [get_ports scan_en]
        # The layout flow's scan_en counts against clk_core alone; its tree
        # into the register port's clk_reg flops is built but not timed there.
        set_false_path -from [get_ports scan_en] -to [get_clocks clk_reg]
        # Two cycles for the layout flow's scan_en tree, near the shift mode's
        # 14 ns inside, so that its hold padding leaves setup met.
        set_multicycle_path 2 -setup -from [get_ports scan_en]
        set_multicycle_path 1 -hold -from [get_ports scan_en]
        # The partitions' timing views carry no scan_en arc (held at 0 when
        # they are written), so the route to their scan_en pins is bounded
        # here: the shift mode gives it about 4 ns between the 6 ns outside
        # and the partition's own 10. The port's delay counts from the mean
        # clock arrival (about 2.4 ns at the slow corner), so 6.4 ns leaves
        # the 1 ns outside and 3 ns for the route. Release 2.2's first build
        # took 4.7 ns there, and flat timing missed shift-mode setup by
        # 0.34 ns at a partition's clock gate.
        set_max_delay -ignore_clock_latency 6.4 -from [get_ports scan_en] -to [get_pins -quiet {u_channel*/scan_en}]
    }
}
set_input_delay  {*}$at_core -max $scan_in_max [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay  {*}$at_core -min 0.0          [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay  {*}$at_reg  -max $scan_in_max [get_ports {scan_in[9]}]
set_input_delay  {*}$at_reg  -min 0.0          [get_ports {scan_in[9]}]
set_output_delay {*}$at_core -max $scan_out_max [get_ports {scan_out[*]}]
set_output_delay {*}$at_core -min 0.0           [get_ports {scan_out[*]}]

# ============================================================ exceptions
# ---- asynchronous resets: asserted at any time, released inside through the
# reset synchronizers. The assertion keeps a bound of one clk_core period from
# the pin to every reset pin it reaches (the bypass in test mode too, where
# the period is the tester's 20 ns); no hold.
set reset_bound [expr {$shift ? $::clk_shift_period_ns : $::clk_core_period_ns}]
# bound on the asynchronous assertion of rst_core_n (reason above)
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_core_n]
# no hold on the asynchronous assertion of rst_core_n (reason above)
set_false_path -hold -from [get_ports rst_core_n]
# bound on the asynchronous assertion of rst_reg_n (reason above)
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_reg_n]
# no hold on the asynchronous assertion of rst_reg_n (reason above)
set_false_path -hold -from [get_ports rst_reg_n]

# ---- the top's own reset retiming. Each synchronizer's output is its last
# stage ANDed with its input, so core_reset_n rises with its last stage, but
# the top's retiming gates (north and south strip) pass that rise only one
# edge later, from their own stages, whose path to the registers stays timed (the assertion
# release_from_last_stage of the reset synchronizer checks this in every
# bench run). The direct path from core_reset_n's last stage through that
# gate to the top's reset pins and clock-gate test enables carries only
# assertions, which must reach every register well inside the 16-cycle
# minimum reset: we bound it at two cycles, as the partition does, without
# hold. The partitions' rst_core_n pins are not among these ends and
# stay timed, so every partition leaves reset on the same edge.
if {!$shift} {
    set retiming_gates [get_pins {u_top_reset.g_gate.u_release_gate/A u_io_reset.g_gate.u_release_gate/A}]
    # bound on assertions through the top's retiming gates (reason above)
    set_max_delay -ignore_clock_latency $::reset_assert_bound_ns -from [get_cells {u_core_reset.stage_q*}] -through $retiming_gates
    # no hold through the top's retiming gates (reason above)
    set_false_path -hold -from [get_cells {u_core_reset.stage_q*}] -through $retiming_gates
}

# ---- functional crossings between clk_reg and clk_core: a four-phase
# handshake whose levels pass synchronizers, with address, data and read data
# held stable while they do (see the interface document, "Register port"). Each crossing keeps a bound
# of one clk_core period, clock latency aside, and no hold, in both modes. The
# bound ends at the data pins (D) of the capturing registers, so the scan step
# of chain 9 (clk_reg flop -> lockup latch -> clk_core flop's SCD) is the one
# path that the two clocks time together in shift mode. In functional mode
# that step is a crossing too, since the clocks are unrelated there, so the
# bound also ends at the clk_core registers' scan data pins (SCD).
set d_core [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "direction == input && name == D"]
if {!$shift} {
    set d_core [concat $d_core [get_pins -quiet -of_objects [all_registers -clock clk_core -edge_triggered] -filter "direction == input && name == SCD"]]
}
set d_reg  [get_pins -of_objects [all_registers -clock clk_reg -edge_triggered]  -filter "direction == input && name == D"]
# clk_reg -> clk_core crossing bound (reason above)
set_max_delay -ignore_clock_latency $::clk_core_period_ns -from [get_clocks clk_reg] -to $d_core
# clk_reg -> clk_core crossing: no hold (reason above)
set_false_path -hold -from [get_clocks clk_reg] -to $d_core
# clk_core -> clk_reg crossing bound (reason above)
set_max_delay -ignore_clock_latency $::clk_core_period_ns -from [get_clocks clk_core] -to $d_reg
# clk_core -> clk_reg crossing: no hold (reason above)
set_false_path -hold -from [get_clocks clk_core] -to $d_reg

# ---- SRAM read data: every SRAM wrapper clocks its macro on the falling edge
# of clk_core, and captures a read's data into rdata_q on the second rising
# edge after the macro's, a cycle and a half later. The first rising edge
# never captures a read's data: rdata_q loads only in the cycle after a
# read, and the wrapper asserts that no read (single-port: no access) comes
# in the cycle after a read, in every simulation. So the path from the
# macro's read clock pin to rdata_q has two rising edges; hold stays on the
# edge before the launch.
foreach {sram_master sram_clock_pin} {RM_IHPSG13_1P_512x32_c2_bm_bist A_CLK RM_IHPSG13_2P_512x32_c2_bm_bist B_CLK} {
    foreach sram_macro [get_cells -hierarchical * -filter "ref_name == $sram_master"] {
        set sram_prefix [string range [get_full_name $sram_macro] 0 end-[string length u_macro]]
        # read path to the second rising edge after the falling-edge read (reason above)
        set_multicycle_path 2 -setup -from [get_pins [get_full_name $sram_macro]/$sram_clock_pin] -to [get_cells "${sram_prefix}rdata_q*"]
        # hold of that path on the edge before the read (reason above)
        set_multicycle_path 1 -hold  -from [get_pins [get_full_name $sram_macro]/$sram_clock_pin] -to [get_cells "${sram_prefix}rdata_q*"]
    }
}

# SRAM self-test port: the wrappers tie every *_BIST_* pin of the kit SRAMs to
# 0 (no self-test in this design), the BIST clock too, so its setup and hold
# checks have no clock. The same constant here keeps those pins out of the
# unconstrained endpoints.
foreach sram_macro [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
    # self-test pins tied to 0 in the SRAM wrappers (reason above)
    set_case_analysis 0 [get_pins -of_objects $sram_macro -filter "direction == input && name =~ *_BIST_*"]
}
