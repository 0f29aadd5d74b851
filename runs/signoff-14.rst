signoff-14: release 2.0 from a fresh clone
==========================================

One ``make python-packages`` and then ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6`` ran in a fresh clone at ``83dd07d`` with an empty build
folder. It built every stage from the RTL, the GDS, the clock report and the
views in about nine minutes, ran the sign-off command on
``match_engine_1200`` (52 minutes), and then the project's own scripts.
The layout came out bit for bit that of ``signoff-13``: the final DEF has
the sha256 ``458501342b603903...`` and the netlist ``a6592d2719bf5ff4...`` in
both builds, and sign-off's 139 figures are equal but for the simulator's
run time.

::

    SIGNOFF PASS match_engine_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       24 figures were written to runs/signoff.csv

=====================================  ====================  ====================
figure                                 release 1.2           release 2.0
                                       (``signoff-12``)      (this run)
=====================================  ====================  ====================
clock period                           909 ps                833 ps
setup slack, all modes, SS             +30.3 ps              +26.6 ps
hold slack, all modes, FF              +10.0 ps              +9.4 ps
power, peak workload                   80.0 mW               95.1 mW
clock latency, skew, port skew (SS)    350.9, 28.9, 12.3 ps  382.7, 32.2, 13.7 ps
clock-pin slew, TT                     35.3 ps               35.8 ps
IR drop, worst rail                    1.13%                 1.32%
cells after synthesis, placed          53,741, 64,523        53,975, 65,185
utilization                            51.5%                 51.6%
coverage, lines and branches           99.06%, 98.64%        99.06%, 98.65%
mutants, all and control               28 of 30, 17 of 20    26 of 30, 16 of 20
match cycles a pixel, photo            2.61                  2.61, and 2.61 with
                                                             ``CACHE_OFF``
exceptions, endpoints covered          21, 11,661            21, 11,538
=====================================  ====================  ====================

The setup slack is the same in ``func``, ``off`` and ``bist`` at SS
(+26.6 ps), and ``shift`` has +5.68 ns. The hold slack is the same in every
mode at FF. Sign-off's DRC ran its deck on 103 of the die's 512 windows, with
no violation outside the 16 rules that stock blocks break too.

The project's own scripts then passed 21 of 21 in 27 minutes::

    signoff-scripts: 21 passed, 0 failed
    signoff: 2 passed, 0 failed

Among them, ``lockstep`` ran release 1.2's RTL beside the release RTL in
the twelve bench runs with ten seeds (``lockstep: 120 runs in 186 s, 120
passed, 0 failed``), ``netsim-bist`` and ``netsim-power`` ran on the routed
netlist at SS and FF with the bench's cycle comparison on, ``signoff-scan``
found ``CONFIG`` and its two copies on chains 14, 15 and 6, and
``power-release`` gave the states beside release 1.2's: peak 95.27 against
80.20 mW, photo 92.97 against 77.58, idle and held 49.22 against 45.26, and
``off`` 1.07 against 1.03 mW. ``make signoff-scripts-faults`` was not part of
this run. It ran on the bit-identical layout of ``signoff-13``, where 29 of
its 30 steps passed at the first attempt. ``fault-netsim-ports`` found three
inputs of the ``tok_tvalid`` register's D gate reaching its output, since the
token port's netlist had changed. Its fault script now takes the nearest
input, and the step then failed its check as it must.

release-4
---------

``signoff run signoff/match_engine_1200.toml --release -j 6`` ran on the same
build, beside the own scripts, with its own output folder, and compared the
figures with the rows that ``signoff-14`` wrote into ``runs/signoff.csv``::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS match_engine_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
