Floorplan, clocks and power of the square part
==============================================

``match_engine_square`` is release 2.0's netlist laid out flat on a square
die of 220.32 x 220.32 um, with a core of 216.00 x 216.00 um eight rows in
from each edge. It is built for an accelerator that places 16 engines in a
4 x 4 array of square slots, in which the four engines of a row pass the
ring bus to each other by abutment. A band of 104 rows along the south edge
of the core is on ``VDD_AO``, and everything above it is on ``VDD_SW``. The
large macros stand in columns two high against the west edge, the row
buffers face each other at the north centre, and the tile-cost macro and
the histograms take the east edge.

The rules of :doc:`floorplan` hold here unless this document says otherwise:
the domains and their fences, the split of ``eng_rst_n``, the spare groups,
the construction of the clock trees, the clock crossings, the port budgets
and the chain step. The layout scripts of this part are ``flow/square``
(``plan.tcl``, ``floorplan.tcl``, ``macros.tcl`` and ``pins.tcl``), and every
later stage runs the shared scripts in ``flow``. You build it with
``make PART=square`` into ``build/square``. The figures below come from the
layout of run ``square-1`` unless a table names another run. The columns
for the release sign-off (``signoff-15``) stay open until it has run.

Area and outline
----------------

The floorplan stage sizes the core from the synthesized netlist, with the
allowances that release 2.0's layout measured, at 52% utilization (cells,
taps and macros over the core):

===============================================  ============
item                                             area (um²)
===============================================  ============
cells of the synthesized netlist                 7,962.7
scan flops, 12,789 x 0.0729 (SDFHx1 over DFF)    932.3
clock trees, repair and hold buffers, 8.8%       782.8
taps                                             200.0
planned cells                                    9,877.8
macros                                           14,196.4
core at 52%                                      46,296
===============================================  ============

The side for 52% is 215.17 um. A side must be a whole number of 0.27 um
rows and of the 0.432 um step common to the sites and the M5 tracks, so it
moves in 2.16 um steps, and the stage takes the nearest one, 216.00 um
(46,656 um², planned 51.6%). The steps either side would plan 52.6% and
50.6%. With the margin of 2.16 um the die is 220.32 um a side (48,541 um²),
within the specification's 49,500 um². Nothing is added to reach 52%.

==================================  ==================  ==================  ==================
figure                              first placement     ECO stage (flow)    ``signoff-15``
==================================  ==================  ==================  ==================
cells                               60,199              64,188              ``TBD``
cell area                           9,421.3 um²         9,827.3 um²         ``TBD``
taps                                219.3 um²           219.3 um²           ``TBD``
utilization                         51.1%               52.0%               ``TBD``
SLVT share (limit 32%)              10.9%               9.4%                ``TBD``
==================================  ==================  ==================  ==================

The first placement confirmed the side, so no other outline was tried.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - region
     - extent (die)
     - contents
   * - south band (``VDD_AO``)
     - y 2.16 to 30.24 um, full core width
     - every always-on cell but one: the AHB-Lite registers,
       ``power_control``, both ring stages and the clamps
   * - switched area (``VDD_SW``)
     - y 30.51 to 218.16 um, outside the island
     - the engine and all 14 macros
   * - north island (``VDD_AO``)
     - x 144.00 to 160.00 um, the top four rows
     - the ``pix_tready`` clamp and the always-on buffers of ``eng_rst_n``,
       at the top of the row-buffer channel

The band keeps release 2.0's 104 rows (28.08 um). Its cells fill 8% of
release 2.0's band and about 12% of this shorter one, so no rows were added.
One empty row separates it from the switched rows. The island lies under
the pixel run, so ``pix_tready`` and ``eng_rst_n`` both stand over it. The
trunk of ``eng_rst_n`` from the island down to the band is now about 187 um
long, against 130 um on release 2.0. The 28 spare groups are placed by the
rule of :doc:`floorplan` (24 in the switched area, 4 in the band), and
``build/square/final/spares.txt`` lists them.

Macro placement
---------------

