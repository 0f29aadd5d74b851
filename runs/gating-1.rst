gating-1: the clock-gated RTL against release 1.0
=================================================

Release 1.1 adds 160 clock gates to the RTL (commit ``7092bf0``), 157 after
commit ``f22ea00`` took the gates off the stream skid slots and off the
enables that came from the AHB pins. The locked bench decides whether the
behaviour and the throughput are unchanged.

Bench
-----

``signoff run --only design,bench`` passed 16 of 16 items on both commits,
with the figures of release 1.0::

    figures: bench_analysis_cycles=16372 bench_analysis_pixels=16384 bench_match_cycles=42771
             bench_match_pixels=16384 bench_search_max_cycles=7 bench_bist_cycles=5135

The locked control bench (``tb/unit/run_control.sh``) passed. The front-end,
search and back-end unit benches can't build the gated units, because their
locked source lists leave out ``rtl/lib/clock_gate.sv``; they are listed
misses in ``signoff/pending`` and still run in CI.

Two further comparisons ran on scratch copies of the design, with scripts
that are not in the repository: a renamed copy of release 1.0 ran beside
release 1.1 under the locked bench, and every output pin was compared at each
edge of both clocks, in all twelve runs and with seeds 1 to 3. The output pin
part of that comparison is now repeated by a committed script (see
"Survivors beside the release" below). No output pin
differed outside a reset. Inside a held reset, ``done_toggle`` and
``snapshot_done_toggle`` took their reset one edge later, because the reset
window is registered. The same comparison with a separate root gate for each
unit, opened only by that unit's own request, showed no output difference
either, and it failed on five planted mistakes in the enables (a predictor
stage, the tile selection, the builder's end-of-image term, the search's
landing term, the front end's pass term).

Gates
-----

``make gate-table`` (``doc/clock_gates.rst``) measures each gate on the
locked bench's peak and photo runs and on an idle period:

==========================  ==========  ==========  ==========
gate                        peak        photo       idle
==========================  ==========  ==========  ==========
engine root                 99.5%       99.8%       0 of 2,000
analysis                    25.9%       27.5%       closed
search group                70.0%       69.8%       closed
code builder                4.8%        2.6%        closed
mbist controller            0%          0%          closed
19 macro pins, edges        4.80        4.32        0
a cycle between them
==========================  ==========  ==========  ==========

The root gate is open for almost all of both runs, because the bench keeps
the engine busy. A request reaches the first gated edge on the third
``eng_clk`` edge after its toggle changes, the edge at which release 1.0
first updated an engine register.

Coverage and mutants
--------------------

``signoff run --only lock,design,bench,coverage,mutants`` on the RTL of ``7092bf0``:
lines 99.05%, branches 98.63%, mutants 28 of 30 (one more proved
equivalent) and 16 of 20 in control logic, against bars of 85% and 70%.
Release 1.0's draw caught 29 of 30 and 18 of 20; the draw follows the
expressions' text, so the new enables moved it. The survivors:

======  ================================================  ==========================================
mutant  change                                            answer
======  ================================================  ==========================================
11      a clamp enable inverted at ``scan_out[2]``        the RTL drives ``scan_out`` to 0, so no
                                                          RTL test can see it; ``signoff-scan`` and
                                                          its fault check the clamp on the netlist
23      ``drain != drain_held`` dropped from the back     redundant: the ``drain`` level keeps the
        end's clock request                               root open, and drain falls only inside a
                                                          reset (a test-mode power cycle left
                                                          ``drain_held`` stale with no pin change)
90      the red alphabet's bias loaded one step early     caught by the new ``signoff-codes``
                                                          (noise image whose green biased total
                                                          passes 2^14)
99      ``analysis_pass`` stuck at 1                      opens the analysis gate in every cycle;
                                                          power only, no pin differs
102     ``tile_select`` step cleared outside WAIT         the step is 0 on entry to SCAN either way
105     ``analysis_hold`` never set                       caught by the beat-spacing check added to
                                                          ``signoff-ports``
======  ================================================  ==========================================

The own scripts don't count toward sign-off's mutant bars, so 90 and 105
stay survivors there. The locked bench can't be given a test.

Survivors beside the release
----------------------------

``scripts/survivor_pins.py`` writes each survivor as an edit of a copy of
the RTL, renames the copy's modules and runs it beside the release under
all twelve runs of the locked bench. ``scripts/survivor_twin.sv`` is bound
into the release and compares every output pin of the two at each edge of
both clocks. The edits follow the changes in sign-off's ``mutants.csv``.
Two controls show the comparison working. The release beside its own copy
must show no difference, and a copy whose ``ID`` register reads
``0x4C5A4D30`` must differ in ``test=ahb``. The same command runs the RTL
of release 1.0 (commit ``f37f3c2``) beside the release::

    make survivor-pins
    make survivor-pins SURVIVOR_SEED=2 SURVIVOR_OUT=build/survivors-2

``make survivor-pins-fault`` gives the release copy the ``ID`` change and
sees the script fail with ``the release differs from its own copy``.

Result on release 1.1 with bench seed 1 (``build/survivors/table.rst``):

=======  ==========================================  ====================  ===================
copy     change                                      runs with a           differing pin
                                                     difference (of 12)    samples outside a
                                                                           reset
=======  ==========================================  ====================  ===================
release  none                                        0                     0
id       ``ID`` reads ``0x4C5A4D30``                 5                     994
11       clamp enable inverted at ``scan_out[2]``    0                     0
23       ``drain != drain_held`` dropped             0                     0
90       red alphabet's bias one step early          0                     0
99       ``analysis_pass`` stuck at 1                0                     0
102      ``step`` cleared outside WAIT               0                     0
105      ``analysis_hold`` never set                 6                     208,915
1.0      RTL of ``f37f3c2``                          0                     0
=======  ==========================================  ====================  ===================

Bench seeds 2 and 3 gave the same runs with a difference, with 212,291 and
222,340 samples outside a reset for mutant 105 and 990 and 966 for the ``ID``
control.

Mutants 11, 23, 90, 99 and 102 changed no output pin in any run, which
agrees with the answers above. This is a simulation of the locked bench's
inputs, not a proof. Mutant 105 changed ``pix_tready``, ``tok_*``,
``ahb_hrdata`` and ``pm_power_ack`` in six runs (``photo``, ``stalls``,
``edges``, ``eng_reset``, ``fab_reset``, ``power``). Its beats and tokens
move to other cycles, and the bench still passes because it checks the
order and content of the transfers, not their cycles. Release 1.0 changed
no output pin in any run, as the scratch comparison found. The comparison
of the internal toggles (``done_toggle``, ``snapshot_done_toggle``) and the
run with a separate root gate for each unit are not part of the script.

What was not run
----------------

The power-up window (``engine_waking``) is not exercised by the locked
bench, which starts every register at 0. It was seen on a scratch run from a
random start state, where leaving it out of the window failed. No formal
equivalence of release 1.0 and 1.1 was attempted.
