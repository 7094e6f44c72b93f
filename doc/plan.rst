Chimborazo-EDC specification
============================

Chimborazo-EDC finds chips, cracks and the orientation notch along the edge of a
wafer. It takes radial lines of 2048 pixels from an edge camera, keeps the last six
lines in SRAM, filters a 7x7 neighbourhood of every pixel, classifies a window of
256 pixels around the predicted edge into strips of 32 lines, and then grows regions
and follows cracks in each finished strip while the next one fills. Results leave
as records of two 64-bit beats on an AXI4-Stream.

The block is one flat level, ``edc``, with the top module ``edc_top``, built in
sky130hd with the kit's dual-port SRAM macros. Ports, records and registers are
given in :doc:`interface`. This page gives the function exactly enough to build a
bit-exact model from it, then the clocking, the floorplan and the budgets.

Size and rate
-------------

The sizing parameter ``LANES`` is the number of pixels processed per cycle. It is 4
in this design. A line of 2048 pixels then takes exactly 512 cycles, which at
105 MHz gives 205 kHz, above the camera's 180 kHz. ``LANES`` = 2 is also accepted
(1024 cycles a line, for a derivative at half the line rate). ``LANES`` = 3 is
rejected at elaboration, because it would need a 4-to-3 gearbox on both sides of
the line buffers and at 683 cycles a line it misses 180 kHz anyway.

Inside the block pixels move as words of four (a word ``w`` of a line holds pixels
``4w`` to ``4w+3``, pixel ``4w+j`` in bits ``8j+7:8j``). Every datapath stage carries
a valid bit with its word. At four lanes a word moves every cycle. At two lanes the
input paces words to one every second cycle, and the rest of the datapath is the
same, so the two-lane build saves no filter area.

Lines and slots
---------------

A line arrives as 256 beats of eight pixels. The input stage splits each beat into
two words, so the line store sees one word a cycle at full rate.

The line store holds the last six good lines in the buffers ``LB0`` to ``LB5``.
Good lines are counted from reset, and good line ``n`` is written into
``LB[n mod 6]``, at word address ``w`` for word ``w``. A line of the wrong length
is also written as it arrives, into the buffer that the next good line will use,
and does not advance the count.

Time is divided into slots of 512 word-cycles. Every line opens a slot, and a slot
can also run without input to finish the closing rows of a scan. In each
word-cycle ``w`` of a slot all six buffers are read at word ``w`` on port 1. The
incoming word is written into its buffer on port 0 one cycle later, at address
``w`` while the reads move on to ``w+1``, so a buffer is always read before it is
overwritten and no address is read and written in the same cycle.

The rules for slots are these:

* An input slot advances one word each cycle in which the input has a word. It
  always runs all 512 words. After a short line, the slot finishes without input,
  and ``pix_tready`` stays low until it ends. A long line ends its slot at its
  256th beat; its further beats are accepted and dropped up to and including the
  one with ``pix_tlast``.
* A flush slot starts when a row of an ended scan is waiting, no slot runs, and
  the input holds no word. It advances every cycle. If a word of a new line
  arrives during a flush slot, the flush slot is abandoned and the new line's
  input slot starts at once. No buffer is written in a flush slot, so the
  abandoned row is simply computed again in the next slot.

Rows
----

A row is one line of filter output. Row ``m`` is the filter result centred on
good line ``m``. Its window uses seven rows of the image, offsets ``d`` = -3 to +3,
and offset ``d`` takes line ``clamp(m+d, lo, hi)``:

* ``lo`` is the first line of the scan that contains line ``m``. For the closing
  rows of a scan that was ended by a line of the wrong length, ``lo`` is at least
  the scan's last line minus 4, because the wrong-length line overwrote the buffer
  of the last line minus 5.
* ``hi`` is ``m+3`` while the scan runs, and the scan's last line once it has
  ended, whichever is smaller.

Rows are produced in order, one for each slot at most. A slot produces the oldest
row that is not yet done, provided every line in its window is either in the
buffers or is the slot's own incoming line. A row is done when its slot completes
and, if the row used the slot's own line, that line was good. In steady state the
slot of line ``n`` therefore produces row ``n-3``, from lines ``n-6`` to ``n``.
When a scan ends, its last three rows (the closing rows) are produced beside the
next scan's first three lines, or in flush slots if the input is idle. When a scan
ends at a wrong-length line, the row that was being produced beside that line is
not done, and becomes the first closing row.

Scans
-----

A scan is one revolution of the wafer. The line sequencer follows the rules below
at the first and the last beat of each line.

* A line whose first beat has ``pix_tuser`` set starts a new scan. A scan that
  is in progress ends at the line before it (end reason "next scan").
* A line without ``pix_tuser`` while no scan is in progress also starts a scan.
  This covers the first line after reset and the line after an error.
* A good line that brings the scan's line count to ``SCAN_LENGTH`` ends the scan
  (reason "length").
* A line of the wrong length is reported by a line error record. It ends the scan
  in progress at the line before it (reason "wrong length"). It never starts a
  scan, so the next good line starts one. A long line is known at its 256th
  beat, where it ends the scan in progress and counts as a line error. Its line
  error record is made at its ``pix_tlast`` beat.
* A line of the wrong length whose first beat has ``pix_tuser`` set, while a
  scan is in progress, ends that scan at its first beat (reason "next scan") and
  starts none. Its line error record carries the number of the next scan and
  index 0.
