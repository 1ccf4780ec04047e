# Baghlan-VSU

Baghlan-VSU is the vector segment-store unit of one core of a 96-core server
CPU, with the droop and thermal sensor integrated, in ASAP7 at 1.0 GHz. It
keeps a store-side copy of the 128-entry vector register file, interleaves the
2, 4 or 8 field registers of a segmented store into memory order, and writes
the result to the L1 data cache as masked 64-byte lines. It is built as four
hardened lanes (`vsu_lane`) and a top level (`vsu_top`) with 26 SRAMs.

![vsu_top placed](runs/vsu_top.png)

The block is **not signed off**. The status of every check is in
`signoff/pending`, and the runs are recorded in `runs/`.

## Targets and measured figures

The testbench figures and the cell counts come from commit 3cf23b4. Layout figures
are from placement and global routing (runs 04 and 02b in runs/table.rst); the
one routed run of the lane is run 05, whose misses stand in signoff/pending.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Unit-stride rate | >= 1.0 line a cycle | 1.000 | testbench run `unit_stream` |
| 8-field rate (fields alternate banks) | >= 1.0 line a cycle | 1.000 | testbench run `seg8_workload` |
| Unit-stride latency | <= 14 cycles | 10 | testbench run `unit_stream` |
| Droop flag to `throttle` | <= 2 cycles | 2 | testbench run `droop` |
| Clock at SS, 5% OCV, 30 ps | 1.0 GHz | lane +113 ps placed, +95 ps global route (run 04); top -7.7 ps placed, -50 ps global route, before the lane's retiming | runs/table.rst |
| Utilization, lane / top own area | 52% / 50% | 54.2% / 59.6% placed (floorplan 52% / 50%) | floorplan check |
| Channels | <= 10 um | 2.808 um | floorplan check |
| Sensor from block centre | <= 25 um | 14.0 um | floorplan check |
| SLVT share, lane / top | <= 32% | 0.3% / 0.5% synthesized | floorplan check |
| Cells, lane / top | estimates 22,000 / 17,000 | 8,683 / 16,570 | synthesis |
| Static IR drop | 1% lane, 2% top, 2% VDDS | lane VSS 1.96% (miss), top not run | run 05 |
| Layers | lane M1-M5, top M1-M7, M8/M9 power | checked on placed layouts | floorplan check |

## Using it

Everything rebuilds from this checkout and the installed tools. `build/` is
the only output folder.

| Command | What it does |
|---|---|
| `make synth-lane synth-top` | Synthesis of both levels at the SS corner |
| `make place-lane place-top` | Floorplan, power grid, scan and placement of both levels |
| `make abstract-lane` | The lane's LEF and its Liberty views, one corner a session |
| `make check-floorplan` | The project's floorplan and scan check on both placed levels |
| `make check-floorplan-fails` | Shows the check rejecting a bad layout kept in `tests/cases` |
| `make equiv-lane` | Proves the placed lane netlist equal to its RTL |
| `make timing-lane timing-top` | Placed timing in modes `func` and `shift` |
| `make pictures` | Layout pictures |
| `bash .ci/run` | What CI runs on every landing (about 20 minutes) |

The tools that each step uses, and their versions, are listed in
`tools/README.rst`. All tool-specific commands and options live in `tools/`.

## Sign-off

The installed `signoff` command is the project's sign-off, configured in
`signoff/vsu_lane.toml` and `signoff/vsu_top.toml`, which include the locked
limits of the specification. Only a run that ends with SIGNOFF PASS is signed
off. Open items stand in `signoff/pending`, each with its figure and cause.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The specification: function, lane and top, floorplan, clocks, power, scan, verification, sizes |
| `doc/interface.rst` | Ports, descriptor, registers and ordering rules, for integration and verification |
| `doc/design_review.rst` | Review findings and how each is covered |
| `runs/table.rst` | The table of runs and the records of the runs that decided something |
