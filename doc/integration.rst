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

The die is 3,054.24 um square and carries 86 pads of 80 um, each with a
70 um bond pad on the die side. The west and east edges are counted from
south to north, and the south and north edges from west to east. The west
edge holds sites 0 and 1 and the site clocks, in the order given in the
following table.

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
table.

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
pads beside it, in the order given in the following table.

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
table. ``pat_clk`` sits above the centre of the capture logic.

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
It must have exactly the frequency of ``pat_clk``, and its phase may be any
value and may drift by up to two cycles either way during a run.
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
every threshold holds its reset value and the return FIFOs restart. The host
should take these steps, in this order:

1. Wait until the pattern domain takes packets (the interface document,
   section 8, and the specification, section 13). A packet into the pattern
   domain that comes too early is dropped and sets ``REQUEST_DROPPED``.
2. Read ``ID`` (0x54504531) and clear ``HOST_STATUS`` by writing ones.
3. Load each site's pattern memory with LOAD packets.
4. Write ``SITE_START_PC`` and ``SITE_T1`` of each site, and ``T2`` and
   ``DRAIN_T`` if values below their largest legal ones are wanted.
5. Calibrate the round trip of each site (section 4.3).
6. Start the sites.

4.2 Link rules
--------------

The host keeps one READ outstanding at a time and waits for its READ_DATA
frame before it sends the next READ. It must take every outbound byte, and
it can pause the drain frames only through ``HOST_CONTROL.drain_pause``.
The further rules of the following table follow from the timing of the
resets and the halt.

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
     - Read ``STATUS`` and wait until its halt bit is 0 before sending the
       START, or the START may be refused with ``START_REFUSED``.
   * - After a capacity halt
     - Read the log up to W, clear it with CMD_CLEAR bit 4, check the halt
       bit, then start again. A START without a clear is refused.
   * - After a drain halt
     - Keep draining. Starts are accepted again once the fill of both
       FIFOs is at or below ``DRAIN_T``.

4.3 Round-trip calibration
--------------------------

The round trip R is the number of ``pat_clk`` cycles from the issue of a
vector to the return sample that belongs to it, through the pads, the pin
electronics, the return capture and the return FIFO. It must be found again
after every reset that touches a return FIFO, which is ``rst_n`` and either
soft reset, and whenever ``RET_SLIP`` is set.

A calibration pattern reads bytes that are known in advance, such as the
device's ID bytes, and strobes each of them with its expected value. The
host runs it with R from 1 upwards and takes the value at which the run logs
no FAIL record. If neighbouring bytes of the sequence differ, a good device
passes at exactly one R and fails at its neighbours.

5. Analog keep-out
==================

A 300 um square at the north-east corner of the core is left empty for the
analog team's temperature sensor and process monitor. In die coordinates it
spans x and y from 2,391.36 to 2,691.36 um. It holds no standard cell and no
shape on Metal1 to Metal5, fill included. The core power ring on TopMetal1
and TopMetal2 passes over it, and the four supply pads of the east edge stand
beside it. No digital signal enters the square, and the connections of the
analog blocks are not part of this design.
