Chimborazo-EDC interface
========================

This page gives what you see at the ports and registers of ``edc_top``. The
function behind them is in :doc:`plan`.

Ports
-----

=================  =====  ======  ===========  =========================================
Port               Dir    Width   Clock        Use
=================  =====  ======  ===========  =========================================
``clk``            in     1       \-           core clock, 105 MHz
``rst_n``          in     1       async        core reset, active low
``reg_clk``        in     1       \-           register port clock, 25 MHz
``reg_rst_n``      in     1       async        register port reset, active low
``pix_tdata``      in     64      ``clk``      eight pixels, pixel ``i`` in bits ``8i+7:8i``
``pix_tvalid``     in     1       ``clk``      beat valid
``pix_tlast``      in     1       ``clk``      last beat of a line
``pix_tuser``      in     1       ``clk``      first beat of the first line of a scan
``pix_tready``     out    1       ``clk``      beat accepted when high with ``pix_tvalid``
``rec_tdata``      out    64      ``clk``      record beat
``rec_tvalid``     out    1       ``clk``      beat valid
``rec_tlast``      out    1       ``clk``      second beat of a record
``rec_tready``     in     1       ``clk``      host accepts the beat
``reg_req``        in     1       ``reg_clk``  register request
``reg_we``         in     1       ``reg_clk``  1 for a write
``reg_addr``       in     8       ``reg_clk``  register word address
``reg_wdata``      in     32      ``reg_clk``  write data
``reg_ack``        out    1       ``reg_clk``  one-cycle acknowledge
``reg_rdata``      out    32      ``reg_clk``  read data, valid with ``reg_ack``
``scan_en``        in     1       \-           scan shift enable, 0 in normal use
``test_mode``      in     1       \-           test mode, 0 in normal use
``scan_in``        in     16      \-           scan chain inputs
``scan_out``       out    16      \-           scan chain outputs, 0 in the RTL
=================  =====  ======  ===========  =========================================

Every input meets a flip-flop at its edge, and every output comes from a
flip-flop. The only logic between a pin and its flip-flop is the load enable of an
AXI4-Stream edge stage: ``pix_tvalid`` enables the input stage and ``rec_tready``
enables the output stage.

Pixel input
-----------

A beat is accepted in a cycle in which ``pix_tvalid`` and ``pix_tready`` are both 1.
Pixel ``i`` of a beat is in ``pix_tdata[8i+7:8i]``, in increasing radial index, so
a line is 256 beats and ``pix_tlast`` marks its last one. ``pix_tuser`` is read on
the first beat of a line only. At four lanes the block takes one beat every second
cycle on average. ``pix_tready`` falls only for this width conversion, after a line
of the wrong length (until its 512-cycle slot is over), and from ``rst_n`` until
the core has reloaded its settings (about 15 cycles after the reset ends, and
for as long as ``reg_rst_n`` holds the register side in reset). A
source that offers a beat whenever ``pix_tready`` is high sends back-to-back lines,
and a line then takes 512 cycles.

Record output
-------------

A record is two beats, and ``rec_tlast`` is set on the second. A beat moves in a
cycle in which ``rec_tvalid`` and ``rec_tready`` are both 1. ``rec_tvalid`` and
``rec_tdata`` come straight from flip-flops, and once ``rec_tvalid`` is high the
beat is held until it moves. ``rst_n`` drops ``rec_tvalid`` at once, and a record
whose first beat had moved is never completed. Its beat then opens the packet
of the next record, so keep the last two beats of every packet and discard any
beats before them. The cut record is lost and is not counted.

Records
^^^^^^^

Bits 63:60 of the first beat give the type. Bits 59:48 give the scan number and
bits 47:28 a line of that scan, except in a lost record. Fields not listed are 0,
and so are the fields marked 1.2 in release 1.1. In release 2.0 the fields marked
2.1 hold columns instead of radial indices (see Chips across strips).

