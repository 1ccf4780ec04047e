.. ============================================================================
.. design_review.rst: review findings and their resolution
.. ============================================================================

=======================================
Baghlan-VSU design review
=======================================

The plan was reviewed before design work by reading concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. A second
reading of the plan added cases D1 to D3. Each row gives the failing case, its
severity, the fix, and the test or run that covers it. Run names are the
testbench runs listed in the verification section of the specification.
Release 1.2's sticky droop bit changed the architecture, so its section of
the specification and the interface document were read the same way before
its RTL (section 2). Release 1.3's balanced scan chains changed the scan
architecture, so the specification's scan section was read the same way
before the layout change (section 3). Release 1.4 changes no RTL, so no
pipeline or unit was reviewed for it. Its section records two findings of
the review of release 1.3 (section 4). Section 5 records two faults found
after release 1.4, in the APB registers and in the sensor's views.

1. Findings
===========

The following table lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 4-field store of 32-bit elements with ``vl`` = 8 is two lines, but
       lanes 2 and 3 still emit chunks for lines 2 and 3, which belong to the
       next store.
     - Serious
     - Issue control reserves only the store's own lines. The crossbar drops
       every chunk whose data line lies past the store's last data line.
     - Run ``short_vl``: short lengths and masks for ``NF`` 1, 2, 4 and 8,
       each followed at once by another store, against the model.
   * - R2
     - A writeback to a field register of a queued store lands before the
       store has read it, so memory receives new bytes among old data.
     - Serious
     - ``iss_read_done`` pulses once a store, in issue order, after its last
       field read. The core writes those registers only from the pulse on.
       A read and a write of one SRAM word at one edge return the old word.
     - Run ``read_done``: writebacks in the cycle of each pulse and the cycle
       after, old data expected. The bench asserts that its core model never
       writes a field register early.
   * - R3
     - A short ``rst_n`` restores the full credit count while lines are
       still held in the L1 buffer, which then overflows.
     - Serious
     - ``rst_n`` resets both ends of the store link. The credit count
       restarts at 16.
     - Run ``main_reset``: the L1 model is reset by ``rst_n``, and an
       assertion checks that outstanding lines never exceed the credits.
   * - R4
     - Writebacks during a mid-traffic reset, or in the first cycle after
       it, are lost silently and a later store sends stale data.
     - Serious
     - Writebacks are ignored up to the seventh edge after the last low edge
       of ``rst_n`` and taken from the eighth. The register copy is undefined
       until each register is written again.
     - Run ``main_reset``: a writeback at the first accepted edge and a store
       of that register.
   * - R5
     - A reset throttle register holds ``throttle`` low through a long
       reset, so a droop in mid-reset reaches the port 12 cycles late.
     - Serious
     - The throttle register has no reset and samples the droop flag every
       cycle.
     - Run ``droop``: the flag is raised during reset and right after, and
       ``droop_cycles`` is printed.
   * - R6
     - The first outline (475 x 95 um) gives 31 to 36% utilization in the
       top's own area.
     - Serious
     - The outline is derived from the first synthesis: four lane areas at
       52% plus the top's own area at 50%.
     - The floorplan check script, which reports each level's utilization
       over its own area.
   * - R7
     - No full bus fits over the sensor: its blockage leaves about 281 M6 and
       211 M7 tracks after straps against 290 chunk signals and over 600
       queue and store-line signals.
     - Minor
     - The wide buses pass beside the sensor. At most about 200 signals
       cross it.
     - The placed floorplan's congestion map and the global-route overflow
       of the top (later run).
   * - R8
     - About 2,000 SRAM input paths need 35 to 40 ps more hold at FF, which
       the estimates leave out.
     - Minor
     - SRAM clock pins hang on the register tree about 40 ps ahead of their
       input registers. Hold cells are counted in the area.
     - The fast-corner hold report and the cell count after repair (clock
       tree run, later).
   * - R9
     - An unaligned unit-stride stream gives two partial lines a store, so
       half the byte rate.
     - Minor
     - The target counts line writes. Stores are not merged. The unaligned
       rate is stated.
     - Run ``rate_mix``: prints the unaligned stream's lines and bytes a cycle.
   * - R10
     - A 2- or 4-field store after an 8-field store waits for the other
       group of temporaries, about 0.86 lines a cycle for an 8,4 stream.
     - Minor
     - The specification states the mixed rate.
     - Run ``rate_mix``: prints the mixed stream's lines a cycle.
   * - R11
     - Sign-off's port-skew check at the top leaves out lane and SRAM clock
       pins, so it does not see the lane boundary.
     - Minor
     - The flat timing script reports the clock arrival at every register on
       both sides of each lane boundary.
     - The flat timing run (later, with routed parasitics).
   * - D1
     - The top-level IR-drop run loads the M8 and M9 mesh with the top's
       cells, SRAMs and sensor only. Without the lanes' current it misses
       about 16 SRAMs and 88,000 cells.
     - Serious
     - The sign-off command loads each lane instance with the power of the
       lane's own sign-off run (10.95 mW on the sustained workload in run 09). Without
       that run the top's levels check fails, while its IR analysis takes the
       lanes at 0 W, so the top's IR figure is read only with levels passing.
     - Run 07: the top's IR input lists each lane at 33.26 mW; its first top
       run, without the lane's run, failed levels and listed the lanes at
       0 W.
   * - D2
     - An unaligned 8-byte store at 0xFC8 ends inside line 0xFC0, yet one
       more line write goes to 0x1000, in the next page.
     - Serious
     - Memory lines are ``ceil((addr mod 64 + LEN) / 64)``. The carry line
       is sent only when that exceeds the data lines.
     - Run ``short_vl`` and run ``rate_mix``: the short unaligned store writes
       exactly one line.
   * - D3
     - A one-cycle ``rst_n`` clears the top at once but the lanes two edges
       later, so old chunks complete lines in the cleared queue.
     - Serious
     - The top stretches the reset for seven edges after the last low edge.
       The lanes' reset ends before the first command after it, and no chunk
       of an earlier store reaches the queue.
     - Run ``main_reset``: a one-cycle ``rst_n`` in a running unit-stride
       stream, then a store in the first accepted cycle.

