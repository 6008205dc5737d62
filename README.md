# Ettringite-BIN

Ettringite-BIN (`ettringite_bin`) is the cube render-target binning unit of a geometry slice in a tile-based mobile GPU. It takes shadow-map triangles on a 128-bit vertex stream, finds the 32-pixel tiles that each triangle covers on each of the six cube faces, and appends its primitive index to one list per face and tile. The 1,536 lists are built in memory through write-combining lines and leave on a 256-bit AXI4 write master. An AHB-Lite slave on the fabric clock holds the configuration and status. The block is one ASAP7 macro, arrayed four high along the geometry spine, with the L2 fabric's 288-bit return bus passing through it with one register stage.

<img src="runs/layout_small.png" width="200" alt="routed layout of run r09">

Routed layout of run r09 (`make picture`; r10 differs only in cell flavours): three pair bands of SRAMs facing west, each pair's logic in its own colour, shared logic in grey in the west strip, the pass-through fence and pins in the east strip, and the M8 and M9 supply mesh over all.

**The block is not signed off.** Run r10 (variant `d13_vt`) is the layout of the latest whole sign-off run: r08's routed layout (`d13`) after the post-route ECO stage (r09, `d13_eco`: repair on the extracted layout, then detailed routing again to 0 violations) and the flavour-swap stage (r10: cells on the last failing paths take the SLVT flavour of the same layout). `make signoff` ran from a clean checkout of commit bf4ec0c on r09 and of commit 4531e96 on r10, reusing the kept stage databases. Hold is met at every corner, and routing, DRC, LVS, drop, grid, power, equivalence, gate simulation, crossings and the RTL groups pass. Setup misses by 9.5 ps at SS on 5 endpoints, 3 pins are up to 1.4 ps over the 320 ps slew limit, and the clock tree misses its insertion (457.2 ps at SS), skew (109.4 ps) and clock-pin slew (125.1 ps at TT) targets. Each miss stands in `signoff/pending` with its figure. Run r11 (variant `base`, commit 89215c1) is the first layout that the committed flow routes from synthesis, with hold and slew repaired at global route; it has not yet reached sign-off (runs/r11_grt_hold_route.rst). Run r12 (commit 47d767a) routed r11's global route again after the detailed-route stage's new hold repair; its router was left with 66 violations in two small spots after eight iterations, one of them in a cluster of gated-tree clock buffers, and was stopped in the ninth, since the ECO stage and sign-off would not have fitted in the session (runs/r12_route_hold.rst). The tree is now built with BUFx12 roots and no non-default rule, which redoes the flow from synthesis; run r13 (commit 15d45ef) is that rebuild, with no overflow at global route, setup at +0.4 ps and hold at +8.4 ps before detailed routing (2,523 hold buffers at global route against r11's 3,935); its detailed routing had just begun when recorded (runs/r13_bufx12_tree.rst).

## Targets and results

