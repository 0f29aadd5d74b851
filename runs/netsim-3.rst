netsim-3: the cycle difference of netsim-2, and netlist runs at both corners
============================================================================

In ``netsim-2`` the image ``second`` of the ``bist`` run took 1,328 cycles on
the routed netlist against 1,395 on the RTL, with the same tokens. The cause
is the head register files' read and write of one word on one edge, not
stale chain links. This record traces it and then runs the netlist
simulations at the slow and the fast corner with ``eng_clk`` at 833 ps.

Every run here used release 1.2's routed netlist, DEF, database and SPEF,
copied from the release 1.2 build (commit ``bdeab90``) into the build
folder, because the release 2.0 layout does not exist yet. The RTL side of
each comparison is release 1.2's RTL in ``reference/release-1.2``.

==========================  ==================================================================
file of release 1.2         sha256
==========================  ==================================================================
``match_engine.v``          ``79785c0326a53638a3a5f87a57a152538b42a119360758a2f30b75e640520190``
``match_engine.def``        ``a03f689211319096f29abe430be25aab410e13650c6ca09216e43614c43c0ea3``
``eco1.odb``                ``8d2904ddf6348928109212d75ca7ce58a2eb0be27e8f320dd93c6cc94ed9812d``
``eco1.spef``               ``ebd7ede7d4f5e4df3ef581b9c04f44511cd417351a1e74b9b62673679ed33a9c``
==========================  ==================================================================

The make variables ``NETSIM_NETLIST``, ``NETSIM_DEF``, ``NETSIM_DB`` and
``NETSIM_SPEF`` pointed at these copies in every command below.

Cause
-----

``make netsim-trace NETSIM_TRACE_RTL=reference/release-1.2`` runs ``bist``
on the RTL and on the netlist with the slow corner's delays, logs every
access of the 14 macros, and compares the two logs. BIST's accesses were
the same in both runs, word for word, in all 14 macros, and so was every
access up to the image's first head insertion. The first difference is in
``u_head1``, whose read on the first insertion returns the word written on
the same edge::

    netsim_trace: u_head1 differs from access 2688 on, RTL cycle 5884
      rtl      cycle   5884 at   4901372 ps  R 76 0000000000000000
      rtl      cycle   5884 at   4901372 ps  W 76 d000d000d000d000 ffff000000000000
      netlist  cycle   5891 at   4906378 ps  R 76 d000000000000000
      netlist  cycle   5891 at   4906377 ps  W 76 d000d000d000d000 ffff000000000000