* When a scan is in progress and no beat has been accepted after the last beat
  of a line for ``IDLE_CYCLES`` + 5 cycles (``IDLE_CYCLES`` + 6 to
  ``IDLE_CYCLES`` + 9 at two lanes, by the input's pacing), the scan ends
  (reason "idle"). Pauses inside a line do not count.

A scan must cover one revolution and an overlap, because the predictor needs at
least ``4 << k`` lines from the first edge before any row is classified (256 lines
at ``k`` = 6, more if a chip lies there). Set ``SCAN_LENGTH``, or the camera's
``pix_tuser`` marks, so that the overlap is at least that long plus
``REACQUIRE_LENGTH``, and check in each scan end record that the first
classified line lies inside the overlap. The lines in the overlap are seen twice,
so a defect there can be reported by both passes.

A line is good when ``pix_tlast`` is set on its 256th beat and on no earlier beat.
Lines are numbered within their scan from 0. Scans are numbered from 0 after
``rst_n`` (12 bits, wrapping). Every scan end sends a scan end record with the
scan's line count and end reason.

Edge locator
------------

The edge locator works on the incoming pixels of each line. With ``p[i]`` the
pixel at radial index ``i``, the falling gradient is

.. code-block:: text

   d[i] = p[i-1] - p[i+1]         for i = 1 .. 2046 (signed, -255 .. 255)

The search window is ``[SEARCH_LO, SEARCH_HI]`` clamped to ``[2, 2045]``. If the
window is empty, the line has no edge. Otherwise ``peak`` is the smallest ``i`` in
the window with the largest ``d[i]``. If ``d[peak] < EDGE_THRESHOLD`` the line has
no edge. Otherwise, with ``a = d[peak-1]``, ``b = d[peak]`` and ``c = d[peak+1]``:

.. code-block:: text

   num = c - a
   den = 2 * (2*b - a - c)
   q   = 0                                   if den <= 0
   q   = sign(num) * (number of k in {1, 2} with 8*|num| >= (2k-1)*den)   otherwise
   edge = 4*peak + q                         (quarter pixels, 0 .. 8190)

This is the vertex of the parabola through the three gradient values, rounded to
a quarter pixel and limited to half a pixel each way. The result of a wrong-length
line is discarded. A wrong-length line can end right behind a good line while the
good line's result is still being formed, and the good line's result and context
then leave the unit unchanged, so the good line still reaches the predictor and the
notch detector.

Contour predictor
-----------------

The contour predictor turns the measured edges of a scan into a forecast of the
next line's edge. It is a cascade of three first-order sections, each
``s += (x - s) >> k``, which is the recursive form of exponentially weighted
smoothing with the weight ``alpha = 2^-k`` (``k`` = ``PREDICT_K``, 1 to 6). Level,
slope and curvature of the exponentially weighted quadratic fit follow from the
three section outputs (triple exponential smoothing), and the one-step forecast is
a fixed combination of them.

Fixed point
^^^^^^^^^^^

Each section keeps 8 guard bits below the quarter-pixel step. Without them the
rounding in ``>> k`` leaves a dead band of up to ``2^k`` steps in which the output
stops following the input (Angelov, "Digital Signal Processing", slides "IIR -
rounding problems"). With 8 guard bits the dead band is below one quarter pixel
for every ``k`` up to 6. The sections are signed 24-bit numbers, in units of
1/256 of a quarter pixel.

Update for one line, where ``x`` is the section input in quarter pixels and ``>>>``
is an arithmetic shift (rounding towards minus infinity):

.. code-block:: text

   s1 = s1 + (((x << 8) - s1) >>> k)
   s2 = s2 + ((s1 - s2) >>> k)              (using the new s1)
   s3 = s3 + ((s2 - s3) >>> k)              (using the new s2)
   acc = C1[k]*s1 + C2[k]*s2 + C3[k]*s3     (signed, at least 42 bits)
   forecast = clamp((acc + 2^19) >>> 20, 0, 8191)

The coefficients are the one-step forecast ``a + b + c/2`` of triple exponential
smoothing, written in terms of ``s1``, ``s2`` and ``s3`` and scaled by 4096. ``C2``
is rounded so that the three add up to exactly 4096, so that a constant edge
forecasts itself.

===  ========  =========  ========
k    C1        C2         C3
===  ========  =========  ========
1    28672     -40960     16384
2    16839     -20025     7282
3    14127     -15381     5350
4    13125     -13689     4660
5    12689     -12958     4365
6    12484     -12615     4227
===  ========  =========  ========

Acquisition and gating
^^^^^^^^^^^^^^^^^^^^^^

The predictor is in one of three phases, and each scan starts in ``empty``. For
each good line of the scan, with ``E`` its edge (if any) and ``F`` the forecast
made for it, the residual is ``r = E - F``:

``empty``
   With an edge, all three sections are loaded with ``E << 8`` (so slope and
   curvature start at zero), the in-gate count is cleared and the phase becomes
   ``acquiring``. Without an edge nothing changes.
``acquiring``
   With an edge, ``x = E``, and the in-gate count goes up by one if
   ``|r| <= GATE_WIDTH`` and is cleared otherwise. Without an edge, ``x = F`` and the
   count is cleared. When the count reaches ``4 << k``, the phase becomes
   ``tracking``.
``tracking``
   With an edge and ``|r| <= GATE_WIDTH`` the line is in the gate and ``x = E``.
   Otherwise the line is gated and ``x = F``, so that a chip cannot pull the fit.
   Gated lines form runs, which the notch detector watches. For the first
   ``NOTCH_MAX_LENGTH`` lines of a run the fit extrapolates its own forecast.
   Later lines of the run leave the sections unchanged, so the forecast holds
   its last value and a long chip is still classified against the fit from
   before it. A run longer than ``REACQUIRE_LENGTH`` lines sends the predictor
   back to ``empty``. ``REACQUIRE_LENGTH`` is set above the longest chip that
   must be seen whole (values below ``NOTCH_MAX_LENGTH + 1`` act as
   ``NOTCH_MAX_LENGTH + 1``).

The sections are updated with ``x`` on every line in ``acquiring`` and on every
line in ``tracking`` except the held lines of a long run, and loaded in
``empty``. The forecast computed after line ``m-1`` is
the forecast for line ``m``. It is marked tracked if the phase after line ``m-1``
is ``tracking``. Line 0 of a scan has no forecast, and every row whose forecast is
not tracked is classified as class none. The first line of a scan whose forecast
is tracked is reported in the scan end record, so the host can see which part of
the revolution was inspected.

Notch detector
^^^^^^^^^^^^^^

While tracking, the detector counts the length of the current run of gated lines
and its depth, the largest ``|r|`` among the run's lines that have an edge. When a
line in the gate ends a run, the run is reported by a notch record if its length
lies in ``[NOTCH_MIN_LENGTH, NOTCH_MAX_LENGTH]`` and its depth lies in
``[NOTCH_MIN_DEPTH, NOTCH_MAX_DEPTH]``. The record carries the run's first line,
its length, its depth and the forecast made for its first line. A run cut short by
the end of the scan or by a return to ``empty`` is not reported.

Ridge filter bank
-----------------

The filter convolves the image with three separable 7x7 kernels built from the
binomial smoothing ``G``, its first derivative ``G1`` and its second derivative
``G2``:

.. code-block:: text

   G  = [ 1,  6, 15, 20, 15,  6,  1]
   G1 = [ 1,  4,  5,  0, -5, -4, -1]
   G2 = [ 1,  2, -1, -4, -1,  2,  1]

Here ``x`` is the radial index (along a line) and ``y`` the line. Tap ``t`` (0 to 6)
applies to offset ``t-3``. For the row ``m`` and pixel ``x``:

.. code-block:: text

   V0[x] = sum_t G[t]  * P(m+t-3, x)        vertical pass, for every column
   V1[x] = sum_t G1[t] * P(m+t-3, x)
   V2[x] = sum_t G2[t] * P(m+t-3, x)
   Rxx = sum_t G2[t] * V0[x+t-3]             horizontal pass
   Rxy = sum_t G1[t] * V1[x+t-3]
   Ryy = sum_t G[t]  * V2[x+t-3]

``P(r, x)`` is the pixel of window row ``r`` (chosen as in the section on rows) at
``x``, and ``x`` outside 0 to 2047 takes the nearest pixel of the line. All sums
are exact (``Rxx``, ``Rxy`` and ``Ryy`` fit in 18 bits signed).

``ridge_steer`` turns the three responses into the second derivative in eight
directions ``theta_i = i * 22.5`` degrees:

.. code-block:: text

   R_i = (A[i]*Rxx + B[i]*Rxy + C[i]*Ryy)    (signed, 28 bits)

===  ====  =====  ====
i    A     B      C
===  ====  =====  ====
0    256   0      0
1    219   181    37
2    128   256    128
3    37    181    219
4    0     0      256
5    37    -181   219
6    128   -256   128
7    219   -181   37
===  ====  =====  ====

These are ``cos^2``, ``2 sin cos`` and ``sin^2`` scaled by 256 and rounded. The
ridge response is the largest ``R_i``, and the orientation is the smallest ``i`` that
gives it. A dark crack on the bright wafer gives a large positive response across
the crack. The 3-bit strength is ``clamp(Rmax >>> RIDGE_SHIFT, 0, 7)``.

Classifier
----------

The classifier takes row ``m`` with the forecast ``F`` made for line ``m``. Its
window of 256 pixels starts at

.. code-block:: text

   base = clamp(((F >> 2) - 128) rounded down to a multiple of 4, 0, 1792)

and each pixel ``x = base + c`` (``c`` = 0 to 255) is classified from its signed
radial deviation ``dev = 4*x - F`` (quarter pixels), its intensity ``p``, which is
the centre row's pixel ``P(m, x)``, and the ridge response:

* If the forecast is not tracked, or ``dev >= -CLASS_MARGIN`` (the pixel is not
  inside the predicted wafer edge), the strip byte is 0.
* Otherwise the class is strong (2) if ``p < STRONG_LEVEL``, else weak (1) if
  ``p < WEAK_LEVEL`` or (``RIDGE_WEAK`` is not 0 and strength >= ``RIDGE_WEAK``),
  else none (0). The byte carries the orientation and strength whatever the class.

A strip byte is ``{class[1:0], orientation[2:0], strength[2:0]}``. Class 3 means
visited and is written only by the strip processor.

Strips
------

Rows are gathered in strips of 32 lines, and the two strips ``A`` and ``B`` are
used in turn. A strip takes consecutive rows of the row stream whatever scan they
belong to, so a scan that ends inside a strip is followed in the same strip by
the first rows of the next scan. A strip line that holds a scan's first row is
marked as a scan start, and the lines on either side of a scan start are never
neighbours in the strip processor. Strip line ``l`` is in bank ``l mod 4`` at word
``(l div 4) * 64 + c div 4``, and each row writes all 64 words of its window, so a
strip needs no clearing. The window base, the forecast, and the scan start mark
of each strip line are kept in flip-flops beside the strip processor, with the
scan number and line of the strip's line 0.

The strip processor applies one set of chip and crack settings to a whole strip:
``CHIP_MIN_PIXELS``, ``CRACK_MIN`` and ``CRACK_MIN_LENGTH`` of the scan that holds
the strip's line 0. A strip that also holds rows of a later scan, committed with
other values, is processed on those of the earlier scan, whereas each of its rows
is classified on the settings of its own scan.

A strip is closed and handed to the strip processor when its 32nd line has been
written. It is also closed early when the input goes idle: once the input has
been idle after a line's last beat for the count that ends a scan (see Scans),
whether or not a scan is in progress, the strip that is filling is closed as
soon as the last row of the ended scan has been written, and the next row starts
a new strip. Whether a strip closes early thus depends only on the gaps between
lines, and the strips of a run can be predicted from the timing of its input.

A strip that is handed over while the processor still works on the other one
waits. The processor stops a strip only when the classifier starts the first row
of a new strip in the buffer that it works on. It then reports the strip as
saturated with how far it got, and starts on the waiting one. Because a strip
always holds 32 rows unless the input went idle, a strip that is worked on while
lines arrive back to back always has 32 slots, even where scans are short or end
at any multiple of a line. After an early close, the strip being worked on has
the idle gap and the rows of the short strip, so an ``IDLE_CYCLES`` of at least
16,384 keeps its full time (the reset value, 65,535, does).

A line of a strip is open when the scan that holds it goes on in the strip next
to it: line 0 is open unless it is a scan start, and the last line is open unless
the strip was closed early or the line holds the last row of its scan. A region
that is cut by a strip boundary is reported in parts, one in each strip, and the
parts are joined by the host (see the chip record in :doc:`interface`).

Strip processor
---------------

The processor works in strip coordinates: line ``l`` from 0 to ``rows-1`` and
column ``c`` from 0 to 255, where column ``c`` of line ``l`` is the pixel at radial
index ``base(l) + c``. Two pixels are neighbours when their lines differ by at most
one and their radial indices by at most one. Because lines can have different
window bases, the neighbours on lines ``l-1`` and ``l+1`` stand at the columns

.. code-block:: text

   u = c + base(l) - base(l-1)      d = c + base(l) - base(l+1)

and the neighbours of a pixel, in this order, are

.. code-block:: text

   N0 (l-1, u-1)   N1 (l-1, u)   N2 (l-1, u+1)   N3 (l, c-1)
   N4 (l, c+1)     N5 (l+1, d-1) N6 (l+1, d)   N7 (l+1, d+1)

Only those inside the strip and inside their own line's window (column 0 to 255)
count. A line that is a scan start and the line above it are not neighbours, so
no region or walk crosses from one scan into the next.

Bases are multiples of 4, so ``u`` and ``d`` lie a whole number of words from ``c``
with the same byte in the word, and the three columns of each line cross a word
boundary together. Each strip line keeps its base less the base of the line
above, in words and saturated to 8 bits, beside the line table, so a step looks up
the word shifts of its two neighbouring lines from its own line.

Region grower
^^^^^^^^^^^^^

The grower scans the strip in raster order (line, then column) for seeds. A seed
is a strong pixel, or a weak pixel on an open line. Each seed found is grown by hysteresis into the 8-connected set of weak and strong
pixels that contains it, and every pixel of the region is marked visited (class
3, other bits kept). Pixels are marked when they are discovered:

.. code-block:: text

   mark seed; visit(seed)
   loop:
     if stack is empty:
       if no push was skipped for this region: done
       find any pixel of class 1 or 2 with a visited neighbour; if none: done
       mark it; visit(it)
     else:
       n = lowest neighbour in the top entry's mask; clear it in the mask
       if the mask is now empty: pop
       visit(n)
   visit(p):
     mask = neighbours of p of class 1 or 2; mark each of them
     if mask is not empty: push (p, mask), or skip the push and flag the region
                           if the stack holds 64 entries

The stack holds a pixel and the mask of its neighbours still to visit. A visit is
one neighbourhood step of four cycles, so a region of ``N`` pixels takes about ``N``
steps, and a skipped push only costs a search for pixels next to the region. The
search reads, one word a cycle, the region's lines and one line on either side,
and on each line the words that hold the region's radial indices and one index on
either side, taken with that line's base. For a region that reaches radial index
2047 it reads to the end of each line's window. A line whose first tested word is
word 0 starts at word -1, and a line whose last tested word is word 63 ends at word 64.
The line's own word is not read there, but the words of lines ``l-1`` and ``l+1`` at
the same radial index are, where they lie inside their own windows, because a line
with a lower base holds the up-left or down-left neighbour of column 0 there, and a
line with a higher base that of column 255. Each such end costs the line one cycle.
The region is therefore always grown whole, and only the strip deadline can cut it
short. A region is reported by a chip record if it has a pixel on an open line,
whatever its size and classes, or else if it has at least ``CHIP_MIN_PIXELS``
pixels. The record gives its first line, its line count, its pixel count, the
smallest and largest radial index (``base + c``) of its pixels, its depth (the
largest ``F - 4*(base + c)`` over its pixels, with the line's own base and
forecast), the smallest and largest column on its first and on its last line,
whether it has a strong pixel, whether it reaches an open line at the top or
bottom of the strip, and the overflow flag.

The neighbourhood step takes four cycles:

1. Take the next pixel and read the words of lines ``l-1``, ``l`` and ``l+1`` that
   hold columns ``u``, ``c`` and ``d`` on port 1 of their banks, and the neighbouring
   word on port 0 when the three columns cross a word boundary. A word outside its
   line's window is read at its address modulo 64, and none of its bytes is tested
   or marked.
2. The macros read.
3. Test the eight neighbours and write the visited marks into the centre words on
   port 0 with the byte mask.
4. Write the marks of the neighbouring words, and push.

The next step's reads come after both writes.

Crack follower
^^^^^^^^^^^^^^

After the grower, the follower scans the strip again in raster order for ridge
pixels, which are pixels that are not visited and have a strength of at least
``CRACK_MIN``. The first one found is the tip of its ridge. The follower marks the
tip visited and then walks: among the neighbours that are ridge pixels it takes the
strongest, the first in neighbour order on a tie, marks it and moves to it, until
no neighbour is a ridge pixel. Each walk step is one neighbourhood step. A walk
is reported by a crack record with its start, its end, its length counting the
tip, the largest strength on it, and the orientation of its tip, if it has at
least ``CRACK_MIN_LENGTH`` pixels or, from release 1.2, if it reaches an open
line of the strip.

The raster scan resumes after each walk where it stopped, so every ridge pixel
ahead of a tip in raster order has already been visited. A walk therefore never
goes above its tip's line, and on that line never left of the tip. A walk that
reaches the open first line has its tip there.

The follower keeps, one cycle behind the end of the walk, whether the walk has
had a pixel on the open first line and on the open last line, the largest column
on the first line, and the smallest and largest column on the last line. When the
end register holds the tip (the length is 1), these restart from the tip. The
record gives the first line's reach as the largest column less the tip's column,
limited to 127, and the last line's range as the radial index of its smallest
column and the largest column less the smallest. The radial index takes the
base of strip line 31 from the line table, because a strip with an open last line
always has 32 lines. The walk's last step holds its end for four cycles before
the follower decides to send it, so the delay of one cycle costs nothing.

Timing
^^^^^^

A strip's deadline is the start of the strip after the next one in its buffer.
While lines arrive back to back that is at least the 32 slots of the next strip,
16,384 cycles at four lanes, less any time that the strip waited for the
processor. The closing strip of a scan that is followed by an idle input has no
deadline. A solid region of 32 x 40 pixels takes about 830 steps and two or
three searches after stack overflows, and the two raster scans take 4,096 cycles,
so it finishes in about 11,400 cycles. The progress reported in a saturated record (phase and strip line reached)
and which records of that strip were sent before the cut depend on cycle timing
and are not part of the bit-exact behaviour.

Records
-------

Five units send records: the line sequencer (scan end and line error), the notch
detector (notch), the strip processor (chip, crack and saturated strip) and the
record builder itself (lost records). Each unit's records leave in the order that
the unit made them. The order between units is free. The record builder writes
each record into the queue, a 256x32 macro that holds 64 records of four words.
When the queue is full, the record is dropped and counted, and as soon as there is
room again a lost record with the count is written ahead of any other. Units wait
for the record builder, which never waits for the queue.

``record_out`` reads the queue on port 1 and drives the output through a
two-entry register stage at the east edge. A record whose first beat has left
when ``rst_n`` is asserted is never completed, and the next record's beats join
that beat in one packet at the host. The host must therefore keep the last two
beats of every packet and discard any beats before them.

Registers and clock-domain crossings
------------------------------------

The register file is in the ``reg_clk`` domain. Settings are written there and
take effect in the core only when committed. A write of 1 to ``CONTROL.COMMIT``
copies every setting, and ``CONTROL.TAG``, into a staging register and raises a
level request. A second commit while one is pending is refused and sets
``STATUS.REFUSED``. ``cfg_sync`` synchronizes the request into the core, which on
the request's rising edge copies the staging register into its shadow registers,
at once if the core is idle or else at the first beat of the next line that starts
a scan, and then raises an acknowledge. The core is idle when no scan is in
progress, no row is waiting or still in the filter and classifier, no strip holds
rows that the strip processor has not finished (also a strip that waits for the
next scan or for an idle close), and the record builder is idle. The request falls
when the acknowledge is seen, and the acknowledge falls after it. When ``rst_n``
ends, the core raises a reload request through a third synchronized level, and the
register side answers it with a commit of the staging register, which still holds
the last committed settings (or the reset values, if ``reg_rst_n`` has acted
since).

A scan runs on the settings that the shadow registers hold after its first beat,
and every unit applies them to the lines and rows of that scan. This holds also
where the next scan has already taken a new commit: the last line of the earlier
scan in the edge locator, the predictor and the notch detector, and its closing
rows in the ridge filter and the classifier, keep the earlier settings. The line
sequencer therefore keeps the settings of the last good line, and those of the
last four scans by the two low bits of the scan number, both taken at the last
beat of every good line, and these units read their settings from there.

Status counters cross the other way. A write of 1 to ``CONTROL.SNAPSHOT`` raises a
snapshot request, the core copies its counters into a holding register and raises
an acknowledge, and the register side copies the held words into its status
registers when it sees the acknowledge. Each crossing has a two-flip-flop
synchronizer behind ``sync_2ff`` on the level, and the data words are qualified by
it and held stable until the acknowledge.

Resets
^^^^^^

Each clock has its own active-low reset, asserted asynchronously and released
through a ``reset_sync`` in its own domain. Either reset can be asserted alone,
at any time, and the other domain keeps working.

While ``rst_n`` is low (and for the two ``clk`` cycles of its release),
``rec_tvalid`` is low, ``pix_tready`` is low until the reloaded settings have been
copied into the shadow registers (about 15 ``clk`` cycles after the release, or
longer while ``reg_rst_n`` holds the register side in reset), so that no line is
taken on reset settings, the core's counters, scans, strips and
queue are cleared, the shadow settings return to their reset values, and status
reads return the last snapshot with ``STATUS.CORE_RESET`` set. A commit or
snapshot that is pending when ``rst_n`` falls completes after the core's reset
ends. After ``rst_n`` the core reloads the committed settings through the reload
request.

While ``reg_rst_n`` is low, ``reg_ack`` is low, every register returns to its
reset value, pending requests are dropped, and the core runs on its last committed
settings. Both levels of each handshake are low after either reset, so a reset of
one side never reads as a request or an acknowledge.

Each reset must be held low for at least 320 ns (8 cycles of ``reg_clk``, 34 cycles
of ``clk``). That covers the two synchronizer stages and one clock of margin in
the slower domain on each crossing, so that the other side sees the level fall,
and the two stages of the reset synchronizer itself.

Clocks and modes
----------------

============  ============  ==================  ======================================
Clock         Port          Period              Domain
============  ============  ==================  ======================================
``clk``       ``clk``       9.52 ns (105 MHz)   everything but the register file
``reg_clk``   ``reg_clk``   40 ns (25 MHz)      register file and its half of each
                                                crossing
============  ============  ==================  ======================================

There are two modes, ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, both clocks run at 25 MHz, every clock gate is open, the reset
synchronizers are bypassed so that ``rst_n`` and ``reg_rst_n`` drive the flip-flops
directly, and the SRAM wrappers hold both chip selects inactive. Chains never mix
the two clock domains, so they need no lock-up latches, and no chain ends on the
first stage of a synchronizer. Chain 15 is the ``reg_clk`` domain's and chains 0 to
14 are the core's.

Every unit has its own clock gate (``sky130_fd_sc_hd__sdlclkp`` behind
``clock_gate``, test enable from ``scan_en``), and every macro clock pin hangs behind
a gate. Port 0 of each strip has two users, the classifier while the strip fills
and the strip processor while it works on it, so each strip's port 0 has a gate of
its own, enabled when either user asks. Only the input stage, the crossings and
the reset synchronizers run ungated.

Floorplan
---------

The 15 SRAMs stand in a grid of four columns and four rows, less one slot, in
orientations N, FN, S and FS only. A turned SRAM would run its met4 supply ring
parallel to the met5 straps instead of under them. The line buffers take
columns 1 and 2 round the free slot in row R3, which holds the filter array, so
every window bus is short. Strip A's four banks are a 2 x 2 cluster in the
north-east (R3 and R4), strip B's in the south-east (R1 and R2), and the record
queue takes the slot left in R1, column 2. A street runs from the west edge to
the east edge between R2 and R3. The arrangement is ``grid_compact`` in
``flow/settings.tcl``.

======  ===========  ===============  ============  ============  ============
Row     Column 1     Column 2         Column 3      Column 4      Port 0 faces
======  ===========  ===============  ============  ============  ============
R4      LB0          LB1              A bank 2      A bank 3      south
R3      LB2          free slot        A bank 0      A bank 1      south
R2      LB3          LB4              B bank 0      B bank 1      north
R1      LB5          record queue     B bank 2      B bank 3      north
======  ===========  ===============  ============  ============  ============

Rows R1 and R2 stand in S (column 1 and 3) and FS (column 2 and 4), rows R3 and
R4 in FN and N. R2 and R3 face the street with port 0, and each back channel
gets port 1 of one row and port 0 of the other. The columns are mirrored in
pairs, so gap 1 and gap 3 face port 0's control pins on both sides and gap 2
faces port 1's address pins. Every SRAM top edge sits 0.8 um above a multiple of
6.9 um, so every band between rows is a whole number of 6.9 um steps less
2.54 um.

The SRAMs block met1 to met4 over their whole area and signals route on met1 to
met4 only, so every wire between rows runs through the column gaps and the
margins at the west and east edges. The pins on each SRAM edge are these (from
the macros' LEF views; a line buffer leaves ``dout0`` open and ties its masks,
so 40 of its port 0 pins are in use, and the band table counts those):

=====================  =========  =========  ===========  ==========
Edge                   512x32     256x32     line buffer  strip bank
=====================  =========  =========  ===========  ==========
port 0 (long edge)     72         74         40           72
port 1 (long edge)     35         34         35           35
port 0 controls        10         9          10           10
port 1 addresses       6          4          6            6
=====================  =========  =========  ===========  ==========

Outline
^^^^^^^

The die is 3093.04 x 2200.48 um (6.806 mm2, 1.406:1), within the 7 mm2 limit
and with 4.17 mm2 of SRAMs. The core is 20.24 um inside the west edge and the
east edge and 5.44 um inside the south and north edges. The width is the four
683.1 um columns, gaps of 90.16, 69.92 and 139.84 um (90, 70 and 140 um put on
the 0.46 um site grid), the west margin of 20.24 um and an east margin of
40.48 um. The height is the four rows of 416.54 um and the five bands. The flow
grows the street until the core less the SRAMs and their 5 um halos holds the
cells after the scan swap (618,409 um2 in release 5.0) and the taps at 28.1%, which
gives 2,353,943 um2 for 2,337,400 needed. The specification's 55% starting
utilization is not met (see the last part of this section).

Bands
^^^^^

Each band is sized by the pins that face it and the logic that it holds. The
edge bands are 25.06 um at least. The flow raises R1 until its top edge lies
0.8 um above a multiple of 6.9 um (449.30 um) and ends the core on a whole
cell row, which makes them 27.32 and 27.64 um. The horizontal tracks of a band
are its height over the met1 pitch of 0.34 um and the met3 pitch of 0.68 um.
The last column gives the most nets that cross the middle of the band at a
column's centre on the routed layout of release 1.0 (run final-7), whose bands
had the same heights but for the street.

==========  ======  ==============================================  ========  ===========
Band        Height  Pins that face it                               Tracks    Nets across
                                                                              (final-7)
==========  ======  ==============================================  ========  ===========
edge south  27.32   port 1 of R1: 139                               120       44
back south  80.26   port 0 of R1 (LB5, queue, B2, B3): 258;         354       81
                    port 1 of R2: 140
street      307.96  port 0 of R2: 224, of R3: 184; pixel pins 68    1,359     386
                    (west), record pins 67 (east)                   (870)
back north  80.26   port 1 of R3: 105; port 0 of R4: 224            354       41
edge north  27.64   port 1 of R4: 140; register pins come down      122       20
                    gap 2
==========  ======  ==============================================  ========  ===========

The street holds the logic that serves both halves: the line sequencer, the
edge locator, the predictor, the notch detector, the classifier, the strip
processor, the record builder and the record output. In release 1.0 the street
held 255,322 um2 of cells after the clock tree (39% of them), and the rows of
the 180 um gaps beside R2 held 100,887 um2, mostly of the strip processor and
the filter. Here the gaps hold no logic (see below), so the street takes that
too, and R3's opening round the free slot shrinks from 1043 to 843 um. The
street of 307.96 um holds about 479,000 um2 of cells after the clock tree on
914,000 um2 of rows (52%, against 42% in release 1.0), and the free slot about
148,000 um2. With release 2.0's logic, a street of 245.86 um (54%) left the
clock tree's leaves no room beside their sinks (run fc-4 of
:doc:`../runs/floorplan-2`). The back channels stay at
80.26 um because they carry port traffic. They hold 25,723 and 37,142 um2 of
cells (11 and 16% of their rows).

Column gaps and crossings
^^^^^^^^^^^^^^^^^^^^^^^^^

A column gap carries its crossings on met2 tracks at 0.46 um and met4 tracks at
0.92 um, less those under the met4 straps that cross it: about 290 tracks in gap
1, 225 in gap 2, 450 in gap 3 and 130 in the east margin. The table gives, for
each row, the nets that must cross it, from the pin table and the placement
that this section expects (filter and line store in the free slot and the
street's west half, strip processor in the street's east half, register file
in the free slot and the back north channel, nothing in the edge bands), and
the nets that the global route of run fc-6 took across the row's middle in
each opening. Each SRAM's nets are given to the openings on its two sides.

======  ========================================  ==============================  ===============
Row     Nets that must cross                      Openings (vertical tracks)      Global route
                                                                                  (fc-6)
======  ========================================  ==============================  ===============
R4      port 1 of R4: 140; register port: 77      west margin and gap 1 (350):    \-
                                                  LB0, LB1 70
                                                  gap 2 (225): register 77,       \-
                                                  LB1 and A2 about 35
                                                  gap 3 and east margin (580):    \-
                                                  A2, A3 70
R3      strip A to the strip processor: port 0    free slot (about 2,750), gap 3  gap 3: 308
        of A2, A3 144, port 1 of A0 to A3 140,    (450) and east margin (130)
        controls of A0 to A3 40; 324 in all
R2      strip B to the strip processor: 324 as    gap 2 (225), gap 3 (450) and    gap 2: 131,
        for strip A; queue 76; LB4 and B0's       east margin (130): 412          gap 3: 316,
        port 1 addresses 12                                                       east: 62
        line buffers to the filter: port 1 of     west margin and gap 1 (350):    gap 1: 202
        LB3 to LB5 105, port 0 of LB5 40,         165
        controls of LB3, LB4 20
R1      port 1 of R1: 139                         gap 1 (290), beside the queue   \-
                                                  (273 um, about 890), gap 3
                                                  (450) and the margins (190)
======  ========================================  ==============================  ===============

Gap 3 is the widest because both strips' banks cross beside it, and the global
route took about 70% of its tracks beside R2 and R3. The gaps keep their rows,
but soft placement blockages cover each gap over the whole height of its row,
so that global placement puts no logic there. The gaps' tracks then carry the
crossings rather than the wires of cells placed beside the SRAMs (in run fc-1,
203 of gap 3's 458 nets beside R2 were such local wires), while clock and
repair buffers can still be placed next to the SRAM pins that face a gap (with
no rows there, the SRAM clock pins on the control side missed the slew bound,
run fc-2). Where a gap opens into a band, the soft blockage also reaches 20 um
into the band and 40 um beyond the gap on either side, under the corners of
both SRAMs. There the gap's wires turn past the SRAMs' control pins and the
first pins of their long edges, and without the corners kept clear the detailed
router left its last violations at the corner of strip bank A1 (run fc-5).

Modules and bands
^^^^^^^^^^^^^^^^^

No module is fenced. Each is held to its band by its SRAM pins and ports, since
the placer draws it to them. The table gives where release 1.0 placed the
named cells (the registers) of the larger modules and where this floorplan
expects them. R3 stands for the free slot and gap 3 beside that row. After
placement, ``flow/band_report.py`` counts the cells of each band and module,
and the run record compares them with this table. A fence is added only where
a run shows a module outside its band causing overflow.

===================  ================================  ======================================
Module               Release 1.0 (named um2)           Expected
===================  ================================  ======================================
strip processor      street 47,503, R2 gaps 33,734,    street, east half, and gaps 2 and 3
                     R1 gaps 11,325                    beside R2
ridge filter         R3 42,601, street 26,598,         free slot and street, west half
                     R2 gaps 10,406
line store           street 29,402, R3 14,684          street and free slot, west half
register file and    R3 22,873, back north 11,268,     free slot and back north under gap 2
crossings            R4 gaps 5,214
predictor, edge      R3 23,209, street 6,037           free slot and street
locator, notch
classifier           R3 8,282, R2 gaps 1,629, street   street, between the filter and strips
                     1,267
record builder and   street 7,034, R2 gaps 1,739       street, east half
record output
===================  ================================  ======================================

Pins
^^^^

The pixel pins enter on the west edge at the street and the record pins leave
on the east edge at the street, both on met3, one a track at 0.68 um with 5 um
clear at each side. The street must be at least 56 um high for them. The
register port, with ``reg_clk`` and ``reg_rst_n``, is on the north edge over gap
2 (77 pins on met2 tracks between x = 1481.9 and 1541.2 um), so that its nets
drop straight down gap 2 beside R4 into the back north channel and the free
slot below, where the register file and the crossings sit. The clock, resets
and scan pins are on the south edge, with ``clk`` at gap 2 in the middle of the
die.

Each SRAM long edge holds more than one port's pins. The port 0 edge has port
0's data and masks with ``addr0[1:0]`` and ``addr1[8:7]`` (the 256x32 has
``addr0[0]``, ``addr1[7:4]`` and ``clk0`` there), and the port 1 edge has port
1's read data with ``addr1[1:0]`` and ``clk1`` (``addr1[0]`` and ``clk1`` on the
256x32). The control side holds the rest of port 0's address with ``csb0``,
``web0`` and ``clk0``, and the address side the rest of port 1's address with
``csb1``. The record queue's read data leave on its port 1 edge, which faces the
south edge channel, and its write data on its port 0 edge, which faces the back
south channel, where four of its read address bits also enter. The 256x32 macro
is 203 um narrower than its slot, so R1 has an opening of 273 um east of it,
and both ports' nets rise through it to the street without going round the
queue. The record output takes the queue's read data there and drives its
two-entry output stage beside the record pins at the east edge. The record
pins cannot stand beside the queue's read port, because the specification puts
them on the east edge and the queue in column 4 would split strip B's cluster.