Bench, coverage, mutant and layout figures come from the whole sign-off runs of `make signoff` on runs r09 (variant `d13_eco`, commit bf4ec0c) and r10 (variant `d13_vt`, commit 4531e96) unless another run is named; the record is runs/r09_eco_reroute.rst. The RTL is unchanged since e7b7827.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 943.3 ps at SS, 0.63 V, 100 C | WNS -9.5 ps, 5 endpoints, TNS -0.034 ns (func, SS); -29.3 ps with 20 endpoints before the flavour swap (r09) | run r10, sign-off |
| fabric clock | 2.5 ns, asynchronous | met | run r10, sign-off |
| hold | no negative slack | met at SS, TT and FF in both modes; worst +1.3 ps in r09 after the ECO's 1,106 hold buffers | runs r09 and r10, sign-off |
| triangles into setup | at most 3.0 cycles per triangle | 3.000 | bench workload |
| appends per busy face | at most 1.0 cycle per entry | 1.000 | bench workload |
| size | about 50,000 placed cells | 86,138 synthesized, 96,653 after the ECO | run r09, sign-off and `vt_share` |
| starting utilization | 53% | 52.97% (die 148.392 x 222.588 um) | run r07, floorplan check |
| outline | height 1.5 times width | 1.500, fixed at RTL freeze | specification |
| SLVT share | at most 25% of cells | 12.02% after the flavour swap of 96 cells (11.92% before) | run r10, `make signoff` |
| skew-queue depth | 4 to 16 | 4 | specification |
| bench mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | signoff mutants |
| coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | signoff coverage |
| clock insertion | at most 350 ps | 457.2 ps SS, 377.7 TT, 336.4 FF (routed, extracted) | run r09, `make clock-report` |
| clock skew, SRAM pins included | at most 80 ps | 109.4 ps SS, 102.0 TT, 97.3 FF (routed, extracted) | run r09, `make clock-report` |
| clock-pin slew | at most 60 ps at TT | 125.1 ps, 39 of 20,342 pins over | runs r09 and r10, sign-off |
| port budgets | 377, 424, 472, 1,250 ps | constrained as specified (`sdc` passes); port paths are timed in `slack`, whose misses are listed in `signoff/pending`; port registers within 30 ps of the mean arrival (`clocks`) | run r09, sign-off |
| static IR drop | at most 3% per rail | 2.34% VDD, 2.48% VSS, worst at the pass-through input buffers in the east strip | run r09, sign-off |
| DRC, LVS | clean | detailed routing of the ECO converged to 0 violations; sign-off `routing`, `drc` (69 of 345 windows, drawn by the tool) and `lvs` pass | runs r09 and r10, sign-off |
| antennas | clean | the kit has no antenna rules (N/A in sign-off) | run r10, sign-off |
| hand-off views within 10 ps | SS, TT, FF | setup, hold and clock-tree arcs agree exactly, clock-to-output max within 3.6 ps; clock-to-output min up to 409.3 ps above the routed timing, because the views keep one table per output | views of r10's layout, `make views-check` |
| four-high column | pass-through chain closes | closes at SS, TT and FF: 266.0 ps of setup at SS and 112.3 ps of hold at FF between instances, 68.6 ps and 17.1 ps at the column ports | views of r10's layout, `make column-timing` |

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It starts `signoff run --only lock,design,bench,coverage,mutants` in the background and meanwhile runs the reference model's self-checks, a regeneration of the bench cases, a four-state reset simulation in Icarus, the flow through detailed placement, the placed checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, placed WNS within 5% of the period), `signoff run --early` on the placed database, the floorplan and scan check, the SLVT share and a scan shift through every chain. It ends with a line `N passed, N failed`. A dry run of `.ci/run` from a clean clone of commit b111f09, with an empty HOME, ended `10 passed, 0 failed` in 1,299 s (21 minutes 39 seconds) beside a global-routing run on 6 threads; later commits changed only the global-route hook, which CI does not reach, and documents.

The whole sign-off is

    make signoff

It builds the variant `base` from synthesis to GDS, runs the post-route ECO stage (`make eco`, variant `base_eco`: slew and load repair on the extracted layout, hold repair only where it misses hold, and, only when that changes a cell, detailed routing of the whole layout again from the global routes) and the flavour-swap stage (`make eco-vt`, variant `base_vt`: cells on paths that still miss setup take the SLVT flavour of the same layout, which needs no routing), then `signoff run --record` on every group in both modes at SS, TT and FF (into `build/signoff_final/`), and the project's own checks on the final layout: scan shift through every chain, the four-state reset simulation, clock insertion, skew and clock-pin slew at each corner (`make clock-report`), the SLVT share, the floorplan check (utilization, keep-outs, pin sides and north-south pin alignment, macro orientation, chains, routing layers), the hand-off views (`make views`), their arcs against the routed timing (`make views-check`) and the four-high column timed with them (`make column-timing`). From synthesis to the routed database it takes about four and a half hours on this machine (global routing with its repair about one hour, detailed routing three and a half hours or more on 14 threads and up to 45 GB; in r11 and r12 its last iterations ran on one thread for over half an hour each), and the sign-off steps after the ECO stage about 70 minutes; an ECO stage that changes a cell adds another detailed routing of 3 to 3.5 hours. `FLOW_VARIANT=name` runs it on another variant. Every call of the flow first dates the tracked files by the commit that last changed them (`scripts/restamp.py`) and then removes each stage result that is older than its hook scripts, configuration or constraints (`scripts/stale_stages.py`), which the flow itself does not follow, so a new checkout with a kept `build/` reuses each stage whose inputs have not changed in content. The cell list and thread counts that flow/flow.mk passes on make's command line are not followed: a change there needs `make flow-clean`. `make record` renews `runs/signoff.csv` from a whole run. Open misses stand in `signoff/pending`.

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

