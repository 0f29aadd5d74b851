eco-4 to eco-6: the gated layouts
=================================

Both runs took the gated RTL through the whole flow at release 1.0's outline,
with the pins read from ``constraints/pins.txt``, the gates placed where their
branches start, and 28 groups of spare cells. A run from synthesis to the ECO
took about five minutes on eight threads.

eco-4 (RTL at ``7092bf0``, 160 gates)
-------------------------------------

The flow closed in its own timer at setup +10.5 ps (SS) and hold +11.5 ps
(FF), with 0 router violations and 51.4% utilization (50.7% placed).
Sign-off's slack, electrical and clock checks passed on it (setup +19.9 ps
at SS, hold +11.6 ps at FF, clock latency 349 ps, skew 32 ps, port skew
10 ps, clock pin slew 38.8 ps), and ``make power-figures`` gave 79.85 mW on
the peak workload (run ``power-2``).

The project's own scripts failed on it in one place:

- ``signoff-views``: the timing models read 50 to 99 ps less setup slack
  than the block on ``ahb_hready``, ``ahb_hsel`` and ``ahb_htrans[1]``, and
  27 to 63 ps less on ``ahb_hwdata[1:0]`` in ``off``, and 15.0 ps more on
  ``pix_tdata[118]``, against the 10 ps that the check allows::

    ahb_htrans[1] setup slack 299.5 ps in the model, 398.4 ps in the block (-98.9 ps)
    pix_tdata[118] setup slack 181.5 ps in the model, 166.4 ps in the block (+15.0 ps)

  Each of these ports reached a clock gate's enable (the AHB counter capture,
  gated on the address phase from the pins, and the size-copy and BIST-result
  gates on write data bits) or a gated skid slot. The model writer times
  such a path differently from the block. Commit ``f22ea00`` takes those
  gates out: the skid slots go back to release 1.0's free-running registers,
  as review finding G1 asks of every stream port register, the counter
  capture keeps its multiplexer, and the two CONTROL gates open on any
  CONTROL write.
eco-5 (``f22ea00``, 157 gates)
------------------------------

The views check passed, but ``signoff-power`` and ``pin-table-check``
failed. The port buffer of ``test_mode`` stood 0.5 um above the band, on
``VDD_SW``, and fed the always-on cells that force isolation off. With the
switched outputs forced unknown, the power-down simulation saw
``pix_tready``, ``tok_tvalid`` and ``tok_tdata`` unknown at the pins::

    power: cycle 0: pix_tready is unknown (X)
    pin test_mode: the UPF gives VDD_AO, the cells on its net are on VDD_SW

In eco-4 the same buffer had landed in the band. Commit ``b9c43ed`` splits
``test_mode`` like ``eng_rst_n`` and ``scan_en``, with its port buffer in
the band and a switched buffer for the engine's loads, and every stage
checks that no switched cell stands between it and an always-on load.

eco-6 (``b9c43ed``, 157 gates)
------------------------------

==================  ===================  ===================  ===================
figure              release 1.0 eco-3    eco-4                eco-6
==================  ===================  ===================  ===================
cells after ECO     70,100               63,782               64,523
cell area           10,295.0 um²         9,781.1 um²          9,823.4 um²
utilization         52.5%                51.4%                51.5%
SLVT share          9.5%                 8.0%                 8.7%
setup, flow, SS     +21.1 ps             +10.5 ps             +23.8 ps
hold, flow, FF      +12.5 ps             +11.5 ps             +12.0 ps
router violations   0                    0                    0
clock pin slew, TT  42.5 ps              39.2 ps              36.9 ps
==================  ===================  ===================  ===================

The own scripts passed on eco-6 (the full list is in the record of
``signoff-11``). eco-6 is the layout that the sign-off run ``signoff-11`` rebuilt from an
empty build folder. The figures above are from the flow's own reports, in
``build/eco/log.txt``.
