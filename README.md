# Ettringite-BIN

Ettringite-BIN (`ettringite_bin`) is the cube render-target binning unit of a geometry slice in a tile-based mobile GPU. It takes shadow-map triangles on a 128-bit vertex stream, finds the 32-pixel tiles that each triangle covers on each of the six cube faces, and appends its primitive index to one list per face and tile. The 1,536 lists are built in memory through write-combining lines and leave on a 256-bit AXI4 write master. An AHB-Lite slave on the fabric clock holds the configuration and status. The block is one ASAP7 macro, arrayed four high along the geometry spine, with the L2 fabric's 288-bit return bus passing through it with one register stage.

<img src="runs/layout_small.png" width="200" alt="placed layout of run r02">

Placed layout of run r02: three pair bands of SRAMs facing west, shared logic in the west strip, the pass-through in the east strip.

**The block is not signed off.** It has been taken through detailed placement. The clock tree, routing, extraction and the sign-off run are not done yet.

## Targets and results

Bench, coverage and mutant figures come from commit 9ff005a (RTL unchanged since e7b7827), and layout figures from flow run r02 on commit e7b7827. Timing at placement uses ideal clocks and typical-only SRAM views, so it is an estimate.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 943.3 ps at SS, 0.63 V, 100 C | WNS +8.3 ps, TNS 0 at placement (func, SS) | run r02 |
| fabric clock | 2.5 ns, asynchronous | met at placement (crossings bounded by set_max_delay) | run r02 |
| triangles into setup | at most 3.0 cycles per triangle | 3.000 | bench workload |
| appends per busy face | at most 1.0 cycle per entry | 1.000 | bench workload |
| size | about 50,000 placed cells | 86,147 synthesized, 86,720 placed at SKEW_DEPTH 4 | run r02 |
| starting utilization | 53% | 52.97% (die 148.4 x 222.6 um) | run r02 |
| outline | height 1.5 times width | 1.500 | run r02 |
| SLVT share | at most 25% of cells | 5.88% | run r02 |
| skew-queue depth | 4 to 16 | 4 | specification |
| bench mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | signoff mutants |
| coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | signoff coverage |
| clock insertion and skew | at most 350 ps and 80 ps | not built | open |
| setup and hold, every mode and corner | no negative slack | not run (hold -13.3 ps at FF before the tree) | open |
| port budgets | 377, 424, 472, 1,250 ps | constraints pass `signoff --early`; not timed on a layout | open |
| static IR drop | at most 3% per rail | not run | open |
| DRC, LVS, antennas | clean | not run | open |
| hand-off views within 10 ps | SS, TT, FF | not built | open |
| four-high column | pass-through chain closes | not built | open |

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's self-checks and a regeneration of the bench cases, a four-state reset simulation in Icarus, `signoff run --only lock,design,bench,mutants`, the flow through detailed placement, the placed checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, placed WNS within 5% of the period), `signoff run --early` on the placed database, the floorplan and scan check, the SLVT share and a scan shift through every chain. It ends with a line `N passed, N failed`. A run from a clean clone took about 38 minutes, most of it the flow through placement (23 minutes on 6 threads), against an aim of 20 minutes.

Other targets: `make model` runs the two Murphi models of the list protocol (needs the Debian package rumur, outside CI), `make lint`, `make synth`, `make floorplan`, `make place`, `make picture ODB=... PNG=...`.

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
| flow/ | OpenROAD-flow-scripts configuration and hook scripts |
| scripts/ | the project's own checks and the CI steps |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, list protocol |
| runs/ | run table, run records and layout pictures |

## Status

Closed: specification, interface and review documents; protocol models; reference model; full RTL at SKEW_DEPTH 4; bench with twelve runs, both throughput goals met, no mutant surviving; constraints in both modes; flow through placement with scan chains stitched by location, on a floorplan that the project's check holds to its targets.

Open: the clock tree (a trial with the stock tree builder, run r03, left 16,693 hold misses on scan paths and was stopped), routing, GDS, power and IR analysis, the full `signoff run` in both modes and corners, the hand-off views and the four-high column timing. The block is about 72% above its planned cell count, because the write combiners' line state as specified is about 14,000 flops. RTL freeze has not been declared.
