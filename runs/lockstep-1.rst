lockstep-1: the RTL in lockstep with release 1.2
================================================

Release 2.0 must behave at the pins exactly as release 1.2 does, cycle for
cycle, for equal macro contents. The lockstep check runs both RTL trees side
by side under the locked top-level bench and stops at the first output that
differs. This record covers its first runs on the RTL of commit ``81008d2``
(release 1.2's function with the stream-error erratum fixed).

The check
---------

``lockstep.mk`` builds a top named ``match_engine`` that holds two copies of
the engine with the same inputs: the new RTL (``u_new``) and the reference
(``u_ref``). The bench sees only the new copy's outputs. All 11 output pins
(390 bits) of the two copies are compared in two ways:

- before every rising and falling edge of ``eng_clk`` and ``fab_clk``, on
  the values that settled in the time step before the edge
- in every time step in which an output of either copy changes, once the
  step's events have settled, so that glitches between deltas pass

The comparison uses ``!==``, so X and Z are values of their own. An X that
both copies show in the same bits counts as equal, and X against 0 or 1 is a
difference. Both copies start from the same unknown state, so an X common to
both is no difference between them, and the bench judges the X that it sees
on its own. Every run's pass line counts the edge samples in which an
output was X in both copies with both resets released.

At the first difference the run prints the time, the edge, each differing
pin with both values, and the 16 edge samples before it with both copies'
values of those pins and 13 inputs, then stops with ``$fatal``. A run passes
only with exit status 0, the bench's ``BENCH PASS`` line, the top's
``LOCKSTEP PASS`` line and the bench's start line naming the expected test,
seed and period. A time-out (``LOCKSTEP_TIMEOUT``, 120 s a run) is a
failure.

Sources
-------

``scripts/lockstep_sources.py`` reads the ``files.f`` of ``rtl/`` and of
``reference/release-1.2/rtl/``, prefixes every module and package that a
tree declares with ``new_`` or ``ref_`` (45 in each), and writes both copies
and the top into ``build/lockstep/src/``. The top is written from the new
tree's port list, and both trees must have the same ports and parameters.
The macro and cell models in ``sim/macros`` and ``sim/cells`` are shared.

The reference is built from committed files only. Before any run, every file
under ``reference/release-1.2/rtl/`` must hash as
``reference/release-1.2/README.rst`` lists it (written by
``scripts/make_reference.sh``), no other file may lie there, and the
reference, ``sim/macros`` and ``sim/cells`` must be tracked and unchanged
against the last commit. A missing file, another hash or an elaboration
error fails the check.

The simulator runs in four states from X with no random start state, and the
macro models start with X in every word and draw nothing, so both copies
start alike. The ``+stuck_*=u_macro`` plusargs of ``bist_fault`` select the
macros of both copies (28 models print their stuck cell).

Runs
----

``make lockstep`` runs the twelve runs of ``bench.plusargs`` in
``design.json`` with seeds 1 to 10 (``LOCKSTEP_SEEDS``) at an ``eng_clk``
period of 0.833 ns, taken from the same file. The runs go one at a time with
the simulator at four threads. ``make ci-lockstep`` runs seed 1 alone
(``LOCKSTEP_CI_SEEDS``). The targets were run with ``lockstep.mk`` given to
make through ``MAKEFILES``, before the Makefile included it.

======================  ===========  =====================  =====================
target                  runs         result                 time
======================  ===========  =====================  =====================
``lockstep``            120          120 passed             265 s
``ci-lockstep``         12           12 passed              31 s
======================  ===========  =====================  =====================

The machine was loaded by other jobs (load average 16 on 15 cores). Each run
took between 0.4 and 5.9 s, compile included:

===============  ================  ==================  =====================
run              seconds           edge samples        changes with the seed
===============  ================  ==================  =====================
``photo``        3.7 to 5.9        404,039             no
``peak``         1.6 to 3.2        54,585              no
``bist``         0.5 to 1.1        23,713              no
``bist_fault``   0.6 to 1.6        35,884              no
``ahb``          0.4 to 1.0        8,732               no
``stalls``       2.1 to 3.2        134,955 to 145,957  yes
``edges``        2.7 to 5.6        308,071             no
``eng_reset``    1.4 to 2.8        80,547              yes
``fab_reset``    1.4 to 2.8        62,997 to 65,866    yes
``reset_min``    1.4 to 3.0        98,094 to 127,896   yes
``reset_sweep``  1.9 to 4.4        383,219 to 383,409  yes
``power``        1.2 to 2.6        64,023              no
===============  ================  ==================  =====================

Seven runs print the same log for every seed, so the further seeds only add
to the other five. No output was X in both copies out of reset in any run.

No output pin differed in any run, although the RTL carries the erratum fix
(``stream_error_toggle`` flips only on an image's first bad beat). A trial
probe, not committed, counted the bad beats in runs of all tests but
``bist`` and ``bist_fault``, with seeds 1 and 2. Only ``edges`` has any
(four in one image, none right after another), and there the toggle differs
between the copies for 44,837 ``eng_clk`` cycles. The reference sends the
always-on side four stream-error events and the new RTL one. ``STREAM_ERROR``
is sticky and both copies set it on the first event, so the difference stays
inside. The erratum is therefore not exercised at the pins by any run. From
the RTL, two cases would show it on ``ahb_hrdata``: two bad beats in
consecutive cycles, which release 1.2 can miss, and a ``CLEAR`` of
``STREAM_ERROR`` between two bad beats of one image, after which only
release 1.2 sets the bit again. Neither was run.

Planted faults
--------------

``make fault-lockstep`` changes two lines of a copy of
``rtl/front/pixel_input.sv`` so that ``pix_tready`` is computed as if a beat
came on every ready cycle (``pix_tready`` for ``beat_in`` in its next-state
term). It runs the bench alone on that copy with ``+test=stalls`` and seed
1, which passes, and then the lockstep check with the same run, which must
fail on ``pix_tready``. It took 3 s::

    fault-lockstep: stalls seed 1 passed in 1.8 s
    fault-lockstep: the bench alone passes on the fault
    lockstep: stalls seed 1 FAILED in 0.4 s: LOCKSTEP FAIL [109.123 ns] settled after a change, at eng_clk rising (cycle 132): the outputs of the two copies differ; pix_tready new 0 ref 1 (build/lockstep/fault/runs/stalls_seed1.log)
    fault-lockstep: failed as it must

The samples before it show ``pix_tready`` rising at edge 131 during a gap in
the source. At edge 132 the faulty copy counted a beat that never came and
dropped ready, while the reference kept it high. With all twelve runs and
seed 1, the check caught the fault in ``photo`` (at 85.799 ns, in the
one-pixel image before ``photo`` itself) and ``stalls``, and the bench alone
passed all twelve.

``make fault-lockstep-reference`` removes ``rtl/back/histogram.sv`` from a
copy of the reference, and the check refuses it before any run::

    lockstep_sources: FAIL: build/lockstep/fault-reference/rtl/files.f:31: build/lockstep/fault-reference/rtl/back/histogram.sv is missing

Four trials outside the targets failed as they must. A reference whose
``files.f`` left out that file stopped in elaboration, because
``ref_back_end`` then instantiates a ``histogram`` that no file declares,
and the run failed on its exit status. A line added to the reference's
``core.sv`` failed the hash check, and an untracked file in ``sim/macros``
failed the commit check. With the simulator told to drop assertions, which
removes the settled comparison, the edge comparison alone caught the planted
fault half a cycle later, at the falling edge of 109.540 ns.

What is not covered
-------------------

- Both copies use the same macro models, so the check assumes equal macro
  contents and can't see a difference inside a macro or its model.
- The runs start from X. Behaviour that depends on state that no reset sets
  (the hash heads after BIST, run ``netsim-2``) is compared only as the
  simulator resolves X, and a branch on X goes the same way in both copies.
  No run starts from random values, because the renamed modules would not
  draw the same start state in both copies.
- Only what the twelve runs drive is compared. ``scan_en`` and
  ``test_mode`` stay 0, so scan shift and test mode are not compared, and
  the erratum's cases above are not driven.
- X against X counts as equal, and a difference that lasts only between the
  deltas of one time step passes.
- The check runs the RTL only, without delays. Netlists are not compared.
