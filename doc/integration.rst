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
registers. Each measured figure names the run that made it. The release
run is signoff_10, which built release 1.2 from its RTL, and its record
lists the sign-off items that are still open.

2. Pads
=======

2.1 Pad order
-------------

The die is 3,158.40 um square and carries 86 pads. Each pad is an I/O cell
80 um wide and 180 um deep, 140 um in from the die edge, with a 70 um bond
pad between it and the die edge. The pads of each edge are numbered from 1
at the corner named in the title of the edge's table, and the centre is the
distance from that corner of the die to the centre of the pad. With the
origin at the die's south-west corner, the centre is the pad's y coordinate
on the west and east edges and its x coordinate on the south and north
edges. Every bond pad is centred on its pad, 105.00 um from the die edge on
the west and south edges and 105.40 um on the east and north edges.

The tables below are printed by ``scripts/pad_order_check.py --tables`` from
the pad listing ``doc/pad_order.txt``, which ``scripts/pad_order.tcl``
generated from the routed database of run signoff_1; ``make
signoff-checks`` of run signoff_10 listed its own database again and found
it equal. The listing also gives
the bond pad centres, the pad instances and the filler of each edge. The
same check script fails when the listing, these tables and the pad table of
the floorplan document, section 3, disagree.

The west edge holds sites 0 and 1 and the site clocks. ``drv_clk`` and
``ret_clk`` are its first two pads, next to the south-west corner, and the
26 pads stand at a pitch of about 96.7 um. They are listed in the following
table.

.. table:: West edge, from the south-west corner

   ======  ===========  ===============  =====================  =========
   Number  Centre (um)  Signal           Pad cell               Direction
   ======  ===========  ===============  =====================  =========
   1       370.00       ``drv_clk``      sg13g2_IOPadOut30mA    Out
   2       467.00       ``ret_clk``      sg13g2_IOPadIn         In
   3       563.00       ``IOVSS``        sg13g2_IOPadIOVss      Ground
   4       660.00       ``site1_cle``    sg13g2_IOPadOut30mA    Out
   5       757.00       ``site1_ale``    sg13g2_IOPadOut30mA    Out
   6       854.00       ``site1_dq[0]``  sg13g2_IOPadInOut30mA  In/out
   7       950.00       ``site1_dq[1]``  sg13g2_IOPadInOut30mA  In/out
   8       1047.00      ``site1_dq[2]``  sg13g2_IOPadInOut30mA  In/out
   9       1144.00      ``site1_dq[3]``  sg13g2_IOPadInOut30mA  In/out
   10      1241.00      ``site1_dq[4]``  sg13g2_IOPadInOut30mA  In/out
   11      1337.00      ``site1_dq[5]``  sg13g2_IOPadInOut30mA  In/out
   12      1434.00      ``site1_dq[6]``  sg13g2_IOPadInOut30mA  In/out
   13      1531.00      ``site1_dq[7]``  sg13g2_IOPadInOut30mA  In/out
   14      1628.00      ``VDD``          sg13g2_IOPadVdd        Power
   15      1724.00      ``VSS``          sg13g2_IOPadVss        Ground
   16      1821.00      ``site0_dq[0]``  sg13g2_IOPadInOut30mA  In/out
   17      1918.00      ``site0_dq[1]``  sg13g2_IOPadInOut30mA  In/out
   18      2015.00      ``site0_dq[2]``  sg13g2_IOPadInOut30mA  In/out
   19      2111.00      ``site0_dq[3]``  sg13g2_IOPadInOut30mA  In/out
   20      2208.00      ``site0_dq[4]``  sg13g2_IOPadInOut30mA  In/out
   21      2305.00      ``site0_dq[5]``  sg13g2_IOPadInOut30mA  In/out
   22      2401.00      ``site0_dq[6]``  sg13g2_IOPadInOut30mA  In/out
   23      2498.00      ``site0_dq[7]``  sg13g2_IOPadInOut30mA  In/out
   24      2595.00      ``site0_ale``    sg13g2_IOPadOut30mA    Out
   25      2692.00      ``site0_cle``    sg13g2_IOPadOut30mA    Out
   26      2788.00      ``IOVDD``        sg13g2_IOPadIOVdd      Power
   ======  ===========  ===============  =====================  =========

