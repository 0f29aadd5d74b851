power-1 and power-2: power by state, release 1.0 and 1.1
========================================================

``make power-figures`` runs each workload or state on the final netlist,
counts every net's toggles, clock pins included, and reports the power at the
typical corner on the flow's extracted wires, adding the fixed SRAM power of
the limits (41.5 mW) as sign-off does. Run ``power-1`` is the release 1.0
layout (``eco-3``); on the peak workload it gave 132.04 mW against
sign-off's 132.00 mW (with sign-off's own extraction, 131.64 mW).

``power-2`` is the same on ``eco-6``, the layout of release 1.1 (mW; totals
include the 41.5 mW, the class columns are cells and macro views):

=======  ============  ============  ========  =========  =====  =====  ======
state    1.0 total     1.1 total     macros    registers  logic  clock  VDD_AO
=======  ============  ============  ========  =========  =====  =====  ======
photo    130.50        77.28         56.35     9.86       5.96   5.12   3.89
peak     132.04        80.20         57.71     10.31      7.09   5.09   3.91
idle     120.93        45.26         43.30     1.15       0.08   0.73   1.03
held     120.91        45.26         43.30     1.15       0.08   0.73   1.03
off      1.18          1.03          0.00      0.63       0.03   0.38   1.03
=======  ============  ============  ========  =========  =====  =====  ======

The macro column includes the fixed 41.5 mW, so the macro views themselves
draw 16.2 mW on the peak workload, against 58.3 mW in release 1.0. Idle is
the engine powered and out of reset with no image; held is the engine
isolated and held in reset after a power-down with ``VDD_SW`` up and
``eng_clk`` running; off counts the ``VDD_AO`` cells of the held run. Held
equals idle, because the register gates close eight cycles into the reset
(review finding G2); in release 1.0 both were about 121 mW. Without the fixed
SRAM power the engine draws 3.8 mW idle, against 79.4 mW.

On ``eco-4`` the same run gave 79.85 mW on the peak workload and 44.85 mW
idle and held.

Not checked: the held state was reached by a power-down with the rail kept
up; ``VDD_SW`` was never cut in these runs, so off is the always-on cells of
that run rather than a run with the rail off. The runs keep the ring and AHB
quiet in the idle and held windows.
