rebuild-lock-1: the lock check at the commits of releases 1.0 to 1.2
====================================================================

A rebuild of an earlier release checks out its commit and runs its own
``make signoff``. Every check then judges the same inputs as at that release,
except ``lock``, which compares the project with the lock of today. The lock
of release 2.0 holds release 1.2's top-level testbench, the cache-off cases,
the locked limits of release 1.1 (``match_engine.limits.toml``, unchanged)
and those of the speed grade, and no longer the ECO's limits
(``match_engine_eco1.limits.toml``).

``signoff lock`` was run in a clone at each release commit, with the lock
beside it::

    release 1.2, d13eb5a
    fail files: 6 of 108 locked files are missing or changed: signoff/match_engine_1200.limits.toml, tb/README.rst, tb/match_engine_tb.sv, tb/match_engine_tb_images.svh, tb/match_engine_tb_streams.svh and 1 more
    LOCK FAIL

    release 1.1, 75211c7
    fail files: 32 of 108 locked files are missing or changed: eco/eco1/cases/README.rst, eco/eco1/cases/flat/beats.hex, ...
    LOCK FAIL

    release 1.0, f37f3c2
    fail files: 32 of 108 locked files are missing or changed: eco/eco1/cases/README.rst, eco/eco1/cases/flat/beats.hex, ...
    LOCK FAIL

So a rebuild of any earlier release ends ``SIGNOFF FAIL`` on ``lock`` alone
when it is judged against today's lock. Release 1.2's ``match_engine_eco1``
also fails the part of ``lock`` that wants its own limits file in the lock.
The other checks judge what they judged at the release. A rebuild can still
show that the release's layout, netlist and figures come out as recorded
(for release 1.1 and 1.2 the final DEF's sha256 is in ``runs/signoff-12.rst``),
but it can't sign the release off again under today's lock.

Only ``signoff lock`` was run here. No earlier release was rebuilt in this run.
