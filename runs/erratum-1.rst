erratum-1: STREAM_ERROR after two bad beats in consecutive cycles
==================================================================

A bad beat makes ``stream_error`` in the pixel input high for one engine
cycle, and the engine control flips ``stream_error_toggle`` at the next edge.
The always-on side samples the toggle on ``fab_clk``. Two bad beats in
consecutive cycles keep ``stream_error`` high for two cycles, so release 1.2
flips the toggle twice and holds the middle value for exactly one engine
period. When no ``fab_clk`` edge falls in that period, ``STREAM_ERROR``
never sets. ``rtl/`` flips the toggle only on an image's first bad beat.

The test is ``scripts/signoff_erratum_tb.sv``, run by ``erratum.mk``. It
powers the engine up and sends ``tests/cases/second`` (20 x 9, 45 beats a
pass) through the pixel port with the sink always ready. The source pauses
12 cycles before beat 12, which empties both skid slots, then offers beats 12
and 13 with ``pix_tlast`` inverted. The bench stops if the two are not taken
in consecutive cycles. After the image it checks through AHB that
``STATUS`` reads ``ENGINE_ON``, ``DONE`` and ``STREAM_ERROR``, that the bit
still reads 1 20 ``fab_clk`` cycles later, that ``CLEAR`` clears it, that the
next image with ``pix_tuser`` missing on its first beat sets it again, and
that a clean image after another ``CLEAR`` leaves it at 0. Every token of the
three images must equal the model's.

A second test, ``clear``, sets the bit with ``pix_tuser`` on beat 1, holds
the source, writes ``CLEAR`` and reads ``STATUS`` with ``BUSY`` alone, then
lets the source go on with ``pix_tlast`` inverted on beat 20. The
specification makes that beat set ``STREAM_ERROR`` again.

Phases
------

``fab_clk`` starts ``k/16`` of its period after ``eng_clk`` for ``k`` from 0
to 15. The ``START`` crossing ties the engine's cycles to ``fab_clk``, so
that offset alone reached only part of the relative phase at the pair (the
measured edge stayed between 50 and 804 ps into the window at 833 ps). The
pause before the pair is therefore also lengthened by 0, 1 and 2 engine
cycles. Each ``pair`` run reports where the first ``fab_clk`` edge after the
first flip fell, from the pin times of the two bad beats, so the same line
tells on both RTLs whether release 1.2 could have seen the middle value.
``eng_clk`` runs at 833 ps (release 2.0) and at 909 ps (release 1.2), with
``fab_clk`` at 1,250 ps. ``clear`` runs once a phase, at delay 0.

Runs
----

Both steps ran with the test as committed in ``c38fbac`` and ``rtl/`` of
``81008d2``, on four simulator threads, with ``erratum.mk`` read through
``MAKEFILES`` because the top makefile does not include it yet::

    make signoff-erratum      # 128 runs on rtl/, 26 s
    make fault-erratum        # 96 pair runs on reference/release-1.2/rtl, 21 s

==============  ==========  ===================================  ===================  ===================
``eng_clk``     pair runs   no ``fab_clk`` edge between flips    ``rtl/``             release 1.2
==============  ==========  ===================================  ===================  ===================
833 ps          48          16                                   48 set               16 missed
909 ps          48          9                                    48 set               9 missed
==============  ==========  ===================================  ===================  ===================

Release 1.2 missed the bit in exactly the runs without an edge between its
flips, one in three at 833 ps, and set it in every other run. On release
1.2's RTL, delay 1, phase 4::

    erratum: bad beats at cycles 148 and 149, no fab_clk edge in the one-period window (next edge at 987 ps)
    erratum: image 1 done, STATUS 005, error toggle flipped 2 times
    ERROR: erratum: [cycle 1501] STREAM_ERROR missed after two bad beats in consecutive cycles (STATUS 005, no fab_clk edge in the window)

and on ``rtl/`` at the same phase::

    erratum: bad beats at cycles 148 and 149, no fab_clk edge in the one-period window (next edge at 987 ps)
    erratum: image 1 done, STATUS 105, error toggle flipped 1 times

``fault-erratum`` lists the 25 runs that missed and ends with::

    fault-erratum: 25 of 96 runs missed STREAM_ERROR, each without a fab_clk edge between the flips
    fault-erratum: failed as it must

The step was also seen to fail with ``rtl/`` in place of the reference (the
step passed) and with a reference that does not build (failed for another
reason). ``signoff-erratum`` fails when no pair run puts both flips between
two ``fab_clk`` edges, as it did at 833 ps with delay 0 alone.

CLEAR during an image
---------------------

``clear`` failed on ``rtl/`` in all 32 runs and passed on release 1.2's RTL
in all 32::

    erratum: CLEAR written with 5 beats taken, source released, pix_tlast inverted on beat 20
    erratum: image done, STATUS 005
    ERROR: erratum: [cycle 1496] STREAM_ERROR not set by the bad beat after CLEAR (STATUS 005)

``stream_error_seen`` is still set from beat 1, so the toggle does not flip
for beat 20 and software never learns of it. So ``signoff-erratum`` fails on
``rtl/``. A copy of ``engine_control.sv`` in the build folder, in which
``stream_error_seen`` takes ``stream_error`` every cycle (the toggle flips on
the first of a run of bad beats rather than on the image's first), passed
all 128 runs. It was not committed, because ``rtl/`` is not changed here.
With it the flips of two runs of bad beats are at least two engine periods
apart, longer than one ``fab_clk`` period.

A row ``erratum:clear`` with its reason in ``signoff/pending`` makes
``clear`` a listed miss, which must still fail, as ``ci-units`` does for a
unit bench. That was checked with ``ERRATUM_MISSES=clear`` on the command
line, and the row was not written.

Unit benches
------------

``make ci-units`` passed all four benches in 35 s.
The back-end bench had left ``cfg_cache_off`` unconnected and now runs the
four cache-off cases of ``eco/eco1/cases`` and ``noise`` with the bit set.
With the bit held at 0 instead, the four cases with hits failed on their
cache tokens. The control bench runs at 833 ps and adds ``CONFIG``, the
``CACHE_OFF`` copy at ``START``, and two bad beats in consecutive cycles,
after which the toggle must have flipped once. Built on release 1.2's RTL,
it failed that case::

    error pulse 2 cycles, longest run 2, toggle flipped 2 times
    ERROR at 3819067 ps: toggle flipped 2 times for two bad beats, expected once
    ERROR at 3821567 ps: STREAM_ERROR not set after two bad beats in consecutive cycles

Every unit build now stops on a DUT pin left unconnected.

Not checked
-----------

The runs are RTL simulations without delays. A ``fab_clk`` edge at the same
time as a flip samples the old value, and metastability of the synchronizer
is not modelled. Only one position of the pair, in an analysis pass, and one
case were run. The rule that an event in the same cycle as ``CLEAR`` still
sets its bit, three bad beats in a row, bad beats during a power-down and
the netlist were not run.
