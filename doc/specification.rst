Match engine specification
==========================

The match engine is the LZ77 and entropy-statistics stage of a WebP lossless
encoder. It takes ARGB pixels on a 128-bit AXI4-Stream, chooses a predictor
and cross-color transform for every 32x32 tile, applies them, finds
backreferences in a 4,096-pixel window, models a 32-entry color cache, and
emits tokens on a 64-bit AXI4-Stream. At the end of an image it emits
length-limited prefix code lengths for the five WebP alphabets.

The block is ``match_engine``, one flat ASAP7 layout clocked by ``eng_clk`` at
1.2 GHz (1.1 GHz in releases 1.0 to 1.2). The datapath and all 14 SRAM
macros are on the switched rail ``VDD_SW``. The AHB-Lite registers, the
power-manager handshake, the BIST results, the isolation clamps and the
chip's ring bus are on ``VDD_AO``.

The RTL was frozen at commit ``da078f2`` for release 1.1. After it, an RTL
change needs a reason from a report, a review or a failing test, and from
release 2.0 on it must also keep the cycles that `Cycles at the pins`_
gives.

This document describes release 2.2, the 1.2 GHz speed grade of release 2.0
(see `Speed grade`_) with two faults of releases 1.0 to 2.1 mended: the code
builder now fills every code with two or more used symbols to a full prefix
code (see `Code builder`_), and a ``SNAPSHOT`` in the ``START`` write or
behind it copies the new image's counters, which are 0 then
(:doc:`interface`, Requests that meet). Paragraphs that differ from release
2.1 are marked *Release 2.2*. The function of release 2.0 is that of release 1.2, a metal-only change of
release 1.1 that added the ``CONFIG`` register and its bit ``CACHE_OFF``,
which turns the color cache off for an image. Release 1.2's RTL, which is
release 1.1's with the ECO's patch, is kept in ``reference/release-1.2/``,
and release 2.0 carries that change in ``rtl/`` as ordinary RTL. Paragraphs that differ from release 1.2 are
marked *Release 2.0*, and those that differ from release 1.1 are marked
*Release 1.2*. With ``CACHE_OFF`` at 0 the block behaves as release 1.1,
except that ``CONFIG`` reads back what was written to its bit 0 and that
release 2.0 reports stream errors as `Stream errors`_ describes.

Ports and registers are specified in :doc:`interface`. The review findings and
the tests that cover them are in :doc:`design_review`.

Images and stripes
------------------

An image is ``W`` pixels wide and ``H`` pixels tall. You program ``W`` and
``H`` over AHB and then write ``START``. The engine refuses an image with
``W = 0``, ``W > 1024``, ``H = 0`` or ``W * H > 2^21 - 1`` and sets
``SIZE_ERROR`` instead of starting it. The width limit follows from the row
buffers and the window, and the pixel limit from the 21-bit histogram
counters.

The image is sent as stripes of 32 rows (the last stripe may be shorter), and
every stripe is sent twice: first for the analysis pass, then for the match
pass. Stripe ``s`` therefore arrives as

    analysis(s), match(s), analysis(s + 1), match(s + 1), ...

Within a pass, pixels are packed in raster order, four to a beat, lane 0
first. A pass always starts on a new beat, and the unused lanes of its last
beat are ignored. ``pix_tlast`` marks the last beat of every pass and
``pix_tuser`` the first beat of the image. The engine counts pixels from its
configuration. A ``pix_tlast`` or ``pix_tuser`` on an unexpected beat, or
missing on an expected one, makes a bad beat, which sets ``STREAM_ERROR``
(see `Stream errors`_). The engine keeps counting by its configuration.

Positions ``p`` count the pixels of the image in raster order from 0. The
column is ``x = p mod W`` and the row ``y = p div W``.

Transforms
----------

Channels are written ``(a, r, g, b)``, with alpha in bits 31 to 24 and blue in
bits 7 to 0. All channel arithmetic is modulo 256 unless stated.

Subtract green
    ``SG(a, r, g, b) = (a, r - g, g, b - g)``.

Predictors
    The 14 WebP predictors act on the subtract-green image, each channel
    separately. ``L``, ``T``, ``TL`` and ``TR`` are the subtract-green pixels
    to the left, above, above-left and above-right. ``Avg(u, v) = (u + v) >> 1``
    per channel.

    ====  =============================================
    mode  prediction
    ====  =============================================
    0     ``0xff000000``
    1     ``L``
    2     ``T``
    3     ``TR``
    4     ``TL``
    5     ``Avg(Avg(L, TR), T)``
    6     ``Avg(L, TL)``
    7     ``Avg(L, T)``
    8     ``Avg(TL, T)``
    9     ``Avg(T, TR)``
    10    ``Avg(Avg(L, TL), Avg(T, TR))``
    11    ``Select(L, T, TL)``
    12    ``ClampAddSubtractFull(L, T, TL)``
    13    ``ClampAddSubtractHalf(Avg(L, T), TL)``
    ====  =============================================

    ``Select`` returns ``L`` when ``sum|T_c - TL_c| < sum|L_c - TL_c|`` over
    the four channels, otherwise ``T``. ``ClampAddSubtractFull`` is
    ``clamp(L_c + T_c - TL_c)`` and ``ClampAddSubtractHalf(u, v)`` is
    ``clamp(u_c + (u_c - v_c) / 2)``, where the division truncates towards
    zero and ``clamp`` limits to 0 to 255.

    Border rules follow WebP and override the mode: position 0 is predicted
    by ``0xff000000``, the rest of row 0 by ``L``, and column 0 of later rows
    by ``T``. On the rightmost column (``x = W - 1``, ``W > 1``) the ``TR``
    pixel is the leftmost pixel of the current row.

    The predictor residual is ``e = SG(pixel) - prediction`` per channel.

