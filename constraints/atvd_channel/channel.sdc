# atvd_channel constraints, both modes. func.sdc and shift.sdc set
# atvd_sdc_mode and source this file from the project's root.
# Sign-off reads the layout flat: only ports and leaf pins are named here.
# Set ::sdc_no_drivers to 1 to leave out set_driving_cell, and ::sdc_timing_view
# to 1 for the timing views that the top reads.

if {![info exists ::atvd_sdc_mode]} { set ::atvd_sdc_mode func }
if {![info exists ::sdc_no_drivers]} { set ::sdc_no_drivers 0 }
if {![info exists ::sdc_timing_view]} { set ::sdc_timing_view 0 }
if {![info exists ::sdc_layout]} { set ::sdc_layout 0 }

# ============================================================ clock clk_core
# The grade's clock figures (period from the design description, bounds and
# the boundary budget derived from it) are shared with the top.
source constraints/clocks.tcl
# Processing clock at the grade's period (140 MHz: 7.142 ns); in shift mode
# the 50 MHz tester clock.
if {$::atvd_sdc_mode eq "shift"} { set clk_core_period $::clk_shift_period_ns } else { set clk_core_period $::clk_core_period_ns }
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup $::setup_uncertainty_ns [get_clocks clk_core]
set_clock_uncertainty -hold $::hold_uncertainty_ns [get_clocks clk_core]
# Paths between opposite edges (the SRAM macros' falling-edge clock) also
# carry the short phase of a 45% duty cycle (reason in clocks.tcl).
::mapocho_edge_uncertainty clk_core $clk_core_period

# ============================================================ test mode
if {$::atvd_sdc_mode eq "shift"} {
    # Scan shift: test_mode is 1 for the whole test (reset bypass, clock gates open).
    set_case_analysis 1 [get_ports test_mode]
} elseif {!$::sdc_layout} {
    # Functional mode: scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test_mode is 0 (reset synchronizers and clock gates work).
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The layout flow times the functional mode alone, so it leaves scan_en
    # free (see the scan ports below): its port buffer and tree are then
    # built, and its hold is repaired as the shift mode needs.
    set_case_analysis 0 [get_ports test_mode]
}

