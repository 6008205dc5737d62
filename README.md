# Ettringite-BIN

Ettringite-BIN (`ettringite_bin`) is the cube render-target binning unit of a geometry slice in a tile-based mobile GPU. It takes shadow-map triangles on a 128-bit vertex stream, finds the 32-pixel tiles that each triangle covers on each of the six cube faces, and appends its primitive index to one list per face and tile. The 1,536 lists are built in memory through write-combining lines and leave on a 256-bit AXI4 write master. An AHB-Lite slave on the fabric clock holds the configuration and status. The block is one ASAP7 macro, arrayed four high along the geometry spine, with the L2 fabric's 288-bit return bus passing through it with one register stage.

<img src="runs/layout_small.png" width="200" alt="routed layout of run r14">

Routed layout of run r14 (`make picture`): three pair bands of SRAMs facing west, each pair's logic in its own colour, shared logic in grey in the west strip, the pass-through fence and pins in the east strip, and the M8 and M9 supply mesh over all.

**The block is not signed off.** Run r14 is the first in which `make signoff` built the design from synthesis to GDS in one call, from a clean checkout of commit 44bcc73 with an empty build folder, and then ran every check: the flow took 2 hours 12 minutes and the sign-off steps about 90 minutes on this machine. Every check of the `signoff` command passes on its layout, setup at SS by +0.1 ps and hold at FF by +1.3 ps. The run's own verdict was SIGNOFF FAIL only because three rows of `signoff/pending` (setup, slew and clock-pin slew, all from r10) had nothing left to fail under them; with those rows removed, the command run again on the same layout from the work checkout ended `SIGNOFF PASS ettringite_bin: 29 passed` (run r14, second sign-off). Two of the project's own checks miss, and stand in `signoff/pending`: clock insertion at SS (404.9 ps against 350 ps) and the hand-off views' min clock-to-output arcs. The flow files are those of 44bcc73 again, so `make signoff` rebuilds r14. A tree with the clock gates cloned among their registers and the core clock at mid-height (commits 6f1091f to 975da6f, reverted by 44f2f39) met insertion and skew at every corner in run r15 (313.5 and 57.2 ps at SS), but its layout missed setup by 4.8 ps, hold by 1.3 ps and slew on 25 pins (runs/r15_cloned_gates.rst).

## Targets and results

