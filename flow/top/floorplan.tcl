source flow/top/setup.tcl
read_verilog $::env(TOP_NETLIST)
link_design hdm_top
read_sdc $::env(TOP_SDC)
source $::env(TOP_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} { expr {round($microns * $::dbu)} }

# slices, found as the design's block instances
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices [list [regsub {.*?(\d+)$} [$inst getName] {\1}] $inst]
    }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 4} {
    error "expected four slices, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_w [expr {[$slice_master getWidth] / double($dbu)}]
set slice_h [expr {[$slice_master getHeight] / double($dbu)}]

# die size from the row of slices, the keep-out and the result corridor
set site_w 0.48
set row_h 3.78
set edge $::env(TOP_EDGE_MARGIN)
set channel [expr {floor($::env(TOP_CHANNEL) / $site_w) * $site_w}]
set keepout $::env(TOP_KEEPOUT)
set corridor_min $::env(TOP_CORRIDOR_MIN)
set aspect $::env(TOP_ASPECT)
set width [expr {2 * $edge + 4 * $slice_w + 3 * $channel}]
set height_by_aspect [expr {$width / $aspect}]
# one row more, since the slice row snaps down onto the row grid
set height_by_stack [expr {$edge + $slice_h + $row_h + $corridor_min + $keepout}]
set height [expr {ceil(max($height_by_aspect, $height_by_stack) / $row_h) * $row_h}]
set width [expr {ceil(max($width, $height * $aspect) / $site_w) * $site_w}]
set side [expr {floor(($width - 4 * $slice_w - 3 * $channel) / 2 / $site_w) * $site_w}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $edge $edge [expr {$width - $edge}] [expr {$height - $edge}]]
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# slices in a row across the north, west to east, tops on the core's edge
set slice_y [expr {floor(($height - $edge - $slice_h) / $row_h) * $row_h}]
set index 0
foreach inst $slices {
    set x [expr {$side + $index * ($slice_w + $channel)}]
    $inst setOrient R0
    $inst setLocation [to_dbu $x] [to_dbu $slice_y]
    $inst setPlacementStatus FIRM
    incr index
}
set corridor [expr {$slice_y - $keepout}]

# channel edges as placed
set channels {}
foreach west [lrange $slices 0 2] east [lrange $slices 1 3] {
    lappend channels [list [expr {[[$west getBBox] xMax] / double($dbu)}] [expr {[[$east getBBox] xMin] / double($dbu)}]]
}

# rows stop at the slices
cut_rows -halo_width_x 0.96 -halo_width_y 3.78

# trim-fuse keep-out: no cells, no rows, no routing below TopMetal2
set keep_x [expr {$width - $keepout}]
set keep_box [list [to_dbu $keep_x] 0 [to_dbu $width] [to_dbu $keepout]]
set blockage [odb::dbBlockage_create $block {*}$keep_box]
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ne "TopMetal2"} {
        odb::dbObstruction_create $block $layer {*}$keep_box
    }
}
# rows that reach into the keep-out are shortened to end at its west edge
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [to_dbu $keepout] || [$box xMax] <= [to_dbu $keep_x]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set sites [expr {([to_dbu $keep_x] - $origin_x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
    }
}

# derived sizes
puts [format "floorplan: slice %.2f x %.2f um" $slice_w $slice_h]
puts [format "floorplan: width by row of slices %.2f um" [expr {2 * $edge + 4 * $slice_w + 3 * $channel}]]
puts [format "floorplan: height by aspect %.2f um, by slice and keep-out %.2f um" $height_by_aspect $height_by_stack]
puts [format "floorplan: die %.2f x %.2f um, aspect %.4f" $width $height [expr {$width / $height}]]
puts [format "floorplan: side margins %.2f um, channels %s" $side [join [lmap c $channels {format "%.2f" [expr {[lindex $c 1] - [lindex $c 0]}]}] " "]]
puts [format "floorplan: slice row at y %.2f um, result corridor %.2f um over the keep-out" $slice_y $corridor]
puts [format "floorplan: band %.2f um tall" [expr {$slice_y - $edge}]]

source flow/top/pins.tcl

# scan flops before the power grid, synchronizer first stages excepted
source flow/common/scan.tcl
source flow/top/scan.tcl
set first_stages [synchronizer_first_stages]
set swapped [scan_swap scan_en [lmap name $first_stages {glob_quote $name}]]
puts "scan: $swapped flops swapped, [llength $first_stages] synchronizer first stages kept plain"
foreach name $first_stages {
    puts "scan: kept plain $name"
}

source flow/top/pdn.tcl
source flow/top/power_taps.tcl

write_db $::env(TOP_OUT)/2_floorplan.odb
write_def $::env(TOP_OUT)/2_floorplan.def