# ============================================================ environment
# Every input is driven as by the top's sg13g2_buf_4, the clock too. No
# library is named: each corner's session takes its own view of the cell.
if {!$::sdc_no_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
# Outputs drive the top's wires to the south strip's port registers, up to
# 2.5 mm for a corner channel. The top's extraction found up to 390 fF there,
# which broke the 300 fF limit of the port buffers that repair had sized for
# 20 fF, so the outputs are sized for 400 fF.
set_load 0.400 [all_outputs]
# On-chip variation: 5% early and late on cells and nets.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ============================================================ port budgets
# Budgets count from the mean clock arrival at the registers (signoff's helper).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Functional budget of every clk_core port: the period less the inside share
# of one port register and its port buffer (derivation in clocks.tcl). The
# outside share is the top's route, its driving register's clock-to-output or
# its capture register's setup.
# Minimum delays are 0: a register at the other end launches at the mean edge.
# In shift mode the same absolute budgets stand (20 ns leaves more inside).
set port_in_max $::boundary_budget_ns
set port_out_max $::boundary_budget_ns

# ---- stream: channelizer in, video and audio out
set_input_delay  {*}$outside -max $port_in_max  [get_ports {iq_data[*] iq_valid}]
set_input_delay  {*}$outside -min 0.0           [get_ports {iq_data[*] iq_valid}]
set_output_delay {*}$outside -max $port_out_max [get_ports {vid_* aud_*}]
set_output_delay {*}$outside -min 0.0           [get_ports {vid_* aud_*}]

# ---- register bus from the top (one request at a time)
set_input_delay  {*}$outside -max $port_in_max  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -min 0.0           [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $port_out_max [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0           [get_ports {cfg_ack cfg_rdata[*]}]

# ---- correlator read port
set_input_delay  {*}$outside -max $port_in_max  [get_ports {gcr_lock gcr_rd_req gcr_rd_addr[*]}]
set_input_delay  {*}$outside -min 0.0           [get_ports {gcr_lock gcr_rd_req gcr_rd_addr[*]}]
set_output_delay {*}$outside -max $port_out_max [get_ports {gcr_rd_data[*] gcr_rd_valid gcr_done}]
set_output_delay {*}$outside -min 0.0           [get_ports {gcr_rd_data[*] gcr_rd_valid gcr_done}]

# ---- events to the top's IRQ_STATUS
set_output_delay {*}$outside -max $port_out_max [get_ports {evt_*}]
set_output_delay {*}$outside -min 0.0           [get_ports {evt_*}]

# ---- reset: the top's reset synchronizer releases rst_core_n synchronously
# to clk_core (see the interface document, "Channel partition ports"), so it is an ordinary timed input here: its
# recovery and removal checks are timed like data.
set_input_delay  {*}$outside -max $port_in_max  [get_ports rst_core_n]
set_input_delay  {*}$outside -min 0.0           [get_ports rst_core_n]

# The synchronizer's output gate passes rst_core_n on to every register's
# reset pin and to the clock gates' test enables (open in reset), but only as
# it falls. A rise reaches them one edge later through the retiming register,
# whose own recovery and removal stay timed (the assertion
# release_from_last_stage of the reset synchronizer checks this in every
# bench run). So in functional mode the port's direct paths to the other
# reset pins and the test enables carry only the asynchronous assertion,
# which must reach every register well inside the 16-cycle minimum reset: we
# bound it at two cycles and drop its hold check.
if {$::atvd_sdc_mode eq "func"} {
    if {$::sdc_timing_view} {
        # The timing view for the top keeps only the retiming register's
        # check on rst_core_n, since the assertion's bound inside is the
        # partition's own. The view's writer drops exceptions that name a
        # -through or -to, so the gate's arc is disabled instead (reason above).
        set_disable_timing -from A -to X [get_cells u_reset.g_gate.u_release_gate]
    } else {
        # bound on the asynchronous assertion through the gate (reason above)
        set_max_delay -ignore_clock_latency $::reset_assert_bound_ns -from [get_ports rst_core_n] -through [get_pins u_reset.g_gate.u_release_gate/A]
        # no hold on the asynchronous assertion through the gate (reason above)
        set_false_path -hold -from [get_ports rst_core_n] -through [get_pins u_reset.g_gate.u_release_gate/A]
    }
}

# ---- scan
# scan_in/scan_out join the top's chains. In shift mode they and scan_en are
# timed against the 50 MHz tester clock with half the period outside (tester
# skew, pads and the top's wires), 10 ns inside for the scan_en buffer tree
# and the chain ends. In functional mode scan_en is held at 0, and scan_in
# and scan_out take the functional budget of any port.
if {$::atvd_sdc_mode eq "shift"} {
    set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[*] scan_en}]
    set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[*] scan_en}]
    set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]
} else {
    set_input_delay  {*}$outside -max $port_in_max  [get_ports {scan_in[*]}]
    set_input_delay  {*}$outside -min 0.0           [get_ports {scan_in[*]}]
    set_output_delay {*}$outside -max $port_out_max [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0.0           [get_ports {scan_out[*]}]
    if {$::sdc_layout} {
        set_input_delay {*}$outside -max 1.0 [get_ports scan_en]
        set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
        # Two cycles for the layout flow's scan_en tree, near the shift
        # mode's 10 ns inside, so that its hold padding leaves setup met.
        set_multicycle_path 2 -setup -from [get_ports scan_en]
        set_multicycle_path 1 -hold -from [get_ports scan_en]
    }
}

# ============================================================ exceptions
# SRAM read data: every SRAM wrapper clocks its macro on the falling edge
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
