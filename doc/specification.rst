.. ============================================================================
.. specification.rst    Blida-TPE functional and physical specification
.. ============================================================================

=====================================
Blida-TPE specification
=====================================

1. Overview
===========

Blida-TPE is a four-site NAND flash tester pattern and fail-capture chip in
IHP SG13G2. Each site runs a microcoded pattern at one vector per pattern clock
cycle on the 100 MT/s bus of its device, compares what the device returns with
what the pattern expects, and writes compressed 64-bit fail records into a
shared capture log of 4096 records. Failing page addresses stream to the host
over a byte-wide link, which also carries the configuration packets.

The main parameters are listed in the following table.

============================  ===============================================
Parameter                     Value
============================  ===============================================
Pattern clock ``pat_clk``     100 MHz in ``func``, 25 MHz in ``shift``
Return clock ``ret_clk``      100 MHz, asynchronous to ``pat_clk``
Host clock ``host_clk``       100 MHz, asynchronous to ``pat_clk``
Sites                         4
Pattern memory                512 x 64 per site (RM_IHPSG13_1P_512x64_c2_bm_bist)
Capture log                   4 banks of 1024 x 64 (RM_IHPSG13_1P_1024x64_c2_bm_bist)
Drain FIFOs                   2 of 1024 x 32 (RM_IHPSG13_2P_1024x32_c2_bm_bist)
Merge queue depth             ``MERGE_DEPTH``, 4, chosen at trial synthesis from 4 to 10
Round trip                    1 to 32 pattern clock cycles, programmable
Page-address queue            4 entries per site
Return FIFO                   8 entries per site
Host request FIFO             8 entries
============================  ===============================================

2. Pattern engine
=================

2.1 Fetch
---------

The pattern memory is read through a fetch register ``fetch_q`` at the macro's
output pins, which loads ``A_DOUT`` on every ``pat_clk`` edge with no logic in
between. The macro's output holds its last read word while no read is made, so
``fetch_q`` holds too. The engine decodes the current instruction, which is
``fetch_q`` for the first issue of an instruction and a hold copy ``hold_q``
for its repeats. A read of the pattern memory is made at the edge that ends the
last issue of the current instruction, so one instruction is always in flight
behind the current one.

The next fetch address is the target of the current instruction when its
change of flow is taken, and otherwise the address after the last one read.
A change of flow therefore takes effect one instruction late: the instruction
after a jump, a taken loop end or a set (the delay slot) always issues.

A start reads the word at ``SITE_START_PC`` at the edge s at which the site
samples the start, reads the next word at s+1, and clears the loop counters,
the address counters, the data generator and what is left of the previous run
in the delay line, C1 and the page-address queue. The first vector issues at
edge s+2 and carries the start token. Until the stop, the engine issues exactly
one vector per cycle, including through repeats, jumps and loops.

A start while the site runs or is busy is ignored and sets ``START_IGNORED``.

A stop is registered once in the site. If it is sampled at edge a, the last
vector issues at a+1 and the stop token enters the delay line at a+2. A halt
that the engine registers at the edge at which it samples the start lets no
vector issue, and the log then holds a START marker followed by a HALT marker
with a count of zero. A stop is sampled at least one edge after the start, so
at least one vector issues.

An END gives a HALT marker when the engine registers the halt one edge before
the END's last issue, so that the END's vector is the halt's last vector. A
halt that the engine registers at the END's last issue or later finds the run
ended, and the run writes a STOP marker with bit 32 set. An END and a stop
give a STOP marker with bit 32 set.

2.2 Microinstruction
--------------------

Every microinstruction is 64 bits wide. Bits marked reserved must be written
as zero and are ignored.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
63:61      ``flow``     Change of flow, see below
60:52      ``target``   Jump or loop target address
51:44      ``repeat``   Extra issues of this vector (0 to 255); issued repeat+1 times
43         ``cle``      CLE level of the vector
42         ``ale``      ALE level of the vector
41         ``drive``    DQ driven with the vector's data byte
40         ``strobe``   DQ compared with the vector's data byte as expected data
39         ``mark``     Page mark: the vector starts a page
38:36      ``source``   Data byte source, see below
35:33      ``addr_op``  Address counter operation, see below
32:30      ``gen_op``   Data generator operation, see below
29:14      ``operand``  16-bit operand: loop count, load value, immediate byte in 21:14
13:6       ``mask``     Compare mask, 1 compares the bit
5:0        reserved
=========  ===========  ====================================================

The ``flow`` codes are listed below. The change of flow is decided at the last
issue of the instruction.

====  ========  ============================================================
Code  Name      Action
====  ========  ============================================================
0     NEXT      Fall through
1     JUMP      Jump to ``target`` after the delay slot
2     LOOP0     If loop counter 0 is not zero, decrement it and jump to ``target`` after the delay slot; otherwise fall through
3     LOOP1     As LOOP0 with loop counter 1
4     SET0      Load loop counter 0 with ``operand``; fall through
5     SET1      Load loop counter 1 with ``operand``; fall through
6     NEXT      Same as code 0
7     END       Issue this vector (with its repeats) as the last one and stop; the delay slot does not issue
====  ========  ============================================================