The south edge holds sites 2 and 3 at the same pitch as the west edge. Its
pads are listed in the following table.

.. table:: South edge, from the south-west corner

   ======  ===========  ===============  =====================  =========
   Number  Centre (um)  Signal           Pad cell               Direction
   ======  ===========  ===============  =====================  =========
   1       370.00       ``site2_dq[0]``  sg13g2_IOPadInOut30mA  In/out
   2       467.00       ``site2_dq[1]``  sg13g2_IOPadInOut30mA  In/out
   3       563.00       ``site2_dq[2]``  sg13g2_IOPadInOut30mA  In/out
   4       660.00       ``site2_dq[3]``  sg13g2_IOPadInOut30mA  In/out
   5       757.00       ``VDD``          sg13g2_IOPadVdd        Power
   6       854.00       ``VSS``          sg13g2_IOPadVss        Ground
   7       950.00       ``site2_dq[4]``  sg13g2_IOPadInOut30mA  In/out
   8       1047.00      ``site2_dq[5]``  sg13g2_IOPadInOut30mA  In/out
   9       1144.00      ``site2_dq[6]``  sg13g2_IOPadInOut30mA  In/out
   10      1241.00      ``site2_dq[7]``  sg13g2_IOPadInOut30mA  In/out
   11      1337.00      ``site2_ale``    sg13g2_IOPadOut30mA    Out
   12      1434.00      ``site2_cle``    sg13g2_IOPadOut30mA    Out
   13      1531.00      ``IOVDD``        sg13g2_IOPadIOVdd      Power
   14      1628.00      ``IOVSS``        sg13g2_IOPadIOVss      Ground
   15      1724.00      ``site3_cle``    sg13g2_IOPadOut30mA    Out
   16      1821.00      ``site3_ale``    sg13g2_IOPadOut30mA    Out
   17      1918.00      ``site3_dq[0]``  sg13g2_IOPadInOut30mA  In/out
   18      2015.00      ``site3_dq[1]``  sg13g2_IOPadInOut30mA  In/out
   19      2111.00      ``site3_dq[2]``  sg13g2_IOPadInOut30mA  In/out
   20      2208.00      ``site3_dq[3]``  sg13g2_IOPadInOut30mA  In/out
   21      2305.00      ``VDD``          sg13g2_IOPadVdd        Power
   22      2401.00      ``VSS``          sg13g2_IOPadVss        Ground
   23      2498.00      ``site3_dq[4]``  sg13g2_IOPadInOut30mA  In/out
   24      2595.00      ``site3_dq[5]``  sg13g2_IOPadInOut30mA  In/out
   25      2692.00      ``site3_dq[6]``  sg13g2_IOPadInOut30mA  In/out
   26      2788.00      ``site3_dq[7]``  sg13g2_IOPadInOut30mA  In/out
   ======  ===========  ===============  =====================  =========

The east edge holds the 20 host pads below the analog keep-out, at a pitch
of about 107.7 um, and four supply pads beside the keep-out at a pitch of
84 um. Its pads are listed in the following table.

