.. ============================================================================
.. interface.rst    Blida-TPE behaviour at the ports and registers
.. ============================================================================

=================================
Blida-TPE interface
=================================

1. Design
=========

Blida-TPE drives four NAND flash devices, one per site, at one vector per
``pat_clk`` cycle, compares what each device returns with the expected data,
and logs mismatches as 64-bit records in a capture log of 4096 records. A host
configures the chip, loads the patterns, starts and stops the sites and reads
the log over a byte-wide link, which also streams the addresses of failing
pages. This document states what is seen at the ports and registers. The
formats, codes and register addresses are those of the specification, whose
sections are cited where a format is not repeated here.

Where two requests can meet, section 9 gives the outcome or states that the
order is free. A testbench checks every outcome given here and accepts any of
the orders that are stated to be free.

2. Pins
=======

2.1 Signal pins
---------------

The 66 signal pins are listed in the following table. N stands for the site
number 0 to 3. Every output drives a 10 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 8 22 36

   * - Port
     - Dir.
     - Width
     - Edge
     - Pad cell
     - Function
   * - ``siteN_cle``
     - Out
     - 1
     - W (0, 1), S (2, 3)
     - IOPadOut30mA
     - CLE of site N, timed against ``drv_clk``
   * - ``siteN_ale``
     - Out
     - 1
     - W, S
     - IOPadOut30mA
     - ALE of site N, timed against ``drv_clk``
   * - ``siteN_dq[7:0]``
     - In/out
     - 8
     - W, S
     - IOPadInOut30mA
     - DQ of site N. Driven against ``drv_clk``, sampled on ``ret_clk``
   * - ``drv_clk``
     - Out
     - 1
     - W
     - IOPadOut30mA
     - Forwarded copy of ``pat_clk``, reference of the drive pins
   * - ``ret_clk``
     - In
     - 1
     - W
     - IOPadIn
     - Return clock from the pin electronics, reference of the DQ inputs
   * - ``host_clk``
     - In
     - 1
     - E
     - IOPadIn
     - Host link clock, 100 MHz
   * - ``host_rxd[7:0]``
     - In
     - 8
     - E
     - IOPadIn
     - Inbound byte. Scan inputs of chains 0 to 7 in ``shift``
   * - ``host_rx_valid``
     - In
     - 1
     - E
     - IOPadIn
     - Inbound byte valid
   * - ``host_tx_clk``
     - Out
     - 1
     - E
     - IOPadOut30mA
     - Forwarded copy of ``host_clk``, reference of the outbound bytes
   * - ``host_txd[7:0]``
     - Out
     - 8
     - E
     - IOPadOut30mA
     - Outbound byte. Scan outputs of chains 0 to 7 in ``shift``
   * - ``host_tx_valid``
     - Out
     - 1
     - E
     - IOPadOut30mA
     - Outbound byte valid
   * - ``pat_clk``
     - In
     - 1
     - N
     - IOPadIn
     - Pattern clock, 100 MHz in ``func``, 25 MHz in ``shift``
   * - ``rst_n``
     - In
     - 1
     - N
     - IOPadIn
     - Chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - In
     - 1
     - N
     - IOPadIn
     - 1 selects the test clocking and resets, 0 in normal use
   * - ``scan_en``
     - In
     - 1
     - N
     - IOPadIn
     - Scan shift enable, 0 in normal use

2.2 Supply pins
---------------

The 20 supply pads are listed in the following table. The six VDD and six VSS
pads are the only feeds of the core grid.

=========  =====  ============  ========================================
Supply     Pads   Pad cell      Edges
=========  =====  ============  ========================================
VDD        6      IOPadVdd      2 north, 2 south, 1 west, 1 east
VSS        6      IOPadVss      2 north, 2 south, 1 west, 1 east
IOVDD      4      IOPadIOVdd    1 per edge
IOVSS      4      IOPadIOVss    1 per edge
=========  =====  ============  ========================================

2.3 Pin states
--------------

The states of the pins outside a running pattern are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Pins
   * - Site stopped, or from the first cycle after its stop, halt or reset
     - ``siteN_cle`` 0, ``siteN_ale`` 0, ``siteN_dq`` released (not
       driven), data register 0. ``drv_clk`` keeps running.
   * - Host domain in reset, or no frame to send
     - ``host_tx_valid`` 0. ``host_tx_clk`` keeps running.
   * - ``test_mode`` 1, ``scan_en`` 1
     - Scan shift. ``siteN_dq`` released (output drivers off) while
       ``scan_en`` is 1. ``host_rxd`` feeds the chains and ``host_txd``
       shows their ends. No other output has a defined value.

