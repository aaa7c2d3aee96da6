.. ============================================================================
.. integration.rst    Blida-TPE integration notes for board and host
.. ============================================================================

=================================
Blida-TPE integration notes
=================================

1. Design
=========

Blida-TPE is delivered as a complete die in IHP SG13G2, with its pad ring,
seal ring and fill. It connects to four NAND flash devices through the pin
electronics of a tester, and to a host through a byte-wide link. These notes
give what the board, the pin electronics and the host software need beyond
the interface document, which defines the behaviour at the ports and
registers.

2. Pads
=======

2.1 Pad order
-------------

The die is 3,158.40 um square and carries 86 pads of 80 um, each with a
70 um bond pad on its die-edge side. The west and east edges are counted from
south to north, and the south and north edges from west to east. The pad
centres are given in die coordinates, with the origin at the die's
south-west corner. The west edge holds sites 0 and 1 and the site clocks, in
the order given in the following table. Its 26 pads are evenly spaced, with
centres from 370 to 2,788 um at a pitch of about 96.7 um.

=========  ==========================================
Position   Pads
=========  ==========================================
1          ``drv_clk``
2          ``ret_clk``
3          IOVSS
4, 5       ``site1_cle``, ``site1_ale``
6 to 13    ``site1_dq0`` to ``site1_dq7``
14, 15     VDD, VSS
16 to 23   ``site0_dq0`` to ``site0_dq7``
24, 25     ``site0_ale``, ``site0_cle``
26         IOVDD
=========  ==========================================

The south edge holds sites 2 and 3, in the order given in the following
table. Its 26 pads are spaced like those of the west edge.

=========  ==========================================
Position   Pads
=========  ==========================================
1 to 4     ``site2_dq0`` to ``site2_dq3``
5, 6       VDD, VSS
7 to 10    ``site2_dq4`` to ``site2_dq7``
11, 12     ``site2_ale``, ``site2_cle``
13, 14     IOVDD, IOVSS
15, 16     ``site3_cle``, ``site3_ale``
17 to 20   ``site3_dq0`` to ``site3_dq3``
21, 22     VDD, VSS
23 to 26   ``site3_dq4`` to ``site3_dq7``
=========  ==========================================

The east edge holds the host link below the analog keep-out and four supply
pads beside it, in the order given in the following table. The 20 host pads
have centres from 370 to 2,416 um at a pitch of about 107.7 um, and the
supply pads from 2,536 to 2,788 um at about 84 um.

=========  ==========================================
Position   Pads
=========  ==========================================
1          ``host_tx_valid``
2 to 9     ``host_txd7`` to ``host_txd0``
10         ``host_tx_clk``
11         ``host_clk``
12         ``host_rx_valid``
13 to 20   ``host_rxd0`` to ``host_rxd7``
21 to 24   IOVDD, VDD, VSS, IOVSS
=========  ==========================================

The north edge holds the control pads, in the order given in the following
table. They stand at a pitch of 160 um with centres from 779 to 2,219 um,
and ``pat_clk`` at 1,579 um sits on the core's centre line, above the spine
of the capture logic.

=========  ==========================================
Position   Pads
=========  ==========================================
1          IOVDD
2          ``rst_n``
3, 4       VDD, VSS
5          ``test_mode``
6          ``pat_clk``
7          ``scan_en``
8, 9       VDD, VSS
10         IOVSS
=========  ==========================================

2.2 Supplies
------------

The core runs from VDD at 1.2 V and the pad ring from IOVDD at 3.3 V. The
six VDD and six VSS pads are the only feeds of the core grid, so every one of
them must be bonded and decoupled on the board. The power-virus load draws
about 110 mW from VDD, some 92 mA, or about 15 mA per VDD pad (estimate).
Each edge has one IOVDD and one IOVSS pad, which also supply the 30 mA
output drivers of that edge.

2.3 Board loads
---------------