Closed: specification, interface and review documents; protocol models; reference model; full RTL at SKEW_DEPTH 4; bench with twelve runs, both throughput goals met, no mutant surviving, coverage in CI; constraints in both modes; the project's scripts for floorplan, pins, grid, scan (stitched by location, reordered by clock arrival after the tree), clock tree, repair at global route, post-route ECO and flavour swap, hand-off views, their check against the routed timing, the four-high column timing and the whole sign-off run. `make signoff` ran from a clean checkout on r09 (commit bf4ec0c) with every check in both modes at SS, TT and FF; on r10 (commit 4531e96) design, bench, coverage, mutants, rtl, gatesim (24 of 24), size, equiv, structure, crossings, placement, macros, grid, routing, drc, lvs, ir, power, parasitics, corners, sdc, constrained, exceptions and goals pass, and the scan shift, four-state reset, floorplan check, SLVT share and column timing pass on both. The clones lay outside the work folder, so `lock` had no locked copy to compare there (N/A); it passes in the work checkout.

Open, with the run that showed it (rows in `signoff/pending`):

* Setup: -9.5 ps at SS on 5 endpoints (TNS -0.034 ns) in r10, on paths whose cells are all SLVT already; the next repair must size or rebuffer them, which needs routing. Before the flavour swap (r09) the worst was -29.3 ps on 20 endpoints, on pass-through inputs behind a slow wire buffer.
* The ECO stage's repair in r09 ran without the flow's list of excluded cells, so its 1,106 hold buffers are HB4xp67 (RVT) and its wire buffers HB1xp67 (RVT and LVT); one wire buffer caused r09's worst setup path and two of its slew misses, which the flavour swap cleared. The stage now applies the list and repairs slew, load and hold only.
* 3 pins up to 1.4 ps over the 320 ps slew limit at SS (r10).
* Clock tree on the routed layout: insertion 457.2 ps at SS and skew 109.4 ps against 350 and 80, and 125.1 ps of clock-pin slew against 60 (r09). Global routing of r08's tree kept leaf clock nets in the signal layer range, so leaves of 30 to 50 um run on M2 and M3. On the same tree, resistance-aware global routing (now the flow's setting) lowers the global-route estimate of insertion from 489.8 to 391.8 ps at SS, of skew from 135.5 to 66.5 ps and of clock-pin slew from 172.2 to 47.8 ps; insertion at SS stays over 350 ps, and the tree builder's levels below the clock gates and its delay buffers in front of the ungated registers are the next step (r09 and r11 records). r11 is the first layout routed from the resistance-aware global route.
* The hand-off views' min clock-to-output arcs lie up to 409.3 ps above the routed timing, because the views keep one table per output (`make views-check`, r09 and r10).
* The stage databases that `make signoff` reused for r09 and r10 (variant `d13`, through detailed routing) were built before global routing became resistance-aware. Run r11 (variant `base`) is the committed flow's own layout: its synthesis, floorplan, placement and clock tree equal `d13`'s byte for byte, and its global route adds the constraints read again on the tree, slew and load repair with 10% margins and hold repair to 10 ps (3,935 more hold buffers, 8,199 in all). Its ECO stage, flavour swap and sign-off have not run yet.
* Hold at the pass-through inputs after r11's global route: the database that the stage wrote read -6.6 ps at FF on 8 inputs when loaded again, while the stage's own repair had ended at +8.5 ps; the stage legalizes and updates its routes after the repair without timing again. The detailed-route stage now times hold again on that database and repairs it to the 10 ps margin first (flow/route_hold.tcl, r12: 38 buffers, +7.1 ps after its own update). Why the global-route stage's update moved hold by 15 ps was not traced further.
* Detailed routing of r11's global route (r12) left 68 and then 66 violations after iterations 6 and 7, in two spots of about 4 x 4 um, and each iteration took over half an hour on one thread. One spot is a cluster of fifteen BUFx24 roots of gated clock trees with their double-spacing rule among a face's line clock gates (r12 record). A tree with BUFx12 roots and no non-default rule (r12 trial `ct1`) kept insertion and skew within 5 ps at placement and needed 659 fewer hold buffers; the flow now builds it, and it has not been routed yet. The second spot, at the east strip's west edge among pass-through placement buffers, is not explained.
* flow/clock_balance.tcl delays a leaf net as a whole, so a leaf that holds both an early register and the clock's latest one moves the latest register up, and it ends after four rounds without failing when leaves remain outside the window. Neither acted on r11's tree; both showed in r12's trial `ct3`, built without the tree builder's latency balancing.
* The block is about 72% above its planned cell count, because the write combiners' line state as specified is about 14,000 flops.
