abutment-1: the ring abutment checks on release 2.0's layout and square-1's
===========================================================================

The square part's engines pass the ring bus by abutment, so its abstract
must leave the west and east edges to the ring pins, and two abutted copies
must be as clean at the seam as one copy is alone. The checks for this
(``abutment-check`` and ``seam-drc``, described in
``scripts/signoff_scripts.rst``) were developed before the square layout
existed, on copies of release 2.0's final DEF, GDS and abstract from the
signoff-14 build, with ``PART=1200``. On that part the ring pins already
pair up (M4, 24 nm wide, 84 nm deep, flush, at the same y), but its abstract
is written with the obstruction over the whole die on every layer.

Release 2.0's abstract fails ``abutment-check``, as expected. Every ring pair
meets and the DEF's pins pass, but the obstruction reaches both edges::

    abutment: build/1200/views/match_engine.lef: 272 of 272 ring_out pins have the layer, width and y of their ring_in
    abutment: build/1200/views/match_engine.lef: 588 other shapes checked against the west and east edges, 16 too near
    abutment: seam of two copies of build/1200/views/match_engine.lef: 272 ring pairs meet, 0 do not, 15 other pairs touch or are too close, ...
    abutment: build/1200/final/match_engine.def: 272 of 272 ring_out pins have the layer, width and y of their ring_in
    abutment: FAIL: 31 problems

The 15 pairs are the obstructions of the six Vt layers and of M1 to M9
touching across the seam. ``finish_views.py lef --edge-clearance west,east``
was then run by hand on release 2.0's raw abstract, and the trimmed copy
passes. Without the option the same command still writes release 2.0's
abstract byte for byte. ``fault-abutment`` on the trimmed copy failed as it
must, with ``ring_out_data[5] of A does not meet ring_in_data[5] of B``.

The first seam run put the kit's deck on the whole seam window at once, in
its own deep mode with four threads. It took 20 minutes for that window
alone, 8 of them in the 30 um latch-up rule, and the one-copy windows would
have doubled that. The deck reports deep-mode markers inside the cells where
they lie, so they had to be placed in the top cell before any comparison.
Cutting the windows into 20 um pieces at the same heights and running four
pieces at a time on one thread each brought the time down, but in the
clipped hierarchy the deck marked some shapes differently in the seam window
and in one copy, and 55 markers, most of them at or near the cuts, showed as
new. Each piece
is now flattened before the deck runs. That removed the false markers and
also made the pieces faster.

============================================  ========  ==================
seam run on release 2.0's GDS                 wall      markers new at
                                                        the seam
============================================  ========  ==================
whole seam window, deep mode, 4 threads       20 min    not compared (the
                                                        seam window alone)
20 um pieces, hierarchical, 4 at a time       7.8 min   55
20 um pieces, flattened, 4 at a time          6.3 min   0
8 equal pieces (19.575 um), flattened         7.4 min   0
============================================  ========  ==================

The last row is the final form, which cuts each window into equal pieces
so that the square die's 220.32 um leaves no sliver. It ran while the
machine was busier (a load of about 25), hence the longer time. ``seam-drc``
passes on release 2.0's GDS. No drawn shape but a ring pin lies within half
its layer's least spacing of either edge. The deck ran 258 rules, and every
one of the 50,057 markers in the seam window also appears in one copy with
the same rule and box (most of them in rules that stock blocks break and at
the cut edges, such as 20,641 of ``V7.M8.AUX.2``)::

    seam: edge clearance: 31 drawn layers, 0 shapes too near the west or east edge
    seam: window seam: x 303.2 to 323.2 um in 8 of 8 pieces of 19.575 um
    seam:   M4.S.5: 296 296 0
    seam:   V7.M8.AUX.2: 20641 20641 0
    seam: 441 s in all
    seam: PASS

``fault-seam-drc`` draws an M5 wire 6 nm inside each of the west and east
edges of a copy of the GDS and runs the lowest piece of each window. It
failed as it must in 3.1 minutes, on both edge wires and with two markers
of ``M5.S.1`` new at the seam (``M5.S.1: 2 0 2``).

The square layout of run square-1 reached its final DEF, GDS and views
during this work, and copies of them were checked. Its abstract was written
by the Makefile's rule with ``--edge-clearance west,east``, and
``abutment-check`` passes on it and on the DEF::

    abutment: build/square/views/match_engine.lef: 516 other shapes checked against the west and east edges, 0 too near
    abutment: seam of two copies of build/square/views/match_engine.lef: 272 ring pairs meet, 0 do not, 0 other pairs touch or are too close, ...
    abutment: build/square/final/match_engine.def: 272 of 272 ring_out pins have the layer, width and y of their ring_in
    abutment: PASS

``fault-abutment`` failed as it must on that abstract. ``seam-drc`` passed
in 5.1 minutes, in 12 pieces of 18.36 um, with no shape too near an edge and
78,031 markers in the seam window, all of them also in one copy.
``fault-seam-drc`` failed as it must on the square layout too, in 3.2
minutes, with the same two ``M5.S.1`` markers new at the seam.

Not checked. The square layout is that of square-1, before sign-off, and the
four targets ran by name, not within ``make signoff-scripts``. The abstract
check judges each layer by its least spacing, not by the wide-metal rows of
the spacing tables, and it does not judge a ring pin against the obstruction
that covers its partner.