Cross-color
    ``delta(t, c) = (int8(t) * int8(c)) >> 5``, an arithmetic shift. On a
    residual ``(a, r, g, b)`` with multipliers ``g2r``, ``g2b`` and ``r2b``:

    ``r' = r - delta(g2r, g)``, ``b' = b - delta(g2b, g) - delta(r2b, r)``,

    where ``r`` in the last term is the red before its own transform. The
    residual pixel is ``q = (a, r', g, b')``.

Analysis pass
-------------

The analysis pass chooses, for every tile of the stripe, one predictor and
three multipliers. Tile ``t`` covers columns ``32t`` to ``32t + 31``; a stripe
has ``ceil(W / 32)`` tiles, at most 32. Edge tiles cover the pixels present.

Cost functions
    For a residual channel value ``v``, ``mag(v) = min(v, 256 - v)`` and
    ``bits(v)`` is the bit length of ``mag(v)`` (0 for 0, 8 for 128). The
    predictor cost of a pixel is

        ``cp = (bits(a) + bits(r) + bits(g) + bits(b)) >> 2``

    on the residual ``e`` of that predictor (0 to 8). The cross-color costs of
    a pixel are computed on the residual ``e`` of the reference predictor,
    mode 11 (Select), with its border rules:

        ``c_g2r(t) = bits(r - delta(t, g))``,
        ``c_g2b(t) = bits(b - delta(t, g))``,
        ``c_r2b(t) = bits(b - delta(t, r))``.

    Each of the ``14 + 3N`` tile accumulators is 13 bits wide and saturates
    at 8,191. A tile has at most 1,024 pixels at 8 each, so an accumulator
    saturates only when every pixel of a full tile has the largest cost. The
    photographic workload never reaches it.

Candidates
    ``N`` is the parameter ``MULTIPLIER_CANDIDATES`` (2 to 8). It is set to 2,
    the value that comes nearest the planned 52,000 cells (see the run record
    on multiplier candidates in ``runs/``). For
    each coefficient, candidate ``k`` is
    ``clamp(centre + OFFSET[k], -128, 127)`` with
    ``OFFSET = 0, 8, -8, 16, -16, 24, -24, 32``. The centre is the value
    chosen for the same tile column in the previous stripe, and 0 in the
    image's first stripe.

Choice
    At the end of the pass each tile takes the predictor with the least cost
    and, for each coefficient, the candidate with the least cost. Ties go to
    the lower mode or the lower ``k``. The choice goes into the 32-entry
    parameter register file (4-bit mode and three 8-bit multipliers), and one
    parameter token per tile is emitted, tile 0 first.

Throughput does not depend on ``N``. The analysis pass accepts one pixel per
cycle, so one beat every four cycles, from its first beat to its last and for
any width. It takes its first beat only after the previous stripe's match
pass has issued its last pixel. Between the two passes of a stripe the tile
choice takes exactly 22 cycles per tile while each parameter token is taken
at once: one to request the tile's costs, five to read them back, 14 to compare
them, one to choose and one to offer the token. While ``tok_tready`` stays
high, the parameter tokens of one stripe therefore leave the block 22 cycles
apart. The match pass starts once the tile choice has passed the stripe's
last parameter token to the token output. The output holds two tokens, and
the tile choice waits while it is full, so the last one or two parameter
tokens can still wait at a stalled sink when the match pass starts, and the
match-pass tokens follow them.

Match pass
----------

The match pass applies the tile's transform to every pixel, giving the
residual stream ``q[p]``, and codes that stream with backreferences, color
cache indices and literals.

Hash and tag
    For position ``p``, ``n`` is ``q[p + 1]``, or 0 when ``p`` is the last
    position of its stripe. With ``u = q[p] xor rotl32(n, 13)``:

        ``hash[k] = u[k] xor u[k + 10] xor u[k + 20]`` for ``k = 0..9``, then
        ``hash[0] ^= u[30]`` and ``hash[1] ^= u[31]``;

        ``tag[j] = u[4 + j] xor u[16 + j] xor u[28 + j]`` for ``j = 0..3``.

Heads and links
    A head or link entry is 16 bits: ``tag`` in bits 15 to 12 and
    ``position mod 4096`` in bits 11 to 0. There are 1,024 heads and 4,096
    links. Every position is inserted exactly once, in order, searched or
    covered: ``link[p mod 4096] = head[hash(p)]``, then
    ``head[hash(p)] = {tag(p), p mod 4096}``. All heads are set to 0 during
    the analysis pass of the image's first stripe, and the link table is not
    cleared. Entries have no valid bit, so a cleared head is a real entry
    (tag 0, position 0) and is compared when its tag and distance allow.

Distance
    An entry with position ``c`` has distance ``d = (p - c) mod 4096``. A
    distance is valid when ``1 <= d <= min(D_MAX, p)`` with ``D_MAX = 4064``.
    ``D_MAX`` leaves 32 positions below 4,096. The search pipeline never
    inserts a position more than 31 positions ahead of the oldest position
    whose search or extension is unfinished, and never writes a window word
    over a pixel whose command has not been sent, so a valid candidate's
    window pixels and link are never overwritten before they are read.

