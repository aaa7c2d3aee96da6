.. ============================================================================
.. signoff_9.rst    Release runs of release 1.2 on the grid with 5 um ring space
.. ============================================================================

Release runs signoff_9 and signoff_10 (release 1.2, grid for TM2.bR)
====================================================================

Runs signoff_9 and signoff_10 built release 1.2 again from its RTL, which
is signoff_8's, with its core rings and pad-strap pieces 5 um apart on
TopMetal2 (the floorplan notes, section 8.1), for the kit's wide-line
TopMetal2 space TM2.bR that signoff_8's layout breaks twice. signoff_9 is
the sign-off of that chip as the flow and its repair, clock and setup
stages built it; its DRC failed on TM2.b at the west VDD pad strap.
signoff_10 is the sign-off of the same chip after the strap stage
(``make strap-eco``) filled the two gaps.

.. image:: signoff_10.png

1. How the runs were made
-------------------------

Every stage ran in one clean clone of the repository, whose build folder
was a link to an empty cache folder, at 8 threads (10 for the sign-off
command):

=====================================  ==========  ============================
Stage                                  Commit      Time
=====================================  ==========  ============================
Flow to the routed and filled chip     9be5bae     60 min (run rel15_flow)
(``make final``)
Repair stage (``make eco``)            b44b57d     76 min
Clock ECO, final report and GDS        b44b57d     9 min
Setup stage (``make setup-eco``)       b44b57d     20 min
Names and seal                         b44b57d     2 min
``make signoff-checks`` (signoff_9)    b44b57d     94 min; the sign-off DRC
                                                   alone 83 min
Strap stage (``make strap-eco``)       4233a47     4.5 min
Names and seal                         4233a47     2 min
``make signoff-checks`` (signoff_10)   4233a47     78 min; the sign-off DRC
                                                   alone 68 min
=====================================  ==========  ============================

The clone was brought forward from 9be5bae to b44b57d and then to 4233a47
between stages. The commits between 9be5bae and b44b57d change the
project's own checks of the sealed GDS, the CI steps and the documents, and
none of the flow's inputs; 4233a47 adds the strap stage. The stages from the
repair stage on had first been started on the same flow output at the end
of the session before and were stopped with it in the repair stage; they
ran again from the start of the repair stage on the flow's
``6_final.odb`` (MD5 e29e47159c7f...). No single ``make signoff`` has run at
4233a47 or later: ``make signoff`` there runs the same stages in the same
order, from synthesis, and has not run.

2. Flow
-------

Synthesis gave 46,213 cells (the sign-off count). The diode step put 736
diodes at memory inputs and 576 at gates driven by memories (2,176 tied
inputs left out), as in signoff_8. Global routing had no overflow (Metal2
30.94%, Metal3 26.39%, Metal4 18.72%, Metal5 9.17%). Detailed routing ended
with 0 violations and 0 antenna nets after the router's repair (run
rel15_flow in ``runs/runs.csv``).

3. Repair stage
---------------

The repair stage (``flow/eco_repair.tcl``, both columns on sign-off's
extraction):

========  ======  ===========  ===========  ==========
Mode      Corner  Check        Before       After
========  ======  ===========  ===========  ==========
func      slow    setup        -2.386 ns    +0.074 ns
func      slow    hold         -0.173 ns    +0.135 ns
func      slow    slew         53           0
func      slow    capacitance  60           0
func      fast    setup        +2.621 ns    +2.607 ns
func      fast    hold         -0.078 ns    +0.093 ns
shift     slow    setup        +15.105 ns   +15.152 ns
shift     fast    hold         -0.138 ns    +0.014 ns
capture   fast    hold         -0.138 ns    +0.014 ns
========  ======  ===========  ===========  ==========

It added 328 cells and resized or moved 5, with delay cells on 114 pins for
fast functional hold. The worst functional setup path before the stage ran
into the configuration bridge's response crossing (``resp_data[24]``);
after it, into ``u_config_bridge.bus_valid``. Shift and capture hold at the
fast corner is +0.014 ns, at the first stage of drain FIFO 0's
write-pointer synchronizer (signoff_8: +0.020 ns at drain FIFO 1's).

4. Clock ECO and setup stage
----------------------------

The clock ECO made signoff_8's two moves (``wire15245/A`` to
``clknet_4_0_0_clk_south_3_net``, 3 loads; site 1's ALE register to
``clknet_leaf_25_clk_south_3_net``, 5 loads): the flow up to the tree gives
the same names on this grid.