Clock tree
^^^^^^^^^^

``clk`` enters at the south edge at gap 2 and runs up gap 2 to the street. Every
unit's clock gate is placed beside its sinks, and each strip's port 0 gate
beside its four banks. A strip's cluster spans columns 3 and 4 and two rows, at
most 1506 x 913 um, so no gate drives a branch across the die. In the banded
arrangement strip A's port 0 gate drove four banks across the whole die, and
that tree needed 13 to 24 stages and 4.384 ns of insertion (run fp-w1). With
the banks in 2 x 2 clusters it needed 12 to 16 stages, 4.27 ns of insertion and
0.36 ns of skew (fp-w2). The longest branch runs from ``clk`` to ``clk1`` of LB0
at the north-west corner, or of A3 at the north-east corner, about 3,590 um
each, against about 3,700 um in release 1.0, whose tree met 4.123 ns of
insertion and 0.472 ns of skew over every sink. The limits are 4.5 and 0.7 ns.

The strip read gate drives the ``clk1`` pins of all eight banks, from the edge
south to the edge north channel, so its tree nets run round the SRAM rows of
columns 3 and 4 to reach gap 3 or the east margin. The tree stage balances the
SRAM clock pins with delay cells on placement estimates, which draw those nets
straight through the SRAMs. On sign-off's extraction of run fc-7 the ``clk1``
pins of the four banks in column 4 then arrived 0.3 to 0.36 ns after the
latest register, and the skew over every sink was 0.848 ns. The ECO therefore
times the routed tree on its own extraction and takes out the delay cell of
each SRAM clock pin that arrives after the latest register. On the same
layout that left 4.245 ns of insertion and 0.620 ns of skew (run fc-9 of
:doc:`../runs/floorplan-2`).

