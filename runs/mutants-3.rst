mutants-3: the second mutant draw on release 1.1
================================================

The second draw of mutants (``--seed 2``) had not been run on release 1.1.
On the RTL of release 1.1 (commit ``75211c7``, tree at ``e676a4c``) it
caught 25 of 30 over all modules, one under the bar of 26, and 14 of 20 in
control logic, at its bar::

    signoff run signoff/match_engine.toml --only mutants --seed 2 -j 4 --out build/mutants-s2

    FAIL  mutants      1 of 2 items passed, 452 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The draw follows the text of each expression, and the clock gates of
release 1.1 changed that text, so this draw is not the one of ``mutants-2``.
Eight of its eleven survivors are nevertheless the same faults as there, in
the histogram flags, a counter clamp, the search timing, the window reads
and the merge of the chain walker. The other three are new, and all of them
sit in clock gate enables.

Survivors of the first run
--------------------------

Each survivor was run through the twelve bench runs on the sign-off's own
mutated netlist, and every line of each log was compared with the log of the
unmutated engine. Seven survivors change no line. The other four change
only counters and cycle counts:

========  ======================================================  ===================================
survivor  change                                                  what differs
========  ======================================================  ===================================
19        bit 1 of the ``contended`` flags inverted after one     ``SEARCH_MAX_CYCLES`` 7 instead of 8
          queue slot (``chain_walker.sv:361``)                    on ``flat_opaque``, ``busy_window``
                                                                  and ``flat``
27        the sign of ``near_earlier`` in ``want_shift`` stuck    ``photo`` takes 60,363 cycles
          at 0 (``search_pkg.sv:21``)                             instead of 59,857, ``MATCH_CYCLES``
                                                                  43,075 instead of 42,572
103       ``!cand_read`` stuck at 0 in ``cand_ok``                shortest port latency in ``photo``
          (``window.sv:218``)                                     30 cycles instead of 28
106       the extension read condition stuck at 1                 ``WINDOW_READS`` 22,550 instead of
          (``window.sv:240``)                                     22,481 in ``photo``
========  ======================================================  ===================================

All four stay inside the bounds that the bench checked, because the
specification gives the search time, ``SEARCH_MAX_CYCLES`` and the
occupancy counters of an image only as bounds.

Test added
----------

The specification does fix them against release 1.0 in another place.
Release 1.1 keeps the behaviour at the pins and the cycle counts of release
1.0 (specification, Clock gating). The bench now compares every image whose
counters it checks with release 1.0, provided that both streams were always
ready from its first accepted beat on. It compares the cycle of every token
and every beat (as two hashes), the cycle of the last token,
``MATCH_CYCLES``, ``SEARCH_MAX_CYCLES``, ``WINDOW_READS`` and
``CHAIN_READS``. The check is a monitor in the new include
``tb/match_engine_tb_timing.svh``, which ``tb/match_engine_tb.sv`` takes in
with one line. No ``test_*`` task, no expectation and no run of
``design.json`` changed.

The expected values were printed by the new bench on release 1.0 (commit
``f37f3c2``, built on a scratch copy of its ``rtl/`` and ``sim/``). Release
1.1 gives the same values in all twelve runs, from a start of zeros, of ones
(``+verilator+rand+reset+1``) and of random values (``+verilator+rand+reset+2``),
and also in the simulator of the project flow. A full bench run compares 125
images, 108 of them in ``reset_sweep``.

The check fails on all four survivors above. Sign-off's repeat of the draw
names ``edges`` as the failing run for 19 and 106 and ``bist`` (its image
after the power cycle) for 27 and 103. In ``photo`` mutant 27 fails like
this::

    BENCH FAIL [56156.564 ns] photo timing differs from release 1.0: 60363 cycles, token hash d3ef0e92,
    beat hash 283a7e62, MATCH_CYCLES 43075, SEARCH_MAX_CYCLES 8, WINDOW_READS 23652, CHAIN_READS 59801,
    expected 59857 cycles, token hash 4cba94ea, ...

Mutant 103 moves only a few tokens. Its only mismatch is the token hash
(``692a95ac`` instead of ``4cba94ea``), because the photo length and every
counter stay the same.

Results
-------

Each draw below was run with the new bench, with ``-j 4`` and its own
``--out`` folder. The default draw takes no ``--seed``.

========================  ====================  ====================
draw                      before                after
========================  ====================  ====================
``--seed 2``, all         25 of 30 (83.3%)      27 of 30 (90.0%)
``--seed 2``, control     14 of 20 (70%)        16 of 20 (80%)
default draw, all         28 of 30              28 of 30
default draw, control     16 of 20              17 of 20
========================  ====================  ====================