A 256x128 macro is 84 um tall, with every pin on one long edge on M4. The
switched area is about 188 um tall, which is too short for two tiers of
large macros with a strip of logic between them and too narrow for all
eight in one tier with 20 um channels. The large macros therefore stand in
columns two high, 4 um apart, with the lower ones 15.6 um above the band.

The window banks are paired by the first stage of the alignment mux, as in
:doc:`floorplan`. On this netlist the macro stage again finds 480 shared
readers for the pairs (0,2) and (1,3), against 256 for (0,1) and (2,3) and
none for (0,3) and (1,2). x is rounded up to 0.432 um and y down to the
48 nm M4 pitch. The positions are the lower-left corners on the die, from
``build/square/macros/log.txt``, and every instance is under ``u_core``.

.. list-table::
   :header-rows: 1
   :widths: 17 19 15 8 41

   * - macro
     - instance
     - place (um)
     - orient
     - reason
   * - fakeram_256x128
     - ``u_window0.u_macro``
     - 2.16, 134.16
     - MY
     - upper window pair on the west edge, pins east into the 20 um window
       channel
   * - fakeram_256x128
     - ``u_window2.u_macro``
     - 38.88, 134.16
     - R0
     - faces ``u_window0`` across the channel
   * - fakeram_256x128
     - ``u_window1.u_macro``
     - 2.16, 46.13
     - MY
     - lower window pair, as the upper one
   * - fakeram_256x128
     - ``u_window3.u_macro``
     - 38.88, 46.13
     - R0
     - faces ``u_window1`` across the channel
   * - fakeram_256x128
     - ``u_link0.u_macro``
     - 60.05, 134.16
     - MY
     - back to back with the east windows, pins east into the 20 um channel
       between the links and the hash heads
   * - fakeram_256x128
     - ``u_link1.u_macro``
     - 60.05, 46.13
     - MY
     - as ``u_link0``, one column down
   * - fakeregfile_128x64
     - ``u_head0.u_macro``
     - 96.77, 184.56
     - MY
     - across the links' channel, pins east into the channel toward the row
       buffers
   * - fakeregfile_128x64
     - ``u_head1.u_macro``
     - 96.77, 148.94
     - MY
     - under ``u_head0``
   * - fakeram_256x128
     - ``u_rowbuf0.u_macro``
     - 125.28, 134.16
     - MY
     - facing pair at the north centre under the pixel pins, pins east into
       the row-buffer channel
   * - fakeram_256x128
     - ``u_rowbuf1.u_macro``
     - 162.00, 134.16
     - R0
     - faces ``u_rowbuf0`` across the 20 um channel
   * - fakeram7_64x256
     - ``u_cost.u_macro``
     - 184.90, 171.36
     - R0
     - north-east corner, pins west toward the front end and the back end,
       which both use it
   * - fakeregfile_128x64
     - ``u_hist0.u_macro``
     - 209.54, 32.50
     - R0
     - histogram column on the east edge under the tile-cost macro, pins
       west toward the back end, 0.024 um east of the common grid
   * - fakeregfile_128x64
     - ``u_hist1.u_macro``
     - 209.54, 68.06
     - R0
     - as ``u_hist0``
   * - fakeregfile_128x64
     - ``u_hist2.u_macro``
     - 209.54, 103.68
     - R0
     - as ``u_hist0``

Only R0 and MY are used, for the reason that :doc:`floorplan` gives: both
keep the read data at the south end of the pin edge and the clock pin at
the north end. The histograms stand half an M5 pitch east of the common
grid, as on release 2.0, because on the grid their pins, 0.144 um apart,
lie under M5 tracks. The first route of run ``square-1`` placed them on the
grid and left 943 violations at their pins, and with the shift the route
ended with none.

Pins
----

Each edge keeps release 2.0's order of pins (``constraints/pins.txt``), so
every bus keeps the sequence that a top's wiring may follow. The places
follow this floorplan, in three runs on the north and south edges and one
pair of columns for the ring:

