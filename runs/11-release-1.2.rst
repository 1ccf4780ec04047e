.. ============================================================================
.. 11-release-1.2.rst: sticky droop bit as an ECO, release 1.2
.. ============================================================================

=======================================================
Run 11: sticky droop bit as an ECO, and release 1.2
=======================================================

DROOP.FLAG is the droop register seen through a synchronizer on
``apb_clk``, so a droop of a few ``clk`` cycles throttles the core and is
never seen by software. Release 1.2 adds DROOP.STICKY, a write-one-to-clear
record of droops, as a functional ECO on release 1.1's routed top
(specification, release 1.2; interface, section 7). Release 1.1's RTL,
testbench, model and layout inputs stay as they are. The RTL and testbench
changes are patches in ``eco/``, and the ECO is a stage on the routed top.
The figures of the release are from ``make signoff RUN=11`` in a clean clone
of commit ea85db4, followed by ``signoff run --release`` on ``vsu_lane``,
``vsu_top`` and ``vsu_top_eco``.

1. Base
=======

``make signoff`` first rebuilds release 1.1. The rebuilt databases give run
10's routed figures, shown below from the two runs' sign-off reports.

==============================  ====================  ====================
Figure                          Run 10                Run 11, base
==============================  ====================  ====================
Lane setup / hold (SS / FF)     +51.2 / +11.7 ps      +51.2 / +11.7 ps
Top setup / hold (SS / FF)      +73.1 / +10.5 ps      +73.1 / +10.5 ps
Lane cells, routed              10,897                10,897
Top cells, routed               26,592                26,592
Top cell area                   3,912.6 um2           3,912.6 um2
Top power (TT)                  76.6 mW               76.6 mW
==============================  ====================  ====================

2. Plan and review
==================

STICKY is held on ``clk`` beside the droop register, because the droop can
last one cycle. A clear crosses to ``clk`` as a toggle and its acknowledge
comes back, and STICKY reads 0 while a clear is in flight and for one cycle
after. The reading of the plan before the RTL found eight faults, E1 to E8
in the review table. Two changed the design: the APB reset now wins over a
droop, so that no droop pulse during the reset reaches the APB side (E1),
and a held clear and a new clearing write go out as one toggle (E2). The
others were fixed in the documents (power-up rule, read sampling, the
5-cycle bound).

3. ECO stage
============

Synthesis of the patched RTL maps the whole top again: 16,569 cells against
release 1.1's 16,570, of which only 183 match the frozen netlist in name,
cell and connections, and the counts of the cell types differ by 275
(``make eco-synth-compare``). That
netlist is no measure of the change, so the stage writes the new logic out, 48 cells with the registers under synthesis's names, and places them in
free sites beside the droop register and the APB registers with every start
cell locked. The equivalence checker proved the routed netlist equal to the
patched RTL.

Two faults were found in development builds and fixed before the release:

- The first build added a load on the synchronized APB reset state, whose
  register stands at the west edge, 187 um from the droop register. Its
  net then read 520 ps of slew against the 320 ps limit
  (``eco_keep_nand/A 320.00 535.03 -215.03 (VIOLATED)``). A buffer beside
  the register now drives the new branch.
- The sign-off's parasitics check found 7 nets with pins that the SPEF did
  not annotate, all on ``u_apb.clear_settle[0]`` and ``[1]``. The stage had
  named them with plain brackets, while the database keeps bus brackets
  escaped, so the timer did not match the SPEF's names. The stage now names
  them as the database does.

A third build put the three new ``clk`` scan flops on one chain, which then
held 1,237 flops against 1,234 on the others, and the floorplan check
failed chain balance. Each new flop now joins the shortest chain, and all
four top ``clk`` chains hold 1,235.

4. Results
==========

The table compares the base top with the ECO's top, both from run 11.

