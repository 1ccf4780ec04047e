.. ============================================================================
.. 14-spares-apb-reset.rst: spares, APB reset response, sensor hold
.. ============================================================================

=======================================================
Run 14: spare cells, APB reset response and sensor hold
=======================================================

Run 14 lays out both levels once and signs off all four configurations. Against
release 1.4 (run 13) the layout carries spare cells in both levels
(specification, section 16), M6 VSS straps across the sensor's VSS pins, an APB
response that no longer depends on a setup phase that a reset can split
(interface, section 6), and sensor views whose outputs may change at the clock
edge. The figures are from ``make signoff RUN=14`` in a clean clone of commit
1cd24be, which ended with no failed step (make gave status 0) and SIGNOFF PASS
for ``vsu_lane`` (28 checks), ``vsu_top`` (29), ``vsu_lane_1100mhz`` (28) and
``vsu_top_1100mhz`` (29). ``signoff run --release`` was not run, so run 14 is
not a release.

A first clean-clone run of b01c9ed built the same layout, passed the own
checks and the lane's sign-off at 1.0 GHz, and failed only the top's
``design`` check at 1.0 GHz, which allows the sign-off bench twelve runs,
where the two new APB runs had made fourteen. It was stopped before the
1.1 GHz sign-offs. Commit 1cd24be runs the new tests inside the
``apb_reset`` run, and changes nothing that the layout reads.

1. Results
==========

The table compares run 14 with release 1.4 (run 13), whose 1.1 GHz figures
stand in parentheses. Setup is the worst at SS and hold the worst at FF
over modes func and shift.

==================================  ======================  ======================  ======================
Figure                              Release 1.4, 1.0 GHz    Run 14, 1.0 GHz         Run 14, 1.1 GHz
                                    (1.1 GHz)
==================================  ======================  ======================  ======================
Lane setup / hold                   +79.4 / +9.3 ps         +76.4 / +11.2 ps        +30.4 / +11.2 ps
                                    (+16.2 / +9.3 ps)
Top setup / hold                    +71.3 / +11.9 ps        +77.9 / +10.5 ps        +36.9 / +10.5 ps
                                    (+30.3 / +11.9 ps)
Flat setup / hold                   +98.2 / +12.2 ps        +92.5 / +10.3 ps        +51.5 / +10.3 ps
                                    (+42.6 / +12.2 ps)
Least lane budget margin, flat SS   +34.8 ps (+35.2 ps)     +38.6 ps                +39.0 ps
Power, lane / top with lanes (TT)   11.03 / 78.0 mW         11.14 / 78.9 mW         12.25 / 86.5 mW
                                    (12.13 / 85.6 mW)
Top IR drop VDD / VSS / VDDS        1.11 / 1.89 / 1.16%     1.15 / 1.16 / 1.16%     1.26 / 1.19 / 1.16%
                                    (1.22 / 1.92 / 1.16%)
Lane IR drop VDD / VSS              0.59 / 0.55%            0.67 / 0.63%            0.74 / 0.69%
                                    (0.65 / 0.60%)
Cells, lane / top, synthesis        8,758 / 16,371          8,758 / 16,383          (same layout)
Cells, lane / top, routed           11,389 / 27,891         11,714 / 29,639         (same layout)
Spare cells and ties, lane / top    –                       345 / 1,127             (same layout)
Cell area, lane / top, routed       2,141 / 3,999 um2       2,177 / 4,175 um2       (same layout)
Spare area, lane / top              –                       42.0 / 137.2 um2        (same layout)
Utilization, lane / top own area    57.2 / 59.5%            57.8 / 61.1%            (same layout)
Utilization without the spares      –                       57.1 / 59.8%            (same layout)
Farthest cell from a spare group    –                       15.7 / 16.2 um          (same layout)
SLVT share, lane / top              0.6 / 6.1%              0.6 / 3.8%              (same layout)
``throttle`` output slack, SS flat  220.3 ps (179.3 ps)     250.8 ps                209.8 ps
Model check                         1,923 ports             1,923 ports             (views serve both)
==================================  ======================  ======================  ======================

Both grades keep release 1.4's margins: setup at least +10 ps at each level and
flat, hold at least +5 ps at each level and +3 ps flat, and every lane budget
with a positive margin in flat timing at both clocks. The top's VSS drop at the
sensor fell from 1.89% and 1.92% to 1.16% at 1.0 GHz and 1.19% at 1.1 GHz of
the 2% share, below the 1.8% that keeps a tenth of it.

2. APB response across an APB reset
===================================

``apb_pready``, ``apb_pslverr`` and the read data were registers loaded in
the setup phase (``apb_pready <= setup``) under the synchronous reset. A
write whose access phase fell on the first low edge F of ``apb_rst_n``
completed there, because the response had been loaded at F-1, while the
reset branch of CTRL won over the write at the same edge. An access phase
whose setup phase fell into the reset was never answered, since the
response was loaded only by a new setup phase, and a master that is not
reset with ``apb_rst_n`` hung.

