signoff-12: release 1.2 from a fresh clone, both configurations
================================================================

One ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` ran in a fresh
clone at ``bdeab90`` with an empty build folder. It rebuilt release 1.1 from
its RTL and flow, ran the ECO stage on it, ran the sign-off command on
``match_engine`` and then on ``match_engine_eco1``, and then the project's
own scripts of both. It started at 13:55 and the sign-off runs ended at 14:57
and 15:49.

A first attempt at ``80f55d8``, five minutes earlier, stopped before the ECO
stage: ``eco1_checks.mk`` gave ``ECO1_RTL`` a second meaning (the folder of
the patched RTL), so the synthesis stamp of the patched RTL ran ``sha256sum``
on a folder. Commit ``bdeab90`` names the folder ``ECO1_RTL_DIR``.

Release 1.1 rebuilt bit for bit: the final DEF has signoff-11's sha256
(``67f3438d...``), which the ECO stage checks before it starts. The ECO's
final DEF has the sha256 ``a03f6892...`` of the working build on which the
earlier checks of ``eco1-1`` ran.

::

    SIGNOFF PASS match_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS match_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ====================  ====================
figure                                 ``match_engine``      ``match_engine_eco1``
=====================================  ====================  ====================
setup slack, all modes, SS             +30.3 ps              +30.3 ps
hold slack, all modes, FF              +11.4 ps              +10.0 ps
power, peak workload                   80.01 mW              80.02 mW
clock latency, skew, port skew (SS)    350.9, 27.9, 12.3 ps  350.9, 28.9, 12.3 ps
fab_clk port skew (SS)                 6.95 ps, 690 regs     7.12 ps, 692 regs
clock-pin slew, TT                     35.3 ps               35.3 ps
IR drop VDD_SW, VDD_AO, VSS            1.02, 1.13, 0.89%     1.02, 1.13, 0.89%
cells after synthesis (sign-off)       53,734                53,741
placed cells                           64,523                64,523
cells added, removed, moved, resized   (not frozen)          0, 0, 0, 0
nets rerouted                                                35
frozen masks (V4 to M9, Pad)                                 0 changes
coverage, lines and branches           99.05%, 98.63%        99.06%, 98.64%
mutants, all and control               28 of 30, 17 of 20    28 of 30, 17 of 20
match cycles a pixel, photo            2.61                  2.61, and 2.61 with
                                                             ``CACHE_OFF``
exceptions, endpoints covered          21, 11,631            21, 11,661
=====================================  ====================  ====================

The ECO's hold slack is that of the engine copy of ``CACHE_OFF`` at FF (its D
from the engine reset term). In sign-off's own tables at SS the new
registers read: ``CONFIG`` D setup +425.9 ps from ``ahb_hwdata[0]`` and hold
+34.5 ps, the start copy's D setup +251.2 ps, the engine copy's D setup
+603.3 ps and hold +48.6 ps. The 30 more excepted endpoints, summed over the modes,
are mostly the new registers' D pins, which the exceptions on the reset pins
now reach (the exception tables of both layouts, from ``make exceptions``). The wire on M5 and above is
246,796 um in both, and M1 gained 0.5 um of routing wire.

``runs/signoff.csv`` kept ``match_engine``'s 21 recorded figures unchanged
and took 24 new ones for ``match_engine_eco1``.

release-3
---------

``signoff run --release`` then ran on each configuration on the same build at
``bdeab90``, each with its own ``--out``, the release 1.1 run beside the
ECO's sign-off run and the ECO's release run beside the own scripts (about
35 GB at the peak, of 47)::

    SIGNOFF PASS match_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS match_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared 23 of 23 figures of ``match_engine`` and 26 of 26 of
``match_engine_eco1`` with ``runs/signoff.csv``.

Own scripts
-----------

``signoff-scripts`` passed 17 of 17 on release 1.1 (``signoff-powerup``: 32
seeds, 10 of them leaving the reset window to ``engine_waking``) and
``signoff-scripts-eco1`` 23 of 23 on release 1.2. Among the latter: the
abstract equals release 1.1's byte for byte, the eight models differ from
release 1.1's on ``ahb_hwdata[0]`` and ``ahb_hrdata[0]``, the footprint, pin
table, bump map and scan chains equal release 1.1's, ``CONFIG`` read 0 after
reset and 1 after a write in the BIST and power-down netlist runs (BIST 5,137
cycles), and the power of the states beside release 1.1's::

    state  1.1 (mW)  1.2 (mW)
    photo  77.28     77.58
    peak   80.20     80.20
    idle   45.26     45.26
    held   45.26     45.26
    off    1.03      1.03

The photo run of release 1.2 holds the extra cache-off image that its bench
adds, so its figure is of a longer workload. The planted faults of the own
scripts (``make signoff-scripts-faults`` and ``signoff-scripts-faults-eco1``)
were not run on this build. Each was seen to fail as it must when it was
written: the new release 1.1 faults on release 1.1's build, and the ECO's on a
stand-in made of release 1.1's outputs, on which ``eco1-netsim-faults`` could
not run its stuck-cell case (the stand-in has no ``CONFIG``).