The insertion reads the old head and writes the new one at the same word in
one cycle (``link[p] = head[hash(p)]``, then ``head[hash(p)] = {tag(p), p}``
in the specification's "Heads and links"). Since release 1.1 each register
file has a read clock gate and a write clock gate of its own, so the two
clocks reach the macro by separate branches from one leaf buffer. Release
1.0 clocked both ports from one net. The kit's macro model has no rule for
a read during a write. It returns the old word when the read clock edge
comes no later than the write clock edge, and the new one otherwise.

On the netlist, ``u_head1``'s write clock comes 1 ps first, so the head read
at each insertion into ``u_head1`` returns the position itself, and the link
written for it points back to that position. The chain check takes distance
0 as invalid, so every such walk ends at its first chain entry. The link
words differ from the next group on (``u_link0`` word 0 holds
``...0005a004000030023001d000`` on the netlist and zeros on the RTL), the
walks read 86 fewer links and the image ends 67 cycles sooner.

The order comes from rounding. The SDF puts the two clock branches 0.19 ps
apart, read first, but the simulator rounds each delay to 1 ps on its own.
Rising, late delays of the slow corner's SDF after the shared buffer
``clkbuf_leaf_23_u_core__013672_`` (ps):

===============================  ==============  ===============
stage                            read clock      write clock
===============================  ==============  ===============
buffer to the gate's ``CLK``     2.9850          3.0245
gate ``CLK`` to ``GCLK``         33.5076         33.2909
``GCLK`` to the macro pin        1.9246          2.2948
sum                              38.417          38.610
sum of the rounded delays        39              38
===============================  ==============  ===============

``flow/sdf.tcl`` now prints each register file's clock arrivals from the
timer, which keeps the fractions. By the timer, ``u_head0``'s write clock
comes first at both corners::

    sdf: u_core/u_head0.u_macro read clock 381.0 ps, write clock 380.3 ps, write clock first by 0.7 ps
    sdf: u_core/u_head1.u_macro read clock 377.0 ps, write clock 377.2 ps, read clock first by 0.2 ps
    sdf: u_core/u_head0.u_macro read clock 228.2 ps, write clock 227.5 ps, write clock first by 0.6 ps
    sdf: u_core/u_head1.u_macro read clock 221.5 ps, write clock 221.7 ps, read clock first by 0.2 ps

The first two lines are the slow corner's and the last two the fast
corner's. ``u_hist2``'s write clock comes first by 17.6 and 9.5 ps. Its
same-edge reads changed no result in any run below.

Trials
------

``scripts/netsim_regfile_trial.v`` replaces the kit's register file model.
With ``+regfile_write_first=NAME`` the instances named return the word
written on the same edge, and with ``+regfile_read_old_ps=200`` every
instance returns the old word for a read within 200 ps after a write to it.
The RTL trials ran the bench through the RTL command of the sign-off
scripts with this model, and the netlist trials through ``make
netsim-trace`` with ``NETSIM_TRACE_MODEL`` and ``NETSIM_TRACE_PLUSARGS``.
All ran at 833 ps but the precision trial, which ran at 909 ps.

==================================================  =====================================================
run of ``bist``                                     image ``second``
==================================================  =====================================================
RTL, kit model                                      1395 cycles, ``CHAIN_READS`` 383, ``BENCH PASS``
RTL, ``u_head1`` returns the new word               1328 cycles, ``CHAIN_READS`` 297, ``BENCH PASS``
RTL, ``u_head0`` returns the new word               ``BENCH FAIL`` at token 30 of 257
RTL, both heads return the new word                 ``BENCH FAIL`` at token 30 of 257
netlist, slow corner, kit model                     1328 cycles, ``CHAIN_READS`` 297, ``BENCH PASS``
netlist, slow corner, old word within 200 ps        1395 cycles, ``CHAIN_READS`` 383, ``BENCH PASS``
netlist, fast corner, kit model                     ``BENCH FAIL`` at token 30 of 257
netlist, fast corner, old word within 200 ps        1395 cycles, ``CHAIN_READS`` 383, ``BENCH PASS``
netlist, slow corner, wrapper at 1 fs precision     ``BENCH FAIL`` at token 30 of 257
==================================================  =====================================================

The RTL with ``u_head1`` returning the new word gave the netlist's figures
exactly (1328 cycles, token hash ``ef440b46``, beat hash ``146ce192``,
``MATCH_CYCLES`` 324, ``SEARCH_MAX_CYCLES`` 8, ``WINDOW_READS`` 232), and the
netlist with the old word returned gave the RTL's. The read-old model
returned the old word 70 times in ``u_head1`` at the slow corner and 110
times in ``u_head0`` at the fast corner. With delays kept to 1 fs the
netlist follows the timer, ``u_head0`` returns the new word, and the image
fails::

    BENCH FAIL [5376.281 ns] second token 30 of 257: got tlast 0 data 0000000000000000, expected tlast 0 data 4000030400040006 (expected backreference, stripe 0, position 33)

The effect does not depend on BIST or the power cycle. In the RTL with
``u_head1`` returning the new word, ``edges`` gave ``second`` in 1328 cycles
and ``window_hazard`` in 13,328 against 13,337, and then failed at token 10
of ``stale_heads``. ``photo`` failed at token 3,957. The tokens of
``second`` happen to match the model's, and those of other images do not.

The design therefore relies on the order of two clock edges that lie less
than a picosecond apart, which no timing check covers. The macro's Liberty
has no check between ``rclk`` and ``wclk``. The fix belongs in the RTL or
the clock gates (one gate for both ports of each head register file, as
before release 1.1, or a head write that never meets a read of its word on
one edge) and was not made here.

Both corners at 833 ps
----------------------

``flow/sdf.tcl`` takes the corner from ``CORNER`` and ``netsim.mk`` runs
each step at every corner of ``NETSIM_CORNERS`` (``slow fast``). The slow
corner takes the SDF's late delays and the fast corner the early ones. Both
corners share the macros' single timing view and the one extraction.

========================  ===============================================================
target                    runs
========================  ===============================================================
``netsim``                ``netsim-bist`` and ``netsim-power``
``netsim-bist``           ``bist`` and ``bist_fault`` at both corners
``netsim-power``          ``power`` at both corners
``netsim-slow``           all three runs at the slow corner, ``netsim-fast`` likewise
``netsim-bist-fast``      one step at one corner, and so on for each step and corner
``netsim-sdf``            the SDF and clock arrivals of both corners
``netsim-faults``         the three fault steps, at the slow corner alone
``netsim-trace``          the access trace of ``bist`` at ``NETSIM_TRACE_CORNER`` (slow)
========================  ===============================================================

``NETSIM_PERIODS`` is now ``833 1250``. The bench also gets the engine
period (``+period_ns=0.833``), where it ran at its own 909 ps before. The
clock pins were delayed by 483 and 1034 ps at the slow corner and 621 and
1126 ps at the fast one.

``make -k netsim`` took 7 min 4 s on four threads, the two SDFs included.
The timer's worst setup slack at 833 ps is -50.8 ps at the slow corner
(126 endpoints, total -2497.6 ps, in the search, the pixel input and the
link macros' addresses), because this netlist was built for 909 ps. The
fast corner meets setup by 167.3 ps and hold by 7.3 ps.

=====================  ======  =========  ==============================================================
run                    corner  time       result
=====================  ======  =========  ==============================================================
``bist``               slow    136 s      pass, ``FIGURE bist_cycles 5137``, 152 violations, 148 in
                                          start-up and 4 next to an asynchronous event
``bist_fault``         slow    109 s      pass, 14 stuck macros, ``BIST_FAIL 3fff``, 148 violations in
                                          start-up
``power``              slow    96 s       pass, 5 periods off, 4906 pin checks, 169 ring words, 186
                                          violations, none away from start-up, events and synchronizers
``bist``               fast    47 s       fail, ``BENCH FAIL`` at token 30 of ``second``
``bist_fault``         fast    73 s       pass, run by hand with the target's command, 1 violation at a
                                          synchronizer
``power``              fast    7 s        fail, ``BENCH FAIL`` at token 30 of ``second``
=====================  ======  =========  ==============================================================

The slow runs reported no timing check violation away from start-up and
asynchronous events, although the timer misses setup by 50.8 ps. The
simulator sees the SDF's delays without the constraints' 30 ps setup
uncertainty and 5% late derate, which may account for it. The failing paths
were not checked one by one in the simulation.

Both fast failures are the ``u_head0`` order above, as ``make netsim-trace
NETSIM_TRACE_CORNER=fast`` shows (write at 4,908,862 ps, read at 4,908,863
ps, the read returning ``0000000300000000``). So ``netsim-bist`` and
``netsim`` fail on release 1.2's netlist, and they can be expected to fail
on release 2.0's netlist as well unless the design changes or each head's
read clock happens to come first. The step stops at its first failing run,
so the fast ``bist_fault`` above was run by hand.

``netsim-faults`` took 3 min 56 s, and each fault failed as it must
(``BIST_FAIL`` read ``3fff`` against ``3ffe``, ``tok_tvalid`` unknown while
off, 15,112 timing check violations away from any asynchronous event).

Not run
-------

- Release 1.0's netlist was not run, and release 1.1's was neither run
  again nor traced. The same cause there is inferred from its matching
  figures in ``netsim-2``.
- The stand-in was not run at 909 ps with the new targets.
- The bench's cycle comparison stays off in the netlist runs
  (``+release_timing=off``). With the head order fixed it could be turned
  on again.