The setup stage's electrical round found no net to mend. Its setup session
took the one endpoint under 0.1 ns and strengthened 14 cells of its path
that each took over 0.4 ns, thirteen buffers and an inverter of the
request FIFO's fan-out tree in the configuration bridge and one ``nor3``
(``sg13g2_buf_1`` and ``_2`` to ``_4``, one ``_4`` to ``_8``). Functional
setup at the slow corner went from +0.074 to +0.141 ns; every hold figure
stayed.

5. Sign-off of the chip before the strap stage (signoff_9)
----------------------------------------------------------

``make signoff-checks`` at b44b57d, 94 minutes::

    SIGNOFF FAIL blida_tpe (not signed off): 27 passed; failed: drc;
    open: routing, electrical; not applicable: frozen, rebuilt, levels,
    record

The DRC failed on one rule::

    fail rule/TM2.b: 2 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 μm.' at (335.88, 1630.19) in blida_tpe, (335.88, 1625.69) in blida_tpe

The west VDD pad strap is two 20 um pieces on TopMetal2, at y 1605.5 to
1625.5 um and 1630.5 to 1650.5 um, from x 280.00 to 341.88 um over the pad
and the outer ring. The 5 um gap between them holds the grid's VDD stripe
at y 1625.88 to 1629.88 um, which runs from the ring's outer edge at x
329.88 um into the core. Over the 12 um where the stripe meets the pieces
it stands 0.38 um from the lower piece and 0.62 um from the upper one, all
of one net. signoff_8's pieces stood 3 um apart elsewhere along the pad.
The project's pad-ring check (``make pad-ring-drc``) found the same two
places, 4 markers of TM2.b from the kit's main and extra decks, and no
other marker but the kit's cells' own (2,563).

Every other check passed or stood open on the two tool rows only: setup
+0.141 ns and hold +0.014 ns worst, IR 0.603%, LVS 27 of 27, faults 18 of
18, mutants 93.3% and 95.0%. The figures of the chip are those of section 6,
since the strap stage changed only supply TopMetal2.

The own checks of that ``make signoff-checks`` passed but the pad-ring
check (above). ``make tm2-gds`` (c056be2, by hand on its sealed GDS, MD5
a6eda5b54f97...): 248 TopMetal2 polygons, 113 wider parts, no pair under
5.0 um over more than 50 um, no TM2.bR marker.

6. Strap stage and sign-off (signoff_10)
----------------------------------------

The strap stage (``make strap-eco``, ``flow/strap_gaps.tcl``) read the 149
TopMetal2 boxes of the supply nets of the chip after the setup stage and
filled the two gaps of section 5::

    [INFO FLW-0953] Filled a TopMetal2 gap of VDD at (329.88 1629.88 341.88 1630.50) um
    [INFO FLW-0953] Filled a TopMetal2 gap of VDD at (329.88 1625.50 341.88 1625.88) um
    [INFO FLW-0954] 2 TopMetal2 gaps filled, 149 supply shapes checked

It changed nothing else; the final report and GDS were written again, then
names and seal. ``make signoff-checks`` at 4233a47, 78 minutes::

    SIGNOFF OPEN blida_tpe (not signed off): 28 passed; open: routing,
    electrical; not applicable: frozen, rebuilt, levels, record

=================================  ========================================
Check                              signoff_10
=================================  ========================================
lock, design, size, structure      pass
bench, coverage, gatesim           pass, 17 of 17 items, 100% lines and
                                   100% branches, 24 of 24 items
mutants                            pass, 93.3% all, 95.0% control
faults                             pass, 18 of 18 planted faults caught
equiv, rtl, crossings              pass; crossings 1,268
placement, macros, grid, antenna   pass
parasitics, corners                pass
slack                              pass, 36 of 36: setup +0.141 ns and hold
                                   +0.014 ns worst, in every mode and corner
clocks                             pass, 16 of 16: port registers of
                                   pat_clk 0.233 ns, host_clk 0.133 ns and
                                   ret_clk 0.319 ns from the mean in func
                                   (bar 0.5), all port registers 1.054 ns
                                   in shift (bar 1.2), clock-pin slew
                                   69.2 ps
constrained, exceptions, sdc       pass
power                              pass, 500.26 mW (346.2 mW in the pads)
ir                                 pass, 0.603% (VSS, 7.24 mV), VDD 0.500%
lvs                                pass, 27 of 27 items
drc                                pass, 863 rules and density, no marker;
                                   1,244 Pad.fR markers where a bond pad
                                   meets its I/O cell noted by the command
                                   and not counted
