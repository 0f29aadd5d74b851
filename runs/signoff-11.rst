signoff-11: release 1.1 from an empty build folder
==================================================

Run ``signoff-11`` is one ``make signoff`` in a fresh clone of the project at
commit ``6a1f7ff``, with ``build/`` pointing at an empty folder::

    make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

The Python package check passed first. The layout equals ``eco-6``: the
final DEF and netlist have the same sha256 as that build (``67f3438d...`` and
``c2799afd...``). The sign-off command ended::

    PASS  crossings    21 of 21 items passed, 155 s
    PASS  slack        84 of 84 items passed, 894 s
    PASS  power        4 of 4 items passed, 866 s
    PASS  ir           3 of 3 items passed, 1368 s
    PASS  drc          3 of 3 items passed, 1804 s
    PASS  mutants      2 of 2 items passed, 1972 s
    PASS  clocks       29 of 29 items passed, 2558 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS match_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +30.3 ps at SS, hold +11.4 ps at FF, power 80.0 mW on the peak
workload (goal at most 100 mW), IR drop 1.02% on ``VDD_SW``, 1.13% on
``VDD_AO`` and 0.89% on ``VSS``, clock latency 351 ps, skew 27.9 ps, port
skew 12.3 ps and clock pin slew 35.3 ps.

The project's own scripts started in the same run but stopped at
``signoff-views``, when the machine's disk filled up (``[Errno 28] No space``)
with the build folders of earlier experiments. After those were deleted, the
own scripts ran again in the same clone on the same build, at ``54c6280``
(the commit that records this run's figures; no script changed after
``6a1f7ff``)::

    make signoff-scripts

    SCAN PASS
    signoff_layout: utilization 51.5% (cells 9823, taps 194, macros 14196 over a core of 47036 um2), target 52% within 1 point
    signoff_layout: SLVT 5597 of 64523 cells, 8.7%, limit 32%
    check_views: PASS: 9 views, port slacks within 10 ps of the block's
    handoff-sdc-check: 4 modes agree
    pin_table: PASS
    netsim_check: figure bist_cycles 5137
    netsim_check: 14 macros with a stuck cell, BIST_FAIL 3fff read as expected
    FOOTPRINT PASS
    peak: sign-off gave 132.00 mW on the release 1.0 layout, this run 80.20 mW (-39.24%)
    signoff-scripts: 16 passed, 0 failed

``make signoff-scripts-faults`` on the same build then failed 20 of its 21
planted faults as they must. ``fault-ir`` passed on its bad input: with the
``VDD_SW`` straps on M8 cut below y 115 um, the drop at 1.25 times the peak
workload was 2.24%, under the 3% limit, because release 1.1 draws less than
release 1.0, for which the fault was sized. Commit ``68a4219`` cuts them
below y 135 um, and ``make fault-ir`` on this build then failed as it must::

    signoff_ir: FAIL: VDD_SW: drop 4.63% is over 3.0%
    ir: failed as it must

The run took 48 minutes from the start to the verdict of the sign-off
command, and the own scripts 17 minutes.

An earlier attempt at commit ``5751404`` was
stopped after its crossing check failed: the reset pins reached
``u_search.restart``, bits of ``u_token_emitter.tiles_left`` and
``u_engine_control.cfg_width`` through the OA222 into which synthesis merges
the engine reset synchronizer's test bypass, with no entry. Commit
``6a1f7ff`` lists them with the reason, as release 1.0 does for the stream
handshakes, and ``signoff run --only crossings`` then passed 21 of 21.

Power by class
--------------

``scripts/power_classes.py`` on sign-off's ``power/instances.tsv`` (mW, the
41.5 mW of specified SRAM power excluded):

====================  ======================  ======================
class                 signoff-10 (1.0)        signoff-11 (1.1)
====================  ======================  ======================
macros (kit views)    58.3, 14 (64%)          16.2, 14 (42%)
registers             18.2, 12,771 (20%)      10.4, 12,811 (27%)
clock gates           none                    0.2, 157 (1%)
clock tree buffers    6.2, 550 (7%)           4.4, 1,089 (12%)
logic                 7.8, 56,779 (9%)        7.3, 50,466 (19%)
total                 90.5                    38.5
====================  ======================  ======================

Release 1.1's registers include the 28 spare flops. The clock tree has more
buffers, because each gated branch has a tree of its own, but draws less.

Clock trees and port slacks
---------------------------

Arrival of the clock at the register clock pins, in ps, from the flow's tree
report on the final layout, and the ``pix_*`` and ``tok_*`` port slacks of
sign-off in ``func`` at SS (review finding G1):

==================================  ===========================  ===========================
figure                              signoff-10 (1.0)             signoff-11 (1.1)
==================================  ===========================  ===========================
register arrival at SS, latest      352.7 to 387.1 (mean 369.2)  359.4 to 387.5 (mean 377.5)
register arrival at FF, earliest    185.0 to 204.5 (mean 193.4)  182.8 to 204.9 (mean 195.5)
macro clock pins, mean at SS        373.5                        376.2
``pixel_input`` registers, SS       373.1                        377.7
``token_output`` registers, SS      369.7                        379.6
sign-off latency, skew, port skew   347, 29.9, 11.5              351, 27.9, 12.3
``pix_*`` inputs, setup, hold       +25.2, +41.1                 +31.1, +46.4
``tok_tready``, setup, hold         +66.2, +83.1                 +50.8, +113.3
``pix_tready`` out, setup           +239.2                       +196.8
``tok_*`` out, setup                +169.2                       +157.4
==================================  ===========================  ===========================

Every gated branch's arrival and skew is in ``build/eco/trees.txt``; the
largest trees are in ``doc/floorplan.rst``. The figures of release 1.0's trees
were read from its layout with the same report.

release-2
---------

``signoff run --release`` then ran on the build of ``signoff-11`` in the same
clone at ``54c6280``, whose ``runs/signoff.csv`` holds the figures that
``signoff-11`` recorded, in 45 minutes::

    signoff run signoff/match_engine.toml --release -j 6 --out build/signoff/release

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS match_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` in a fresh clone at ``54c6280`` with an empty ``HOME``)
passed 8 of 8, with the three locked unit benches failing as listed misses.
An earlier CI run at ``6e5c9c7`` was cut off by the full disk,
and the one before it, at ``5751404``, failed ``ci-place`` on the 28 spare
flops, whose tied clocks the placement check took for unclocked registers
(mended in ``07b62d0``).