Power grid
^^^^^^^^^^

The grid feeds the block from met5 straps of 3.2 um at a 54.4 um pitch across
the whole die, joined to each SRAM's met4 ring, with met4 straps of 1.6 um at a
55.2 um pitch over the logic. N, FN, S and FS keep every ring's full-height
met4 sides under the met5 straps, so every ring takes vias from 7 or 8 straps
of each net. The chip reaches the straps only at the west and east edges, where
they are the block's supply pins. The die is 219 um narrower than release
1.0's, so each strap carries the same current over a shorter length, and the
drop of release 1.0, 12.2 mV (0.76% of 1.60 V) at the slow corner, is expected
to fall.

Release 1.0 and the 55%
^^^^^^^^^^^^^^^^^^^^^^^

Release 1.0 used the same slots with gaps of 180 um and a street of 197.56 um
(``grid_route3``), on a die of 3312.46 x 2088.96 um (6.920 mm2, 1.586:1) at
25.0% starting utilization. Its router found no gcell edge over capacity and
used 21% of the tracks. This floorplan spends 219 um less width, and 110 um more
height in the street for the cells that the gaps no longer hold and, from release
3.0, for the strip processor's line and shift tables.

The specification's 55% starting utilization does not route in this grid, nor
in three other arrangements (:doc:`../runs/floorplan-1`). At 55% the router
left 55,239 to 95,742 gcell edges over capacity, at the strip processor in
every arrangement and at the filter in two of them, where the placer packs the
logic that reaches the SRAMs. The design's 4 m of wire is 40% of the tracks of
met1 to met4 in the 1.3 mm2 outside the SRAMs, so the limit is the local
crowding round those two modules, not the total wire. The densest arrangement
that routed on the netlist before the D7 to D9 fixes, rows of strip banks
facing one back channel and rows of line buffers facing the other
(``banded_mirror``), reached 31.5% at 1.44:1, but on the netlist with them it
left 3,366 gcell edges over capacity and 1 ns of setup at global routing.

