.. ============================================================================
.. ir_final_signoff_3.rst    Static IR maps of the release chip
.. ============================================================================

Static IR maps of the release chip (signoff_3)
==============================================

``make ir-maps`` drew the static drop of VDD and VSS on the final database of
run signoff_3, the release run, with the per-instance power of its sign-off
run (the workload ``test=workload`` at the typical corner, activity from
11,715 to 17,715 ns of that bench run, 153.8 mW in the core and 346.2 mW in
the pads, which are left out). The feeds are the twelve points of the
sign-off configuration, where the straps of each core supply pad meet its
pin. The grid is the same as on signoff_1 and signoff_2, so no grid change
is recorded here; the before-and-after maps of the two grid changes are in
``ir_final_signoff_1.rst``. The dynamic drop and the
pads' own current are not covered.

The worst drop of each rail, from ``flow/ir.tcl``, is listed in the
following table.

=====  ========  ===============  ===============================================
Rail   Power     Worst drop       Place (die um)
=====  ========  ===============  ===============================================
VDD    1 x       5.64 mV, 0.47%   (1669.16, 1100.30), a hold delay cell in the
                                  spine beside bank 3
VSS    1 x       7.16 mV, 0.60%   (1314.96, 1413.33), a clock leaf buffer in the
                                  spine beside bank 2
VDD    1.25 x    7.06 mV, 0.59%   same cell
VSS    1.25 x    8.95 mV, 0.75%   same cell
=====  ========  ===============  ===============================================

Sign-off read 0.607% (7.29 mV) on VSS and 0.471% (5.65 mV) on VDD at the
workload power, and the project's scaled check 0.759% and 0.588% at 1.25
times (limit 2%). The maps are ``ir_final_signoff_3_vdd_1x.png``,
``ir_final_signoff_3_vss_1x.png`` and the two at 1.25 times, on one 9.0 mV
scale. The hot spots at 1 x, from the map's own spot listing, are given in
the following table.

==========================  ==============  ==============
Region                      VDD             VSS
==========================  ==============  ==============
Banks 0 to 3, channels      4.19 to 5.64    5.77 to 7.16
Banks 0 to 3, own pins      3.23 to 4.81    4.62 to 6.19
Keep-out, west band         2.01            2.53
Keep-out, south band        2.21            3.21
==========================  ==============  ==============

Figures are in mV. The keep-out itself holds no pin. The drops equal those
of signoff_2r within 0.01 mV: the repair stage's new drivers and buffers
changed the core power by 0.1 mW.
