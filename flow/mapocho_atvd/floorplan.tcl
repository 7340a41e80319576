# mapocho_atvd floorplan: strips, partition row, SRAMs, keep-outs and pins.
source flow/lib/top_pins.tcl

fp_outline $::setup(die) $::setup(core_space)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu2um [$core xMin]]
set core_y0 [dbu2um [$core yMin]]
set core_x1 [dbu2um [$core xMax]]
set core_y1 [dbu2um [$core yMax]]
set row_height 3.78
set south_top [expr {$core_y0 + $::setup(south_rows) * $row_height}]
set north_bottom [expr {$core_y1 - $::setup(north_rows) * $row_height}]
flow_note [format "south strip %.2f to %.2f, north strip %.2f to %.2f" $core_y0 $south_top $north_bottom $core_y1]

# ---- partitions: one row from the west core edge, channel 0 first
set partitions {}
foreach master $::setup(partitions) { lappend partitions {*}[fp_insts_of $master] }
if {[llength $partitions] != 4} { error "floorplan: [llength $partitions] partitions found, 4 expected" }
set partition_y [expr {$south_top + $::setup(south_gap_rows) * $row_height}]
set index 0
foreach inst $partitions {
    lassign [fp_oriented_size $inst R0] width height
    set x [expr {floor(($core_x0 + $index * ($width + $::setup(channel_width))) / 0.48) * 0.48}]
    $inst setOrient R0
    $inst setLocation [um $x] [um $partition_y]
    $inst setPlacementStatus FIRM
    flow_note [format "partition %s at %.2f %.2f, %.2f x %.2f" [$inst getName] $x $partition_y $width $height]
    incr index
}
set partition_top [expr {$partition_y + $height}]
if {$partition_top > $north_bottom} { error "floorplan: the partitions reach into the north strip" }

# ---- profile SRAMs: side by side on the die's centre line, flush north
# The correlator that uses them then sits mid-die, about equally far from the
# four partitions' read ports.
set sram_other [dict get $::setup(sram_halo) other]
set sram_pins [dict get $::setup(sram_halo) pins]
set srams [fp_insts_of $::setup(sram_master)]
if {[llength $srams] != 2} { error "floorplan: [llength $srams] profile SRAMs found, 2 expected" }
set centre [expr {([lindex $::setup(die) 0] + [lindex $::setup(die) 2]) / 2.0}]
lassign [fp_oriented_size [lindex $srams 0] R0] sram_width sram_height
set sram_y [expr {$core_y1 - $sram_height}]
set sram_x [list [expr {floor(($centre - $sram_other - $sram_width) / 0.48) * 0.48}] \
                 [expr {ceil(($centre + $sram_other) / 0.48) * 0.48}]]
foreach inst $srams x $sram_x {
    $inst setOrient R0
    $inst setLocation [um $x] [um $sram_y]
    $inst setPlacementStatus FIRM
    flow_note [format "SRAM %s at %.2f %.2f" [$inst getName] $x $sram_y]
}

# ---- rows: none in the partition band, cut round the SRAMs
# The band's rows go, so that no rails or their via stacks take the channels'
# routing tracks.
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dbu2um [$box yMin]] >= $south_top - 0.01 && [dbu2um [$box yMax]] <= $north_bottom + 0.01} {
        odb::dbRow_destroy $row
        incr removed
    }
}
cut_rows -halo_width_x $sram_other -halo_width_y $sram_other
flow_note "floorplan: $removed rows removed from the partition band"

# ---- keep-outs: channels and gaps for routing only, SRAM halos
set x_ends {}
foreach inst $partitions {
    set box [$inst getBBox]
    lappend x_ends [dbu2um [$box xMin]] [dbu2um [$box xMax]]
}
foreach {left right} [lrange $x_ends 1 end-1] {
    create_blockage -region [list $left $south_top $right $north_bottom]
}
create_blockage -region [list $core_x0 $south_top $core_x1 $partition_y]
create_blockage -region [list $core_x0 $partition_top $core_x1 $north_bottom]
foreach inst $srams {
    set box [$inst getBBox]
    create_blockage -region [list [expr {[dbu2um [$box xMin]] - $sram_other}] \
        [expr {[dbu2um [$box yMin]] - $sram_pins}] [expr {[dbu2um [$box xMax]] + $sram_other}] $core_y1]
}

