mutants-4: coverage and both mutant draws on release 2.0
========================================================

Release 2.0 adds CACHE_OFF as ordinary RTL, flips the stream-error toggle on
the first of consecutive bad beats, drives every macro clock gate from a
registered superset of its enable, gives each register file one gate and
takes the engine root enable from the register ``engine_hold``. Both draws
were run on the RTL of commit ``a908080`` with the configuration of the
1.2 GHz grade, and both reach their bars with the locked bench alone. No row
goes into ``signoff/pending``. The tests and scripts below were run on that
RTL and again on the RTL of ``ad78754``, in which commit ``88a55ed`` moves the
green subtraction of ``pixel_input`` behind the pixel slots and changes when
the token skid register loads. The draws were not repeated on ``ad78754``.

Runs
----

Each run had ``-j 4`` and its own ``--out`` folder::

    signoff run signoff/match_engine_1200.toml -j 4 --only coverage,mutants --out build/cov-default
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 394 s

    signoff run signoff/match_engine_1200.toml -j 4 --only mutants --seed 2 --out build/mut-s2
    PASS  mutants      2 of 2 items passed, 406 s

The first took 6 min 37 s and the second 6 min 48 s. The items read:

=================  ==========================================================
item               report
=================  ==========================================================
lines              99.064 % (at least 90), 2541 of 2565 covered
branches           98.655 % (at least 90), 1100 of 1115 covered
default, all       86.667 % (at least 85), 26 of 30 caught (1 others proved
                   equivalent)
default, control   80 % (at least 70), 16 of 20 caught (0 others proved
                   equivalent)
seed 2, all        90 % (at least 85), 27 of 30 caught (0 others proved
                   equivalent)
seed 2, control    80 % (at least 70), 16 of 20 caught (1 others proved
                   equivalent)
=================  ==========================================================

The bars are 26 of 30 over all modules and 14 of 20 in control logic, so the
default draw meets the first with no mutant to spare. Sign-off's
``coverage/uncovered.txt`` lists 15 branches that no run takes: the arms of
``power_control`` for a request withdrawn during power-up or a ready lost
during the drain, the saturation arms of the cross-color and tile-select sums
and of a tile-analysis cost, the default arms of two state machines, the test
bypass of ``sync_reset``, and one arm each in ``ahb_regs``, the chain walker
and the window.

Survivors
---------

Each survivor was written as an edit of a copy of the RTL from the change in
sign-off's ``mutants.csv`` and run with ``make survivor-pins`` beside the
release under all twelve bench runs (seed 1), every output pin compared at
each edge of both clocks. No survivor changed a pin. Numbers without a prefix
are of the default draw, and ``s2-`` marks the draw ``--seed 2``.

=======  =============================================  ====================================================
mutant   change                                         answer
=======  =============================================  ====================================================
0        ``macro_enable`` of histogram 0's wrapper      Power only. The gate opens in every cycle and the
         stuck at 1 (``regfile_128x64.sv:35``)          exact enables stay on the macro's pins. Caught by
                                                        the back-end unit bench's idle gate check.
12       ``valid_next`` of the token port stuck at 1    Power only. ``engine_hold`` stays 1, so the root
         in ``engine_hold`` (``core.sv:291``)           gate never closes. Caught by ``signoff-ports``.
15       clamp enable inverted at ``scan_out[2]``       Equivalent in the RTL, by reasoning. ``core`` drives
                                                        its scan outputs to 0, so the AND gives 0 either
                                                        way, and sign-off's proof leaves the clamp cells
                                                        out. ``signoff-scan`` exercises the clamps on the
                                                        final netlist.
26       ``drain != drain_held`` dropped from the       Redundant, by reasoning. ``drain`` is itself in
         back end's clock request                       ``wake_request`` and holds the root open while it
                                                        is 1, and it falls only while the engine is held in
                                                        reset, where ``drain_held`` is cleared in the reset
                                                        window.
90       the red alphabet's bias loaded one prepare     Caught by ``signoff-codes``, whose fault step plants
         step early (``code_builder.sv:221``)           this very edit. The bench has no image whose green
                                                        biased total passes 2^14.
100      ``analysis_pass`` set in every cycle outside   Power only, as the analysis gate is its one reader.
         reset (``pixel_input.sv:335``)                 Caught by the front-end unit bench's idle check.
103      ``tile_select``'s step cleared in every state  Equivalent, by reasoning. The step is read only in
         but ``WAIT`` and ``SCAN``, held in ``WAIT``    ``SCAN``, which is entered only from ``WAIT``, which
                                                        is entered only from ``FETCH``, which clears it.
109      ``bist_change`` stuck at 1 in                  Power only. The root gate never closes. Caught by
         ``wake_request`` (``engine_control.sv:142``)   ``signoff-ports``.
s2-12    reset and image-start clear of the             As in ``mutants-3``, by reasoning. No image starts
         histogram's alpha flag lost                    with the flag set, and a reset empties the token
                                                        pipeline so that it clears at the next edge.
s2-21    clamp of ``WINDOW_READS`` bit 15 always open   Unobservable, by reasoning as in ``mutants-3``. The
                                                        always-on side loads a counter only while the engine
                                                        is on and a snapshot is valid.
s2-24    reset window inverted in the analysis gate     The gate opens in every cycle outside the reset
         enable (``front_end.sv:283``)                  window. Caught by the front-end idle check.
