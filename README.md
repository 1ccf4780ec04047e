# Baghlan-VSU

Baghlan-VSU is the vector segment-store unit of one core of a 96-core server
CPU, with the droop and thermal sensor integrated, in ASAP7 at 1.0 and
1.1 GHz. It
keeps a store-side copy of the 128-entry vector register file, interleaves the
2, 4 or 8 field registers of a segmented store into memory order, and writes
the result to the L1 data cache as masked 64-byte lines. It is built as four
hardened lanes (`vsu_lane`) and a top level (`vsu_top`) with 26 SRAMs.

![vsu_top routed, run 14](runs/vsu_top.png)

**Status.** The current layout is run 14 (commit 1cd24be). It keeps
release 1.4's ports, outline, memories and two speed grades, and adds spare
cells in both levels for metal-only fixes, M6 VSS straps across the
sensor's VSS pins, an APB response that answers a transfer held through an
APB reset, and sensor views whose outputs may change at the clock edge.
`vsu_lane`, `vsu_top`, `vsu_lane_1100mhz` and `vsu_top_1100mhz` are signed
off on it (`SIGNOFF PASS` in run 14, `runs/14-spares-apb-reset.rst`).
`signoff run --release` was not run on it, so release 1.4 (run 13) is still
the latest release. Every own script of the project passes on the routed
design, flat timing at both clocks included. At 909 ps the lane has
+30.4 ps of setup slack, the top +36.9 ps and flat timing +51.5 ps.
Release 1.1's utilization targets and three power groups stand open in
`signoff/pending`, each with its figure and cause.
Figures that rest on the SRAM's typical-only view, on its 1.5 mW (1.65 mW
at 1.1 GHz) power or on the sensor's estimated TT and FF views are marked
as estimates.

## Targets and measured figures

Each release column is headed with the run that measured it and the
release's commit, and the last column gives the current layout of run 14. The testbench figures are printed by the sign-off bench
check. In release 1.2 the lane is release 1.1's, and the top is the ECO's
database. Release 1.3's lane is the same routed lane again. Release 1.4
gives each timing, IR and power figure at both clocks, from the sign-off
configurations of each grade on the same layout.