A loop body that ends in LOOPk and is preceded by SETk with count N runs N+1
times. The loop counters are 16 bits wide and are cleared at a start.

The data byte of a vector is chosen by ``source``. The counters and generator
are read before the vector's own operations apply.

====  ===============================
Code  Data byte
====  ===============================
0     ``operand[7:0]``
1     data generator
2     column counter bits 7:0
3     column counter bits 15:8
4     row counter bits 7:0
5     row counter bits 15:8
6     row counter bits 23:16
7     inverted data generator
====  ===============================

The address counters are a 16-bit column counter and a 24-bit row counter.
``addr_op`` acts at every issue, after the data byte is taken.

====  ==========================================================
Code  Operation
====  ==========================================================
0     None
1     Column plus one
2     Row plus one, column to zero
3     Column to zero
4     Row and column to zero
5     Column loaded with ``operand``
6     Row loaded with ``operand`` (bits 23:16 to zero)
7     None
====  ==========================================================

The data generator is an 8-bit register, cleared at a start. ``gen_op`` acts
at every issue, after the data byte is taken.

====  ==========================================================
Code  Operation
====  ==========================================================
0     Hold
1     LFSR step: ``g <= {g[6:0], g[7] ^ g[5] ^ g[4] ^ g[3]}``
2     Invert every bit
3     Plus one
4     Load ``operand[7:0]``
5-7   Hold
====  ==========================================================

2.3 Drive pins
--------------

CLE, ALE, the DQ data byte and the DQ output enable are registered in
flip-flops placed at their pads and change on the ``pat_clk`` edge that issues
the vector. DQ is driven when ``drive`` is 1. While a site is stopped, and from
the first cycle after a stop, halt or reset, its drive registers hold the idle
cycle: CLE 0, ALE 0, DQ released, data 0. The DQ data register is 0 whenever
DQ is released, also within a run.

2.4 Strobes and page marks
--------------------------

A vector with ``strobe`` sends its data byte as the expected byte, with its
``mask``, into the site's delay line. A vector with ``mark`` also enters the
delay line with its mark set, and pushes the row counter (before the vector's
own ``addr_op``) into the site's page-address queue. A page mark belongs to
the first vector of a page.

3. Return path and compare unit
===============================

3.1 Return capture and FIFO
---------------------------

Each site samples its DQ pads on every rising ``ret_clk`` edge and writes the
sample into an 8-entry FIFO with Gray-coded pointers. The capture registers,
the FIFO and both its pointers are clocked by ungated clocks, also while the
site is stopped.

After the return FIFO leaves reset, its read side waits until it sees at least
2 entries through its synchronizer and then reads one entry on every
``pat_clk`` cycle, whatever the empty flag says. Because the synchronizer hides
about two more entries, the real fill settles near 4 of 8, and a drift of up
to two cycles either way keeps every read on a written entry. Once reading has
started, the read side sets ``RET_SLIP`` in ``SITE_STATUS`` when the
synchronized distance between the pointers is 0 or negative, or 5 or more.
The flag is an early warning: a drift of less than one cycle since the
calibration leaves it clear, and it can set after a drift of one cycle or more,
while every read is still correct. The host then recalibrates.

While the return domain is in reset, and until the read side starts again
after the release, the compare unit receives the byte 0x00 for every strobe.

The round trip R counts the device's delay and the FIFO's own latency, which
is 4 to 5 ``pat_clk`` cycles by the phase of ``ret_clk``. With a device at the
pins, the shortest round trip that calibration finds is therefore about 5, and
R = 1 to 4 serve only for tests without a device.

3.2 Delay line and round trip
-----------------------------

The delay line is a 32-stage shift register in the gated site clock. Each
stage holds ``strobe``, ``mark``, the expected byte, the mask and a 2-bit token
(0 none, 1 start, 2 stop, 3 halt). A new stage enters on every cycle, idle when
no vector issues. ``SITE_ROUND_TRIP`` (1 to 32, written as R) selects the tap:
the stage that entered R cycles earlier meets the return sample read from the
FIFO in the same cycle. The host finds R by calibration after every reset that
touches a return FIFO.

3.3 Page-address queue
----------------------

A 4-entry queue per site holds the row addresses pushed by page marks. When a
marked stage leaves the delay line, the open page closes and the next address
leaves the queue and becomes the open page. A push into a full queue is dropped
and sets ``PAGE_OVERRUN`` in ``SITE_STATUS``. At the longest round trip of 32
cycles, a page must therefore be at least 8 vectors long. Before the first
mark of a run no page is open, and a mark that finds the queue empty after an
overrun opens no page. The next mark then closes no page either, so it
cannot switch the mode.

3.4 Records
-----------

Every record is 64 bits. ``kind`` is in bits 63:61 and the site number in
bits 60:59. Unused bits are zero.