Budgets
-------

Setup is checked at ss, 1.60 V, 100 C with 5% OCV derates on cells and nets,
10% on the SRAMs, whose views are typical only, and 0.3 ns of uncertainty. The
flow holds each checkpoint to a margin of the 9.52 ns period: 0.952 ns (10%)
after placement, 0.571 ns (6%) after the clock tree and 0.286 ns (3%) after
global routing, so that extraction and the last repairs keep positive slack.

The port budgets count from the mean clock arrival at the registers, so an
insertion delay of up to 4.5 ns takes nothing from them. The pixel inputs have
9.52 - 3.8 - 0.3 = 5.42 ns for the edge stage's load enable and setup, the
record input ``rec_tready`` has 4.42 ns, and the register port has 40 - 18 - 0.3
= 21.7 ns.

The static IR limit of 3% holds at every corner, and the slow corner, at which
setup is signed off, runs its cells at 1.60 V, so the limit is 48 mV on each rail
and not the 54 mV of a 1.8 V rail. The block's drop and the chip grid's drop add
up to it. The SRAMs draw 10 mW each (6 mW for the record queue), 146 mW in all,
and the cells about 65 mW at full load. The grid feeds them from met5 straps of
3.2 um at a 54.4 um pitch across the whole die, joined to each SRAM's met4 ring,
with met4 straps of 1.6 um at a 55.2 um pitch over the logic, so no cell or SRAM
is more than half a strap pitch from a met5 strap. The chip reaches the straps
only at the west and east edges, where they are the block's supply pins, so each
strap carries its share of the current along the whole die. The block keeps 16 mV
(1%) for its straps and what lies below them, and the chip's grid gets the other
32 mV up to the block's edges. :doc:`integration` gives the block's estimated
drop against this share.

