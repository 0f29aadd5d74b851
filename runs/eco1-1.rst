eco1-1: the CONFIG patch on release 1.1's spare cells
=====================================================

The ECO stage (``make eco1-layout``, scripts in ``flow/eco1/``) ran on the
final DEF of release 1.1, whose sha256 (``67f3438d...``) the stage checks
first. It connected 54 pins of 16 spare cells as
``flow/eco1/connections.txt`` lists, made every other routed net special for
the routing session alone, routed the 35 changed nets on M1 to M4, and took
only their DEF entries into a copy of the start DEF. The whole stage, with the
check of the spliced layout, its timing and the GDS, takes about three
minutes; global and detailed routing take 8 s.

Mapping
-------

Group 25 stands in the always-on band at (118.0, 16.2) um beside the AHB
address decode, group 26 at (195.2, 16.2) um beside the start bank, and
group 11 at (156.3, 40.2) um in the switched area beside the comparison of
``s5_hit``. The polarities were planned first: the groups have no AND2, OR2
or TIEHI, so an AND of two terms is an AO22 with one pair tied low, and the
spare flop gives QN only, so each new register takes its next state on D
and its users read QN through an inverter where they need the true value.

======================================  ===========================  ==============  ===============
function                                spare cell                   group           new wire (um)
======================================  ===========================  ==============  ===============
address 0x007, upper bits zero          ``spare_25_nand2_0``         25              0.5
address 0x007, low bits one             ``spare_25_nand2_1``         25              0.6
address 0x007                           ``spare_25_nor2_0``          25              2.4
CONFIG write strobe (inverted)          ``spare_25_aoi22_0``         25              1.6
CONFIG write strobe                     ``spare_25_inv_0``           25              1.6
CONFIG hold multiplexer (inverted)      ``spare_25_oai22_0``         25              1.7
CONFIG reset                            ``spare_25_nor2_1``          25              1.4
``CONFIG`` register, QN                 ``spare_25_dffhqn_0``        25              79.6
CACHE_OFF true value                    ``spare_25_inv_1``           25              1.2
read-back into ``ahb_hrdata[0]``        ``spare_25_ao22_0``          25              38.4
start copy multiplexer (inverted)       ``spare_26_ao22_0``          26              1.2
start copy reset                        ``spare_26_nor2_0``          26              1.2
start copy register, QN                 ``spare_26_dffhqn_0``        26              66.7
engine capture with its reset           ``spare_11_nor2_0``          11              2.8
engine copy register, QN (cache on)     ``spare_11_dffhqn_0``        11              2.1
hit term of pixel bits 8 to 15          ``spare_11_ao22_0``          11              10.4
======================================  ===========================  ==============  ===============

The last column is the length of the cell's output net. The ``CONFIG`` QN
runs from group 25 to group 26, and the start copy's QN from group 26 to
group 11. The hit term is that of pixel bits 8 to 15, the input of the last
AND with the most setup slack in release 1.1 (``flow/eco1/hit_terms.tcl``
on the ``eco-6`` database at SS)::

    u_core/_086892_/A      u_core/_037414_         245.4
    u_core/_086892_/B      u_core/_025915_         286.8
    u_core/_086892_/C      u_core/_037816_         249.3
    u_core/_086892_/D      u_core/_025905_         241.3
    u_core/_086892_/E      net6961                 218.3

