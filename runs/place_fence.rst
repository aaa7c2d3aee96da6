Unit regions at global placement
================================

The fourth placed run took the RTL at commit 73c7aec (``MERGE_DEPTH`` 6) from
synthesis through ``make place`` with the spine of the third run and three
floorplan changes: an inclusive region for each site's logic in its band and
one for the merge queues, crossbar, capacity controller and bank registers in
the spine (``flow/floorplan.tcl``), the pat_clk pad on the core's centre line,
and the denser grid over the banks (see ``grid_dense.rst``).

1. Two failures on the way
--------------------------

The global placer counts every placement blockage against the room of each
region, wherever the blockage lies. With the keep-out's hard blockage and the
mid-channel's soft blockages (302,800 um2 in all) it found site 1's region
full::

   [INFO GPL-0014] Region name: site1.
   [INFO GPL-0015] Region area:                313344.720 um^2
   [INFO GPL-0017] Fixed instances area:       305777.203 um^2
   [ERROR GPL-0301] Utilization 1575.384 % exceeds 100%.

The keep-out needs no placement blockage, since its rows are removed, and
the mid-channel's blockages became an empty region. The detailed placer then
could not legalize cells of a region that lay in a macro halo at the
region's edge::

   [ERROR DPL-0017] cannot place instance u_core/g_site\[1\].u_merge_queue/entry_q\[378\]$_DFFE_PN0P_.

The same stop came with the regions' edges snapped to the rows. The regions
are therefore removed ahead of legalization (``flow/drop_regions.tcl``), once
global placement has put the cells in their bands. Legalization then moved
cells 5.9 um on average.

2. Results
----------

The figures of the third and fourth runs are given in the following table.
Timing is read at the slow corner with ideal clocks and placement parasitics,
in the flow SDC.

==================================  ==================  ==================
Figure                              Place 3             Place 4
==================================  ==================  ==================
Site 0 cells in the west band       545 of 7,158        7,104 of 7,133
Site 1 cells in the west band       3,818 of 7,138      7,086 of 7,147
Merge queue 2 in the spine          2 of 2,646          2,676 of 2,679
Setup WNS, before repair            -4.65 ns            -2.52 ns
Setup WNS / TNS, placed             -0.37 / -2.36 ns    -0.37 / -1.35 ns
Failing endpoints, placed           28                  8
Global route overflow               926                 450
Overflow on Metal3 / Metal5         249 / 418           1 / 240
Utilization, floorplan              53.41%              53.48%
==================================  ==================  ==================

The global route (five rounds, 38 s)::

   Metal2          433472        120202           27.73%             0 /  1 / 52
   Metal3          780867        183136           23.45%             1 /  0 / 1
   Metal4         1055984        212624           20.14%             0 /  1 / 157
   Metal5         1406456        151651           10.78%             4 /  1 / 240
   Total          3676779        667613           18.16%             5 /  3 / 450

The remaining overflow (``place_fence_congestion.png``) lies at the pin
edges of pattern memories 0 and 1 and of banks 0 and 2, and in two columns
across pattern memories 2 and 3, where nothing can route upright. The
columns carry the unbuilt clock nets of the south sites (1,113 sinks each)
and of pat_clk (3,511), which the route takes as signal nets before the tree
exists, so they are judged again after clock tree synthesis.

3. Long paths
-------------

The failing paths after repair, with their start and end points:

=======  ==============================================================  ==================================================
Slack    Start point                                                     End point
=======  ==============================================================  ==================================================
-0.366   u_host_link.u_transmitter/txd[7]                                host_txd[7]
-0.270   u_config_bridge.u_request_fifo/read_binary_q[0]                 u_config_bridge.log_read
-0.211   u_host_link.u_transmitter/txd[6]                                host_txd[6]
-0.138   g_site[3].u_site.u_engine/dq_out[6]                             site3_dq[6]
-0.126   g_site[0].u_site.u_registers/pattern_data_q                     u_config_bridge.u_response_crossing.resp_data[50]
=======  ==============================================================  ==================================================

The output ports are timed against forwarded clocks whose pad delay counts
only on the built tree. The two internal paths are the bridge's log-read
decode behind the request FIFO, and the register read data of site 0, which
crosses the die from the west band to the bridge in the host strip in one
cycle.

4. Not checked
--------------

The bridge and host link, which have no region, spread into the east half of
the mid-channel (about 1,000 cells), which the empty region did not keep
free, since the placer excludes a region only for cells of other regions.
Scan was not in this run.