.. table:: East edge, from the south-east corner

   ======  ===========  =================  ===================  =========
   Number  Centre (um)  Signal             Pad cell             Direction
   ======  ===========  =================  ===================  =========
   1       370.00       ``host_tx_valid``  sg13g2_IOPadOut30mA  Out
   2       478.00       ``host_txd[7]``    sg13g2_IOPadOut30mA  Out
   3       585.00       ``host_txd[6]``    sg13g2_IOPadOut30mA  Out
   4       693.00       ``host_txd[5]``    sg13g2_IOPadOut30mA  Out
   5       801.00       ``host_txd[4]``    sg13g2_IOPadOut30mA  Out
   6       908.00       ``host_txd[3]``    sg13g2_IOPadOut30mA  Out
   7       1016.00      ``host_txd[2]``    sg13g2_IOPadOut30mA  Out
   8       1124.00      ``host_txd[1]``    sg13g2_IOPadOut30mA  Out
   9       1231.00      ``host_txd[0]``    sg13g2_IOPadOut30mA  Out
   10      1339.00      ``host_tx_clk``    sg13g2_IOPadOut30mA  Out
   11      1447.00      ``host_clk``       sg13g2_IOPadIn       In
   12      1554.00      ``host_rx_valid``  sg13g2_IOPadIn       In
   13      1662.00      ``host_rxd[0]``    sg13g2_IOPadIn       In
   14      1770.00      ``host_rxd[1]``    sg13g2_IOPadIn       In
   15      1877.00      ``host_rxd[2]``    sg13g2_IOPadIn       In
   16      1985.00      ``host_rxd[3]``    sg13g2_IOPadIn       In
   17      2093.00      ``host_rxd[4]``    sg13g2_IOPadIn       In
   18      2200.00      ``host_rxd[5]``    sg13g2_IOPadIn       In
   19      2308.00      ``host_rxd[6]``    sg13g2_IOPadIn       In
   20      2416.00      ``host_rxd[7]``    sg13g2_IOPadIn       In
   21      2536.00      ``IOVDD``          sg13g2_IOPadIOVdd    Power
   22      2620.00      ``VDD``            sg13g2_IOPadVdd      Power
   23      2704.00      ``VSS``            sg13g2_IOPadVss      Ground
   24      2788.00      ``IOVSS``          sg13g2_IOPadIOVss    Ground
   ======  ===========  =================  ===================  =========

The north edge holds the control pads at a pitch of 160 um. ``pat_clk``
sits on the core's centre line, above the spine of the capture logic. The
pads are listed in the following table.

.. table:: North edge, from the north-west corner

   ======  ===========  =============  =================  =========
   Number  Centre (um)  Signal         Pad cell           Direction
   ======  ===========  =============  =================  =========
   1       779.00       ``IOVDD``      sg13g2_IOPadIOVdd  Power
   2       939.00       ``rst_n``      sg13g2_IOPadIn     In
   3       1099.00      ``VDD``        sg13g2_IOPadVdd    Power
   4       1259.00      ``VSS``        sg13g2_IOPadVss    Ground
   5       1419.00      ``test_mode``  sg13g2_IOPadIn     In
   6       1579.00      ``pat_clk``    sg13g2_IOPadIn     In
   7       1739.00      ``scan_en``    sg13g2_IOPadIn     In
   8       1899.00      ``VDD``        sg13g2_IOPadVdd    Power
   9       2059.00      ``VSS``        sg13g2_IOPadVss    Ground
   10      2219.00      ``IOVSS``      sg13g2_IOPadIOVss  Ground
   ======  ===========  =============  =================  =========

2.2 Supplies
------------

The core runs from VDD at 1.2 V and the pad ring from IOVDD at 3.3 V. The
supply pads are listed by edge and number in the following table, and their
pad cells in the interface document, section 2.2.

=========  =======  ====================================================
Supply     Voltage  Pads (edge and number)
=========  =======  ====================================================
VDD        1.2 V    West 14, south 5 and 21, east 22, north 3 and 8
VSS        0 V      West 15, south 6 and 22, east 23, north 4 and 9
IOVDD      3.3 V    West 26, south 13, east 21, north 1
IOVSS      0 V      West 3, south 14, east 24, north 10
=========  =======  ====================================================

The six VDD and six VSS pads are the only feeds of the core grid, so every
one of them must be bonded and decoupled on the board. The IOVDD and IOVSS
pads feed the pad ring, which carries the current of the output drivers.
In run signoff_10 the power-virus workload drew 500.3 mW at the typical
corner (1.20 V, 25 C). Of this, 346.2 mW was drawn in the pad cells and
154.0 mW in the core logic and SRAMs, which is about 128 mA from VDD, or an
average of about 21 mA per VDD pad. The analysis does not split the pad
cells' power between VDD and IOVDD.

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

The chip takes three clocks and forwards two, as listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 24 40

   * - Clock
     - Pad
     - Direction
     - Frequency
     - Relationship
   * - ``pat_clk``
     - North 6
     - In
     - 100 MHz, 25 MHz in shift
     - Pattern clock of the sites and the capture log
   * - ``ret_clk``
     - West 2
     - In
     - That of ``pat_clk``
     - Derived from ``drv_clk`` by the pin electronics, any phase
   * - ``host_clk``
     - East 11
     - In
     - 100 MHz
     - Unrelated to ``pat_clk``
   * - ``drv_clk``
     - West 1
     - Out
     - That of ``pat_clk``
     - Forwarded ``pat_clk``, reference of the site outputs
   * - ``host_tx_clk``
     - East 10
     - Out
     - That of ``host_clk``
     - Forwarded ``host_clk``, reference of the host outputs