Candidates and walk
    A searched position ``p`` tries candidates in this order:

    1. left, ``d = 1``, when valid;
    2. row above, ``d = W``, when valid;
    3. up to six chain entries: the head read at ``p``'s insertion, then the
       link of each entry visited.

    The walk over the chain stops before an entry whose distance is invalid,
    or (from the second chain entry on) not larger than the previous chain
    entry's distance. The left and row-above distances take no part in this
    rule. A chain entry whose tag differs from ``tag(p)`` is not compared, but
    it counts as one of the six entries, its distance is the previous distance
    for the rule, and its link is followed. When ``W = 1`` the row-above
    candidate repeats the left one and is compared again.

Compare
    ``len(d)`` is the number of leading positions ``k = 0..7`` with
    ``q[p + k] = q[p + k - d]``, limited to ``R = min(8, last - p + 1)``,
    where ``last`` is the last position of the stripe. Candidates are compared
    in order. The first candidate with ``len = R`` ends the search and is the
    match; otherwise the match is the longest candidate, the first one on a
    tie. A search that finds no candidate has length 0.

Extension
    A match with ``len = R = 8`` is extended at the same distance while
    ``q[p + k] = q[p + k - d]``, up to a total length of
    ``min(4096, last - p + 1)``.

Decision
    A match of length ``L >= 3`` becomes a backreference ``(L, d)``, and
    positions ``p + 1`` to ``p + L - 1`` are covered; the next searched
    position is ``p + L``. Otherwise ``p`` is coded as a cache index or a
    literal, and the next searched position is ``p + 1``. A match never
    crosses the end of a stripe.

Color cache
    32 entries of 32 bits, all 0 at the start of an image. The index of a
    pixel is ``(0x1e35a7bd * q) mod 2^32 >> 27``. Every position, literal or
    covered, stores ``q[p]`` at its index after it is coded. A position coded
    alone is a cache token when the entry at its index equals ``q[p]``, and a
    literal token otherwise. Because the entries start at 0, the first
    residual equal to 0 is a cache token with index 0, as a WebP decoder
    expects.

    *Release 1.2*: in an image started with ``CACHE_OFF`` set (see `Color
    cache off`_), every position coded alone is a literal token. The cache
    is still updated as above, but its entries never give a hit.

Distance codes
    A backreference distance ``d`` is sent as a plane code. With
    ``yo = d div W`` and ``xo = d - yo * W``: when ``xo <= 8`` and ``yo < 8``,
    the code is ``1 + i`` where ``PLANE[i] = 16 * yo + 8 - xo``; else when
    ``xo > W - 8`` and ``yo < 7``, it is ``1 + i`` where
    ``PLANE[i] = 16 * (yo + 1) + 8 + (W - xo)``; otherwise it is ``d + 120``.
    ``PLANE`` is the WebP lossless table of 120 entries:

    .. code-block:: text

       18 07 17 19 28 06 27 29 16 1a 26 2a 38 05 37 39 15 1b 36 3a
       25 2b 48 04 47 49 14 1c 35 3b 46 4a 24 2c 58 45 4b 34 3c 03
       57 59 13 1d 56 5a 23 2d 44 4c 55 5b 33 3d 68 02 67 69 12 1e
       66 6a 22 2e 54 5c 43 4d 65 6b 32 3e 78 01 77 79 53 5d 11 1f
       64 6c 42 4e 76 7a 21 2f 75 7b 31 3f 63 6d 52 5e 00 74 7c 41
       4f 10 20 62 6e 30 73 7d 51 5f 40 72 7e 61 6f 50 71 7f 60 70

    The table is indexed from 0, in hexadecimal, row by row. ``W`` multiples
    ``k * W`` for ``k = 0..8`` are computed once per image, so the mapping
    needs no divider.

Prefix codes
    A value ``v >= 1`` (a length, or a plane code) is sent as a prefix symbol
    and extra bits. With ``n = v - 1``: when ``n < 4`` the symbol is ``n``
    with no extra bits; otherwise, with ``h`` the index of the highest set bit
    of ``n``, the symbol is ``2h + n[h - 1]`` and there are ``h - 1`` extra
    bits, ``n mod 2^(h - 1)``. Lengths use symbols 0 to 23 and plane codes 0
    to 39.

Histograms
    Every token of the match pass counts its symbols in the five alphabets:

    ============  =========  ===========================================
    alphabet      size       counted symbols
    ============  =========  ===========================================
    green         312        literal green (0 to 255), 256 + length
                             symbol, 280 + cache index
    red           256        literal red
    blue          256        literal blue
    alpha         256        literal alpha
    distance      40         plane-code symbol
    ============  =========  ===========================================

    Counters are 21 bits and cannot wrap, because an image holds at most
    ``2^21 - 1`` positions. They are cleared during the analysis pass of the
    image's first stripe.

    *Release 1.2*: with ``CACHE_OFF`` set, the literal that replaces a hit is
    counted in green, red, blue and alpha, and the cache symbols 280 to 311
    count nothing.

Code builder
------------

After the last position of the image, the code builder turns each alphabet's
histogram into code lengths of at most 15 bits. For an alphabet with total
``T`` and ``m`` non-zero counts:

