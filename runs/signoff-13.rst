signoff-13: the sign-off command on the release 2.0 layout, working build
=========================================================================

The first whole sign-off run of ``match_engine_1200`` judged the second
layout of ``speed-2`` (commit ``88a55ed``) in the working build, with
``signoff run signoff/match_engine_1200.toml -j 4`` and no ``--record``. It
took 65 minutes beside the project's own scripts, which ran on the same
build.

::

    SIGNOFF FAIL match_engine_1200 (not signed off): 27 passed; failed: crossings, record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` had nothing to compare, since ``runs/signoff.csv`` had no row for
the new configuration yet. ``crossings`` found four crossings without an
entry and two entries that matched nothing::

    fail unlisted/func: 4 crossings with no [[crossing]] entry: eng_rst_n (asynchronous) to u_core.u_front_end.u_transform.write_index[1] (eng_clk), ...
    fail other/pix_tdata: tok_tready: matches no crossing that an earlier entry has not taken
    fail other/eng_rst_n: u_core.u_search.restart, u_core.u_back_end.u_token_emitter.tiles_left: matches no crossing that an earlier entry has not taken

Synthesis now merges the test bypass of the engine's reset synchronizer into
the next logic of ``u_transform.write_index`` rather than of ``restart`` and
``tiles_left``, so the structural entry names the new register. With the
token skid register no longer enabled by ``tok_tready``, no crossing starts
from that port in ``off``, and it left the off-mode entry. ``signoff run
--only crossings`` then passed (21 of 21) on the same layout.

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
exceptions, endpoints covered          21, 11,661            21, 11,538
=====================================  ====================  ====================

The default mutant draw left survivors 0, 12, 15, 26, 90, 100, 103 and 109,
and ``signoff run --only mutants --seed 2`` on the same RTL caught 27 of 30
and 16 of 20, with survivors 12, 21, 24, 102, 105, 109 and 110. Both lists
are those of ``mutants-4`` on ``a908080`` (mutant 100 now sits five lines
higher in ``pixel_input.sv``), and the answers there stand.

The project's own scripts passed 19 of 21 on this build. ``power-figures``
stopped because the locked bench's workloads ran at its default 909 ps while
the activity check counted an 833 ps clock::

    power_figures: FAIL: eng_clk toggles 242422 times, 264540 expected

and ``power-release`` failed with it. The IR maps' peak run had run at
909 ps in the same way. Both now pass ``+period_ns`` of the speed grade;
after that ``make power-figures`` gave 95.27 mW on the peak workload, 92.97
on photo, 49.22 idle and held, and 1.07 mW on the always-on rail in ``off``.

With the register files' ports on one gate, the netlist simulations pass at
SS and FF, and the bench's cycle comparison with release 1.0 was turned on
again in them: ``second timing equals release 1.0`` after BIST and a power
cycle, and ``one_pixel timing equals release 1.0`` in both images of the
power-down run, at both corners.
