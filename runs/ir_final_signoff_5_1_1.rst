.. ============================================================================
.. ir_final_signoff_5_1_1.rst    Static IR maps of release 1.1
.. ============================================================================

Static IR maps of release 1.1 (signoff_5)
=========================================

``make ir-maps-eco RUN=signoff_5`` drew the static drop of VDD and VSS on
the release 1.1 database of the release run signoff_5, with the
per-instance power of its sign-off run (the workload at the typical corner,
153.8 mW in the core with the spare cells' leakage, 346.2 mW in the pads,
which are left out), at the twelve feed points of the sign-off
configuration. Release 1.1 keeps release 1.0's grid, so only the final grid
is drawn (``scripts/ir_maps.sh`` with ``FINAL_ONLY=1``). The dynamic drop and
the pads' own current are not covered.

=====  ========  ===============  =============================================
Rail   Power     Worst drop       Place (die um)
=====  ========  ===============  =============================================
VDD    1 x       5.65 mV, 0.47%   (1669.16, 1100.30), the hold delay cell of
                                  bank 3 that is also release 1.0's worst
VSS    1 x       7.15 mV, 0.60%   (1314.96, 1413.33), a clock leaf buffer in
                                  the spine beside bank 2, as in release 1.0
VDD    1.25 x    7.06 mV, 0.59%   same cell
VSS    1.25 x    8.94 mV, 0.75%   same cell
=====  ========  ===============  =============================================

Release 1.0 (``ir_final_signoff_3.rst``) had 5.64 and 7.16 mV at 1 x and
7.06 and 8.95 mV at 1.25 x at the same cells, so the patch and the spares
changed the worst drops by 0.01 mV or less. Sign-off of release 1.1 read
0.607% (7.28 mV) on VSS and 0.470% on VDD, and the project's scaled check
0.758% and 0.588% at 1.25 times (limit 2%). The maps are
``ir_final_signoff_5_1_1_vdd_1x.png``, ``ir_final_signoff_5_1_1_vss_1x.png``
and the two at 1.25 times, on the 9.0 mV scale of release 1.0's maps.

.. image:: ir_final_signoff_5_1_1_vss_1x.png
