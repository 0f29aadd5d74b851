signoff-16: release 2.1 again, at the stamp fix
===============================================

One ``make python-packages`` and then ``make signoff
SIGNOFF_FLAGS=--record`` ran in a fresh clone at ``519e6c7`` with an empty
build folder, with planted-fault runs on the working build beside it. The
commit differs from the build commit of ``signoff-15`` (``7aa8e55``) by the
checks' fixes of ``signoff-15`` (``runs/signoff-15.rst``), the IR fault's
per-part cut, documents and run records, and the stamp fix of ``ci-1``
(``runs/ci-1.rst``). It synthesized once, built both parts side by side, ran
the sign-off command on each with four threads, then each part's own
scripts, with the RTL's beside them. It took 130 minutes.

Both layouts came out bit for bit as in ``signoff-15``:

==========================  ======================  ======================
sha256 of                   ``match_engine_1200``   ``match_engine_square``
==========================  ======================  ======================
final DEF                   ``458501342b603903``    ``b9094fda1b07125b``
final netlist               ``a6592d2719bf5ff4``    ``93251c818474627e``
==========================  ======================  ======================

::

    signoff: match_engine_1200: SIGNOFF PASS match_engine_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: match_engine_1200 steps: 16 passed, 0 failed
    signoff: match_engine_square: SIGNOFF PASS match_engine_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: match_engine_square steps: 19 passed, 0 failed
    signoff: shared steps: 6 passed, 0 failed
    signoff: 3 passed, 0 failed

The steps count the sign-off run with the own scripts: 15 own scripts of
release 2.0's part, 18 of the square part (its three seam and abutment steps
included), and the RTL's 6. For the first time in release 2.1 they all
passed at one commit, ``netsim-bist``, ``netsim-power`` and
``signoff-views`` of the square part included. ``netsim-head-order`` found
both heads' read clocks first at SS and FF on both parts. The seam summary
read as in ``signoff-15``: setup +710.7 ps and hold +99.47 ps at zero skew,
99.4 ps of skew tolerated, and -30 ps least ring input delay in every
hand-off constraint of ``func``, ``off`` and ``bist``.

The recorded figures left ``runs/signoff.csv`` unchanged. The lock was
compared and passed. Each layout stage ran once for each part, and no
stamp's temporary file was reported missing.

Not run on this build: ``signoff run --release`` (``release-5`` and
``release-6`` ran on ``signoff-15``'s build, whose layouts these are, bit for
bit) and the planted faults, which ran on the working build at ``519e6c7``:
release 2.0's part 21 of 21 in 31 minutes and the RTL's 9 of 9, each failing
its step as it must.
