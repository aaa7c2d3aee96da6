.. ============================================================================
.. ir_final_signoff_2r.rst    Static IR maps of the signoff_2 chip
.. ============================================================================

Static IR maps of the signoff_2 chip
====================================

``make ir-maps`` drew the static drop of VDD and VSS on signoff_2's final
database, with the per-instance power of sign-off run signoff_2r (the
workload ``test=workload`` at the typical corner, activity from 11,715 to
17,715 ns of that bench run, 153.7 mW in the core and 346.2 mW in the pads,
which are left out). The feeds are the twelve points of the sign-off
configuration. The grid is the same as on signoff_1, so no grid change is
recorded here. The dynamic drop and the pads' own current are not covered.

The worst drop of each rail, from ``flow/ir.tcl``, is listed in the
following table.

=====  ========  ===============  ===============================================
Rail   Power     Worst drop       Place (die um)
=====  ========  ===============  ===============================================
VDD    1 x       5.64 mV, 0.47%   (1669.16, 1100.30), a hold delay cell in the
                                  spine beside bank 3
VSS    1 x       7.16 mV, 0.60%   (1314.96, 1413.33), a clock leaf buffer in the
                                  spine beside bank 2
VDD    1.25 x    7.05 mV, 0.59%   same cell
VSS    1.25 x    8.95 mV, 0.75%   same cell
=====  ========  ===============  ===============================================

Sign-off read 0.607% (7.29 mV) on VSS at the workload power. The maps are
``ir_final_signoff_2r_vdd_1x.png``, ``ir_final_signoff_2r_vss_1x.png`` and
the two at 1.25 times, on one 9.0 mV scale. The hot spots at 1 x, from the
map's own spot listing, are given in the following table.

==========================  ==============  ==============
Region                      VDD             VSS
==========================  ==============  ==============
Banks 0 to 3, channels      4.19 to 5.64    5.77 to 7.16
Banks 0 to 3, own pins      3.23 to 4.81    4.61 to 6.19
Keep-out, west band         2.01            2.53
Keep-out, south band        2.20            3.21
==========================  ==============  ==============

Figures are in mV. The keep-out itself holds no pin.