=====  ==================  =========  ==============================================
Type   Name                Beat.bits  Field
=====  ==================  =========  ==============================================
1      chip                0.47:28    first line of the region
\                          0.27:22    line count (1 to 32)
\                          0.21:8     pixel count
\                          0.3        reaches the open last line of its strip
\                          0.2        reaches the open first line of its strip
\                          0.1        has a strong pixel
\                          0.0        a push was skipped (stack overflow)
\                          1.63:53    smallest radial index
\                          1.52:42    largest radial index
\                          1.41:32    depth, quarter pixels inside the forecast
\                          1.31:24    smallest radial index on the first line,
                                      low eight bits (2.1)
\                          1.23:16    largest radial index on the first line,
                                      low eight bits (2.1)
\                          1.15:8     smallest radial index on the last line,
                                      low eight bits (2.1)
\                          1.7:0      largest radial index on the last line,
                                      low eight bits (2.1)
2      crack               0.47:28    line of the tip
\                          0.27:17    radial index of the tip
\                          0.16:14    largest strength on the walk
\                          0.13:11    ridge orientation at the tip
\                          0.10:4     with 0.2, how far the walk reaches right
                                      of the tip on the first line (1.2)
\                          0.3        reaches the open last line of its strip
                                      (1.2)
\                          0.2        reaches the open first line of its strip
                                      (1.2)
\                          1.63:44    line of the end
\                          1.43:33    radial index of the end
\                          1.32:20    length in pixels, tip included
\                          1.18:8     with 0.3, smallest radial index on the
                                      last line (1.2)
\                          1.7:0      with 0.3, largest less smallest radial
                                      index on the last line (1.2)
3      notch               0.47:28    first gated line of the run
\                          0.27:18    run length in lines
\                          0.17:4     depth, largest ``|r|`` in quarter pixels
\                          1.63:51    forecast for the first line, quarter pixels
4      saturated strip     0.47:28    line of the strip's first row
\                          0.27:22    rows in the strip
\                          0.21       phase reached: 0 grower, 1 crack follower
\                          0.20:16    strip line that the raster scan had reached
5      lost records        0.59:48    scan number of the scan in progress
\                          0.27:12    records dropped (saturates at 65535)
6      line error          0.47:28    index the line would have had in its scan
\                          0.27:19    beats received (saturates at 511)
\                          0.18       1 for a long line, 0 for a short one
7      scan end            0.47:28    lines in the scan
\                          0.27:26    reason: 0 length, 1 idle, 2 next scan, 3 wrong length
\                          1.63:44    first line classified with a tracked forecast
                                      (all ones if none)
=====  ==================  =========  ==============================================

Line numbers are counted within the scan from 0, and radial indices from 0 at the
first pixel of a line. A column is a pixel's place in its line's classifier
window (0 to 255). A line error or lost record with no scan in progress carries
the number that the next scan will get. A saturated strip record carries the scan
of the strip's first row, and its rows may continue into the next scan.

Chips across strips
^^^^^^^^^^^^^^^^^^^

A chip that crosses the boundary between two strips of one scan arrives as two
or more chip records, one from each strip. A part whose bit 0.3 is set ends on
line ``L``, and it joins a part from a later strip whose bit 0.2 is set, whose
first line is ``L + 1`` in the same scan, and whose range of radial indices on
that line overlaps or touches the first part's range on line ``L``. Join the parts
by adding their pixel counts and line spans, taking the smallest and largest
radial index and the largest depth, and setting the strong and overflow flags if
any part has them. Keep the joined chip if it has a strong pixel and at least
``CHIP_MIN_PIXELS`` pixels. Parts are sent whatever their size, and a part
without a strong pixel is sent only because it reaches an open line.

The four range fields (1.31:0) carry only the low eight bits of a radial index.
Take the part's smallest and largest radial index ``m`` and ``M`` (1.63:53 and
1.52:42). A range field ``f`` stands for the radial index

.. code-block:: text

   r = m + ((f - m) mod 256)

