# elko_orf floorplan: partitions in a row along the north edge, the top in the strip below

set dbu [expr {double([[block] getDbUnitsPerMicron])}]

# Rows in the strip only
# The core shrinks to the rows, so that the grid and the placer keep to the strip.
cut_rows 0 $strip_height $die_width $die_height
set core_y1 [expr {$core_y0 + floor(($strip_height - $core_y0) / $row_height) * $row_height}]
[block] setCoreArea [odb::Rect [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]

# Partitions
# Fixed in one row, u_part0 at the west end, pins down onto the strip. They reach the
# die's edges, outside the core, which their own margin already keeps clear, so they are
# placed in the database rather than by the macro placer. The channels between them take
# no top cells.
# Each partition's pins lie on its own M5 tracks, which meet the top's only where the
# partition stands on a whole number of M5 pitches. At 100 and 200 um they fell 16 and
# 32 nm off, and the router reached them through vias inside the partition, with
# hundreds of faults, so u_part1 and u_part2 move by up to 32 nm.
set partitions [instances_of $partition]
set pitch [expr {$partition_width + $partition_gap}]
lassign [tracks_of M5] track_origin track_step
foreach inst $partitions {
    set index [lsearch $partitions $inst]
    $inst setOrient R0
    $inst setLocation [microns [snap [expr {$index * $pitch}] 0 $track_step]] [microns $strip_height]
    $inst setPlacementStatus FIRM
    if {$index > 0} {
        set west [[[lindex $partitions [expr {$index - 1}]] getBBox] xMax]
        odb::dbBlockage_create [block] $west [microns $strip_height] [[$inst getBBox] xMin] [microns $die_height]
    }
}

# Reserved corners
# Every partition keeps M7 out of its north-east square, and so does the top's grid above.
foreach inst $partitions {
    set box [$inst getBBox]
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer M7] \
        [expr {[$box xMax] - [microns [lindex $keepout 0]]}] [expr {[$box yMax] - [microns [lindex $keepout 1]]}] \
        [$box xMax] [$box yMax]
}

# Sensor keep-out
# The die's corner lies over u_part3's own reserved square, and the top keeps its
# metal below M8 out of it as well.
lassign $keepout keepout_width keepout_height
add_keepout [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] \
    $die_width $die_height {M1 M2 M3 M4 M5 M6 M7}

# Uniform-register SRAMs
# Side by side at the west end of the strip, next to the sequencer, pins east.
set ram_top [expr {$strip_height - $macro_halo}]
set x $ureg_ram_x
foreach ram [instances_of $ureg_ram] {
    set master [$ram getMaster]
    set y [snap [expr {$ram_top - [$master getHeight] / $dbu}] $core_y0 $row_height]
    place_macro -macro_name [$ram getName] -location [list [snap $x $core_x0 $site_width] $y] \
        -orientation MY -exact
    $ram setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth] / $dbu + 2 * $macro_halo}]
}

# Load-return SRAMs
# Each holds the slices of two partitions, found from the lr_data bit that reaches its
# write data, and stands under the channel between them with its pins towards the middle.
set middle [expr {($core_x0 + $core_x1) / 2}]
foreach ram [instances_of $lr_ram] {
    set bit [bus_bit_behind $ram {wd_in[0]} lr_data]
    if {$bit < 0} {
        error "no lr_data bit reaches [$ram getName]/wd_in\[0\]"
    }
    set pair [expr {$bit / 256}]
    set centre [expr {(2 * $pair + 1) * $pitch - $partition_gap / 2}]
    set master [$ram getMaster]
    set x [snap [expr {$centre - [$master getWidth] / $dbu / 2}] $core_x0 $site_width]
    set y [snap [expr {$ram_top - [$master getHeight] / $dbu}] $core_y0 $row_height]
    place_macro -macro_name [$ram getName] -location [list $x $y] \
        -orientation [expr {$centre < $middle ? "MY" : "R0"}] -exact
    $ram setPlacementStatus FIRM
}

# The SRAMs stand on the rows, but their pins lie on a 48 nm grid from each macro's
# origin. Each moves down onto the M4 tracks, or the router finds no access to its pins.
set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridY] first second
set track_pitch [expr {$second - $first}]
foreach ram [instances_of [list $ureg_ram $lr_ram]] {
    set pin_box [[[$ram getMaster] findMTerm clk] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$ram getLocation] x y
    $ram setPlacementStatus PLACED
    $ram setLocation $x [expr {$y - ($y + $pin_y - $first) % $track_pitch}]
    $ram setPlacementStatus FIRM
}

# Partition slices
# The clamps on a partition's outputs, the load-return register that feeds it and the
# load-store register bits that it drives out stay in a region under that partition, a
# band along the south edge below the SRAMs. The placer closes a region to every other
# cell, so the bands are kept low and leave the rest of the strip free.
foreach inst $partitions {
    set index [lsearch $partitions $inst]
    set members {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            foreach reader [$net getITerms] {
                if {[$reader isInputSignal]} {
                    lappend members [$reader getInst]
                }
            }
        } elseif {[string match {lr_data*} [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] eq "clk"} {
            lappend members {*}[cone_behind $net $slice_depth]
        }
    }
    for {set bit 0} {$bit < $slice_width} {incr bit} {
        set port [[block] findBTerm "lsu_data\[[expr {$index * $slice_width + $bit}]\]"]
        lappend members {*}[cone_behind [$port getNet] $slice_depth]
    }
    set x0 [expr {$index * $pitch + $core_margin}]
    set x1 [expr {$index * $pitch + $partition_width - $core_margin}]
    set region [odb::dbRegion_create [block] [$inst getName]_slice]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [microns $x0] [microns $core_y0] [microns $x1] \
        [microns [expr {$core_y0 + $slice_band}]]
    set group [odb::dbGroup_create $region [$inst getName]_slice]
    foreach member [lsort -unique $members] {
        if {![[$member getMaster] isBlock]} {
            $group addInst $member
        }
    }
    puts "floorplan: [llength [$group getInsts]] cells under [$inst getName]"
}

# Pins
# Operations, register port, power handshake, clocks, resets and scan enter on the west
# edge of the strip. Each load-store and load-return data bit sits right below the
# partition pin that it serves, and the ports' control and tag pins near the west end.
set west {}
set ports [lsort -dictionary [lmap bterm [[block] getBTerms] {$bterm getName}]]
foreach pattern $west_ports {
    foreach port [lsearch -all -inline -glob $ports $pattern] {
        lappend west [list $port [expr {$strip_height / 2}]]
    }
}
place_west_pins $west $west_pin_layer $west_pin_pitch $core_y0 [expr {$strip_height - $core_margin}]

set south {}
foreach bterm [[block] getBTerms] {
    set port [$bterm getName]
    if {[regexp {^(lr_data|lsu_data)\[(\d+)\]$} $port -> bus bit]} {
        set inst [lindex $partitions [expr {$bit / $slice_width}]]
        set box [[$inst findITerm "$bus\[[expr {$bit % $slice_width}]\]"] getBBox]
        lappend south [list $port [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
    } elseif {[regexp {^(lr|lsu)_} $port]} {
        lappend south [list $port $south_control_x]
    }
}
place_south_pins [lsort -dictionary -index 0 $south] $pin_layer $pin_pitch $core_x0 $core_x1