==========  =====  =====  ====  ======================  ==================================================
run         edge   layer  pins  place (um)              contents and centre
==========  =====  =====  ====  ======================  ==================================================
pixel       north  M5     134   x 145.632 to 158.424    ``pix_*``, ``eng_clk``, ``eng_rst_n``, centred on
                                                        the row-buffer channel
fabric      south  M5     131   x 103.920 to 116.424    ``ahb_*``, ``fab_clk``, ``fab_rst_n``, ``pm_*``,
                                                        ``scan_*``, ``test_mode``, centred on the core
token       south  M5     67    x 190.896 to 197.256    ``tok_*``, centred under the back end
ring in     west   M4     272   y 3.216 to 29.256       ``ring_in_*``, centred in the band
ring out    east   M4     272   y 3.216 to 29.256       ``ring_out_*``, each at the y of its ``ring_in``
==========  =====  =====  ====  ======================  ==================================================

Every pin is 0.024 um wide and 0.084 um deep and stands on every second
track of its layer (0.096 um). The north and south pins are all on M5,
whose 48 nm pitch divides the side (4,590 tracks), so the pins of every
slot in a row fall on the top's tracks. M7's 64 nm pitch does not divide
it, and an M7 pin would fall half a track off in every second slot. The
ring pins sit flush with the west and east edges, and ``ring_out[i]`` has
the layer, width and y of ``ring_in[i]``, so that abutted engines join pin
to pin. :doc:`integration_square` gives the rules of the seam.

Power grid
----------

The grid keeps release 2.0's layers, widths and pitches (:doc:`floorplan`,
Power grid). Only the M5 offset changes:

=====  ===================  ==========  ==========  ==================================
layer  straps               width (um)  pitch (um)  offset (um)
=====  ===================  ==========  ==========  ==================================
M1/M2  rails on every row   0.018       0.27
M5     pairs, vertical      0.12        5.4         2.544, centred (release 2.0: 0.3)
M6     pairs, horizontal    0.288       5.4         0.513
M7     pairs, vertical      0.544       10.8        1.0, band 6.4
M8     pairs, horizontal    1.6         5.2         1.0
M8     band, pairs          1.8         5.6         1.0
M9     pairs, vertical      1.6         5.2         1.0
=====  ===================  ==========  ==========  ==================================

The core is 40 M5 pitches wide. From the kit's offset the last M5 pair
stood 5.1 um inside the east edge, against 0.8 um on release 2.0's core, so
the ring's output buffers in the last rows of the band were fed along their
M1 and M2 rails alone. The IR estimate at placement read ``VDD_AO`` 2.55%
and ``VSS`` 2.20% at 1.0 times, the former over the limit of 2.4%. The
straps are now centred on the core, so the first and last pairs stand half
a pitch from the west and east edges. The M6 straps keep the kit's offset,
because centring them too cut the island's ``VSS`` off from the main net.

The always-on spine runs north on M7 from the band to the island, ``VSS`` at
x 148.688 um and ``VDD_AO`` at x 149.632 um. 42 ``VSS`` straps are bridged
on M9 across the domain edge (61 on release 2.0). Each macro has the grid of
its own that :doc:`floorplan` describes.

Bumps
-----