2. Release 1.2: sticky droop bit
================================

The reading took the requirements, the specification's section on release
1.2 and the interface document, and worked these cases cycle by cycle: a
droop and a clear in the same ``clk`` cycle, clears back to back, a clear in
flight across each reset alone, a read in the cycle in which a set or a clear
arrives, scan shift over the new registers and power-up. The following
table lists its findings. Tests named ``sticky_*`` also run together, after
the ``droop`` run, as the sign-off's run ``droop_sticky``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A one-cycle droop while an APB reset is in force sets STICKY for one
       ``clk`` cycle before the reset's clear takes it back. The APB
       synchronizer can catch that pulse across edge L+1, and a read at L+3
       returns 1 for a droop that the reset cleared.
     - Moderate
     - The synchronized APB reset wins over the droop, so STICKY stays 0
       while the reset's clear lasts, and droops in that time are not
       recorded (interface, section 6).
     - Test ``sticky_reset_sweep``: APB resets of 1 and 4 edges with a
       one-cycle droop swept from 25 ``clk`` cycles before edge L+1 to 10
       after, reads from L+1 to L+8. The design with the droop winning over
       the APB reset fails it (one read of 1 at L+3). Test
       ``sticky_apb_reset``: the same resets in mid-traffic with a clear in
       flight.
   * - E2
     - Four clearing writes back to back (W, W+2, W+4, W+6): the fourth
       completes at the edge that sends the held third, and the documents do
       not say how the two combine. Two toggles would cancel.
     - Moderate
     - The held clear and the new write are sent as one toggle, which takes
       effect after both writes. The interface document states it.
     - Test ``sticky_clear_four``: four clearing writes two edges apart
       under 12 droop placements. A design in which the two toggles cancel
       fails it. Test ``sticky_clear_pairs``: second clears 2, 4, 6 and 10
       edges after the first.
   * - E3
     - After power-up, STICKY stays unknown if the APB reset comes before
       ``clk`` runs, while the register table gives a reset value of 0. The
       documents also do not say which chains hold the new registers.
     - Moderate
     - The interface document requires the first APB reset to last 4
       ``apb_clk`` cycles with ``clk`` running. The specification names the
       chains (section 10).
     - Four-state reset check (``make xcheck`` on the patched RTL) reads DROOP
       after both resets. Scan shift through all 21 chains of the ECO's
       database.
   * - E4
     - ``u_clear_ack_sync`` has no reset. In a four-state simulation, a
       clearing write as the first access after a short power-up APB reset
       drives ``clear_request`` unknown.
     - Minor
     - None in the logic. The power-up rule of E3 defines the acknowledge
       before the first access.
     - Not run: no test makes a clear the first access after a power-up
       APB reset shorter than 4 cycles.
   * - E5
     - "The value sampled at edge S" can be read as the values just after S,
       and a read at W+3 then returns 1 for a droop after cycle K.
     - Minor
     - The interface document says that a read returns the values held just
       before S.
     - The testbench's read model, which checks every DROOP read in the
       ``sticky_*`` tests.
   * - E6
     - The documents do not say whether ``rst_n`` resets the synchronizer of
       the APB reset state in the main domain. Either answer breaks a rule
       when both resets overlap.
     - Minor
     - The specification states that it has no main reset.
     - Test ``sticky_main_reset``: main resets of 1 and 6 edges with a clear
       in flight, and a droop inside a 20-edge reset.
   * - E7
     - None of the listed registers holds STICKY hidden for the cycle after
       the acknowledge arrives.
     - Minor
     - The specification states that ``clear_settle`` counts that cycle.
     - Test ``sticky_clear_pairs``: the reads at W+4 and from W+7 on.
   * - E8
     - The bound of 4 ``clk`` cycles for a clear to take effect holds only
       in ``clk`` edges, with no room for the crossing's 1.0 ns delay.
     - Minor
     - The bound is 5 ``clk`` cycles.
     - Test ``sticky_set_wins``: a one-cycle droop swept around W, with
       cycle K exact in simulation, which a design in which the clear wins
       fails.

