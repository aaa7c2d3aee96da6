.. ============================================================================
.. ir_final_signoff_6.rst    Static IR maps of release 1.2
.. ============================================================================

Static IR maps of release 1.2 (signoff_6)
=========================================

``scripts/ir_maps.sh`` with ``FINAL_ONLY=1`` drew the static drop of VDD and
VSS on the renamed final database of run signoff_6, with the per-instance
power of its sign-off run (the workload at the typical corner, 154.1 mW in
the core, 346.2 mW in the pads, which are left out), at the twelve feed
points of the sign-off configuration. It is what ``make ir-maps
RUN=signoff_6`` runs, started by hand on a copy of the sign-off run's
output. The grid is release 1.0's, so only the final grid is drawn. The
dynamic drop and the pads' own current are not covered.

=====  ========  ===============  =============================================
Rail   Power     Worst drop       Place (die um)
=====  ========  ===============  =============================================
VDD    1 x       6.07 mV, 0.51%   (1638.48, 903.42), a filler beside the
                                  south-east pattern memory
VSS    1 x       7.11 mV, 0.59%   (1312.08, 1421.28), a filler in the spine
                                  between the bank columns
VDD    1.25 x    7.59 mV, 0.63%   same cell
VSS    1.25 x    8.88 mV, 0.74%   same cell
=====  ========  ===============  =============================================

Sign-off of the same run read 0.603% (7.23 mV) on VSS and 0.506% on VDD,
and the project's scaled check 0.753% and 0.633% at 1.25 times (limit 2%).
Release 1.0 (``ir_final_signoff_3.rst``) had 5.64 and 7.16 mV at 1 x. The
maps are ``ir_final_signoff_6_vdd_1x.png``, ``ir_final_signoff_6_vss_1x.png``
and the two at 1.25 times, on the 9.0 mV scale of the earlier maps.

.. image:: ir_final_signoff_6_vss_1x.png