which is the one index from ``m`` to ``m + 255`` whose low eight bits are ``f``.
Every pixel of the part lies from ``m`` to ``M``, so ``r`` is the true index
whenever ``M - m`` is 255 or less. A part of one strip can span more, because
the window base moves from line to line. When ``M - m`` is 256 or more the fields
do not fix the range, and you should take ``m`` to ``M`` as the part's range on
both its first and its last line. With the ranges ``a1`` to ``a2`` of the first
part on line ``L`` and ``b1`` to ``b2`` of the second on line ``L + 1``, the parts
join when ``b1 <= a2 + 1`` and ``a1 <= b2 + 1``.

Note that the range test joins two parts whose ranges overlap even where no pixel
of one touches a pixel of the other, and so does a part's whole radial span where
it stands in for a range.

Release 2.0 (ID revision 0x20) gives columns in the four range fields, each
counted from its own line's window base. Where the windows of lines ``L`` and
``L + 1`` start at different places, a comparison of those columns can fail to
join two parts of one chip, or join parts of two chips. Release 2.1 gives the
radial indices, which do not depend on the windows.

Cracks across strips
^^^^^^^^^^^^^^^^^^^^

The crack follower walks each strip on its own, so a crack that crosses the
boundary between two strips of one scan is walked in parts, one or more in each
strip. In release 1.2 a walk that has a pixel on an open line of its strip is
sent as a crack record whatever its length, and its bits 0.3 and 0.2 say which
open lines it reaches. A walk that reaches no open line is sent, as before, only
if it has at least ``CRACK_MIN_LENGTH`` pixels.

Because the follower finds tips in raster order, a walk that reaches the open
first line has its tip on that line, and no pixel of the walk on that line lies
left of the tip. Bits 0.10:4 give the largest radial index of the walk on that
line less the tip's, so the walk covers the first line from the tip's radial
index ``r`` to ``r + w``. A value of 127 means 127 or more, and you should then
take ``w`` as 255. A walk can reach the open last line anywhere: at its tip, at
its end, in the middle, or along several pixels of the line. Bits 1.18:8 give the
smallest radial index ``s`` of its pixels on the last line and bits 1.7:0 the
largest less the smallest ``v``, so the walk covers the last line from ``s`` to
``s + v``. The fields of a bit that is clear are 0.

Join the parts as follows. A part ``A`` whose bit 0.3 is set joins a part ``B``
whose bit 0.2 is set when all of these hold:

1. Both have the same scan number.
2. The line of ``A``'s tip lies from ``T - 32`` to ``T - 1``, where ``T`` is the
   line of ``B``'s tip. ``A``'s strip then ends on line ``T - 1``, just above
   ``B``'s strip, because a strip whose last line is open always has 32 lines.
3. The range of ``A`` on line ``T - 1`` and the range of ``B`` on line ``T``
   overlap or touch, that is ``s <= r + w + 1`` and ``r <= s + v + 1``.

Parts that join, directly or through other parts, form one crack, which can
span more than two strips through parts that have both bits set. Its length is
the sum of the lengths of its parts and its strength the largest of theirs.
Keep a crack, joined or a lone part, if its length is at least the
``CRACK_MIN_LENGTH`` committed for its scan. A strip whose line 0 belongs to the
scan before is processed on that scan's settings (see Strips in :doc:`plan`), and
such a strip holds only the first 31 lines of the later scan. For a crack that
has a part with its tip on those lines, where the two scans were committed with
different values, take the smaller of the two.

Note that the range test joins two parts whose ranges touch even where no pixel
of one touches a pixel of the other. A part whose neighbour in the next or the
previous strip was never sent, because that strip was saturated before its
follower reached the crack or because the queue dropped the record, has nothing
to join and is judged alone. The saturated strip record or the lost record tells
you that this happened.

