Match engine units
==================

This is the microarchitecture behind :doc:`specification`: the hierarchy, the
memories and the streams between the unit groups.

Hierarchy
---------

=====================  ========  ============================================================
instance               domain    contents
=====================  ========  ============================================================
``match_engine``       both      top; clamps live in ``u_aon``
``u_core``             VDD_SW    ``core``: every switched unit and all 14 macro wrappers
``u_aon``              VDD_AO    ``aon``: ``ahb_regs``, ``power_control``, ``ring_stage``,
                                 clamps and the always-on ends of every crossing
=====================  ========  ============================================================

``core`` instantiates the macro wrappers itself and hands each unit the
memory ports it uses. Each wrapper carries a BIST port, and ``mbist`` drives
all of them.

=====================  ==================================================================
unit group             units
=====================  ==================================================================
front end              ``pixel_input``, ``row_buffer``, ``predictor_bank``,
                       ``tile_analysis``, ``cross_color_search``, ``tile_select``,
                       ``transform``
search                 ``hash_insert``, ``chain_walker``, ``window``, ``match_compare``
back end               ``token_emitter``, ``histogram``, ``code_builder``
control                ``engine_control``, ``mbist``
always-on              ``ahb_regs``, ``power_control``, ``ring_stage``
=====================  ==================================================================

Wrappers
--------

Every SRAM, clock gate, synchronizer and clamp is instantiated through one
of these modules, in ``rtl/lib``.

=====================  =================================================================
module                 contents
=====================  =================================================================
``sram_256x128``       ``fakeram_256x128`` with a BIST multiplexer and a clock gate
                       that opens on ``clk_on`` or ``bist_sel``, while the chip
                       enable goes to the macro's own pin
``sram_64x256``        ``fakeram7_64x256``, wrapped as ``sram_256x128``
``regfile_128x64``     ``fakeregfile_128x64`` (one read, one masked write port) with a
                       BIST multiplexer and one clock gate for both ports, open on
                       ``rclk_on``, ``wclk_on`` or ``bist_sel``, while the read and
                       write enables go to the macro's own pins
``clock_gate``         the kit's integrated clock gate (ICGx4, LVT), test enable from
                       ``scan_en``
``sync_bit``           two-stage synchronizer, parameter ``RESET_VALUE``
``sync_reset``         reset synchronizer: asynchronous assertion, two-stage release
``clamp_low``          isolation AND gate, output 0 while ``iso`` is 1
``clamp_high``         isolation OR gate, output 1 while ``iso`` is 1
=====================  =================================================================

The single-port macros read the addressed word on every cycle with ``ce`` 1
and ``we`` 0. A write (``ce`` and ``we`` 1) leaves ``rdata`` unchanged. With
``ce`` 0, ``rdata`` holds its value. The register file reads when ``ren`` is
1 (``rdata`` otherwise holds) and writes the bits of ``wmask`` when ``wen`` is
1; a read of the word being written returns the old contents. Read data
appears after the rising edge that samples the address.

Macro clock enables
-------------------

A macro's clock gate has an enable setup of 85 to 97 ps at SS, about twice
the 50 ps of the macro's own enable pins. The gate therefore does not take
the exact enable. The unit that owns the macro drives ``clk_on`` (or
``rclk_on`` and ``wclk_on``) from registers, and it is 1 in every cycle in
which the unit enables the macro and in some cycles in which it does not.
The exact enable still reaches the macro's pin, so an extra open cycle costs
clock power but never an access. In BIST the gate opens on ``bist_sel``, the
registered issue flag of every BIST access. In simulation each unit asserts
that every access finds its gate open.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - macros
     - gate enable
     - 1 while
   * - ``u_window0`` to ``u_window3``
     - ``window_clk_on`` from ``search``, one for the four banks
     - a word or a candidate is held, a fetch is asked, an extension is valid
       or a stale read is replayed
   * - ``u_link0``, ``u_link1``
     - ``link_clk_on`` from ``search``, one for both
     - a link is written, a first candidate or a table read is pending, or a
       lane is reading
   * - ``u_head0``, ``u_head1``
     - ``head*_rclk_on`` and ``head*_wclk_on`` from ``search``
     - the next insertion goes to that macro, and for the write port also while
       the heads are cleared
   * - ``u_rowbuf0``, ``u_rowbuf1``
     - ``rowbuf*_clk_on`` from ``front_end``
     - a pixel waits in the input slots and the buffer is in use
   * - ``u_cost``
     - ``cost_clk_on`` from ``front_end`` or ``scratch_clk_on`` from
       ``back_end``
     - ``tile_analysis`` is in one of its macro states, or the code builder
       emits or writes
   * - ``u_hist0`` to ``u_hist2``
     - ``hist*_rclk_on`` and ``hist*_wclk_on`` from ``back_end``
     - a count or a code-builder lane reads, or the write enable, which is a
       register, is 1

