Wider spine and setup repair at placement
=========================================

The third placed run took the RTL at commit 2a249c8 (``MERGE_DEPTH`` 6)
through ``make place`` with four changes against the first placed run. The
spine was widened from 320 to 420 um and the west site band narrowed from
383 to 281 um. Every macro offset is now rounded up to the cell grid, which
brings the channel between bank 1 and drain FIFO 0 (and between bank 3 and
FIFO 1) from 39.86 um to 40 um. ``global_connect`` runs after each step that
adds cells. Setup is repaired by ``flow/place_repair.tcl`` after the stock
electrical repair of the globally placed netlist, ahead of legalization.
The congestion was then judged at a global route (``make review``) with the
capacity adjustments of ``flow/fastroute.tcl`` (0.65 on Metal2, 0.50 on
Metal3, 0.15 above) and the tracks of ``flow/tracks.tcl``.

1. Results
----------

The figures before and after are given in the following table. Timing is
read at the slow corner with ideal clocks and placement parasitics, in the
flow SDC.

==================================  ====================  ====================
Figure                              First run (place 2)   This run (place 3)
==================================  ====================  ====================
Setup WNS, before repair            -4.18 ns              -4.65 ns
Setup WNS / TNS, placed             (no repair)           -0.37 / -2.36 ns
Hold WNS (ideal clocks, fast)       -0.60 ns              -0.54 ns
Supply pins on no net               14,626                0
Narrowest macro channel             39.86 um              40.00 um
Cells                               55,035                54,815
Global route overflow               (not finished)        926
==================================  ====================  ====================

The repair took 39 s, resized 54 cells and added 43 buffers::

   0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -4.645 | -114.4 | -2040.4 | 1394 | u_core/g_site\[3\].u_merge_queue/entry_q\[339\]$_DFFE_PN0P_/D
   final |  5 | 54 | 43 | 0 | 9 | +0.0% | -0.358 |   -2.5 |    -1.8 |    9 | site0_cle

Of the 28 endpoints that still fail after legalization, the nine worst are
drive and host outputs (``site0_cle`` -0.37 ns, ``host_tx_valid`` -0.27 ns),
which are timed against forwarded clocks whose pad delay only counts once
the clock is propagated. The rest are merge queue entries of site 1 and one
bank write register, at most 0.07 ns short.

The global route (five rip-up rounds, 51 s) ended with the following
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          440075        121176           27.54%             0 /  2 / 51
   Metal3          781078        194938           24.96%             2 /  1 / 249
   Metal4         1069767        219606           20.53%             1 /  2 / 208
   Metal5         1410770        135554            9.61%             5 /  1 / 418
   Total          3701690        671274           18.13%             8 /  6 / 926

2. Diagnosis
------------

The overflow lies along the spine-side pin edges of the banks and across
bank 2 and bank 3 between the mid-channel and the lower bank pins
(``place_spine_congestion.png``, overflow per 50 um tile over the layout).
A count of the placed cells by unit and band showed why. The placer had
pulled 6,475 of site 0's 7,158 cells and 3,112 of site 1's 7,138 into the spine,
beside their merge queues, and put site 2's merge queue in the south band
beside its site. Site 0's pad, pattern memory and register bus nets then
crossed pattern memory 0 and bank 0, where only Metal5 is free, and the
records of the other west site crossed the lower bank row instead of the
mid-channel. The west band was therefore half empty and the spine full, as
in the first run, although the queues and crossbar fill only a third of the
spine's rows.

3. Fix in the next run
----------------------

Each site's logic is held to its band by an inclusive region, and the merge
queues, crossbar, capacity controller and bank registers to the spine
(``flow/floorplan.tcl``). Repair and clock buffers join no region. The pat_clk
pad moves to the core's centre line, which now lies over the spine's east
half, since the floorplan check failed with the spine's centre 125 um off
that line.

4. Not checked
--------------

Scan was not inserted, so the scan multiplexers' delay (about 0.18 ns a
path) is not in these figures. The congestion map rests on five rip-up
rounds only. No clock tree, routing or sign-off ran on this database.