``pat_clk`` and ``host_clk`` may run from unrelated oscillators. ``ret_clk``
must be derived by the pin electronics from ``drv_clk`` and returned with
the data of all four sites, so it has exactly the frequency of ``pat_clk``.
Its phase may take any value and may drift slowly during a run. A drift of
up to two cycles either way from the calibrated phase keeps every return
sample on its strobe. ``drv_clk`` and ``host_tx_clk`` leave through the same
kind of pad as their data, and ``drv_clk`` keeps running while the sites are
stopped or in reset.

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

``test_mode`` and ``scan_en`` select the mode, as listed in the following
table. In normal use both must be tied low.

=============  ===========  =================================================
``test_mode``  ``scan_en``  Use
=============  ===========  =================================================
0              0            Normal operation
1              1            Scan shift, ``pat_clk`` at 25 MHz
1              0            Scan capture, every flip-flop on ``pat_clk``
=============  ===========  =================================================

While ``test_mode`` is high, the test muxes of the ``ret_clk`` and
``host_clk`` branches take ``pat_clk``, so every flip-flop runs on one
clock and those two pins are not used. Every domain's reset then comes
straight from ``rst_n``, and the soft-reset bits have no effect. For scan
shift, ``rst_n`` is held high. The eight chains are loaded from
``host_rxd[7:0]`` and unloaded on ``host_txd[7:0]``.

The tester timing set for shift is given in the following table. Every time
is measured at the pads against the ``pat_clk`` rise, with a 40 ns period and
a 10 pF load on every output. The shift constraints time exactly this set,
and they keep an output budget on ``site*_dq`` too, which the tester does not
strobe, because the chip releases those pads while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Signal
     - Tester timing
   * - ``site*_dq``, ``host_rxd``, ``host_rx_valid`` (inputs)
     - Driven 10 ns after the rise, within 1 ns (9.0 ns to 11.0 ns)
   * - ``site*_cle``, ``site*_ale``, ``host_txd``, ``host_tx_valid``
       (outputs)
     - Strobed 10 ns before the next rise, held from the rise
   * - ``test_mode``, ``scan_en``, ``rst_n``
     - Held high through the shift

4. Reset
========

``rst_n`` is the chip reset, active low. It is asserted asynchronously and
released through a two-stage synchronizer in each of the three clock
domains, so each domain leaves reset on edges of its own clock after
``rst_n`` rises. Every flip-flop that a reset must clear is cleared
asynchronously, so no clock needs to run while ``rst_n`` is low, but a
domain whose clock is stopped stays in reset until its clock runs. What each
reset clears, the minimum lengths and the times after which each port takes
transfers again are given in the interface document, section 8. The board
and the host take these steps, in this order:

1. Hold ``rst_n`` low, with ``test_mode`` and ``scan_en`` low, while VDD and
   IOVDD come up.
2. Start ``pat_clk`` and ``host_clk``. ``drv_clk`` then runs, and the pin
   electronics return it as ``ret_clk``.
3. Keep ``rst_n`` low for at least 8 cycles of the slowest clock, which is
   80 ns with every clock at 100 MHz, then raise it.
4. Send packets to 0x4000 to 0x40FF from 3 ``host_clk`` cycles after
   ``rst_n`` rises. The last byte of the first packet into the pattern
   domain must come at least 7 ``host_clk`` cycles after that rise, or the
   packet is dropped and sets ``REQUEST_DROPPED``.
5. Set up the sites as in section 5.1.

The soft resets of the pattern and return domains are bits 0 and 1 of
``HOST_CONTROL``. Their length and the rules for the packets around them are
given in section 5.2.

5. Host software
================

5.1 After a reset
-----------------

After ``rst_n`` every site is stopped, the capture log is empty (W is 0),
every register holds its reset value and the return FIFOs restart. The reset
values and largest legal values of ``T2``, ``DRAIN_T`` and ``SITE_T1`` are
given in the interface document, section 5.1, and ``SITE_ROUND_TRIP`` resets
to 1. The host should take these steps, in this order:

