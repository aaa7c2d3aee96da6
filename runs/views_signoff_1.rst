.. ============================================================================
.. views_signoff_1.rst    Hand-off views of the signoff_1 database
.. ============================================================================

Hand-off views of the signoff_1 database
========================================

The hand-off views were written by ``flow/views.tcl`` from the renamed final
database and sealed GDS of run signoff_1 (commit a189d30), with the rule
that ``make views`` runs, and read back once against flat timing. The
constraint copies are those of the checkout at the time. Its functional file
is the one signoff_1 read, and its shift file is not.

1. Views
--------

The first session wrote the abstract, both netlists and the parasitics, and
three further sessions wrote one timing model each. The whole target took
98 seconds on one thread. The extraction reported::

   [INFO RCX-0435] Reading extraction model file /opt/orfs/flow/platforms/ihp-sg13g2/rcx_patterns.rules ...
   [INFO RCX-0045] Extract 59106 nets, 398536 rsegs, 398536 caps, 596497 ccs

The SPEF files hold the same values as sign-off's parasitics of the run,
net by net, apart from the hierarchy divider of the names. The files and
their sizes are listed in the following table.

=============================  ==========  ====================================
File                           Size        Content
=============================  ==========  ====================================
blida_tpe.gds                  231 MB      Sealed GDS, copied
blida_tpe.lef                  12 kB       Die 3,158.40 um square, 70 pins
blida_tpe_CORNER.lib           32 kB each  Timing model, 3 corners
blida_tpe.v                    15 MB       59,944 instances
blida_tpe_pg.v                 27 MB       235,265 instances with supplies
blida_tpe_CORNER.spef          72 MB each  3 corners
blida_tpe_func.sdc, _shift     6, 3 kB     Mode constraints
=============================  ==========  ====================================

2. Forwarded clocks in the model
--------------------------------

With the functional constraints as they stand, ``write_timing_model`` gave
``drv_clk`` and ``host_tx_clk`` arcs related to themselves. With their
generated clocks left out of the model's copy, the arcs refer to
``pat_clk`` and ``host_clk``, and no other arc in the file changes. The
tool still wrote each forwarded clock as a rising-edge and a falling-edge
arc. Read back, the wrapper derived ``drv_clk`` through the falling-edge
arc::

   10.000   10.000   clock drv_clk (rise edge)
    0.000   10.000 v pat_clk (in)
   -3.520    6.480 ^ u_chip/drv_clk (blida_tpe)
            -7.281   slack (VIOLATED)

``flow/views.tcl`` now replaces the two arcs with one positive unate arc,
rising as the rising-edge arc and falling as the falling-edge arc. The
effect on the site drive budget at the slow corner is listed in the
following table.

================================  ===========  ===========  ===========
CLE and ALE setup, slow (ns)      Edge arcs    One arc      Flat
================================  ===========  ===========  ===========
Worst slack                       -7.281       +2.066       +2.187
================================  ===========  ===========  ===========

Models written with and without the derates, and without the clock
uncertainty, were identical byte for byte, so the models carry nominal
delays.

3. Read back against flat timing
--------------------------------

The technology LEF, ``blida_tpe.lef`` and each model were read in openroad
with a wrapper netlist that brings every signal port of ``blida_tpe`` out
under its own name, and timed with the functional constraints::

   [INFO ODB-0227] LEF file: blida_tpe.lef, created 1 library cells

The flat reference, ``blida_tpe.v`` with its SPEF in sta under the same
constraints, gave sign-off's worst setup and hold at each corner. The worst
slack of each port budget is listed in the following table, in ns, with the
model's difference from the flat figure.

==========================  ================  ================  ================
Budget                      Slow              Typical           Fast
                            flat, model       flat, model       flat, model
==========================  ================  ================  ================
CLE and ALE setup           +2.187, -0.121    +3.305, -0.078    +3.896, -0.054
CLE and ALE hold            +1.212, -0.121    +0.544, -0.078    +0.214, -0.053
Host in setup               +0.452, +0.433    +2.179, +0.283    +3.131, +0.199
Host in hold                +0.229, +0.217    +0.082, +0.136    +0.028, +0.090
Host out setup              +3.365, -0.094    +4.261, -0.057    +4.758, -0.036
Host out hold               +0.599, -0.093    +0.159, -0.055    -0.052, -0.034
``rst_n`` bound (10 ns)     +8.207, +2.588    +8.643, +1.889    +8.859, +1.495
DQ drive setup              +0.704, none      +2.339, none      +3.255, none
DQ return setup             +1.148, none      +2.233, none      +2.873, none
==========================  ================  ================  ================

The outputs read pessimistic by the shared clock path's pessimism, which
the flat timing removes (0.124 ns on ``site1_ale`` at the slow corner). The
host inputs read optimistic because the model's setup and hold values hold
the internal paths at nominal delay, so a top's 5% derate never reaches
them. The ``rst_n`` bound ignores clock latency, which the model's setup
value contains. The model's ``pat_clk`` insertion arcs (2.212 to 2.862 ns
slow, 0.951 to 1.277 ns fast) match sign-off's latest register arrival to
the picosecond.

4. Not covered
--------------

- The 32 ``site*_dq`` pins have no arc in any model, because
  ``write_timing_model`` times no bidirectional pin. Their budgets rest on
  the netlist and SPEF alone.
- The models list VDD, VSS, IOVDD and IOVSS as plain input pins.
- No model of the shift mode was written.
- The netlist with supplies, the GDS copy and the SDC copies were not read
  back by any tool, and no top has read the views.
