Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below gives the failing case, its
severity, the fix or the reason for none, and the bench run, own check or flow run
that covers it. Bench runs are named by their plusargs (``test=NAME``), and flow
runs by their record in ``runs/``. Findings from later work on the specification
follow the review's own (D1 onwards) and got the same treatment. S1 to S6 are the
cases of a second review of the plan, made after the first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A record beat is held on ``rec_tdata`` while the host keeps ``rec_tready``
       high for two edges. With ``rec_tready`` registered before use, the beat is
       sent twice, or lost when the host drops ``rec_tready``. The same holds for
       ``pix_tvalid``.
     - Serious
     - The load enable of an AXI4-Stream edge stage is the one logic allowed
       between a pin and its flip-flop: ``pix_tvalid`` enables the input stage,
       ``rec_tready`` the two-entry output stage.
     - ``test=stress`` (random ``pix_tvalid`` gaps and ``rec_tready``, every beat
       counted once, records equal to the model's)
   * - R2
     - Toggle handshakes between the clock domains: ``reg_rst_n`` alone clears the
       request toggle and the core copies reset values; ``rst_n`` alone leaves the
       core on defaults while the register file shows a commit; a value written
       before the core copies it crosses uncommitted or torn.
     - Serious
     - Staging register at commit, second commit refused while pending,
       four-phase level request and acknowledge that are low on both sides after
       either reset, copy on the rising request, reload requested by the core
       when ``rst_n`` ends, status snapshots by the same handshake.
     - ``test=core_reset``, ``test=reg_reset`` (each reset alone in each cycle
       of a commit and of a snapshot, then the active tag and the counters
       read back), ``test=regs`` (refused commit)
   * - R3
     - A scan had no end and no clean start: its last rows waited for the next
       wafer, its last partial strip was never processed, its first rows were
       filtered with the previous wafer's lines or with SRAM never written since
       power-up, and a wrong-length line overwrote the oldest buffer before its
       length was known.
     - Serious
     - Scan-length and idle settings end a scan; rows outside the scan repeat its
       nearest line; three closing rows run beside the next scan's first lines or
       in flush slots; the partial strip is closed and processed; a wrong-length
       line ends the scan at the line before it, and the closing rows of such a
       scan never use the overwritten buffer (see D1).
     - ``test=scans`` (scan length not a multiple of 32, back-to-back scans with
       different edges, short and long lines), ``test=idle``, the four-state
       reset check ``reset_x_tb``
   * - R4
     - With ``k`` = 6, sections from zero and the edge at pixel 1000, the forecast
       is 191 pixels off after the warm-up, every later line is gated and the fit
       runs away, so no chip is classified for the rest of the scan.
     - Serious
     - All sections are loaded with the first edge, the gate stays open until the
       residual has stayed inside it for ``4 << k`` lines, rows before that are
       class none, and a gated run longer than the notch window re-acquires.
     - Model cases at ``k`` = 1 and 6 with a step between wafers, a sloping edge
       and a long gated run, run by ``test=scans``
   * - R5
     - A depth-first fill of a solid 32 x 40 region needs 640 stack entries, so
       the grower overflowed above about 16 x 16 and reported a saturated strip.
     - Serious
     - One step per visited pixel with marks set on discovery, a 64-entry stack
       whose overflow skips the push and flags the region, and a search for
       pixels next to the region when the stack empties, so the region is grown
       whole.
     - ``test=workload`` (32 x 40 chip and a serpentine region, records equal to
       the model's), ``test=saturate``
   * - R6
     - With a strip's port 0 clock behind the classifier's gate, the gate closes
       at wafer exchange while the processor still marks the last strip; behind
       the processor's gate, the classifier's writes to a light strip are lost.
     - Serious
     - Each strip's port 0 has its own clock gate, enabled when either user asks.
     - ``test=scans`` (scan ends while the processor works on its last strip),
       ``test=saturate``
   * - R7
     - The drawn outline of 3040 x 2200 um gave 40 to 43% starting utilization
       against the 55% target.
     - Serious
     - The outline follows from the first synthesis: scan-inserted cell area
       with taps over the core less macros and 5 um halos, at 55%.
     - Runs place-1 to place-3 reached 55.0%, but route-1 then overflowed
       global routing by 55,239 tracks. Route-2 routes at 24.8%, which stands
       in ``signoff/pending`` as a miss (``checks/floorplan``)
   * - R8
     - The west half of the street could not hold the filter array (about
       0.51 mm2 of cells against 0.47 mm2 of street).
     - Serious
     - The free slot moves into the line-buffer cluster, and the filter array
       also fills the back channels and gaps beside the line buffers, each at no
       more than 70% local density.
     - Runs place-3 (placement picture) and route-1 (congestion map: the
       overflow sat at the column-gap mouths and along the street beside the
       strip banks)
   * - R9
     - A record cut by ``rst_n`` between its beats leaves a one-beat packet.
     - Minor
     - Beat 0 carries the record type, a cut record is never completed, and
       :doc:`interface` tells the host to drop packets that are not two beats
       long.
     - ``test=core_reset`` (``rst_n`` between the two beats of a record)
   * - R10
     - Scan shift clocks the SRAMs with random controls.
     - Minor
     - The wrappers hold both chip selects inactive while ``scan_en`` is 1.
     - ``make check-scan``: a shift through all 16 chains of the routed
       netlist clocks every SRAM on both ports and finds no access while
       ``scan_en`` is 1, and its self-test fails on a ``csb0`` tied low
   * - R11
     - ``LANES`` = 3 is rejected although the requirements accept 2 to 4.
     - Minor
     - None. Three lanes need a 4-to-3 gearbox on both sides of the line
       buffers and, at 683 cycles a line, miss the 180 kHz rate. The block is
       built at 4, and 2 stays legal.
     - Elaboration of ``LANES`` = 3 stops on a missing module by design
   * - R12
     - Grid width and the cell estimate did not add up (3040.4 um against a
       3040 um die; units summing to 82,000 against 85,000).
     - Minor
     - Fixed in the plan. The outline is derived from synthesis.
     - Run place-3 in ``runs/``
   * - N1
     - Not taken: the 4.8 ns output budget timed from the clock pin, against a
       4.5 ns insertion delay, with a short early branch for the east stage.
     - \-
     - Port budgets count from the mean clock arrival at the registers, and an
       early branch would break sign-off's rule that port registers stay within
       300 ps (500 ps with macros) of that mean.
     - Sign-off ``clocks`` and ``slack`` checks, not run yet
   * - S1
     - A scan of 4,001 lines fills strip A with row 3999 and closes a one-row
       strip B with row 4000. The next scan's first row needs a strip, so A is
       cut after 512 cycles of processing and reported as saturated under a
       light load. Any scan length that is not a multiple of 32 does this.
     - Serious
     - Strips take 32 consecutive rows across scans, with a scan-start mark
       that no region, search or walk crosses, and close early only when the
       input stays idle after a line for the count that ends a scan
       (``IDLE_CYCLES`` + 5 cycles at four lanes).
     - ``test=stress`` (case strips: back-to-back scans of 33, 65 and 6 lines
       with a chip of about 200 pixels before each remainder, no saturated
       record, records equal to the model's)
   * - S2
     - A scan is one revolution, and acquisition lasts at least ``4 << k``
       lines from the first edge, so the first 256 lines at ``k`` = 6 are never
       classified and a chip there is never reported.
     - Serious
     - A scan must cover a revolution and an overlap of at least the
       acquisition plus ``REACQUIRE_LENGTH``, and each scan end record gives the
       first line classified with a tracked forecast, so the host can check the
       coverage.
     - ``test=stress`` and ``test=scans`` (scan end records with and without a
       tracked line, equal to the model's)
   * - S3
     - A chip strong on lines 30 and 31 and weak on lines 32 to 37 is cut by
       the strip boundary. Its part in the next strip has no strong pixel and
       no seed, so it is lost and the chip reads two lines long.
     - Serious
     - Weak pixels on an open line seed regions too, and a region that
       reaches an open line is reported whatever its size, with strong and
       open flags and its column ranges on its first and last lines. The
       interface gives the host's rule for joining the parts.
     - ``test=stress`` (case strips: strong part above and weak part below a
       cut, and the reverse, a region over a whole strip), ``test=workload``
       (the 32 x 40 chip reaches both open lines)
   * - S4
     - With ``k`` = 4 and a longest notch of 40 lines, a chip 100 lines long
       ends the gated run at line 41, acquisition loads the chip's own edge,
       and most of the chip and the good edge after it are class none.
     - Serious
     - After ``NOTCH_MAX_LENGTH`` gated lines the sections hold, so the
       forecast keeps the fit from before the chip, and only a run longer
       than ``REACQUIRE_LENGTH`` (new register, reset 512 lines) re-acquires.
     - ``test=scans`` (case hold: the 100-line chip is classified whole, and a
       run longer than ``REACQUIRE_LENGTH`` re-acquires)
   * - S5
     - After ``rst_n`` alone, the core's reload crosses the two clocks in 10 to
       15 cycles while ``pix_tready`` is already high, so a waiting line starts
       a scan on reset settings and the reload is deferred to the next scan.
     - Serious
     - ``pix_tready`` stays low until the reloaded settings are in the shadow
       registers.
     - ``test=core_reset`` (line offered across the reset, ``pix_tready`` low
       for at least 8 cycles after it, records of the committed settings),
       ``test=both_reset``
   * - S6
     - A record cut by ``rst_n`` after its first beat leaves that beat at the
       host, the next record joins it in a packet of three beats, and a host
       that drops packets which are not two beats long drops a good record.
     - Minor
     - The host keeps the last two beats of every packet and discards beats
       before them. The cut record is lost and is not counted.
     - ``test=core_reset`` (record cut between its beats, the next record
       kept and equal to the model's)
   * - D1
     - A wrong-length line is written into the buffer of the scan's last line
       minus 5 before its length is known. The first closing row of that scan
       needs that line, and a short line that is cut early also leaves a
       half-written buffer under a row that must be computed again.
     - Serious
     - Every input slot runs all 512 words, so a buffer is always read before it
       is overwritten, and the closing rows of a scan ended by a wrong-length line
       clamp to the scan's last five lines. After a short line ``pix_tready``
       stays low until its slot ends.
     - ``test=scans`` (short and long lines, records equal to the model's)
   * - D2
     - A closing row in a flush slot meets the first beat of the next scan, and
       either the camera is stalled for up to 512 cycles or the row is lost.
     - Serious
     - No buffer is written in a flush slot, so the slot is abandoned when a line
       arrives and the row is computed again beside that line.
     - ``test=scans`` and ``test=both_reset`` with the case ``short``: a scan
       ended by the idle timer is followed by a line about 200 cycles later,
       which abandons the flush slot of its closing row; records equal to the
       model's
   * - D3
     - The kit's SRAM model drives unknown data after every rising edge of its
       clock, read or not, so a wrapper that registers its output every cycle
       carries unknowns into the datapath.
     - Minor
     - The wrapper's output flip-flop loads only in the cycle after a read.
     - The bench's SRAM models drive unknown data in the same way; gate-level
       runs from random starts have not run yet
   * - D4
     - At two lanes the datapath keeps its four-pixel width and runs every
       second cycle, so the two-lane build saves no filter area.
     - Minor
     - None for now: the block is built and signed off at four lanes, and two
       lanes serve only a slower derivative.
     - The idle sweep (``make idle-sweep``, ``runs/idle-1.rst``) elaborates and runs
       ``LANES`` = 2; its area is not measured
   * - D5
     - The ridge orientation is written into every strip byte, but no unit and
       no record reads it, so the crack follower ignores the direction of a
       crack and two mutants of the orientation path change no output.
     - Minor
     - The crack record carries the orientation of its tip.
     - ``test=workload`` and ``test=scans`` (crack records equal to the
       model's)
   * - D6
     - ``rows_pending`` may fall before the last closing row has left the
       filter, so a commit taken when the core looks idle could change the
       classifier settings under that row (found by reading the RTL).
     - Minor
     - The core counts as idle only when no row is left in the filter or the
       classifier. An assertion in ``edc_top`` stops a simulation in which a
       row completes while the core counts as idle.
     - The assertion, in every bench run
   * - D7
     - A commit that waits for a scan start is copied at the first beat of the
       next scan, while the previous scan's three closing rows and the
       predictor's handling of its last line are still to come, so those use
       the new settings (found by reading the RTL).
     - Minor
     - The line sequencer keeps the settings of the last good line, and those
       of the last four scans by the two low bits of the scan number, both
       taken at the last beat of every good line. The edge locator's threshold,
       the predictor and the notch detector use those of the last good line,
       and the ridge filter and the classifier look up those of the row's scan.
       The search window is applied while the line arrives and keeps the
       shadow settings.
     - ``test=commits`` with the case ``closing``: a commit during a scan that
       the next one follows back to back, a stain in the three closing rows
       and a notch run that ends at the last line, both reported only on the
       earlier settings; records equal to the model's. It failed on the RTL of
       18e968f with "record 2 of source 2 differs" and passes since the fix.
   * - D8
     - A strip that holds rows of an ended scan and waits for the next scan or
       an idle close is not counted when the core decides that it is idle, so a
       commit in that window gives the strip processor new chip and crack
       settings for rows that were classified under the old ones.
     - Minor
     - The core is busy while the strip being filled holds rows, in the cycle
       of ``strip_ready``, and while the strip processor has a strip pending or
       in work. The strip processor takes the chip and crack settings of the
       scan that holds the strip's line 0, which the classifier notes with the
       strip, also for a strip that holds rows of two scans (see the section on
       strips in :doc:`plan`).
     - ``test=commits`` with the case ``waiting``: a commit after the closing
       rows, while their strip waits for the idle close, must still be pending
       20 ``reg_clk`` cycles later, and the strip's chip and crack, reported
       only on the earlier settings, give records equal to the model's. It
       failed on the RTL of 18e968f with "commit 1 of case waiting taken at
       once, although the core is busy" and passes since the fix.
   * - D9
     - Synthesis warns that ``region_grower`` can read entry 63 of its
       63-entry stack and that ``contour_predictor`` can read index 3 of its
       three sections.
     - Minor
     - The predictor's section index stops at 2 after the last section step,
       and the adder's operand is decoded from it so that every index value
       reads a section. The serial product reads the sections through
       zero-extended copies, because its bit index runs past bit 20 after the
       last product step (synthesis warned of this read once the first was
       fixed). The stack read stays as it is, at ``below - 1``, which never
       passes 62.
     - Checks bound into both modules by ``tb/bind_checks.sv`` fail a run in
       which such a read reaches a register that is used.
       ``python3 tb/run_checks.py`` runs every bench run with them. On the RTL
       of 18e968f every run whose lines have an edge read index 3 without using
       it, and since the fix no run reads past entry 2. Its ``--selftest`` sees
       each check of ``tb/bind_checks.sv`` fail on a fault put into a copy of
       the RTL. Synthesis of the fixed RTL warns only of the stack read.
   * - D10
     - The first row of a scan is never tracked, so its strip line holds only
       zeros, and a strip processor that takes neighbours across a scan-start
       mark gives the same records. No run through the ports can see the
       neighbour rule.
     - Minor
     - None in the design.
     - A check bound into ``strip_proc`` by ``tb/bind_checks.sv`` fails a run
       in which a step takes a neighbour, or the search takes a line, across
       a mark. The case ``closing`` of ``test=commits`` has a region with a
       search and a walk on the line above a mark. A strip processor that
       ignores the mark below a step gives the same records there, and the
       check fails the run.

Review of the banded floorplan
------------------------------

The banded floorplan, which the section Floorplan of :doc:`plan` described for
a while, was reviewed in the same way, from the requirements and that section
alone. The route-3 grid was then kept instead, because on the netlist with the
D7 to D9 fixes the banded floorplan left 3,366 gcell edges over capacity after
global routing (run fp-w1 in :doc:`../runs/floorplan-1`), so the findings stand
against the banded arrangement that ``flow/settings.tcl`` keeps, not against the
built block. The SRAM pin counts
come from the kit's LEF views and from the pins that the synthesized netlist
connects, and the geometry from the placed database of that floorplan. The
overflow figures come from a global route of that database on met1 to met4 with
30 congestion rounds.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The street must hold the pixel input, line sequencer, edge locator,
       predictor, notch detector, classifier, record path and register file.
       Their placed cells take about 195,000 um2, and those that keep a module
       name take 112,000 um2 alone, against 170,000 um2 of rows in the 66.46 um
       street. As placed, the street holds 68,000 um2 and the rest of its logic
       sits in the free slot and the north back channel (613 of the register
       file's 703 named cells, 419 of the edge locator's 462). The 32% counts
       0.57 mm2 of gaps and margins that have no rows, and the rows themselves
       run at 41%.
     - Serious
     - Size the street from its logic. At 32% it needs about 205 um, which
       makes the die about 3013 x 2250 um (6.78 mm2, 1.34:1), still inside
       7 mm2. Moving the predictor, edge locator, notch detector and register
       file into the free slot is the other way, if the filter array then fits
       the north back channel.
     - Not built: the grid was kept (runs fp-w1 and fp-w2)
   * - F2
     - Global routing of the placed database overflows by 9,046 (met2 6,857,
       met1 1,702, met4 335, met3 152), and 7,652 of it lies in gcells more
       than 7 um inside SRAMs, where met1 to met4 are blocked. 124 nets cross
       the strip A row through its SRAMs, 45 cross row 3 through line buffers
       2 and 3, and 47 cross row 4 through line buffers 1 and 4. As placed,
       674 nets cross the strip A row, whose gaps and edge margins give 899
       vertical tracks (610 on met2, 289 on met4 beside the straps), where the
       section plans for its 280 read nets. No module is held to its band:
       1,128 of the ridge filter's 3,025 named cells sit in the south back
       channel, and the strip processor's are split 2,212 in the south back
       channel, 612 in row 3, 601 in the street and 468 in the north back
       channel.
     - Serious
     - Hold each module to its band with placement regions once the bands are
       sized (F1), and give each SRAM row a crossing budget against the
       vertical tracks of its openings, checked on global routing.
     - Not built: the grid was kept (runs fp-w1 and fp-w2)
   * - F3
     - The 77 register port pins, ``reg_clk`` and ``reg_rst_n`` included, lie
       on met2 between x = 1547 and 2986 um over the north edge channel. That
       channel is 39.92 um high with 58 met3 tracks and already carries the 41
       nets of the line buffers' write bus (``p2_data``, ``p2_word``) across the
       die. Each register net must run along it to gap 2, gap 3 or the east
       margin before it can cross row 4. Global routing overflows horizontally
       in the channel by 51 between x = 1500 and 2250 um and by 853 inside line
       buffer 4 just below, and routes 12 register file nets through that SRAM.
     - Serious
     - Place the register port pins on the north edge over gap 3, where 80 um
       holds all 77 at about 1 um pitch, so that they drop straight down the
       gap, and count them in that gap's budget.
     - Not built: the grid was kept (runs fp-w1 and fp-w2)
   * - F4
     - The record queue (column 4, orientation N) turns its read port to the
       north back channel (``dout1``, ``clk1`` and one ``addr1`` pin, 34 pins),
       while its reader, the record output, is in the street. Those nets and
       the four port 1 pins on its east edge must go round the queue. The
       section counts the queue as a seventh read port of the filter array,
       which has six. The pin table is off for row 3 as well. Port 0 of row 3
       has 40 + 40 + 42 = 122 pins, because the 256x32 macro has ``clk0`` and
       four ``addr1`` pins on that edge, and port 1 of rows 3 and 4 has
       6 x 35 + 34 = 244.
     - Minor
     - Place the record output and the ``rec_*`` pins at the north side of the
       queue, on the east edge between y = 1533 and 1654 um (67 pins at
       0.68 um take 45.6 um), so that the queue carries the records across
       row 3 and only its pointers cross it.
     - Not built: the grid was kept (runs fp-w1 and fp-w2)
   * - F5
     - Figures in the section differ from the built floorplan. The die is
       3013 x 2110.72 um (6.36 mm2), the edge channels are 39.66 and 39.92 um
       rather than 32, the south back channel is 176.86 um rather than about
       165, and ``reg_clk`` and ``reg_rst_n`` are on the north edge (x = 1628.6
       and 2266.7 um), not on the south edge with the other clock and reset.
     - Minor
     - The section takes the built figures and places the register port's
       clock and reset with the register port.
     - Not built: the grid was kept (runs fp-w1 and fp-w2)

The rest of the pin table agrees with the LEF views and the netlist: 35 pins on
port 1 and 68 on port 0 of each strip bank, and 40 on port 0 of each line
buffer with its four tied mask pins. The clock, power and outline cases gave no
fault. The longest clock path runs from ``clk`` at gap 2 round the SRAMs to
``clk1`` of line buffer 5 at the east edge, 3,153 um, or 3,720 um through the
placed read clock gate. A chain of ``clkbuf_16`` every 600 to 900 um on met3
with that gate reaches the SRAM pin in 2.2 to 2.7 ns at ss, 1.60 V, 100 C with
the 5% late derate, below the 4.5 ns limit, and the OCV between two such
branches takes about 0.27 ns of the 0.7 ns skew. A resistive model of the met4
and met5 grid, fed only at the west and east ends of the met5 straps, gives at
most 20.8 mV on VPWR and 21.6 mV on VGND against 48 mV, with 146 mW in the
SRAMs and 143 mW in the cells (typical corner, activity 0.1, before the clock
tree). Every SRAM ring has 14 to 16 met4 to met5 vias on each net. These clock
and IR figures are estimates, and the SRAM Liberty is typical only. No clock
tree and no sign-off IR analysis were run for this review. The outline
(1.43:1, 6.36 mm2 against 7 mm2), pin edges and layers meet the requirements,
and the 55% starting utilization is a miss that the section states.

Review of the compact grid
--------------------------

The compact grid of release 1.1 (``grid_compact``) was reviewed from the
requirements and the section Floorplan of :doc:`plan` alone, with the kit's LEF
views of the SRAMs and cells for pin positions, pitches and sizes. The review
was arithmetic on those figures. No layout was run for it. The section was
then fixed, and the gaps were changed from three of 100 um to 90, 90 and 120 um
for G4 before the first build.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The width from the listed parts (four columns, three gaps of 100 um, two
       margins of 20.24 um) is 3072.88 um, not the 3072.34 um given.
     - Minor
     - The section gives the gaps as the flow puts them on the 0.46 um site
       grid (90.16, 90.16 and 120.06 um) and the die as the floorplan log
       gives it.
     - Floorplan log of the runs in :doc:`../runs/floorplan-2`; ``make
       check-floorplan`` (column gap)
   * - G2
     - Rows and the listed bands add up to 2133.54 um, not the 2137.92 um
       given, so an edge band is not 25.06 um.
     - Minor
     - The section gives the edge bands as built (27.32 and 26.98 um), after
       the flow raises R1 to the 6.9 um grid and ends the core on a whole
       row. The finding that no top edge lies 0.8 um above a 6.9 um multiple
       assumed a south band of exactly 25.06 um; the built top edges lie at
       449.30, 946.10, 1622.30 and 2119.10 um.
     - ``make check-floorplan`` (top edges on the 6.9 um grid)
   * - G3
     - Register pins "one every 1.15 um" lie on no met2 track, and 77 pins at
       that pitch do not span the stated range.
     - Minor
     - The section gives the pins' span only. The pin placer puts each pin
       on a met2 track.
     - Floorplan DEF of the runs in :doc:`../runs/floorplan-2`
   * - G4
     - The crossing table counted only release 1.0's nets with pins on both
       sides of a row. From the pin table alone, at least 139 nets must
       cross R1 and 217 cross R4, and up to 234 strip B nets and 318 strip A
       nets need gap 3 beside R2 and R3, against 320 tracks.
     - Serious
     - The table gives the bound for each opening from the pins and the
       expected placement. Gap 3 is widened to 120 um and gaps 1 and 2 are
       narrowed to 90 um, at the same width.
     - Global route of each run in :doc:`../runs/floorplan-2` (gap 3 at
       about 70% of its tracks in fc-5 to fc-7)
   * - G5
     - 12.2 mV is 0.76% of the 1.60 V rail at the slow corner, not 0.68%.
     - Minor
     - The section gives 0.76% of 1.60 V.
     - Sign-off's IR check of run release-2 (0.63%, 11.4 mV of 1.8 V)
   * - G6
     - The design's 4 m of wire is 40% of the met1 to met4 tracks in 1.3 mm2,
       so it does fit, and the reason given for missing 55% fails.
     - Minor
     - The section gives the overflow counts at 55% and where they lay.
     - :doc:`../runs/floorplan-1`
   * - G7
     - Four of the queue's read address bits and both ports' clock and
       address bits lie on the other long edge or a side, so "the read port
       faces the south edge channel" is wrong, and the pin table's port
       labels are off.
     - Minor
     - The section states which long edge and side carries which pins.
     - None needed beyond the text
   * - G8
     - The section quoted no skew for the clustered strips, and 12 to 16
       stages at 0.267 ns each could spread 1.07 ns.
     - Minor
     - The section quotes fp-w2's 0.36 ns of skew.
     - ``make check-clock`` in run release-2 (0.620 ns of skew over every
       sink)
   * - G9
     - R3 loses about 100,000 um2 of rows, which the section did not count.
       With release 1.0's cells it would run at 54%, above the street.
     - Minor
     - The section states that the placer passes R3's excess to the street
       and the back north channel and gives both densities.
     - Band report of each run in :doc:`../runs/floorplan-2`

The runs of :doc:`../runs/floorplan-2` then changed the built floorplan in three
ways that the reviewed section did not have: the gaps keep their rows but are
blocked for global placement (fc-1 and fc-2), gap 3 is 140 um and gap 2 70 um
(fc-5), and each mouth's blockage reaches 40 um under the SRAM corners (fc-5
and fc-6). The street grew to 259.66 um for the cells that the gaps no longer
hold. These change sizes and placement rules, not the slots, pins or clock
structure, and the section Floorplan of :doc:`plan` gives them with the runs
that led to them.

Cases that passed: the SRAM pin counts per edge, the pins per band, the
orientations and which gap faces which pins, the band and gap track counts,
every channel mouth (at most 35 nets per SRAM side in the edge bands against
36 met3 tracks, and 107 in the back bands against 118), the 6.9 um step rule
of every band, the outline's area and ratio, the placeable area and the street
density, the edge lengths for the pixel, record and register pins, the longest
clock branch (about 3,590 um), the strip clusters, and the straps over every
SRAM ring.

Review of the release 1.2 ECO
-----------------------------

The section "Release 1.2 ECO" of :doc:`plan`, with the parts of the plan and of
:doc:`interface` that it changes (the crack follower, the crack record, "Cracks
across strips" and the ID register), was reviewed from the requirements and that
text alone, before the ECO was built. The review worked cases through the text
and recomputed its figures. No simulation or layout was run for it. The text was
then fixed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Isolated weak ridge pixels at every other column of both open lines of
       a strip give 256 one-pixel parts, where release 1.1 sends nothing. At
       about ten cycles each, a strip that 1.1 finished close to its deadline
       can now be cut, and with the output held the queue of 64 records drops
       records. The section gave no bound.
     - Serious
     - The section bounds the cost (at most 512 parts a strip, about 5,000
       cycles against 16,384) and says that such a strip is reported as
       saturated and dropped records are counted, as in 1.1. The design is
       not changed, to keep the ECO to the smallest change. Listed in the
       README's known weaknesses.
     - Release 1.2: not covered by a case. Release 2.0: case ``many_parts``
       (512 one-pixel parts, 256 chip and 256 crack parts, every pixel of both
       open lines; the strip is cut and reported saturated within its deadline,
       the input never stalls) in ``test=stress``, and in ``test=queue`` with
       ``rec_tready`` held until the queue has dropped records of the strip,
       then the lost record's count and the saturated record checked. Seen to
       fail on a design that does not cut, one whose forecast wraps above 8191
       and one whose lost count stops at 63 (``make test-faults``)
   * - E2
     - A strip that holds the end of scan ``k`` (``CRACK_MIN_LENGTH`` 8) and
       the start of scan ``k+1`` (20) is processed on 8. A crack of 12 pixels
       inside it is sent and kept, but the same crack cut 8 + 4 by the strip's
       end is joined and then dropped against 20.
     - Medium
     - For a crack with a part on a scan's first 31 lines, the host takes the
       smaller of the two scans' values ("Cracks across strips" in
       :doc:`interface`). The model's join does the same.
     - Case ``waiting`` (a commit from 6 to 12 between scans; its second
       scan's part is judged on 6)
   * - E3
     - A crack that dips across a boundary and back gives three walks of 6
       pixels at a minimum of 8, so release 1.1 loses 18 pixels, more than the
       stated bound of 2 x ``CRACK_MIN_LENGTH`` - 2. One that zigzags along the
       boundary is lost at any length.
     - Medium
     - The interface says that 1.1 loses a cut crack whose walks are each
       shorter than the minimum, whatever its length.
     - Text only
   * - E4
     - Masking every load of ``crack_length`` would change any other reader
       of it, such as a read-back or a copy, while the reach bits stay set
       between walks.
     - Medium
     - None needed: ``crack_length`` feeds only the comparison that decides on
       a crack record, and its scan path keeps its own net. The section says
       so. The gates were later replaced by a limit register for timing (see
       the section), which takes the same loads.
     - Equivalence of the ECO's netlist with the patched RTL (run release-3)
   * - E5
     - The reset of the 26 new flops is not given. A reset in the middle of a
       walk could leave stale reach bits.
     - Medium
     - The flops have no reset, like the follower's other registers, in the
       RTL and in the netlist. Each tip restarts them, and the reach bits are
       read only when a walk ends, at least four cycles after its tip. The
       section says so.
     - Reset check in four states; rtl and equiv checks of the ECO's
       sign-off. No bench run resets the core while a walk is in progress
       (measured over all twelve runs and every reset case); listed in the
       README.
   * - E6
     - The release's repair rounds run over the whole block, so a release path
       that loses margin to the new loads gets a release cell resized or
       moved, which the ``[frozen]`` placement check fails.
     - Medium
     - The change's repairs hold every release cell and every net that the
       change does not touch. The release's ECO stage, which runs after it,
       repairs only pins over a limit.
     - ``[frozen]`` check of the ECO's sign-off (run release-3)
   * - E7
     - A chain of 786 flops that takes the 26 new ones grows to 812, so the
       scan shift grows by 25 cycles, not 26, and the chains are no longer
       balanced.
     - Minor
     - The section gives the growth and says that the chains are no longer
       balanced to one flop (33 or 34 cycles once the eight limit registers
       were added).
     - Scan shift check on the ECO's netlist (run release-3)
   * - E8
     - A part that touches the last line at radial indices 100 and 140 and a
       one-pixel part on the next strip's first line at 120 join, though no
       pixel of one touches the other.
     - Minor
     - None: the range test is kept, as for chips, and the interface says that
       it joins parts whose ranges touch.
     - Not covered by a case
   * - E9
     - A part whose neighbour's strip was saturated before the follower reached
       the crack, or whose neighbour's record the queue dropped, has nothing
       to join and is lost if it is short.
     - Minor
     - The interface says so, and that the saturated strip or lost record
       tells the host.
     - Case ``saturate`` (two parts in the cut strip are not sent)

Review of the spare cells and revision field
--------------------------------------------

The section "Spare cells and the revision field" of :doc:`plan`, in the form that
run r20-1 placed (56 groups of one mix, covered from the first global placement
to 140 um and 300 um), was reviewed from the requirements and that text alone.
The review worked eight cases through the text with figures from the kit's
Liberty and LEF files, and searched the two-cell forms of a carry. No flow or
simulation was run for it. The section and the flow were then changed as the
table says, and runs r20-2 to r20-9 placed the pool again (``runs/spares-1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Release 1.2's change (about 480 gates of the spare kinds and 34 flops)
       said to fit the near groups. A register reaches only about two groups
       within its legs (36 gates, 4 flops), and even 500 um of street holds 18.
     - Serious
     - The section says that a change of that size is all-layer, and sizes the
       pool for fixes of about 30 gates and 4 flops near any register.
       ``check-spares`` counts what lies within reach of each near register.
     - ``check-spares`` (runs r20-3 and r20-9: median two groups of each kind)
   * - R2
     - The chip-join fix's carries: an a21oi_1 and an o21ai_1 cannot form a
       carry, a 6-bit add needs 11 XORs (44 for four adders, not 24), and 44
       XORs at two a group lie far beyond one register's reach. The base
       registers need load enables.
     - Serious
     - Carries by multiplexer, the fix counted again (44 XORs, 32 multiplexers,
       4 NANDs, 4 inverters, 12 flops), and six join groups with those kinds
       placed first beside the region grower's range and base registers. The
       RTL keeps release 1.2's join, as planned.
     - ``check-spares`` counts the kinds within 125 um of those registers
       against the needs (run r20-9: 54 XORs, 39 multiplexers); its self-test
       removes the join groups
   * - R3
     - Two 140 um legs cost 1.08 to 1.15 ns at ss, not 1.0, and the spare's own
       stage 0.23 to 0.30 ns more. Nothing keeps that slack on the near paths.
     - Medium
     - The section gives the cost of the worst leg (about 1.5 ns) and says that
       a fix on a path with less slack uses a buffer of the group or a closer
       group.
     - Not covered: no trial change in metal was run, and the near paths' slack
       was not counted
   * - R4
     - A cell lies up to 22 um from its group's centre, and registers moved
       after the groups were placed, so distances to cells passed the limits.
     - Medium
     - Groups are placed after the timing-driven placement, distances are
       measured to group centres, the leg estimate adds the half group, and the
       cover leaves 10 um for legalization.
     - ``check-spares`` (run r20-1 failed it with 240 near registers over 140 um;
       runs r20-3 and r20-9 pass)
   * - R5
     - A new flop on the strip processor's gated clock loads a leaf: 9 to 24 fF of
       wire takes a clkbuf_8 leaf from 150 ps to up to 190 ps of slew at tt.
     - Medium
     - A clkbuf_4 in each general group gives a new flop a leaf of its own,
       driven from the leaf buffer's input net, as release 1.2 did.
     - Not covered: no trial change was run
   * - R6
     - Hold at ff from a neighbour to a spare flop passes on one leaf (+0.17 ns)
       and fails across leaves more than 0.17 ns apart. Joining a chain moves
       three wires, not two.
     - Medium
     - A delay cell in each general group, the rule that a flop takes the leaf of
       the flops that it exchanges data with, and three wires in the text.
     - Not covered: no trial change was run
   * - R7
     - A long new leg ending on an existing gate can break the antenna rule
       (about 62 um of met3 on an unprotected input), and the group's diodes
       stand at the other end.
     - Medium
     - The section gives the order of repair: route low and climb near the
       driver, or a diode at the spare's end, else the router's repair.
     - Not covered: no trial change was run
   * - R8
     - If synthesis passed the tie cells' constants into the read multiplexer,
       moving a wire would change nothing, and repair could remove the ties.
     - Serious
     - The synthesized netlist reads each tie net into the multiplexer; the flow
       marks the cells and nets don't-touch. ``check-spares`` holds each bit's
       driving pin to the RTL's revision.
     - ``check-spares`` (run r20-9) and its self-test, which moves one bit's wire
       to the other pin. No gate-level run of a rewired netlist was made
   * - R9
     - Tie nets without don't-touch could be split by repair, and the npc.2
       spacing covered only the pool's tie cells.
     - Medium
     - Every spare cell and net is don't-touch, and every conb_1 is padded at
       each legalization.
     - ``check-spares`` (ties of ten or fewer inputs) and sign-off's drc (run
       r20-3 and the release run)
   * - R10
     - The street's density with the pool was not given against the 51% that
       run fc-4 found tight, and the text said 34 and 35 groups.
     - Medium
     - The section gives the street's fill: 51.1% of logic in release 1.1, and
       51.2% of logic and 1.15% of spares in release 2.0.
     - Runs r20-3 and r20-9 (``runs/spares-1.rst``), and the clock figures of
       the release run
   * - R11
     - A group spans two tap rows and often a met4 strap, whose vias crowd its
       pins.
     - Minor
     - Groups are laid out round the taps. They are not kept clear of straps.
     - Sign-off's routing and drc checks; not covered for a later change's access
   * - R12
     - The check reported nearest cells only and no capacity, and a glob
       ``spare_*`` under ``except`` would free every spare from a frozen check.
     - Minor
     - The check fails on distance, mix, tie, join and revision misses and counts
       capacity. A later change lists its spare cells by name.
     - ``check-spares-selftest``
   * - R13
     - Figures: 112 flops, 4.8 uW each, 1.0 ns called a tenth of the period, and
       which layers a change in metal may alter.
     - Minor
     - Figures corrected (124 flops on r20-9, 0.60 mW in all) and the layers
       given (mcon and above).
     - None needed
   * - R14
     - The text did not say how the tied spare flops pass the checks of
       unconstrained endpoints and the chains.
     - Minor
     - The section says that they are untimed with a constant clock; the
       floorplan check counts them apart from the chains.
     - Flow stages and sign-off's constrained check (runs r20-3 and r20-9),
       floorplan check

Review of the release 2.1 change in metal
-----------------------------------------

The section "Release 2.1: the chip join by radial index" of :doc:`plan`, as first
written, was reviewed from the requirements, that section and the spare-pool section
alone, with figures from the kit's Liberty and LEF files. The review worked the cases
below through the text and ran nothing of the design. The answers come from the
change's first sign-off (``build/signoff/edc_eco``, on the layout of run eco21-2),
the change's own checks, and the release run release-6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The longest new path (base register, carry 1, four carry multiplexers, sum
       XOR, record multiplexer) was not budgeted: 4.6 to 6.0 ns at ss against
       about 8.1 ns, since a mux2_1 costs 0.72 to 0.88 ns a stage. A delay cell or
       multiplexer as a reach buffer adds 1.3 or 0.75 ns.
     - Serious
     - No change to the assignment. The run times it: the worst path through a
       spare cell at ss is exactly that chain, from ``spare_g02_sdfxtp_1_0`` through
       five multiplexers (one as a buffer) to record bit 87, 5.46 ns from the
       register's output, slack +1.139 ns. Setup over the block is +0.838 ns
       (release 2.0: +0.840).
     - ``make eco-spare-paths`` and sign-off slack (first sign-off and release-6)
   * - S2
     - Hold across leaves: the hit and load flip-flops are 700 um apart on
       different leaves, and ``look_base`` may be on another leaf than the base
       registers. A later capture leaf by 0.16 to 0.21 ns at ff would fail hold.
     - Serious
     - No change: the legs' wire delay covers the skew. The worst hold through a
       spare cell at ff is +0.346 ns, and hold over the block is +0.381, +0.144 and
       +0.063 ns at ss, tt and ff in both modes, as in release 2.0. The new clock
       pins' slew stays within the tree's bound (``check-clock``).
     - ``make eco-spare-paths``, sign-off slack, ``check-clock`` on the change
   * - S3
     - A part that spans 256 radial indices or more gets fields that name the
       wrong index, and the section did not say so.
     - Serious
     - :doc:`interface` ("Chips across strips") gives the limit and the rule: where
       ``M - m`` is 256 or more, take ``m`` to ``M`` as the range, which can join
       parts that do not touch. No flag is added, since a change in metal has no
       record bit to spare.
     - The model's join test of a made-up 300-index part in case ``split_chips``;
       no RTL case holds such a part (listed)
   * - S4
     - The 700 um hit legs break the antenna rule on the load flip-flop's D unless
       the diode counts (ratio 7044 against 2774 with one diode_2), and the pool's
       rule of thumb climbs the wrong way.
     - Serious
     - A diode of the pool at each load flip-flop, and the router's antenna cure
       held to metal bridges (no diode cell). The flow's antenna check and
       sign-off's passed on the change.
     - Sign-off antenna (first sign-off and release-6); the flow's
       ``check_antennas`` in the stage
   * - S5
     - The comparisons asked for 5 XORs from two groups that hold 4, and the first
       estimate's 32 multiplexers should be 28.
     - Minor
     - The table gives the gates as built (4 XORs and, for the fifth bit, a NOR and
       an AND-OR-invert), and the counts against the estimate.
     - ``check-spares`` on the change, which lists the spares used by group
   * - S6
     - The 16 new flip-flops are outside the scan chains, so the change's logic and
       the record bits it feeds are not controllable by scan.
     - Minor
     - Kept out, and stated with the cost in the plan. Not covered.
     - Not covered (listed in the README)
   * - S7
     - The change's sign-off configuration, its exceptions and the patched RTL's
       revision for ``check-spares`` were not described.
     - Minor
     - ``signoff/edc_eco.toml``: ``[frozen]`` keeps base layers, placement,
       ports, pins, pin order, outline and clock tree, with only the 16 clocked
       spare flip-flops excepted, and met5 and via4 held. No ``[[allow]]`` row was
       needed; structure passed. ``check-spares`` reads the patched RTL.
     - Sign-off frozen, equiv, rtl and structure; the bench's ID check
       (32'h4544_4321); ``check-spares`` with the change's table
   * - S8
     - The change's nets are rerouted whole, so a tie net could lose an unused
       spare's input and the 10 leaf nets move their sinks' latency.
     - Minor
     - Kept: ``check-spares`` finds every free spare input still on its own tie
       net, and ``check-clock`` holds insertion and skew over all sinks. Routing
       only new branches of a changed net was not tried.
     - ``check-spares`` (0 free inputs off their tie nets), ``check-clock``
   * - S9
     - No cycle count from a row's take to ``busy`` falling.
     - Minor
     - The section gives it: the base loads at the end of cycle ``t + 3``, while
       ``look_valid`` still holds ``busy``.
     - Equivalence of the change's netlist with the patched RTL, and the bench on
       the patched RTL and the routed netlist (gatesim 24 of 24)
   * - S10
     - Line pairs at the first and last strips of a scan: handled, as the
       arithmetic does not depend on the strip's place, but not tested.
     - Note
     - None.
     - Not covered by a dedicated case
   * - S11
     - The join groups are nearly used up, and the last attempt with no net held
       reroutes release nets.
     - Note
     - The stage plans at most three times and reports what it set aside and gave
       back. The last attempt moved 238 untouched nets (listed).
     - ``checks/eco/untouched.py``, ``runs/eco21-1.rst``
   * - S12
     - A record multiplexer pin shared between two record types would change the
       other record as well.
     - Note
     - The stage takes over a pin only where the field's cone reaches the record
       register's input alone, or through the shared inverter.
     - Sign-off equiv and rtl, the cases' comparison with release 2.0
       (``make eco-cases-check``)

Faults found after release 2.1
------------------------------

Two faults of releases 2.0 and 2.1 lose records on legal input. They were found with
inputs at the block's ports, not by a review of the plan, and are mended in the sources
of release 3.0 (``runs/release30-1.rst``). Each has cases that fail on release 2.1's RTL
and pass on release 3.0's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The strip processor read lines ``l-1``, ``l`` and ``l+1`` at one word address,
       so where two adjacent lines have different window bases it took pixels 4 apart
       as neighbours and missed true ones, in the grower's steps, its search after a
       skipped push and the follower's walk. A chip and a crack across a base step
       inside a strip gave no record.
     - Serious
     - Neighbours on lines ``l-1`` and ``l+1`` at the same radial index, counted only
       inside that line's window; the search bounded by radial indices (:doc:`plan`,
       "Strip processor").
     - Cases ``shifted_lines`` and ``eccentric_parts`` (run ``scans``); the model's
       neighbourhood; three older cases' records
   * - F2
     - The classifier's idle close and the lost record took SCANS less
       ``scan_active``, one too low in the slot of a wrong-length line that would
       start a scan. After such a line right after reset, no strip closed early and a
       commit stayed pending; a lost record between scans carried the scan before.
     - Serious
     - Both take the line sequencer's own scan number, which only scan starts and ends
       move.
     - Cases ``short_first`` (run ``rescan``) and ``lost_between`` (run ``queue``)

Fault found after release 3.0
-----------------------------

One fault of release 3.0 cuts strips on legal input. It was found with inputs at the
block's ports, and is mended in the sources and, as release 3.1, in the metal layers of
release 3.0's layout (``runs/release31-1.rst``). Its case fails on release 3.0's RTL and
passes on release 3.1's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F3
     - The search after a skipped push took the upper bound of a region with a pixel
       at radial index 2047, word 512, as the signed word -512, so it tested none of
       the region's words or never ended a line. Most such strips were cut at their
       deadline with a saturated strip record and no chip record, and a region that
       fills its strip was reported in parts.
     - Serious
     - A line of such a search ends only at the end of its window (:doc:`plan`,
       "Region grower").
     - Case ``last_index`` (run ``saturate``); the equivalence check of the routed
       netlist against the RTL

Fault found after release 3.1
-----------------------------

One fault of releases 3.0 and 3.1 splits or loses regions on legal input. It was found
with inputs at the block's ports, and is mended in the sources of release 4.0, which is
laid out anew (``runs/release40-1.rst``). Its two cases fail on release 3.1's RTL and
pass on release 4.0's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F4
     - The search after a skipped push started a line whose first tested word is word
       0 at that word, with the left context of lines ``l-1`` and ``l+1`` cleared.
       Where one of those lines has a base a word or more lower, the pixel just left
       of the line's word 0 lies inside its window and is the up-left or down-left
       neighbour of column 0, and the search never read it. A region whose tail joins
       it only there came out as two chip records, or its weak tail was lost. The
       flush at the right end read no words of those lines either.
     - Serious
     - A line whose first tested word is word 0 starts at word -1, and a line whose
       last tested word is word 63 ends at word 64. There only the words of lines
       ``l-1`` and ``l+1`` are read (:doc:`plan`, "Region grower").
     - Cases ``corner_tail`` (tail below the block) and ``corner_tail_above`` (weak
       tail above, region seeded far from it), run ``scans``; fault
       ``corner_context`` (``make test-faults``). No case reaches the right end,
       since column 255 is classified only where the base is held at 1792.

Fault found after release 4.0
-----------------------------

One fault of every release up to 4.0 loses notch records on legal input. It was found
with inputs at the block's ports, and is mended in the sources of release 5.0, which is
laid out anew (``runs/release50-1.rst``). Its cases fail on release 4.0's RTL and pass on
release 5.0's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F5
     - The edge locator took the good flag and context of each line into one register
       at its end and read them seven cycles later, when the line's result left. A
       short line sent right behind a scan's last good line, ending within those
       seven cycles (1 to 3 beats at four lanes, 1 beat at two), overwrote them, so
       the good line never reached the predictor or the notch detector, and a notch
       run that it ended was not reported.
     - Serious
     - Only the end of a good line enters the edge locator's delay line and its
       context register (:doc:`plan`, "Edge locator"). The other units that hold a
       line's, row's or strip's context from one event to a later stage were read
       for the same cause, and none has it.
     - Cases ``short_behind_1``, ``short_behind_2``, ``short_behind_3`` and
       ``short_behind_pair`` (run ``scans``), ``short_behind_1`` at two lanes
       (``make bench-two-lanes``); fault ``short_behind`` (``make test-faults``)
