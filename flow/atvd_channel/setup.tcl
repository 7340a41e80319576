# atvd_channel: the channel partition's own settings (sourced by every stage).

set ::setup(level) partition

# ---- outline (fixed at the RTL freeze from the measured area at 62%)
# At the freeze of release 4.2 the placed partition holds about 547,000 um2
# of standard cells (546,982 to 547,399 in outlines 26, 32 and 38 sites
# wider than release 4.0's). At 61.75%, the middle of the floorplan check's
# window of 61.5% to 62.0%, that needs some 886,000 um2 beside the SRAMs'
# 310,090. The SRAM column (1,542.8 um) keeps the 415 rows (1,568.7 um of
# core), so the core grows by 23 sites to 762.72 um: a die of
# 771.42 x 1,583 um.
set ::setup(die) {0 0 771.42 1583}
# Core margin: no ring in a partition (its grid is straps only), so a few um
# for the pins' keep-out and the outer rails' vias. Rows snap to 3.78 um.
set ::setup(core_space) 4.0

# ---- SRAMs: east column, pins facing west (R270), south to north in this order
set ::setup(macro_column) {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}
set ::setup(macro_orient) R270
# Halo round each SRAM: rows are cut back this far (um). The west side, where
# the pins are, gets the wider one so that the router reaches all 100-odd pins.
set ::setup(macro_halo) {west 12 other 6}

# ---- pins (place_pins regions): stream on the south, the rest on the north
set ::setup(pins_south) {clk_core rst_core_n iq_data* iq_valid vid_* aud_*}
set ::setup(pins_north) {cfg_* gcr_* evt_* scan_* test_mode}

# ---- placement
set ::setup(density) 0.62
set ::setup(scan_chains) 2
# Tied inputs share a tie cell, eight loads at most (the library's fanout
# limit) within 60 um.
set ::setup(tie_share) {8 60.0}

# ---- spare cells (the plan, Spare cells)
# A grid cluster is 17 spares with five tielo and one tiehi, 261 um2. Tiles
# of about 258 x 425 um give three columns by four, and the four on the SRAM
# column have no room: 8 clusters, 2,090 um2.
set ::setup(spare_mix) {
    sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_and2_1 1  sg13g2_or2_1 1
    sg13g2_xor2_1 2  sg13g2_xnor2_1 1  sg13g2_a21oi_1 2  sg13g2_o21ai_1 1
    sg13g2_mux2_1 1  sg13g2_inv_1 2  sg13g2_buf_1 1  sg13g2_sdfrbpq_1 1
}
set ::setup(spare_pitch) {258 425}
# Two blocks beside the AGC for its next fixes, each about half of DR-30's
# (214 cells, now in the RTL): 127 spares, 33 tielo and one tiehi, about 39
# um square. They stand side by side, 22 um east and west of the AGC's
# centre, so that a fix of DR-30's size can use both and still keep its
# deep chains short. Four buffers of each drive, since release 2.3's fix
# needed seven for fanout alone.
set ::setup(spare_extra) {name agc cells u_agc.* clusters 2 reach 44.0}
set ::setup(spare_extra_mix) {
    sg13g2_nand2_1 34  sg13g2_nor2_1 19  sg13g2_o21ai_1 15  sg13g2_a21oi_1 13
    sg13g2_inv_1 13  sg13g2_or2_1 7  sg13g2_xor2_1 5  sg13g2_xnor2_1 5
    sg13g2_and2_1 3  sg13g2_mux2_1 3  sg13g2_buf_1 4  sg13g2_buf_2 4
    sg13g2_sdfrbpq_1 2
}

# ---- power grid (partition: Metal1 rails, Metal5 and TopMetal1 straps)
# Static IR drop share 1.5% of 1.2 V = 18 mV. The straps, VDD and VSS each:
#   TopMetal1 (the supply pins) 2.2 um wide every 50 um across the die;
#   Metal5 1.4 um wide every 52.92 um (14 rows), half a pitch (7 rows) between
#   VDD and VSS, each centred on the middle of a row (offset 1.89 um): over a
#   rail of the other net it would stop that rail's via stacks up to
#   TopMetal1, and the grid builder reported those rails unconnected. At an
#   offset of 1.2 um the stacks' Metal5 pads stood 0.19 um from the strap,
#   which broke Metal5 spacing 742 times.
# Rails alone at 50 um from stack to stack drop well under 1 mV; the straps
# carry some 0.1 A over 1.6 mm, fed along their whole length from the top.
set ::setup(pdn) {
    tm1_width 2.2 tm1_pitch 50.0 tm1_offset 10.0
    m5_width 1.4 m5_pitch 52.92 m5_offset 1.89
    rail_width 0.44
}

# ---- ECO stage
# Flat timing holds the partition's own register paths to +0.20 ns at
# sign-off. Sign-off's flat timing read the deepest of them, the VSB's
# product sum, 0.086 ns below the flow's extraction (run R031), and the
# routing margin of 0.25 ns had left it at +0.169 ns there. So the ECO stage
# repairs the partition to 0.35 ns on the flow's extraction: the floor, that
# difference and 0.06 ns for the spread between builds.
set ::setup(eco_setup_target) 0.35
