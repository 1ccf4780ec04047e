.. ============================================================================
.. 05-lane-first-signoff.rst: first whole sign-off run of the lane
.. ============================================================================

========================================
Run 05: first whole sign-off of the lane
========================================

The lane was taken through clock tree, routing on M1 to M5, an ECO stage and
the GDS merge, and the sign-off command ran in full on it (17 minutes on six
cores). The routed lane came from the lane RTL before run 04, so the ``rtl``
check compares it with newer RTL and fails. The flow stages that built it are
not yet part of the repository, so this run cannot be rebuilt from it.

::

   FAIL  structure    fail drivers: 4 nets with drivers that can fight: scan_out[0] .. scan_out[3]
   FAIL  slack        fail hold/func/FF: -0.003581 ns, scan_in[1] to u_temps.g_entry[8].stored[122]$_DFF_P_/SI
   FAIL  rtl          fail registers: 871 of 3193 registers' next states differ from the RTL
   FAIL  ir           fail drop/VSS: 1.9557 % (at most 1), 13.7 mV at input1198 (11.853, 75.6)
   PASS  equiv, lvs, drc, routing, gatesim, power, clocks, sdc, constrained, crossings, coverage, mutants
   figures: synth_cells=8342 cell_area_um2=2183.6 power_mw=32.346 setup_slack_ns=0.084 hold_slack_ns=-0.0036

An earlier attempt of the same run stopped every layout check, because the
lane's configuration named the sensor with a model alone, and gate simulation
failed at the first edge on an RTL assertion checked before any reset. Both
were fixed before this run.

Each miss stands in signoff/pending with its cause. The IR drop on VSS is
twice the lane's share, near the north edge, where the lane's M5 straps are
its only feed. Setup met with 84 ps, and hold missed by 3.6 ps on two scan
inputs.