3. Release 1.3: balanced scan chains
====================================

The reading took the requirements, the specification's scan section and
the interface document, and worked these cases through the chain plan:
shift hold from a top flop into a lane's first flop at FF, where the two
trees' insertion differs, a chain that crosses the channel, the lane's
``scan_in`` budget in both modes, the chain order after the tree, and what
the tester sees at each port. The following table lists its findings and
their resolution.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The hop from a segment's last flop into a lane's first flop is
       launched by the top's tree and captured through the lane's own tree,
       with little common path, so derates and the 8 ps hold uncertainty
       fall on nearly the whole insertion of a short data path. No figure
       showed the hop meeting hold at FF.
     - High
     - No lockup latch is added unless the hops miss hold after the
       ordinary repair. The top's registers are clocked about 19 ps after
       the lanes' at SS (mean 322.9 against 304.1 ps in flat timing of the
       first build with STICKY in the RTL), which adds to the hold margin
       of a top-to-lane path. The hop is repaired like any lane input, and
       its hold is reported at FF in both modes.
     - Flat timing at FF in modes func and shift, with a table of the 16
       hops in the run record. Sign-off slack of the top in both modes and
       corners.
   * - S2
     - The specification called the hop a functional-mode path. Its data is
       captured only with ``scan_en`` at 1.
     - Moderate
     - The specification calls it a scan path. The SI checks of SDFH do not
       depend on SE, so both sign-off modes and the lane's view time it,
       and mode shift is the one that carries its data.
     - Sign-off slack of the top in mode shift at FF. Flat timing at FF in
       mode shift.
   * - S3
     - Each outer lane has an inner lane between its pins and the top's own
       rows, so its hops cross a channel or a lane, and a short wire to the
       lane pin holds only for the inner lanes.
     - Moderate
     - Segments are kept on all sixteen chains. The outer lanes' pins face
       the channels, and their hops are routed and buffered by the router
       and repair like the lane buses there. The stitch log gives every
       hop's length.
     - Stitch log hop table. Flat timing at SS (setup) and FF (hold) on the
       hops, both modes.
   * - S4
     - The rule that the lane pins are taken in turn can be read two ways,
       and its result depends on the order.
     - Moderate
     - Each pin takes its whole segment in chain order, 0 to 15, from the
       flops not yet taken. The placement is repeatable for the same
       inputs, so the assignment is too.
     - The floorplan check's chain table on the routed top.
   * - S5
     - The top's own chains end at the south, while the scan ports lie on
       the west edge.
     - Minor
     - Kept. The west scan ports lie in the lower 5 to 40% of the edge, so
       a chain that ends at the south runs along the bottom rows to them.
     - Stitch log (port hops).
   * - S6
     - The half-period rule for every scan port conflicts with the lane's
       700 and 6,000 ps ``scan_in`` budgets, and no minimum delay was
       given.
     - Moderate
     - The half-period rule applies to the top's ports. The lane's
       ``scan_in`` keeps 700 ps in mode func and 6,000 ps in mode shift as
       its maximum delay, and 0 ps as its minimum, so the lane repairs hold
       at its own input.
     - Sign-off of the lane in both modes. Flat timing lane budget table
       (scan group).
   * - S7
     - The arrival bands of the reorder name no corner, and they can
       scatter a chain across its slab.
     - Moderate
     - The bands use the FF arrival, as the reorder script does. The
       reorder log gives the hop length before and after for every chain
       and segment.
     - Reorder log. Hold cells on scan hops in the ECO stage report.
   * - S8
     - The kept ends leave two hops a chain against the order, and the
       chain description must be read after the reorder.
     - Moderate
     - The scan shift check traces every chain from the routed netlists,
       after the reorder and the ECO, and the equivalence check compares
       the routed top with ``scan_en`` held at 0.
     - Scan shift check. Equivalence of the routed top (``make
       equiv-top``). Hold at FF in flat timing.
   * - S9
     - Which chains hold one more flop followed from the placement, and the
       length sets the polarity.
     - Moderate
     - The specification gives the rule: the flops left over after an equal
       share go to the lowest-numbered chains. The integration notes give
       each chain's length and polarity for the release.
     - Scan shift check (length of every chain). Floorplan check of the
       balance.
   * - S10
     - The interface document's chain table still showed the lane chains as
       the lanes' own, with no length, polarity, clock or padding of chain
       20.
     - Moderate
     - The interface table gives each chain's contents and clock, and the
       shift rule. The integration notes give lengths, polarity, the cycles
       a pattern takes and the padding of chain 20.
     - Documents.
   * - S11
     - The scan section said nothing of clock gates, which would stop a
       chain if closed in shift.
     - High
     - No change. Every clock gate's test enable is driven by ``scan_en``
       in the RTL (``vsu_clock_gate``), so every gate is open in shift. The
       specification says so.
     - Scan shift check on the routed netlists.
   * - S12
     - The length of the ``apb_clk`` chain could not be confirmed, and the
       chain was described as the APB registers.
     - Moderate
     - The chain is described as the ``apb_clk`` domain's flops except
       first synchronizer stages, and its length is taken from the netlist.
     - Scan shift check (chain 20 length).
   * - S13
     - The documents did not say that resets are don't-care in shift or
       that outputs toggle then.
     - Minor
     - Both are stated: every flop is an SDFH without a reset pin, and the
       outputs carry chain data while ``scan_en`` is 1.
     - Documents.
   * - S14
     - A zero-delay shift simulation cannot show hold on a hop.
     - Moderate
     - Kept as a zero-delay connectivity check. Hold on the hops is shown
       by static timing (sign-off and flat timing at FF). Simulation with
       annotated delays is not run.
     - Flat timing at FF, mode shift.
   * - S15
     - Figures were stated loosely: 1,235 against the same netlist's 1,236,
       an unsourced 36 to 67%, an undefined L, and a balance statement that
       did not exclude chain 20.
     - Minor
     - Corrected in the specification.
     - Documents.

