Runs
====

Each row is a run that decided something. Slack is in ps. Setup is at SS and
hold at FF, from the flow's own reports, unless the row says otherwise.
Placement runs time the slow corner alone with ideal clocks, so their hold
column is at SS. Routing runs up to ``route-9`` give the timing on the global
routes, because the timer took the extraction only through a SPEF from
``route-10`` on. Later routing and ECO runs give it on extracted wires.
Overflow counts gcell edges short of real tracks. Cell area leaves out
macros, taps and fillers, and utilization counts cells, taps and macros over
the core (49,726 um² up to ``signoff-8``, 47,036 um² from ``eco-3`` on). Runs
from ``eco-4`` on are of release 1.1, and ``cacheoff-1``, ``eco1-1``, ``signoff-12`` and ``release-3`` are of
release 1.2. Runs from ``speed-1`` on are of release 2.0 at 833 ps.

The records of the runs are in this folder: ``multiplier_candidates.rst``,
``place-1.rst``, ``place-3.rst``, ``ir_estimate.rst``, ``cts-1.rst``,
``route-1.rst``, ``signoff-1.rst``, ``signoff-2.rst``, ``signoff-3.rst``,
``signoff-4.rst``, ``eco-1.rst``, ``signoff-5.rst``, ``ir-8.rst`` and
``signoff-7.rst``, which also records ``signoff-8``, ``mutants-2.rst``,
``eco-3.rst``, which also records ``signoff-9``, ``netsim-1.rst`` and
``signoff-10.rst``, which also records ``release-1``, ``python-check-1.rst``,
``gating-1.rst``, ``eco-6.rst``, which also records ``eco-4`` and ``eco-5``,
``power-2.rst``, which also records ``power-1``, ``correlation-1.rst``,
``signoff-11.rst``, which also records ``release-2``, ``powerup-1.rst``,
``mutants-3.rst``, ``cacheoff-1.rst``, ``eco1-1.rst``, ``netsim-2.rst`` and
``signoff-12.rst``, which also records ``release-3``. Release 2.0, the
1.2 GHz speed grade, adds ``speed-1.rst``, ``speed-2.rst``, ``lockstep-1.rst``,
``erratum-1.rst``, ``erratum-2.rst``, ``netsim-3.rst``, ``mutants-4.rst``,
``rebuild-lock-1.rst``, ``signoff-13.rst`` and ``signoff-14.rst``, which also
records ``release-4``. Release 2.1, the square derivative, adds
``square-1.rst``, ``seam-1.rst``, ``abutment-1.rst``, ``square-2.rst``,
``netsim-4.rst`` and ``signoff-15.rst``, which also records ``release-5``
and ``release-6``, ``ci-1.rst`` and ``signoff-16.rst``. Release 2.2, which
mends the code lengths and the ``SNAPSHOT`` behind ``START``, adds
``kraft-1.rst``, ``snapshot-1.rst``, ``lockstep-2.rst``, ``mend-1.rst`` and
``signoff-18.rst``, which also records ``signoff-17``, ``ci-2``, ``release-7``
and ``release-8``, and ``end-of-image-1.rst``. From
``square-1`` on, a row names the part it ran on.

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 8 8 8 8 7 9 8

   * - run
     - change
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um²)
     - util.
   * - sweep-n
     - ``MULTIPLIER_CANDIDATES`` 2, 3, 4, 6, 8
     - synthesis
     -
     -
     -
     -
     -
     - 8,304 to 9,282
     -
   * - place-0
     - the flow as found
     - placement
     - 0
     - 0
     - -6.5 (SS)
     -
     -
     - 9,949.0
     - 48.9%
   * - place-1
     - ring columns, window pairs by shared readers, port buffers, hold-buffer strips
     - placement
     - 0
     - 0
     - 26.2 (SS)
     -
     -
     - 10,029.8
     - 49.1%
   * - place-2
     - placement density 0.5
     - placement
     - 0
     - 0
     - 24.0 (SS)
     -
     -
     - 10,073.8
     - 49.2%
   * - place-3
     - uniform placement density
     - placement
     - 0
     - 0
     - 24.3 (SS)
     -
     -
     - 10,175.3
     - 49.4%
   * - ir-1
     - IR estimate on route-5's placement: 1.77% (``VDD_SW``), 2.66% (``VDD_AO``), 1.79% (``VSS``) at 1.25 times
     - placement
     -
     -
     -
     -
     -
     - 10,210.3
     - 49.4%
   * - cts-1
     - first clock trees
     - clock trees
     - -133.7
     - -407.7
     - 10.0
     -
     -
     - 10,265.7
     - 49.6%
   * - cts-2
     - BUFx12 macro clock buffers, asynchronous inputs timed from the clock source
     - clock trees
     - +8.5
     - 0
     - 10.0
     -
     -
     - 10,245.1
     - 49.5%
   * - ir-2
     - IR estimate on route-5's clock trees: 2.10%, 2.74%, 1.84% at 1.25 times
     - clock trees
     -
     -
     -
     -
     -
     - 10,285.9
     - 49.6%
   * - ir-3
     - ``VDD_AO`` on two of three M8 straps in the band, built wrong: 2.12%, 3.23%, 3.07% at 1.25 times; undone
     - clock trees
     -
     -
     -
     -
     -
     - 10,292.1
     - 49.6%
   * - route-1
     - first routing
     - detailed route, filling failed
     - +20.1 (global route)
     - 0
     - 9.9 (global route)
     - 0
     - 1,033
     - 10,347.7
     - 49.7%
   * - route-2
     - fillers of all three flavours
     - filled, extraction refused the shorts
     -
     -
     -
     - 0
     - 1,033
     - 10,347.7
     - 49.7%
   * - route-3
     - histograms half an M5 pitch east, spine on the band's straps
     - final database
     - +23.5
     - 0
     - 8.5
     - 0
     - 0
     - 10,317.1
     - 49.7%
   * - route-4
     - the RTL as it stood, 60,996 cells from synthesis
     - final database, GDS
     - +16.1
     - 0
     - 9.9
     - 0
     - 0
     - 10,379.7
     - 49.8%
   * - signoff-1
     - sign-off slack and electrical on route-4
     - slack passed, electrical failed
     - +30.0
     - 0
     - +7.4
     -
     -
     -
     -
   * - route-5
     - port buffers kept from repair
     - final database, GDS
     - +29.3
     - 0
     - 8.0
     - 0
     - 0
     - 10,339.9
     - 49.7%
   * - signoff-2
     - sign-off slack and electrical on route-5
     - both passed
     - +41.8
     - 0
     - +7.6
     -
     -
     -
     -
   * - route-8
     - the RTL as it stood later, 62,185 cells from synthesis, core 319.68 x 159.84 um
     - final database, GDS
     - +3.3
     - 0
     - 9.7
     - 0
     - not kept
     - 10,629.4
     - 48.9%
   * - ir-4
     - IR estimate on route-8: 1.99%, 3.04%, 1.69% at 1.25 times after the clock trees
     - clock trees
     -
     -
     -
     -
     -
     - 10,574.1
     - 48.8%
   * - route-9
     - band M8 straps 1.8 um wide, same netlist as route-8
     - final database, GDS
     - +22.5
     - 0
     - 2.5
     - 0
     - 0
     - 10,612.3
     - 48.9%
   * - ir-5
     - IR estimate on route-9: 1.99%, 2.88%, 1.79% at 1.25 times after the clock trees
     - clock trees
     -
     -
     -
     -
     -
     - 10,545.8
     - 48.8%
   * - signoff-3
     - sign-off slack and electrical on route-9
     - both passed
     - +48.5
     - 0
     - +2.1
     -
     -
     -
     -
   * - route-10
     - the RTL at ``MULTIPLIER_CANDIDATES`` 2, 59,914 cells from synthesis, core 315.36 x 157.68 um, timed through a SPEF
     - final database
     - +11.2
     - 0
     - -2.7
     - 0
     - 0
     - 10,152.8
     - 49.3%
   * - signoff-4
     - the first whole sign-off, on route-10
     - 21 checks passed, 8 failed
     - +28.3
     - 0
     - -2.3
     -
     -
     -
     -
   * - eco-1
     - ECO on route-10: setup and hold repair at 10 ps, new and resized cells legalized alone
     - final database, GDS
     - +11.1
     - 0
     - +12.3
     - 0
     - 0
     - 10,212.1
     - 49.4%
   * - ir-6
     - IR estimate on route-10: 2.10%, 2.61%, 2.00% at 1.25 times after the clock trees
     - clock trees
     -
     -
     -
     -
     -
     - 10,087.8
     - 49.2%
   * - ir-7
     - two of every three band M8 straps on ``VDD_AO``: 2.08%, 2.10%, 2.07% at 1.25 times after the clock trees; undone, because sign-off's ``VSS`` fails and ``VDD_AO`` does not
     - clock trees
     -
     -
     -
     -
     -
     - 10,090.5
     - 49.2%
   * - signoff-5
     - the whole sign-off on eco-1, figures recorded
     - 25 checks passed, ir and drc open
     - +18.1
     - 0
     - +12.0
     - 0
     - 35 V6
     - 10,212
     - 49.4%
   * - ir-8
     - trials for sign-off's IR failure at placement: macro grid (M5 1.08 um, M6 2.7 um, M7 5.4 um), tile-cost macro on the east edge, histogram column at x 262 um; scratch solver with signoff-5's instance power: 2.23% and 1.79% on ``VDD_SW`` and ``VSS`` after routing
     - final database
     - +13.1
     - 0
     - +11.7
     - 0
     - 0
     - 10,279.9
     - 49.6%
   * - signoff-6
     - sign-off's power and ir checks alone on the routed ir-8 trial: ``VDD_SW`` 1.97%, ``VSS`` 1.94%, ``VDD_AO`` 1.09%, 132.4 mW
     - power and ir passed
     -
     -
     -
     -
     -
     -
     -
   * - eco-2
     - the committed grid and floorplan, and the always-on branch of ``eng_rst_n`` split before global placement, from an empty build folder at ``6937f46``
     - final database, GDS, views
     - +26.1
     - 0
     - +11.9
     - 0
     - 0
     - 10,254.6
     - 49.6%
   * - signoff-7
     - ``make signoff`` from an empty build folder at ``6937f46``: the whole sign-off on eco-2, figures recorded, and the project's own scripts
     - SIGNOFF PASS, 28 checks passed, own scripts 6 of 6
     - +30.9
     - 0
     - +11.8
     - 0
     - 0
     - 10,255
     - 49.6%
   * - signoff-8
     - the checks that read the bench (lock, design, bench, coverage, gatesim, mutants) at ``30acf6b``, after the BIST fault run and two directed cases, on eco-2; the second mutant draw catches 25 of 30
     - 6 checks passed
     -
     -
     -
     -
     -
     -
     -
   * - mutants-2
     - the nine survivors of the second mutant draw (``--seed 2``) re-examined against the specification at ``ccf5609``; no test added
     - 25 of 30 and 16 of 20 caught, as before
     -
     -
     -
     -
     -
     -
     -
   * - eco-3
     - the die planned from the measured allowances, exactly 2:1 at 52%: 313.20 x 156.60 um, at ``88e65ce``
     - final database, GDS
     - +21.1
     - 0
     - +12.5
     - 0
     - 0
     - 10,295.0
     - 52.5%
   * - signoff-9
     - the sign-off command's layout, netlist and timing checks on eco-3, without the bench
     - 21 checks passed; goals failed only for the bench figures it did not measure
     - +25.2
     - 0
     - +12.2
     - 0
     - 0
     - 10,295
     - 52.5%
   * - netsim-1
     - BIST, stuck-cell BIST and power-down on the final netlist of eco-3 with SS delays from SDF, at ``ff236a7``
     - 3 runs passed, every SDF row applied
     -
     -
     -
     -
     -
     -
     -
   * - signoff-10
     - ``make signoff`` from an empty build folder in a fresh clone at ``34b88d2``: the whole sign-off at the specified outline, figures recorded, and the project's own scripts
     - SIGNOFF PASS, 28 checks passed, own scripts 11 of 11
     - +25.2
     - 0
     - +12.2
     - 0
     - 0
     - 10,295
     - 52.5%
   * - release-1
     - ``signoff run --release`` on the build of signoff-10 at ``5350079``, with the recorded figures compared
     - SIGNOFF PASS, 29 checks passed
     - +25.2
     - 0
     - +12.2
     - 0
     - 0
     - 10,295
     - 52.5%
   * - python-check-1
     - package check run without Pillow: stops before the first stage
     - none
     -
     -
     -
     -
     -
     -
     -
   * - gating-1
     - clock gates in the RTL (160, then 157): the locked bench, a lockstep comparison with release 1.0 on scratch copies, coverage and mutants
     - bench 16 of 16 with 1.0's figures; mutants 28 of 30, 16 of 20
     -
     -
     -
     -
     -
     -
     -
   * - power-1
     - power by state on release 1.0's layout, the own power script's reference
     - peak 132.04 mW (sign-off 132.00), idle and held 120.9 mW
     -
     -
     -
     -
     -
     -
     -
   * - eco-4
     - the gated RTL at ``7092bf0`` at release 1.0's outline, pins from a table, gates at their branch points, spare cells
     - ECO; sign-off slack and clocks pass; views check fails on ports into gates
     - +10.5
     - 0
     - +11.5
     - 0
     - 0
     - 9,781
     - 51.4%
   * - eco-5
     - no gates on the skid slots or on enables from the pins (``f22ea00``)
     - ECO; power-down simulation and pin table fail on test_mode's buffer
     - +28.9
     - 0
     - +10.5
     - 0
     - 0
     - 9,942
     - 51.7%
   * - eco-6
     - test_mode's port buffer and always-on branch kept in the band (``b9c43ed``)
     - ECO; own scripts 16 of 16
     - +23.8
     - 0
     - +12.0
     - 0
     - 0
     - 9,823
     - 51.5%
   * - power-2
     - power by state on eco-6
     - peak 80.2 mW, idle and held 45.3 mW, always-on 1.03 mW
     -
     -
     -
     -
     -
     - 9,823
     - 51.5%
   * - correlation-1
     - the layout tool's timer against sign-off's, releases 1.0 and 1.1
     - within 0.2 ps on sign-off's extraction and SDC; views 6 to 8 ps pessimistic
     -
     -
     -
     -
     -
     -
     -
   * - signoff-11
     - ``make signoff`` from an empty build folder in a fresh clone at ``6a1f7ff`` (an attempt at ``5751404`` stopped on the crossing check), figures recorded
     - SIGNOFF PASS, 28 checks passed
     - +30.3
     - 0
     - +11.4
     - 0
     - 0
     - 9,823
     - 51.5%
   * - release-2
     - ``signoff run --release`` on the build of signoff-11 at ``54c6280``, with the recorded figures compared
     - SIGNOFF PASS, 29 checks passed
     - +30.3
     - 0
     - +11.4
     - 0
     - 0
     - 9,823
     - 51.5%
   * - powerup-1
     - power-up through ``power_control`` from a random engine state on the RTL, 32 start-state seeds, and the ``engine_waking`` term taken out of the reset window, release 1.1
     - 32 seeds passed; the fault failed the 10 seeds that leave the window to ``engine_waking``
     -
     -
     -
     -
     -
     -
     -
   * - mutants-3
     - second mutant draw (``--seed 2``) on release 1.1; the bench compares the cycles and counters of every image with both streams always ready with release 1.0
     - 27 of 30 and 16 of 20 caught (25 and 14 before); default draw 28 of 30 and 17 of 20
     -
     -
     -
     -
     -
     -
     -
   * - cacheoff-1
     - release 1.2 bench with the ``CACHE_OFF`` cases, on the patched RTL: design, bench, coverage and mutants
     - bench 16 of 16, ``photo`` with ``CACHE_OFF`` 2.61 cycles a pixel; lines 99.06%, branches 98.64%; mutants 28 of 30, 16 of 20
     -
     -
     -
     -
     -
     -
     -
   * - eco1-1
     - ECO stage on the final DEF of release 1.1: 16 spare cells of groups 25, 26 and 11 wired on M1 to M4 with every other net held; sign-off's slack, electrical, structure, crossings, frozen, equiv and rtl checks on it
     - 35 nets routed, 0 markers, 0 wiring faults; those checks passed
     - +23.8
     - 0
     - +11.1
     -
     - 0
     - 9,823
     - 51.5%
   * - netsim-2
     - the bench's cycle comparison with release 1.0 in the netlist simulations (``netsim-bist``), releases 1.1 and 1.2
     - failed from X after BIST and a power cycle (1328 against 1395 cycles, same tokens); left out of the netlist runs
     -
     -
     -
     -
     -
     -
     -
   * - signoff-12
     - ``make signoff`` with ``--record`` from an empty build folder in a fresh clone at ``bdeab90``: release 1.1 rebuilt bit for bit, the ECO on it, both configurations (an attempt at ``80f55d8`` stopped on a make variable clash)
     - SIGNOFF PASS, ``match_engine`` 28 and ``match_engine_eco1`` 29 checks passed; own scripts 17 of 17 and 23 of 23
     - +30.3
     - 0
     - +10.0
     - 0
     - 0
     - 9,823
     - 51.5%
   * - release-3
     - ``signoff run --release`` on each configuration, on the build of signoff-12 at ``bdeab90``, with the recorded figures compared
     - SIGNOFF PASS, ``match_engine`` 29 checks passed (record 23 of 23), ``match_engine_eco1`` 30 checks passed (record 26 of 26)
     - +30.3
     - 0
     - +10.0
     - 0
     - 0
     - 9,823
     - 51.5%
   * - speed-1
     - placed and routed trial of release 1.2's function at 833 ps (commit ``5e44801``); worst paths read by class in every mode; sign-off's slack, electrical and clocks on it
     - routed; those three checks passed (+24.0 ps setup, +11.6 ps hold by sign-off)
     - +18.4
     - 0
     - +10.6
     - 0
     - 0
     - 9,920
     - 51.7%
   * - speed-2
     - release 2.0 RTL at 833 ps: macro gates on registered supersets, one gate for each register file, registered root enable (``a908080``), then the pixel slots holding raw beats and the token skid sampling when empty (``88a55ed``)
     - routed twice; the second is the release layout
     - +17.3
     - 0
     - +10.2
     - 0
     - 0
     - 9,898
     - 51.6%
   * - lockstep-1
     - lockstep check of the RTL against release 1.2's, 12 bench runs and 10 seeds, and its planted one-cycle change of ``pix_tready``
     - 120 of 120 runs equal; the planted change caught in ``stalls`` and ``photo``
     -
     -
     -
     -
     -
     -
     -
   * - erratum-1
     - the stream-error toggle flipped on an image's first bad beat only, 16 fab_clk phases and 3 delays at 833 and 909 ps
     - pairs set on the new RTL, missed 25 of 96 on release 1.2; ``CLEAR`` during an image then a bad beat failed 32 of 32
     -
     -
     -
     -
     -
     -
     -
   * - erratum-2
     - the toggle flipped on the first of consecutive bad beats (``8000a07``)
     - 128 of 128 runs passed; release 1.2 missed 25 of 96 pairs
     -
     -
     -
     -
     -
     -
     -
   * - netsim-3
     - netsim-2's cycle difference traced; netlist runs at SS and FF at 833 ps on release 1.2's netlist
     - cause: a head register file's read and write gates, the write edge first by rounding; release 1.2's netlist failed at FF
     -
     -
     -
     -
     -
     -
     -
   * - mutants-4
     - coverage and both mutant draws on the release 2.0 RTL at ``a908080``, with a test or a reason for each survivor
     - coverage 99.06%, 98.66%; default 26 of 30, 16 of 20; second draw 27 of 30, 16 of 20
     -
     -
     -
     -
     -
     -
     -
   * - rebuild-lock-1
     - ``signoff lock`` at the commits of releases 1.0, 1.1 and 1.2 against today's lock
     - LOCK FAIL at each
     -
     -
     -
     -
     -
     -
     -
   * - signoff-13
     - the sign-off command on the release 2.0 working build (``88a55ed``), beside the own scripts
     - SIGNOFF FAIL, 27 passed; crossings (a reset-bypass entry out of date) and record (no row yet) failed; own scripts 19 of 21, power-figures at 909 ps
     - +26.6
     - 0
     - +9.4
     - 0
     - 0
     - 9,898
     - 51.6%
   * - signoff-14
     - ``make signoff`` with ``--record`` from an empty build folder in a fresh clone at ``83dd07d``; layout bit for bit that of signoff-13
     - SIGNOFF PASS, 28 checks passed; own scripts 21 of 21
     - +26.6
     - 0
     - +9.4
     - 0
     - 0
     - 9,898
     - 51.6%
   * - release-4
     - ``signoff run --release`` on the build of signoff-14 at ``83dd07d``, with the recorded figures compared
     - SIGNOFF PASS, 29 checks passed (record 26 of 26)
     - +26.6
     - 0
     - +9.4
     - 0
     - 0
     - 9,898
     - 51.6%
   * - square-1
     - the square part's first layout: core 216.00 um from the netlist, macros in columns at the west and east edges, pins from release 2.0's order on M5; the IR estimate before routing kept release 2.0's south row once the M5 straps were centred; the first route left 943 violations at the histogram pins, and the column half an M5 pitch east closed it
     - ECO, square
     - +16.4
     - 0
     - +12.4
     - 0
     - 0
     - 9,827
     - 52.0%
   * - seam-1
     - the row-of-four seam timing on release 2.0's views, with 15 ps of skew either way and the tolerated skew confirmed
     - seam timing, 1200
     -
     -
     - +52.6
     -
     -
     -
     -
   * - abutment-1
     - the ring abutment checks on release 2.0's and square-1's abstract, DEF and GDS: release 2.0's abstract fails on its whole-die obstruction, a trimmed copy and square-1's pass, and the kit's deck finds nothing new across either seam
     - abutment-check FAIL on 2.0 (31 problems), PASS on its trimmed copy and on square-1; seam-drc PASS on both parts (7.4 and 5.1 min); both faults caught on both
     -
     -
     -
     -
     -
     -
     -
   * - square-2
     - the square part's timing classes and 20 worst endpoints of every mode beside release 2.0's, the 533 hold cells at the ring inputs, and the seam of a row of four on its own views
     - timing classes, square
     - +17.6
     - 0
     - +84.5 (seam, FF)
     -
     -
     - 9,827
     - 52.0%
   * - netsim-4
     - the square part's netlist runs failed at FF on token 30: the simulator's 1 ps rounding put the heads' write clock first, against the timer's 0.3 ps the other way; the wrapper at 1 fs follows the timer, and netsim-head-order checks the timer's order
     - netlist simulation, square
     -
     -
     -
     -
     -
     - 9,827
     - 52.0%
   * - signoff-15
     - ``make signoff`` with ``--record`` from an empty build folder in a fresh clone at ``7aa8e55``, both parts side by side; release 2.0's layout bit for bit that of signoff-14, the square's that of square-1
     - SIGNOFF PASS on both, 28 checks passed each; own scripts: RTL 6 of 6, 1200 15 of 15, square 15 of 18 (views check and the netlist runs at FF), then 15 of 15 and 18 of 18 at ``e6ee26e``
     - +24.5 (square)
     - 0
     - +12.3 (square)
     - 0
     - 0
     - 9,827 (square)
     - 52.0% (square)
   * - release-5
     - ``signoff run --release`` on the 1200 part of signoff-15's build, with the recorded figures compared
     - SIGNOFF PASS, 29 checks passed (record 26 of 26)
     - +26.6
     - 0
     - +9.4
     - 0
     - 0
     - 9,898
     - 51.6%
   * - release-6
     - ``signoff run --release`` on the square part of signoff-15's build, with the recorded figures compared
     - SIGNOFF PASS, 29 checks passed (record 27 of 27)
     - +24.5
     - 0
     - +12.3
     - 0
     - 0
     - 9,827
     - 52.0%
   * - ci-1
     - ``.ci/run`` on the submission of release 2.1, failing at release 2.0's floorplan check, then in a fresh clone at ``519e6c7`` with the stamps fixed
     - 15 of 16, ``ci-floorplan`` of the 1200 part failed (two makes sharing a stamp's temporary file); then 16 of 16 in 17 minutes
     -
     -
     -
     -
     -
     -
     -
   * - signoff-16
     - ``make signoff`` with ``--record`` from an empty build folder in a fresh clone at ``519e6c7`` (the stamp fix), both parts side by side; both layouts bit for bit those of signoff-15
     - SIGNOFF PASS on both, 28 checks passed each; own scripts: RTL 6 of 6, 1200 15 of 15, square 18 of 18; runs/signoff.csv unchanged
     - +24.5 (square)
     - 0
     - +12.3 (square)
     - 0
     - 0
     - 9,827 (square)
     - 52.0% (square)
   * - kraft-1
     - code lengths filled to a Kraft sum of 1: the bench's new Kraft check on the RTL before the mend, then the fill's step in two forms through synthesis
     - the check failed 10 of 12 runs before the mend, every case but one_pixel short; synthesis estimate -440 ps with the first form, -66 ps with the second; 292 cycles more at the end of each image
     -
     -
     -
     -
     -
     -
     -
   * - snapshot-1
     - ``SNAPSHOT`` in the ``START`` write and 0 to 3 idle cycles behind it, four phases each, before and after the mend
     - before: the first three ways copied the image before at 4 of 4 phases; after: every try reads 0
     -
     -
     -
     -
     -
     -
     -
   * - mend-1
     - both parts laid out with the mends; then the ECO stage with ``repair_design`` on the extracted wires
     - slack passed on both (+22.1 and +24.9 ps setup); the square part failed electrical on one hold buffer's slew (422 ps against 320), which the repair cleared
     - +22.1 (1200)
     - 0
     - +9.9 (1200)
     - 0
     - 0
     - 10,086 (1200)
     - 52.0% (1200)
   * - lockstep-2
     - lockstep check with a window for the code lengths, 12 bench runs and 10 seeds, and its four planted faults
     - 120 of 120 runs passed, 1,949 windows and 187,159 token transfers compared; all four faults caught
     -
     -
     -
     -
     -
     -
     -
   * - signoff-17
     - ``make signoff`` with ``--record`` in a fresh clone at ``5d2cb91``
     - stopped by hand after crossings failed on both parts: four reset sources reached two more registers through the reset bypass's consensus term; the layouts were those of mend-1, bit for bit
     -
     -
     -
     -
     -
     -
     -
   * - signoff-18
     - ``make signoff`` with ``--record`` from an empty build folder in a fresh clone at ``69ff994`` (release 2.2), both parts side by side; both layouts bit for bit those of mend-1
     - SIGNOFF PASS on both, 28 checks passed each; own scripts: RTL 6 of 6, 1200 15 of 15, square 18 of 18
     - +22.1 (1200)
     - 0
     - +9.9 (1200)
     - 0
     - 0
     - 10,086 (1200)
     - 52.0% (1200)
   * - ci-2
     - ``.ci/run`` in a fresh clone at ``e1097cc`` (the code of ``69ff994``) with an empty ``HOME``, beside signoff-18 and the planted faults
     - 16 of 16 steps passed in 29 minutes
     -
     -
     -
     -
     -
     -
     -
   * - release-7
     - ``signoff run --release`` on release 2.0's part of signoff-18's build, with the recorded figures compared
     - SIGNOFF PASS, 29 checks passed (record 26 of 26)
     - +22.1
     - 0
     - +9.9
     - 0
     - 0
     - 10,086
     - 52.0%
   * - release-8
     - ``signoff run --release`` on the square part of signoff-18's build, with the recorded figures compared
     - SIGNOFF PASS, 29 checks passed (record 27 of 27)
     - +24.9
     - 0
     - +11.8
     - 0
     - 0
     - 10,114
     - 52.6%
