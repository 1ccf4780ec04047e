.. ============================================================================
.. 12-release-1.3.rst: base-layer respin, release 1.3
.. ============================================================================

=======================================================
Run 12: base-layer respin and release 1.3
=======================================================

Release 1.3 rebuilds both levels from the RTL with DROOP.STICKY in it
(specification, section 14), a fixed outline held by the settings
(section 8) and balanced scan chains (section 10). The figures are from
``make signoff RUN=12`` in a clean clone of commit b6271c1, which ended with
status 0 and SIGNOFF PASS for ``vsu_lane`` (28 checks) and ``vsu_top`` (29
checks), followed by ``signoff run --release`` on both levels (section 6).

1. Results
==========

The table compares the release's figures with release 1.2 (run 11). Setup
is the worst at SS and hold the worst at FF over modes func and shift.

================================  ============================  ============================
Figure                            Release 1.2 (run 11)          Release 1.3 (run 12)
================================  ============================  ============================
Lane setup / hold                 +51.2 / +11.7 ps              +51.2 / +11.7 ps
Top setup / hold                  +73.1 / +10.5 ps              +114.6 / +7.7 ps
Flat setup / hold                 +58.4 / +8.9 ps               +63.6 / +8.9 ps
``throttle`` output slack, SS     143.0 ps                      240.4 ps
flat
Longest scan chain                1,235 flops                   923 flops
``clk`` chains                    844 to 1,235                  922 to 923
Top cells, synthesis / routed     16,569 / 26,640               16,525 / 27,520
Top cell area, routed             3,920 um2                     3,962 um2
Top utilization, own area         58.8%                         59.2%
Power, top with lanes (TT)        76.6 mW                       76.8 mW
Top IR drop VDD / VSS / VDDS      1.05 / 1.89 / 1.16%           1.73 / 1.89 / 1.16%
Model check                       1,923 ports                   1,923 ports
================================  ============================  ============================

The lane's RTL, scripts and constraints are unchanged in function, and its
routed netlist is the same as release 1.1's. The top's VDD drop rose to
1.73% at a port buffer in the north-east edge row (input9478 at 390.7,
80.7 um), inside its 2% share.

2. Causes and fixes
===================

2.1 ``throttle``
----------------

With STICKY in the RTL, the placer took the droop register to the west
edge, beside the sticky logic and the APB registers, 220 um from its port,
and repair buffered the output wire: 120.5 ps at SS in flat timing. The
set term now comes from ``droop_copy``, and the droop register stands in a
region under the port. Placed there, the repair still left a slow register
and small buffers, since the path met its budget (120.2 ps):

.. code-block:: text

   327.8 ^ u_sensor_if.throttle$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
   453.8 v u_sensor_if.throttle$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
   495.6 ^ _17732_/Y (INVx1_ASAP7_75t_L)
   570.0 ^ output10813/Y (BUFx2_ASAP7_75t_R)
   120.2   slack (MET)

The top's repair now works on ``throttle`` against its required time less
160 ps, a guard that the final report takes off again. Run 12 gives 240.4
ps in flat timing and 193.4 ps in the top's SS view.

2.2 Hold at FF on top inputs
----------------------------

Port budgets count from the register nearest the mean clock arrival. The
top alone sees only its own registers, while flat timing also counts the
lanes', which the trees clock about 14 ps earlier at SS. The segments
placed 48 top flops in the channel beside lane 3, where the top's tree is
latest, and the first build with them failed flat hold at FF:

.. code-block:: text

   178.8 ^ u_lane0/u_cmd_queue.g_entry[3].stored[11]$_DFF_P_/CLK (reference)
   179.2 v iss_desc[92] (in)
   237.0 v u_issue.issue_fields[28]$_DFF_P_/D
   243.6   data required time
    -6.6   slack (VIOLATED)

The top's hold repair now moves the minimum delay of the inputs that end on
top registers (issue, reset, credit and the twenty ``clk`` scan inputs) as
much earlier as the block's reference lies before the top's own, 8 to 22 ps
by stage. Flat hold at FF is +8.9 ps in run 12.

2.3 Model of ``st_credit``
--------------------------