RTL freeze
----------

The RTL was frozen at commit 18e968f after the second review's cases (S1 to S6 in
:doc:`design_review`) were built, and the layout runs on it (route-3) closed
timing without a change to the RTL. It was changed after that only to fix the
findings D7, D8 and D9 of :doc:`design_review`, and it is frozen again with those
fixes, which layouts of 18e968f do not contain. Coverage of lines and branches is
checked on every landing. A later change to ``rtl/`` needs a reason from a
sign-off report, a review finding or a failing test, named in its commit message.


Spare cells and the revision field
----------------------------------

Release 2.0 is built from synthesis with release 1.2's function in the RTL, and
its layout carries what a later change in the metal layers alone needs. Releases
3.0, 4.0 and 5.0 are laid out anew by the same flow and carry a pool of the same kinds,
placed anew (64 groups of 1,942 cells in release 5.0), whose join groups then serve
any small fix. Such a
change keeps every cell, tap and fill cell where it is and alters only the
contacts from li1 up (mcon, met1 to met4 and their vias), so its gates must
already stand on the die near the registers that it changes, with inputs that
can be freed by cutting one wire. The pool serves two kinds of change: small
fixes of a few tens of gates anywhere in the strip processor and record builder,
and the planned fix of the chip join, which is the first change planned in metal
on release 2.0 and gets groups of its own.

The planned chip-join fix
^^^^^^^^^^^^^^^^^^^^^^^^^

The host joins chip parts by comparing their column ranges on the two lines at a
strip boundary ("Chips across strips" in :doc:`interface`), but a column counts
from its own line's window base, and two lines can have different bases. The
region grower already turns columns into radial indices for bits 1.63:42, as the
window base times four plus the column. The fix gives the four open-line range
fields (1.31:24, 1.23:16, 1.15:8 and 1.7:0) the low eight bits of that sum, so
that the host takes the radial index as the part's smallest radial index plus
the difference of the low bytes modulo 256. This holds while a part spans fewer
than 256 radial indices. Bits 1:0 of the sum are the column's, so each field
needs a 6-bit adder of the base's low six bits and the column's bits 7:2, and
the bases of the part's first and last lines are held in two 6-bit registers.

Mapped onto the spare kinds, an adder takes 11 XORs (one for the lowest bit and
two for each of the five others), a carry from the lowest bit as a NAND and an
inverter, and four carries by multiplexer (carry out is carry in where the two
bits differ, and either bit where they agree). The base registers are spare flops
with a multiplexer each as load enable. The fix is therefore 44 XORs, 32
multiplexers, 4 NANDs, 4 inverters and 12 flip-flops.

Mix
^^^

A general group holds one or more of each gate that a small fix maps to, with
the strengths that its wires need. A join group holds the fix's kinds.

==================  =======  =====  ==============================================
Cell                General  Join   Use
==================  =======  =====  ==============================================
nand2_1, nor2_1     3, 3     2, 0   two-input logic
inv_2               2        1      inversion
a21oi_1, o21ai_1    2, 2     0      three-input logic
nand3_1, nor3_1     1, 1     0      three-input logic
mux2_1              1        6      selections, carries and load enables
xor2_1              2        8      adder sums and comparisons
sdfxtp_1            2        2      new state, a scan flop that can join a chain
buf_2, buf_8        1, 1     0      repair of a change's longer wires
clkbuf_4            1        0      a leaf of its own for new flip-flops
dlygate4sd3_1       1        0      hold repair of a new short path
diode_2             2        0      antenna repair on a long new wire
conb_1              6        5      tie cells, at most ten inputs each
==================  =======  =====  ==============================================