The bars are 26 of 30 and 14 of 20. The figures before the change are the
first run above and ``signoff-11``. In the default draw the timing check
also catches mutant 105 (``analysis_hold_next`` stuck at 0, in ``edges``),
which only the own ``signoff-ports`` check had caught. Its survivors are
still 11, 23, 90, 99 and 102, as ``gating-1`` describes them::

    signoff run signoff/match_engine.toml --only mutants -j 4 --out build/mutants-default
    PASS  mutants      2 of 2 items passed, 362 s

    signoff run signoff/match_engine.toml --only mutants --seed 2 -j 4 --out build/mutants-s2
    PASS  mutants      2 of 2 items passed, 400 s

An explicit ``--seed 1`` gives a third draw, not the default one. It caught
22 of 30 over all modules (two more were proved equivalent), under the bar,
and 18 of 20 in control logic::

    signoff run signoff/match_engine.toml --only mutants --seed 1 -j 4 --out build/mutants-s1
    FAIL  mutants      1 of 2 items passed, 471 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)

Its survivors are 3, 9, 10, 12, 24, 27, 28 and 29 over all modules and 97
and 102 in control logic. None of the ten changes a line of any of the
twelve logs, the timing values included. They were not examined further.

The bench passes ``signoff run signoff/match_engine.toml --only
design,bench --out build/bench`` with 14 of 14 and 16 of 16 items and the
figures of release 1.0. Its twelve runs took 16.7 s and 18.0 s together in
two such runs, against the limit of 40 s.

Survivors left
--------------

=========  ==================================================================
survivor   reason no run fails
=========  ==================================================================
12, 105    The reset and image-start clear of the histogram's alpha flag
           (12) or distance flag (105) is lost. The flag then clears on the
           first cycle that takes no literal (12) or no token (105). No image
           starts with a flag set, because the code builder runs after the
           last position and ``START`` is accepted only once ``BUSY`` has
           cleared. A reset empties the token pipeline at its first edge, so
           the flag clears on the next one, and the count that it issues
           then is cleared with the histograms in the next analysis pass.
21         The clamp of ``WINDOW_READS`` bit 15 stays open while the engine
           is isolated. The always-on side loads a counter for a read only
           while the engine is on and a snapshot is valid, and returns 0
           otherwise (specification, Reset, power-down and power-up), so the
           clamped value is never read.
24         The analysis gate opens in every cycle outside the reset window
           and, inside it, only during the analysis pass. A reset that comes
           during the pass still clocks the analysis logic on its first edge,
           because ``analysis_pass`` clears only at that edge. A reset outside
           the pass finds the analysis state machines idle, and the registers
           that then keep their value are loaded again at the next analysis
           start before they are read. The sign-off runs start from all
           ones, in which ``analysis_pass`` is set at the first reset edge
           too, and the bench can't choose another start state.
102        The entry of tile 10 is written on every analysis clock while tile
           10 is selected, not only in ``OFFER``. The ``OFFER`` write stores
           the final choice, later writes repeat it, and the match pass reads
           the entries only after the selection ends. Power only. A directed
           image of 384 x 2 pixels (twelve tiles in one stripe, tile 10 and
           tile 11 with different parameters) passed on this mutant, on a
           scratch bench outside the repository.
109        The register of the issued pixel in the row buffer loads on every
           cycle. It is read only in the cycle after an issue, so the extra
           loads are never used. Power only.
110        The merge of the chain walker leaves the open position whenever
           its walk lane is idle. The earliest queue head is then an entry of
           the same position, so the same entry is taken next. No cycle of
           the 125 compared images changed.
=========  ==================================================================

None of the seven was proved equivalent. Sign-off's proof left each one
undecided.

Gate-level runs
---------------

The check also runs in sign-off's gate-level simulations. With the
synthesized and final netlists of the release 1.1 build linked into a
scratch build folder, ``signoff run signoff/match_engine.toml --only
gatesim -j 4`` passed 24 of 24 items in 548 s. Each netlist ran the twelve
runs from three random starts and from all ones, and compared 500 images
with release 1.0, all equal.

Not checked
-----------

Coverage was not run. The last runs of the default draw and of the second
draw were made before two comment lines were added to the new include, and
``design,bench`` ran again after them. The ten survivors of ``--seed 1``
were only compared log by log. The check holds the values of release 1.0,
so a change to the RTL that is meant to change the timing must record new
values (``tb/README.rst``, Timing against release 1.0). With ``CACHE_OFF``
set, an image has another token stream, so the stream hash keeps the check
from comparing it with these values.
