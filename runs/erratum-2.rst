erratum-2: STREAM_ERROR with the toggle flipped on the first of consecutive bad beats
=====================================================================================

Run ``erratum-1`` showed the design plan's fix, a flip on an image's first
bad beat only, catching every pair of bad beats but breaking the
specification's ``CLEAR``: after a ``CLEAR`` during an image, a later bad
beat of that image left ``STREAM_ERROR`` at 0 in all 32 ``clear`` runs. The
RTL was changed so that ``stream_error_toggle`` flips on a bad beat whose
previous engine cycle had none (``stream_error_seen`` is ``stream_error``
one cycle late). A run of bad beats in consecutive cycles is then one
event, and two flips are at least two engine cycles apart (1,666 ps at
1.2 GHz, 1,818 ps at 1.1 GHz), longer than the ``fab_clk`` period of
1,250 ps, so a ``fab_clk`` edge always samples the level between them.

The same tests as in ``erratum-1`` ran on the RTL of commit 8000a07
(``make signoff-erratum``, then ``make fault-erratum`` on release 1.2's
RTL), with four simulator threads.

=========================================  ===============  ===============
runs                                       rtl/ (8000a07)   release 1.2
=========================================  ===============  ===============
pair at 833 ps, 48 runs                    48 set           32 set, 16 missed
pair at 909 ps, 48 runs                    48 set           39 set, 9 missed
``clear``, 32 runs                         32 passed        not run by ``fault-erratum``
=========================================  ===============  ===============

``fault-erratum`` ended with::

    fault-erratum: 25 of 96 runs missed STREAM_ERROR, each without a fab_clk edge between the flips
    fault-erratum: failed as it must

and ``signoff-erratum`` passed all 128 runs. The release 1.2 misses fall
exactly on the runs with no ``fab_clk`` edge between its two flips.

Not covered: the runs are RTL simulations without delays, so a ``fab_clk``
edge at the instant of a flip always samples the old value and no
metastability is modelled. One pair position in one image was run, and three
bad beats in a row, an event in the same cycle as ``CLEAR`` and the netlist
were not.