Every output is an IOPadOut30mA or IOPadInOut30mA cell and is timed into a
board load of 10 pF. A larger load slows the pads and eats into the setup
margin of the forwarded-clock timing. The DQ pins are bidirectional and are
released whenever a site is idle, stopped, halted or in reset, so the pin
electronics must hold them at a defined level (for example with weak
pull-ups).

3. Clocks and port timing
=========================

3.1 Clocks
----------

``pat_clk`` and ``host_clk`` are 100 MHz inputs from the board and may run
from unrelated oscillators. ``ret_clk`` must be derived by the pin
electronics from ``drv_clk`` and returned with the data of all four sites.
It must have exactly the frequency of ``pat_clk``. Its phase may take any
value and may drift slowly during a run. A drift of up to two cycles either
way from the calibrated phase keeps every return sample on its strobe.
``drv_clk`` and ``host_tx_clk`` are forwarded copies of ``pat_clk`` and
``host_clk`` that leave through the same kind of pad as their data.

3.2 Port timing
---------------

The port budgets are given in the clocking plan, section 5, and are
referred to the pins of the die. Every budget has a minimum delay of 0 ns,
so each link is sampled on the edge after the one that launched its data.
What a receiver or driver on the board sees is listed in the following
table, at a 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Signals
     - Reference
     - Window at the die pins
   * - Site outputs (CLE, ALE, DQ driven)
     - ``drv_clk`` rise
     - Change between 0 and 5.5 ns after a rise. Sampled at the next rise
       with 4.5 ns setup and 0 ns hold.
   * - DQ inputs
     - ``ret_clk`` rise
     - May change between 0 and 5.0 ns after a rise, and are sampled at the
       next rise.
   * - ``host_rxd``, ``host_rx_valid``
     - ``host_clk`` rise
     - May change between 0 and 4.0 ns after a rise, and are sampled at the
       next rise.
   * - ``host_txd``, ``host_tx_valid``
     - ``host_tx_clk`` rise
     - Change between 0 and 6.0 ns after a rise. Sampled at the next rise
       with 4.0 ns setup and 0 ns hold.

3.3 Test
--------

For scan shift, ``test_mode`` and ``scan_en`` are driven high, ``rst_n`` is
held high, and ``pat_clk`` runs at 25 MHz. The eight chains are loaded from
``host_rxd[7:0]`` and unloaded on ``host_txd[7:0]``. In normal use
``test_mode`` and ``scan_en`` must be tied low.

4. Host software
================

4.1 After a reset
-----------------

After ``rst_n`` every site is stopped, the capture log is empty (W is 0),
every register holds its reset value and the return FIFOs restart. The reset
values of the thresholds and the round trip are listed in the following
table.

==========================  ===========  ====================================
Register                    Reset value  Largest legal value
==========================  ===========  ====================================
``T2``                      3928         3928 (``T2_MAX``)
``DRAIN_T``                 1003         1003 (``DRAIN_T_MAX``)
``SITE_T1``                 4095         4095
``SITE_ROUND_TRIP``         1            32
==========================  ===========  ====================================

A write of ``T2`` or ``DRAIN_T`` above its largest legal value is refused and
sets ``LIMIT_REFUSED``. The host should take these steps, in this order:

1. Wait until the pattern domain takes packets. The last byte of the first
   packet into the pattern domain must come at least 7 ``host_clk`` cycles
   after ``rst_n`` rises (the interface document, section 8.2). A packet
   that comes too early is dropped and sets ``REQUEST_DROPPED``.
2. Read ``ID`` (0x54504531) and clear ``HOST_STATUS`` by writing ones.
3. Load each site's pattern memory with LOAD packets.
4. Write ``SITE_START_PC`` and ``SITE_T1`` of each site, and ``T2`` and
   ``DRAIN_T`` if values below their largest legal ones are wanted.
5. Calibrate the round trip of each site (section 4.3).
6. Clear the log and the site flags with CMD_CLEAR bits 4 and 3:0, since
   the calibration runs leave records in the log.
7. Read ``STATUS`` and check that bit 0 (halt) and the flags 1 to 5 are 0.
8. Start the sites.

