cacheoff-1: the bench of release 1.2 on the patched RTL
=======================================================

Release 1.2 adds ``CONFIG`` (0x01C) with its bit ``CACHE_OFF``. The RTL
patch ``eco/eco1/rtl.patch`` and the testbench patch ``eco/eco1/tb.patch``
were applied to fresh copies of ``rtl/`` and ``tb/`` in ``build/eco1/src/``,
and ``designs/match_engine_eco1.json`` names those copies. The ECO's own
sign-off configuration did not exist yet, so a scratch copy of
``signoff/match_engine.toml`` stood in. It includes
``signoff/match_engine_eco1.limits.toml`` and the ECO's design file, adds the
cache-off throughput goal below, and was not committed.

The bench can hold twelve runs at most, and release 1.1 already has twelve.
The cache-off cases are therefore added to existing runs, with the run names
unchanged, so ``test=peak`` still gives the power workload. ``photo`` runs
the photographic workload a second time with the bit set and prints the
cache-off figures. ``ahb`` checks the register, ``fab_reset`` checks that the
fabric reset clears it, and ``edges`` runs the images with the bit written
during them, toggled between them, across a power cycle and ``eng_rst_n``,
and ``noise`` with the bit set.

Bench
-----

``signoff run <scratch config> --only design,bench --out build/so-bench``
passed every item (14 of 14 and 16 of 16, 34 s with the build). A run with
``goals`` added judged the new goal::

    figures: bench_analysis_cycles=16372 bench_analysis_pixels=16384 bench_match_cycles=42771
             bench_match_pixels=16384 bench_search_max_cycles=7 bench_cache_off_match_cycles=42771
             bench_cache_off_match_pixels=16384 bench_bist_cycles=5135
    cache_off_match_cycles_per_pixel: 2.6105 (at most 3)

The goal is ``bench_cache_off_match_cycles / bench_cache_off_match_pixels``,
at most 3.0.

=====================================  ==================  ==================
``photo``, 256 x 64                    ``CACHE_OFF`` 0     ``CACHE_OFF`` 1
=====================================  ==================  ==================
cache tokens                           593                 0
literal tokens                         13,983              14,576
match-pass cycles at the ports         42,771              42,771
cycles a pixel                         2.61                2.61
``MATCH_CYCLES``                       42,572              42,572
``SEARCHED``, ``TOKENS``               14,652, 14,765      14,652, 14,765
=====================================  ==================  ==================

The extra literals load the red, blue and alpha histograms, but on this
workload no pipeline stage waited for them, and the match pass took the same
cycle count. The figures of release 1.1 are unchanged, and release 1.1's
bench on ``rtl/`` (``signoff run signoff/match_engine.toml --only
design,bench``) still passes 16 of 16 with the same figures.

Coverage and mutants
--------------------

``--only coverage,mutants -j 4`` on the patched RTL reached 99.06% of lines
(2,519 of 2,543) and 98.64% of branches (1,085 of 1,100). No new line or
branch is among those left out. The draw caught 28 of 30 (one more proved
equivalent) and 16 of 20 in control logic, in 428 s. Only one mutant of the
draw falls in the new logic, ``ahb_hwdata[0]`` stuck at 0 at the ``CONFIG``
flop (97), and ``ahb`` catches it. The survivors are those of release 1.1 in
``gating-1``, with the control numbers moved up by one by mutant 97:

=========  ==================================================  =====================================
mutant     change                                              answer
=========  ==================================================  =====================================
11         a clamp enable inverted at ``scan_out[2]``          as in ``gating-1``: no RTL run can
                                                               see it, and the scan check covers it
23         ``drain != drain_held`` dropped from the back       as in ``gating-1``: redundant
           end's clock request
90         the red alphabet's bias loaded one step early       as in ``gating-1``: caught by the
                                                               code-length script
100        ``image_start`` stuck at 1 in ``analysis_pass``     as 99 in ``gating-1``: power only
103        the ``WAIT`` case match of ``tile_select``          as 102 in ``gating-1``: the step is 0
           inverted                                            on entry to ``SCAN`` either way
106        ``analysis_hold`` never set                         as 105 in ``gating-1``: caught by the
                                                               ports script
=========  ==================================================  =====================================

Checks seen to fail
-------------------

Because the draw reaches the new logic only once, each new check was run on
a copy of the patched RTL with one deliberate fault (or, for the stream
files, on wrong expected data). Every copy failed the run that the check is
in, with the first failure line below:

==========================================  =============  ================================================
bad input                                   run            first failure
==========================================  =============  ================================================
``!cache_off`` left out of ``s5_hit``       ``photo``      token 33, ``cache token 2000000000000005``
                                                           ``with CACHE_OFF set``
start copy skipped                          ``edges``      ``second token 15``, cache token expected,
(``start_cache_off = cache_off``)                          literal received
start copy and engine copy both skipped     ``edges``      ``odd token 441``, after the write during the
                                                           image
``CONFIG`` read as 0                        ``ahb``        ``CONFIG after a write of all ones``
``CONFIG`` without its reset                ``fab_reset``  ``CONFIG after fab_rst_n: ... reads 00000001``
``CONFIG`` decoded from ``haddr[6:2]``      ``ahb``        ``CONFIG 0 after writes of 0 to unmapped
                                                           addresses``
``CONFIG`` loaded from all data bits        ``ahb``        ``CONFIG read back 1, 1, 0 and 1``
hits masked in the token only, the          ``photo``      ``code length of a cache symbol is not 0``
histograms still counting them                             (with the token compare taken out of a scratch
                                                           bench, since the compare fails first)
release 1.1 RTL, unpatched                  ``ahb``        ``CONFIG after a write of all ones``, and
                                                           ``photo`` and ``edges`` fail as well
release 1.1 streams given as the            ``photo``      token 33 of ``tests/cases/photo/tokens.hex``
cache-off streams (``+cache_off_cases``)                   ``is not a CACHE_OFF token``
==========================================  =============  ================================================

The model's new tests failed on a changed line of
``eco/eco1/cases/second/tokens.hex`` and on a model that ignores
``cache_off``.

What was not run
----------------

The gate simulations, equivalence and every check of the ECO layout were
not run, because no patched netlist or layout existed. ``noise`` has no cache
hit, so its run with the bit set shows only that the power workload is
unchanged by it. The fault without the ``CONFIG`` reset passes ``ahb``,
because Verilator starts every register at 0; only ``fab_reset`` shows it.
The reset of the engine's copy can't be seen at the ports, because every
image loads that copy at its ``START``.
