# mapocho_atvd: the top level's own settings (sourced by every stage).

set ::setup(level) top
set ::setup(partitions) {atvd_channel}

# ---- outline
# Width 2 x 30 + 4 x 771.42 + 3 x 17.70 = 3,198.78 um, rounded to 3,200. Height
# 2 x 30 + 79.38 (south strip) + 18.90 + 1,583 (partitions) + about 10 +
# 238.14 (north strip) = 1,989.4 um, rounded to 1,990. 6.368 mm2 at 1.61:1.
# The 30 um margin keeps the pins' and supply straps' ends clear of the core.
set ::setup(die) {0 0 3200 1990}
set ::setup(core_space) 30.0

# ---- strips and partition row, in rows of 3.78 um from the core's edges
# South strip 80 um: 21 rows (79.38 um). North strip 63 rows (238.14 um).
# The 1,610.28 um between them hold the 1,583 um partitions with 5 rows
# (18.90 um) below and 8.38 um above, both for routing only.
set ::setup(south_rows) 21
set ::setup(north_rows) 63
set ::setup(south_gap_rows) 5
# At most 35 um between partitions. Each partition's x is rounded down to the
# 0.48 um Metal4 track pitch so that its south and north pins stay on track:
# a step of 789.12 um (1,644 tracks), which makes each channel 17.70 um, and
# four partitions of 771.42 um then end 0.90 um inside the core's east edge.
set ::setup(channel_width) 17.75

# ---- south strip: the stream port registers and their repeaters, their
# reset retiming register, and the clk_core reset synchronizer, which stands
# between its pin at the south edge and the partitions' reset pins on their
# south edges. Left free, the placer drew it into the north strip, and its
# release reached the partitions 0.68 ns late after the first global route.
set ::setup(south_strip) {u_io.* u_io_reset.* u_core_reset.*}

# ---- profile SRAMs: north core edge, pins facing south (R0)
set ::setup(sram_master) RM_IHPSG13_1P_512x32_c2_bm_bist
set ::setup(sram_halo) {pins 12 other 6}

# ---- pins
# Stream fields in the neighbours' order; the ports' widths come from the
# netlist.
set ::setup(video_fields) {luma hsync vsync field valid}
set ::setup(channelizer_fields) {data valid}
set ::setup(audio_fields) {left right valid}
# Stream pins 4.8 um apart (ten Metal4 tracks), the register port 2.52 um
# apart (six Metal3 tracks): its 86 pins take 214 um of the north strip's
# height on the west edge.
set ::setup(pin_pitch) 4.8
set ::setup(west_pin_pitch) 2.52

# ---- placement
# The north strip's rows come out some 59% full after the scan swap, so the
# target leaves room for the repairs.
set ::setup(density) 0.70
set ::setup(scan_chains) 2
# The first chain starts with the register port's clk_reg flops, passes a
# lockup latch into clk_core and is chain 9 (scan_in[9] to scan_out[9]). The
# second, all clk_core, is chain 8. Chains 0 to 7 pass through the partitions.
set ::setup(scan_clock_order) {clk_reg clk_core}
set ::setup(scan_ports) {9 8}
# Chain 8 ends in the south strip and its port is at the north-west corner.
# The serpentine's last band ran west or east with the count of bands, and
# ending at the south-east corner left 5 mm to the port, -0.41 ns at
# placement; the last band now runs towards the port's side.
set ::setup(scan_end_at_port) 1

# ---- spare cells (the plan, Spare cells)
# The grid takes the rows that no region fences, which leaves the north
# strip alone: the south strip holds port registers and their repeaters
# only, and the partition row has no rows. Tiles of about 230 x 238 um give
# one row of clusters across the strip, beside the profile SRAMs.
set ::setup(spare_mix) {
    sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_and2_1 1  sg13g2_or2_1 1
    sg13g2_xor2_1 2  sg13g2_xnor2_1 1  sg13g2_a21oi_1 2  sg13g2_o21ai_1 1
    sg13g2_mux2_1 1  sg13g2_inv_1 2  sg13g2_buf_1 1  sg13g2_sdfrbpq_1 1
}
set ::setup(spare_pitch) {230 238}

