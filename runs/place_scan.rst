Scan, merge queue depth 4 and the core side
===========================================

The fifth placed run took the RTL at commit f186949, where ``MERGE_DEPTH``
is 4, the host receiver and transmitter are pipelined and the bank enables
are reset, with the scan section of the flow settings: every flip-flop is
swapped for its scan twin after the floorplan, and eight chains are
stitched after global placement. The unit regions, the wide spine and the
denser grid are those of the fourth run.

1. Core side
------------

The floorplan check counts the starting utilization on the floorplan
database, after the scan swap. With the former side it read 55.84%, outside
53 +- 0.5%. The side was derived again from the floorplan's own figures, as
given in the following table.

=====================================  ==============
Item                                   Value
=====================================  ==============
Standard cells (46,015, 9,532 scan)    904,988 um2
Ten SRAM macros                        2,184,529 um2
Sum / 0.53 plus the keep-out           5,919,277 um2
Core side, on both cell grids          2,432.64 um
Die side                               3,158.40 um
Utilization measured                   53.06%
=====================================  ==============

The die grows by 60 um a side, so the core supply pads move, and the feed
points in the sign-off configuration must be written again by
``scripts/power_sources.tcl``.

2. Results
----------

Timing is read at the slow corner with ideal clocks and placement
parasitics, in the flow SDC, where ``scan_en`` is free.

==================================  ==================  ==================
Figure                              Place 4             Place 5
==================================  ==================  ==================
Scan flip-flops                     0                   9,532 in 8 chains
Setup WNS, before repair            -2.52 ns            -7.01 ns
Setup WNS / TNS, placed             -0.37 / -1.35 ns    -2.95 / -21.0 ns
Worst path between registers        -0.27 ns            -0.11 ns
Hold WNS (ideal clocks, fast)       -0.68 ns            -0.62 ns
Cells placed                        54,723              54,700
Cell area                           834,956 um2         980,685 um2
Global route overflow               450                 526
==================================  ==================  ==================

The eight worst endpoints are the scan outputs, timed from the ``scan_en``
input through the output multiplexers to ``host_txd`` (-2.95 to -1.99 ns).
That path is a port-to-port path of the flow SDC, which leaves ``scan_en``
free. It exists in neither sign-off mode (``scan_en`` is 0 in func, and in
shift every port has 10 ns), and with the built tree it disappears, since
``host_txd`` is then timed against ``host_tx_clk`` after its pad. The only
path between registers that still fails after repair is::

   -0.105  u_core/g_site[0].u_site.u_registers/pattern_data_q$_DFF_PN0_/Q
           -> u_core/u_config_bridge.u_response_crossing.resp_data[54]$_DFFE_PN0P_/D

It carries a site's register read data from the west band to the bridge in
the host strip, about 2 mm, in one cycle.

The global route (five rounds)::

   Metal2          460804        140097           30.40%             0 /  1 / 82
   Metal3          830164        218701           26.34%             0 /  0 / 0
   Metal4         1117026        227978           20.41%             0 /  1 / 162
   Metal5         1490001        142816            9.58%             4 /  0 / 282
   Total          3897995        729592           18.72%             4 /  2 / 526

The overflow (``place_scan_congestion.png``) lies at the pattern memories'
and banks' pin edges and in two columns over pattern memories 2 and 3. The
nets most often in it are the read data of sites 2 and 3 (``bus_rdata``),
which the five rounds route straight north across the memories to the
bridge, where no upright layer is free. Such nets can go round through the
host strip, which a route with more rounds is left to find.

3. Not checked
--------------

The floorplan check reads the first chain as ending on ``host_tx_valid``
rather than ``host_txd[0]``. No clock tree was built on this database yet.
