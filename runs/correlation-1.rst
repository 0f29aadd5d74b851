correlation-1: the layout tool's timer against sign-off's
=========================================================

The hand-off timing models are written by the layout tool's timer from the
flow's own extraction (``build/eco/eco.spef``), and sign-off times the same
layout with its own timer and extraction. This record compares the two on
each mode's worst endpoints, at release 1.0 and at the release 1.1 layout
(eco-6). Slack is in ps, setup at SS and hold at FF.

Cause and fix at release 1.0
----------------------------

In ``off`` the layout tool's timer read -24.9 ps on the path from
``u_search.u_match_compare.front[0]`` to ``u_link1``'s address, where
sign-off's timer read +38.1 ps::

    layout tool:  u_core/u_link1.u_macro/addr_in[7] (fakeram_256x128) 1140.467 1165.409  -24.943 (VIOLATED)
    sign-off:     u_core/u_link1.u_macro/addr_in[7] (fakeram_256x128) 1174.652 1136.596   38.056 (MET)

Printed stage by stage, the two paths had the same cells, derates, constants
and clock credit, but seven gates were 5 to 12 ps slower in the layout tool
(the AO331 by 12.1 ps, the AO332 by 11.3 ps, the AO221 by 10.1 ps). By
default the layout tool times the inputs of a gate that carry one signal as
switching together, and sign-off's timer takes them one at a time. Under
the held engine reset of ``off`` that cost the engine's paths 50 to 60 ps.
Timed one input at a time, the path read +30.1 ps, and +37.5 ps on
sign-off's extraction. The remaining 8.0 ps came from the flow's
extraction, whose net capacitance is about 13.5% above sign-off's at the
median net.

Commit ``7183bf6`` times the gates one input at a time (the hook in
``tools/layout.tcl``) in the views' sessions, in the block timing of the
views check and in the hand-off SDC check.

Method
------

For each mode and corner, a session loads the layout as ``flow/views.tcl``
does (the mode's SDC without ``set_driving_cell``, the eco layout and one
corner) and reports its own worst 10 endpoints and its slack at sign-off's
worst 10. Each row of the agreement table takes the union of the two lists
and gives the largest difference over it (layout tool minus sign-off). The
sessions differ in one thing each:

- together: the gates' inputs timed together, the default before
  ``7183bf6``
- views: one input at a time, the flow's extraction, as the views load now
- sign-off RC: as the views, on sign-off's extraction
- sign-off SDC: as sign-off RC, with the mode's SDC as committed, board drive
  included

Sign-off's figures are its ``--only slack,electrical,clocks`` run on eco-6
(setup +30.3 ps at SS, hold +11.4 ps at FF). Its SS and FF extractions are
the same file, at both releases::

    figures: period_ns=0.909 setup_slack_ns=0.030253 hold_slack_ns=0.011414

The views of eco-6 were written with the worst slack that the views' session
reads (25.4 ps at SS, 7.9 ps at FF)::

    report: func at slow, worst setup slack 25.4 ps, worst hold slack 26.6 ps, model written to ...
    report: func at fast, worst setup slack 222.6 ps, worst hold slack 7.9 ps, model written to ...

The scripts that ran these sessions were not committed. The release 1.1
sessions are now scripted in ``scripts/timer_correlation.tcl`` and
``scripts/timer_correlation.py`` (see "Reproduced at release 1.1" below).

Agreement
---------

Largest difference over each pair of worst-10 lists, release 1.0 beside
release 1.1:

======  ======  ========  =====  ========  ========  ========  =====  ========  ========
\               release 1.0                          release 1.1
--------------  -----------------------------------  -----------------------------------
mode    check   together  views  sign-off  sign-off  together  views  sign-off  sign-off
                                 RC        SDC                        RC        SDC
