# Floorplan geometry, square part

# Sizes in um, from the core box of the database
set core [[ord::get_db_block] getCoreArea]
set um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core_x0 [expr {[$core xMin] / $um}]
set core_y0 [expr {[$core yMin] / $um}]
set core_x1 [expr {[$core xMax] / $um}]
set core_y1 [expr {[$core yMax] / $um}]
set row_height 0.27

# Always-on band along the south edge, a whole number of rows
# Its cells fill 8% of release 2.0's 28 um band, and 12% of the same band on the shorter core, so the height stays.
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
set macro_top $core_y1

# West search cluster: the window banks in two facing columns two high, the chain links in a column behind them
# with their pins east, then the hash heads across a channel
# The switched region is too short for two tiers with logic between them, so the tall macros stand in columns.
set window_x0 $core_x0
set window_x1 [expr {$window_x0 + $tall_width + $channel}]
set link_x0 [expr {[snap_x [expr {$window_x1 + $tall_width}]] + 2 * $halo}]
set head_x0 [expr {[snap_x [expr {$link_x0 + $tall_width}]] + $channel}]
set upper_y [expr {$macro_top - $tall_height}]
set lower_y [expr {$upper_y - $tall_height - 2 * $halo}]

# North centre: row buffers facing each other, with the front end under them
set rowbuf_x0 [expr {[snap_x [expr {$head_x0 + $regfile_width}]] + $channel}]
set rowbuf_x1 [expr {$rowbuf_x0 + $tall_width + $channel}]

# East: the tile-cost macro in the north-east corner, pins west, and the histogram column on the east edge under
# it, pins west toward the back end
set cost_x0 [expr {$core_x1 - $cost_width - 0.432}]
set hist_x0 [expr {$core_x1 - $regfile_width - 0.432}]
set hist_y0 [expr {$band_y1 + $row_height + $halo}]

# North island for the pix_tready clamp, across the top of the row-buffer channel
set island_height [expr {4 * $row_height}]
set pixel_x0 [expr {[snap_x $rowbuf_x0] + $tall_width + $halo}]
set pixel_x1 [expr {[snap_x $rowbuf_x1] - $halo}]
set island_x0 $pixel_x0
set island_width [expr {$pixel_x1 - $pixel_x0}]
set island_y0 [expr {$core_y1 - $island_height}]

# Back end between the east row buffer and the histogram column, over the token pins
set back_x0 [expr {[snap_x $rowbuf_x1] + $tall_width}]
set back_x1 $hist_x0

# Always-on spine from the band to the island on M7
# It sits halfway between two columns of switched M7 straps, which start 1.0 um into the core every 10.8 um.
set spine_x0 [expr {$core_x0 + 6.4 + 10.8 * ceil(($pixel_x0 + 0.5 - $core_x0 - 6.4) / 10.8)}]

# Offsets of the M5 and M6 straps
# The core's width is a whole number of the M5 straps' 5.4 um pitch. From the kit's offset the last pair would then
# stand 5 um inside the east edge, and the ring's output buffers at the east end of the band dropped 2% on their
# rails alone in the IR estimate at placement. Centred, the first and last pairs stand half a pitch from the edges,
# as far as any row is from a strap inside the core. The horizontal M6 straps keep the kit's offset.
set m5_offset [expr {fmod($core_x1 - $core_x0 - 0.312, 5.4) / 2.0}]
set m6_offset 0.513
