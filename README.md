# Ettringite-BIN

Ettringite-BIN (`ettringite_bin`) is the cube render-target binning unit of a geometry slice in a tile-based mobile GPU. It takes shadow-map triangles on a 128-bit vertex stream, finds the 32-pixel tiles that each triangle covers on each of the six cube faces, and appends its primitive index to one list per face and tile. The 1,536 lists are built in memory through write-combining lines and leave on a 256-bit AXI4 write master. An AHB-Lite slave on the fabric clock holds the configuration and status. The block is one ASAP7 macro, arrayed four high along the geometry spine, with the L2 fabric's 288-bit return bus passing through it with one register stage.

<img src="runs/layout_small.png" width="200" alt="placed layout of run r06">

Placed layout of run r06 (`make picture`): three pair bands of SRAMs facing west, each pair's logic in its own colour, shared logic in grey in the west strip, the pass-through fence and pins in the east strip.

**The block is not signed off.** It has been taken through the project's clock tree and global routing without overflow. Detailed routing stopped in runs r04 and r05 at SRAM pins that lay off the M4 track grid; with the SRAMs on the track grid, run r06 passed that point, but detailed routing left 54,115 violations after its first iteration (mostly M2 and M3) and was stopped in its second, after 2 h 40 min. The full `signoff run` has not been made on a routed layout yet.

## Targets and results

Bench, coverage and mutant figures come from commit abbe161 (RTL unchanged since e7b7827). Layout figures come from the runs named in the last column; their records are in runs/. Timing before routing rests on estimated parasitics and typical-only SRAM views, so it is an estimate.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 943.3 ps at SS, 0.63 V, 100 C | WNS -15.3 ps, TNS -52.7 ps at global route (func, SS, estimate) | run r06 |
| fabric clock | 2.5 ns, asynchronous | met at global route (crossings bounded by set_max_delay) | run r06 |
| hold | no negative slack | -98.7 ps at global route (FF, estimate), on one detoured clock leaf net | run r06 |
| triangles into setup | at most 3.0 cycles per triangle | 3.000 | bench workload |
| appends per busy face | at most 1.0 cycle per entry | 1.000 | bench workload |
| size | about 50,000 placed cells | 86,147 synthesized, 86,705 placed | run r05 |
| starting utilization | 53% | 52.97% (die 148.392 x 222.588 um) | run r05 |
| outline | height 1.5 times width | 1.500, fixed at RTL freeze | specification |
| SLVT share | at most 25% of cells | 5.88% at placement | run r05 |
| skew-queue depth | 4 to 16 | 4 | specification |
| bench mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | signoff mutants |
| coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | signoff coverage |
| clock insertion | at most 350 ps | 407.4 ps SS, 324.8 TT, 282.0 FF (placement estimate) | run r06 |
| clock skew, SRAM pins included | at most 80 ps | 69.2 ps SS, 53.2 TT, 46.3 FF (placement estimate) | run r06 |
| port budgets | 377, 424, 472, 1,250 ps | constraints pass `signoff --early`; not timed on a routed layout | run r05 |
| static IR drop | at most 3% per rail | about 2.2% estimated by hand; not run | doc/power_feed.rst |
| DRC, LVS, antennas | clean | not routed | open |
| hand-off views within 10 ps | SS, TT, FF | not built (`make views` written) | open |
| four-high column | pass-through chain closes | not built | open |

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It starts `signoff run --only lock,design,bench,coverage,mutants` in the background and meanwhile runs the reference model's self-checks, a regeneration of the bench cases, a four-state reset simulation in Icarus, the flow through detailed placement, the placed checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, placed WNS within 5% of the period), `signoff run --early` on the placed database, the floorplan and scan check, the SLVT share and a scan shift through every chain. It ends with a line `N passed, N failed`. A dry run of `.ci/run` from a clean clone of commit 1689a61, with an empty HOME, ended `10 passed, 0 failed` in 20 minutes 16 seconds, against an aim of 20 minutes: the flow through placement took 857 s on 6 threads, the scan shift 178 s, `signoff --early` 107 s and the placed checks 66 s, while the function group ran beside them.

