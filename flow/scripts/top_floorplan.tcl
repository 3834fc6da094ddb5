source flow/scripts/load.tcl

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# OUTLINE FROM THE SLICE
set slices [instances_of ffn_slice]
if {[llength $slices] != 4} {
    error "expected four ffn_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set slice_pitch [snap_up [expr {$slice_width + $slice_channel}] $x_grid]
set channel [expr {$slice_pitch - $slice_width}]
if {$channel > $channel_limit} {
    error [format "channel between slices is %.3f um, above %.1f um" $channel $channel_limit]
}
set slice_x0 [snap_up $side_margin $x_grid]
set slice_y0 [snap_up $south_margin $y_grid]
set die_width [snap_up [expr {2 * $slice_x0 + 3 * $slice_pitch + $slice_width}] $x_grid]
set die_height [snap_up [expr {$slice_y0 + $slice_height + $strip_height + $pin_band}] $y_grid]
puts [format "outline: %.3f x %.3f um (aspect %.2f), slice %.3f x %.3f um, channels %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height $channel]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset \
        [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# SLICES
# u_slice0 at the west to u_slice3 at the east, all unmirrored, so that each
# slice's pins sit under its own quarter of the stream pins.
set x $slice_x0
foreach slice $slices {
    place_macro -macro_name [$slice getName] -location [list $x $slice_y0] -orientation R0
    set x [expr {$x + $slice_pitch}]
}

# The top crosses a slice on M7 only. The abstract's own obstructions on M1 to
# M6 enforce that, so no routing blockage is added over it.
foreach layer {M1 M2 M3 M4 M5 M6} {
    set covered 0
    foreach obstruction [$slice_master getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq $layer} {
            set covered 1
        }
    }
    if {!$covered} {
        error "the ffn_slice abstract has no $layer obstruction"
    }
}

# PREDICTOR SRAM
# Low in the strip and west of the middle, with its pins facing west toward the
# predictor logic and the code bits of the token stream. The middle of the strip
# stays free for the picker and the clock split.
set sram [lindex [instances_of $sram_master] 0]
set sram_width [ord::dbu_to_microns [[$sram getMaster] getWidth]]
set sram_x [expr {$die_width / 2 - $channel / 2 - $sram_gap - $sram_width}]
# Its edges fall between the M5 straps, so that no strap meets the ends of its
# M4 supply bars only, where pdngen can place no via.
set sram_x [expr {$core_inset + $strap_pitch * floor(($sram_x - $core_inset) / $strap_pitch) + 0.864}]
set sram_y [snap_up [expr {$slice_y0 + $slice_height + 2 * $macro_halo}] $y_grid]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0

write_db $::env(FFN_OUT)