1. Wait until the pattern domain takes packets (section 4).
2. Read ``ID`` (0x54504531) and clear ``HOST_STATUS`` by writing ones.
3. Load each site's pattern memory with LOAD packets.
4. Write ``SITE_START_PC`` and ``SITE_T1`` of each site, and ``T2`` and
   ``DRAIN_T`` if values below their largest legal ones are wanted.
5. Calibrate the round trip of each site (section 5.3).
6. Clear the log and the site flags with CMD_CLEAR bits 4 and 3:0, since
   the calibration runs leave records in the log.
7. Read ``STATUS`` and check that bit 0 (halt) and the flags 1 to 5 are 0.
8. Start the sites.

5.2 Link rules
--------------

The rules that the host software must keep are listed in the following
table, with the section of the interface document that states the behaviour
behind each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Action
     - Rule
     - Interface
   * - READ
     - Keep one READ outstanding. Send the next one at least two
       ``host_clk`` cycles after the last byte of the previous READ_DATA
       frame, since a READ whose last byte comes in the cycle right after
       the frame is dropped.
     - 6.3
   * - Outbound bytes
     - Take every byte. Drain frames can be held back only through
       ``HOST_CONTROL.drain_pause``.
     - 6.1, 5.4
   * - Soft reset of the pattern or return domain
     - Set the bit, then clear it with a second WRITE at least 8
       ``host_clk`` cycles later. Two WRITE packets sent back to back are
       only 7 cycles apart, so a pause of at least one cycle must separate
       them.
     - 8.2
   * - First packet into the pattern domain after the pattern-domain soft
       reset
     - Its last byte must come at least 8 ``host_clk`` cycles after the last
       byte of the WRITE that clears the bit.
     - 8.2
   * - START after CMD_CLEAR or after raising ``T2`` or ``DRAIN_T``
     - Read ``STATUS`` and wait until its halt bit is 0, or the START may be
       refused with ``START_REFUSED``.
     - 9
   * - CMD_CLEAR of the log
     - Send it only once every site reads neither running nor busy in
       ``STATUS``.
     - 5.3
   * - After a capacity halt
     - Read the log up to W, clear it with CMD_CLEAR bit 4, check the halt
       bit, then start again.
     - 5.2
   * - After a drain halt
     - Keep draining until the fill of both FIFOs is at or below
       ``DRAIN_T``.
     - 5.2, 5.4
   * - Release 1.2: cause of a halt
     - Read ``STATUS`` bits 16 and 17, which stay set after the halt and its
       cause have ended, and clear them with CMD_CLEAR bit 5 once the halt
       is handled. A write of bits 4 and 5 together during a log halt keeps
       bit 16, so write bit 5 again once bit 0 reads 0. ``REVISION``
       (bits 23:20) reads 2 in release 1.2 and 0 before, so software can
       tell which bits exist.
     - 5.2, 9
   * - Page length
     - Make every page at least ceil(R/4) vectors long at a round trip of
       R, which is at least 2 vectors with a device at the pins.
     - 3.3
   * - ``RET_SLIP`` set in ``SITE_STATUS``
     - Calibrate the site again before its next run, then clear the flag
       with CMD_CLEAR. The runs that set it were still compared correctly.
     - 3.2

5.3 Round-trip calibration
--------------------------

The round trip R is the number of ``pat_clk`` cycles from the issue of a
vector to the return sample that belongs to it, through the pads, the pin
electronics, the return capture and the return FIFO. With a device at the
pins the shortest round trip that calibration finds is about 5. R must be
found again after every reset that touches a return FIFO, which is
``rst_n`` and either soft reset, and whenever ``RET_SLIP`` is set
(interface document, sections 3.2 and 8.2).

