netsim-4: the square part's netlist runs at FF and the simulator's 1 ps
=======================================================================

The project's netlist simulations (``make netsim``, the locked bench's
``bist``, ``bist_fault`` and ``power`` runs on the routed netlist with the
SDF of each corner) passed on the square part at SS and failed at FF, in
the square-1 layout's working build at commit ``a482bdd``::

    netsim: event release at 1109114 ps
    BENCH FAIL [1488.155 ns] second token 30 of 257: got tlast 0 data 0000000000000000,
      expected tlast 0 data 4000030400040006 (expected backreference, stripe 0, position 33)

``bist`` failed on the same token at 4955 ns, with no timing check
violated, so the power-down was not the cause. Release 2.0's part passed at
both corners.

Cause
-----

A copy of the failing run with probes on the token path and on the register
files showed a well-formed literal of pixel 0 where a backreference of 6
was due, so the command stream from the search was wrong, and nothing had
gone to X. A probe on the register files then found every read of a word
written on the same edge returning the new word: 28 of 28 on ``u_head0``
and 19 of 19 on ``u_head1``. A head insertion reads and writes one word on
one edge, and the RTL takes the old word (``runs/netsim-3.rst``).

Both ports of a head hang on one gated clock net, through two leaf buffers
of the tree. The timer puts the read edge first by 0.3 ps at FF
(``flow/sdf.tcl``'s report). The simulator rounds every SDF delay to its
precision, 1 ps, and on the square netlist that put the write edge first
on every edge:

================  ======================  ======================  ======================
square part, FF   timer                   simulator at 1 ps       simulator at 1 fs
================  ======================  ======================  ======================
``u_head0``       read first by 0.3 ps    write first by 1 ps     read first by 0.32 ps
``u_head1``       read first by 0.3 ps    write first by 1 ps     read first by 0.24 ps
================  ======================  ======================  ======================

Release 2.0's netlist has the same exposure, and the rounding happens to
put its read edges first. The square part at SS passed because both edges
rounded to the same picosecond, where the model returns the old word.

Fix
---

``scripts/netsim_setup.py`` now declares ``timeprecision 1fs`` in the
netlist wrapper, so the run keeps the SDF's fractions and follows the timer.
The violation report then counts in femtoseconds, and ``sim_violations``
(``tools/sim.mk``) takes the unit from the log and writes picoseconds. On
the same build the square part's ``power`` run at FF then passed with 5
periods off, 4,917 pin checks and 169 ring words compared, and its one
violation, a setup check of ``skid_last`` 36 ps after the power-down, is
next to that event as before.

The order itself stays a weakness of the design. No timing check covers
the two clock pins of a register file, and the margin is 0.3 ps.
``netsim-head-order``, run with every SDF, now fails when the timer puts a
head's write clock first, and ``netsim-fault-head-order`` shows it failing
on a log with ``u_head0``'s order swapped. With the trial model
``scripts/netsim_regfile_trial.v`` and ``u_head0`` made write first, the run
at 1 fs still failed at token 30, so the set-up still catches a head that
returns the new word.

Not run here: both parts' ``bist`` and ``bist_fault`` at 1 fs and release
2.0's part at 1 fs, which the own scripts of ``signoff-15`` run.