4. Release 1.4: speed grade of 1.1 GHz
======================================

Release 1.4 adds a speed grade of 1.1 GHz and changes no RTL, so no
pipeline or unit was reviewed for it. The review of release 1.3 found two
faults, one in the README and one in the flow, which release 1.4 fixes. The
following table lists them and their resolution.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The README said that the commits after the release commit b6271c1
       change only documents, run records and ``signoff/pending``. Commit
       f79f2c9 also changed ``.ci/run``.
     - Minor
     - The README names what each later commit changes.
     - Documents.
   * - H2
     - A flow stage's stamp recorded the content of its inputs when the
       stage ended, so an input edited while the stage ran was taken as
       built.
     - Moderate
     - The stamp records the content of the inputs as the stage starts
       (``scripts/stamp.sh start``), and ``write`` keeps that record once
       the stage succeeds. A stage that fails leaves no stamp.
     - The flow builds of release 1.4 (run 13). No test of the build
       scripts is written.

5. APB reset response and sensor output hold
============================================

Two faults were found in the design as built after release 1.4, one in the
APB registers and one in the sensor's timing views. Both are fixed in the
layout of run 14. The following table lists them and their resolution.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - ``apb_pready``, ``apb_pslverr`` and the read data were loaded only in
       a setup phase. A CTRL write whose access phase fell on the first low
       edge of ``apb_rst_n`` completed there while the same edge reset
       CTRL, so the write was acknowledged and lost. An access phase whose
       setup phase fell into the reset was never answered, and the bus
       hung.
     - Major
     - The response is loaded at every edge where a transfer is selected
       and not completing. ``apb_pready`` at the first low edge is set an
       edge earlier and cannot see the reset within the port budgets, so
       CTRL and its crossing are reset one edge later, and a transfer that
       completes there is carried out before the reset. A transfer held
       through the reset completes at the second edge after it (interface,
       section 6).
     - Tests ``apb_reset_first_edge`` and ``apb_reset_held`` (testbench run
       ``apb_reset``), both failing
       on the earlier RTL.
   * - A2
     - The sensor's FF view held its outputs for 60 ps after the edge (120
       ps at SS), a figure that no requirement gives, so hold into
       ``u_sensor_if.throttle``, ``droop_copy`` and ``temp_code`` was
       timed against an output hold that the macro need not have.
     - Major
     - The FF view gives the outputs a minimum delay of 0 ps, and hold on
       those paths is repaired and signed off at FF at each level and in
       flat timing.
     - Sign-off ``slack`` of ``vsu_top`` and ``vsu_top_1100mhz``, and flat
       timing, in run 14.
