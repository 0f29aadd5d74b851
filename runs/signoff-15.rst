signoff-15: release 2.1, both parts from a fresh clone
======================================================

One ``make python-packages`` and then ``make signoff
SIGNOFF_FLAGS=--record`` ran in a fresh clone at ``7aa8e55`` with an empty
build folder, beside a CI run and a trial of the square part's own
scripts on the working build. It synthesized once, built both parts side by
side to GDS and the views, ran the sign-off command on each part with four
threads, then each part's own scripts, with the own scripts of the RTL
beside them. It took 152 minutes.

Release 2.0's part came out bit for bit as in ``signoff-14``, and the
square part bit for bit as in the working build of ``square-1``:

==========================  ======================  ======================
sha256 of                   ``match_engine_1200``   ``match_engine_square``
==========================  ======================  ======================
final DEF                   ``458501342b603903``    ``b9094fda1b07125b``
final netlist               ``a6592d2719bf5ff4``    ``93251c818474627e``
==========================  ======================  ======================

::

    1200: SIGNOFF PASS match_engine_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    square: SIGNOFF PASS match_engine_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: match_engine_1200 steps: 16 passed, 0 failed
    signoff: match_engine_square failed: signoff-views netsim-bist netsim-power
    signoff: match_engine_square steps: 16 passed, 3 failed
    signoff: shared steps: 6 passed, 0 failed

Both sign-off runs wrote their figures to ``runs/signoff.csv`` side by
side, and both parts' rows came out whole (the square part's 25 new, release
2.0's 24 unchanged).

=====================================  ====================  ====================
figure                                 release 2.0 part      square part
=====================================  ====================  ====================
setup slack, all modes, SS             +26.6 ps              +24.5 ps
hold slack, all modes, FF              +9.4 ps               +12.3 ps
power, peak workload                   95.1 mW               94.3 mW
clock latency, skew, port skew (SS)    382.7, 32.2, 13.7 ps  375.4, 31.2, 15.4 ps
clock-pin slew, TT                     35.8 ps               38.5 ps
IR drop, ``VDD_SW``, ``VDD_AO``,       1.32%, 1.14%, 1.09%   1.83%, 1.17%, 1.80%
``VSS``
die, core                              49,047, 47,036 um²    48,541, 46,656 um²
cell area, utilization                 9,898 um², 51.6%      9,827 um², 52.0%
wire length                            642 mm                617 mm
exceptions, endpoints covered          21, 11,538            21, 11,538
=====================================  ====================  ====================

The own scripts that failed
---------------------------

Three of the square part's own steps failed, and the layout was not the
cause of any:

- ``signoff-views`` found 3.966 um² of M1 (and the like on every layer)
  outside the abstract's obstruction. The square part's abstract leaves a
  strip of half the layer's least spacing open at the west and east edges,
  so that only the ring pins reach the abutted edges. The check now counts
  those strips as covered for the square part, and ``fault-views-edge``,
  which cuts the M1 obstruction 0.5 um back, fails it.
- ``netsim-bist`` and ``netsim-power`` failed at FF on token 30 of image
  ``second``. The simulator had rounded the heads' read and write clock
  edges, 0.3 ps apart, into the wrong order (``runs/netsim-4.rst``). The
  netlist wrapper now declares a precision of 1 fs, and
  ``netsim-head-order`` checks the timer's order.

Two of the square part's planted faults needed their fault scripts fixed,
on the working build with the same layout: ``fault-scan-config`` found no
scan input fed directly by ``CONFIG``, because repair had put two inverters
ahead of the next one, and ``fault-ir``, cutting at release 2.0's shares of
the die, cut a window macro off the grid instead of raising the drop. Both
fail their steps as they must now (``signoff-scan``: ``cache_off is on 0
chain positions``; ``signoff-ir``: ``VDD_SW: drop 4.87% is over 3.0%``).
The other 23 of the square part's 25 planted faults were caught at the
first run, among them ``fault-seam``, ``fault-abutment``,
``fault-seam-drc``, ``fault-views-edge`` and ``netsim-fault-head-order``.

The own scripts again
---------------------

At ``e6ee26e``, which holds those fixes, each part's own scripts ran again
on this build (``make PART=x signoff-part-scripts`` with their own output
folder). Nothing was built again, as no input of a stage had changed::

    1200: signoff-part-scripts: 15 passed, 0 failed
    square: signoff-part-scripts: 18 passed, 0 failed
    netsim_check: 5 periods off with the switched outputs forced to X: 4917 pin checks, 169 ring words compared, 0 errors

The SDFs were not written again, so ``netsim-head-order``, which runs with
the SDF stage, was run by hand on both parts' SDF logs of this build, and it
found both heads' read clocks first at SS and FF on both parts. The power
figures were taken from the first pass, whose inputs were unchanged.

The release runs
----------------

``signoff run --release`` then ran on each part of this build, side by side
with four threads each, as runs ``release-5`` and ``release-6``::

    release-5: PASS  record       26 of 26 items passed, 0 s
    release-5: SIGNOFF PASS match_engine_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release-6: PASS  goals        9 of 9 items passed, 0 s
    release-6: PASS  record       27 of 27 items passed, 0 s
    release-6: SIGNOFF PASS match_engine_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run here: the planted faults of release 2.0's part and of the RTL
steps, which this release does not change but for the IR fault's
parameters (``fault-ir`` on release 2.0's part failed as before at 5.06%)
and the CONFIG fault's script (``fault-scan-config`` failed as before).
