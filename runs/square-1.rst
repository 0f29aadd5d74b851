square-1: the square part's first floorplan, IR estimate and layout
===================================================================

The square part was laid out from release 2.1's shared netlist (build/synth,
the netlist of release 2.0) with flow/square at commit 264becf and then
2ec6c33, eight threads, ``make PART=square eco``. The floorplan stage sized the
core from the netlist and took the nearest 2.16 um step to the side for 52%:

::

    floorplan: cells 7963 um2 (12789 flops), planned 9878 um2, macros 14196 um2, side 215.17 um for 52%,
      core 216.00 x 216.00 um, die 220.32 x 220.32 um
    floorplan: planned utilization 51.6%

The first placement gave 51.1% (cells, taps and macros over the core), so
the side stands. It met 833 ps at SS after placement repair (-65.7 ps before
it).

IR estimate before routing
--------------------------

``make PART=square ir`` solved each rail on the placed database at the peak
workload, fed at the 16 pads. The first estimate read ``VDD_AO`` over the
2.4% limit, as the plan feared, and ``VSS`` close to it:

===========================================  ========  ========  ========
trial, drop at 1.0 times                     VDD_SW    VDD_AO    VSS
===========================================  ========  ========  ========
release 2.0's south row, kit's M5 offset     1.36%     2.55%     2.20%
VDD_AO at x 25 and 175                       1.36%     1.84%     2.75%
VDD_AO at x 75 and 175                       1.36%     1.83%     2.75%
VDD_AO at x 25, 125 and 175                  1.36%     1.83%     2.98%
release 2.0's south row, M5 centred          1.19%     2.01%     1.67%
release 2.0 (its own estimate, for scale)    1.18%     2.10%     1.27%
===========================================  ========  ========  ========

Both rails' worst drop was at the east end of the band, at the ring's
output buffers in the last rows before the core edge (x 218.1 um, y 26 to
30 um). A profile along the band showed the drop rising from 4 mV 16 um from
the edge to 15 mV at it, which is local to the rails rather than owed to the
bumps. The core is exactly 40 M5 pitches wide, so from the kit's offset of
0.3 um the last M5 pair stood 5.1 um inside the east edge, against 0.8 um on
release 2.0's core, and the last rows were fed along their M1 and M2 rails
alone. Moving the south row's ``VDD_AO`` bumps toward the east end helped
``VDD_AO`` but moved ``VSS`` over the limit, so no assignment served both.

The fix keeps the grid's widths and pitches and centres the M5 straps on the
core (offset 2.544 um), so that the first and last pairs stand half a pitch
from the edges. With it every rail is under the limit and the south row
keeps release 2.0's pattern (``VDD_AO`` at x 25 and 125 um, ``VSS`` at 75 and
175 um). Centring the M6 straps too cut the north island's ``VSS`` off from
the main net (the grid stage's connectivity check failed), so M6 keeps the
kit's offset.

Routing
-------

The first route left 943 violations, all at the pins of the histogram
register files on the east edge (552 M4 spacing, 234 M4 shorts, 153 M4
end-of-line, 4 V5 cut spacing), in clusters of 17 along x 209.56 um from
y 37 um up, where the router found pins hemmed in. On the common grid those pins lie under an M5 track, which release 2.0's
floorplan had already met and cured by moving the column half an M5 pitch.
With the same shift the second route ended with no violations, and the
timing ECO left:

===========================  ============  ==============
figure (flow's timer)        release 2.0   square part
===========================  ============  ==============
worst setup, SS              +17.3 ps      +16.4 ps
worst hold, FF               +10.2 ps      +12.4 ps
clock pin slew, SS           53.3 ps       57.2 ps
cells                        65,185        64,188
utilization                  51.6%         52.0%
===========================  ============  ==============

Not checked here: the sign-off figures, which come from the sign-off runs of
the square part.