======  ======  ========  =====  ========  ========  ========  =====  ========  ========
func    setup   -10.9     +10.4  +14.1     -0.7      -18.2     -6.2   +11.2     -0.1
func    hold    -9.2      -9.2   -6.3      0.0       -8.3      -8.3   -7.6      0.0
off     setup   -66.2     -10.8  -0.7      -0.7      -52.5     -6.7   -0.1      -0.1
off     hold    -37.5     -9.2   -6.3      0.0       -8.3      -8.3   -7.6      0.0
shift   setup   -7.5      +3.3   +10.0     +2.9      -25.4     -25.1  +8.8      -0.2
shift   hold    -9.2      -9.2   -6.3      0.0       -8.3      -8.3   -7.6      0.0
bist    setup   -10.9     +10.4  +14.1     -0.7      -18.2     -6.2   +11.2     -0.1
bist    hold    -9.2      -9.2   -6.3      0.0       -8.3      -8.3   -7.6      0.0
======  ======  ========  =====  ========  ========  ========  =====  ========  ========

Release 1.0's rows come from the sessions of the investigation above, by the
same method on the 1.0 layout. Sign-off's worst slack there was 25.2 ps
(``func``, ``bist``), 31.8 ps (``off``) and 226.7 ps (``shift``) at SS, and
12.2 ps at FF.

Worst slack of each timer at 1.1:

======  ======  ========  =====  ========  ===========  ============
mode    check   sign-off  views  together  sign-off RC  sign-off SDC
======  ======  ========  =====  ========  ===========  ============
func    setup   30.3      25.4   25.2      30.2         30.2
func    hold    11.4      7.9    7.9       7.8          11.4
off     setup   30.3      25.4   5.7       30.2         30.2
off     hold    11.4      7.9    7.9       7.8          11.4
shift   setup   200.1     202.5  199.5     207.3        200.3
shift   hold    11.4      7.9    7.9       7.8          11.4
bist    setup   30.3      25.4   25.2      30.2         30.2
bist    hold    11.4      7.9    7.9       7.8          11.4
======  ======  ========  =====  ========  ===========  ============

Remaining differences at 1.1
----------------------------

Each pair's difference in the views' session splits into the extraction
(views minus sign-off RC), the board drive (sign-off RC minus sign-off SDC)
and a rest (sign-off SDC minus sign-off). The largest of each part is taken
over the union of all five lists, so a row can hold a pair that the
agreement table leaves out (``choose_left_s4`` in ``func``, from the list of
the inputs timed together):

======  ======  ===========  ============  ==========  ===========  ====
mode    check   views minus  inputs        extraction  board drive  rest
                sign-off     together
======  ======  ===========  ============  ==========  ===========  ====
func    setup   -6.7         -11.5         -7.8        +11.2        -0.1
func    hold    -8.3         0.0           -1.5        -7.6         -0.1
off     setup   -6.7         -46.1         -6.7        0.0          -0.1
off     hold    -8.3         0.0           -1.5        -7.6         -0.1
shift   setup   -25.1        -3.7          -35.0       +9.7         -0.2
shift   hold    -8.3         0.0           -1.5        -7.6         -0.1
bist    setup   -6.7         -11.5         -7.8        +11.2        -0.1
bist    hold    -8.3         0.0           -1.5        -7.6         -0.1
======  ======  ===========  ============  ==========  ===========  ====

Every difference is explained by the extraction and the board drive. Once
both are sign-off's, the two timers differ by 0.2 ps at most.

- The extraction makes the views' session 4 to 7 ps pessimistic on the
  engine's setup paths (``u_search.marks``, ``u_chain_walker.open_pos``,
  ``choose_left_s4``). Sign-off's net capacitance is 12.8% below the flow's
  at the median net (13.5% at 1.0), 98.0 pF against 106.1 pF in total.
- In ``shift`` the extraction costs 35 ps on the ``fab_rst_n`` path to
  ``u_ring_east.q[247]`` under its 909 ps ``set_max_delay``, which runs
  through a chain of small RVT inverters and buffers (INVx2, BUFx3) whose
  nets carry 15% to 30% more capacitance in the flow (views +236.4 ps,
  sign-off +261.6 ps).
