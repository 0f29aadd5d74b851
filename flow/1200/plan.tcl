# Floorplan geometry

# Sizes in um, from the core box of the database
set core [[ord::get_db_block] getCoreArea]
set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core_x0 [expr {[$core xMin] / $um}]
set core_y0 [expr {[$core yMin] / $um}]
set core_x1 [expr {[$core xMax] / $um}]
set core_y1 [expr {[$core yMax] / $um}]
set row_height 0.27

# Always-on band along the south edge, a whole number of rows
set band_y0 $core_y0
set band_y1 [expr {$core_y0 + round(28.0 / $row_height) * $row_height}]

# Round a macro's x up to 0.432 um, common to the sites and the M5 tracks
proc snap_x {x} {
  expr {ceil($x / 0.432 - 1e-6) * 0.432}
}

# Macro sizes and spacing
set tall_width 16.72
set tall_height 84.0
set cost_width 33.25
set cost_height 46.8
set regfile_width 8.36
set regfile_height 33.6
set halo 2.0
set channel 20.0
set macro_top [expr {$core_y1}]
set macro_bottom [expr {$macro_top - $tall_height}]

# West search cluster: window pairs, then the chain-link pair, then the hash heads
set pair_width [expr {2 * $tall_width + $channel}]
set window_x0 $core_x0
set link_x0 [expr {$window_x0 + 2 * $pair_width}]
set head_x0 [expr {$link_x0 + $pair_width + $halo}]

# North centre: row buffers facing each other
set rowbuf_x0 [expr {$head_x0 + $regfile_width + $channel}]

# East: the tile-cost macro on the edge, pins west, and the histogram column facing it across a narrow channel
# The register files draw the most current per area, and the last VDD_SW bump column stands at x 275 um, so the
# column stands west of the cost macro, within 10 um of that bump column, rather than on the east edge.
set cost_x0 [expr {$core_x1 - $cost_width - 0.432}]
set hist_channel 14.0
set hist_x0 [expr {$cost_x0 - $hist_channel - $regfile_width}]
set hist_y0 [expr {$band_y1 + $halo}]

# North island for the pix_tready clamp, across the top of the row-buffer channel
set island_height [expr {4 * $row_height}]
set pixel_x0 [expr {[snap_x $rowbuf_x0] + $tall_width + $halo}]
set pixel_x1 [expr {[snap_x [expr {$rowbuf_x0 + $tall_width + $channel}]] - $halo}]
set island_x0 $pixel_x0
set island_width [expr {$pixel_x1 - $pixel_x0}]
set island_y0 [expr {$core_y1 - $island_height}]

# Always-on spine from the band to the island on M7
# It sits halfway between two columns of switched M7 straps, which start 1.0 um into the core every 10.8 um.
set spine_x0 [expr {$core_x0 + 6.4 + 10.8 * ceil(($pixel_x0 + 0.5 - $core_x0 - 6.4) / 10.8)}]

# Offsets of the M5 and M6 straps from the core edge
set m5_offset 0.3
set m6_offset 0.513