A general group is 31 cells and 207 um2 and a join group 24 cells and 220 um2,
each laid out in four rows of at most 38.6 um round the taps, with a free site
beside every cell and two beside a tie cell, so that a tie cell never abuts a
neighbour (the kit's npc.2 rule) and the router can reach every pin.

Release 1.2's change, as synthesis mapped it, was 267 cells and 34 flip-flops,
about 480 gates of the spare kinds. It does not fit the pool within reach of any
register: a near register has a median of two general groups within reach (34
gates, 4 flip-flops) and at least one, and a change of that size is an all-layer
change. The pool
is sized for fixes of up to about 30 gates and 4 flip-flops near any register of
the strip processor and record builder, and for the chip-join fix beside the
region grower.

Quantity and placement
^^^^^^^^^^^^^^^^^^^^^^

A change in metal reaches its spare cells over wires that a new design would not
have. A spare x1 gate at ss adds about 23 ps for each fF that it drives (a21oi_1
from 3.4 to 23 fF: 0.22 to 0.67 ns), and the flow's wire model at ss has 0.12 to
0.16 fF per um on met2 and met3, about 3.5 ps per um of wire. A fix wires from a
register's logic to the spare gate and back, two legs. Every register of the
strip processor (crack follower and region grower included) and of the record
builder lies within 125 um of a group centre, and a cell lies up to 25 um from its
group's centre, so a leg is at most about 150 um. Two such legs cost about 1.1 to
1.2 ns at ss, and the spare gate's own stage 0.2 to 0.3 ns more, about 1.5 ns in
all, or 16% of the period. A fix on a path with less slack uses the group's
buf_2 or buf_8 on the long leg, or a closer group. Paths elsewhere are not where a
change is planned: every other register lies within 350 um of a group, whose
buffers drive the longer legs.

The flow places the groups after the timing-driven global placement, where the
registers stay within a few um through legalization and repair. The join groups
go first, on the free sites nearest the mean place of the region grower's range
and base registers. A greedy cover then picks general group centres on a 10 um
grid, from the places where a whole group fits in free rows clear of SRAMs,
halos and blockages, first until each near register lies within 115 um of a
group and then until every register lies within 340 um, leaving 10 um for the
moves of legalization and repair. The groups are fixed, and legalization moves
the logic off their sites. ``flow/spares.tcl`` and ``flow/spare_sites.py`` do this,
with the settings under "Spare cells" in ``flow/settings.tcl``.

On release 2.0's placement (run r20-9) that gives 62 groups: 6 join groups, 38
general groups near the strip processor and record builder and 18 elsewhere,
1,880 cells and 12,882 um2, 1.88% of the 683,951 um2 of standard cells. Within 125 um of the
join fix's registers stand 54 XORs, 39 multiplexers, 21 NANDs, 12 inverters and
18 flip-flops, against the fix's 44, 32, 4, 4 and 12.

Most of the near groups stand in the street between SRAM rows R2 and R3, where
run fc-4 showed that a denser street left the clock tree's leaves no room. Their
room comes from the street's own slack. Release 1.1's placement filled the
street's rows to 51.1% with logic and 1.7% with taps. Release 2.0's placement
(run r20-9), on a street of the same height, fills them to 51.2% with logic and
1.15% with spares, so the pool adds 1.15 points and no logic left the street.
The tree builder then gave up its slew limits (CTS-0914), and the tree stage
sizes up each leaf buffer that leaves a register pin over 0.135 ns (383 on
r20-9). At a street one 6.9 um step taller (run r20-3) the tree met its aim
without that. The far groups stand in the bands between SRAM rows
and along the die's edges, where the logic is sparse.

Tie-offs
^^^^^^^^

Every spare input is tied to the LO output of a tie cell of its own group, at
most ten inputs on one tie cell, and never to a rail, so a change cuts one
input's wire free and leaves the others tied. A tie cell's HI output is free for
an input that must be tied high, and for a three-input gate used as a two-input
one. Spare outputs are left open, and the diodes are unconnected until a long new
wire needs one. The flow marks every spare cell, tie net and revision tie cell
don't-touch, so no repair buffers, sizes or splits them, and every tie cell in
the design is padded by a site on each side at each legalization.

The spare flip-flops are tied off, clock included, and stay out of the scan
chains. In the tree they would be 124 more sinks, and at the typical
corner each costs about 4.8 uW at 105 MHz (0.040 pJ of internal clock energy a
cycle and 1.8 fF of pin, from the kit's Liberty), 0.60 mW in all, which would
add about a point to idle power against the 55 mW of full load that the idle
power check measures. With a constant clock they are not
timed, and the flow's and sign-off's checks of unconstrained endpoints pass with
them. A later change connects a new flop's clock through the group's clkbuf_4,
driven from the input net of the nearest leaf buffer of the clock that it needs,
such as the strip processor's gated clock, so that it stands at the depth of that
leaf without loading it; release 1.2's ECO clocked its 34 flops the same way. A
flop that exchanges data with others takes their leaf instead, so that hold at
ff sees their skew only, and the group's delay cell mends a short path. Joining a
chain moves three wires (the flop's SCD and SCE and the next flop's SCD), so the
test coverage of the new state costs that change the wiring and not the block
every cycle.

A long new wire can break the antenna rule on the gate that it ends on (about
60 um of met3 on a spare input with no diode). A change routes a long leg low
and climbs near its driver, or puts a diode from the group beside the gate at
the spare's end. A leg that ends on an existing gate far from any group needs a
router's own repair in the change.

Names
^^^^^

Every spare cell is named ``spare_gNN_TYPE_K`` (``spare_g07_nand2_1_0``), and the
tie cells ``spare_gNN_tie_K`` with the net ``spare_gNN_tie_K_lo``. The sign-off
of release 2.0 needs no ``[[allow]]`` row for them: its structure check passes
with the open outputs and tied inputs. A later change's ``[frozen]`` table lists
under ``except`` the spare flip-flops that it clocks, by name
(``spare_g00_sdfxtp_1_0``), since they become sinks of the clock tree; spare gates
that it connects change no cell and need no entry (release 3.1). Its ``[[allow]]``
rows name the spare cells of any structure that it leaves, each with its reason.

Revision field
^^^^^^^^^^^^^^

The ID register's bits 7:0 are the revision: bits 7:4 give the all-layer release
and bits 3:0 the change in metal on it. Release 2.0 reads 32'h4544_4320 and its
change in metal, release 2.1, 32'h4544_4321; release 3.0 reads 32'h4544_4330 and
release 3.1 32'h4544_4331, release 4.0 reads 32'h4544_4340 and release 5.0
32'h4544_4350. Releases 1.1 and 1.2, built before this split, read 32'h4544_4301 and
32'h4544_4302. Each bit comes from a
tie cell of its own in the register file (``u_reg_file.u_revision.u_bit[i].u_tie``),
whose HI or LO output drives the read multiplexer and whose other output is
open. A change in metal gives a bit the other value by moving its wire from one
output pin to the other. The cells are instantiated in the RTL, so synthesis
keeps them and their nets, and the placer puts them beside the read logic that
they feed.

Check
^^^^^

``make check-spares`` reads the final layout and reports the groups, the cells by
kind, the pool's area, every group's mix and ties, the open outputs, the tied
spare flops and the revision cells, each of whose used output must match the
RTL's revision. It measures from every register to the centre of the nearest
group that holds each kind, against 125 um for the near registers and 350 um for
the others, counts what lies within reach of each near register, and counts
what lies within 125 um of the join fix's registers against the fix's needs.

Release 3.1: searches that reach the end of the line
-----------------------------------------------------

Release 3.1 mends the region grower's search after a skipped push by a change in the
metal layers alone on release 3.0's layout (commit 7fa3fef, release run release-8).
Every cell, tap and fill cell stays where it is, at its size, and only the contacts from
li1 to met1 and the wires and vias of met1 to met4 change. At commit eafd91f,
``eco/release30.patch`` takes the sources back to release 3.0's RTL, from which the
Makefile builds release 3.0's layout in ``build/base/flow``, and the stage
``flow/bound_eco.tcl`` then makes the change on a copy of its final database. Release
4.0's sources hold the mended search ("Region grower"), and its build no longer uses
these files.

Function
^^^^^^^^

For a region with a pixel at radial index 2047 the search's upper bound is index 2048,
word 512, which lies past every window because window bases stop at word 448, so each
line of the search ends only at the end of its window: ``line_end`` takes the flush
whenever bit 9 of ``box_word_last`` is set. Records differ from release 3.0's only for a
region that reaches radial index 2047 and overflows the stack (:doc:`design_review`,
F3). The ID reads 32'h4544_4331.

Gate-level change
^^^^^^^^^^^^^^^^^

In the netlist, ``line_end`` reads the comparison of ``window_test_last`` with 63 from
one net, low only when all six bits are set. The stage finds that net by evaluating the
gates behind the six register outputs, and stops if the comparison also appears in
another form. A NAND of the comparison and the inverted ``box_word_last[9]``, and an
inverter after it, take over the comparison's loads, so that the window's last word
counts as 63 while the bit is set. The inverted bit comes from the inverter of that
register whose load stands nearest the comparison, since the register sits about 470 um
away. On release 3.0's pool the two gates take a NAND and an inverter of one general
group, about 75 um from the comparison, and leave its other spares free. Revision bit 0
moves from the LO to the HI output of ``u_reg_file.u_revision.u_bit[0].u_tie``.

The first routing attempt holds every other net's wires as fixed metal. Only where the
router then leaves a pin without access or a violation is the attempt undone and the
change routed with those wires free. ``checks/eco/untouched.py`` lists every other net
whose wires changed, and the equivalence check proves the routed netlist equal to the
sources' RTL.

Release 2.1: the chip join by radial index
------------------------------------------

Release 2.1 makes the planned chip-join fix as a change in the metal layers alone on
release 2.0's layout (commit 5709c34, release run release-5). Every cell, tap and fill
cell stays where it is, at its size, and only the contacts from li1 to met1 and the
wires and vias of met1 to met4 change, so the masks below mcon and those of via4 and
met5 are reused. The RTL, model, case and testbench changes are the patches in
``eco/``, and the stage ``flow/join_eco.tcl`` makes the change on release 2.0's final
database. The Makefile of commit 2be9313 applies the patches to a copy of release
2.0's sources and runs the stage (``make eco-final``). Release 3.0's sources hold the
patched function, and its build no longer uses these files.

Function
^^^^^^^^

The four range fields of a chip record give the low eight bits of the radial index
(window base plus column) of the smallest and largest pixel of the part on its first and
on its last line ("Chips across strips" in :doc:`interface`). The ID reads
32'h4544_4321. Every other field of every record is the same as in release 2.0.

The region grower already has each row's window base. A row is compared with the first
and last line one cycle after it is taken, when the line table's address register
(``table_index``) holds the row's line and ``first_line`` and ``last_line`` already
include it. A row on the first line (new or not) sets ``base_first_hit``, which is
delayed once more to ``base_first_load``, the cycle in which the table's answer for that
row stands in ``look_base``. ``base_first`` then takes bits 5:0 of ``look_base``; the
last line works the same way. A row taken in cycle ``t`` loads its base at the end of
cycle ``t + 3``, in which ``look_valid`` holds ``busy`` high, so the record sees the
bases of the finished region. Each range field is ``{base + column[7:2],
column[1:0]}``, since bits 1:0 of a base in pixels are 0.

This differs from the plan's first estimate in two places. The bases are taken from
``look_base``, which stands beside the join groups, and not from the line table's read
register, 200 um away; that costs two more flip-flops for the delayed hits. The hit is
found by comparing the five line bits, which the estimate left out.

Gate-level change
^^^^^^^^^^^^^^^^^

The change is written in the stage from the netlist's register names, which synthesis
keeps, and from the pins that it finds by query.

=======================  =============================================  ==========================
Part                     Gates                                          Spares
=======================  =============================================  ==========================
Line comparisons         4 XORs (first line) and 4 NAND and             two general groups beside
                         OR-AND-invert pairs (last line) for four       ``table_index``,
                         bits; for the fifth bit of both lines a NOR    ``first_line`` and
                         and an AND-OR-invert each; then NOR3, NOR2,    ``last_line``
                         NAND3, two NANDs, two inverters, an AND-OR-
                         invert as NAND and a NOR3
Hit registers            2 flip-flops, each followed by a buf_8 that    the same two groups
                         drives the 700 um leg to the join groups
Base registers           2 load flip-flops, 12 multiplexers as load     join groups; general
                         enables, 12 flip-flops                         groups for the load flops
Adders                   4 x (11 XORs, a NAND and an inverter for       join groups, each bit's
                         carry 1, 4 carry multiplexers)                 propagate, sum and carry in
                                                                        one group
Inverted fields          7 NANDs with one input tied high               join groups
Leg buffers              22 of the pool's buffers, clock buffers,       beside their drivers
                         delay cells and multiplexers
=======================  =============================================  ==========================

The 16 flip-flops, 28 multiplexers of the fix proper and 48 XORs compare with the first
estimate's 12, 32 and 44: the estimate left out the line comparisons and counted four
multiplexers too many. On release 2.0's pool the stage used 154 spare cells in 12 groups,
with the tie cells of 5 groups for their HI outputs (run eco21-2, ``make eco-final``).

Seven of the 24 record multiplexer pins that the fields take over sit behind an inverter
that synthesis shares between the record multiplexer and the grower's comparisons. The
stage takes over the multiplexer's pin behind the inverter and gives it the inverted
field, from a NAND whose other input is tied high by the HI output of its group's tie
cell. Where a spare gate or a release register would drive a leg longer than its reach
(60 um for an x1 XOR, 70 um for the other x1 gates, 80 um for a register that gains loads,
up to 800 um for a buf_8), the far loads move to a buffer of the pool near the driver:
buf_2, buf_8, clkbuf_4 or delay cell, or a multiplexer whose select and A1 stay tied low.
A diode of the pool guards each 700 um hit leg at its flip-flop. The stage writes the
assignment table, ``runs/eco21-assignment.tsv`` (gate, spare, group, legs), which is
generated and committed with the stage.

Every spare input that the change uses is disconnected from its group's tie net, and the
inputs that it leaves (an AND-OR-invert's third input, a buffer multiplexer's select and
A1, the flip-flops' SCD and SCE) stay tied low. No tie net is left without a tie cell,
and each tie cell keeps at most ten inputs.

Clocks and scan
^^^^^^^^^^^^^^^

Each new flip-flop's clock pin joins the nearest leaf net of the strip processor's gated
clock, the clock of every register that it exchanges data with. It then stands at the
depth and skew of its neighbours, so hold at the fast corner sees only the leaf's own
spread, and no clkbuf_4 is needed. The change adds 16 sinks to 10 leaf nets. The new
flip-flops keep SCE tied low and do not join a scan chain. Joining one would move three
wires a flip-flop and lengthen a chain; without it the change's 16 flip-flops and its
gates are not tested by scan, which the scan shift check does not cover either.

Routing
^^^^^^^

Only the change's nets are routed: the new nets, the release nets that gain or lose a pin
(register outputs, record multiplexer pins, tie nets, clock leaf nets) and the revision
bit. The stage first holds every other net's wires as fixed metal. A spare whose pin the
router cannot reach past them is set aside and the change planned again; where the
change's own wires end in violations, the held nets beside them are given back to the
router. Where the change's wires, led round the held ones, leave a pin over its slew
limit, the last attempt routes the change with no net held. ``checks/eco/untouched.py``
lists every other net whose wires changed.

Revision
^^^^^^^^

Revision bit 0 moves from the LO to the HI output of
``u_reg_file.u_revision.u_bit[0].u_tie``, by moving the read multiplexer's pin to the
net of the HI output. The other seven tie cells keep their wires.


Release 1.2 ECO
---------------

Release 1.2 changes one function of release 1.1 (commit d9b1c10, release run
release-2): a crack cut by a strip boundary is no longer lost. It was made as a
functional ECO on release 1.1's routed database, with its RTL, model, case and
testbench changes as patches applied to a copy, and commit 572fee3 builds it.
Release 2.0 has the same function in the design's own sources and is laid out
from synthesis. This section records how release 1.2 was built.

Specification change
^^^^^^^^^^^^^^^^^^^^

A walk that reaches an open line is sent whatever its length, with bits 0.3 and
0.2 set as in a chip record and with its reach on those lines (see Crack follower
above and "Cracks across strips" in :doc:`interface`). The host joins the parts.
The ID register reads revision 2. Every other record, and every crack record of
a walk that reaches no open line, is the same bit for bit as in release 1.1.

Records can grow in number. A ridge pixel on an open line that no longer belongs
to a walk of ``CRACK_MIN_LENGTH`` pixels now gives a record of its own, so an
image with many weak ridges along a strip boundary sends up to one record for
each of them. A strip has at most 512 such parts (two open lines of 256 pixels).
Each costs the strip processor its raster search, one neighbourhood step of four
cycles and a wait for the record builder, which takes a record in four cycles
while the queue has room. That is about ten cycles a part, or up to about 5,000
cycles against the 16,384 of a strip at full rate, so a strip that release 1.1
finished with less time than that to spare can now be cut and reported as
saturated. When the host holds ``rec_tready`` low, the 64-record queue fills as
it does in 1.1, and the records that follow are dropped and counted in a lost
record. The cases record how many parts each gains.

Gate-level change
^^^^^^^^^^^^^^^^^

Release 1.1 has no spare cells, so this is an all-layer ECO: new cells are placed
on free sites between the frozen cells of release 1.1, and only their nets are
routed again. It is written from the netlist's register and net names, which
synthesis keeps for every register of the RTL, as a small module whose inputs
are nets of the routed netlist and whose outputs are new register inputs or
replace the nets on named pins. Synthesis maps the module with the release's
cell set, and the stage script puts its cells into the database.

============================  ==============================================  ========  ===========
Group                         Change in the routed netlist                    Flops     Cells, est.
============================  ==============================================  ========  ===========
Walk tracking                 ``reach_first``, ``reach_last``,                26        100
                              ``first_high[7:0]``, ``last_low[7:0]`` and
                              ``last_high[7:0]`` in ``u_crack_follower``,
                              from ``length``, ``end_line`` and ``end_col``
                              and the strip's ``open_first`` and
                              ``open_last``
Send decision                 ``crack_limit[7:0]`` in ``u_strip_proc``, the   8         10
                              length limit or 0 while either reach bit is
                              set, takes over every load of
                              ``crack_length`` but its scan path
Record fields                 the D input of record bits 0.10:2 and 1.18:0    0         110
                              (28 flops) becomes old D or the field, where
                              ``load_crack`` is rebuilt from ``state``,
                              ``hit``, ``map_stage``, ``record_valid``,
                              ``cls_we``, ``cls_strip`` and ``proc_strip``
ID                            the D inputs of ``reg_rdata[1:0]`` at           0         6
                              address 0 read 2 for 1
============================  ==============================================  ========  ===========

That is 34 flip-flops and about 270 cells before repair, against the 590 (1%)
that the ECO may add. ``crack_length`` feeds nothing but the comparison that
decides on a crack record, so moving every load to the limit register is the
RTL's change, and the equivalence proofs below show it. The limit is a register
of its own, and not a gate in front of the comparison, because that comparison
decides the next raster position within the cycle: masked by gates, it took
the worst setup path from 0.33 to 0.16 ns on the flow's extraction. The limit
register follows the reach bits a cycle later, two cycles behind the end of the
walk, and is still in place two cycles before the walk's last step ends. The new
registers have no reset, like the follower's other registers. Each tip restarts
them, and the reach bits are read only when a walk ends, at least four cycles
after its tip, so a reset in the middle of a walk leaves nothing stale that a
later walk reads.

The new flip-flops are scan flops. They are cut from west to east into groups
of at most seven, four of walk registers and two of limit registers, and each
group is clocked by a leaf buffer of its own, a copy of the nearest leaf buffer
of the strip processor's gated clock, driven from that buffer's input net, so
that it stands at the same depth of the tree. The tree keeps every cell and
gains these six buffers and 34 sinks. Added instead to the nearest existing
leaves, the registers took their clock pins from 0.15 to 0.28 ns at the slow
corner, and one buffer for all 26 walk registers gave them 276 ps at the
typical corner, both above sign-off's clock slew limit of 150 ps.

The placer places the new cells among the release 1.1 cells, which are all
locked. Each cell that drives a release register's input starts, and stays,
beside that register, and each limit register beside the comparison that it
feeds. The others start at the mean place of the release cells that their group
reads and drives, and the placer spreads them into the room round it to a
density of 0.75. The follower's registers stand in the street between the SRAM
rows at about x = 1470 to 2280 um, y = 985 to 1110 um, and the 128 record flops
at x = 1370 to 2100 um, so the group sits in the street near x = 1750 um and
``load_crack`` and the field bits are buffered along the street by the repairs.

The 34 flops join the chain of the release 1.1 flop nearest to their mean place,
after that flop, in an order that follows their places. That chain grows from
786 or 787 flops to 820 or 821, so the longest chain, and with it the scan shift,
grows by 33 or 34 cycles, and the chains are no longer balanced to one flop.

Equivalence
^^^^^^^^^^^

The patched RTL is synthesized with the release's script, and the ECO's netlist
is proved equal to it: by the sign-off command's equiv check against that
synthesis, by its rtl check against the patched RTL, and by the project's own
equivalence run against a reference of the patched RTL. The new registers take
the names that synthesis gives them, so every register pairs by name. Scan is
compared in functional mode, as for release 1.1.

Layout and frozen table
^^^^^^^^^^^^^^^^^^^^^^^

The stage reads release 1.1's final database, takes out the fill, adds the cells
and nets, places and legalizes the new cells only, routes globally in incremental
mode with the wires of every touched net taken out, and routes in detail. Its
repairs hold every release cell and every net that the change does not touch,
so they buffer and size only the change, and a release net that the router
lengthened over a limit takes a buffer with its driver unchanged. Rounds of
extraction and repair go on until no pin is over a limit and setup is back at
release 1.1's. The release's own ECO stage, fill, checks, GDS and hand-off views
follow as in release 1.1's flow, and that stage repairs only pins over a limit.
``flow/eco_detours.py`` then compares every untouched net's routed length with
release 1.1's.

The ECO's sign-off configuration, ``signoff/edc_eco.toml``, includes the same
locked limits and has a ``[frozen]`` table against release 1.1's final layout:

===========  ==============================================================
Kept         Exception and reason
===========  ==============================================================
ports        none
pins         none
pin_order    none
outline      none
placement    fill cells, which are taken out and put back round the new
             cells
clock_tree   the 34 new flip-flops and their six leaf buffers, new sinks
             and cells of the strip processor's gated clock
===========  ==============================================================
