# atvd_channel floorplan: outline, the SRAM column on the east edge, keep-outs
# and pins. Sourced by flow/stages/floorplan.tcl after the netlist is linked.
#
# Figures (um): die 771.42 x 1583. SRAMs turned R270 so that their pins, on the
# bottom edge in R0, face west into the logic:
#   2P delay line   685.49 x 219.77 -> 219.77 wide, 685.49 tall, at the south
#   1P GCR bank x2  416.64 x 191.34 -> 191.34 wide, 416.64 tall, above it
# Stacked flush east with 12 um between them: 685.49 + 2 x 416.64 + 2 x 12
# = 1542.8 um of the 1568.7 um core height, leaving some 26 um of rows at
# the north-east. The logic takes the west 771.42 - 219.8 - 12 (west halo) =
# 540 um strip (0.85 mm2) and the 28 um strip beside the 1P banks.

fp_outline $::setup(die) $::setup(core_space)

lassign [dict values $::setup(macro_halo)] halo_west halo_other
set sram_gap [expr {2 * $halo_other}]
set ::fp_macros [fp_macro_column_east $::setup(macro_column) $::setup(macro_orient) $sram_gap]
fp_macro_keepouts $::fp_macros $halo_west $halo_other

# Pins over the logic only: from the west corner to the SRAM column's halo.
set logic_x1 [expr {[lindex $::setup(die) 2] - 219.77 - $halo_west - 10}]
fp_pins $::setup(pins_south) $::setup(pins_north) 10 $logic_x1 \
    $::tech::layers(partition,pin_layers_h) $::tech::layers(partition,pin_layers_v)