| Target | Requirement | Release 1.0 (run 09, ee3d27d) | Release 1.1 (run 10, 45e1718) | Release 1.2 (run 11, ea85db4) | Release 1.3 (run 12, b6271c1) | Release 1.4 (run 13, 36d6ad5) | Run 14 (1cd24be), not a release | Source |
|---|---|---|---|---|---|---|---|---|
| Unit-stride rate | >= 1.0 line a cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | testbench run `unit_stream` |
| 8-field rate (fields alternate banks) | >= 1.0 line a cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | testbench run `seg8_workload` |
| Unit-stride latency | <= 14 cycles | 10 | 10 | 10 | 10 | 10 | 10 | testbench run `unit_stream` |
| Droop flag to `throttle` | <= 2 cycles | 2, on the RTL and the routed netlist | 2, on the RTL and the routed netlist | 2, on the RTL and the routed netlist | 2, on the RTL and the routed netlist | 2, on the RTL and the routed netlist | 2, on the RTL and the routed netlist | testbench run `droop` (`droop_sticky` from release 1.2 on), sign-off `bench` and `gatesim` |
| Clock at SS, 5% OCV, 30 ps | 1.0 GHz; from release 1.4 also 1.1 GHz, with at least +10 ps at each level and flat | setup lane +39.9 ps, top +40.7 ps; flat +62.9 ps (estimate through the SRAMs) | setup lane +51.2 ps, top +73.1 ps; flat +58.5 ps (estimate through the SRAMs) | setup lane +51.2 ps, top +73.1 ps; flat +58.4 ps (estimate through the SRAMs) | setup lane +51.2 ps, top +114.6 ps; flat +63.6 ps (estimate through the SRAMs) | 1.0 GHz: setup lane +79.4 ps, top +71.3 ps; flat +98.2 ps. 1.1 GHz: lane +16.2 ps, top +30.3 ps; flat +42.6 ps (estimate through the SRAMs) | 1.0 GHz: setup lane +76.4 ps, top +77.9 ps; flat +92.5 ps. 1.1 GHz: lane +30.4 ps, top +36.9 ps; flat +51.5 ps (estimate through the SRAMs) | sign-off `slack`; flat timing |
| Hold, every corner and mode | >= 0; at least +5 ps a level and +3 ps flat from release 1.4 | lane +12.7 ps, top +6.3 ps; flat +3.1 ps at FF | lane +11.7 ps, top +10.5 ps; flat +9.1 ps at FF | lane +11.7 ps, top +10.5 ps; flat +8.9 ps at FF | lane +11.7 ps, top +7.7 ps; flat +8.9 ps at FF | lane +9.3 ps, top +11.9 ps; flat +12.2 ps at FF, at both clocks | lane +11.2 ps, top +10.5 ps; flat +10.3 ps at FF, at both clocks | sign-off `slack`; flat timing |
| Static IR drop | 1% lane, 2% top, 2% VDDS | lane 0.64% VDD, 0.59% VSS; top 1.29% VDD, 1.89% VSS, 1.16% VDDS (estimate: SRAMs at 1.5 mW) | lane 0.64% VDD, 0.53% VSS; top 1.05% VDD, 1.89% VSS, 1.16% VDDS (estimate: SRAMs at 1.5 mW) | lane 0.64% VDD, 0.53% VSS; top 1.05% VDD, 1.89% VSS, 1.16% VDDS (estimate: SRAMs at 1.5 mW) | lane 0.64% VDD, 0.53% VSS; top 1.73% VDD, 1.89% VSS, 1.16% VDDS (estimate: SRAMs at 1.5 mW) | 1.0 GHz: lane 0.59% VDD, 0.55% VSS; top 1.11% VDD, 1.89% VSS, 1.16% VDDS. 1.1 GHz: lane 0.65% VDD, 0.60% VSS; top 1.22% VDD, 1.92% VSS, 1.16% VDDS (estimate: SRAMs at 1.5 and 1.65 mW) | 1.0 GHz: lane 0.67% VDD, 0.63% VSS; top 1.15% VDD, 1.16% VSS, 1.16% VDDS. 1.1 GHz: lane 0.74% VDD, 0.69% VSS; top 1.26% VDD, 1.19% VSS, 1.16% VDDS (estimate: SRAMs at 1.5 and 1.65 mW) | sign-off `ir` |
| Power, sustained workload (TT) | reported | lane 10.95 mW; top 78.1 mW with the four lanes (estimate: SRAMs at 1.5 mW) | lane 10.85 mW; top 76.6 mW with the four lanes (estimate: SRAMs at 1.5 mW) | lane 10.85 mW; top 76.6 mW with the four lanes (estimate: SRAMs at 1.5 mW) | lane 10.85 mW; top 76.8 mW with the four lanes (estimate: SRAMs at 1.5 mW) | 1.0 GHz: lane 11.03 mW; top 78.0 mW with the four lanes. 1.1 GHz: lane 12.13 mW; top 85.6 mW with the four lanes (estimate: SRAMs at 1.5 and 1.65 mW) | 1.0 GHz: lane 11.14 mW; top 78.9 mW with the four lanes. 1.1 GHz: lane 12.25 mW; top 86.5 mW with the four lanes (estimate: SRAMs at 1.5 and 1.65 mW) | sign-off `power` |
| Utilization, lane / top own area | 52% / 50% at the floorplan, 12 points for tree, repair and ECO | 58.2% / 61.7% routed | 56.3% / 58.7% routed (release 1.1 aims at 55% / 56%, open) | 56.3% / 58.8% routed (release 1.1's 55% / 56%, open) | 56.3% / 59.2% routed (release 1.1's 55% / 56%, open) | 57.2% / 59.5% routed (release 1.1's 55% / 56%, open) | 57.8% / 61.1% routed, 57.1% / 59.8% without the spares (release 1.1's 55% / 56%, open) | floorplan check |
| Block outline | <= 33,000 um2 (lane <= 5,440 um2) | 32,661 um2 (lane 5,383 um2) | 32,661 um2 (lane 5,383 um2) | 32,661 um2 (lane 5,383 um2) | 32,661 um2 (lane 5,383 um2), held by the settings | 32,661 um2 (lane 5,383 um2), held by the settings | 32,661 um2 (lane 5,383 um2), held by the settings | sign-off `goals` |
| Channels | <= 10 um | 2.808 um | 2.808 um | 2.808 um | 2.808 um | 2.808 um | 2.808 um | floorplan check |
| Sensor from block centre | <= 25 um | 14.0 um | 14.0 um | 14.0 um | 14.0 um | 14.0 um | 14.0 um | floorplan check |
| SLVT share, lane / top | <= 32% | 0.3% / 3.4% routed | 0.4% / 2.4% routed | 0.4% / 2.4% routed | 0.4% / 2.5% routed | 0.6% / 6.1% routed | 0.6% / 3.8% routed | floorplan check |
| Cells, lane / top | <= 17,400 / 34,000 (twice the plan) | 8,703 / 16,570 synthesized; 12,366 / 30,888 routed | 8,703 / 16,570 synthesized; 10,897 / 26,592 routed | 8,703 / 16,569 synthesized (patched RTL); 10,897 / 26,640 routed | 8,703 / 16,525 synthesized; 10,897 / 27,520 routed | 8,758 / 16,371 synthesized; 11,389 / 27,891 routed | 8,758 / 16,383 synthesized; 11,714 / 29,639 routed, of them 345 / 1,127 spare cells and ties | synthesis, sign-off `size` |
| Coverage of the bench | 90% lines and branches | lane 100% / 100%, top 100% / 100% | lane 100% / 100%, top 100% / 100% | lane 100% / 100%, top 100% / 100% | lane 100% / 100%, top 100% / 100% | lane 100% / 100%, top 100% / 100% | lane 100% / 100%, top 100% / 100% | sign-off `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 100% / 85%, top 100% / 95% | lane 100% / 85%, top 100% / 95% | lane 100% / 85%, top 100% / 95% | lane 100% / 85%, top 100% / 95% | lane 100% / 85%, top 100% / 95% | lane 100% / 85%, top 100% / 95% | sign-off `mutants` |
| Layers | lane M1-M5, top M1-M7, M8/M9 power | met | met | met | met | met | met | floorplan check, sign-off `routing` |
| Timing model of the block | within 0.5% / 5% of flat at every port | 1,922 ports at SS and FF | 1,922 ports at SS and FF | 1,923 ports at SS and FF | 1,923 ports at SS and FF | 1,923 ports at SS and FF | 1,923 ports at SS and FF | model check |
| DROOP.STICKY | interface document, section 7 | – | – | every `sticky_*` test passes; a droop in the clear's own cycle is kept (`sticky_first_kept_offset` 2) | in the RTL; every `sticky_*` test passes (`sticky_first_kept_offset` 2) | in the RTL; every `sticky_*` test passes (`sticky_first_kept_offset` 2) | in the RTL; every `sticky_*` test passes (`sticky_first_kept_offset` 2) | testbench run `droop_sticky` |
| ECO on the routed top | <= 96 cells added, none moved or removed, <= 90 nets rerouted | – | – | 48 added, 0 moved, 0 removed, 80 rerouted | – (STICKY is in the RTL) | – | – | sign-off `frozen` and `goals` of `vsu_top_eco` |
| Longest scan chain (shift cycles a pattern) | – | 1,235 | 1,235 | 1,235 | 923; twenty `clk` chains of 922 or 923 | 923; twenty `clk` chains of 922 or 923 | 923; twenty `clk` chains of 922 or 923 | floorplan check, scan shift |
| `throttle` output slack, SS flat | inside its 550 ps budget (500.0 ps at 1.1 GHz) | – | 158.1 ps | 143.0 ps | 240.4 ps | 220.3 ps at 1.0 GHz, 179.3 ps at 1.1 GHz | 250.8 ps at 1.0 GHz, 209.8 ps at 1.1 GHz | flat timing |
| Spare cells | every register and gate within 20 um of a spare group (from run 14) | – | – | – | – | – | lane 15 groups, 345 cells and ties (42.0 um2), farthest cell 15.7 um; top 49 groups, 1,127 (137.2 um2), 16.2 um | floorplan check, `make spare-report` |
| APB transfer across an APB reset | interface document, section 6 | acknowledged and lost at the first low edge; one held through the reset never answered | acknowledged and lost at the first low edge; one held through the reset never answered | acknowledged and lost at the first low edge; one held through the reset never answered | acknowledged and lost at the first low edge; one held through the reset never answered | acknowledged and lost at the first low edge; one held through the reset never answered | testbench run `apb_reset` passes, with `apb_reset_first_edge` and `apb_reset_held` | testbench run `apb_reset` |
| Hold into the sensor's output registers, FF | outputs may change at the clock edge (0 ps) | timed against a 60 ps output hold | timed against a 60 ps output hold | timed against a 60 ps output hold | timed against a 60 ps output hold | timed against a 60 ps output hold | +16.0 ps (`temp_code[3]`) at both clocks | sign-off `slack` |

## RTL freeze

The RTL is frozen at the RTL of commit 05cddeb, from which both levels were
built and signed off in run 07: lane 8,683 cells and top 16,570 at synthesis,
block outline 404.568 x 80.730 um (die area 32,661 um2), lane 70.200 x
76.680 um. From here on an RTL change needs a reason from a report, a review
or a failing test, named in its commit message. Coverage runs in CI.
Releases 1.0 and 1.1 were built from the frozen RTL, and release 1.2 added
DROOP.STICKY as a patch that the build applied to a copy. Release 1.3 takes
that change into `rtl/` and sets STICKY from a copy of the droop register
(specification, sections 13 and 14). The outline of the freeze is now held
by the layout settings, so a synthesis run no longer moves it. Run 14
changes the APB registers, so that a transfer held through an APB reset is
answered and none completes while CTRL is being reset (design review,
finding A1).

## Using it

Everything rebuilds from this checkout and the installed tools. `build/` is
the only output folder.

| Command | What it does |
|---|---|
| `make synth-lane synth-top` | Synthesis of both levels at the SS corner, against 909 ps |
| `make place-lane place-top` | Floorplan, power grid, scan and placement of both levels |
| `make final-lane final-top` | Clock tree, routing, ECO, final netlist, DEF and GDS of each level |
| `make abstract-lane` | The routed lane's LEF and its Liberty views, one corner a session |
| `make abstract-top` | The routed top's LEF, its Liberty views and SPEF at SS, TT and FF, and its SDC in both modes at each grade |
| `make handoff` | The views for chip integration in `build/handoff`, with a manifest of checksums; `RUN=NN` names the run |
| `make flat-timing` | Flat timing of both levels with their extracted wires, SS and FF in modes func and shift, at 1.0 GHz (`build/flat`) and 1.1 GHz (`build/flat_1100mhz`), port slacks, clock insertion and the lane budgets against the arrivals at their pins; it fails under +10 ps of setup or +3 ps of hold |
| `make model-check` | The top's SS and FF timing views against the flat run's slack at every port, setup and hold |
| `make port-coverage` | Every port without an arc in the top's views or a check in flat timing, with its cause from the netlist and constraints |
| `make check-floorplan` | The project's floorplan and scan check: outline and lane origins against the settings, chain balance over the twenty `clk` chains, spare groups by type, the 20 um spare reach and the spare sizing cases (placed databases; `make signoff` passes the routed ones) |
| `make spare-report` | Spare cells of each level apart from the function's: cells by type, area and leakage at TT (specification, section 16) |
| `make scan-shift` | Scan shift simulation through all 21 chains of the routed netlists, top segments into the lanes |
| `make xcheck` | Four-state simulation: no control output unknown after reset |
| `make bench-temps4` | The testbench with four temporaries a lane, which must reach the wait for free temporaries, with `read_done` against the model's early-writeback rule |
| `make bench-temps12` | Most temporaries held and stream rates with the lanes as built |
| `make *-fails` | Each own check rejecting its bad input kept in `tests/cases` |
| `make equiv-lane equiv-top` | The placed lane and the routed top proved equal to their RTL |
| `make signoff` | Both levels to GDS, the own checks, the hand-off views and the sign-off command on the lane and the top at both grades, each sign-off recorded in `runs/signoff.csv` |
| `make cell-growth` | Cells and area of both levels by stage and class |
| `make clock-tree` | The routed clock tree of each level by level, at SS and FF: cells, fanout, wire and arrivals |
| `make hold-classes` | Hold cells of both levels by the pin they end on and the clock leaves of launch and capture, after the tree, global route and ECO |
| `make pictures` | Layout pictures of the routed levels |
| `bash .ci/run` | What CI runs on every landing (29 minutes on a clean clone of 3504ccf, most of it in the top's bench, mutant and coverage builds) |

The tools that each step uses, and their versions, are listed in
`tools/README.rst`. All tool-specific commands and options live in `tools/`.

## Sign-off

The installed `signoff` command is the project's sign-off, configured in
`signoff/vsu_lane.toml` and `signoff/vsu_top.toml` at 1.0 GHz and in
`signoff/vsu_lane_1100mhz.toml` and `signoff/vsu_top_1100mhz.toml` at
1.1 GHz, each of which includes the locked limits of its grade. Both
configurations of a level read the same layout, netlist and extraction; the
constraints take the grade from `CLOCK_GRADE`, which the flow sets to
`1100mhz` (specification, section 15). The command is a tool that this project needs
and does not contain. Only a run that ends with SIGNOFF PASS is signed off.
Open items stand in `signoff/pending`, each with its figure and cause.
Release 1.2's ECO configuration, `signoff/vsu_top_eco.toml`, is kept in its
commit.

The lane must be signed off first: the top's `levels` check reads the lane's
own run, and the top's IR analysis takes each lane's power from it. The
top's `equiv` and `rtl` checks compare with `scan_en` and the lanes' scan
inputs held at 0, since the layout rewires those inputs to the top's scan
segments. The segments are checked by `make scan-shift`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The specification: function, lane and top, floorplan, clocks, power, scan, verification, sizes, RTL freeze |
| `doc/interface.rst` | Ports, descriptor, registers and ordering rules, for integration and verification |
| `doc/integration.rst` | What the block needs from its neighbours, supplies and bumps |
| `doc/design_review.rst` | Review findings and how each is covered |
| `doc/handoff.rst` | Contents of the hand-off folder, copied into it as its README |
| `runs/table.rst` | The table of runs and the records of the runs that decided something |

## Releases

The repository carries no tags, so each release is named by its commit.

| Release | Commit | Built by | What changed |
|---|---|---|---|
| 1.0 | ee3d27d | run 09, from a clean clone of 0079e03 | first release |
| 1.1 | 45e1718 | run 10, from a clean clone of 45e1718 | shorter LVT clock trees, scan chains reordered after the tree, the lanes' budgets met by the top, 8% less cell area at the top and 5% in the lane |
| 1.2 | ea85db4 | run 11, from a clean clone of ea85db4 | DROOP.STICKY, a write-one-to-clear record of droops, added as a functional ECO of 48 cells on release 1.1's routed top; lanes unchanged |
| 1.3 | b6271c1 | run 12, from a clean clone of b6271c1 | both levels rebuilt from the RTL with DROOP.STICKY in it, the outline held by the settings, twenty `clk` scan chains of 922 or 923 flops, `throttle` at 240 ps of output slack |
| 1.4 | 36d6ad5 | run 13, from a clean clone of 36d6ad5 | a 1.1 GHz speed grade: both levels built against 909 ps and without the full adder, signed off at 1.0 and 1.1 GHz on one layout; the top's north edge rows kept free under the writeback pins, which took its VDD drop from 1.73% to 1.11% |

Run 14 (commit 1cd24be) is the current layout: spare cells in both levels
and VSS straps across the sensor's pins, with the APB response and the
sensor's views mended. It is signed off at both grades but is not a
release, since `signoff run --release` was not run on it.

The commits from 0079e03 to ee3d27d change only documents and
`tools/README.rst`, so release 1.0's layout inputs are those of the clone
that built it. Release 1.1 is the commit that built it; its run record, the
documents and the open items it measured follow in the next commits. Three
of those tried the fractional-drive cells and one takes them back (run 10's
record, section 2.6), so the layout inputs after them equal 45e1718's. A release is rebuilt and
signed off in a clean clone of the repository with its commit and run
number, here release 1.0:

```
git checkout ee3d27d
make signoff RUN=09
signoff run signoff/vsu_lane.toml --release
signoff run signoff/vsu_top.toml --release
```

and release 1.1 with `git checkout 45e1718` and `make signoff RUN=10`.
Release 1.2 is rebuilt with `git checkout ea85db4` and `make signoff
RUN=11`, which builds release 1.1's databases again and then the ECO on
them, and is signed off with the two commands above and
`signoff run signoff/vsu_top_eco.toml --release`. Release 1.2's layout
inputs for the lane and the base top are those of release 1.1: the commits
after 45e1718 leave the flow scripts, constraints and settings of both
levels as they were. Release 1.3 is rebuilt with `git checkout b6271c1` and
`make signoff RUN=12`, and signed off with the two commands above. Of the
commits after b6271c1 up to release 1.4's work, b5e5a28, ed34a6d and 9ac5279 change
documents, run records and `signoff/pending`, and f79f2c9 changes `.ci/run`,
which runs the top's function checks beside the lane's. None of them
changes the RTL, the constraints or the flow's scripts and settings.
Release 1.4 is rebuilt with `git checkout 36d6ad5` and `make signoff
RUN=13`, which signs off all four configurations, and signed off with

```
signoff run signoff/vsu_lane.toml --release
signoff run signoff/vsu_lane_1100mhz.toml --release
signoff run signoff/vsu_top.toml --release
signoff run signoff/vsu_top_1100mhz.toml --release
```

Run 14 is rebuilt with `git checkout 1cd24be` and `make signoff RUN=14`,
which signs off all four configurations. The commits after 1cd24be change
documents, run records, `signoff/pending`, `runs/signoff.csv` and the
pictures.

`make signoff` also builds the hand-off views into `build/handoff`, as the
integration notes describe. The sign-off command (`signoff`) and the design
tools named in `tools/README.rst` are what the project needs to rebuild and
sign it off.