The two ports of a register file share one gated clock net, which feeds
both ``rclk`` and ``wclk``. A head insertion reads and writes one word in
one cycle and needs the old word, which the macro model returns only when
both ports see the same edge. With a gate on each port the two clocks
differed by the gates' delays, and the netlist runs of ``runs/netsim-3.rst``
read the new word. The register file is therefore clocked whenever either
port is used.

Engine clock
------------

``core`` gates the engine clock at the root with ``u_engine_gate``. The
gate stands at the root of the tree, so its enable check loses the whole
insertion delay, and its enable comes from registers:

* ``engine_hold``, a register loaded with every group's ``clock_request``,
  the reset window and the ``port_request`` outputs of ``front_end`` and
  ``back_end``, so the clock runs in the cycle after each request
* the reset window's own register
* ``wake_request`` of ``engine_control``, which is 1 on a change of the
  start, BIST or snapshot toggle and while ``drain`` is 1. These rise
  straight from their synchronizers, and no register can know them a cycle
  ahead.

The request receivers of ``engine_control``, the reset synchronizer, the
reset-window counter and the stream port registers of ``pixel_input`` and
``token_output`` stay on the free-running ``eng_clk``.

Memories
--------

=============  ====================  =====  ========================================================
role           macro                 count  organisation
=============  ====================  =====  ========================================================
window         fakeram_256x128       4      pixel ``p mod 4096`` in word ``(p mod 4096) div 4``,
                                            lane ``p mod 4``; bank = word mod 4
chain links    fakeram_256x128       2      link ``p mod 4096``: macro ``p[3]``, word ``p[11:4]``,
                                            16-bit lane ``p[2:0]``; written once per eight positions,
                                            so two walks can read the two macros in one cycle
row buffers    fakeram_256x128       2      boundary row (last row of the previous stripe) and the
                                            line buffer, four subtract-green pixels a word; the two
                                            swap roles every stripe, so no row is copied
tile costs     fakeram7_64x256       1      tile ``t`` in words ``2t`` and ``2t + 1``, cost field ``i``
                                            (modes, then g2r, g2b, r2b candidates) in word
                                            ``2t + i div 19`` at bit ``13 (i mod 19)``; scratch for the
                                            code builder at the end of the image; the rightmost tile
                                            keeps its totals in registers and is written once, at the
                                            end of the pass
hash heads     fakeregfile_128x64    2      head ``h``: macro ``h[0]``, word ``h[9:3]``, lane
                                            ``h[2:1]``; masked 16-bit writes
histograms     fakeregfile_128x64    3      counter ``c`` in word ``c mod 128``, lane ``c div 128``:
                                            macro 0 green (0 to 311) and distance (312 to 351),
                                            macro 1 red and alpha 0 to 127, macro 2 blue and alpha
                                            128 to 255
=============  ====================  =====  ========================================================

Streams between unit groups
---------------------------

All streams are valid and ready handshakes on ``eng_clk``; a transfer
happens when both are 1.

Residual stream (front end to search), one match-pass position a transfer:

===================  =====  ===================================================
signal               width  meaning
===================  =====  ===================================================
``res_valid``        1
``res_ready``        1
``res_pixel``        32     residual ``q[p]``
``res_last_stripe``  1      ``p`` is the last position of its stripe
``res_last_image``   1      ``p`` is the last position of the image
===================  =====  ===================================================

Parameter stream (front end to back end), one finished parameter token a
transfer: ``prm_valid``, ``prm_ready``, ``prm_token[63:0]``. The back end
sends a stripe's parameter tokens only after the last position of the
previous stripe.

Command stream (search to back end), one position a transfer, in order:

===================  =====  ===================================================
signal               width  meaning
===================  =====  ===================================================
``cmd_valid``        1
``cmd_ready``        1
``cmd_kind``         2      0 coded alone, 1 first position of a backreference,
                            2 covered by a backreference
``cmd_pixel``        32     ``q[p]``, for the color cache
``cmd_length``       13     backreference length (kind 1)
``cmd_distance``     12     backreference distance (kind 1)
``cmd_last_stripe``  1
``cmd_last_image``   1
===================  =====  ===================================================