A calibration pattern reads bytes that are known in advance, such as the
device's ID bytes, strobes each of them with its expected value and ends
with END, without page marks. For each trial R, from 1 upwards to 32, the
host writes ``SITE_ROUND_TRIP`` while the site is stopped, clears the log,
starts the site, waits until ``SITE_STATUS`` reads neither running nor busy,
and reads the site's records. A run with at least two strobes and no failing
strobe writes exactly three records (START, RUN and STOP), so
``SITE_RECORDS`` reads 3, and any failing strobe adds a FAIL record. The host
takes the R at which the run logs no FAIL record. If neighbouring bytes of
the sequence differ, a good device passes at exactly one R and fails at its
neighbours. The four sites can be calibrated in the same trial runs, each
with its own R.

6. Analog keep-out
==================

A 300 um square at the north-east corner of the core is left empty for the
analog team's temperature sensor and process monitor. In die coordinates it
spans x and y from 2,495.52 to 2,795.52 um. It holds no standard cell and no
shape on Metal1 to Metal5, fill included. The core power ring on TopMetal1
and TopMetal2 passes over it, and the four supply pads of the east edge
(numbers 21 to 24) stand beside it. No digital signal enters the square, and
the connections of the analog blocks are not part of this design.

7. IR drop
==========

The specification's limit is a static drop of at most 2% of the supply on
each rail at 1.25 times the power-virus power. Static drop is linear in
current, so sign-off holds the drop at the power-virus power itself to 1.6%,
and the project's own check scales the measured drop by 1.25 and holds it to
2%. The design is flat, so the whole budget belongs to this level.

The drop is computed with the power of the power-virus workload, from the
points where the straps of each core supply pad meet its pin, which are
taken as ideal sources. The pad cells, the bond wires, the package and the
board add to it and are outside this budget. The figures of run signoff_10
(sign-off's drop and the project's scaled check) are listed in the following
table. The maps in ``runs/ir_final_signoff_6.rst`` are those of the first
layout of release 1.2 (0.51% VDD and 0.59% VSS there) and were not drawn
again for signoff_8 or signoff_10.

=====  ==================  =====  ==================  =====
Rail   Drop at 1 x power   Limit  Drop at 1.25 x      Limit
=====  ==================  =====  ==================  =====
VDD    0.50%, 6.0 mV       1.6%   0.63%               2%
VSS    0.60%, 7.2 mV       1.6%   0.75%               2%
=====  ==================  =====  ==================  =====

8. Hand-off views
=================

``make views`` writes the hand-off views of the sealed chip into
``build/views/`` from the renamed final database (``6_final_named.odb``).
``flow/views.tcl`` makes the abstract, the netlists and the parasitics in one
openroad session and each corner's timing model in a session of its own,
which it completes from the chip's own timing (section 8.2). ``make views``
then reads the views back against flat timing (section 8.3). On the
database of run signoff_10 the whole target took about 6 minutes, beside
that run's sign-off DRC. The figures of this section are those of
signoff_10, but for the arc figures of section 8.2 (its items 2, 3 and 5 and
its table), which were read from the views of run signoff_6, an earlier
layout of the same RTL, and not read again.

8.1 Views
---------

The views and the way each is made are listed in the following table.
CORNER stands for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``.

=======  ========================  ================================================
View     File                      Made by
=======  ========================  ================================================
GDS      blida_tpe.gds             Copy of the sealed GDS of the seal step, with
                                   seal ring, fill and the keep-out's no-fill marks
LEF      blida_tpe.lef             ``write_abstract_lef -bloat_occupied_layers``:
                                   the 3,158.40 um square die, its 66 signal pins
                                   and the VDD, VSS, IOVDD and IOVSS pins on the
                                   TopMetal2 bond pads, and Metal1 to TopMetal2
                                   obstructed over the pad ring and core
Liberty  blida_tpe_CORNER.lib      ``write_timing_model``, one session a corner,
                                   from the functional constraints, completed
                                   from the chip's timing (section 8.2)
Verilog  blida_tpe.v               ``write_verilog`` without supply pins, and
                                   without the fillers, pad-ring corners and
                                   supply pads, which have no signal pin
Verilog  blida_tpe_pg.v            ``write_verilog -include_pwr_gnd`` with every
                                   cell, for layout versus schematic
SPEF     blida_tpe_CORNER.spef     ``extract_parasitics`` with the platform's
                                   ``rcx_patterns.rules``, which are nominal. The
                                   slow and fast files scale the capacitance unit
                                   by 1.12 and 0.88, as sign-off does
