ci-1: CI failed on release 2.1 at the floorplan check of release 2.0's part
===========================================================================

CI on the submission of release 2.1 (commit ``6e50c2d``) stopped after 778 s
with exit code 2. Its last lines were::

    1200: ci-part-early: ci-early passed in 552 s
    1200: make[1]: *** [ci.mk:92: ci-part] Error 1
    square: ci-part-early: ci-early passed in 555 s
    ci: 1200 failed: ci-floorplan
    ci: 15 passed, 1 failed

The earlier CI run of this session, in a fresh clone at ``1993ca0``, had
passed 16 of 16.

Cause
-----

After placement, ``ci-part`` runs the early sign-off run (``ci-early``) beside
the floorplan checks (``ci-floorplan``, ``ci-floorplan-faults``). Each of
them asks make for ``place``, and so checks each layout stage's stamp of its
inputs again. The stamp was written to one temporary file, ``inputs.sha256.new``
beside the stamp, compared with the stamp, and then removed or renamed. Two
makes at once shared that file: one could compare a file that the other had
just truncated, take the half-written file as a change and run the stage
again, or find the file gone and fail. The log of the passing run at
``1993ca0`` shows the same race, once for each part, where it happened to
pass::

    1200: ci-part-checks: ci-floorplan
    1200: build/1200/floorplan: inputs changed
    1200: 1200 floorplan: running
    1200: mv: cannot stat 'build/1200/floorplan/inputs.sha256.new': No such file or directory

Nothing had changed: the floorplan stage was run again on the same inputs
while the early run read the placed DEF.

Reproduced in a copy of the working build's netlist and floorplan stage at
``6e50c2d``, with two ``make PART=1200 SYNTH_HELD=1 floorplan`` at once on an
up-to-date stage, six times: three times one make failed at the stamp
(``rm: cannot remove ... inputs.sha256.new``), and three times the stage ran
again. One make alone found the stage up to date.

Fix
---

Commit ``519e6c7``: each make writes the stamp through a temporary file named
by its own shell's process id, and renames it over the stamp only when the
content differs. With three makes at once on the same up-to-date stage, ten
times, none failed and none ran the stage. A real change (a comment appended
to ``flow/1200/floorplan.tcl``) was still seen as one, and the stamp went back
once the file was restored. The layout is not touched: the stamps name the
same inputs as before.

CI again
--------

``.ci/run`` in a fresh clone at ``519e6c7``, with an empty ``HOME`` and an
empty build folder, beside nothing else on the machine, passed 16 of 16
steps in 17 minutes 20 seconds::

    square: ci-part-checks: ci-floorplan passed in 84 s
    1200: ci-part-checks: ci-floorplan passed in 81 s
    square: ci-part-checks: ci-floorplan-faults passed in 577 s
    1200: ci-part-checks: ci-floorplan-faults passed in 578 s
    square: ci-part-early: ci-early passed in 760 s
    1200: ci-part-early: ci-early passed in 755 s
    ci: 16 passed, 0 failed

No stage ran again after placement, and ``ci-floorplan`` took 81 s against
146 s in the run at ``1993ca0``, where it had run the floorplan stage again.
