# Ettringite-BIN

Ettringite-BIN (`ettringite_bin`) is the cube render-target binning unit of a geometry slice in a tile-based mobile GPU. It takes shadow-map triangles on a 128-bit vertex stream, finds the 32-pixel tiles that each triangle covers on each of the six cube faces, and appends its primitive index to one list per face and tile. The 1,536 lists are built in memory through write-combining lines and leave on a 256-bit AXI4 write master. An AHB-Lite slave on the fabric clock holds the configuration and status. The block is one ASAP7 macro, arrayed four high along the geometry spine, with the L2 fabric's 288-bit return bus passing through it with one register stage.

<img src="runs/layout_small.png" width="200" alt="routed layout of run r08">

Routed layout of run r08 (`make picture`): three pair bands of SRAMs facing west, each pair's logic in its own colour, shared logic in grey in the west strip, the pass-through fence and pins in the east strip, and the M8 and M9 supply mesh over all.

**The block is not signed off.** Run r08 (variant `d13`, commit e733bbb's flow) is the first layout whose detailed routing converged: 0 violations after six iterations. On it, the netlist and layout groups of `signoff run` (both modes, SS, TT and FF) pass routing, DRC, LVS, drop, grid, power, parasitics, corners, the constraint checks, gate simulation and equivalence. Setup (-34.4 ps at SS), hold (-44.4 ps at FF), clock-pin slew (120.5 ps at TT against 60) and 27 pins over the slew limit stay open, and the clock report misses insertion and skew. The ECO stage that should take setup and hold to zero has not been routed yet. Each miss stands in `signoff/pending` with its figure. The r08 run was a partial run (`--only`), so `runs/signoff.csv` still holds the whole run of r07 (commit fee0ad3, variant `d10`), whose RTL groups (rtl, mutants, coverage, bench) passed and whose RTL is unchanged.

## Targets and results

Bench, coverage and mutant figures come from commit abbe161 (RTL unchanged since e7b7827). Layout figures come from run r08 (variant `d13`, built with the flow of commit e733bbb, and `signoff run --only` on its routed layout before the ECO stage) unless another run is named; its record is runs/r08_mesh_route.rst.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 943.3 ps at SS, 0.63 V, 100 C | WNS -34.4 ps, 165 endpoints, TNS -1.188 ns (func, SS), before the ECO stage; -7.5 ps after r07's ECO repair on its own timing | run r08, sign-off; r07 ECO log |
| fabric clock | 2.5 ns, asynchronous | met | run r08, sign-off |
| hold | no negative slack | -44.4 ps at FF, 301 endpoints, before the ECO stage; +5.0 ps after r07's ECO with 1,084 hold buffers (its own timing) | run r08, sign-off; r07 ECO log |
| triangles into setup | at most 3.0 cycles per triangle | 3.000 | bench workload |
| appends per busy face | at most 1.0 cycle per entry | 1.000 | bench workload |
| size | about 50,000 placed cells | 86,147 synthesized, 95,543 after routing | run r08 |
| starting utilization | 53% | 52.97% (die 148.392 x 222.588 um) | run r07, floorplan check |
| outline | height 1.5 times width | 1.500, fixed at RTL freeze | specification |
| SLVT share | at most 25% of cells | 12.00% after routing | run r08 |
| skew-queue depth | 4 to 16 | 4 | specification |
| bench mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | signoff mutants |
| coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | signoff coverage |
| clock insertion | at most 350 ps | 457.0 ps SS, 377.3 TT, 336.0 FF (routed, extracted) | run r08, `make clock-report` |
| clock skew, SRAM pins included | at most 80 ps | 109.0 ps SS, 101.5 TT, 96.7 FF (routed, extracted) | run r08, `make clock-report` |
| clock-pin slew | at most 60 ps at TT | 120.5 ps, 39 of 20,342 pins over | run r08, sign-off |
| port budgets | 377, 424, 472, 1,250 ps | constrained as specified (`sdc` passes); port paths are timed in `slack`, whose misses are listed in `signoff/pending`; port registers within 30 ps of the mean arrival (`clocks`) | run r08, sign-off |
| static IR drop | at most 3% per rail | 2.34% VDD, 2.49% VSS, worst at the pass-through input buffers in the east strip (r07 with the earlier mesh: 5.76% and 5.33%) | run r08, sign-off |
| DRC, LVS | clean | detailed routing converged to 0 violations; sign-off `routing`, `drc` (69 of 345 windows, drawn by the tool) and `lvs` pass | run r08, sign-off |
| antennas | clean | the kit has no antenna rules (N/A in sign-off) | run r08, sign-off |
| hand-off views within 10 ps | SS, TT, FF | setup, hold and clock-tree arcs agree exactly, clock-to-output max within 3.7 ps; clock-to-output min up to 402.9 ps above the routed timing, because the views keep one table per output | views of r08's layout, `make views-check` |
| four-high column | pass-through chain closes | closes at SS, TT and FF: 220.2 ps of setup at SS and 109.7 ps of hold at FF between instances, 70.1 ps and 14.7 ps at the column ports | views of r08's layout, `make column-timing` |

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It starts `signoff run --only lock,design,bench,coverage,mutants` in the background and meanwhile runs the reference model's self-checks, a regeneration of the bench cases, a four-state reset simulation in Icarus, the flow through detailed placement, the placed checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, placed WNS within 5% of the period), `signoff run --early` on the placed database, the floorplan and scan check, the SLVT share and a scan shift through every chain. It ends with a line `N passed, N failed`. A dry run of `.ci/run` from a clean clone of commit 8357f31, with an empty HOME, ended `10 passed, 0 failed` in 24 minutes 12 seconds, against an aim of 20 minutes, while a detailed routing run on 12 threads shared the machine at higher priority: the flow through placement took 1,105 s on 6 threads, the scan shift 146 s, `signoff --early` 119 s and the placed checks 73 s, while the function group ran beside them.

The whole sign-off is

    make signoff

It builds the variant `base` from synthesis to GDS, runs the post-route ECO stage (`make eco`, variant `base_eco`), then `signoff run` on every group in both modes at SS, TT and FF, and the project's own checks on the final layout: scan shift through every chain, the four-state reset simulation, clock insertion, skew and clock-pin slew at each corner (`make clock-report`), the SLVT share, the floorplan check (utilization, keep-outs, pin sides and north-south pin alignment, macro orientation, chains, routing layers), the hand-off views (`make views`), their arcs against the routed timing (`make views-check`) and the four-high column timed with them (`make column-timing`). It takes several hours. `make record` renews `runs/signoff.csv` from a whole run. Open misses stand in `signoff/pending`.

Other targets: `make model` runs the two Murphi models of the list protocol (needs the Debian package rumur, outside CI), `make lint`, `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`, `make eco`, `make views` (Liberty at SS, TT and FF, each in a session of its own, with LEF, netlist, SDC, SPEF and GDS), `make power-sources` (feed points for the drop analysis), `make picture ODB=... PNG=...`, and the negative runs of the project's checks (`make scan-check-negative`, `four-state-negative`, `views-check-negative`, `column-timing-negative`), each of which passes only when its check fails on a deliberately broken input. `FLOW_VARIANT=name` keeps a run's results apart.

Tools that the project needs: the `signoff` command of this machine (the project's sign-off, and the only judge of SIGNOFF PASS), OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, OpenSTA's `sta` (column timing), Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout's Python module (`$PYTHON_EXE`) and Python 3.11. `build/` holds every output and is never committed.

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

Closed: specification, interface and review documents; protocol models; reference model; full RTL at SKEW_DEPTH 4; bench with twelve runs, both throughput goals met, no mutant surviving, coverage in CI; constraints in both modes; the project's scripts for floorplan, pins, grid, scan (stitched by location, reordered by clock arrival after the tree), clock tree, repair at global route, post-route ECO, hand-off views, their check against the routed timing, the four-high column timing and the whole sign-off run. Run r07 took the layout to GDS and through the whole `signoff run`, and r08 was the first to route without violations; lock, design, bench, coverage, mutants, gatesim (24 of 24 on the synthesized and final netlists), size, equiv, rtl, structure, crossings, placement, macros, grid, power, parasitics, corners, sdc, constrained, exceptions and goals pass there, and the scan shift, four-state reset, floorplan check and SLVT share pass on the same layout.

Open, with the run that showed it (rows in `signoff/pending`):

* Timing before the ECO stage: setup -34.4 ps at SS (165 endpoints) and hold -44.4 ps at FF (301 endpoints) on r08's routed layout. The ECO stage repaired both on its own extraction of r07's layout (-7.5 ps setup, hold met with 1,084 buffers) but has no routed database: with the stock schedule its routing takes about as long as the main route (3 hours on 12 threads in r08), and the router's incremental mode grew past the machine's memory (r08 record).
* Clock tree on the routed layout: insertion 457.0 ps at SS and skew 109.0 ps against 350 and 80, and 120.5 ps of clock-pin slew against 60 (r08). Global routing keeps leaf clock nets in the signal layer range, so leaves of 30 to 50 um run on M2 and M3, at about twice the resistance that the tree was built for. The flow now routes globally with resistance-aware layer assignment, which on r08's tree put 46% of the leaf clock guides on M4 to M7 (13% before) and took setup at global route from -32.2 to -15.1 ps; no layout has been routed with it yet.
* 27 pins over the 320 ps slew limit at SS, on shift inputs of the pair-2 odd face (r08).
* The hand-off views' min clock-to-output arcs lie up to 402.9 ps above the routed timing, because the views keep one table per output (`make views-check`, r08).
* `make signoff` from a clean checkout has not been run, and neither the views nor the column have been made from a layout after its ECO stage.
* The block is about 72% above its planned cell count, because the write combiners' line state as specified is about 14,000 flops.