==============================  ====================  ====================
Figure                          Base top              ECO top
==============================  ====================  ====================
Setup, SS (sign-off)            +73.1 ps              +73.1 ps
Hold, FF (sign-off)             +10.5 ps              +10.5 ps
Flat setup / hold               +58.5 / +9.1 ps       +58.4 / +8.9 ps
Lane budgets, least margin      +26.2 ps              +26.2 ps
Cells, routed                   26,592                26,640
Cell area                       3,912.6 um2           3,920.2 um2
Utilization (own area)          58.7%                 58.8%
Power (TT)                      76.6 mW               76.6 mW
IR drop VDD / VSS / VDDS        1.05 / 1.89 / 1.16%   1.05 / 1.89 / 1.16%
Scan chains 16-19 / 20          1,234-1,235 / 42      1,235 each / 48
Timed ports (model check)       1,922                 1,923
==============================  ====================  ====================

The worst setup and hold paths of the ECO's top are those of the base. The
new paths have wide margins: the ``clk`` to ``apb_clk`` crossings meet their
1.0 ns bound by 0.72 ns or more, and the worst sign-off path in mode shift
is now ``u_sensor_if.droop_sticky`` into the first stage of its synchronizer
(0.718 ns at SS).

The droop path keeps its two registers and two cycles, but ``throttle``'s
output slack fell by 15 ps: 158.1 to 143.0 ps at SS in flat timing, and
161.5 to 146.4 ps in the model check. The new gate's input on the droop
register's QN net raised that net from 2.2 to 3.3 fF, and the register
(SDFHx1) then takes 115.4 ps in place of 105.2 ps to its output, the
inverter after it 3.8 ps more. The port keeps 143 ps against its 550 ps
output budget, but the loss could have been avoided by taking the set term
from the inverter's output or a buffer of its own. That change was not
made in release 1.2.

The sign-off command's own lines for the ECO's top are below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   goals cells_added 48 (at most 96)
   goals cells_moved 0 (at most 0)
   goals cells_removed 0 (at most 0)
   goals nets_rerouted 80 (at most 90)
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   slack setup/func/SS 0.073102 ns (at least 0), scan_in[15] to u_lane3/scan_in[3]
   slack hold/func/FF 0.010541 ns (at least 0), u_output.read_row[2]$_SDFFE_PP0P_/QN to u_output.visible[57]$_SDFF_PP0_/SI
   mutants all 100 % (at least 85), 30 of 30 caught
   mutants control 95 % (at least 70), 19 of 20 caught

The testbench's ``droop_sticky`` run prints ``FIGURE droop_cycles 2`` and
``FIGURE sticky_first_kept_offset 2`` on the patched RTL, and the sign-off's
``gatesim`` passes it on the ECO's routed netlist.

5. Verdicts
===========

The closing runs in the clean clone gave the verdicts below.

==============  ==========================  ==========================
Configuration   make signoff RUN=11         signoff run --release
==============  ==========================  ==========================
vsu_lane        SIGNOFF PASS, 27 passed     SIGNOFF PASS, 29 passed
vsu_top         SIGNOFF PASS, 28 passed     SIGNOFF PASS, 30 passed
vsu_top_eco     SIGNOFF PASS, 29 passed     SIGNOFF PASS, 31 passed
==============  ==========================  ==========================

In ``make signoff`` the lock check had nothing to compare, because the
clean clone stood outside the folder that holds the locked files. It ran in
the three release runs, from the same clone.

6. Unchecked and open
=====================

- The lanes are release 1.1's. Nothing in the ECO touches them, and their
  sign-off is rerun from the same inputs.
- The set-wins rule is checked at the ports. A port-only test cannot tell a
  design that loses the droop in the clear's own cycle from one whose clear
  lands a cycle later, so the testbench takes cycle K from the simulation
  rule of the interface document.
- The synchronizers never resolve late in simulation, so the one-cycle
  allowances of the read table are not exercised.
- No test makes a clearing write the first access after a power-up APB reset
  shorter than 4 cycles (review E4).
- No drawn mutant fell in the new logic. Four planted faults were each
  rejected (mutant survivors, section 3).
- The ECO's own checks (flat timing, floorplan, scan shift, four-state reset,
  model check, port coverage, hand-off views) ran on the ECO's database. The
  bad-input cases of those checks ran on the base only.
- ``throttle`` lost 15 ps of output slack to the new load on the droop
  register (section 4), within its budget.
- Release 1.1's open items stay open: utilization of both levels, equal scan
  chains (whose cause is now the top's own stitching) and three power
  groups.
