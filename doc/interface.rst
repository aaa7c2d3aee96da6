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

A row marked **Open** in this document is a case on which the specification
is silent. Its outcome is not defined until the specification gives one, and
a testbench must not check it.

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
     - Scan shift. ``host_rxd`` feeds the chains and ``host_txd`` shows
       their ends. No other output has a defined value.

3. Site operation
=================

3.1 Patterns
------------

Each site executes 64-bit microinstructions from its own pattern memory of
512 words. The microinstruction format, the flow, source, address and
generator codes and the delay-slot rule are given in the specification,
section 2.2. The host loads the memory with LOAD packets, or WRITE packets to
the pattern addresses, while the site is stopped and not busy.

A START for the site loads the fetch address from ``SITE_START_PC``, clears
the loop counters, the address counters and the data generator, and issues
the first vector two cycles after the start reaches the engine. The site then
issues exactly one vector per ``pat_clk`` cycle, through repeats, jumps and
loops, until an END instruction, a STOP or a halt. Each vector sets CLE, ALE,
the DQ data byte and the DQ output enable on the ``pat_clk`` edge that issues
it (specification, section 2.3).

3.2 Compare and round trip
--------------------------

A vector with ``strobe`` set compares the byte returned by the device with
its data byte under its ``mask``. The returned byte is sampled on every
``ret_clk`` edge and passed through an 8-entry return FIFO, whose read side
starts after a reset as given in the specification, section 3.1, and then
reads one entry on every ``pat_clk`` cycle. The strobe of a vector issued R
cycles earlier meets the entry read in the current cycle, where R is
``SITE_ROUND_TRIP`` (1 to 32).

R is found by calibration after every reset that touches a return FIFO,
which is ``rst_n``, the pattern-domain soft reset and the return-domain soft
reset. ``RET_SLIP`` in ``SITE_STATUS`` is set when the distance between the
FIFO pointers has left its safe range (specification, section 3.1), after
which the calibration must be repeated.

3.3 Pages
---------