SDC      blida_tpe_func.sdc,       Copies of the mode constraints. A top sets
         blida_tpe_shift.sdc       ``::clock_tree_built`` to 1 before reading them,
                                   so that the clocks are propagated
=======  ========================  ================================================

The SPEF files hold the same resistances and capacitances as sign-off's
parasitics of the run, and differ only in the hierarchy divider of the net
names. Each corner reads the views in the following table.

===============  ===============  ====================  ===============
Corner           Cells            Pads                  Memories
===============  ===============  ====================  ===============
slow_1p08V_125C  slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C
typ_1p20V_25C    typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C
fast_1p32V_m40C  fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C
===============  ===============  ====================  ===============

8.2 Liberty model
-----------------

Each model is written in a session that holds only its own corner, so the
fast model carries the fast clock-to-output times. The model is made from a
copy of the functional constraints, from which any ``set_driving_cell``
would be left out. The functional file has none. The copy also leaves out
the generated clocks on ``drv_clk`` and ``host_tx_clk`` and refers their
output delays to ``pat_clk`` and ``host_clk``, because the tool times an
output that carries a generated clock against itself. The arcs of every
other pin are the same either way. The tool then writes each forwarded clock
as edge arcs from both edges of its master. A top that derives ``drv_clk``
through them took the falling-edge arc and read the site drive setup 9.3 ns
short at the slow corner, so both writers replace them with one positive
unate arc, rising as the rising-edge arc and falling as the falling-edge
arc.

``write_timing_model`` writes every setup and hold value at nominal delay,
whatever derates the session holds, and subtracts the capturing clock's
latency also from the ``rst_n`` values, whose bound ignores clock latency.
It writes one clock-to-output arc for each output, which a top uses for
setup and hold alike, and no arc at all on the 32 bidirectional
``site*_dq`` pins. ``flow/views.tcl`` therefore keeps the tool's file as
``work/blida_tpe_CORNER_tool.lib`` and rewrites it in the same session from
the chip's timing, listing each value it replaces in
``work/blida_tpe_CORNER_arcs.txt``:

1. Every setup and hold value of an input, the DQ pins included, is the
   worst over its paths of the data delay less the capturing register's own
   clock latency plus the check's margin, with the 5% derates of the
   functional constraints (data late and clock early for setup, the reverse
   for hold).
2. The ``rst_n`` values carry no clock latency, as its bound does. Paths
   that end on a pin with no check are counted in every clock of their pin,
   because flat timing counts them too. The worst ``rst_n`` path ends on
   ``u_core/_1244_/A``, a test-mode gate that case analysis blocks.
3. Every output gets a latest and an earliest clock-to-output arc at nominal
   delay, read with the board load swept over the table's index. The latest
   arc takes the place of the tool's arc and keeps its transitions. On
   every CLE, ALE and host pin the tool's delays equal the latest arrival
   to within 0.00001 ns. At the slow corner the earliest arrival lies up to
   0.050 ns below them on the host outputs and 0.006 ns on CLE and ALE.
4. The DQ pins get both arcs from ``pat_clk`` on a table of their own
   (``template_dq``), at the board loads of the pad's own tables (1 to
   10 pF), with the pin's 0.388 pF added to the index.
5. Setup and hold values and latest delays are rounded up to 0.00001 ns,
   and earliest delays down, with at least 0.000005 ns to spare for the
   single precision of a reader. Rounded to the nearest, as the tool
   writes, a DQ setup value read one port 0.000002 ns better than flat
   timing, which a report to 1 ps showed as 0.001 ns optimistic.

The figures of the slow corner for a few of these arcs are given in the
following table, in ns, to the nearest 0.00001 ns.

=================  ==========================  ==============  ==============
Pin                Arc                         Tool            Model
=================  ==========================  ==============  ==============
``host_rxd[3]``    setup to host_clk, fall     4.62540         5.03219
``host_rxd[3]``    hold to host_clk, fall      -2.16533        -1.87948
``rst_n``          setup to pat_clk, rise      -0.87484        1.54517
``site1_dq[5]``    setup to ret_clk, fall      none            3.28555
``site1_dq[7]``    pat_clk to pin, 10 pF rise  none            9.77115
=================  ==========================  ==============  ==============