- when ``T = 0`` every length is 0;
- otherwise ``e = ceil(T / 2^14)``, every non-zero count becomes
  ``c' = c + e``, ``T' = T + m * e``, and the first length of a symbol with
  ``c > 0`` is the least ``L >= 0`` with ``c' * 2^L >= T'``. A symbol with
  ``c = 0`` has length 0.

These are Shannon lengths of the biased counts, so their Kraft sum is at
most 1, and above 1/2 when ``m >= 2``. The bias bounds ``T' / c'`` by
``2^14 + 352``, so no length exceeds 15. The builder then fills the code so
that the Kraft sum is exactly 1, which a WebP decoder requires of every code
with two or more used symbols (RFC 9649, WebP Image Format, section 3). It
starts from the deficit ``D = 2^15 - sum(2^(15 - L))`` over the used symbols
and visits the used symbols from symbol 0 up. A symbol of length ``L`` gets
``L_new = min(L, 15 - msb(D + 2^(15 - L)))``, and when ``L_new < L`` the
deficit becomes ``D + 2^(15 - L) - 2^(15 - L_new)``. This is the greedy rule
that shortens a symbol by one bit at a time while the deficit still holds its
weight ``2^(15 - L)``. The deficit is a multiple of the weight of the longest
length left, so it is 0 after the last used symbol. Lengths only get
shorter, and the deficit stays below ``2^14``, so every used symbol keeps a
length from 1 to 15. An alphabet with one used symbol keeps length 0 for it,
as an unused alphabet does, because the fill changes no length of 0. Its
code-length tokens therefore do not name the symbol, and you take it from the
match-pass tokens. A WebP decoder reads a code of one symbol in zero bits,
and you write a simple code for a symbol below 256. A simple code can't name
a green symbol from 256 on (a length or cache symbol), so for a lone one of
these you write a normal code in which that symbol alone has a non-zero
length.

*Release 2.2*: releases 1.0 to 2.1 emit the first lengths without the
fill. Their codes are full only by chance, so a WebP decoder rejects nearly
every file written with them.

For example, green symbols 0 and 308 with first lengths 1 and 2 leave
``D = 2^13``. Symbol 0 keeps length 1 (``15 - msb(2^13 + 2^14) = 1``), and
symbol 308 gets length 1, which takes the deficit to 0. Blue symbols 0, 16
and 17 of length 2 become 1, 2 and 2.

The histogram unit keeps each alphabet's total and its count of used symbols
as it counts. The builder then reads the histogram macros once, for the first
lengths and their deficits, and uses the tile-cost macro as scratch for the
first lengths. The token pass reads them back and fills three lengths a
cycle, so it emits one code-length token every four cycles. The builder
starts once the last position has left the token pipeline and the histograms
are idle. The positions that a backreference covers follow it through the
pipeline one a cycle. When the image's number of positions is not a multiple
of four, the last word of pixels is fetched only after the word before it has
been used, which can add three cycles after a final backreference. So with
``tok_tready`` high the end-of-image token follows the last match-pass token
by at most 1,072 cycles, plus one cycle for each position that this token
covers. The 1,072 cycles are within the limit of 1,200.

*Release 1.2*: the code builder is unchanged. With ``CACHE_OFF`` set the 32
cache symbols of the green alphabet have zero counts and so get length 0,
and the green code-length tokens still carry all 312 lengths. Software then
writes ``color_cache_code_bits`` 0 (no color cache) in the WebP bitstream and
uses the first 280 green lengths.

Tokens
------

Every token is 64 bits. Bits 63 to 61 give its kind. Unused bits are 0.

==============  ====  ==========================================================
kind            code  fields
==============  ====  ==========================================================
literal         0     ``[31:0]`` residual pixel ``q``
cache           1     ``[4:0]`` cache index
backreference   2     ``[12:0]`` length (1 to 4,096), ``[28:16]`` plane code (1 to
                      4,215), ``[36:32]`` length symbol, ``[45:40]`` plane-code
                      symbol
parameters      3     ``[27:24]`` predictor mode, ``[23:16]`` g2r, ``[15:8]`` g2b,
                      ``[7:0]`` r2b, ``[47:32]`` stripe index, ``[52:48]`` tile
code lengths    4     ``[60:58]`` alphabet (0 green, 1 red, 2 blue, 3 alpha, 4
                      distance), ``[56:48]`` first symbol, ``[47:0]`` twelve
                      4-bit lengths, symbol ``first + k`` in bits ``4k + 3`` to
                      ``4k``
end of image    5     ``[20:0]`` number of positions; ``tok_tlast`` is 1
==============  ====  ==========================================================

Token order for an image with ``S`` stripes:

1. for each stripe ``s``: its parameter tokens (tile 0 first), then its
   match-pass tokens in position order;
2. the code-length tokens: green (26 tokens), red, blue and alpha (22 each),
   distance (4), each alphabet from symbol 0 in steps of 12, lengths past the
   alphabet's end 0;
3. the end-of-image token, the only one with ``tok_tlast`` set.

Match-pass cycle budget
-----------------------

The match pass has three memory ports that bound it. The head port (two
1R1W macros) does one insertion a cycle. The chain port reads one link a
cycle from each of its two macros, which are interleaved by position bit 3,
so two walks can read in one cycle. The window port does one 8-pixel read a cycle, and only for the row
above and for chain entries whose tag matches. A covered position costs one
cycle of the head port. A searched position costs its head insertion, the
link reads of its walk and one window read per compared candidate other than
the left one. The walk of ``p + 1`` may use the chain port while the window
reads of ``p`` are in flight; if ``p``'s match covers ``p + 1``, that work is
dropped.