s2-102   tile 10's parameter entry written in every     Power only, by reasoning as in ``mutants-3``. The
         state, not only ``OFFER``                      ``OFFER`` write comes last and the match pass reads
                                                        the entries after the selection.
s2-105   as s2-12, for the distance flag                As s2-12.
s2-109   the row buffer's issue gate always open        Power only. The issued pixel is read only in the
         (``row_buffer.sv:121``)                        cycle after an issue. Caught by the front-end idle
                                                        check.
s2-110   ``open_head`` dropped from the chain walker's  Equivalent in function, by reasoning as in
         ``still_open``                                 ``mutants-3``. The earliest queue head is then an
                                                        entry of the same position, so the same entry is
                                                        taken next. The mutant passed the bench's timing
                                                        comparison with release 1.0 in all twelve runs.
=======  =============================================  ====================================================

None of the survivors sits in the stream-error logic or the ``CONFIG`` bank.
Three sit in the new gating logic: 0 in the register file's shared gate, 12
in ``engine_hold`` and 109 in ``wake_request``. Each opens a gate wider,
which changes power and no function, and a project test catches each. Of all
fifteen, only 26 makes an enable smaller, and its term is redundant with
``drain`` in ``wake_request``.

Tests added
-----------

At ``a908080`` the front-end and back-end unit benches did not build. The
registered root enable added a ``port_request`` output to both units, and
the benches refuse an unconnected pin. Commit ``6a1acb9`` connects it, and
the benches now also check that ``pix_tready`` and ``tok_tvalid`` rise only
after a cycle with ``port_request``, which ``engine_hold`` relies on.

Both benches also hold their unit idle for 16 cycles after reset and for 16
(front end) or 20 (back end) cycles after every image. A probe bound into
every ``clock_gate`` (``tb/unit/unit_gates.sv``) fails the run on any edge
that a gate of the unit or of its macro wrappers passes while the unit is
idle. The release passes both benches, the search bench and the control
bench unchanged (60 s, 18 s, 16 s and 73 s at ``a908080``). At ``ad78754``
the first three passed again (55 s, 20 s and 16 s).

``make survivor-tests`` plants each survivor that a test catches in a copy
of the RTL, runs that test on the copy and requires it to fail with the
test's own line. It also plants two faults for the new port checks. All nine
copies failed as required, in 5 min 3 s at ``a908080`` and 4 min 45 s at
``ad78754``::

    survivor_tests: 0: back-unit failed as it must in 23 s: ERROR cycle 165338: 348 gate edges while the unit was idle
    survivor_tests: 12: ports failed as it must in 1 s: ERROR: ports: [cycle 2542] idle gap with the next image's
        first beat offered: the root gate never closed, so this case did not exercise its wake-up
    survivor_tests: 100: front-unit failed as it must in 64 s: front_end_tb: ERROR at cycle 33228: 32 gate edges
        while the unit was idle
    survivor_tests: ready-next: front-port failed as it must in 63 s: front_end_tb: ERROR at cycle 8447: pix_tready
        rose without port_request in the cycle before

These tests are outside the locked bench, so sign-off's figures above don't
count them. With them, seven of the fifteen survivors are caught, and the
counts would be 28 of 30 and 19 of 20 in the default draw and 28 of 30 and
17 of 20 in the second.

Pin comparison
--------------

``make survivor-pins`` took 5 min 48 s for its 18 copies and passed, and
5 min 8 s with the same table at ``ad78754``. The
release beside its own copy differed in no run, and the copy with the
changed ``ID`` register differed in ``ahb_hrdata`` in six runs. Release 1.0
(``f37f3c2``) differed in three runs, in ``ahb_hrdata`` (``test=ahb`` and
``test=edges``) and ``tok_tdata`` (``test=photo`` and ``test=edges``),
because it has no ``CONFIG`` register and no cache-off function. In a
four-state run, s2-12 leaves the alpha flag unknown from the start, and the
unknown value never clears, so the copy's ``photo`` run failed. That is an
artefact of four states, so the copies of s2-12 and s2-105 now start their
``histogram`` from random two-state values, and with seeds 1 and 2 of that
start no pin differed. ``make survivor-pins-fault`` still fails as it must.

Not checked
-----------

No survivor was proved equivalent, and sign-off's proof left each one
undecided. The answers for 15, 26 and 103 and for s2-12, s2-21, s2-102,
s2-105 and s2-110 are reasoning, backed only by the pin comparison of the
bench's runs. The
search bench got no idle check, and the unit benches still hold the root gate
open, so the root enable is tested only at the top by ``signoff-ports``. The
other sign-off checks and the project's other scripts were not run for this
record.

On the release RTL
------------------

Commit ``88a55ed`` changed ``pixel_input.sv`` and ``token_output.sv`` after
this record's runs. Sign-off's runs on the release RTL drew the same
mutants: the default draw in ``signoff-13`` caught 26 of 30 and 16 of 20,
with survivors 0, 12, 15, 26, 90, 100, 103 and 109 (mutant 100 now five
lines higher in ``pixel_input.sv``), and ``signoff run --only mutants --seed
2`` on that commit caught 27 of 30 and 16 of 20, with survivors 12, 21, 24,
102, 105, 109 and 110. The answers above stand for them, and ``make
survivor-tests`` and the unit benches passed on that RTL.