goals                              pass, die 9,975,491 um2
electrical                         open, 13 of 19 items: the tool row
routing                            open, 4 of 5 items: the tool row
=================================  ========================================

Worst slack by mode and corner, in ns (signoff_9 gave the same figures):

======  ========  ========  ========  ========  ========  ========
Mode    Setup     Hold      Setup     Hold      Setup     Hold
        slow      slow      typical   typical   fast      fast
======  ========  ========  ========  ========  ========  ========
func    +0.141    +0.135    +1.865    +0.127    +2.607    +0.093
shift   +15.151   +0.256    +16.615   +0.086    +17.480   +0.014
======  ========  ========  ========  ========  ========  ========

``make views`` on this run's database (in the clone, about 6 minutes beside
the sign-off DRC) passed its comparison at every corner: the flat reference
gave sign-off's worst setup and hold, and the model read the inputs equal to
flat timing and the outputs 0.021 to 0.119 ns pessimistic
(``doc/integration.rst``, section 8.3).

7. Own checks of signoff_10
---------------------------

Every own script of ``make signoff-checks`` passed.

=====================================  =========================================
Check                                  Result
=====================================  =========================================
Pad order against the floorplan        pass, 86 pads, equal to doc/pad_order.txt
Scaled IR drop                         pass, VDD 0.626% and VSS 0.754% at 1.25
                                       times (limit 2%)
Utilization, final                     56.68% of the core less the keep-out,
                                       no spare cells
Floorplan targets                      pass, 53.07% starting utilization, 9,536
                                       scan flip-flops on 8 chains of 1,192
Four-state reset simulation            pass, 0 of 64 cycles with an unknown
                                       output
Board load against the pad tables      pass, 10 pF within 10 and 30 pF
Signal layers                          pass, none above Metal5
Keep-out of the sealed GDS             pass, no shape through TopVia1
pat_clk insertion and skew, slow       2.865 ns and 0.718 ns over 8,093 sinks
                                       with the 10 memory pins (limits 3.5,
                                       0.8)
pat_clk insertion and skew, fast       1.273 ns and 0.360 ns
ret_clk insertion and spread, slow     4.553 ns and 0.763 ns over 319 sinks
host_clk insertion and spread, slow    2.203 ns and 0.764 ns over 1,159 sinks
Capture-mode hold, slow and fast       +0.135 ns and +0.014 ns
Scan shift through every chain         pass, 8 chains, 3,704 cycles at 40 ns
DQ and memory enables in shift         pass, 32 DQ output enables and 36
                                       macro enables at 0 through 3,704 cycles
Wide-line TopMetal2 space on the       pass, 247 TopMetal2 polygons, 113 wider
whole sealed GDS (make tm2-gds)        parts, no pair under 5.0 um over more
                                       than 50 um
GDS antenna (make antenna-gds)         pass, 0 markers counted, 1 gate standing
                                       at ratio 200.4 (8 markers)
Pad ring decks (make pad-ring-drc)     pass, no marker but the kit's cells' own
                                       (2,563); TM2.bR measured on both cuts,
                                       no pair
=====================================  =========================================

The one gate that stands in the antenna check, at 200.4 from Metal4 up to
TopMetal2, lies inside the cell of site 0's ``stop_q`` register
(``u_core/g_site[0].u_site.u_engine/stop_q``, an ``sg13g2_sdfrbpq_1`` at
(544.2, 2092.4) um); which of its inputs the marker is on was not read.
signoff_8's three standing gates (200.5 to 209.9) are not there on this
layout.

8. Not done and weak points
---------------------------

- No single ``make signoff`` has run at 4233a47 or later: the chip was
  built in stages in one clone (section 1).
- ``flow/pad_straps.tcl`` still lays a strap's pieces without regard to its
  own net's stripes; the strap stage mends the gaps after the setup stage.
- The rule TM2.bR is judged only by the project's own measure
  (``scripts/tm2_wide_space.py``), since the kit's deck gives no marker of
  it on this KLayout.
- Shift and capture hold at the fast corner is +0.014 ns, at the first
  stage of drain FIFO 0's write-pointer synchronizer.
- ``pat_clk`` skew over every sink is 0.718 ns at the slow corner (own
  limit 0.8 ns).
- One gate stands at 200.4 in the GDS antenna check, over the kit's 200.
- The layout has no spare cells.
- The IR maps were not drawn for this layout.
