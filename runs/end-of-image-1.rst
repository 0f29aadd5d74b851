end-of-image-1: the end-of-image token after a final backreference
===================================================================

Release 2.2's specification bounded the end-of-image token at 1,070 cycles
after the last match-pass token, plus one cycle for each position that this
token covers. A flat image of 41 x 42 pixels (every pixel ``0xFF204060``,
``CONFIG`` 0) ends in a backreference of length 410 from the row above,
which covers 409 positions, and its end-of-image token came 1,481 cycles
after it, two more than that bound allows.

Cause
-----

The command output fetches the pixels of covered positions one word of four
at a time and keeps up to two words ahead. A partial last word, in an image
whose number of positions is not a multiple of four, is fetched only when no
word is held, so it is asked for once the last full word has been used. The
ask, the window read and the landing then leave three cycles without a
command. When the image ends in a literal or cache token, or the final
backreference starts in the partial word, that word is fetched before the
last match-pass token and the gap does not grow. The window gives the
command stream's fetch its first choice, and at the end of an image every
position has been written, so no bank conflict adds to it. A final literal
whose alpha differs from the literal before it adds one cycle, because the
histogram flushes the finished alpha run before it goes idle. The code
builder's own schedule does not depend on the data.

So the bound is 1,072 cycles plus one for each covered position, and the
specification's Code builder section now says so. It is within the
specification's limit of 1,200. Nothing in the RTL was changed.

Run
---

The bench ran in a scratch copy at ``d2c33f2``, whose RTL, model and cases
are those of ``69ff994``, with one added note line in its timing check that
prints the accept cycles of the last match-pass token and of the
end-of-image token. That check runs only for an image whose source and sink
kept up from its first beat. The flat images were written as cases with the
model's case writer and run in the ``peak`` test; the repository's cases
ran in ``edges``, ``photo`` and ``peak``, alone and in those tests, so some
images count more than once. 111 image runs in all, with ``tok_tready``
high::

    EOI_GAP case noise size 41x42 positions 1722 mod4 2 ... kind 2 length 410 ... gap 1481
    EOI_GAP case noise size 60x58 positions 3480 mod4 0 ... kind 2 length 1560 ... gap 2628

=================================  ======  ===========================  ==================
last match-pass token              runs    positions, modulo 4          gap minus covered
=================================  ======  ===========================  ==================
backreference                      47      0                            1,069
backreference                      27      1, 2 or 3                    1,072
backreference of length 3 that     4       3                            1,069
starts in the partial last word
cache token                        5       0, 2 or 3                    1,069
literal, alpha as the one before   16      0 to 3                       1,069
literal, alpha differs             12      0 to 3                       1,070
=================================  ======  ===========================  ==================

Among them 57 x 47 (length 855) gave 1,926 cycles and 60 x 58 (length
1,560) gave 2,628. No image went above 1,072 plus its covered positions.
The repository's cases gave 1,069 (``flat``, ``flat_opaque``,
``plane_tail``, ``stale_heads``, ``stripe_seam``, ``window_hazard``,
``one_pixel``, ``four_pixels``, ``second``, ``odd``, ``photo``) and 1,070
(``busy_window``, ``noise``). ``edges``, ``photo`` and ``peak`` on the
repository's cases ended ``BENCH PASS``.

Not done
--------

The note line and the scripts that wrote the flat images are not in the
repository, so no make target repeats this run. The 58 runs of images one
tile wide in ``peak`` ended with that test's own failure that asks for a gap
between parameter tokens, after the measurement had been printed. No image
with more than one stripe ended in a backreference starting in its partial
last word, because the model's settling of residuals did not converge for
one.