The counters ``WINDOW_READS`` and ``CHAIN_READS`` count every read that the
pipeline issues (speculative, dropped and replayed ones, and the window reads
that fetch pixels for the command stream), so they are at least the reads
that the sequential walk needs. They serve as an occupancy report and are not
compared with the model.

On the photographic workload, the testbench's case ``photo`` (256 x 64
pixels from the reference model's photographic generator), the match pass
averages at most three cycles a pixel. A searched position completes in at
most 13 cycles without contention, on any image, because the latency leaves
out every wait that the image causes. The search latency runs from ``p``'s head read to its request into
the token emitter (the command transfer). ``SEARCH_MAX_CYCLES`` is the largest
latency of a searched position that waited for nothing: no refused link read,
no full queue, no busy window port, no missing lookahead pixel, no command
waiting ahead of it and no ``cmd_ready`` low. An extended match counts as contended, because the input
rate bounds it.

The fixed depth before the interval is two cycles: ``p``'s head read follows
the residual transfer of ``p + 7`` (or of the stripe's last position, if that
comes first) by two cycles, while insertion is not held by its limit. After
the interval, the command enters the back end, whose token pipeline has six
stages ahead of its two-register output.

*Release 1.2*: the limit of three cycles a pixel on the photographic workload
also holds with ``CACHE_OFF`` set. It is measured separately, because the
literals that replace the hits load the red, blue and alpha histograms that a
hit leaves idle.

Color cache off
---------------

*Release 1.2*. Software turns the color cache off for an image with bit 0 of
``CONFIG``. The register is on ``fab_clk`` in the always-on domain, next to
the size registers:

=======  ==========  ======  =====  =====================================================
offset   name        access  reset  contents
=======  ==========  ======  =====  =====================================================
0x01C    ``CONFIG``  RW      0      bit 0 ``CACHE_OFF``; bits 31 to 1 read 0 and are not
                                    stored
=======  ==========  ======  =====  =====================================================

A write takes effect at the end of its AHB data phase, as for ``IMAGE_WIDTH``
and ``IMAGE_HEIGHT``. An accepted ``START`` copies ``CACHE_OFF`` into an
always-on start copy together with the image size, and the engine captures
that copy with the size on the synchronized start toggle and holds it for the
whole image. A write to ``CONFIG`` during an image, or in the transfer right
after the ``START`` write, therefore takes effect at the next ``START``. A
refused ``START`` copies nothing.

An image started with ``CACHE_OFF`` set emits no cache token. Each position
that would have been a cache token is a literal with the same residual, so
the token count, the backreferences, the parameter tokens and the token
order are those of the same image with the bit at 0. The histograms and code
lengths change as the match pass and the code builder describe.

``fab_rst_n`` clears ``CONFIG`` and the start copy. ``eng_rst_n`` and a
power-down leave both, and clear the engine's own copy, which the next
``START`` loads again. Every image therefore runs with the value that
``CONFIG`` held when its ``START`` was accepted.

Release 1.1 has no register at 0x01C, ignores a write there and reads 0, and
``ID`` is the same in both releases. Software tells them apart by writing 1
to ``CONFIG`` and reading it back: release 1.2 reads 1. Release 1.1 drivers
never write 0x01C, so they run unchanged on release 1.2.

*Release 2.0*: ``ID`` and ``CONFIG`` are as in release 1.2, so the
registers do not tell release 2.0 from release 1.2, and drivers of either
run unchanged on the other.