The back end decides between cache and literal for kind 0, maps distances to
plane codes, counts histograms and formats tokens. The search latency ends at
the ``cmd`` transfer of a searched position.

Control
    ``engine_control`` captures ``W``, ``H`` and ``CACHE_OFF`` at ``START``
    and gives every unit ``cfg_width``, ``cfg_height`` and a one-cycle
    ``image_start``, and the back end ``cfg_cache_off``. The
    search and back-end groups clear the heads and histograms themselves after
    ``image_start``. The parameter file is not cleared, because the first
    stripe uses centre 0 by a flag. ``drain`` asks every unit to stop at a token boundary;
    ``image_done`` comes from the back end when the end-of-image token is
    accepted.

Group modules
-------------

``core`` instantiates three group modules, ``engine_control``, ``mbist`` and
the macro wrappers. Every group has ``clk`` (the engine clock behind the root
gate) and ``rst_n`` (the engine's synchronized reset, synchronous use), and
``scan_en``, ``reset_window`` and ``clock_request`` for its gates and the
root gate. ``front_end`` and ``back_end`` also take ``port_clk``, the
free-running ``eng_clk`` of their stream port registers, and give
``port_request``, which is 1 when a port register can raise a request at the
next edge. Memory ports use the wrapper names: ``*_ce``, ``*_we``,
``*_addr``, ``*_wdata``, ``*_rdata`` for an SRAM and ``*_ren``, ``*_raddr``,
``*_rdata``, ``*_wen``, ``*_waddr``, ``*_wdata``, ``*_wmask`` for a register
file, and the gate enables of the table in `Macro clock enables`_.

``front_end #(MULTIPLIER_CANDIDATES)``
    inputs ``cfg_width[10:0]``, ``cfg_height[20:0]``, ``image_start``,
    ``drain``; the pixel port ``pix_tdata[127:0]``, ``pix_tvalid``,
    ``pix_tlast``, ``pix_tuser``, output ``pix_tready``; output
    ``stream_error`` (one-cycle pulse); the residual stream ``res_*`` and the
    parameter stream ``prm_*`` as sources; outputs ``match_pass`` (from the
    acceptance of an analysis pass's last beat to that of the match pass's
    last beat) and ``busy`` (from ``image_start`` until the image's last
    residual is taken); memory ports ``rowbuf0_*``, ``rowbuf1_*`` (256 x 128)
    and ``cost_*`` (64 x 256). ``stream_error`` pulses the cycle after the
    offending beat, and ``drain`` stops new beats only. The ``res_*`` outputs
    leave a selector after the queue registers, so the search registers
    them.

``search``
    inputs ``cfg_width[10:0]``, ``image_start``; the residual stream
    ``res_*`` as sink and the command stream ``cmd_*`` as source; outputs
    ``search_max_cycles[15:0]``, ``searched_count[31:0]``,
    ``window_reads[31:0]``, ``chain_reads[31:0]`` (cleared at
    ``image_start``) and ``busy``; memory ports ``window0_*`` to
    ``window3_*`` and ``link0_*``, ``link1_*`` (256 x 128), ``head0_*`` and
    ``head1_*`` (128 x 64 register files). It clears the heads itself after
    ``image_start`` and holds ``res_ready`` low until they are clear.

``back_end``
    inputs ``cfg_width[10:0]``, ``cfg_cache_off``, ``image_start``,
    ``drain``; the command
    stream ``cmd_*`` and the parameter stream ``prm_*`` as sinks; the token
    port ``tok_tdata[63:0]``, ``tok_tvalid``, ``tok_tlast``, input
    ``tok_tready``; outputs ``image_done`` (one-cycle pulse when the
    end-of-image token is accepted), ``token_count[31:0]`` (cleared at
    ``image_start``), ``port_idle`` (``drain`` is 1 and no token waits at the
    port) and ``busy``; memory ports ``hist0_*`` to ``hist2_*`` (128 x 64
    register files) and ``scratch_*`` (64 x 256) with output
    ``scratch_active`` while the code builder owns the tile-cost macro. It
    clears the histograms itself after ``image_start``. It takes the
    ``ceil(W / 32)`` parameter tokens of a stripe before any command of that
    stripe, and the next stripe's parameter tokens only after the command
    with ``cmd_last_stripe``.

``core`` gives the tile-cost macro to ``back_end`` while ``scratch_active``
is 1 and to ``front_end`` otherwise. ``drain`` stops ``front_end`` from
accepting beats and ``back_end`` from starting a token.