The clock of each new flop joins a leaf net of the bank that its RTL register
belongs to: ``clknet_leaf_4_fab_clk`` (the AHB address and write-strobe
registers), ``clknet_leaf_3_u_aon__0720_`` (the start bank's gated clock) and
``clknet_leaf_2_u_core__013723_`` (the engine's size bank's gated clock).
These, like every existing net that the patch joins, had no wire above M4 in
release 1.1. A first choice of the reset net (``net9987``) and of the engine
leaf (``clknet_leaf_1_u_core__013723_``) had wires on M5 and M6, which
rerouting on M1 to M4 would have removed, so both were replaced by nets of
the same signal that stay below M5.

Spares used and left: group 25 has its BUFx2 left, groups 26 and 11 keep 8
of 11 cells each (2 INVx2, 2 NAND2, a NOR2, an AOI22, an OAI22 and the
BUFx2), and the other 25 groups are untouched.

Routing
-------

The first route, on M2 to M4, left three end-of-line markers at the pins of
group 25, where release 1.1's M2 wires cross the group on all but one track.
Letting the router use M1 cleared them. The next route left four loops on the
tie nets of groups 26 and 11, where a tie net still reaches all four inputs
of an OAI22, and five router seeds did not avoid them; keeping the tie nets
on M3 and M4, but for their ways into pins, did. The route that landed had no
marker and no wiring fault, and the check of the whole spliced layout found
none either.

===========  =====================  =====================
layer        segments and vias of   segments and vias of
             the 19 nets, 1.1       the 35 nets, 1.2
===========  =====================  =====================
M1           0                      35
M2           195                    238
M3           107                    207
M4           18                     68
V1           170                    186
V2           141                    231
V3           32                     117
===========  =====================  =====================

No wire or via from V4 up changed. Sign-off's ``frozen`` check (16 of 16)
found V4 to M9, the pins, the pin order, the outline and the base layers
unchanged, with no cell added, removed, moved or resized.

Timing
------

The ECO stage times the patched layout and the start layout the same way
(flow extraction, SS and FF, ``func``). The figures below are the layout
tool's; sign-off's ``slack`` and ``electrical`` checks passed on the same
layout (84 of 84 and 25 of 25).

================================  ==========  ==========
figure                            1.1         1.2
================================  ==========  ==========
worst setup slack, SS             +23.8 ps    +23.8 ps
worst hold slack, FF              +12.0 ps    +11.1 ps
``s5_hit`` setup, SS              +218.3 ps   +218.3 ps
through the hit term, SS          +286.8 ps   +231.4 ps
``ahb_hrdata[0]`` setup           +152.7 ps   +75.9 ps
``ahb_hwdata[0]`` setup           +201.9 ps   +174.1 ps
``ahb_hwdata[0]`` hold            +24.8 ps    +18.4 ps
clock-pin slew, TT, eng_clk       36.9 ps     36.9 ps
clock-pin slew, TT, fab_clk       24.4 ps     24.6 ps
================================  ==========  ==========

The new worst hold slack, +11.1 ps at FF, is the engine copy's D, fed by the
engine reset term. ``ahb_hrdata[0]`` lost 77 ps because its select now passes
the AO22 in group 25 and comes back 38 um; it still meets the port budget.

==============================  =============  ============  ============  ===============
new register                    setup, D       hold, D       clock         other sinks of
                                                             arrival       the leaf
==============================  =============  ============  ============  ===============
``CONFIG``                      +633.5 ps      +18.4 ps      229.3 ps      228.1 to 229.5
start copy                      +733.1 ps      +37.7 ps      240.5 ps      239.4 to 240.8
engine copy                     +601.7 ps      +11.1 ps      390.0 ps      388.0 to 389.2
==============================  =============  ============  ============  ===============

Each new flop is clocked within 1 ps of the other sinks of its leaf. The
setup and hold figures are the worst over SS and FF, and the arrivals are the
latest at SS.

Equivalence
-----------

``make eco1-equiv`` proves the ECO's netlist equal to the patched RTL, with
the three spare flops named as the registers they hold
(``flow/eco1/registers.txt``). With their own names the search found no
relation between the registers within its 900 s budget and stopped without an
answer; with the names it passed in about a minute. Sign-off's ``equiv``
(against the synthesized patched RTL) and ``rtl`` checks passed on the same
layout, ``rtl`` with 22 of 40,859 points resting on random cycles as in
release 1.1.