The whole sign-off is

    make signoff

It builds the variant `base` from synthesis to GDS, runs the post-route ECO stage (`make eco`, variant `base_eco`), then `signoff run` on every group in both modes at SS, TT and FF, and the project's own checks on the final layout: scan shift through every chain, the four-state reset simulation, clock insertion, skew and clock-pin slew at each corner (`make clock-report`), the SLVT share, and the floorplan check (utilization, keep-outs, pin sides and north-south pin alignment, macro orientation, chains, routing layers). It takes several hours. `make record` renews `runs/signoff.csv` from a whole run. Open misses stand in `signoff/pending`.

Other targets: `make model` runs the two Murphi models of the list protocol (needs the Debian package rumur, outside CI), `make lint`, `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`, `make eco`, `make views` (Liberty at SS, TT and FF, each in a session of its own, with LEF, netlist, SDC, SPEF and GDS), `make power-sources` (feed points for the drop analysis), `make picture ODB=... PNG=...`. `FLOW_VARIANT=name` keeps a run's results apart.

Tools that the project needs: the `signoff` command of this machine (the project's sign-off, and the only judge of SIGNOFF PASS), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout's Python module (`$PYTHON_EXE`) and Python 3.11. `build/` holds every output and is never committed.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| sim/ | the project's models of the two SRAM macros |
| tb/ | the top-level bench and the four-state reset bench |
| model/ | Python reference model, case generator, Murphi models |
| tests/cases/ | generated bench cases |
| constraints/ | the SDC for the functional, shift and flow modes |
| flow/ | OpenROAD-flow-scripts configuration and hook scripts: floorplan, pins, macros, grid, scan, clock tree, repair, ECO, views |
| scripts/ | the project's own checks, the CI steps and the sign-off steps |
| signoff/ | sign-off configuration, the locked limits, the power feed points and the open misses |
| doc/ | specification (with power feed), interface, design review, list protocol |
| runs/ | run table, run records, layout pictures and the sign-off record |

## Status

RTL freeze: the RTL was frozen at commit e7b7827 (see the specification, section RTL freeze). The outline is fixed at 148.392 x 222.588 um, and its die area is a goal of the sign-off configuration.

Closed: specification, interface and review documents; protocol models; reference model; full RTL at SKEW_DEPTH 4; bench with twelve runs, both throughput goals met, no mutant surviving, coverage in CI; constraints in both modes; the project's scripts for floorplan, pins, grid, scan, clock tree, repair at global route, post-route ECO, hand-off views and the whole sign-off run; gatesim (24 of 24 runs), equivalence, RTL against netlist, crossings, structure, size, placement, macros, grid and the die-area goal pass on the r05 global-route database, where files.odb pointed at it in a scratch copy of the configuration (`signoff run --only`, not a sign-off).

Open, with the run that showed it:

* Detailed routing stopped at off-track SRAM pins (r04, r05). With the SRAMs on the M4 track grid, r06 passed that point, but its first iteration took 73 minutes on 6 threads and left 54,115 violations, mostly on M2 and M3; it was stopped in the second iteration.
* Clock insertion is 407.4 ps at SS on placement estimates against 350 ps (r06). The longest branch carries the entry buffer, four tree levels, up to three delay buffers that balance the gated branches, the clock gate and two levels below it.
* Hold repair at global route stalled on a clock leaf net of one line clock that global routing detoured (r05, and the same in r06). Hold is left to the ECO stage.
* Hold buffers: 10,560 after the tree, mostly at joins between gated groups on the scan chains (r06).
* Setup misses of 10 to 47 ps at clock-gate enables in the write combiners, whose gates sit early on their branches (r04 to r06).
* The full `signoff run`, power and drop, DRC and LVS, the hand-off views and the four-high column timing have not been run on a routed layout.
* The block is about 72% above its planned cell count, because the write combiners' line state as specified is about 14,000 flops.

`signoff/pending` lists no rows yet, because no whole run has been made.