4.2 Link rules
--------------

The host keeps one READ outstanding at a time. It sends the next READ only
after the last byte of the previous READ_DATA frame, and at least two
``host_clk`` cycles after it, since a READ whose last byte arrives in the
cycle right after that frame is still dropped. It must take every outbound
byte, and it can pause the drain frames only through
``HOST_CONTROL.drain_pause``. The further rules of the following table follow
from the timing of the resets and the halt.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Action
     - Rule
   * - Soft reset of the pattern or return domain
     - Set the bit, then clear it with a second WRITE at least 8
       ``host_clk`` cycles later. Two WRITE packets sent back to back are
       only 7 cycles apart, so a pause of at least one cycle must separate
       them.
   * - First packet into the pattern domain after the pattern-domain soft
       reset
     - Its last byte must come at least 8 ``host_clk`` cycles after the last
       byte of the WRITE that clears the bit.
   * - START after CMD_CLEAR or after raising ``T2`` or ``DRAIN_T``
     - The halt falls two cycles after its cause is gone. Read ``STATUS``
       and wait until its halt bit is 0 before sending the START, or the
       START may be refused with ``START_REFUSED``.
   * - CMD_CLEAR of the log
     - Send it only once every site reads neither running nor busy in
       ``STATUS``. Otherwise it is refused with ``CLEAR_REFUSED``.
   * - After a capacity halt
     - Read the log up to W, clear it with CMD_CLEAR bit 4, check the halt
       bit, then start again. A START without a clear is refused.
   * - After a drain halt
     - Keep draining. Starts are accepted again once the fill of both
       FIFOs is at or below ``DRAIN_T``. ``DRAIN_FILL`` does not count the
       entry that each FIFO holds ready for its next frame.
   * - Page length
     - Every page is at least ceil(R/4) vectors long at a round trip of R,
       which is at least 3 vectors at the round trips of a device at the
       pins. Shorter pages set ``PAGE_OVERRUN`` and can lose page addresses
       and drain entries.
   * - ``RET_SLIP`` set in ``SITE_STATUS``
     - Calibrate the site again before its next run, then clear the flag
       with CMD_CLEAR. The runs that set it were still compared correctly.

4.3 Round-trip calibration
--------------------------

The round trip R is the number of ``pat_clk`` cycles from the issue of a
vector to the return sample that belongs to it, through the pads, the pin
electronics, the return capture and the return FIFO. The return FIFO alone
accounts for about 8 cycles, so with a device at the pins the shortest round
trip that calibration finds is about 9. R must be found again after every
reset that touches a return FIFO, which is ``rst_n`` and either soft reset,
and whenever ``RET_SLIP`` is set. The return FIFO reads again at most 13
cycles after the reset ends.

A calibration pattern reads bytes that are known in advance, such as the
device's ID bytes, strobes each of them with its expected value and ends
with END, without page marks. For each trial R, from 9 upwards to 32, the
host writes ``SITE_ROUND_TRIP`` while the site is stopped, clears the log,
starts the site, waits until ``SITE_STATUS`` reads neither running nor busy,
and reads the site's records. A run with at least two strobes and no failing
strobe writes exactly three records (START, RUN and STOP), so
``SITE_RECORDS`` reads 3, and any failing strobe adds a FAIL record. The host
takes the R at which the run logs no FAIL record. If neighbouring bytes of
the sequence differ, a good device passes at exactly one R and fails at its
neighbours. The four sites can be calibrated in the same trial runs, each
with its own R.

5. Analog keep-out
==================

A 300 um square at the north-east corner of the core is left empty for the
analog team's temperature sensor and process monitor. In die coordinates it
spans x and y from 2,495.52 to 2,795.52 um. It holds no standard cell and no
shape on Metal1 to Metal5, fill included. The core power ring on TopMetal1
and TopMetal2 passes over it, and the four supply pads of the east edge stand
beside it. No digital signal enters the square, and the connections of the
analog blocks are not part of this design.