The test case ``split_crack`` has a crack of 14 pixels on lines 25 to 38 of its
scan, seven pixels in each of two strips, at ``CRACK_MIN_LENGTH`` = 8. Release
1.2 sends two parts, lines 25 to 31 with bit 0.3 set and lines 32 to 38 with bit
0.2 set, which join into one crack of 14 pixels. Release 1.1 (ID revision 1) has
none of these bits and sends a crack record only for a walk of at least
``CRACK_MIN_LENGTH`` pixels, so it sends nothing for this crack. In 1.1 a crack
that a boundary cuts into walks that are each shorter than ``CRACK_MIN_LENGTH``
is lost whatever its length, for example one that dips across a boundary and
back, or zigzags along it. A crack with a long enough part arrives as parts that
cannot be told from whole cracks.

Order of records
^^^^^^^^^^^^^^^^

Each source keeps its own order: the line sequencer (scan end, line error), the
notch detector, and the strip processor (chip, crack, saturated strip, strip
after strip). Records of different sources can leave in any order, and so can a
lost record with respect to the records that were kept. A wrong-length line's
scan end record comes before its line error record. Within one strip the
processor sends every chip record before any crack record.

When the queue of 64 records is full, new records are dropped and counted. As soon
as there is room, a lost record with the count is written before any other record,
and the count starts again from 0. Records never overtake each other in the queue.

Register port
-------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds
them until it sees ``reg_ack``, which is high for exactly one cycle. For a read,
``reg_rdata`` is valid in that cycle. The host must drop ``reg_req`` for at least one
cycle before the next request. A request is acknowledged in its third cycle or
later. Every address is acknowledged. Reads of an unused address return 0, and
writes to it or to a read-only register are ignored. While ``reg_rst_n`` is low no
request is acknowledged.

Registers
^^^^^^^^^

Settings are read back as written. Bits outside the fields read 0. Settings act
in the core only after a commit (see the section on registers in :doc:`plan`).

=======  ==================  ======  =====================================  =========
Address  Name                Access  Fields                                 Reset
=======  ==================  ======  =====================================  =========
0x00     ID                  RO      32'h4544_4350 (release 5.0), 7:0       \-
                                     revision: 7:4 all-layer release, 3:0
                                     change in metal (1.1, 1.2, 2.0, 2.1,
                                     3.0, 3.1 and 4.0 read 32'h4544_4301,
                                     32'h4544_4302, 32'h4544_4320,
                                     32'h4544_4321, 32'h4544_4330,
                                     32'h4544_4331 and 32'h4544_4340)
0x01     CONTROL             RW      0 COMMIT (write 1 to commit, reads 0)  0
\                                    1 SNAPSHOT (write 1, reads 0)
\                                    15:8 TAG, committed with the
                                     settings. A write that sets COMMIT
                                     commits the TAG that it writes.
0x02     STATUS              RO      0 COMMIT_PENDING                       0
\                                    1 REFUSED (set by a refused commit,
\                                    cleared by the next accepted one)
\                                    2 SNAPSHOT_PENDING
\                                    3 CORE_RESET (core reset is asserted)
\                                    15:8 ACTIVE_TAG (snapshot)
\                                    16 SCAN_ACTIVE (snapshot), 1 while a
                                     scan is in progress, and from the
                                     first beat of a line that would
                                     start one to the end of its slot,
                                     also when that line proves to be of
                                     the wrong length
\                                    17 STRIP_BUSY (snapshot), 1 while a
                                     closed strip waits for the strip
                                     processor or is being processed, or
                                     while its last record waits for the
                                     record builder, and 0 while a strip
                                     only fills
0x10     SCAN_LENGTH         RW      19:0 lines in a scan (below 4 acts     1024
                                     as 4)
0x11     IDLE_CYCLES         RW      19:0 idle cycles after a line's last   65535
                                     beat that end a scan and close a
                                     strip early, plus 5 (6 to 9 at two
                                     lanes). Below 16 acts as 16.