# ---- south strip: an exclusive region
# The flops are swapped to their scan twins first, because the swap makes new
# instances, which would leave the region's group.
if {$::setup(scan_chains) > 0} { scan_swap }
set region [odb::dbRegion_create $block south_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [um $core_x0] [um $core_y0] [um $core_x1] [um $south_top]
set group [odb::dbGroup_create $region south_strip]
foreach inst [$block getInsts] {
    foreach pattern $::setup(south_strip) {
        if {[string match $pattern [$inst getName]]} { $group addInst $inst; break }
    }
}
if {![llength [$group getInsts]]} { error "floorplan: no instance matches $::setup(south_strip)" }
top_strip_join

# ---- pins: streams on the south edge
# Video at the west end, audio at the east end, each two pitches in from the
# core's corner so that its end registers stay inside. The channelizer group
# is centred on clk_core, with rst_core_n beside it.
set pitch $::setup(pin_pitch)
set channels [llength $partitions]
set video [top_interleaved vid $::setup(video_fields) $channels]
set audio [top_interleaved aud $::setup(audio_fields) $channels]
set channelizer [top_interleaved iq $::setup(channelizer_fields) $channels]
set half [expr {[llength $channelizer] / 2}]
set centre_group [concat [lrange $channelizer 0 $half-1] clk_core rst_core_n [lrange $channelizer $half end]]
top_pin_row $video south Metal4 [expr {$core_x0 + 2 * $pitch}] $pitch
top_pin_row $centre_group south Metal4 [expr {round(($centre - $half * $pitch) / 0.48) * 0.48}] $pitch
top_pin_row $audio south Metal4 [expr {$core_x1 - ([llength $audio] + 1) * $pitch}] $pitch

# ---- port registers: each above its pin, fixed
# A crossing of the strip is then a whole cycle from port register to
# partition register. A register is 16.8 um wide against the 4.8 um pitch, so
# a group's registers take turns in the strip's lowest rows: four rows leave
# 2.4 um between neighbours in a row, room for one size up.
set strip_rows {}
foreach row [$block getRows] {
    set y [dbu2um [[$row getBBox] yMin]]
    if {$y < $south_top} { lappend strip_rows [list $y [$row getOrient]] }
}
set strip_rows [lsort -real -index 0 -unique $strip_rows]
set stack 0
set placed 0
foreach names [list $video $centre_group $audio] {
    set index 0
    foreach name $names {
        set register ""
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$inst getGroup] eq $group && [[$iterm getMTerm] getName] in {D Q}} { set register $inst }
        }
        if {$register eq ""} continue
        set width [dbu2um [[$register getMaster] getWidth]]
        if {!$stack} { set stack [expr {int(ceil($width / $pitch))}] }
        lassign [lindex $strip_rows [expr {$index % $stack}]] y orient
        set pin [[$block findBTerm $name] getBBox]
        set x [expr {floor(([dbu2um [$pin xMin]] - $width / 2) / 0.48) * 0.48}]
        if {$x < $core_x0 || $x + $width > $core_x1} { error "floorplan: port register [$register getName] would leave the core" }
        $register setOrient $orient
        $register setLocation [um $x] [um $y]
        $register setPlacementStatus FIRM
        incr index
        incr placed
    }
}
flow_note "floorplan: $placed port registers fixed above their pins, $stack rows deep"

# ---- pins: register port on the west edge, beside the north strip
# Inputs from the north, the clock and reset in the middle, outputs below.
set register_port [top_ports {reg_req reg_we reg_addr reg_wdata clk_reg rst_reg_n reg_ack reg_rdata reg_irq}]
set west_pitch $::setup(west_pin_pitch)
set west_start [expr {($north_bottom + $core_y1 + ([llength $register_port] - 1) * $west_pitch) / 2.0}]
top_pin_row $register_port west Metal3 $west_start [expr {-$west_pitch}]

# ---- pins: test ports on the north edge
# Each port above the partition pins that it reaches (their mean x), the
# top's own chain ports at the west end, where chain 9 starts in the register
# port. Ports sorted by that x, then spread to the pitch.
set wanted {}
foreach name [top_ports {scan_en test_mode scan_in scan_out}] {
    set xs {}
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $::setup(partitions)} {
            set box [$iterm getBBox]
            lappend xs [expr {([dbu2um [$box xMin]] + [dbu2um [$box xMax]]) / 2.0}]
        }
    }
    set x [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : $core_x0}]
    lappend wanted [list $name $x]
}
set x -1e9
foreach entry [lsort -real -index 1 $wanted] {
    lassign $entry name target
    set x [top_pin $name north Metal4 [expr {max($target, $x + $pitch)}]]
}
flow_note "pins: [llength $wanted] on the north edge"