A vector with ``mark`` set starts a new page. It pushes the row counter
(before the vector's own address operation) into the site's 4-entry
page-address queue, and the page opens when its mark reaches the compare.
At a round trip of R a page must be at least ceil(R/4) vectors long, which is
8 vectors at R = 32 (section 11 of the specification derives this). A mark
that finds the queue full is dropped and sets ``PAGE_OVERRUN``.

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
FAIL records (normal mode) or PAGE records (page-level mode), then the record
that closes the open run or page, then exactly one STOP or HALT marker. A
failing strobe writes the open run (if its length is not zero) and then its
own FAIL record. A site enters page-level mode when a page closes while its
record count is above ``SITE_T1``, and stays in it until the log is cleared.

4.3 The interleaved log
-----------------------

The global write count W (``WRITE_COUNT``) places record n in bank n mod 4 at
address n div 4, and the host reads record n at address 0x8000 + n. Every
cycle the allocator gives the requesting merge queues the slots W, W+1 and
onward, one each, in a rotating order. Records of one site appear in the log
in their own order. Records of different sites written in the same cycle
appear in the rotating order, which starts at a different queue in every
cycle in which a record is written, so the interleaving of sites is not
fixed.

A read of record n for n below W, with W read before the READ is sent,
returns the record. A read of a location that has not been written since
the last clear returns what the location held before.

5. Capacity and drain
=====================

5.1 Thresholds
--------------

The capacity limits are listed in the following table. The largest legal
values are derived in section 9 of the specification. A write of ``T2`` or
``DRAIN_T`` above its largest legal value leaves the register unchanged and
sets ``LIMIT_REFUSED`` in ``STATUS``.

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

The halt is a level. While it is set, every running site stops within 5
cycles and writes its HALT marker, and every start is refused, sets
``START_REFUSED`` in ``STATUS`` and writes no marker. If W first exceeds T2
at edge e, the last vector of every site issues at edge e+3. The reserve
above ``T2_MAX`` holds every record that can still appear, so ``LOG_FULL``
and ``QUEUE_OVERFLOW`` never set while ``T2`` is legal. The reserve above
``DRAIN_T_MAX`` holds every drain entry of patterns whose pages are long
enough for their round trip (section 3.3).

After a capacity halt the host reads the log, clears it with CMD_CLEAR bit 4
and starts the sites again. After a drain halt the host lets the drain bring
the fill back to ``DRAIN_T`` or below, after which starts are accepted. The
halt bit of ``STATUS`` shows when starts are accepted again.

5.3 Drain
---------

Every page that closes with at least one failing strobe, in either mode,
pushes one entry ``{site[1:0], 6'b0, page[23:0]}`` into the site's drain FIFO
(sites 0 and 1 into FIFO 0, sites 2 and 3 into FIFO 1). The host receives the
entries in DRAIN0 and DRAIN1 frames. Frames are sent whole, back to back, and
at a frame boundary a waiting READ_DATA frame goes first, then the drain
FIFOs in turn. ``HOST_CONTROL.drain_pause`` holds back drain frames from the
next frame boundary on.

6. Host link
============

6.1 Signalling
--------------

Inbound bytes are taken on rising ``host_clk`` edges where ``host_rx_valid``
is 1. Outbound bytes are launched on ``host_clk`` and valid where
``host_tx_valid`` is 1. They are sent with ``host_tx_clk``. The host must
accept every outbound byte, and ``drain_pause`` is the only flow control.
Multi-byte fields are sent most significant byte first.

6.2 Packets and frames
----------------------

The inbound packets (WRITE, READ, LOAD, START, STOP, CLEAR) and the outbound
frames (READ_DATA, DRAIN0, DRAIN1) are given in the specification, sections
7.2 and 7.3. START, STOP and CLEAR become writes of their byte to
``CMD_START``, ``CMD_STOP`` and ``CMD_CLEAR``. A code byte of any other value
is dropped alone and sets ``BAD_CODE``. Every accepted READ is answered by
exactly one READ_DATA frame, which carries the address of the READ.

6.3 Outstanding reads
---------------------

One read is outstanding at a time, from the last byte of its READ packet to
the last byte of its READ_DATA frame. A READ that arrives while one is
outstanding is dropped and sets ``READ_DROPPED`` in ``HOST_STATUS``.

6.4 Request crossing
--------------------

Each accepted packet other than a READ or WRITE to 0x4000 to 0x40FF becomes
one request in the 8-entry request FIFO into the pattern domain, which takes
one request per cycle and never stalls. Requests take effect in the order of
their packets. Section 12 of the specification shows that back-to-back
packets of the shortest length (2 bytes) never fill the FIFO, so no packet is
lost while the pattern domain is out of reset and ``pat_clk`` runs.

7. Register map
===============

The register map, with addresses, types and bit fields, is given in the
specification, section 8. Registers at 0x4000 to 0x40FF are held in the host
domain and answered there. Every other address crosses into the pattern
domain. The effect of a write on a register that its unit is using is given
in section 9. The sticky flags and how they clear are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Flags
     - Register
     - Cleared by
   * - ``RET_SLIP``, ``PAGE_OVERRUN``, ``LOAD_REFUSED``, ``START_IGNORED``
     - SITE_STATUS
     - CMD_CLEAR with the site's bit set
   * - ``READ_DROPPED``, ``BAD_CODE``, ``REQUEST_DROPPED``
     - HOST_STATUS
     - A write of a one to the bit
   * - ``LOG_FULL``, ``QUEUE_OVERFLOW``, ``START_REFUSED``,
       ``LIMIT_REFUSED``, ``CLEAR_REFUSED``
     - STATUS
     - **Open**: the specification does not say how these flags clear

8. Resets
=========

8.1 Each reset alone
--------------------

The three resets and what each clears are listed in the following table.
Every reset is asserted asynchronously and released through a two-stage
synchronizer in each clock domain that it clears. Memories (pattern memories,
capture banks and drain FIFO arrays) keep their contents through every
reset.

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
     - The pattern domain (sites, merge queues, crossbar, W, capacity
       controller, registers of 0x0000 to 0x3FFF), the host halves of the
       request FIFO, the response handshake and the drain FIFOs, and both
       halves of the return FIFOs with the return capture registers
     - ``HOST_CONTROL``, ``HOST_STATUS``, a frame that is being sent, memory
       contents
   * - Return domain, ``HOST_CONTROL`` bit 1
     - The return capture registers and both halves of the four return FIFOs
     - Everything else, including a running site
   * - Host domain
     - Only ``rst_n`` resets it
     -

In ``test_mode`` every domain's reset comes straight from ``rst_n`` and the
soft-reset bits have no effect.

8.2 Lengths and release
-----------------------

The minimum length of ``rst_n`` and of either soft reset is 8 cycles of the
slowest clock that it clears, which is 80 ns with every clock at 100 MHz.
The length of a soft reset is the time between the WRITE that sets its bit
and the WRITE that clears it, so the host must leave at least 8 ``host_clk``
cycles between the last bytes of the two packets. A WRITE packet is 7 bytes
long, so two WRITEs sent back to back are one cycle too close. The release
times after each reset are derived in section 13 of the specification.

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
   * - ``host_rxd`` while the pattern domain is in reset
     - Packets to 0x4000 to 0x40FF are taken. Every other packet is dropped
       and sets ``REQUEST_DROPPED``.
   * - ``host_txd`` while the host domain is in reset
     - No byte is sent.
   * - ``host_txd`` while the pattern domain is in reset
     - No drain frame starts. A frame already started is sent whole.
   * - ``siteN_dq`` inputs while the return domain is in reset
     - Samples are discarded.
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
   * - Both sites of a drain FIFO push an entry in the same cycle
     - The lower-numbered site's entry is written first and the other's in
       the next cycle, so the FIFO holds them in that order.
   * - A site closes a failing page while its own push register still holds
       its previous entry
     - The new entry is dropped, and no flag is set.
   * - Records of several sites in one cycle
     - Every requesting queue is served in the same cycle. The order of the
       sites in the log follows the rotating priority and is free for the
       host to assume.
   * - A host capture read and a record on the same bank
     - The record is written. The read is posted, has the lowest priority
       and completes in the first cycle in which its bank takes no record,
       at the latest once the sites have stopped or halted. It never holds
       up other requests.
   * - A capture read of a record that has not been written yet
     - The location's previous contents are returned.
       **Open**: the specification says that a location never written since
       power-up reads as zero, which an SRAM does not guarantee.
   * - A pattern load or pattern read to a site that is running or busy,
       or in the cycle of its start
     - The write is refused and leaves the memory unchanged, and
       ``LOAD_REFUSED`` is set. **Open**: the data returned by a refused
       READ and whether a refused READ sets ``LOAD_REFUSED``.
   * - A LOAD after a START of the same site
     - Requests take effect in packet order, so the LOAD finds the site
       running and is refused. A LOAD before the START is written before
       the first fetch.
   * - A write of ``SITE_START_PC`` while the site runs
     - Takes effect at the next start.
   * - A write of ``SITE_T1`` while the site runs
     - Compared from the next page that closes.
   * - A write of ``SITE_ROUND_TRIP`` while the site runs
     - **Open**: the specification does not say when a new R takes effect
       in a run, nor what the strobes around the change compare with.
   * - A write of ``SITE_ROUND_TRIP`` outside 1 to 32
     - Ignored, the register keeps its value.
   * - A write of ``T2`` or ``DRAIN_T`` while the sites run
     - A legal value takes effect at once. A value below the current W or
       fill raises the halt. A value above the largest legal one is refused
       with ``LIMIT_REFUSED``.
   * - A write of ``HOST_CONTROL.drain_pause`` while a drain frame is sent
     - The frame is finished. The pause applies from the next frame
       boundary.
   * - A START of a site that is running, or busy with its stop or halt
       token
     - Ignored, and ``START_IGNORED`` is set. The run in progress is not
       affected.
   * - A START while the halt is set, including a start after a capacity
       halt without a clear of the log
     - Refused, ``START_REFUSED`` is set, and no marker is written.
   * - A STOP while records are in flight
     - Every vector issued before the stop is compared and logged, the open
       run or page is closed, and the STOP marker follows. The site stays
       busy until its marker has been written.
   * - A STOP of a site that is stopped
     - **Open**: not defined by the specification.
   * - A STOP or halt in the first two cycles after a start
     - No vector issues. The log holds a START marker followed by a STOP or
       HALT marker with a count of zero.
   * - CMD_CLEAR bit 4 (clear the log) while records are in flight
     - **Open**: the specification lists ``CLEAR_REFUSED`` but does not state
       when a clear is refused.
   * - CMD_CLEAR site bits in the cycle of a flag event
     - **Open**: not defined by the specification.
   * - T2 reached in the cycle of a stop
     - A site that is still running when the halt reaches its engine writes
       a HALT marker, even if its stop arrives in the same cycle. A site
       whose stop reached its engine earlier writes its STOP marker. Every
       run writes exactly one of the two. An END and a halt at the same edge
       give a HALT marker, and an END and a stop a STOP marker with bit 32
       set.
   * - A page mark dropped with ``PAGE_OVERRUN``
     - A mark that later finds the queue empty opens no page. **Open**: the
       specification does not say which address the pages after the dropped
       mark carry while the queue is not empty.
   * - A START that reaches the pattern domain in the first cycles after a
       CMD_CLEAR of the log, or after a write that raises ``T2``
     - **Open**: the specification does not give the delay from W falling
       below ``T2`` to the halt falling, so such a START may be refused.
   * - A pattern-domain soft reset with requests in the request FIFO
     - The requests are lost. Packets that arrive during the reset are
       dropped with ``REQUEST_DROPPED``.
   * - A pattern-domain soft reset while a READ is outstanding
     - **Open**: the specification does not say whether a READ_DATA frame
       is still sent, nor when the read stops being outstanding.
   * - A pattern-domain soft reset with entries in a drain FIFO
     - The entries are lost. A frame already started is sent whole.
   * - A return-domain soft reset while a site runs
     - The return FIFO restarts as after any reset and R must be calibrated
       again. **Open**: what the compare of the running site sees until the
       FIFO reads again.