Figures come from run r14 (variant `base_vt`, commit 44bcc73), the whole `make signoff` from a clean checkout, unless another run is named; the record is runs/r14_clean_rebuild.rst. The RTL is unchanged since e7b7827.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 943.3 ps at SS, 0.63 V, 100 C | met: WNS +0.1 ps at SS (func), +180.2 ps at TT, +208.1 ps at FF | sign-off `slack` |
| fabric clock | 2.5 ns, asynchronous | met | sign-off `slack` |
| hold | no negative slack | met in both modes at every corner, worst +1.3 ps at FF | sign-off `slack` |
| triangles into setup | at most 3.0 cycles per triangle | 3.000 | bench workload |
| appends per busy face | at most 1.0 cycle per entry | 1.000 | bench workload |
| size | about 50,000 placed cells | 86,138 synthesized; 97,586 in the final layout, 79,656 of them neither buffers nor ties | sign-off `size`, `vt_share` |
| starting utilization | 53% | 52.97% (die 148.392 x 222.588 um); 63.10% at placement | floorplan check |
| outline | height 1.5 times width | 1.500, fixed at RTL freeze; die area 33,030 um2 (goal met) | specification, sign-off `goals` |
| SLVT share | at most 25% of cells | 11.22% after the flavour swap of 235 cells | `vt_share` |
| skew-queue depth | 4 to 16 | 4 | specification |
| bench mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | sign-off `coverage` |
| clock insertion | at most 350 ps | 404.9 ps SS (missed), 317.6 TT, 269.8 FF (routed, extracted); r15's tree 313.5, 243.5, 208.3 | `make clock-report` |
| clock skew, SRAM pins included | at most 80 ps | 76.7 ps SS, 60.4 TT, 52.2 FF; r15's tree 57.2, 46.1, 42.6 | `make clock-report` |
| clock-pin slew | at most 60 ps at TT | 47.6 ps at TT, 0 of 20,342 pins over | sign-off `clocks` |
| port budgets | 377, 424, 472, 1,250 ps | constrained as specified and met; port registers within 25.3 ps of the mean arrival at SS | sign-off `sdc`, `slack`, `clocks` |
| static IR drop | at most 3% per rail | 2.30% VDD, 2.43% VSS, worst at the pass-through input buffers in the east strip | sign-off `ir` |
| DRC, LVS | clean | detailed routing and the ECO's routing converged to 0 violations; `routing`, `drc` (69 of 345 windows, drawn by the tool) and `lvs` pass | sign-off |
| antennas | clean | the kit has no antenna rules (N/A in sign-off) | sign-off |
| hand-off views within 10 ps | SS, TT, FF | setup, hold and clock-tree arcs agree exactly, clock-to-output max within 3.0 ps; clock-to-output min up to 420.9 ps above the routed timing (missed), because the views keep one table per output | `make views-check` |
| four-high column | pass-through chain closes | closes at SS, TT and FF: 268.1 ps of setup at SS and 117.6 ps of hold at FF between instances, 38.6 ps and 5.6 ps at the column ports | `make column-timing` |
| power | (for information) | 93.8 mW at TT on the bench workload | sign-off `power` |

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It starts `signoff run --only lock,design,bench,coverage,mutants` in the background, and beside the flow the reference model's self-checks, a regeneration of the bench cases and a four-state reset simulation in Icarus. The flow runs through resizing (step `flow_resize`) and then through detailed placement (`flow_place`). Detailed placement leaves the netlist as it is, so the scan shift through every chain (`scan_check`) is simulated on the resized netlist meanwhile, and `scan_placed` holds the placed netlist and chain map to the ones simulated, simulating the placed netlist again only when either differs. On the placed database, `signoff run --early`, the placed checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, placed WNS within 5% of the period), the floorplan and scan check and the SLVT share run side by side. The early sign-off is given 8 cores and the function sign-off 6, the placed checks run four sessions of one thread, and every other step runs on one thread. Each step keeps its own log in `build/ci` and passes or fails on its own, a step that cannot run because the flow failed counts as failed, and the run ends with a line `N passed, N failed`. Two dry runs of `.ci/run` with these steps, from a clean clone of commit d7e8543 with an empty HOME and beside other jobs on the machine, ended `12 passed, 0 failed` in 1,221 s (load average 3.9 at the start, 10.8 at the end) and 1,118 s (10.1 and 5.3), and their placed databases were identical to that of commit 44f2f39. The flow and `signoff run --early` after it make up the whole time. The flow took 1,090 and 1,005 s, and the early sign-off 131 and 113 s. On an idle machine the run is expected to take 1,120 to 1,200 s, with the flow's 1,048 s and the early sign-off's 149 s of the earlier sequential run as the upper end.

The whole sign-off is

    make signoff

It builds the variant `base` from synthesis to GDS, runs the post-route ECO stage (`make eco`, variant `base_eco`: slew and load repair on the extracted layout, hold repair only where it misses hold, and, only when that changes a cell, detailed routing of the whole layout again from the global routes) and the flavour-swap stage (`make eco-vt`, variant `base_vt`: cells on paths that still miss setup take the SLVT flavour of the same layout, which needs no routing), then `signoff run --record` on every group in both modes at SS, TT and FF (into `build/signoff_final/`), and the project's own checks on the final layout: scan shift through every chain, the four-state reset simulation, clock insertion, skew and clock-pin slew at each corner (`make clock-report`), the SLVT share, the floorplan check (utilization, keep-outs, pin sides and north-south pin alignment, macro orientation, chains, routing layers), the hand-off views (`make views`), their arcs against the routed timing (`make views-check`) and the four-high column timed with them (`make column-timing`). In r14 the flow took 2 hours 12 minutes on this machine (synthesis to the clock tree 31 minutes, global routing with its repair 36, detailed routing 27 on 14 threads with a peak of 22 GB, the ECO stage with a second detailed routing 33, the flavour swap and its GDS 8), and the sign-off steps after it about 90 minutes, 71 of them in the `signoff` command, whose `rtl` comparison ends last. `FLOW_VARIANT=name` runs it on another variant. Every call of the flow first dates the tracked files by the commit that last changed them (`scripts/restamp.py`) and then removes each stage result that is older than its hook scripts, configuration or constraints (`scripts/stale_stages.py`), which the flow itself does not follow, so a new checkout with a kept `build/` reuses each stage whose inputs have not changed in content. The cell list and thread counts that flow/flow.mk passes on make's command line are not followed: a change there needs `make flow-clean`. `make record` renews `runs/signoff.csv` from a whole run. Open misses stand in `signoff/pending`.