The top restarts its bump array in each slot, at 50 um pitch from 25 um in
at the slot's south-west corner, so the block has four columns and four
rows of 16 um pads (16 sites, against 18 on release 2.0's die). The south
row alternates ``VDD_AO`` and ``VSS`` from the west, and the rows above
alternate ``VDD_SW`` and ``VSS`` one site out of step, as on release 2.0.
``flow/pdn.tcl`` derives the sites from the die and writes them to
``build/square/pdn/bumps.txt``:

========  ======  ======  ======  ======
y \\ x    25      75      125     175
========  ======  ======  ======  ======
175       VSS     SW      VSS     SW
125       SW      VSS     SW      VSS
75        VSS     SW      VSS     SW
25        AO      VSS     AO      VSS
========  ======  ======  ======  ======

That gives ``VDD_SW`` six bumps, ``VSS`` eight and ``VDD_AO`` two, with 54,
72 and 12 feed points on their M9 straps. Each ``VDD_SW`` bump carries about
what it carries on release 2.0's die. ``VDD_AO`` is the rail at risk,
because the east ring stage stands about 91 um from the nearer of its two
bumps. The south row was tried with other assignments on the uncentred
grid (run ``square-1``). Each lowered ``VDD_AO`` but raised ``VSS`` over the
limit:

===========================================  ==========  ==========  ==========
estimate at placement, 1.0 times             ``VDD_SW``  ``VDD_AO``  ``VSS``
===========================================  ==========  ==========  ==========
release 2.0's south row, kit's M5 offset     1.36%       2.55%       2.20%
``VDD_AO`` at x 25 and 175                   1.36%       1.84%       2.75%
``VDD_AO`` at x 75 and 175                   1.36%       1.83%       2.75%
``VDD_AO`` at x 25, 125 and 175              1.36%       1.83%       2.98%
release 2.0's south row, M5 centred          1.19%       2.01%       1.67%
===========================================  ==========  ==========  ==========

The south row therefore keeps release 2.0's pattern, and the centred
straps carry the fix.

Measured IR
~~~~~~~~~~~

All figures are at 1.0 times the workload, against the limit of 2.4%:

==========  ===========================  ==========  ==========  ==========
run         database                     ``VDD_SW``  ``VDD_AO``  ``VSS``
==========  ===========================  ==========  ==========  ==========
square-1    placement, ``make ir``       1.19%       2.01%       1.67%
signoff-15  sign-off                     ``TBD``     ``TBD``     ``TBD``
signoff-15  own ``signoff-ir``           ``TBD``     ``TBD``     ``TBD``
==========  ===========================  ==========  ==========  ==========

Clocks
------

The clocks, their periods and modes, and the construction of both trees are
those of release 2.0 (:doc:`floorplan`, Clocks and Clock trees). The root
gate stands under the ``eng_clk`` pin, which is now in the pixel run at the
north centre, and the ``fab_clk`` tree stays in the band. Every engine of a
row has its own ``fab_clk`` tree, and the ring seam depends on its insertion
at FF (:doc:`integration_square`, Ring seam timing). Figures in ps:

==================================  =============================  ==================
figure                              release 2.0 (``signoff-13``)   ``signoff-15``
==================================  =============================  ==================
register arrival at SS, latest      394.2 to 424.8 (mean 412.3)    ``TBD``
skew at SS                          30.6                           ``TBD``
register arrival at FF, earliest    204.7 to 221.3 (mean 213.5)    ``TBD``
``eng_clk`` register pins, slew TT  37.5                           ``TBD``
``fab_clk`` register pins, slew TT  23.2                           ``TBD``
worst setup at SS                   +26.6                          ``TBD``
worst hold at FF                    +9.4                           ``TBD``
==================================  =============================  ==================

After the ECO of run ``square-1`` the flow's own timer read +16.4 ps of
setup at SS, +12.4 ps of hold at FF and a worst clock pin slew of 57.2 ps at
SS.

Power
-----

Sign-off's power on the peak workload is judged against 100 mW, with the
specified SRAM power of release 2.0 (45.3 mW):

==============================  ============================  ==================
power                           release 2.0 (``signoff-13``)  ``signoff-15``
==============================  ============================  ==================
peak workload                   95.1 mW                       ``TBD``
macros, from the kit's views    25.3 mW                       ``TBD``
registers, tree and logic       24.4 mW                       ``TBD``
specified SRAM power            45.3 mW                       ``TBD``
==============================  ============================  ==================

Timing exceptions
-----------------

The square part's mode files are release 2.0's with one line more in
``func``, ``off`` and ``bist``, the least input delay of the ring inputs
(:doc:`integration_square`). That line is a budget, not an exception, so
the census of :doc:`floorplan` (Timing exceptions) applies unchanged and
counts this part's routed block.

.. Exception tables: generated by make exceptions-doc from build/exceptions/table.txt, do not edit.

The tables are written here by ``make PART=square exceptions-doc``.

.. End of the exception tables.