0x12     SEARCH              RW      10:0 SEARCH_LO, 26:16 SEARCH_HI        0x07FD_0002
0x13     EDGE_THRESHOLD      RW      7:0                                    32
0x14     PREDICT             RW      2:0 PREDICT_K (0 acts as 1, 7 as 6)    0x0018_0003
                                     27:16 GATE_WIDTH, quarter pixels
0x15     NOTCH_LENGTH        RW      9:0 NOTCH_MIN_LENGTH                   0x00C8_0008
                                     25:16 NOTCH_MAX_LENGTH
0x16     NOTCH_DEPTH         RW      13:0 NOTCH_MIN_DEPTH                   0x0FA0_0028
                                     29:16 NOTCH_MAX_DEPTH, quarter pixels
0x17     CLASS               RW      9:0 CLASS_MARGIN, quarter pixels       0x05A2_8008
                                     19:12 STRONG_LEVEL
                                     27:20 WEAK_LEVEL
                                     30:28 RIDGE_WEAK (0 turns it off)
0x18     RIDGE               RW      4:0 RIDGE_SHIFT                        0x0006_0314
                                     10:8 CRACK_MIN (0 acts as 1)
                                     23:16 CRACK_MIN_LENGTH
0x19     CHIP                RW      7:0 CHIP_MIN_PIXELS (0 acts as 1)      4
0x1A     REACQUIRE           RW      11:0 REACQUIRE_LENGTH, lines (below    512
                                     NOTCH_MAX_LENGTH + 1 acts as
                                     NOTCH_MAX_LENGTH + 1)
0x20     LINES               RO      good lines since core reset            0
0x21     SCANS               RO      scans started since core reset,        0
                                     each counted at the last beat of
                                     its first good line
0x22     RECORDS             RO      records written to the queue, lost     0
                                     records included
0x23     LOST                RO      records dropped                        0
0x24     LINE_ERRORS         RO      lines of the wrong length              0
0x25     SATURATED           RO      strips cut by the deadline             0
=======  ==================  ======  =====================================  =========

Registers 0x20 to 0x25 and the snapshot fields of STATUS show the last snapshot.
They are 0 until the first snapshot completes, and keep their values through
``rst_n``.

Where requests meet
^^^^^^^^^^^^^^^^^^^

A commit reaches the core at most four ``clk`` cycles after ``reg_ack`` rises, so
a scan whose first beat is accepted later runs on it, unless a rule below defers
it.

=======================================  ============================================
Case                                     Outcome
=======================================  ============================================
Commit while a commit is pending         Refused: nothing is staged, REFUSED is set
Commit during a core reset               Pending until the core's reset ends, then
                                         taken at once
Core's reload after ``rst_n`` while a    The pending commit serves as the reload
commit is pending
Snapshot while a snapshot is pending     Ignored
Status read during a core reset          Last snapshot, CORE_RESET set
Settings written between commits         Only the value at the commit counts
Commit during a scan                     Taken at the first beat of the next line that
                                         starts a scan. Rows and lines of the earlier
                                         scan keep its settings
Commit after a scan ends, while a strip  Pending until the strip is closed early
holds its rows                           by an idle input (see IDLE_CYCLES) and
                                         processed, or until the next scan starts
Strip with rows of two scans             Chip and crack settings of the scan of the
                                         strip's line 0
Record queue full                        Record dropped and counted, lost record later
Strip handed over while the processor    Strip waits. The strip being worked on is
works on the other                       cut (saturated record) when the classifier
                                         starts a new strip in its buffer
Scan ends inside a strip                 The next scan's rows fill the rest of the
                                         strip, unless the input stays idle long
                                         enough to close it (see IDLE_CYCLES)
Scan ends while the processor works on   Processor finishes the strip, and the strip
its last strip                           port clocks stay on until it does
``reg_rst_n`` during a commit            Request dropped, the core keeps what it had
                                         or completes the copy it started
``rst_n`` during a commit                Shadow settings back to reset values, then
                                         the committed settings are reloaded
=======================================  ============================================