Other targets: `make model` runs the two Murphi models of the list protocol (needs the Debian package rumur, outside CI), `make lint`, `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`, `make eco`, `make eco-vt`, `make views` (Liberty at SS, TT and FF, each in a session of its own, with LEF, netlist, SDC, SPEF and GDS), `make power-sources` (feed points for the drop analysis), `make picture ODB=... PNG=...`, and the negative runs of the project's checks (`make scan-check-negative`, `four-state-negative`, `views-check-negative`, `column-timing-negative`), each of which passes only when its check fails on a deliberately broken input. `FLOW_VARIANT=name` keeps a run's results apart.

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

Closed: specification, interface and review documents; protocol models; reference model; full RTL at SKEW_DEPTH 4; bench with twelve runs, both throughput goals met, no mutant surviving, coverage in CI; constraints in both modes; the project's scripts for floorplan, pins, grid, scan (stitched by location, reordered by clock arrival after the tree), clock tree, repair at global route, hold before detailed routing, post-route ECO and flavour swap, hand-off views, their check against the routed timing, the four-high column timing and the whole sign-off run. In r14 `make signoff` ran from a clean checkout (commit 44bcc73) with an empty build folder, through every stage and every check in both modes at SS, TT and FF. Every group of the `signoff` command passed except for the three stale rows of `signoff/pending` named above, and the scan shift, four-state reset, floorplan check, SLVT share and column timing passed. The clone lay outside the work folder, so `lock` had no locked copy to compare there (N/A); it passes in the work checkout.

Open, with the run that showed it (rows in `signoff/pending`):

* Clock insertion: 404.9 ps at SS against 350 ps on r14's routed layout (317.6 ps at TT and 269.8 ps at FF pass, and so does skew at every corner). The tree builder gives every gated net at least two levels of its own and balances the branches with delay buffers, and the clock port beside the vertex stream drives 137 um of wire to the root. Cloning the clock gates among their registers and the core clock at mid-height took the estimate at placement from 412.1 to 321.8 ps in trials (runs/r14_clean_rebuild.rst), and run r15 built that tree (commit 975da6f): 313.5 ps of insertion and 57.2 ps of skew at SS on the routed layout. It is reverted until its three misses are closed:
  * setup at SS by 4.8 ps on six enable pins of clock gates and their copies, whose paths have no cell left to swap to SLVT; each enable net reaches several copies;
  * hold at FF by 1.3 ps on 7 data inputs of a tail SRAM, after the ECO stage, which repairs once and does not time again after its routing. The SRAM clock pins arrived last (292.7 to 313.5 ps at SS) instead of 50 to 75 ps early, because flow/clock_balance.tcl counts 25 ps from the chosen tree net to the SRAM pin, and on the cloned tree that took about 60; a correction that moved late SRAMs to earlier nets (trial `t_sram`) failed;
  * slew on 25 pins at SS over the 320 ps limit (worst 339.9 ps).
* The hand-off views' min clock-to-output arcs lie up to 420.9 ps above the routed timing at SS, because the views keep one table per output, taken from the late path (`make views-check`, r14).
* flow/clock_balance.tcl delays a leaf net as a whole, so a leaf that holds both an early register and the clock's latest one moves the latest register up, and it ends after four rounds without failing when leaves remain outside the window. It did not act on r14's tree; it showed in r12's trial `ct3`, built without the tree builder's latency balancing.
* Hold at FF is met by 1.3 ps on r14's layout after the ECO stage's 120 hold buffers; each change there costs a second detailed routing of the whole layout (20 minutes on this machine).
* The second spot that r12's router could not clear, at the east strip's west edge among pass-through placement buffers, was never explained; r14's router converged without it.
* The block is about 72% above its planned cell count, because the write combiners' line state as specified is about 14,000 flops.
