# Band regions

# Derive the band from the outline
set side $::env(ENGINE_SIDE)
set width $::env(ENGINE_SLICE_WIDTH)
set height $::env(ENGINE_SLICE_HEIGHT)
set channel $::env(ENGINE_CHANNEL)
set edge $::env(ENGINE_EDGE)
set west [expr {floor(($side - 2 * $width - $channel) / 2 / 0.48 + 1e-6) * 0.48}]
set band_bottom [expr {$edge + $height}]
set band_top [expr {$side - $edge - $height}]
set middle [expr {$west + $width + $channel / 2}]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# Fence the cells of some units into the band. The fence is as long as their
# area needs at the fill given, from an anchor at its west end, east end or centre.
proc fence {name units anchor fill bottom top} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        foreach unit $units {
            if {[string match "$unit/*" [$inst getName]] || [string match "$unit.*" [$inst getName]]} {
                lappend members $inst
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                break
            }
        }
    }
    set length [expr {$area / $fill / ($top - $bottom)}]
    lassign $anchor side x
    switch $side {
        west   { set x0 $x; set x1 [expr {$x + $length}] }
        east   { set x0 [expr {$x - $length}]; set x1 $x }
        centre { set x0 [expr {$x - $length / 2}]; set x1 [expr {$x + $length / 2}] }
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "regions: %s holds %d cells of %.0f um2 in x %.1f to %.1f um" $name [llength $members] $area $x0 $x1]
}

# FIFO and distributor at the west end, by the acquisition pins
fence acquisition {u_acq_fifo u_distributor} [list west $core_left] 0.6 $band_bottom $band_top

# Image reader at the east end, by the image pins
fence image {u_image_reader} [list east $core_right] 0.6 $band_bottom $band_top

# Crossbar, sequencer and register file in the middle, between the slices' port corners
fence center {u_crossbar u_sequencer u_axi_regs} [list centre $middle] 0.6 $band_bottom $band_top

# Keep global placement out of the channels
# Soft blockages over the channels leave them to buffers, which legalization may
# still put there, and send the logic to the band.
set block [ord::get_db_block]
foreach {y0 y1} [list [$core yMin] [expr {round($band_bottom * $dbu)}] [expr {round($band_top * $dbu)}] [$core yMax]] {
    set blockage [odb::dbBlockage_create $block [$core xMin] $y0 [$core xMax] $y1]
    $blockage setSoft
}

# Keep every cell out of the strips between the slices and the core edge. A cell
# there reaches the band only round a slice, and the global router first lays
# its wires straight across the slice, where no vertical track is free.
set channel_x0 [expr {round(($west + $width) * $dbu)}]
set channel_x1 [expr {round(($west + $width + $channel) * $dbu)}]
foreach {y0 y1} [list [$core yMin] [expr {round($band_bottom * $dbu)}] [expr {round($band_top * $dbu)}] [$core yMax]] {
    odb::dbBlockage_create $block [$core xMin] $y0 $channel_x0 $y1
    odb::dbBlockage_create $block $channel_x1 $y0 [$core xMax] $y1
}
puts "regions: channels outside the band kept free of logic, strips beside the slices free of cells"
