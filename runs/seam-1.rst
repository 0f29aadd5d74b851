seam-1: the ring seam of a row of four engines
==============================================

In the accelerator's rows of four engines, the ring bus crosses each seam
by abutment, from engine k's ring output registers to engine k+1's ring
input registers, on two ``fab_clk`` trees that share nothing below the
top's pins. The Design review of the match engine plan (section Release 2.1,
Q2) found that, with a least external delay of 0 on both sides, the seam
would fail hold by about 5 ps at zero neighbour skew. The square part's
constraints therefore let a ring input change 30 ps before the clock, and
the top is given a neighbour skew of at most 15 ps. This record covers the
first runs of ``seam-timing``, which times a row from the block's hand-off
views (see ``scripts/signoff_scripts.rst``, Ring seams of an abutted row),
at commit ``d33386e``.

Release 2.0's views
-------------------

The square part's views did not exist yet, so the check first ran on release
2.0's signed-off timing models and hand-off constraints of
``match_engine_1200``, copied into ``build/1200/views`` and
``build/1200/handoff``::

    make PART=1200 seam-timing

These models were repaired for a least ring input delay of 0, and the run
was meant as the planted bad input. It passed. Every seam, mode and corner
gives the same figures, because the four engines are one model and ``func``,
``off`` and ``bist`` time the ring alike. Slack is in ps, and a positive
skew means that engine k+1 receives ``fab_clk`` after engine k.

==========  ==========  ==========  ==========  ==========
skew        setup, SS   hold, SS    setup, FF   hold, FF
==========  ==========  ==========  ==========  ==========
-15 ps      810.33      165.48      1004.18     82.59
0           825.33      150.48      1019.18     67.59
+15 ps      840.33      135.48      1034.18     52.59
==========  ==========  ==========  ==========  ==========

The worst hold path runs from ``ring_out_data[203]`` to
``ring_in_data[203]`` at FF, and the worst setup path from
``ring_out_data[0]`` to ``ring_in_data[0]`` at SS::

    164.67  164.67 v u_engine0/ring_out_data[203] (match_engine)
      0.00  164.67 v u_engine1/ring_in_data[203] (match_engine)
    ...
      8.00    8.00   clock uncertainty
     89.08   97.08   library hold time
             67.59   slack (MET)

The seam tolerates 67.5 ps of skew later and 825.3 ps earlier, taken from the
slacks at zero skew. The confirming run at those skews gave a worst hold
slack of 0.09 ps and a worst setup slack of 0.03 ps::

    seam_summary: tolerated skew: 67.5 ps later, 825.3 ps earlier, from the slacks at zero skew
    seam_summary: confirmed at skew +67.5 ps: worst setup slack 892.83 ps, worst hold slack 0.09 ps
    seam_summary: confirmed at skew -825.3 ps: worst setup slack 0.03 ps, worst hold slack 892.89 ps
    seam_summary: seam: passed

The review's estimate counts each side at its budget alone. Release 2.0's
ring outputs change well after the least output delay of 0 that their
budget asks: in the block's own timing at FF, ``ring_out_data[203]`` has
39.0 ps of hold slack against it and ``ring_in_data[203]`` 10.2 ps. The
models carry that margin to the seam. The least input delay of -30 ps still
stands, because it makes the seam safe from the budgets alone, whatever
margin a later layout leaves.

The planted fault
-----------------

Since release 2.0's models pass, ``fault-seam`` plants a skew 2 ps beyond
the tolerated one instead. On release 2.0's views it ran ``seam-timing``
at 69 ps, which failed as it must::

    seam_summary: FAIL seam 0-1 func fast: hold slack -1.41 ps at skew +69 ps
    seam: failed as it must

An earlier version of the script left the block's derates out at the top,
and read 76.26 ps of hold slack at FF. A model's delay arcs leave the 5%
derates out, while its setup and hold arcs hold them, so the script now
applies them to the models' cells, as the views check does. That took 8.7 ps
from the launch at FF and 20.7 ps at SS.

What was not run
----------------

The square part's views do not exist yet, so its seams are not timed here,
and nor is ``fault-seam`` of the square part. The clock edge at the
engines' pins is ideal. With a slew of 24 or 60 ps there, ``func`` moved by
at most 0.9 ps in hold at FF and 1.5 ps in setup at SS. The row's end ports
and the ``shift`` mode are not timed, and no top was laid out.