=====  =======  ==================================================================
kind   Name     Contents
=====  =======  ==================================================================
0      RUN      31:0 number of consecutive passing strobes
1      FAIL     55:48 fail bits ((received XOR expected) AND mask), 47:40 received byte, 39:32 expected byte, 31:0 strobe index minus the previous fail's index
2      PAGE     55:32 page address, 31:0 failing strobes in the page
4      START    31:0 zero
5      STOP     31:0 strobes compared since the start, bit 32 set when the stop came from END
6      HALT     31:0 strobes compared since the start
=====  =======  ==================================================================

The strobe index counts strobes compared since the start, from 0; the
previous fail's index before the first fail is taken as -1. In normal mode a
passing strobe extends the open run, and a failing strobe writes the open run
(if its length is not zero) and then its own FAIL record, both in one cycle.

In page-level mode a site writes no RUN or FAIL record. When a page closes
with at least one failing strobe, it writes a PAGE record. A site enters
page-level mode when a page closes while its record count, as it stands after
the edge at which the closing stage is taken into C1, is above the
``SITE_T1`` value of that cycle. The open run is then written as a RUN
record, and the marked stage's own strobe already counts in page-level mode.
Page-level mode lasts until the log is cleared.

In both modes, a page that closes with at least one failing strobe pushes one
entry ``{site[1:0], 6'b0, page[23:0]}`` into its drain FIFO, through a
two-entry push buffer in the compare unit. The buffer covers the two pages
that can close in consecutive cycles at a stop (a mark on the last vector, then
the token) while the other site of the FIFO has priority. An entry that finds
the buffer full is dropped and sets ``DRAIN_DROPPED`` in ``SITE_STATUS``. An
entry that arrives at the edge at which the full buffer writes one out is
kept. With pages of at least 2 vectors no entry is dropped. One-vector pages,
which section 11 allows at a round trip of 4 or less, can drop entries when
both sites of a FIFO close failing pages in every cycle.

When the stop or halt token leaves the delay line, the compare unit writes
the open run as a RUN record in normal mode, closes the open page in both
modes (a PAGE record in page-level mode, and a drain entry if the page has a
failing strobe), and then writes the STOP or HALT marker. The first mark of a
run closes no page, so it never switches the mode. The START marker is
written when the start token leaves the delay line, before any record of that
run.

3.5 Compare pipeline
--------------------

The FIFO read data and the delay line tap are registered in stage C1. Stage
C2 registers the compare result. Stage C3 is the site's record output
register, which holds up to two records, and the merge queue stores them at
the next edge. A strobe whose tap leaves the delay line at edge e therefore has
its records in C3 at edge e+2 and in the merge queue at edge e+3, and its drain
entry in the push buffer at edge e+2.

The running bit of a site (``STATUS`` bits 11:8, ``SITE_STATUS`` bit 0) is 1
from the edge at which the site samples a start to the edge at which its last
vector issues. The busy bit (``STATUS`` bits 15:12, ``SITE_STATUS`` bit 1) is
1 from the same edge until the stop or halt marker has left C3, so it is also
1 while the site runs.

4. Merge queues, crossbar and capture log
=========================================

4.1 Merge queue
---------------

Each site's queue holds ``MERGE_DEPTH`` records, accepts up to two per cycle
(first then second in log order) and offers its head to the allocator. A push
that does not fit is dropped and sets ``QUEUE_OVERFLOW``; the capacity reserve
guarantees it never happens. The queue registers its request flag, which is
its occupancy after the cycle's push and pop being non-zero.

4.2 Allocation and the interleaved log
--------------------------------------

The four banks form one log of 4096 records. The global write count W places
record n in bank n mod 4 at address n div 4. In each cycle the allocator orders
the requesting queues by a rotating priority, starting at queue ``rotate``,
and gives them the slots W, W+1 and onward, one slot per requesting queue.
Every requesting queue is served in the same cycle, while W plus the number of
requests is at most 4096. ``rotate`` moves on by one in every cycle in which at
least one record is written, and is zero after a reset and after a log clear.
The granted records are muxed into registers in
front of each bank, which write their macro at the next edge. W and the
granting queue's record count increase in the cycle of the grant.

A request that would take W past 4096 is not granted, and sets
``LOG_FULL``; the capacity reserve guarantees it never happens.

4.3 Host reads of the log
-------------------------

A host read of record n is posted into a pending register beside the banks.
It has the lowest priority and completes in the first cycle in which bank
n mod 4 takes no record, and its data then returns to the configuration bridge.
The log is not cleared in memory, so a record that has not been written since
the last log clear reads as whatever its location held before.

5. Capacity controller
======================

``halt`` is a level: it is 1 while W is above ``T2`` or either drain FIFO's
write-side fill is above ``DRAIN_T``. While ``halt`` is 1 every running site
stops within 5 cycles and writes a HALT marker, and every start is refused and
sets ``START_REFUSED`` in ``STATUS``. The halt is registered in the capacity
controller and once more beside each engine: if W first exceeds T2 at edge e,
the site registers it at edge e+2, and the last vector issues at edge e+3.
The halt falls two cycles after its cause is gone (a log clear, a raised
threshold or a drained FIFO), so the host reads ``STATUS`` bit 0 before it
starts sites again.

From release 1.1 the controller also registers each cause alone, at the same
edge and from the same comparisons as the halt. ``HALT_LOG`` (``STATUS`` bit
6) is 1 while W is above ``T2``, and ``HALT_DRAIN`` (bit 7) is 1 while either
drain FIFO's write-side fill is above ``DRAIN_T``. Bit 0 therefore equals bit
6 OR bit 7 in every cycle, and both causes can be 1 at once. Each cause bit
rises and falls with the halt's own timing, so a bit whose cause is gone
falls two cycles later while the other bit, and the halt, can stay set. A
reset of the pattern domain clears both with the halt. In release 1.0 bits 6
and 7 read 0.

From release 1.2 the controller also keeps the history of each cause.
``HALTED_LOG`` (``STATUS`` bit 16) is set at the edge that ends a cycle in
which ``HALT_LOG`` is 1, and ``HALTED_DRAIN`` (bit 17) likewise from
``HALT_DRAIN``. A history bit therefore follows its cause bit one edge later,
so a ``STATUS`` read can return a cause bit at 1 with its history bit still
0. Once set, a history bit stays 1 after its cause and the halt have fallen,
until a write of ``CMD_CLEAR`` with bit 5 set. That write clears both history
bits at the edge that ends its cycle on the register bus (section 7.4),
except a bit whose cause is 1 in that cycle, which stays 1 as for every flag
whose event meets its clear. Bit 5 acts whether the log clear of the same
write is carried out, refused or not asked for, and a log clear leaves both
history bits as they are. A reset of the pattern domain clears both.

``REVISION`` (``STATUS`` bits 23:20) is a constant that reads 2 in release
1.2. Releases 1.0 and 1.1 read 0 in bits 16 to 23. They are told apart by a
``STATUS`` read with bit 0 at 1, which has bit 6 or bit 7 at 1 in release 1.1
and never in release 1.0.

The reserve above T2 and the largest legal T2 are derived in section 9. A
write of ``T2`` or ``DRAIN_T`` whose 32-bit data is above its largest legal
value leaves the register unchanged and sets ``LIMIT_REFUSED`` in ``STATUS``.

A log clear (``CMD_CLEAR`` bit 4) is carried out only while no site runs or is
busy and every merge queue is empty. Otherwise it is refused and sets
``CLEAR_REFUSED``. A log clear that is carried out sets W and every site's
record count to zero, leaves page-level mode, and clears the ``STATUS`` flags
1 to 5. Site flags are cleared by ``CMD_CLEAR`` bits 3:0. A flag event in the
same cycle as its clear is kept. A stop of a stopped site is ignored.
``SITE_ROUND_TRIP`` moves the tap at once, so it is written while the site is
stopped. A refused pattern read returns zero and sets ``LOAD_REFUSED``.

6. Drain FIFOs
==============

Sites 0 and 1 push into drain FIFO 0, sites 2 and 3 into drain FIFO 1. Each
compare unit has a two-entry push buffer. When both sites of a FIFO hold an
entry in the same cycle, the lower-numbered site is written first, and the
other site is written in the first cycle in which the lower-numbered site's
buffer is empty. Port A of the two-port macro writes on ``pat_clk``;
port B reads on ``host_clk``. The pointers are 11-bit Gray codes crossed by
two-stage synchronizers. The write side's fill (write pointer minus the
synchronized read pointer) feeds the capacity controller and ``DRAIN_FILL``.
The host side holds the next entry in a head register ahead of its frame, also
while the drain is paused. An entry counts in the fill from the edge at which
it is written until the read that moves it into the head register has crossed
back into ``pat_clk``, a few cycles even when the head register is empty.