``apb_pready`` at F is loaded at F-1, and the APB budgets (half the
period on each side) leave no time for a path from ``apb_rst_n`` to
``apb_pready``, so a transfer at F cannot be held off. The fix therefore
works on both sides of F:

- The response is loaded at every edge where a transfer is selected and
  not completing, so an access phase still unanswered after the reset
  completes at L+2, with ``apb_pslverr`` and read data as usual.
- CTRL and its crossing to the sensor take their reset from
  ``apb_in_reset``, the existing register of ``apb_rst_n``, so a CTRL
  write that completes at F is carried out and CTRL returns to its reset
  value at F+1. ``apb_pready`` is 0 from F+1 to L+1.
- ``apb_in_reset``'s own timing toward the main domain, the TEMP crossing
  and the STICKY clear logic keep the reset of ``apb_rst_n``, so every
  STICKY and TEMP bound of the interface document stands. A clearing
  DROOP write at F is covered by the reset's own clear of STICKY.

The testbench has two new tests, written from interface section 6 and run
inside the ``apb_reset`` run. On the earlier RTL ``apb_reset_first_edge``
failed with 3 errors and ``apb_reset_held`` with 19, for example:

.. code-block:: text

   reset of 1 edge, CTRL write at F, CTRL read with S = F+1: read returned 0x00000001, expected 0x000000a0
   reset of 1 edge, S = F+0, read of 0x100: APB read of 0x100 with S = F (L = F) not complete by F+5, expected at F+2

Both pass on the new RTL, as do the earlier ``apb_reset`` test,
``apb_regs`` and ``droop_sticky``, and the whole bench passes in every
sign-off of run 14. An edge trace of a held read of an unmapped address
through a reset of four edges (phase S, A or idle, then ``apb_pready``):

.. code-block:: text

   F-1:-0 F:S0 F+1:A0 F+2:A0 F+3:A0 F+4:A0 F+5:A1

3. Sensor output hold
=====================

The sensor's views carried a minimum output delay of 120 ps at SS, which
the FF view scaled to 60 ps. The requirements give the outputs only their
280 ps valid time, so the FF view now lets them change at the edge (0 ps).
The flow's hold repair then put seven hold buffers on the paths into
``u_sensor_if.throttle`` (2), ``temp_code[2]`` (3) and ``temp_code[3]``
(2). At FF the least hold slack on the sensor's outputs is:

========================  ==========  ==================
Endpoint                  Hold, FF    Hold buffers
========================  ==========  ==================
``temp_code[3]``          +16.0 ps    2
``temp_code[2]``          +29.1 ps    3
``temp_code[4]``          +31.5 ps    0
``throttle``              +32.2 ps    2
``temp_code[8]``          +37.7 ps    0
========================  ==========  ==================

The worst hold of the top is elsewhere (+10.5 ps, a scan hop into
``u_assembly.gathered[0][3][0]``), and flat timing's worst hold is +10.3 ps, so
these paths hold with more than the margins at each level and flat. Setup on
them is unchanged in kind: the outputs are valid 280 ps after the edge, and the
least setup slack into these registers at SS is +339 ps at 1.0 GHz
(``droop_copy``).

4. Spare cells and the VSS straps
=================================

The spares were designed in an earlier change (specification, section 16)
and are first signed off here. The floorplan check and ``make spare-report``
give:

.. code-block:: text

   vsu_lane  spare groups   15 groups, 0 faults
             spare reach    10284 cells, farthest 15.7 um from a group centre (at most 20.0), 0 beyond
             utilization    57.8 %, of the function 57.1 % without 345 spare cells and ties (42.0 um2)
             spare leakage  39.97 nW of 5926.31 nW (0.67 %), spare clock pins 54.870 uW
   vsu_top   spare groups   49 groups, 0 faults
             spare reach    25663 cells, farthest 16.2 um from a group centre (at most 20.0), 0 beyond
             utilization    61.1 %, of the function 59.8 % without 1127 spare cells and ties (137.2 um2)
             spare leakage  130.58 nW of 24225.08 nW (0.54 %), spare clock pins 179.829 uW

At the top 8 of the 49 groups lie under the port strips' soft blockages,
and 13 groups take their clock through a buffer of their own, the farthest
spare register 54.0 um from its leaf. Both sizing cases of the
specification pass: the DROOP.STICKY change at its two anchors, and a
lane change of 12 gates and 2 registers at every lane register.

The M6 VSS straps across the sensor's VSS pins took the top's VSS drop at
the sensor from 1.89% to 1.16% at 1.0 GHz and from 1.92% to 1.19% at
1.1 GHz, now with the lanes' power from their own runs. DRC and LVS pass on
the straps and on the spares' clock buffers.

5. Development builds
=====================

The spare-cell builds ran before this change and are recorded here, since
no run of their layout was signed off on its own.

==========  ================================================  ==========================================
Build       Change                                            Result
==========  ================================================  ==========================================
14a         without the setup repair setting for              lane as run 13's; top the same cells,
            unreachable ends in the constraints hook          setup +23.3 against +23.7 ps at route
14b         spare registers as sinks of the clock tree        lane latency +4.9 ps, ``chk_*`` up to 10 ps
                                                              earlier at FF; top 31,634 cells (about
                                                              2,500 more hold cells), +4.1 ps