OpenSTA keeps only the first of two arcs with the same pins and type, and
disables an arc without a condition when a like arc's condition holds. The
latest arc therefore carries ``when : "!test_mode"`` and the earliest
``when : "!test_mode & !scan_en"``. Both hold in functional mode and when
the top leaves the pins free. The model serves functional timing only, and
with ``test_mode`` high its clock-to-output arcs are off.

A top uses the model as follows:

- The clock-to-output and forwarded-clock arcs are nominal. The top derates
  them with its own ``set_timing_derate -cell_delay``, as the functional
  constraints do.
- The setup and hold values already carry the 5% derates. The top must not
  derate the model's checks (``-cell_check``).
- Clock uncertainty is the top's own, as in the functional constraints.

The model cannot remove the pessimism of the clock path that the launch of
an output and the forwarded clock that captures it share inside the die,
since that path lies inside the model. The outputs therefore read between
0.022 and 0.118 ns pessimistic, port by port (section 8.3). That is the only
difference left, so no margin needs to be added to the models.

The clock pins carry the insertion of their trees as minimum and maximum
clock-tree arcs. The ``pat_clk`` arcs are compared with the earliest and
latest arrivals that the project's clock tree report reads over every
register and memory clock pin in the following table, in ns.

=======  ===============  ===============  ===============  ===============
Corner   Model earliest   Flat earliest    Model latest     Flat latest
=======  ===============  ===============  ===============  ===============
slow     2.148            2.148            2.837            2.837
fast     0.908            0.908            1.260            1.260
=======  ===============  ===============  ===============  ===============

The model lists the four supply pins as plain inputs.

8.3 Views against flat timing
-----------------------------

``make views-check`` reads the views back and times them
(``scripts/views_check.tcl``): in openroad the technology LEF,
``blida_tpe.lef``, one model and a board netlist, generated from the
abstract's pins, that instantiates ``blida_tpe`` with every signal port
brought out under its own name, the DQ pins as bidirectional ports; and in
sta, as the flat reference, ``blida_tpe.v`` with its SPEF and the cells'
Liberty. Both read the functional constraints of the views, generated clocks
included, and report for each budget its worst setup and hold slack, the
worst slack through each of its ports, and how many of its ports are timed.
``KIND=compare`` then sets the model against flat timing at every corner,
and fails where the model reads a budget or one of its ports more than
1 ps better, times fewer of its ports, or has no path. On the database of
signoff_10 the flat reference gave sign-off's worst setup and hold at every
corner (+0.141 and +0.135 ns slow, +1.865 and +0.127 ns typical, +2.607 and
+0.093 ns fast).

The worst slack of each budget is listed in the following table, in ns, as
the flat figure and then the difference of the model from it. A positive
difference would read the budget optimistic.

==========================  ================  ================  ================
Budget                      Slow              Typical           Fast
                            flat, model       flat, model       flat, model
==========================  ================  ================  ================
CLE and ALE setup           +2.332, -0.061    +3.390, -0.038    +3.962, -0.024
CLE and ALE hold            +1.143, -0.119    +0.508, -0.076    +0.194, -0.052
DQ drive setup              +0.757, -0.061    +2.373, -0.052    +3.268, -0.050
DQ drive hold               +1.073, -0.119    +0.594, -0.066    +0.260, -0.026
DQ return setup             +0.575, 0.000     +1.865, 0.000     +2.607, 0.000
DQ return hold              +0.778, 0.000     +0.386, 0.000     +0.189, 0.000
Host in setup               +0.649, 0.000     +2.330, 0.000     +3.254, 0.000
Host in hold                +0.428, 0.000     +0.211, 0.000     +0.105, 0.000
Host out setup              +3.022, -0.057    +4.024, -0.034    +4.585, -0.021
Host out hold               +0.969, -0.062    +0.402, -0.039    +0.115, -0.025
``rst_n`` bound (10 ns)     +8.328, 0.000     +8.646, 0.000     +8.857, 0.000
==========================  ================  ================  ================

The model passes the comparison in every figure and at every port: all 32
DQ pins are timed both ways, the inputs read within 1 ps of flat timing,
and the outputs between 0.021 and 0.119 ns pessimistic. The output
differences are the clock reconvergence pessimism of section 8.2.