# ---- power grid
# TopMetal2 straps are the supply pins, from the west to the east die edge,
# fed at both ends. The top's share of the static drop is 1.5% of 1.2 V,
# 18 mV. A strap fed at both ends and loaded along its length drops I R / 8
# at its middle: for 0.25 A shared by 20 straps per net, 10 um wide every
# 100 um, 12.5 mA x 4.8 ohm / 8 = 7.5 mV. VSS and VDD are centred at
# y = 40 and 90 um (then every 100 um), so both cross the south strip, and
# the 40 um between neighbours keeps the 5 um that TM2.bR asks beside lines
# over 5 um wide. TopMetal1 and Metal5 straps as in the partition.
set ::setup(pdn) {
    tm2_width 10.0 tm2_pitch 100.0 tm2_offset 10.0
    tm1_width 2.2 tm1_pitch 50.0 tm1_offset 10.0
    m5_width 1.4 m5_pitch 52.92 m5_offset 1.89
    rail_width 0.44
}

# ---- ECO stage
# Flat timing holds the top's register paths to +0.20 ns. In a development
# build of release 4.2 sign-off read the correlator's profile write data
# (index_q to sram_wdata_q, behind a chain of four buf_1 repeaters) at
# +0.156 ns, 0.195 ns below the flow's extraction after the ECO round
# (+0.351 ns). So the top's ECO round repairs to 0.45 ns: the floor, that
# difference and 0.06 ns for the spread between builds.
set ::setup(eco_setup_target) 0.45

# ---- hold margin on the output ports, in the flow alone
# The top alone counts its port budgets from the mean clock arrival at its
# own registers, which at the fast corner lies about 0.13 ns before the mean
# of both levels' registers that flat timing counts from (trial build of
# 8ac2cee), so outputs passed hold here and had 0.02 ns in flat timing. The
# flow holds them to that and 0.07 ns more, since flat timing wants 0.05 ns
# (0.15 gave 0.069 ns in a trial build). Sign-off's constraints are unchanged.
set ::setup(output_hold_margin) 0.20
proc level_after_constraints {} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} { return }
    set ports [get_ports {vid* aud* scan_out[*]}]
    set_output_delay {*}[at_mean_arrival clk_core] -min [expr {-$::setup(output_hold_margin)}] $ports
}

# ---- cells that a stage adds
# Repeaters and tie cells of the stream port registers join the south strip.
source flow/lib/top_strips.tcl
proc level_new_cells {} { top_strip_join }

# ---- long nets, once the cells have places and before any repair
# Reset trees of at most 6 loads a buffer, and a buffer at the driver of
# every net over 1 mm, or over 600 um from a partition's output. A repair
# limit on wire length (repair_design -max_wire_length) of 600 um put
# repeaters on 646 nets and left the route with shorts, and one of 1 mm
# left 174 antenna faults after the route (trial builds).
source flow/lib/top_long_nets.tcl
proc level_after_first_placement {} {
    set block [ord::get_db_block]
    set partition [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $::setup(partitions) ? $inst : [continue]}}] 0]
    top_reset_tree [[$partition findITerm rst_core_n] getNet] core_reset_tree sg13g2_buf_16 sg13g2_buf_8 6
    set gate [$block findInst u_top_reset.g_gate.u_release_gate]
    if {$gate eq "NULL"} { error "reset tree: u_top_reset.g_gate.u_release_gate is missing" }
    top_reset_tree [[$gate findITerm X] getNet] top_reset_tree sg13g2_buf_16 sg13g2_buf_8 6
    top_long_net_drivers sg13g2_buf_8 1000.0 600.0
    top_scan_en_branch sg13g2_buf_16
    global_connect
}