14c         spares hung on the ungated leaves after the       one group 58.7 um from its leaf read
            tree                                              60.1 ps of clock slew at TT
14d         a buffer for each group over 10 um from a leaf    slew 50.0 ps; top sign-off subset at
                                                              1.1 GHz +31.2 / +10.3 ps
14e         clean-clone run of 680c4d1                        scan shift failed: the trace counted
                                                              the spare registers as stages on no
                                                              chain; the trace now leaves them out
14f         clean-clone run of b01c9ed                        the top's ``design`` failed at 1.0 GHz
                                                              (bench of 14 runs, at most 12)
==========  ================================================  ==========================================

Builds 14a to 14e come before the APB and sensor changes, and their
figures are those of their logs at the time. The hook setting of 14a was
removed, since the run showed the design no longer needs it.

6. Power groups
===============

The sign-off power by cell group at 1.0 GHz (``scripts/power_groups.py``)
is compared with release 1.0 (run 09), which the open power rows refer to.

=======================  ===============  ===============  ===============
Group                    Run 09           Run 13           Run 14
=======================  ===============  ===============  ===============
Top registers            6.325 mW         6.386 mW         6.615 mW
Top SRAM pins            0.133 mW         0.162 mW         0.153 mW
Lane SRAM pins           0.101 mW         0.106 mW         0.107 mW
Lane registers           2.039 mW         2.035 mW         2.103 mW
=======================  ===============  ===============  ===============

The spare registers' clock pins account for 0.18 mW of the top's register
group and 0.055 mW of the lane's. All three groups of the open rows still
draw more than in release 1.0, so the rows stay open with these figures.

7. Not done or not checked
==========================

- ``signoff run --release`` was not run, so run 14 is not a release.
- The case of an APB write at the first low edge F cannot be held off:
  ``apb_pready`` at F is set at F-1, and no path from ``apb_rst_n`` to
  ``apb_pready`` fits the half-period budgets. The write completes at F and
  is carried out before the reset. A transfer held through the reset
  completes at L+2, not L+1, because ``apb_pready`` at L+1 is set at L,
  where ``apb_rst_n`` is still low.
- A CTRL write at F is sent toward the sensor only when no earlier control
  word is in flight, and the reset then returns the sensor's control to the
  reset value. The testbench does not observe the sensor's control pins.
- The testbench's own first APB reset holds ``apb_rst_n`` low for 3 edges,
  where interface section 6 asks 4 cycles for the first reset after
  power-up.
- The lane's ``scan_out`` launch against the top was not reworked: the path
  from ``u_lane3`` to ``scan_out[14]`` runs about 355 um, where
  specification section 15.6 derives the scan budget for 260 um.
- The scan trace's check for a spare register found on a chain has not yet
  been seen to fail on a bad input.
- The top's ``levels`` check at 1.1 GHz reads the lane's run at 1.0 GHz, as
  in run 13.
- Hold on the scan hops rests on static timing; the shift simulation runs
  without delays.

8. Sign-off
===========

The lines below are from the sign-off command in ``make signoff RUN=14``.

.. code-block:: text

   SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vsu_lane_1100mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vsu_top_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   vsu_lane_1100mhz  setup/func/SS  0.03044 ns, scan_in[1] to u_temps.g_entry[6].stored[27]$_DFF_P_/SI
   vsu_lane_1100mhz  hold/func/FF   0.011241 ns, scan_in[3] to u_temps.g_entry[10].stored[7]$_DFF_P_/SI
   vsu_lane_1100mhz  power total    12.25 mW on the run test=seg8_workload +period_ns=0.909, mode func, corner TT
   vsu_top_1100mhz   setup/func/SS  0.036857 ns, rst_n to u_reset.stretch_count[2]$_SDFFE_PP1P_/D
   vsu_top_1100mhz   hold/func/FF   0.010534 ns, u_crossbar.slot[1]$_SDFFE_PP0P_/QN to u_assembly.gathered[0][3][0]$_DFF_P_/SI
   vsu_top_1100mhz   drop/VDD 1.2619 %, 8.83 mV at macro_clock_buffer_4 (173.772, 45.09)
   vsu_top_1100mhz   drop/VSS 1.1914 %, 8.34 mV at u_sensor (192.456, 26.364)
   vsu_top_1100mhz   drop/VDDS 1.1586 %, 8.11 mV at u_sensor (192.456, 26.364)
   vsu_top_1100mhz   power total 86.5 mW on the run test=seg8_workload +period_ns=0.909, mode func, corner TT
   vsu_top           setup/func/SS  0.077857 ns, rst_n to u_reset.stretch_count[2]$_SDFFE_PP1P_/D
   vsu_top           drop/VSS 1.1584 %, 8.11 mV at u_sensor (192.456, 26.364)
   vsu_top           power total 78.86 mW on the run test=seg8_workload, mode func, corner TT

The pictures ``vsu_lane.png`` and ``vsu_top.png`` are written by ``make
pictures`` in the same clone after the run.
