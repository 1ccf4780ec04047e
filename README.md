# Baghlan-VSU

Baghlan-VSU is the vector segment-store unit of one core of a 96-core server
CPU, with the droop and thermal sensor integrated, in ASAP7 at 1.0 GHz. It
keeps a store-side copy of the 128-entry vector register file, interleaves the
2, 4 or 8 field registers of a segmented store into memory order, and writes
the result to the L1 data cache as masked 64-byte lines. It is built as four
hardened lanes (`vsu_lane`) and a top level (`vsu_top`) with 26 SRAMs.

![vsu_top routed](runs/vsu_top.png)

**Status.** The lane is signed off (`SIGNOFF PASS vsu_lane`, run 07). The top
is routed to GDS and passes every sign-off check but static IR drop
(`SIGNOFF OPEN vsu_top`), and misses the routed utilization target of the
project's floorplan check by 0.1 point; both stand in `signoff/pending` with
their figures and causes. The block as a whole is therefore **not signed off**.
The RTL is frozen (see below).

## Targets and measured figures

Layout and sign-off figures are from run 07 (`runs/07-first-full-pass.rst`),
built from the RTL of commit 05cddeb; the testbench figures are printed by
the sign-off bench check of the same run.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Unit-stride rate | >= 1.0 line a cycle | 1.000 | testbench run `unit_stream` |
| 8-field rate (fields alternate banks) | >= 1.0 line a cycle | 1.000 | testbench run `seg8_workload` |
| Unit-stride latency | <= 14 cycles | 10 | testbench run `unit_stream` |
| Droop flag to `throttle` | <= 2 cycles | 2 | testbench run `droop` |
| Clock at SS, 5% OCV, 30 ps | 1.0 GHz | setup lane +44.5 ps, top +26.5 ps; flat +14.3 ps | sign-off `slack`; flat timing |
| Hold, every corner | >= 0 | lane +12.6 ps, top +10.5 ps; flat +11.0 ps at FF | sign-off `slack`; flat timing |
| Static IR drop | 1% lane, 2% top, 2% VDDS | lane 0.56% VDD, 0.58% VSS; top 2.65% VDD and 2.74% VSS (open), 1.16% VDDS | sign-off `ir` |
| Power, sustained workload (TT) | reported | lane 33.26 mW; top 222.7 mW with the four lanes | sign-off `power` |
| Utilization, lane / top own area | 52% / 50% at the floorplan | 59.1% / 62.1% routed, against 12 points allowed for tree, repair and ECO (top open by 0.1 point) | floorplan check |
| Channels | <= 10 um | 2.808 um | floorplan check |
| Sensor from block centre | <= 25 um | 14.0 um | floorplan check |
| SLVT share, lane / top | <= 32% | 0.2% / 5.3% routed | floorplan check |
| Cells, lane / top | estimates 22,000 / 17,000 | 8,683 / 16,570 synthesized; 12,957 / 31,402 routed | synthesis, run 07 |
| Coverage of the bench | 90% lines and branches | lane 100% / 100%, top 100% / 100% | sign-off `coverage` |
| Layers | lane M1-M5, top M1-M7, M8/M9 power | met | floorplan check, sign-off `routing` |

## RTL freeze

The RTL is frozen at the RTL of commit 05cddeb, from which both levels were
built and signed off in run 07: lane 8,683 cells and top 16,570 at synthesis,
block outline 404.568 x 80.730 um (die area 32,661 um2), lane 70.200 x
76.680 um. From here on an RTL change needs a reason from a report, a review
or a failing test, named in its commit message. Coverage runs in CI.

## Using it

Everything rebuilds from this checkout and the installed tools. `build/` is
the only output folder.

| Command | What it does |
|---|---|
| `make synth-lane synth-top` | Synthesis of both levels at the SS corner |
| `make place-lane place-top` | Floorplan, power grid, scan and placement of both levels |
| `make final-lane final-top` | Clock tree, routing, ECO, final netlist, DEF and GDS of each level |
| `make abstract-lane` | The routed lane's LEF and its Liberty views, one corner a session |
| `make abstract-top` | The routed top's LEF, its Liberty views and SPEF at SS, TT and FF, and its SDC in both modes |
| `make handoff` | The views for chip integration in `build/handoff`, with a manifest of checksums; `RUN=NN` names the run |
| `make flat-timing` | Flat timing of both levels with their extracted wires, SS and FF, and the clock arrival at every boundary register |
| `make model-check` | The top's SS and FF timing views against the flat run's slack at every port, setup and hold |
| `make check-floorplan` | The project's floorplan and scan check (placed databases; `make signoff` passes the routed ones) |
| `make scan-shift` | Scan shift simulation through every chain of both levels |
| `make xcheck` | Four-state simulation: no control output unknown after reset |
| `make bench-temps4` | The testbench with four temporaries a lane, which must reach the wait for free temporaries |
| `make bench-temps12` | Most temporaries held and stream rates with the lanes as built |
| `make *-fails` | Each own check rejecting its bad input kept in `tests/cases` |
| `make signoff` | Both levels to GDS, the own checks, then the sign-off command on the lane and the top, recorded in `runs/signoff.csv` |
| `make pictures` | Layout pictures of the routed levels |
| `bash .ci/run` | What CI runs on every landing (about 15 minutes) |

The tools that each step uses, and their versions, are listed in
`tools/README.rst`. All tool-specific commands and options live in `tools/`.

## Sign-off

The installed `signoff` command is the project's sign-off, configured in
`signoff/vsu_lane.toml` and `signoff/vsu_top.toml`, which include the locked
limits of the specification. The command is a tool that this project needs
and does not contain. Only a run that ends with SIGNOFF PASS is signed off.
Open items stand in `signoff/pending`, each with its figure and cause.

The lane must be signed off first: the top's `levels` check reads the lane's
own run, and the top's IR analysis takes each lane's power from it.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The specification: function, lane and top, floorplan, clocks, power, scan, verification, sizes, RTL freeze |
| `doc/interface.rst` | Ports, descriptor, registers and ordering rules, for integration and verification |
| `doc/integration.rst` | What the block needs from its neighbours, supplies and bumps |
| `doc/design_review.rst` | Review findings and how each is covered |
| `doc/handoff.rst` | Contents of the hand-off folder, copied into it as its README |
| `runs/table.rst` | The table of runs and the records of the runs that decided something |