The first run 12 attempt (commit 00b64a8) failed the model check at SS on
``st_credit``, 6.2 ps optimistic. Its path runs through the credit
counter's full adders, and in one of them from ``CON`` to ``SN``, the arc
that the layout tool's view writer leaves out:

.. code-block:: text

   1044.7 v _21385_/CON (FAx1_ASAP7_75t_R)
   1076.3 ^ _21385_/SN (FAx1_ASAP7_75t_R)
   1118.8 ^ u_output.credits[3]$_SDFF_PP0_/D
    111.3   slack (MET)

The top is now synthesized without ``FAx1`` (46 cells). The model check
passes on all 1,923 ports at SS and FF, ``st_credit`` within 0.7 ps.

2.4 Scan inputs of the lanes
----------------------------

The same attempt failed sign-off's ``equiv`` and ``rtl`` checks on the 16
lane ``scan_in`` pins, which the layout now drives from the top segments.
A lane reads ``scan_in`` only with ``scan_en`` at 1, so the top's sign-off
configuration holds those pins at 0 on both sides, as it holds ``scan_en``,
and the segments are checked by the scan shift simulation.

2.5 Flow timing in mode shift
-----------------------------

The flow's own report of mode shift read -4,579 ps at the top, from the
func lane budget limits left loaded under the 10 ns clock. Each mode is now
reported in a session of its own from the saved database, with the SDC
alone: the top's ECO reads +96.5 ps in func and +752.0 ps in shift, beside
sign-off's +114.6 and +753.9 ps at SS.

3. Scan chains
==============

The place log gives the chains below, and the floorplan check holds the
twenty ``clk`` chains to one flop.

============  ==========  ===========  ======
Chains        Top flops   Lane flops   Length
============  ==========  ===========  ======
0 to 4        79          844          923
5 to 15       78          844          922
16 to 19      922                      922
20            48                       48
============  ==========  ===========  ======

A pattern shifts in 923 cycles, against 1,235 in release 1.2. The segments'
last flops stand 3.0 to 29.1 um from their lane pins after the reorder.
Flat timing at FF gives the hops into the lanes 37.9 to 82.3 ps of hold
slack in both modes, and the first hops from the ``scan_in`` ports 11.6 to
81.3 ps (least on ``scan_in[20]``), so no lockup latch is used (design
review, finding S1). The scan shift simulation shifts all 21 chains of the
routed netlists over 1,023 edges with no failure, and the equivalence
checker proves the routed top equal to its RTL with ``scan_en`` at 0.

4. Power groups
===============

The sign-off power by cell group (``scripts/power_groups.py``) is compared
with release 1.0 (run 09), which the open power rows refer to.

=======================  ===============  ===============
Group                    Run 09           Run 12
=======================  ===============  ===============
Top registers            6.325 mW         6.424 mW
Top SRAM pins            0.133 mW         0.150 mW
Lane SRAM pins           0.101 mW         0.102 mW
Lane registers           2.039 mW         2.037 mW
=======================  ===============  ===============

All three groups of the open rows still draw more than in release 1.0, so
the rows stay open with these figures.

5. Not done or not checked
==========================

- The utilization rows of release 1.1 were not retried: the top is at 59.2%
  and the lane at 56.3% routed.
- The lane keeps ``FAx1``, so its views can be optimistic on a path through
  that arc. Flat timing covers it; no check compares the lane's views.
- The stage stamps record their inputs' content when a stage ends, so an
  input edited while a stage runs is taken as built. A development build
  met this once; the clean clone is not affected.
- Hold on the scan hops rests on static timing. The shift simulation runs
  without delays.

6. Sign-off
===========

The lines below are from the sign-off command in ``make signoff RUN=12``.

.. code-block:: text

   SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed
         hold/func/FF  0.007677 ns, u_output.st_addr[37]$_DFF_P_/QN to u_output.carry_data[316]$_DFF_P_/SI
         setup/func/SS 0.11464 ns, rst_n to u_reset.lane_reset_n$_SDFF_PP0_/D
   PASS  equiv        6 of 6 items passed
   PASS  ir           3 of 3 items passed
         drop/VDD 1.7309 %, drop/VSS 1.8931 %, drop/VDDS 1.1586 %
   PASS  mutants      30 of 30 caught, 19 of 20 in control
   SIGNOFF PASS vsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` in the same clone then gave:

.. code-block:: text

   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