- The board drive, which the views leave out, makes the views' session up
  to 11.2 ps optimistic on the stream input paths (``u_pixel_input.slot_data``)
  and 7 to 10 ps optimistic on ``shift``'s worst paths, and 3 to 8 ps
  pessimistic on the hold of the ring inputs (``u_ring_west.q``, from
  ``ring_in_data``). The views' hold of 7.9 ps against sign-off's 11.4 ps is
  this case. On stream inputs the extraction partly cancels it, and the
  views' session reads at most +5.2 ps above sign-off.

Timing the inputs together still costs up to 46 ps at 1.1 (``off``, the
enable of ``u_window2``'s macro gate, and 15 to 20 ps on
``u_search.marks``), and 11.5 ps in ``func`` and ``bist``, so the views must
keep timing them one at a time.

The release 1.0 path at 1.1
---------------------------

The path from ``front[0]`` to ``u_link1``'s address still exists in ``off``:

=======================  ==================  ==================
session                  ``addr_in[7]``      worst, ``addr_in[4]``
=======================  ==================  ==================
sign-off                 +67.1               +64.0
views                    +58.3               +54.9
together                 +38.6               +35.6
sign-off RC              +67.0               +63.9
=======================  ==================  ==================

The views' session reads 8.8 ps less than sign-off at ``addr_in[7]`` (9.1 ps
at ``addr_in[4]``), all but 0.1 ps of it from the extraction, against 8.0 ps
at 1.0. It is no longer the worst path into its
endpoint: sign-off's worst at ``addr_in[4]`` is +59.6 ps, from
``u_chain_walker.g_lane[2].u_lane.check[5]``.

Reproduced at release 1.1
-------------------------

You can make the release 1.1 columns of the tables above again, with the
release 1.0 path at 1.1, from a build of release 1.1 and a sign-off slack
run on it::

    signoff run signoff/match_engine.toml --only slack --out build/signoff-slack
    make correlation-tables

``scripts/timer_correlation.tcl`` is one session, and
``scripts/timer_correlation.py`` (``runs.mk``) runs 72 of them at four
threads, in about 25 minutes, and writes ``build/correlation/tables.rst``.
For each mode and check it runs the four layout tool sessions, then one
session on sign-off's own inputs, then the four layout tool sessions again at
the union of all five worst lists and the paths of sign-off's report. The
session on sign-off's inputs runs in the open timer. It reads the layout
export, the Liberty copies and the extraction that the sign-off run left in
its folder, and the committed SDC as sign-off reads it (extraction before and
after the constraints, propagated clocks, on-chip variation, recovery,
removal and gating checks). It gives sign-off's slack at the endpoints that
sign-off's own report leaves out.

The script fails unless that session's worst slack equals sign-off's figure
of the mode and corner, and its slack agrees within 0.1 ps with the five
worst paths of sign-off's setup or hold report and is no larger than any
other path there. It also fails when a session ends with an error or has
more than 1,000 drivers without parasitics (366 to 387 here, the unread
inputs, tie cells and spare cells). A session is run again only when its
command, inputs or script change.

The sign-off run was ``--only slack`` rather than
``--only slack,electrical,clocks``, with the same figures::

    figures: period_ns=0.909 setup_slack_ns=0.030253 hold_slack_ns=0.011414

Every release 1.1 figure of the four tables above came out as recorded, to
the digit shown, and so did sign-off's +59.6 ps at ``addr_in[4]``. The
release 1.0 columns were not run again, because no release 1.0 database is
kept.

Not checked
-----------

- The typical corner, hold at SS and setup at FF.
- Paths beyond the worst 10 endpoints of each list, and more than one path
  to an endpoint.
- The timing models themselves, the views check and the hand-off SDC check
  were not rerun at 1.1. The sessions load as the views do but report
  instead of writing a model.
- Why the flow's extraction reads more capacitance than sign-off's.
- The electrical and clock figures of the two timers.
