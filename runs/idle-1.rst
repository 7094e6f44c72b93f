idle-1: the idle gap that ends a scan
=====================================

The plan gives the idle count that ends a scan as ``IDLE_CYCLES`` + 5 cycles at
four lanes and ``IDLE_CYCLES`` + 6 to + 9 at two lanes, by the input's pacing,
with a floor of 16 on ``IDLE_CYCLES`` (``doc/plan.rst``, "Scans"). These figures
had been read from the line sequencer and never run. ``make idle-sweep`` now
measures them on the RTL of commit 37e4d78, built twice with Verilator 5.046,
at ``LANES`` = 4 and ``LANES`` = 2. Every measured threshold equals the plan's.

What ran
--------

The testbench of ``checks/idle`` commits one ``IDLE_CYCLES`` value and checks
that its tag becomes active. It then repeats one trial per pause and gap. A line
with ``pix_tuser`` is followed by a second line, which has a pause of 0 to 7
cycles before its last beat. After a gap of G cycles comes a third line without
``pix_tuser``, and then the input stays idle until every scan has ended. The
record sink reads the scan end records and sorts each trial into one of two
outcomes:

* continued: one scan end of three lines, reason idle
* ended: a scan end of two lines, reason idle, then a scan end of one line in
  the next scan, reason idle

Any other set of records fails the run. G counts the cycles between the edge
that takes the last beat of the second line and the edge that takes the first
beat of the third, neither edge included. The testbench checks that the gap it
asked for was the one taken. G was swept from the effective ``IDLE_CYCLES`` + 2
to + 12, and the threshold is the first G that ends the scan. In every group
the gaps below the threshold continued the scan and those at or above it ended
it. At ``IDLE_CYCLES`` = 16 the sweep was repeated with a further pause of 1 to 5
cycles before beat 255, which moves the last beat against the word pacing.

Results
-------

First ending gap over the effective ``IDLE_CYCLES``, by the pause before the last
beat. At two lanes the value of the input's word pacing at the last beat's edge
is given in parentheses.

.. list-table::
   :header-rows: 1

   * - Lanes
     - ``IDLE_CYCLES``
     - Acts as
     - Pause 0 to 3
     - Pause 4
     - Pause 5
     - Pause 6
     - Pause 7
     - Plan
   * - 4
     - 0, 15, 16, 17, 100, 1500, 65535
     - 16, 16, 16, 17, 100, 1500, 65535
     - +5
     - +5
     - +5
     - +5
     - +5
     - +5
   * - 2
     - 0, 15, 16, 17, 100, 1500, 65535
     - 16, 16, 16, 17, 100, 1500, 65535
     - +9 (0)
     - +8 (1)
     - +7 (0)
     - +6 (1)
     - +7 (0)
     - +6 to +9

At four lanes the threshold is + 5 for every pause. At two lanes it depends on
where the last beat is when it is taken. With a pause of 0 to 3 cycles the beat
waits behind the one before it in the input stage, and the scan ends at + 9.
After a pause of 4 it is + 8. Once the input stage has drained (a pause of 5 or
more) the threshold is + 6 or + 7 by the word pacing alone. The extra pause before
beat 255 only shifts this pattern. Every value of 6 to 9 was seen, and no other.

Pauses inside lines never ended a scan. In each of the 14 runs one line paused
for ``IDLE_CYCLES`` + 100 cycles (at least 116) between beats 128 and 129, and
the next paused as long before its last beat. Both lanes gave one scan of three
lines, ended by the idle input after them.

.. code-block:: text

   idle-sweep: lanes 4 IDLE_CYCLES 100 early 0 pause 0 pace 1 gap 104 (+4): continued
   idle-sweep: lanes 4 IDLE_CYCLES 100 early 0 pause 0 pace 1 gap 105 (+5): ended
   idle-sweep: lanes 2 IDLE_CYCLES 65535 pauses of 65635 inside lines: scan continued
   idle-sweep: all thresholds as specified: +5 at four lanes, +6 to +9 at two (69 s)

The sweep ran 2,112 trials in 69 s on four jobs. No record other than scan ends
was produced, since the lines carry no edge.

Checks of the check
-------------------

``make idle-sweep-selftest`` runs ``IDLE_CYCLES`` 16 and 100 at both lanes and
judges them against figures one cycle short (+ 4, and + 5 to + 8). Both lane
counts fail as they must, while the true figures pass. Two mutated copies of
the line sequencer, outside the repository, were also run once through the
sweep at ``IDLE_CYCLES`` 16 and 100:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - idle count compared with ``>`` for ``>=``
     - thresholds + 6 at four lanes and + 7 to + 10 at two, 28 misses
   * - pauses inside a line counted as idle
     - the trial with pauses inside lines ended the scan in all 4 runs, which
       failed

What was not measured
---------------------

* ``IDLE_CYCLES`` above 65,535, up to the register's 1,048,575, and any value
  other than the seven in the table.
* A commit of a new ``IDLE_CYCLES`` during a scan, or between trials.
* Inputs paced otherwise than by pauses before beats 255 and 256, such as gaps
  spread through the line, and a host that holds ``rec_tready`` low.
* The early close of a strip by the idle input, which shares the count. Only
  the scan end records were read.
* Four-state simulation and any netlist. Gaps outside + 2 to + 12 were not swept
  one by one.
