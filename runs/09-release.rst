.. ============================================================================
.. 09-release.rst: closing run and release 1.0
.. ============================================================================

===================================
Run 09: closing run and release 1.0
===================================

A clean clone of commit 0079e03 ran ``make signoff RUN=09`` in 30 minutes:
both levels from synthesis to GDS, flat timing in both modes at SS and FF,
the floorplan check, scan shift, the four-state reset check, the hand-off
views with their GDS and model checks, and the sign-off command on the lane
and then the top, each with ``--record``. Every step passed and the target
ended with status 0. ``signoff run --release`` then ran on the lane and on
the top in the same clone. The figures of the README and of the integration
notes are from this run.

1. Verdicts
===========

The verdict lines of the sign-off command are given below::

   SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs (``--release``) are quoted in section 8.

2. Figures
==========

The table compares the closing run with the first full pass (run 07) and
with run 08.

==================================  ===============  ===============  ===============
Figure                              Run 07           Run 08           Run 09
==================================  ===============  ===============  ===============
Lane setup / hold (sign-off)        +44.5 / +12.6    +41.5 / +12.5    +39.9 / +12.7 ps
Lane power                          33.26 mW         11.14 mW         10.95 mW
Lane IR drop VDD / VSS              0.56 / 0.58%     0.56 / 0.59%     0.64 / 0.59%
Lane cells, area (routed)           12,957, 2,247    12,173, 2,182    12,366, 2,196 um2
Top setup / hold (sign-off)         +26.5 / +10.5    +29.6 / +10.4    +40.7 / +6.3 ps
Top power, lanes included           222.7 mW         79.2 mW          78.1 mW
Top IR drop VDD / VSS / VDDS        2.65 / 2.74 /    1.53 / 1.89 /    1.29 / 1.89 /
                                    1.16%            1.16%            1.16%
Top cells, area (routed)            31,402, 4,284    30,880, 4,262    30,888, 4,247 um2
Top routed utilization              62.1% (miss)     61.9%            61.7%
Flat setup at SS, func              +14.3 ps         +45.6 ps         +62.9 ps
Flat hold at FF, func               +11.0 ps         +10.7 ps         +3.1 ps
==================================  ===============  ===============  ===============

Flat setup gained 48.6 ps over run 07. Flat hold lost 7.9 ps. The worst hold
path is ``iss_mask[13]`` into ``u_issue.issue_mask[13]``, an input port whose
zero minimum delay counts from the flat run's reference register, 19 ps
earlier than the top's own. The top's sign-off hold fell from +10.4 to
+6.3 ps because the ECO no longer pads endpoints that already meet their
margin (section 4). These margins are below those of run 07, and remain
positive at every corner in every mode.

3. Own scripts
==============

The project's own scripts on the routed databases of this run gave the
following.

==============================  ==================================================
Script                          Result
==============================  ==================================================
Flat timing, SS func            setup +62.9 ps, hold +6.8 ps
Flat timing, FF func            setup +238.2 ps, hold +3.1 ps
Flat timing, SS shift           setup +651.0 ps, hold +6.8 ps
Flat timing, FF shift           setup +830.6 ps, hold +3.1 ps
Flat timing, bad inputs         half period: -437.1 ps, rejected; 100 ps hold
                                uncertainty: -88.9 ps, rejected
Boundary clock arrival          367.0 to 432.5 ps at SS, 198.8 to 236.8 ps at FF,
                                10,920 registers at 2,240 lane pins
Floorplan check                 0 misses; utilization 58.2% lane, 61.7% top
Scan shift                      lane 4 chains over 944 edges, top 21 chains over
                                1,335 edges, 0 failed
Four-state reset check          1,673 samples, 0 errors
Hand-off GDS check              pass; the lane's GDS alone rejected
Model check                     1,922 ports at SS and at FF within 0.5% more and
                                5% less slack than flat; the SS view in place of
                                the FF one rejected with 24 misses
==============================  ==================================================