3. Site operation
=================

3.1 Patterns
------------

Each site executes 64-bit microinstructions from its own pattern memory of
512 words. The microinstruction format, the flow, source, address and
generator codes and the delay-slot rule are given in the specification,
section 2.2. The host loads the memory with LOAD packets, or WRITE packets to
the pattern addresses, while the site is stopped and not busy. A WRITE to a
pattern word writes its data zero-extended to 64 bits.

A START for the site reads the word at ``SITE_START_PC``, clears the loop
counters, the address counters and the data generator, and issues the first
vector two cycles after the start reaches the engine. The site then issues
exactly one vector per ``pat_clk`` cycle, through repeats, jumps and loops,
until an END instruction, a STOP or a halt. Each vector sets CLE, ALE, the DQ
data byte and the DQ output enable on the ``pat_clk`` edge that issues it
(specification, section 2.3).

3.2 Compare and round trip
--------------------------

A vector with ``strobe`` set compares the byte returned by the device with
its data byte under its ``mask``. The returned byte is sampled on every
rising ``ret_clk`` edge and passed through an 8-entry return FIFO, whose read
side starts once it sees 2 entries after a reset and then reads one entry on
every ``pat_clk`` cycle. The strobe of a vector issued R cycles earlier meets
the entry read in the current cycle, where R is ``SITE_ROUND_TRIP`` (1 to 32).
R counts the device's delay and the FIFO's own latency, which is 4 to 5
``pat_clk`` cycles by the phase of ``ret_clk``. With a device at the pins the
shortest round trip that calibration can find is therefore about 5, and R = 1
to 4 serve only for tests without a device.

R is found by calibration after every reset that touches a return FIFO,
which is ``rst_n``, the pattern-domain soft reset and the return-domain soft
reset. While the return domain is in reset, and until the read side starts
again after the release, every strobe is compared with the byte 0x00.

``RET_SLIP`` in ``SITE_STATUS`` is an early warning of ``ret_clk`` drift. It
stays clear while the drift since the calibration is less than one cycle. It
may set once the drift reaches one cycle, while every read is still correct,
and the reads stay correct up to a drift of two cycles either way. The host
calibrates again when the flag is set (specification, section 3.1).

3.3 Pages
---------