7. Host link
============

7.1 Signals
-----------

Inbound bytes on ``host_rxd`` are valid on rising ``host_clk`` edges where
``host_rx_valid`` is 1. Cycles with ``host_rx_valid`` at 0 may fall between
the bytes of a packet, with no time limit. Outbound bytes on ``host_txd`` are
valid where ``host_tx_valid`` is 1, launched on ``host_clk`` and sent with
``host_tx_clk``, a forwarded copy of ``host_clk``. The host must accept every
outbound byte. ``HOST_CONTROL.drain_pause`` holds back drain frames and is the
only flow control.

7.2 Inbound packets
-------------------

Multi-byte fields are sent most significant byte first.

=====  ========  ======  ========================================================
Code   Name      Bytes   Fields after the code
=====  ========  ======  ========================================================
0x01   WRITE     7       address (2), data (4)
0x02   READ      3       address (2)
0x03   LOAD      11      {site[1:0], 5'b0, word[8]}, word[7:0], data (8)
0x04   START     2       site mask in bits 3:0
0x05   STOP      2       site mask in bits 3:0
0x06   CLEAR     2       bit 5 clears the halt history (release 1.2), bit 4 clears
                         the capture log, bits 3:0 clear those sites' flags
=====  ========  ======  ========================================================

Any other code byte is dropped alone and sets ``BAD_CODE`` in ``HOST_STATUS``.
The shortest packet is 2 bytes. WRITE, READ and LOAD address the register
map of section 8; LOAD writes pattern memory word ``word`` of ``site``.
START, STOP and CLEAR become writes to the command registers.

7.3 Outbound frames
-------------------

=====  =============  ======  ===================================================
Code   Name           Bytes   Fields after the code
=====  =============  ======  ===================================================
0x82   READ_DATA      11      address (2), data (8)
0xD0   DRAIN0         5       drain FIFO 0 entry (4)
0xD1   DRAIN1         5       drain FIFO 1 entry (4)
=====  =============  ======  ===================================================

Frames are sent whole, back to back at one byte per cycle. At a frame
boundary a waiting READ_DATA goes first, then the drain FIFOs in turn.
A READ that arrives while one is outstanding is dropped and sets
``READ_DROPPED`` in ``HOST_STATUS``. A read is outstanding from its last
inbound byte to the last byte of its READ_DATA frame. With the frame's last
byte launched at ``host_clk`` edge h, a READ whose last byte is taken at edge
h+1 or earlier is dropped, and one taken at edge h+2 or later is taken. A
read whose answer is lost to a reset of the pattern domain stops being
outstanding and sends no frame.

7.4 Request crossing
--------------------

Each decoded packet becomes one request ``{op[2:0], addr[15:0], data[63:0]}``
in an 8-entry asynchronous FIFO into ``pat_clk``. The pattern side takes one
request per cycle and never stalls. A request that leaves the FIFO at edge b
is on the register bus from edge b to edge b+1. A write takes effect at edge
b+1. A read of a register from ``ID`` to ``DRAIN_FILL`` returns the values
that the register holds from edge b+1 to edge b+2, and its data is registered
at edge b+2. Responses return as held data
``{addr[15:0], data[63:0]}`` with a toggle request into ``host_clk`` and a
toggle acknowledge back.

8. Register map
===============

Addresses are 16-bit word addresses. Registers are 32 bits; pattern memory
and log words are 64 bits. Reads of unused addresses and of ``CMD_START``,
``CMD_STOP`` and ``CMD_CLEAR`` return zero.

=============  ==================  ====  ===================================================
Address        Name                Type  Contents
=============  ==================  ====  ===================================================
0x0000         ID                  RO    0x54504531
0x0001         STATUS              RO    bit 0 halt, 1 LOG_FULL, 2 QUEUE_OVERFLOW, 3 START_REFUSED, 4 LIMIT_REFUSED, 5 CLEAR_REFUSED, 6 HALT_LOG, 7 HALT_DRAIN (release 1.1), 11:8 site running, 15:12 site busy, 16 HALTED_LOG, 17 HALTED_DRAIN, 23:20 REVISION = 2 (release 1.2)
0x0002         WRITE_COUNT         RO    W, 13 bits
0x0003         T2                  RW    12 bits, reset value 3928 (``T2_MAX``)
0x0004         DRAIN_T             RW    11 bits, reset value 1003 (``DRAIN_T_MAX``)
0x0005         DRAIN_FILL          RO    15:0 FIFO 0 fill, 31:16 FIFO 1 fill
0x0010         CMD_START           WO    site mask 3:0
0x0011         CMD_STOP            WO    site mask 3:0
0x0012         CMD_CLEAR           WO    bit 5 clear halt history (release 1.2), 4 clear log, 3:0 clear site flags
0x0100+16n     SITE_START_PC       RW    9 bits
0x0101+16n     SITE_ROUND_TRIP     RW    bits 5:0, 1 to 32, reset value 1; a write whose bits 5:0 lie outside 1 to 32 is ignored
0x0102+16n     SITE_T1             RW    12 bits, reset value 4095
0x0103+16n     SITE_RECORDS        RO    records of site n written since the last clear
0x0104+16n     SITE_STATUS         RO    bit 0 running, 1 busy, 2 page mode, 3 RET_SLIP, 4 PAGE_OVERRUN, 5 LOAD_REFUSED, 6 START_IGNORED, 7 DRAIN_DROPPED; flags 3 to 7 clear by CMD_CLEAR
0x2000+512n+a  PATTERN word a      RW    64 bits, site n; written and read only while the site is stopped and not busy, and not in the cycle of its start. A WRITE writes its data zero-extended to 64 bits
0x4000         HOST_CONTROL        RW    bit 0 hold pattern domain in reset, 1 hold return domain in reset, 2 drain pause
0x4001         HOST_STATUS         RO    bit 0 READ_DROPPED, 1 BAD_CODE, 2 REQUEST_DROPPED; cleared by a write of ones
0x8000+n       LOG record n        RO    64 bits, n from 0 to 4095
=============  ==================  ====  ===================================================

0x4000 to 0x40FF are held in the host domain and answered there. Every other
address crosses into the pattern domain.

9. Capacity reserve
===================

9.1 Timing of the halt
----------------------

The reserve above ``T2`` must hold every record that can still be written
once W has passed ``T2``, and the reserve above ``DRAIN_T`` every drain entry
that can still be written once a drain FIFO's fill has passed ``DRAIN_T``.
Both follow from the edges at which a vector and its records move through the
pipeline. The edges are counted in ``pat_clk`` cycles and listed in the
following table, for a vector issued at edge i with a round trip R.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Event
     - Edge
   * - Vector issued, its stage enters the delay line
     - i
   * - Stage taken into C1 with the return sample
     - i + R
   * - Stage in C2
     - i + R + 1
   * - Its records enter C3, and its drain entry enters the site's push
       buffer
     - i + R + 2
   * - Its records enter the merge queue, and earliest FIFO write of the
       drain entry
     - i + R + 3
   * - Earliest grant of a record
     - i + R + 4

If W first exceeds ``T2`` at edge e, the capacity controller registers the
halt at edge e+1 and each engine at edge e+2. The last vector issues at edge
e+3, and the halt token enters the delay line at edge e+4 on an idle stage.
The drain FIFO's fill is a register of the write side, so a fill that first
exceeds ``DRAIN_T`` at edge f gives the same sequence, with the last vector at
f+3 and the token at f+4.

9.2 Records per stage
---------------------

A stage in C2 produces at most two records, as listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 38 48 14

   * - Stage
     - Records
     - Largest
   * - First vector of a run, with the start token
     - START, and FAIL if its strobe fails
     - 2
   * - Failing strobe, normal mode
     - RUN if a run is open, then FAIL
     - 2
   * - Passing strobe, normal mode
     - None, the open run grows
     - 0
   * - Page mark that switches to page-level mode
     - RUN if a run is open
     - 1
   * - Page mark, page-level mode
     - PAGE if the closing page has a failing strobe
     - 1
   * - Stop or halt token
     - RUN or PAGE of the open run or page, then STOP or HALT
     - 2

A RUN record needs a passing strobe after the previous fail, and a PAGE
record needs a failing strobe in its own page. Over any k consecutive stages
of one run a site therefore writes at most k + 2 records, where the 2 cover
the open run or page carried into the stages (or the START marker) and the
final marker.

The largest merge queue occupancy is 2 records. C3 delays the records of every
stage by the same cycle, so the queue receives the stages' records in
consecutive cycles, in the order of the stages. The allocator serves every
requesting queue in every cycle while W plus the number of requests is at most
4096, so a queue that holds records loses one at every edge, and after each
edge it holds at most one record more than the arriving stage pushed. A stage
that pushes two records always finds the queue holding at most one. A START
with a FAIL follows an idle stage. A RUN with a FAIL or with the final marker
needs an open run, so the stage before it either passed its strobe and pushed
nothing, or was the START stage of the run, which follows an idle stage and
leaves at most one record. In page-level mode every stage but the token pushes
at most one record, which keeps the queue at one record or none until the
token. ``MERGE_DEPTH`` (4, from the legal 4 to 10) therefore never limits the
reserve, and ``QUEUE_OVERFLOW`` cannot set while ``T2`` is legal.

9.3 Reserve per site and T2_MAX
-------------------------------

Let t0 be the edge before e at which the site's queue last turned from empty
to not empty, so that it holds records after every edge from t0 to e-1. The
queue is granted one record at every edge from t0+1 to e-1, so the records
still to be granted at edge e and later are the records pushed from edge t0
on, less e-1-t0 grants. The pushes from t0 on come from the stages of
vectors issued from t0-R-3 to e+3 and from the token stage, which is
e-t0+R+7 vector stages and the token. By section 9.2 they hold at most
e-t0+R+9 records. Less the e-1-t0 grants, at most R+10
records per site are granted at edge e or later, which is 42 at the largest
round trip of 32.

The bound is reached. A site whose open run is closed by a failing strobe
pushes RUN and FAIL into an empty queue at edge e-1, fails every strobe of
the 39 vectors whose records arrive from edge e on, and ends with its HALT
marker. That is 2 + 39 + 1 = 42 records. All four sites can do this in the
same cycles, and their four grants at edge e are the ones that take W from
``T2`` to ``T2`` + 4.

The reserve and the largest legal ``T2`` follow in the following table.

==========================================  ==========================
Quantity                                    Value
==========================================  ==========================
Records after W passes T2, per site         R + 10, at most 42
Records after W passes T2, four sites       168
Capture log                                 4096 records
``T2_MAX``                                  4096 - 168 = 3928
==========================================  ==========================

W before edge e is at most ``T2``, so W never exceeds ``T2`` + 168, which is
4096 at ``T2_MAX``. ``LOG_FULL`` cannot set while ``T2`` is at most 3928.
A write of 3929 or more is refused.

9.4 Drain reserve and DRAIN_T_MAX
---------------------------------

A drain FIFO holds 1024 entries, and a push is refused while its fill is
1024. The write port takes one entry per cycle from the push buffers of its
two sites, the lower-numbered site first. A site pushes at most one drain
entry per stage, at a page mark that closes a failing page or at its token.
The two sites of a FIFO can run at different round trips, R0 for the
lower-numbered site and R1 for the other.

The fill rises by at most one per edge and ``DRAIN_T`` never exceeds
``DRAIN_T_MAX``, so at edge f the fill is at most ``DRAIN_T_MAX`` + 1. This
also holds when the host lowers ``DRAIN_T`` below the fill. The entries
written after edge f are those held in the push buffers at edge f and those
of pages that close at stages arriving from edge f+1 on.

The lower-numbered site is written in every cycle in which its buffer holds
an entry, and it receives at most one entry per edge, so its buffer never
holds more than one entry while the FIFO is not full. The two buffers
therefore hold at most 1 + 2 = 3 entries at edge f. The stages that arrive
from edge f+1 on are those of vectors issued from f-R-1 to f+3 and the token
stage. With pages of at least ceil(R/4) vectors (section 11), a site closes
at most ceil((R+5)/ceil(R/4)) pages at the R+5 vector stages, and one more
at its token. The entries that reach one site's buffer after edge f are
listed in the following table.

==========  ===============  =================  ==================
R           Shortest page    Pages closed       Entries after f
==========  ===============  =================  ==================
1           1                6                  7
2           1                7                  8
3           1                8                  9
4           1                9                  10
5           2                5                  6
6, 7        2                6                  7
8           2                7                  8
9, 10       3                5                  6
11, 12      3                6                  7
13 to 15    4                5                  6
16          4                6                  7
17 to 32    5 to 8           5                  6
==========  ===============  =================  ==================

The write port writes at most one entry per edge. The later token stage
reaches its buffer at edge f + max(R0, R1) + 6, when the buffers hold at
most 3 entries, so the last write is at edge f + max(R0, R1) + 9 at the
latest. The writes after edge f are therefore at most the smaller of
3 plus the two sites' entries from the table and max(R0, R1) + 9. The
largest value is 20, for one site at R = 4 and the other at R = 11, 12 or
16, where 3 + 10 + 7 = 20 and the port allows 20, 21 or 25. Two sites whose
entries add to more than 17 both run at R = 8 or less, where the port
allows at most 17. The bound is not reached exactly, because while the
lower-numbered site is written in every cycle the other site keeps only two
entries. The reserve and the largest legal ``DRAIN_T`` follow in the
following table.

==========================================  ==========================
Quantity                                    Value
==========================================  ==========================
Fill at edge f                              at most ``DRAIN_T_MAX`` + 1
Writes after edge f, per FIFO               at most 20
Drain FIFO                                  1024 entries
``DRAIN_T_MAX``                             1024 - 1 - 20 = 1003
==========================================  ==========================

The fill then never exceeds 1024, and no push is refused for a full FIFO while
``DRAIN_T`` is at most 1003. A write of 1004 or more is refused. An entry that
a push buffer drops with ``DRAIN_DROPPED`` (section 3.4) is never written, so
drops only lower these counts. The reserve holds only for patterns whose pages
respect section 11. A pattern that sets ``PAGE_OVERRUN`` can close a page in
every stage, and its drain FIFO can then take up to max(R0, R1) + 9 = 41
entries after edge f.

10. Clocks, resets and modes
============================

10.1 Resets
-----------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in each domain. ``HOST_CONTROL`` bits 0 and 1 hold the pattern and
return domains in reset. A crossing is reset as a unit: a reset of the pattern
domain also resets the host halves of the request FIFO, the response handshake
and the drain FIFOs, and both halves of the return FIFOs, through a
synchronizer in the far domain. A reset of the return domain clears the return
capture registers and both halves of every return FIFO, and the read half is
released first. While the pattern domain is in reset, the
host link drops inbound packets other than those to 0x4000 to 0x40FF, and
sets ``REQUEST_DROPPED``. In ``test_mode`` every domain's reset comes straight
from ``rst_n``. The soft-reset bits of ``HOST_CONTROL`` then neither reset nor
block any domain, and no packet into the pattern domain is refused for bit 0.

The minimum length of ``rst_n`` and of a soft reset is 8 cycles of the slowest
clock it clears.

10.2 Clock gating
-----------------

Each site has a clock gate with a test enable on its ``pat_clk`` branch. It is
open while the site runs and until its stop or halt token has been processed.
It covers the engine's counters and data generator, the delay line and the
compare datapath, and not the pattern memory wrapper, the site registers or the
return path.

11. Shortest page
=================

A page mark pushes its row address into the page-address queue at the edge
that issues its vector, and the address leaves the queue at edge i + R, when
the marked stage is taken into C1. A push and a pop at the same edge both
take effect, so the queue holds the marks of R consecutive edges. The queue
has 4 entries and overruns only when more than 4 marks fall within R
consecutive vectors. The rule for patterns is that every page is at least
ceil(R/4) vectors long, which keeps within the queue at any R and is the
rule that the drain reserve of section 9.4 assumes. The shortest page at
each round trip is listed in the following table.

=================  ===================
Round trip R       Shortest page
=================  ===================
1 to 4             1 vector
5 to 8             2 vectors
9 to 12            3 vectors
4n-3 to 4n         n vectors
29 to 32           8 vectors
=================  ===================

The last page of a run may be shorter, because the stop or halt token closes
it without a mark.

One-vector pages keep within the queue and the drain reserve at a round trip
of 4 or less, but they can drop drain entries with ``DRAIN_DROPPED`` when both
sites of a drain FIFO close failing pages in every cycle (section 3.4). With
a device at the pins the round trip is about 5 or more (section 3.1), so a
pattern that follows the rule has no one-vector page and drops no drain
entry.

12. Request FIFO depth
======================

The inbound link cannot be stalled, so the request FIFO must never be full
when a packet is accepted. A packet is accepted in the host cycle after its
last byte and written into the FIFO from a register in the cycle after that.
The shortest packet is 2 bytes, so at most one request is written in every 2
``host_clk`` cycles, and each write shows in the full flag before the next
packet is accepted. An entry blocks its slot for the
writer from its write until the writer sees the read pointer move past it.
The path of that round trip is listed in the following table, at its worst
phase and with one extra cycle wherever a synchronizer's first stage goes
metastable.

===================================================================  ========
Step                                                                 Cycles
===================================================================  ========
Write pointer to the first ``pat_clk`` edge, worst phase             1
Two-stage synchronizer into ``pat_clk``, with a metastable stage      3
Request taken, read pointer advances                                 1
Read pointer to the first ``host_clk`` edge, worst phase             1
Two-stage synchronizer into ``host_clk``, with a metastable stage     3
Total                                                                9
===================================================================  ========

With both clocks at 100 MHz an entry therefore blocks its slot for at most
9 host cycles, and a writer that pushes every other cycle sees at most 5
entries in use, its own included. The 8 entries leave a margin of 3. Even
with ``pat_clk`` at half the frequency of ``host_clk`` the round trip grows
only to 14 host cycles and 7 entries, and the pattern side still takes the
requests as fast as they come.

13. Reset lengths and release
=============================

13.1 Minimum length
-------------------

Every control flip-flop is reset asynchronously, and every reset reaches its
domain through a synchronizer that is cleared at once and released two edges
of its own clock after the request ends. The far half of a crossing is
released by a second synchronizer, which starts only when the near half is out
of reset. The host halves therefore follow the pattern domain, and the write
halves of the return FIFOs follow their read halves. A reset of any length
therefore clears a domain and its crossings completely and releases them in
order. The data registers without a reset (the write data in front of each
capture bank, the read data of the banks and the head of each drain FIFO) are
qualified by flip-flops that have one. The records in C3 and the entries in
the drain push buffers are reset with the pattern domain, so no record or
drain entry of a run survives a reset of the pattern domain. The write and
read enables and the address registered in front of each capture bank are
reset with the pattern domain, so no bank is written or read in reset. No
SRAM is written or read while ``scan_en`` is 1, because the enables of every
macro are gated by ``scan_en``. Every memory therefore keeps its contents
through scan shift.

The minimum length of section 10.1, 8 cycles of the slowest clock that the
reset clears, is 80 ns with every clock at 100 MHz. Every flip-flop that a
reset must clear is reset asynchronously, so the minimum needs no clock edge
and is a margin. The same minimum applies to ``rst_n`` in ``test_mode``.

13.2 Release
------------

After a reset ends, each port accepts transfers again after the times listed
in the following table. The times hold at the worst phase of each clock, with
one metastable synchronizer stage on each step, and are counted in cycles of
10 ns.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Reset ended by
     - Port or unit
     - Ready after
   * - ``rst_n`` rising
     - Host link, packets to 0x4000 to 0x40FF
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
     - At most 13 cycles, after which the reads follow every cycle. Until
       then every strobe is compared with 0x00 (section 3.1). The round trip
       must be calibrated before the next run.

A packet into the pattern domain that arrives earlier is dropped and sets
``REQUEST_DROPPED``.

14. Design freeze
=================

The RTL is frozen at commit 5208d00, and the core and die outline with it.
The outline comes from the 53% starting utilization rule, counted on the
floorplan of run place_5 as in the floorplan document, section 2. The
values are listed in the following table.

======================================  =====================================
Item                                    Frozen value
======================================  =====================================
RTL                                     Commit 5208d00, ``MERGE_DEPTH`` 4
Core                                    2,432.64 um square
Die                                     3,158.40 um square
Utilization at the floorplan            53.06% of the core less the keep-out
======================================  =====================================

The setup misses of the first routed run (route_5) lie on nets that the
router took round the banks and that were left without buffers, such as the
register read data from the sites to the bridge (a 2-input gate driving
0.63 pF over 3.6 mm for a 0.73 mm span). The routed-chip repair stage
buffers them, and took route_5 from -5.36 ns to -0.37 ns at the slow corner
with the layout unchanged elsewhere, so no report of that run calls for an
RTL change. A later change to the RTL needs a
reason from a report, a review or a failing test, and is recorded with it.
