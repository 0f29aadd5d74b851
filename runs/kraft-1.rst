kraft-1: code lengths filled to full prefix codes
=================================================

Releases 1.0 to 2.1 gave every used symbol its Shannon length of the biased
count and stopped there. The Kraft sum of such lengths is at most 1, and
nearly always below it, so the codes were not full. A WebP lossless decoder
builds a canonical code from the lengths and rejects any code with two or
more used symbols whose tree is not full (RFC 9649, WebP Image Format,
section 3), so every file written with these lengths would fail to decode.
The specification's Code builder section gave the same rule, and the
reference model and every generated case followed it, so the bench passed.

The cause was in the specification, the model and the RTL alike. The mend
keeps the first lengths and then fills each code in symbol order: a used
symbol of length ``L`` gets ``min(L, 15 - msb(D + 2^(15 - L)))``, where
``D`` is the deficit left in units of ``2^-15``. Lengths only get shorter,
so the limit of 15 still holds. The specification's Code builder section
gives the rule and why it leaves the deficit at 0.

Test
----

The bench now sums every alphabet's code-length tokens and fails an image
whose alphabet with two or more non-zero lengths has a Kraft sum other
than exactly 1. It ran first on the RTL before the mend with the cases
before the mend, where the stream comparison passes, and failed 10 of the
12 runs at the first such alphabet::

    BENCH FAIL [55592.168 ns] photo: green code lengths are not a full prefix code: 197 used symbols, Kraft sum 24120/32768, expected 32768/32768
    BENCH FAIL [3161.957 ns] flat_opaque: green code lengths are not a full prefix code: 6 used symbols, Kraft sum 24576/32768, expected 32768/32768

``bist_fault`` runs no image, and ``reset_sweep`` runs only ``one_pixel``,
whose alphabets have at most one used symbol. A copy of the bench that goes
on after a failure found every case but ``one_pixel`` short in every
alphabet with two or more used symbols, from 18432/32768 (green of
``stale_heads``) to 29184/32768 (distance of ``photo``). The new case
``four_pixels`` gave the fault report's lengths, 3/4 in green, blue and
alpha. On the mended RTL and the regenerated cases all 12 runs pass at 909
and 833 ps, and ``four_pixels`` reads green 1 and 1, blue 1, 2 and 2, and
alpha 1 and 1.

RTL
---

The lanes hand each first length to the builder, which takes its weight
from the alphabet's deficit. The token pass reads a payload every four
cycles and steps through three lengths a cycle. A first form of the step,
an adder and a priority encoder on the raised deficit, was put by
synthesis's layout estimate at -440 ps, which relaxed the whole engine
clock. The second form works on the deficit modulo ``2^14``, finds its top
bit from the deficit itself and decides the carry past it from the bits
between the weight and the top, so the adder is no longer in front of the
priority encoder:

=========================================  ===================  ==================
synthesis estimate, ``eng_clk``            first form           second form
=========================================  ===================  ==================
worst path                                 -440 ps, the fill    -83 ps, ``fab_clk``
the fill's loop                            -403 ps              -66 ps
=========================================  ===================  ==================

The -66 ps sits beside search paths of -64 to -67 ps that the layout has
closed before, and the layout of both parts met timing with it (see the
record of the release's sign-off).

The end-of-image token now comes 292 cycles later in every case, for
example ``one_pixel`` 1,210 cycles from its first beat against 918 and
``photo`` 60,149 against 59,857. With ``tok_tready`` high the end-of-image
token follows the last match-pass token by 1,069 or 1,070 cycles, plus one
for each position that token covers, over all cases, within the
specification's limit of 1,200. The bound of 1,070 that the specification
then gave missed three cycles after a final backreference in an image whose
number of positions is not a multiple of four, which no case has, and is now
1,072 (``end-of-image-1.rst``). Every beat and every token up
to the last match-pass token keeps release 1.0's cycle, which the bench's
timing check holds in its first part.

Not done: the fill follows symbol order, not the counts, so it shortens
whichever used symbols come first. The codes are full and within 15 bits,
but no figure of the compressed size was taken.