# ---- scan_en to the partitions: a branch of its own
# Behind its port buffer scan_en splits at once: one fixed buffer drives the
# partitions' scan_en pins, another the tree to the top's scan flops and
# clock gates. Both are kept from the repairs, which otherwise fold the four
# pins into that tree: the route then ran through 15 buf_2 stages, built
# against the 5.4 ns that the bound leaves before the tree, and the tree
# stage's setup repair opened on it at -0.92 ns, with the correlator's lanes
# left deep (release 2.2 and trial builds).
proc top_scan_en_branch {cell} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::setup(partitions)} { lappend pins [$inst findITerm scan_en] }
    }
    set net [[lindex $pins 0] getNet]
    foreach pin $pins {
        if {[$pin getNet] ne $net} { error "scan_en branch: the partitions' scan_en pins are on different nets" }
    }
    if {[llength [$net getBTerms]]} { error "scan_en branch: [$net getName] has no port buffer" }
    set driver [top_driver $net]
    if {$driver eq ""} { error "scan_en branch: [$net getName] has no driver" }
    lassign [$driver getAvgXY] ok x y
    set loads [lmap iterm [$net getITerms] {expr {$iterm eq $driver ? [continue] : $iterm}}]

    set partitions [top_buffer $cell scan_en_partitions $x $y]
    set partitions_net [odb::dbNet_create $block scan_en_partitions_net]
    set flops [top_buffer $cell scan_en_flops $x $y]
    set flops_net [odb::dbNet_create $block scan_en_flops_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect [expr {$iterm in $pins ? $partitions_net : $flops_net}]
    }
    foreach {buffer out} [list $partitions $partitions_net $flops $flops_net] {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
    }
    set_dont_touch [get_cells {scan_en_partitions scan_en_flops}]
    flow_note "scan_en branch: [llength $pins] partition pins and [expr {[llength $loads] - [llength $pins]}] other loads split behind [$net getName]"
}

# ---- antenna diodes at the partitions' edges
# The partitions' abstracts carry no antenna values, so the router can't see
# the gates behind a partition input or the missing diffusion behind a
# partition output. A diode goes beside every partition input pin and beside
# every gate input that a partition output drives, then the placer makes
# them legal.
proc level_before_global_route {} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster [lindex $::tech::antenna_cell 0]]
    set diode_pin [lindex $::tech::antenna_cell 1]
    # A diode beside a south strip register, or beside a partition's south
    # pin, joins the strip's group. Outside it, legalisation moved such
    # diodes to the north strip, and the repair of their nets then ran
    # 1.8 mm north and back (slew 2.83 ns against 2.51 at sign-off, trial
    # build of f85cfbd).
    set south [$block findGroup south_strip]
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [lsearch -exact [flow_partitions] [$master getName]] < 0} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
            # each place with the group that the diode must stay in
            set places {}
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                set box [$iterm getBBox]
                lappend places [list $box [expr {[$box yMax] < $middle ? $south : "NULL"}]]
            } else {
                foreach sink [$net getITerms] {
                    if {[[$sink getMTerm] getIoType] ne "INPUT" || [[$sink getInst] getMaster] eq $master} { continue }
                    if {[[[$sink getInst] getMaster] isBlock]} { continue }
                    lappend places [list [[$sink getInst] getBBox] [[$sink getInst] getGroup]]
                }
            }
            foreach place $places {
                lassign $place box group
                set cell [odb::dbInst_create $block $diode "partition_antenna_$count"]
                $cell setLocation [$box xMin] [$box yMin]
                $cell setPlacementStatus PLACED
                [$cell findITerm $diode_pin] connect $net
                if {$group ne "NULL"} { $group addInst $cell }
                incr count
            }
        }
    }
    global_connect
    detailed_placement
    flow_note "partition edges: $count antenna diodes"
}