The excerpt below gives the summary lines and the worst paths of each flat
session (``build/flat/*.rpt``)::

   flat ss func: worst setup slack 62.9 ps, total 0.0 ps
   flat ss func: worst hold slack 6.8 ps, total 0.0 ps
     setup  scan_in[13] -> u_lane3/u_temps.g_entry[6].stored[21]$_DFF_P_        62.92
     setup  u_lane2/u_emit_control.head[17]$_DFF_P_ -> u_lane2/chk_be[7]$_DFF_P_  81.34
     hold   iss_mask[49] -> u_issue.issue_mask[49]$_DFF_P_                        6.77
   flat ff func: worst setup slack 238.2 ps, total 0.0 ps
   flat ff func: worst hold slack 3.1 ps, total 0.0 ps
     setup  u_lane3/u_temps.g_entry[10].stored[6]$_DFF_P_ -> scan_out[13]       238.15
     hold   iss_mask[13] -> u_issue.issue_mask[13]$_DFF_P_                        3.10
     hold   iss_mask[9] -> u_issue.issue_mask[9]$_DFF_P_                          5.75
   flat ss shift: worst setup slack 651.0 ps, total 0.0 ps
   flat ss shift: worst hold slack 6.8 ps, total 0.0 ps
     setup  u_sensor_if.throttle$_DFF_P_ -> u_apb.u_droop_sync.first_stage$_DFF_P_  651.02
     hold   iss_mask[49] -> u_issue.issue_mask[49]$_DFF_P_                        6.77
   flat ff shift: worst setup slack 830.6 ps, total 0.0 ps
   flat ff shift: worst hold slack 3.1 ps, total 0.0 ps
     setup  u_sensor_if.throttle$_DFF_P_ -> u_apb.u_droop_sync.first_stage$_DFF_P_  830.59
     hold   iss_mask[13] -> u_issue.issue_mask[13]$_DFF_P_                        3.10

In mode ``shift`` the worst setup path is the 1 ns bound on a crossing into
``apb_clk``. Both modes time the same endpoints, because the scan flop's
checks on D and SI do not depend on ``scan_en``.

The clock insertion delay from the block's pins, without the driving cell,
is 351.1 / 378.3 / 426.5 ps (min, mean, max over 18,444 registers) for
``clk`` at SS and 193.6 / 210.3 / 237.1 ps at FF, and 73.4 / 74.1 / 74.5 ps
and 41.3 / 42.0 / 42.3 ps for ``apb_clk``. The integration notes give the
rest by group.

4. Changes after run 08
=======================

The first clean-clone run of the release, from commit 47dc338, signed the
lane off and failed the top on one item::

   FAIL  lvs          6 of 7 items passed, 152 s
           fail shorts: 1 shorts: net2008 to the inside of u_lane2

``net2008`` came down from M6 to M5 over lane 2 at (294.828, 76.496) um,
inside the opening that the lane's abstract cuts into its M5 obstruction at
the north pins, on the track beside ``wb_odd_data[127]``. The lane has its own
M5 wire there, which the opening hid from the router. A first fix blocked
every M5 track of the openings but the pin tracks at the top: 1,699 router
violations were left at the lane edges, and it was taken back. The fix kept
in commit e6ae8ef writes the lane's own M5 metal inside the openings back
into the abstract as obstruction (five shapes), and the top then routed with
no violation and passed ``lvs``.

Three more changes went into the closing commit. Flat timing of run 08 showed
the lanes' command inputs arriving up to 191 ps after the lane's 250 ps
budget, so the lane's budgets were raised to what the routed top delivers
(commit cd97f9f; a budget of 550 ps left the lane 10 ps of setup and was not
kept). The lane tree of that build had inverters above an SRAM's nearest
register, which the macro-clock step took for clock nets, and it now hangs
macro clocks only on nets of the register's polarity. The top's ECO no longer
pads endpoints that meet the 5 ps hold margin: on a routed top with +7.1 ps of
hold the padding added 630 buffers (52 um2) and put the routed utilization at
62.2% against 62%.

5. VDDS
=======

The sign-off command checks ASAP7's layout by tracing the GDS's metal and vias
to the cells' pins, with no device extraction, and its report has no line
for a single net. Its ``lvs``, ``grid`` and ``ir`` items of the top give::

   PASS  lvs    shorts 0 shorts
   PASS  lvs    opens 0 of 33484 nets open
   PASS  lvs    ports 0 of 1991 ports lack their label on their pin
   PASS  grid   fed/VDDS has a way in
   PASS  grid   connected/VDDS 0 pins and shapes are cut off
   PASS  ir     drop/VDDS 1.1586 % (at most 2), 8.11 mV at u_sensor (192.456, 26.364)

The IR analysis of VDDS (``ir/VDDS.log``) feeds the net only at its ten
points under the two VDDS bumps, so a VDDS shape joined to VDD would have
shown as a short in ``lvs`` and as a cut-off or fed shape in ``grid``::

   [INFO PSM-0040] All shapes on net VDDS are connected.
   Net              : VDDS
   Total power      : 1.40e-03 W
   Worstcase IR drop: 8.11e-03 V
   Percentage drop  : 1.16 %

6. Droop path
=============

The ``droop`` test prints a cycle listing from the sensor's ``droop`` pin to
the ``throttle`` port. On the RTL (sign-off ``bench``)::

   INFO droop listing in operation, the sensor samples the flag at edge 116
   INFO droop edge 115: sensor droop 0, throttle 0
   INFO droop edge 116: sensor droop 1, throttle 0
   INFO droop edge 117: sensor droop 1, throttle 1
   INFO droop to throttle in operation: 2 edges

On the routed netlist (sign-off ``gatesim``, final netlist, seed 1), the
same lines::

   INFO droop listing in operation, the sensor samples the flag at edge 116
   INFO droop edge 115: sensor droop 0, throttle 0
   INFO droop edge 116: sensor droop 1, throttle 0
   INFO droop edge 117: sensor droop 1, throttle 1
   INFO droop to throttle in operation: 2 edges

7. Hand-off
===========

``make handoff`` wrote 32 files into ``build/handoff`` with a manifest that
names commit 0079e03 and run 09. The GDS check found the top cell with four
lanes and 228 kit cells with layouts, and the sensor and the SRAMs as empty
cells. No view is committed.

8. Release runs
===============

``signoff run --release`` ran on the lane and then on the top, in the clone
and on the databases of ``make signoff``. Their verdicts::

   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vsu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``record`` checks passed (18 and 19 items), and every figure of the
release runs equals the run above: lane setup +39.9 ps, hold +12.7 ps,
10.95 mW; top setup +40.7 ps, hold +6.3 ps, 78.07 mW, 4,246.8 um2 of cells.
The README's figures were compared with these and agree.

9. Not checked
==============

The SRAMs' timing at SS and FF and their power rest on the kit's typical
view, and the sensor's TT and FF views are scaled from SS: figures through
them are estimates. The lane's command budget is missed by up to 12 ps at
lane 0 in flat timing; those paths have +140 ps of flat slack. The reference
model's fault with four temporaries (specification, Verification) is not
corrected.
