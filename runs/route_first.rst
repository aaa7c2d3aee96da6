First clock tree and route
==========================

The clock tree and routing ran on the database of the fifth placed run
(``place_scan.rst``), with the clock scripts of the clock stage
(``PRE_CTS_TCL``, ``POST_CTS_TCL``, ``SKIP_CTS_REPAIR_TIMING`` and the tree
builder's flags, taken into ``flow/config.mk``), the capacity adjustments of
``flow/fastroute.tcl`` and the tracks of ``flow/tracks.tcl``. Every figure
below comes from one corner loaded alone: the slow corner for setup and the
fast one for hold, in the flow SDC, with clocks propagated.

1. Clock tree
-------------

The tree step took 250 s. With placement parasitics the slow corner ended at
-0.04 ns setup and the fast corner at -0.05 ns hold. The clock script's own
report (``scripts/clock_tree_report.tcl``) read::

   PASS   insertion_slow           pat_clk insertion 3.172 ns, limit 3.50
   FAIL   skew_slow                pat_clk skew 0.939 ns over 8089 sinks with 10 memory pins, limit 0.80
   PASS   insertion_fast           pat_clk insertion 1.711 ns, limit 3.50
   PASS   skew_fast                pat_clk skew 0.677 ns over 8089 sinks with 10 memory pins, limit 0.80

The tree was tuned on the first floorplan. The core is now 60 um wider and
each site's logic sits in its band, so the branch balance is to be tuned
again on this floorplan.

2. Global route
---------------

Three routes were made from the tree's database. The figures are given in
the following table.

==========================  ===============  ===============  ===============
Figure                      Route a          Route b          Route c
==========================  ===============  ===============  ===============
Extra rip-up rounds         30 (limit)       46 of 60         46 of 60
Overflow                    3                0                0
Repair after routing        none             none             stock
Setup WNS, slow             (stopped)        -5.67 ns         -1.83 ns
Hold WNS, fast              (stopped)        (not read)       -0.05 ns
Antenna diodes              (stopped)        777              748
==========================  ===============  ===============  ===============

Route a stopped with three single-track overflows over the banks' Metal5
straps::

   Metal5         1490001        170737           11.46%             1 /  0 / 3
   [ERROR GRT-0116] Global routing finished with congestion.

With 60 rounds the overflow was gone after 46. Route b had been made with the
stock repair after routing switched off, to keep the flow's two-corner
repair from chasing the forwarded clocks' mixed latencies. Its slack was
-5.67 ns (TNS -1,627 ns): wires that the route lengthened were left
unbuffered, such as a crossbar gate driving 0.52 pF to bank 2's address
register 665 um away, with a slew of 6.66 ns::

   1    0.52    6.66    4.77   15.60 ^ u_core/u_crossbar/_1945_/Y (sg13g2_a22oi_1)
                6.92    1.10   16.70 ^ u_core/g_bank[2].u_capture_bank.addr_q[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

Its detailed route was stopped after two minutes, and the stock repair was
switched on again. It inserted 208 buffers on 175 nets with slew or
capacitance misses and resized 48 cells, and route c came out at -1.83 ns.

3. Failing paths after routing
------------------------------

The slow corner's failing paths of route c (27 endpoints), by start and end
point, are given in the following table.

=========  ========================================================  =====================================================
Slack      Start point                                               End point
=========  ========================================================  =====================================================
-1.83 ns   g_site[0].u_site.u_registers/pattern_data_q               u_config_bridge.u_response_crossing.resp_data[26]
-0.59 ns   u_capacity/log_clear                                      u_crossbar/site_records[48] (and 20 more bits)
-0.08 ns   host_rxd[6]                                               u_host_link.u_receiver/remaining_q[1]
-0.07 ns   g_site[2].u_merge_queue/fill_q[1]                         g_site[3].u_merge_queue/entry_q[12] (and 2 more)
=========  ========================================================  =====================================================

The first is the register read data of the west sites, which crosses the die
to the bridge in the host strip, about 2 mm, in one cycle. The second is the log
clear, one register in the capacity controller, which fans out to every bit
of the crossbar's site record counts across the spine. Both need a register
on the way in the RTL. Hold at the fast corner misses only on
``host_txd[0]`` (-0.05 ns) and ``host_txd[1]`` (-0.03 ns).

4. Detailed route and final database
------------------------------------

The detailed route of route c took 24 minutes on eight threads and ended
with no violation, after two rounds of antenna repair that found 48 and then
4 antenna violations. It has 5,884,473 um of wire (Metal2 1,210,990, Metal3
1,739,655, Metal4 1,752,840, Metal5 1,180,987) and 459,110 vias, and
``check_antennas`` on the final database finds nothing.

The first final database had 96 delay cells of the drive registers' chains
with their supply pins on no net. The clock stage marks them dont_touch,
and ``global_connect`` passes over such cells. ``flow/supplies.tcl`` now
lifts the mark around ``global_connect``, and also runs ahead of the final
report, whose step was run again on the same routed database.

Timing of the final database was read from the flow's extracted SPEF (one
RC corner), one library corner at a time, as given in the following table.

========================================================  ===========  ===========
Path                                                      Slow         Fast
========================================================  ===========  ===========
Site 0 register read data to the bridge (resp_data[26])   -5.38 ns
Bridge bus address to pattern memory 1 read enable        -0.99 ns
Log clear to the crossbar's site record counts            -0.79 ns
Site 2 register read data to the bridge                   -0.73 ns
Hold, bank 0 write data to its macro input                -0.07 ns
Hold, worst (``host_rxd[6]`` to the receiver)                          -0.04 ns
Setup endpoints failing / hold endpoints failing          25+ / 2      0 / 14
========================================================  ===========  ===========

The worst path grew from -1.83 ns at global route to -5.38 ns because the
read data's OR gates at the top level drive wires longer than the global
route had them, with no repair after the detailed route::

   2    0.57    7.21    6.08   11.03 ^ u_core/_1631_/Y (sg13g2_nor2_1)

That is also a slew and capacitance miss. The path listing was cut at 25
endpoints, so more setup endpoints may fail. The next run needs a register on
the read data and on the log clear in the RTL, and margins on the repair
after global routing (``SLEW_MARGIN``, ``CAP_MARGIN``) so that routed wires
stay inside the limits.

The routed layout is shown in ``route_first.png``. The final report's own
static IR analysis, with the flow's default activity at the slow corner
(186 mW, pads included) and its default feed points, read::

   Net              : VDD
   Total power      : 1.86e-01 W
   Worstcase IR drop: 2.26e-02 V
   Percentage drop  : 1.88 %

That is far above the project's estimate of 0.28% at 110 mW from the twelve
supply pads (``grid_dense.rst``), and where the drop lies was not looked at.

Sign-off's placement, macros, grid, antenna and routing checks were run on
the final database (``signoff run ... --only
placement,macros,grid,antenna,routing``). Placement, macros, grid and
antenna pass every item of their own, and routing finds no rule violation,
open or short on 58,327 signal nets. Its one miss is the top layer::

   fail top_layer 66 nets above Metal5: drv_clk on TopMetal2 at 105.000 370.000 um,
        host_clk on TopMetal2 at 3053.000 1447.000 um, ...

These are the 66 signal ports, whose pins lie on the bond pads' TopMetal2
outside the pad cells, not wires of the flow.

5. Not checked
--------------

The route was judged with the flow's routing parasitics, not extracted ones.
Capture-mode and shift-mode timing, the test-mode hold ECO
(``flow/eco_test_hold.tcl``) and the rest of sign-off (timing, DRC, LVS, IR
with the workload's power) were not run on this database. The detailed route went ahead with the setup misses of route c,
since they wait for RTL changes and the finishing step needs a routed GDS.