In release 1.2 the three registers of the bit (``CONFIG``, the start copy
and the engine's copy) are spare flip-flops of release 1.1 without a scan
input. They are on no scan chain, so scan tests neither load nor observe
them.

*Release 2.0*: the three registers are ordinary registers of the RTL.
``CONFIG`` is an AHB bank of its own, whose clock gate opens on a write to
0x01C and while the fabric reset is asserted. The start copy joins the bank
of the size's start copy, and the engine's copy joins the bank that captures
the size. ``CONFIG`` and the start copy are on the ``fab_clk`` chains of the
always-on domain and the engine's copy is on an ``eng_clk`` chain, so scan
tests load and observe them as they do every other register.

Stream errors
-------------

The engine checks ``pix_tlast`` and ``pix_tuser`` on every accepted beat
against its own count (see `Images and stripes`_). A beat on which either
differs is a bad beat. The pixel input flags it in the cycle after the beat,
and ``engine_control`` passes the event to the always-on side by flipping
``stream_error_toggle``, which a synchronizer on ``fab_clk`` samples. The
change of level sets ``STREAM_ERROR``. A bad beat changes nothing else: the
engine keeps counting beats by its configuration, so the tokens, the beats
taken and every cycle are the same as with correct flags.

*Release 2.0*: only the first of consecutive bad beats flips the toggle.
A run of bad beats in consecutive cycles is one event, and two flips are at
least two ``eng_clk`` cycles apart, which is longer than a ``fab_clk``
period, so the synchronizer sees every flip. A bad beat after a ``CLEAR``
sets ``STREAM_ERROR`` again, as in earlier releases. The design plan's form,
which flips the toggle only on an image's first bad beat, was not taken,
because it would leave ``STREAM_ERROR`` at 0 after a ``CLEAR`` during an
image.

Erratum of releases 1.0 to 1.2
    In releases 1.0 to 1.2 every bad beat flips the toggle. Two bad beats in
    consecutive cycles, which the skid buffer takes after a gap, flip it
    twice within one ``eng_clk`` period. When no ``fab_clk`` edge falls
    between the two flips, the synchronizer sees no change and neither beat
    sets ``STREAM_ERROR``. The chance is one minus the ratio of the periods,
    1 - 909 / 1,250 or about one pair in four at 1.1 GHz, and would be
    1 - 833 / 1,250 or about one in three at 1.2 GHz. ``STREAM_ERROR`` then
    stays 0 unless another bad beat of the image is seen.

    Reading ``STATUS`` again does not help, because the toggle has returned
    to its old level and no event is pending. The tokens do not show the
    error either, because the engine counts by its configuration whatever
    the flags say, and they are the same in every release. On releases 1.0
    to 1.2 a ``STREAM_ERROR`` of 1 can be relied on, but a 0 does not prove
    that the image was framed correctly.

Head reads during a head write
    A hash insertion reads the old head and writes the new one at the same
    word of a head register file in one cycle. In releases 1.1 and 1.2 the
    register file's read and write clocks come from gates of their own, so
    the two edges reach the macro less than a picosecond apart in either
    order, and the macro's timing view has no check between them. A read
    whose edge comes after the write's returns the new word, which on the
    RTL changes an image's cycles and then its tokens (``runs/netsim-3.rst``).
    Whether a part of releases 1.1 and 1.2 does so depends on the real
    macro, which the kit's view does not say. In release 2.0 both clocks
    come from one gate, as in release 1.0.

Reset, power-down and power-up
------------------------------

The engine has two resets and one power state.

``fab_rst_n``
    Asserted asynchronously, released through a two-stage synchronizer on
    ``fab_clk``. It must be held low for at least 8 ``fab_clk`` cycles. It
    resets the AHB registers, the BIST results, the ring registers and
    ``power_control``. ``power_control`` restarts with isolation on and the
    engine held in reset, so any image in progress is lost. It then follows
    the synchronized ``pm_power_req`` level: if the request is high it powers
    the engine up as below and raises ``pm_power_ack``. During this reset no
    transfer is accepted, and from its first ``fab_clk`` edge
    ``ahb_hreadyout`` is 1 and the ring outputs and ``pm_power_ack`` are 0.
    A transfer whose address phase ends on the first or second ``fab_clk``
    edge after ``fab_rst_n`` rises has no effect and completes with OKAY, and
    a read returns 0. From the third edge on, transfers take effect.

``eng_rst_n``
    Asserted asynchronously, released through a two-stage synchronizer on
    ``eng_clk``. It must be held low for at least 16 ``eng_clk`` cycles, which
    covers the three ``fab_clk`` cycles that the always-on side needs to see
    it. It resets the switched-domain logic alone: the image or BIST in
    progress is abandoned, ``pix_tready`` and ``tok_tvalid`` are 0 while it is
    low, and the engine is idle afterwards. The always-on side sees the reset
    through its own synchronizer. From the start of the reset until the
    engine's reset has ended and three ``fab_clk`` cycles have passed, it
    ignores every event from the engine, reloads its edge detectors from the
    synchronized levels, clears ``BUSY`` and ``BIST_BUSY``, and cancels any
    request that the engine has not answered. Software must write ``START``
    again.

Power-down
    When ``pm_power_req`` falls, ``power_control`` asks the engine to stop.
    The engine stops accepting pixels (``pix_tready`` 0), completes the token
    transfer that is waiting at ``tok_*`` and starts no other, and reports
    idle. The engine reports idle no earlier than one ``eng_clk`` cycle after
    its last event, and ``power_control`` turns isolation on three
    ``fab_clk`` cycles after the synchronized idle report rises, so every event
    sent before idle still sets its ``STATUS`` bit, and an end-of-image token
    taken during the drain sets ``DONE``. ``power_control`` then turns isolation on, asserts the engine
    reset, and lowers ``pm_power_ack``. A stalled token sink delays the
    power-down until it takes the waiting token. The image in progress is
    lost.

Power-up
    When ``pm_power_req`` rises with isolation on and the engine in reset,
    ``power_control`` waits 16 ``fab_clk`` cycles, turns isolation off while
    the reset is still held (the clamped outputs then equal the outputs in
    reset), releases the engine reset through the ``eng_clk`` synchronizer,
    waits until the engine reports that it is out of reset, and raises
    ``pm_power_ack``. ``pm_power_req`` may rise only when ``VDD_SW`` and
    ``eng_clk`` are stable, and the board may cut ``VDD_SW`` only after
    ``pm_power_ack`` has fallen for every engine on that rail.

While the engine is isolated or in reset, AHB reads of switched-domain state
(the counters) complete at once with 0, and ``START``, ``BIST_START`` and
``SNAPSHOT`` are refused with ``REFUSED`` set. No port accepts a transfer
while the logic behind it is in reset.

While ``test_mode`` is 1, isolation is forced off and the engine reset from
``power_control`` is released, so that scan shift does not pass through live
clamps. ``eng_rst_n`` still acts.

Memory BIST
-----------

``BIST_START`` runs March C- (10N operations, as in "Analysis and selection of
test algorithms for functional testing of the 1645RU5 microcircuit") on all
14 macros at once, first with a solid background (all 0) and then with a
checkerboard background, in which bit ``j`` of word ``w`` is
``(j + w) mod 2`` ("Laboratory work No. 2: development of memory test
software", section 2.2). The elements are
``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``, where 0 is the
background and 1 its complement.

All macros step through one address sequence of 256 words; a macro with fewer
words is idle while the address is beyond its depth. A read is compared one
cycle after it is issued. A macro fails when any read differs, and its bit in
``BIST_FAIL`` is set. BIST takes 20 x 256 operation cycles plus at most 64
cycles of overhead, 5,184 cycles in all, well under the 10,000-cycle limit.
Pixels are not accepted and no token is emitted during BIST. Memory contents
are lost, so the next image clears heads and histograms as usual.

Clock gating
------------

Release 1.0 clocked every register and every macro in every cycle. Its
sign-off power on the peak workload was 132.0 mW: 41.5 mW of specified SRAM
power, 58.3 mW that the kit's macro views charge on every clock edge whether
the macro is enabled or not (6.06 mW per register file, shared between its
read and write clocks, and about 3.1 mW per other macro), 18.2 mW in the
12,771 registers, 7.8 mW of logic and 6.3 mW of clock buffers. Release 1.1
gates the clocks to recover that power, with the behaviour at the pins, the
throughput and the cycle counts of release 1.0.

Every gate is the kit's integrated clock gate behind the ``clock_gate``
wrapper. It latches its enable while the clock is low and passes the next
rising edge only when the enable was 1, so a gated register loads exactly as
a register with that enable would. ``scan_en`` drives every test enable, so
scan shift clocks every register. Each enable comes from a register or one
shallow level of logic after registers, so it has most of the cycle to reach
its gate.

The gates form four kinds:

Engine root gate
    Clocks all of ``u_core`` except the reset synchronizer, the request
    synchronizers and edge detectors of ``engine_control``, the reset-window
    counter and the stream skid buffers of ``pixel_input`` and
    ``token_output``, which stay on the free-running ``eng_clk``. It is open
    while a request from the always-on side is pending (``START``,
    ``BIST_START``, ``SNAPSHOT`` or a drain), while an image or BIST runs,
    while a beat or token is in flight in any unit, and during the reset
    window. A request reaches the first gated edge on the third ``eng_clk``
    edge after its toggle changes (two synchronizer stages and the edge
    detector), the same edge at which release 1.0 first updated an engine
    register, so no cycle is added.

    *Release 2.0*: the enable comes from a register, ``engine_hold``,
    which holds the units' requests, the reset window and the stream ports'
    next-cycle requests of the cycle before, so the gate stays open one cycle
    longer than the requests. Beside it stay the request toggles' changes,
    drain and the reset window, which can rise while the engine clock is off
    and can't be registered without a synchronizer's first stage. The gate
    stands at the root of the tree, so its check loses the whole insertion
    delay.

Macro gates
    Nineteen gates, one on the clock of each 256 x 128 and 64 x 256 macro,
    following the chip enable that reaches the macro, and one on each of the
    read and write clocks of each register file, following its read or write
    enable. The enables are taken after the BIST multiplexer, so BIST
    accesses are clocked too. A write-only or read-only cycle of a register
    file clocks only its own port. The gain depends on the kit's macro
    views, which charge clock power on every edge: a compiled SRAM that
    gates its own clock internally would show a much smaller gain here.

    *Release 2.0*: 14 gates, one for each macro. Each follows a registered
    superset of its enables, BIST accesses included, and the exact enables
    stay on the macro's own chip, read or write enable pins with their 50 ps
    setup. For the chain links the superset is a lane walking or a link
    write pending, and for the window banks an entry held in the queue or a
    read in flight (:doc:`units` lists every superset). The chain step (link
    read data, lane request, arbitration, grant, the link macro's chip
    enable) otherwise ends at the gate, whose enable setup at SS is 85 to
    97 ps, and keeps only about 417 ps of an 833 ps cycle. A register file's
    read and write clocks share one gate again, because a head insertion
    reads and writes the same word in one cycle and must read the old word,
    which the macro model gives only when both ports see the same edge. The
    gates stay open longer as a result, about 7.6 mW more than the clock
    ratio alone on the peak workload (:doc:`floorplan`, Release 2.0).

Unit gates
    The analysis datapath (``tile_analysis``, most of ``tile_select`` and the
    further candidates of ``cross_color_search``) is open during the
    analysis pass. The predictors are open while a pixel is in their two
    stages. The search group (``hash_insert``, ``chain_walker``, ``window``,
    ``match_compare`` and ``command_output``) is open from a landing or an
    image start until two cycles after its last stage is idle. The code
    builder is open at the end of an image. The ``mbist`` controller is open
    during BIST; its fail bits stay on the root clock, because the
    always-on side reads them.

Bank gates
    A bank of eight or more registers that loads under one enable (queue
    entries, accumulators, the parameter file, size and snapshot captures,
    counters) has its own gate on that enable and no hold multiplexer. On
    ``VDD_AO``, the AHB configuration banks are gated on their writes. Banks
    whose enable is deep logic late in the cycle, or comes from the pins, or
    that load in most cycles, are not gated, and neither are the stream skid
    buffers.

:doc:`clock_gates` lists every gate with its sinks, its enable and the share
of cycles it is open on the peak and photo workloads.

The registers reset synchronously, so a register gate must be open while its
reset acts. Beside the reset synchronizer, on the free-running ``eng_clk``, a
counter opens every register gate of the engine (root, unit and bank gates)
for the first eight cycles of an engine reset, which is more than the two
cycles that the deepest gate chain needs, and the gates then close while the
reset stays held. An engine that is isolated and held in reset, with its
rail up and ``eng_clk`` running, therefore draws about its idle power. The
switched domain powers up with random state, so that counter can't be
trusted at power-up: ``power_control`` holds the level ``engine_waking``
high from the rising power request until it releases the engine reset (the
16 ``fab_clk`` cycles of the power-up wait), and the engine keeps its
register gates open while the synchronized level is high. Registers behind a
gate take their reset one edge after the reset asserts rather than at the
first edge, because the window is registered. Macro gates take no reset
term, because the macros have no reset. On ``VDD_AO`` the bank gates are open
while the synchronized fabric reset is asserted, because the always-on
registers also power up random. The ring stages, the synchronizers,
``power_control`` and the reset synchronizers are never gated.

Speed grade
-----------

*Release 2.0*. Release 2.0 runs ``eng_clk`` at 1.2 GHz (833 ps) in place of
1.1 GHz (909 ps). Setup is timed at SS (0.63 V, 100 C) and hold at FF, in the
``func``, ``off``, ``shift`` and ``bist`` modes as before. ``fab_clk`` stays
at 0.8 GHz (1,250 ps), asynchronous to ``eng_clk``, with the AHB-Lite and
ring budgets of release 1.0, and scan shift stays at 100 MHz. The clocks and
port budgets are given in :doc:`interface`.

All else that a top or its software sees stays as in release 1.2: the
function with ``CACHE_OFF``, the cycles and counters as `Cycles at the
pins`_ gives them, the die (313.20 x 156.60 um), the pins and their order,
the bumps, the M8 and M9 straps, the abstract, the power intent and BIST.
The layout is new on every layer, so a top takes the new GDS, netlist,
SPEF, timing models, SDCs and scan patterns, and keeps its floorplan,
because the abstract is unchanged (:doc:`integration`).

The SRAM power that the power and IR analyses add scales with the access
rate, because every macro is taken as accessed in every cycle. It is
3.5 mW x 1.2 / 1.1 = 3.82 mW per 256x128 or 64x256 macro and
2.0 mW x 1.2 / 1.1 = 2.19 mW per 1R1W macro, each rounded up, or 45.3 mW for
the 14 macros against 41.5 mW at 1.1 GHz. The other limits of the grade are
these:

=================================  =========================================================
figure                             limit
=================================  =========================================================
power on the peak workload         100 mW
static IR drop of each rail        2.4% on the peak workload (3% at 1.25 times the workload)
port-register clock skew           41.7 ps from the mean arrival at the port registers
share of SLVT cells                32%
die area                           49,500 um² (the die is 49,047 um²)
=================================  =========================================================

Release 1.2 drew 80.0 mW on the peak workload at sign-off. If every term
scales with the clock, release 2.0 would draw about 87 mW, to which the
longer-open macro gates (about 3.6 mW for the two link gates) and under
1 mW of leakage from more SLVT cells add. This is an estimate, and the
sign-off power figure of release 2.0 replaces it.

Cycles at the pins
------------------

*Release 2.2*. Release 2.2 keeps the cycle of every beat and of every token
up to the last match-pass token at the pins, and the value of every counter,
of release 1.2, as release 2.0 did for all of them. The fill of the code
lengths moves the tokens after the last match-pass token. Verification holds
it to this rule:

- Cycles are ``eng_clk`` cycles counted from the first accepted beat of an
  image.
- For the same image and configuration, the same macro contents at its
  ``START``, and a source and a sink that offer and take in the same cycles
  counted from that beat, every pin shows release 1.2's value at every edge
  until the first code-length token of the image is offered. Every beat,
  parameter token and match-pass token therefore transfers in the same cycle
  as in release 1.2. ``MATCH_CYCLES``, ``SEARCH_MAX_CYCLES``, ``SEARCHED``,
  ``WINDOW_READS``, ``CHAIN_READS`` and ``TOKENS`` read the same. This
  holds under stalls and gaps, and with ``CACHE_OFF`` set or clear.
- The 96 code-length tokens keep release 1.2's order, alphabet and first
  symbol, and their lengths are the fill (see `Code builder`_) of release
  1.2's lengths, so each is at most release 1.2's and 0 exactly where
  release 1.2's is 0. They leave one every four cycles, and the end-of-image
  token, equal to release 1.2's, transfers later, by 292 cycles with the
  sink always ready.
- Until both images are over, ``STATUS`` shows ``BUSY`` and ``DONE`` later,
  and a power-down during the code lengths can lower ``pm_power_ack`` at
  another time. Every other pin keeps release 1.2's values. Within 12
  ``fab_clk`` cycles of the later end-of-image token every pin and the
  always-on state agree again.
- A ``SNAPSHOT`` in the ``START`` write or behind it copies zeros, where
  release 1.2 copies the image before.
- The cycles hold for equal macro contents only. The chain links are never
  cleared, and they survive ``eng_rst_n`` and a power cycle, so the same
  image can read other links and take another number of cycles after other
  history, with the same tokens.
- An interval that crosses between the clocks moves with the clock ratio,
  1.5 ``eng_clk`` cycles a ``fab_clk`` cycle in release 2.0 and 1.375
  before. The cycles from an accepted ``START`` to the first ``pix_tready``
  are such an interval, and so is the BIST time from the ``BIST_START``
  write to the ``STATUS`` read that shows ``BIST_DONE``. ``BIST_CYCLES``
  counts engine cycles alone and does not move.