A vector with ``mark`` set starts a new page. It pushes the row counter
(before the vector's own address operation) into the site's 4-entry
page-address queue. When its stage reaches the compare, the open page closes
and the next address leaves the queue and becomes the open page. The first
mark of a run closes no page. At a round trip of R a page must be at least
ceil(R/4) vectors long, which is 3 vectors at R = 9 and 8 vectors at R = 32
(specification, section 11). A mark that finds the queue full is dropped and
sets ``PAGE_OVERRUN``.

4. Records and the capture log
==============================

4.1 Record formats
------------------

Records are 64 bits, with the kind in bits 63:61 and the site in bits 60:59.
The kinds RUN, FAIL, PAGE, START, STOP and HALT and their fields are given in
the specification, section 3.4.

4.2 Record order of a site
--------------------------

Every run of a site writes, in this order: a START marker, then its RUN and
FAIL records (normal mode) or PAGE records (page-level mode), then the
records of its stop or halt token, which end the run. A failing strobe
writes the open run (if its length is not zero) and then its own FAIL
record. The token writes the open run as a RUN record in normal mode, closes
the open page in both modes (a PAGE record in page-level mode if the page has
a failing strobe), and then writes exactly one STOP or HALT marker.

A site enters page-level mode when a page closes while its record count, as
it stands after the edge at which the closing stage is taken into C1, is
above the ``SITE_T1`` value of that cycle. The open run is then written as a
RUN record, and the marked vector's own strobe already counts in page-level
mode. The site stays in page-level mode until the log is cleared.

4.3 Record path
---------------

The records of a strobe are registered at the site's output (stage C3) and
enter the site's merge queue three cycles after the strobe meets its return
sample. The earliest grant into the log, at which W counts the record,
follows one cycle later. The
latencies are listed in the following table, for a vector issued at edge i
with a round trip R.

================================================  =============
Event                                             Edge
================================================  =============
Vector issued                                     i
Its stage meets the return sample (C1)            i + R
Its records in C3, its drain entry buffered       i + R + 2
Its records in the merge queue                    i + R + 3
Earliest grant of a record                        i + R + 4
================================================  =============

The merge queue holds ``MERGE_DEPTH`` = 4 records. Because every requesting
queue is served in every cycle, a queue never holds more than 2 records, so
``QUEUE_OVERFLOW`` never sets while ``T2`` is legal.

The running bit of a site (``STATUS`` bits 11:8, ``SITE_STATUS`` bit 0) is 1
from the edge at which the site samples a start to the edge at which its last
vector issues. The busy bit (``STATUS`` bits 15:12, ``SITE_STATUS`` bit 1) is
1 from the same edge until the stop or halt marker has left C3, so it is also
1 while the site runs.

4.4 The interleaved log
-----------------------

The global write count W (``WRITE_COUNT``) places record n in bank n mod 4 at
address n div 4, and the host reads record n at address 0x8000 + n. In every
cycle the allocator gives the requesting merge queues the slots W, W+1 and
onward, one each, in a rotating order that starts at queue ``rotate``.
``rotate`` is zero after a reset and after a log clear, and moves on by one in
every cycle in which at least one record is written. Records of one site
appear in the log in their own order. Records of different sites written in
the same cycle appear in the rotating order, so the interleaving of the sites
depends on the cycles in which their records arrive.

A read of record n is posted beside the banks. It completes in the first
cycle in which bank n mod 4 takes no record, at the latest when the sites
stop or halt. A read of record n for n below W, with W read before the READ
is sent, returns the record. The log is not cleared in memory, so a location
that has not been written since the last log clear returns what it held
before.

5. Capacity and drain
=====================

5.1 Thresholds
--------------

The capacity limits are listed in the following table. The largest legal
values are derived in section 9 of the specification. A write of ``T2`` or
``DRAIN_T`` whose 32-bit data is above its largest legal value (3929 or more,
1004 or more) leaves the register unchanged and sets ``LIMIT_REFUSED`` in
``STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Register
     - Reset value
     - Effect
   * - ``SITE_T1``
     - 4095
     - Page-level mode for the site from the first page that closes while its
       record count is above T1
   * - ``T2``
     - ``T2_MAX`` = 3928
     - Halt while W is above ``T2``
   * - ``DRAIN_T``
     - ``DRAIN_T_MAX`` = 1003
     - Halt while the write-side fill of either drain FIFO is above
       ``DRAIN_T``

5.2 Halt
--------

The halt is a level, shown in ``STATUS`` bit 0. While it is set, every
running site stops within 5 cycles and writes its HALT marker, and every
start is refused, sets ``START_REFUSED`` in ``STATUS`` and writes no marker.
If W first exceeds T2 at edge e, the last vector of every site issues at edge
e+3. The reserve above ``T2_MAX`` holds every record that can still appear,
so ``LOG_FULL`` and ``QUEUE_OVERFLOW`` never set while ``T2`` is legal. The
reserve above ``DRAIN_T_MAX`` holds every drain entry of patterns whose pages
are long enough for their round trip (section 3.3).

The halt falls two cycles after its cause is gone, which is a log clear, a
raised threshold or a drained FIFO. After a capacity halt the host reads the
log, clears it with CMD_CLEAR bit 4 and starts the sites again once the halt
bit reads 0. After a drain halt the host lets the drain bring the fill back
to ``DRAIN_T`` or below.

Release 1.1 gives the cause in the same ``STATUS`` read. The two cause bits
are registered at the same edge as the halt, from the same comparisons, as
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bit
     - Name
     - Set while
   * - 0
     - halt
     - Bit 6 or bit 7 is set, in every cycle
   * - 6
     - ``HALT_LOG``
     - W is above ``T2``
   * - 7
     - ``HALT_DRAIN``
     - The write-side fill of either drain FIFO is above ``DRAIN_T``

Each bit falls two cycles after its own cause is gone. A log clear ends
``HALT_LOG`` alone, a raised ``DRAIN_T`` or a drained FIFO ends
``HALT_DRAIN`` alone, and the halt falls with the last of them. Release 1.0
reads 0 in bits 6 and 7.

Release 1.2 also keeps the history of each cause and gives the release in
``STATUS``, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bit
     - Name
     - Value
   * - 16
     - ``HALTED_LOG``
     - 1 from the cycle after one in which bit 6 is 1, until a CMD_CLEAR
       with bit 5 set
   * - 17
     - ``HALTED_DRAIN``
     - 1 from the cycle after one in which bit 7 is 1, until a CMD_CLEAR
       with bit 5 set
   * - 23:20
     - ``REVISION``
     - 2 in every read

A READ of ``STATUS`` with bus cycle k (section 6.4) returns bit 6 as it is in
cycle k+1. It returns bit 16 at 1 exactly when bit 6 is 1 in at least one
cycle from the last clear to cycle k, where the last clear is the bus cycle
of the last CMD_CLEAR with bit 5 set or the last reset of the pattern domain,
whichever came later. Bits 7 and 17 follow the same rule. A READ can
therefore return a cause bit at 1 with its history bit still 0, if the cause
bit rises at the end of the READ's bus cycle, and every later READ returns
the history bit at 1 until the next clear. After a drain halt that has ended
by itself, a READ returns bit 17 at 1 with bits 0 and 7 at 0.

A history bit whose cause bit is 1 in the bus cycle of the clear stays 1, as
for every flag whose event meets its clear. That cause bit is the one that a
READ with the bus cycle just before the clear would return. Bit 5 acts
whether the log clear of the same write (bit 4) is carried out, refused or
not asked for. A reset of the pattern domain clears both history bits.

Releases 1.0 and 1.1 read 0 in bits 16 to 23. A READ of ``STATUS`` with bit 0
at 1 tells them apart: release 1.1 returns bit 6 or bit 7 at 1 with it, and
release 1.0 never does.

5.3 Log clear
-------------

A log clear (CMD_CLEAR bit 4) is carried out only while no site runs or is
busy and every merge queue is empty. It then sets W and every site's record
count to zero, returns every site to normal mode, sets ``rotate`` to zero and
clears the ``STATUS`` flags 1 to 5. Otherwise it is refused and sets
``CLEAR_REFUSED``. The site bits 3:0 of the same write clear their sites'
flags in either case. A log clear leaves the history bits 16 and 17 of
release 1.2 as they are.

5.4 Drain
---------

Every page that closes with at least one failing strobe, in either mode,
gives one entry ``{site[1:0], 6'b0, page[23:0]}`` for the site's drain FIFO
(sites 0 and 1 into FIFO 0, sites 2 and 3 into FIFO 1). The entry first
enters a two-entry push buffer of the site. The FIFO's write port takes one
entry per cycle from the two buffers of its sites, the lower-numbered site
first. An entry that finds its buffer full is dropped and sets
``DRAIN_DROPPED`` in ``SITE_STATUS``, but an entry that arrives at the edge at
which the full buffer writes one out is kept. With pages of at least 2
vectors no entry is dropped. One-vector pages, which are legal only at a
round trip of 4 or less, can drop entries when both sites of a FIFO close
failing pages in every cycle.

The host receives the entries in DRAIN0 and DRAIN1 frames. Frames are sent
whole, back to back, and at a frame boundary a waiting READ_DATA frame goes
first, then the drain FIFOs in turn. ``HOST_CONTROL.drain_pause`` holds back
drain frames from the next frame boundary on. The host side of each FIFO
holds its next entry in a head register ahead of its frame, also while the
drain is paused. ``DRAIN_FILL`` and the halt count an entry from the edge at
which it is written until the read that moves it into the head register has
crossed back into ``pat_clk``, a few cycles even when the head register is
empty.

6. Host link
============

6.1 Signalling
--------------

Inbound bytes are taken on rising ``host_clk`` edges where ``host_rx_valid``
is 1. Cycles with ``host_rx_valid`` at 0 may fall between the bytes of a
packet, with no time limit. Outbound bytes are launched on ``host_clk`` and
valid where ``host_tx_valid`` is 1. They are sent with ``host_tx_clk``. The
host must accept every outbound byte, and ``drain_pause`` is the only flow
control. Multi-byte fields are sent most significant byte first.

6.2 Packets and frames
----------------------

The inbound packets (WRITE, READ, LOAD, START, STOP, CLEAR) and the outbound
frames (READ_DATA, DRAIN0, DRAIN1) are given in the specification, sections
7.2 and 7.3. START, STOP and CLEAR become writes of their byte to
``CMD_START``, ``CMD_STOP`` and ``CMD_CLEAR``. A code byte of any other value
is dropped alone and sets ``BAD_CODE``. Every accepted READ is answered by
exactly one READ_DATA frame, which carries the address of the READ, unless a
reset of the pattern domain loses the answer.

6.3 Outstanding reads
---------------------

One read is outstanding at a time, from the last byte of its READ packet to
the last byte of its READ_DATA frame. A READ that arrives while one is
outstanding is dropped and sets ``READ_DROPPED`` in ``HOST_STATUS``. With
the frame's last byte launched at ``host_clk`` edge h, a READ whose last byte
is taken at edge h+1 or earlier is dropped, and one taken at edge h+2 or
later is taken. A read whose answer is lost to a reset of the pattern domain
stops being outstanding and sends no frame. Reads of 0x4000 to 0x40FF follow
the same rule.

6.4 Request crossing
--------------------

Each accepted packet other than a READ or WRITE to 0x4000 to 0x40FF becomes
one request in the 8-entry request FIFO into the pattern domain, which takes
one request per cycle and never stalls. Requests take effect in the order of
their packets. Section 12 of the specification shows that back-to-back
packets of the shortest length (2 bytes) never fill the FIFO, so no packet is
lost while the pattern domain is out of reset and ``pat_clk`` runs.

A request that leaves the FIFO at ``pat_clk`` edge b is on the register bus
in the cycle from edge b to edge b+1, which is its bus cycle. No two
requests share a bus cycle. A write takes effect at edge b+1. A READ of a
register from ``ID`` to ``DRAIN_FILL`` returns the values that the register
holds in the cycle after its bus cycle, from edge b+1 to edge b+2, and its
data is registered at edge b+2 for the response crossing.

7. Register map
===============

The register map, with addresses, types and bit fields, is given in the
specification, section 8. Registers at 0x4000 to 0x40FF are held in the host
domain and answered there. Every other address crosses into the pattern
domain. The effect of a write on a register that its unit is using is given
in section 9. The sticky flags and how they clear are listed in the following
table. A flag event in the same cycle as its clear is kept.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Flags
     - Register
     - Cleared by
   * - ``RET_SLIP``, ``PAGE_OVERRUN``, ``LOAD_REFUSED``, ``START_IGNORED``,
       ``DRAIN_DROPPED`` (bits 3 to 7)
     - SITE_STATUS
     - CMD_CLEAR with the site's bit set
   * - ``READ_DROPPED``, ``BAD_CODE``, ``REQUEST_DROPPED``
     - HOST_STATUS
     - A write of a one to the bit
   * - ``LOG_FULL``, ``QUEUE_OVERFLOW``, ``START_REFUSED``,
       ``LIMIT_REFUSED``, ``CLEAR_REFUSED`` (bits 1 to 5)
     - STATUS
     - A log clear that is carried out (section 5.3)
   * - ``HALTED_LOG``, ``HALTED_DRAIN`` (bits 16 and 17, release 1.2)
     - STATUS
     - CMD_CLEAR with bit 5 set, whether or not the log clear of the same
       write is carried out (section 5.2)

8. Resets
=========

8.1 Each reset alone
--------------------

The three resets and what each clears are listed in the following table.
Every reset is asserted asynchronously and released through a two-stage
synchronizer in each clock domain that it clears. Memories (pattern memories,
capture banks and drain FIFO arrays) keep their contents through every reset
and through scan shift. The enables and the address in front of each capture
bank are reset with the pattern domain, so no bank is written or read during
a reset. No memory is written or read while ``scan_en`` is 1, because the
enables of every macro are gated by ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - Every flip-flop of all three domains, including ``HOST_CONTROL``,
       ``HOST_STATUS`` and every register of the register map
     - Memory contents
   * - Pattern domain, ``HOST_CONTROL`` bit 0
     - The pattern domain (sites, merge queues, crossbar, W, ``rotate``,
       capacity controller, registers of 0x0000 to 0x3FFF), the host halves
       of the request FIFO, the response handshake and the drain FIFOs, and
       both halves of the return FIFOs with the return capture registers
     - ``HOST_CONTROL``, ``HOST_STATUS``, a frame that is being sent, memory
       contents
   * - Return domain, ``HOST_CONTROL`` bit 1
     - The return capture registers and both halves of the four return FIFOs
     - Everything else, including a running site, which compares its
       strobes with 0x00 until its return FIFO reads again
   * - Host domain
     - Only ``rst_n`` resets it
     -

In ``test_mode`` every domain's reset comes straight from ``rst_n``. The
soft-reset bits of ``HOST_CONTROL`` then neither reset nor block any domain,
so packets into the pattern domain are not refused for bit 0.

8.2 Lengths and release
-----------------------

The minimum length of ``rst_n`` and of either soft reset is 8 cycles of the
slowest clock that it clears, which is 80 ns with every clock at 100 MHz.
The length of a soft reset is the time between the WRITE that sets its bit
and the WRITE that clears it, so the host must leave at least 8 ``host_clk``
cycles between the last bytes of the two packets. A WRITE packet is 7 bytes
long, so two WRITEs sent back to back are one cycle too close.

The times after which each port accepts transfers again are listed in the
following table (specification, section 13.2).

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Reset ended by
     - Port or unit
     - Ready after
   * - ``rst_n`` rising
     - Packets to 0x4000 to 0x40FF
     - 3 ``host_clk`` cycles
   * - ``rst_n`` rising
     - Packets into the pattern domain
     - The last byte at least 7 ``host_clk`` cycles after ``rst_n`` rises
   * - WRITE clearing ``HOST_CONTROL`` bit 0
     - Packets into the pattern domain
     - The last byte at least 8 ``host_clk`` cycles after the last byte of
       that WRITE
   * - ``rst_n``, or a WRITE clearing ``HOST_CONTROL`` bit 0 or 1
     - Return FIFO reading
     - At most 13 cycles of 10 ns, then one read in every ``pat_clk``
       cycle

8.3 Transfers during reset
--------------------------

No port accepts a transfer while the logic behind it is in reset. The
outcomes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Port and reset
     - Outcome
   * - ``host_rxd`` while the host domain is in reset
     - Bytes are ignored. A packet cut by the reset is lost.
   * - ``host_rxd`` while the pattern domain is in reset, from ``rst_n``
       or, outside ``test_mode``, from ``HOST_CONTROL`` bit 0
     - Packets to 0x4000 to 0x40FF are taken. Every other packet is dropped
       and sets ``REQUEST_DROPPED``.
   * - ``host_txd`` while the host domain is in reset
     - No byte is sent.
   * - ``host_txd`` while the pattern domain is in reset
     - No drain frame starts. A frame already started is sent whole.
   * - ``siteN_dq`` inputs while the return domain is in reset
     - Samples are discarded, and the compare receives 0x00.
   * - Drive pins while the pattern domain is in reset
     - Idle cycle, see section 2.3.

9. Requests that meet
=====================

The outcome of each case in which two requests meet on one address or
resource is given in the following table. Where the order is free, the table
says so.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both sites of a drain FIFO hold an entry in the same cycle
     - The lower-numbered site's entry is written first and the other's in
       a later cycle, so the FIFO holds them in that order.
   * - A site closes a failing page while its push buffer holds two entries
     - The entry is dropped and ``DRAIN_DROPPED`` is set, unless the buffer
       writes an entry into the FIFO at the same edge, in which case the new
       entry is kept. With pages of at least 2 vectors this never happens.
   * - Records of several sites in one cycle
     - Every requesting queue is served in the same cycle, in the rotating
       order of section 4.4. Which site comes first depends on the cycles in
       which the records arrive, so the host does not rely on it.
   * - A host capture read and a record on the same bank
     - The record is written. The read is posted, has the lowest priority
       and completes in the first cycle in which its bank takes no record,
       at the latest once the sites have stopped or halted. It never holds
       up other requests.
   * - A capture read of a record that has not been written since the last
       log clear
     - The location's previous contents are returned.
   * - A pattern load or pattern read to a site that is running or busy,
       or in the cycle of its start
     - Refused. A write leaves the memory unchanged, a read returns zero,
       and both set ``LOAD_REFUSED``.
   * - A LOAD after a START of the same site
     - Requests take effect in packet order, so the LOAD finds the site
       running and is refused. A LOAD before the START is written before
       the first fetch.
   * - A write of ``SITE_START_PC`` while the site runs
     - Takes effect at the next start.
   * - A write of ``SITE_T1`` while the site runs
     - Applies to every page whose closing stage is taken into C1 at or
       after the edge at which the write takes effect (section 4.2).
   * - A write of ``SITE_ROUND_TRIP`` while the site runs
     - The tap moves at once. From then on the stage that entered R cycles
       earlier, with the new R, meets the return sample, so stages around
       the change are compared twice or not at all. The register is written
       while the site is stopped, and a run that spans a change has no
       checked records.
   * - A write of ``SITE_ROUND_TRIP`` whose bits 5:0 are 0 or above 32
     - Ignored, the register keeps its value.
   * - A write of ``T2`` or ``DRAIN_T`` while the sites run
     - A legal value takes effect at once. A value below the current W or
       fill raises the halt, and the reserve still holds. A value above the
       largest legal one is refused with ``LIMIT_REFUSED``.
   * - A write of ``HOST_CONTROL.drain_pause`` while a drain frame is sent
     - The frame is finished. The pause applies from the next frame
       boundary. The head register keeps its entry through the pause.
   * - A START of a site that is running or busy
     - Ignored, and ``START_IGNORED`` is set. The run in progress is not
       affected.
   * - A START while the halt is set, including a start after a capacity
       halt without a clear of the log
     - Refused, ``START_REFUSED`` is set, and no marker is written.
   * - A START that reaches the pattern domain in the first cycles after a
       CMD_CLEAR of the log, or after a write that raises ``T2`` or
       ``DRAIN_T``
     - The halt falls two cycles after its cause is gone. A START that
       arrives while it is still set is refused with ``START_REFUSED``. The
       host reads ``STATUS`` bit 0 as 0 before it sends the START.
   * - Release 1.1: both halt causes present at once
     - Bits 6 and 7 are both 1, and bit 0 is 1.
   * - Release 1.1: a log clear, or a write that raises ``T2`` above W, while
       a drain FIFO's fill is above ``DRAIN_T``
     - ``HALT_LOG`` falls two cycles after W is no longer above ``T2``.
       ``HALT_DRAIN`` and the halt stay 1, so every start is still refused.
   * - Release 1.1: a write that raises ``DRAIN_T``, or a drain that brings
       the fill back, while W is above ``T2``
     - ``HALT_DRAIN`` falls two cycles after the fill is no longer above
       ``DRAIN_T``. ``HALT_LOG`` and the halt stay 1.
   * - Release 1.1: a cause that appears in the same cycle as the other one
       goes
     - Each bit follows its own cause, so bit 0 stays 1 throughout.
   * - Release 1.1: a write of ``T2`` or ``DRAIN_T`` in the cycle in which W
       or a fill crosses the old or the new threshold
     - Each cause bit compares W or the fills with the threshold that is
       registered in that cycle. The bit rises for the cycles in which the
       value is above the threshold then in force, and falls two cycles
       after the write that puts the threshold at or above the value.
   * - Release 1.1: a log clear in the cycle in which a drain fill crosses
       ``DRAIN_T``
     - ``HALT_LOG`` falls two cycles after W is zero, ``HALT_DRAIN`` rises
       with the fill, and bit 0 follows their OR in every cycle.
   * - Release 1.1: a reset of the pattern domain during a halt
     - Bits 0, 6 and 7 are 0 from the reset's assertion. A READ of
       ``STATUS`` during the reset is dropped and sets ``REQUEST_DROPPED``
       (section 8.3). The first READ that the pattern domain takes after
       the reset (section 8.2) returns 0 in bits 0, 6 and 7, because the
       reset sets W and both drain fills to zero and both thresholds to
       their reset values.
   * - Release 1.2: a READ of ``STATUS`` whose bus cycle ends at the edge
       at which bit 6 or 7 rises
     - The READ returns the cause bit at 1 and its history bit (16 or 17)
       at 0, unless the history bit was set before. Every later READ
       returns the history bit at 1 until the next clear.
   * - Release 1.2: both halt causes present at once
     - Bits 16 and 17 are both set, each from the cycle after the first
       cycle in which its own cause bit is 1.
   * - Release 1.2: CMD_CLEAR bit 5 while bit 6 or 7 is 1
     - A history bit whose cause bit is 1 in the write's bus cycle stays 1.
       The other history bit is cleared. The host sends the clear once a
       READ returns bit 0 at 0.
   * - Release 1.2: CMD_CLEAR bit 5 in the bus cycle at whose end bit 6 or
       7 rises
     - The history bit is cleared at the end of the write's bus cycle and
       set again one edge later, so every READ sent after the CLEAR returns
       it at 1.
   * - Release 1.2: CMD_CLEAR bits 4 and 5 in one write after a log halt,
       while no site runs or is busy and every merge queue is empty
     - The log clear is carried out. With the write's bus cycle ending at
       edge c, W is zero from edge c+1 and bit 6 from edge c+2, so bit 6 is
       still 1 in the write's bus cycle and ``HALTED_LOG`` stays 1.
       ``HALTED_DRAIN`` is cleared unless bit 7 is 1 in that cycle. The
       host clears ``HALTED_LOG`` with another CLEAR with bit 5 once a READ
       returns bit 0 at 0.
   * - Release 1.2: CMD_CLEAR bits 4 and 5 while a site runs or is busy,
       or a merge queue holds a record
     - The log clear is refused with ``CLEAR_REFUSED``. Bit 5 still clears
       each history bit whose cause bit is 0 in the write's bus cycle.
   * - Release 1.2: a CLEAR with bit 5 and a READ of ``STATUS`` sent one
       after the other
     - The two never share a bus cycle, and each takes effect in packet
       order. A READ after the CLEAR returns bit 16 at 1 exactly when bit 6
       is 1 in at least one cycle from the CLEAR's bus cycle to the READ's,
       and bit 17 likewise from bit 7 (section 5.2).
   * - Release 1.2: a reset of the pattern domain with bit 16 or 17 set,
       during a halt or after it
     - Bits 16 and 17 are 0 from the reset's assertion, with bits 0, 6 and
       7. A READ of ``STATUS`` during the reset is dropped and sets
       ``REQUEST_DROPPED``. A READ that is the first request the pattern
       domain takes after the reset returns 0 in bits 0, 6, 7, 16 and 17 and
       2 in bits 23:20, because W, both drain fills and both cause bits
       start from zero and both thresholds from their reset values.
   * - Release 1.2: a reset of the pattern domain in the bus cycle of a
       CMD_CLEAR with bit 5
     - Both history bits are 0 from the reset's assertion, whether or not
       the write took effect.
   * - A STOP while records are in flight
     - Every vector issued before the stop is compared and logged, the open
       run or page is closed, and the STOP marker follows. The site stays
       busy until its marker has left C3.
   * - A STOP of a site that is stopped
     - Ignored. No record is written and no flag is set.
   * - A STOP or halt in the first cycles after a start
     - A halt that the engine registers at the edge at which it samples the
       start lets no vector issue, and the log then holds a START marker
       followed by a HALT marker with a count of zero. A stop is sampled at
       least one edge after the start, so at least one vector issues.
   * - CMD_CLEAR bit 4 (clear the log) while a site runs or is busy, or a
       merge queue holds a record
     - Refused with ``CLEAR_REFUSED``. W and the log are unchanged. The
       site bits of the same write still clear their flags.
   * - CMD_CLEAR site bits in the cycle of a flag event
     - The flag stays set.
   * - T2 reached in the cycle of a stop
     - A site that is still running when the halt reaches its engine writes
       a HALT marker, even if its stop arrives in the same cycle. A site
       whose stop reached its engine earlier writes its STOP marker. Every
       run writes exactly one of the two. An END gives a HALT marker when
       the engine registers the halt one edge before the END's last issue,
       so that the END's vector is the halt's last vector. A halt that the
       engine registers at the END's last issue or later finds the run
       ended, and the run writes a STOP marker with bit 32 set. An END and a
       stop give a STOP marker with bit 32 set.
   * - A page mark dropped with ``PAGE_OVERRUN``
     - The queue keeps its four addresses. Every later mark takes the next
       address from the queue, so from the dropped mark on each page
       carries the address of the mark after its own. A mark that finds the
       queue empty opens no page, and the next mark then closes none, so it
       cannot switch the mode.
   * - A READ whose last byte is taken at ``host_clk`` edge h+1, where edge
       h launches the last byte of the previous READ_DATA frame
     - Dropped with ``READ_DROPPED``. A READ whose last byte is taken at
       edge h+2 or later is taken.
   * - A pattern-domain soft reset with requests in the request FIFO
     - The requests are lost. Packets that arrive during the reset are
       dropped with ``REQUEST_DROPPED``.
   * - A pattern-domain soft reset while a READ is outstanding
     - The answer is either sent whole in one READ_DATA frame or lost. A
       lost answer sends no frame, and the read stops being outstanding, so
       the next READ is taken.
   * - A pattern-domain soft reset with entries in a drain FIFO
     - The entries are lost. A frame already started is sent whole.
   * - A return-domain soft reset while a site runs
     - The site keeps running. Its strobes are compared with 0x00 while the
       return domain is in reset and until the return FIFO reads again, at
       most 13 cycles after the release, so strobes whose expected byte is
       not zero under their mask fail. R must then be calibrated again.
