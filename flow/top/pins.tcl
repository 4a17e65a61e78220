proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_full_name $port}
}

# spectra enter at the west end of the band
set band_top [expr {$slice_y - 2 * $row_h}]
set_io_pin_constraint -pin_names [port_names {s_axis_*}] \
    -region [format "left:%.2f-%.2f" $edge $band_top]

# results leave east, between the keep-out and slice 3
set_io_pin_constraint -pin_names [port_names {m_axis_*}] \
    -region [format "right:%.2f-%.2f" [expr {$keepout + $edge}] $band_top]

# AHB-Lite, gate and power good come straight down the channel between slices 1 and 2.
# Pins keep 4 um from the slices, since a routing cell that straddles a slice edge has almost no tracks.
set north_channel [lindex $channels 1]
set north_west [expr {[lindex $north_channel 0] + 4.0}]
set north_east [expr {[lindex $north_channel 1] - 4.0}]
set_io_pin_constraint -pin_names [port_names {hclk hresetn ahb_* gate_* pwr_good}] \
    -region [format "top:%.2f-%.2f" $north_west $north_east]

# test pins and rst_n south, clear of the keep-out; clk fixed at the middle
set south_east [expr {$width - $keepout - $edge}]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode rst_n}] \
    -region [format "bottom:%.2f-%.2f" $edge $south_east]
set clk_x [expr {round($width / 2 / $site_w) * $site_w}]
place_pin -pin_name clk -layer Metal2 -location [list $clk_x 0] -force_to_die_boundary

# the north pins share the narrow channel on two layers, so pins may sit on neighbouring tracks
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} \
    -min_distance 1 -min_distance_in_tracks -corner_avoidance $edge \
    -exclude [format "bottom:%.2f-%.2f" [expr {$width - $keepout}] $width] \
    -exclude [format "right:0-%.2f" $keepout]

puts [format "pins: north window %.2f to %.2f um, clk at x %.2f um" $north_west $north_east $clk_x]
