# Ettringite-BIN

Ettringite-BIN (`ettringite_bin`) is the cube render-target binning unit of a geometry slice in a tile-based mobile GPU. It takes shadow-map triangles on a 128-bit vertex stream, finds the 32-pixel tiles that each triangle covers on each of the six cube faces, and appends its primitive index to one list per face and tile. The 1,536 lists are built in memory through write-combining lines and leave on a 256-bit AXI4 write master. An AHB-Lite slave on the fabric clock holds the configuration and status. The block is one ASAP7 macro, arrayed four high along the geometry spine, with the L2 fabric's 288-bit return bus passing through it with one register stage.

<img src="runs/layout_small.png" width="200" alt="routed layout of run r25">

Routed layout of run r25 (`make picture`): three pair bands of SRAMs facing west, each pair's logic in its own colour, shared logic in grey in the west strip, the pass-through fence and pins in the east strip, and the M8 and M9 supply mesh over all.

**Not signed off.** Two items of the specification are not met and stand in `signoff/pending`: the append rate of more than 18 lists of one face in lockstep, and the spread of the port registers' clock arrivals at SS, 0.3 ps over the specification's 30 ps in r25 (see the table). While they stand there the design is not signed off. The present RTL adds row R3-5 of the design review: the chunk allocator grants every face that asks in the same cycle (commit ce7c11a), the evict arbiter serves blocked and then urgent faces first (commits 003285a, 44a847f, 9690938, bc399db and 8729d77), a line being read out is free for a rollover once its first word has been read, and a miss waits while the reader holds such a line (commits 9725c09, 4429875 and 8729d77), so that lists in lockstep on several faces keep one entry per face per cycle, also from the first rollover wave of a pass. Its layout, run r30 of commit 8729d77, was started from synthesis in this state and had reached the detailed routing of its ECO stage's first round when this was written: global route without overflow at -0.6 ps, detailed route clean, then -42.3 ps of setup and -1.7 ps of hold on the first extraction, and 257 cells new, moved or resized before the whole layout was routed again (runs/r30_first_shortage.rst); it has no `make signoff` yet, so it is unfinished and its views are not committed. Run r29, of commit 4429875, was built to GDS with its views, and its `make signoff` ended `SIGNOFF FAIL ettringite_bin (not signed off): 27 passed; failed: slack`, on `l2_return_out[88]`, 0.1 ps short of its output budget at SS (runs/r29_free_lines.rst); the flavour swap now also takes paths within 2 ps of failing (commit 5e93c6d). Runs r27 and r28, of earlier forms of the row, were not taken further (runs/r27_allocator.rst, runs/r28_eviction.rst). The layout, views and layout figures below are those of run r25, of the RTL before row R3-5, whose `make signoff` of commit 312a697 ended `SIGNOFF PASS ettringite_bin: 28 passed` and `12 passed, 0 failed` over the project's checks (runs/r25_repair.rst). Release 1.1 (commit a00c1ee, run r24) was the last release.

## Targets and results

Figures of the layout, the hand-off views and the four-high column come from run r25 (variant `base_vt`) and its `make signoff` of 312a697, of the RTL before row R3-5. Function figures (bench, coverage, mutants) come from the function sign-off (`signoff run` of the groups lock, design, bench, coverage and mutants) of the RTL and testbench of commit 0e0686a.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core clock | 943.3 ps at SS, 0.63 V, 100 C | met: WNS +0.6 ps at SS (func), +119.5 ps at TT, +186.7 ps at FF, output paths included | sign-off `slack` |
| fabric clock | 2.5 ns, asynchronous | met | sign-off `slack` |
| hold | no negative slack | met in both modes at every corner, worst +1.7 ps at FF | sign-off `slack` |
| triangles into setup | at most 3.0 cycles per triangle | 3.000 | bench workload |
| appends per busy face | at most 1.0 cycle per entry | 1.000 | bench workload |
| appends of lists in lockstep | at most 1.0 cycle per entry | miss: 1.000 up to 18 lists of one face, up to 16 lists on each of the six faces from corner pairs, 18 on each of the six faces in turn, also from the first rollovers of a pass (3.000 cycles per triangle), and 18 on +X, -X, +Z and -Z with 16 on +Y and -Y from uneven corner pairs in one stream and in bursts (9.000 cycles per triangle at intake); 1.064 to 1.377 from 20 to 32 lists of one face, 1.292 (1.280 at `SKEW_DEPTH` 16) with 25 on each face from corner pairs, 1.072 (1.067) and 1.556 with 20 and 32 on each face in turn (commit 8729d77 at `SKEW_DEPTH` 4 and 16; listed in `signoff/pending`) | bench lockstep, lockstep_in_turn, lockstep_first_shortage and lockstep_bursts, `+sweep` |
| size | about 50,000 placed cells (estimate); corrected to about 88,000 synthesized and 96,000 placed | 88,114 synthesized, 57,783 of them in the six write combiners; 95,935 in the final layout with 2,261 clock gates (1,655 copies) in the units, 387 clock-tree, 4,735 hold, 4,845 repair, 1,109 port and 1,186 scan cells | sign-off `size`, `scripts/cell_count.py` |
| starting utilization | 53% | 53.77% of the outline fixed at RTL freeze in r25 (52.97% with the frozen RTL, 53.97% with the present RTL of 8729d77; die 148.392 x 222.588 um); 62.82% in the final layout | floorplan check, sign-off `placement` |
| outline | height 1.5 times width | 1.500, fixed at RTL freeze; die area 33,030 um2 (goal met) | specification, sign-off `goals` |
| SLVT share | at most 25% of cells | 9.65% after the flavour swap | `vt_share` |
| skew-queue depth | 4 to 16 | 4 | specification |
| bench mutants | 85% of 30, 70% of 20 | 30 of 30 (one more proved equivalent) and 19 of 20 (mutant 101 survives, see Status) | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.70% lines, 99.07% branches | sign-off `coverage` |
| clock insertion | at most 350 ps | 316.1 ps SS, 247.2 TT, 210.7 FF (routed, extracted) | `make clock-report` |
| clock skew, SRAM pins included | at most 80 ps | 68.9 ps SS, 56.4 TT, 50.5 FF | `make clock-report` |
| clock-pin slew | at most 60 ps at TT | 45.1 ps at TT, 0 of 20,690 pins over | sign-off `clocks` |
| port budgets | 377, 424, 472, 1,250 ps | constrained as specified and met, closest `l2_return_out[45]` with 7.3 ps at SS | sign-off `sdc`, `slack` |
| port registers against the mean arrival | within 30 ps | miss: 30.3 ps at SS (`u_intake.slot_q[1]`), 25.8 TT, 23.4 FF; the sign-off's own limit of 47.2 ps is met (listed in `signoff/pending`) | sign-off `clocks` |
| static IR drop | at most 3% per rail | 2.33% VDD, 2.49% VSS, worst at an input port buffer and a placement repair buffer in the east strip | sign-off `ir` |
| DRC, LVS | clean | every routing of the flow and the ECO converged to 0 violations; `routing`, `drc` (69 of 345 windows, drawn by the tool) and `lvs` pass | sign-off |
| antennas | clean | the kit has no antenna rules (N/A in sign-off) | sign-off |
| hand-off views within 10 ps | SS, TT, FF | met: setup, hold and clock-tree arcs agree exactly, clock-to-output within 0.16 ps and output transitions within 0.005 ps in the late and early views, each table at the eight loads of its axis and at the constraints' load | `make views-check` |
| four-high column | pass-through chain closes | closes at SS, TT and FF with the committed late and early views over a 36.612 um channel: 268.5 ps of setup at SS and 126.4 ps of hold at FF between instances, 23.2 ps and 7.8 ps at the column ports | `make column-timing` |
| power | (for information) | 95.4 mW at TT on the bench workload | sign-off `power` |

## Hand-off

The committed views are those of run r25's layout, written by `make views` and committed by `make views-commit`. In the sign-off of 312a697 `make views` built them again byte for byte, `make views-check` passed on them, and the sign-off's `rebuilt` group held the committed files equal to the built ones.

| view | where |
| --- | --- |
| abstract LEF, pins on their layers, obstructions on M1 to M8, supply pins on M9 | `views/ettringite_bin.lef` (committed) |
| Liberty at SS, TT and FF, late (`read_liberty -max`) and early (`read_liberty -min`) | `views/ettringite_bin_{SS,TT,FF}.lib`, `views/ettringite_bin_{SS,TT,FF}_min.lib` (committed) |
| pin table, every port with edge, layer, position and size | `views/ettringite_bin_pins.txt` (committed) |
| GDS, netlist, SPEF, the block's SDC | `build/views/base_vt/` (built, not committed) |

Each corner's views are written in an OpenROAD session that has only that corner's libraries loaded. The late and early clock-to-output and transition tables are timed by `make views` on the routed layout at each load of their axis, since OpenROAD's `write_timing_model` leaves out the wire between an output's driver and its port. The hand-off SDC carries the constraints' output loads (5 fF, 10 fF on `l2_return_out`) and leaves out the shift mode. The pin table is byte-equal to release 1.1's. `core_clk` enters at mid-height of the west edge, so its pin has moved since release 1.0. doc/integration.rst tells the chip team how to place, clock, feed and time the four-high column, with the figures of r25.

Signed off by the `signoff` command in the sign-off of r25: function (bench, coverage, mutants, gate simulation), equivalence, crossings, setup and hold in both modes at SS, TT and FF with extracted parasitics and 5% OCV, port budgets, clock-pin slew, slew, capacitance and fanout, placement, routing, grid and drop, DRC and LVS, the views against the built ones, and the goals. The project's own checks that pass: scan shift through all eight chains, the four-state reset simulation, every bench run with the status snapshot checker bound in, the bench at both clocks near 10 ns, the clock report at every corner, SLVT share, the floorplan check, the views against the routed timing at every corner, and the four-high column.

Release 1.0 was commit 98985ac, built and checked by run r16, one `make signoff` from a clean checkout (runs/r16_release.rst). It passed the `signoff` command, but its clock insertion at SS was 404.9 ps, because the tree builder gave every gated net levels of its own below its gate (12 stages on the latest path). The present tree clones each clock gate among its registers, so the latest path has 8 stages (runs r15 to r22). Release 1.1 was commit a00c1ee, signed off by run r24 (runs/r24_clean_signoff.rst). No ECO script or patch of an earlier layout is needed by r25, which was built from synthesis by the flow's own stages.

`signoff/pending` holds two rows of the project's own, `lockstep_append_rate` and `port_register_spread`, the two misses in the table above.

## Status

The RTL was frozen at commit e7b7827 (see the specification, section RTL freeze), and the outline at 148.392 x 222.588 um, whose die area is a goal of the locked limits. Commits 271d5fb and c8cd5d3 changed the write combiner and the status crossing after the freeze, for rows R3-1 to R3-4 of the design review. Commits ce7c11a, 003285a, 44a847f, 9725c09, 9690938, 4429875, bc399db and 8729d77 changed the chunk allocator, the evict arbiter with the write combiners' blocked and urgent flags, and the write combiners' free lines, for row R3-5.

Weaknesses known on main:

* Lists appended in lockstep miss one entry per cycle beyond 18 on a face, because the face's reader frees one line every four cycles, so that in a longer wave of rollovers a rollover finds no free line and the wave proceeds at the reader's rate (`signoff/pending`, the specification's section Pipeline and latencies). With up to 18 lists on each of the six faces, the evict arbiter's preference for blocked and urgent faces keeps each face's reader at the rate it has alone.
* One rate of the lockstep sweep on 8729d77 is slower than on 9116cdc, the commit before the free-line and blocked-flag changes: with every append a miss on all six faces and blocks of 8 by 8 tiles, 10.001 cycles per entry per face against 9.882 at `SKEW_DEPTH` 4 and 16 (from the line fills of the sweep; 6 by 6 and 16 by 16 blocks give 9.906 and 9.876 against 9.966 and 10.019). The specification's range for these streams, 9.9 to 10.0, holds. An urgent flag from the counts of full and free lines (bc399db) gave 9.885 and removed the two waits below, but its cells raised the starting utilization to 54.76%, over the floorplan check's 53% +/- 1; the flag rules tried on the way are listed in the commit messages of bc399db and 8729d77.
* In the stream of the run `lockstep_first_shortage`, each pass still has two 4-cycle intervals at triangles 87 and 93, which 9116cdc does not have: the urgent flag rises only once a face is down to one free line, one rollover before it runs out, and in the first waves of a pass that is too late. Both lie before triangle 120, from which the run measures 3.000 cycles per triangle.
* While the reader holds a line that is already free (the second to fourth word of an eviction), a miss takes a victim as if no line were free, even when other lines are free, and closes an open list early. 9116cdc took a victim only when no line outside the reader was free. Among the streams that the bench measures, the run `miss_during_eviction` is where this happens most; it gives 18.646 cycles per triangle on 8729d77 and 18.648 on the RTL of 9116cdc with the same testbench. This was found by reading the RTL.
* A face that is neither blocked nor urgent waits at the evict arbiter while other faces with either flag have staged lines. A face is urgent, once it has been down to one free line in a pass, whenever one of its open lines is one entry from full, which in a stream of scattered appends can be much of the pass; neither flag covers the terminators at the end of a pass, so the flush is not slowed, but no run measures the longest wait of a face without a flag in a data stream, and the testbench's bound on eviction order is checked only in the end-of-pass sweep. This was found by reading the RTL.
* In r25 the latest `core_clk` register at SS, `u_intake.slot_q[1]`, is an ungated register behind the two delay buffers with which the tree builder balanced the register tree against the gate copies, and it lies 30.3 ps after the mean arrival of the port registers, 0.3 ps over the specification's 30 ps (`signoff/pending`). The port budgets and the sign-off's port skew limit are met.
* Mutant 101 of the sign-off's draw, which lets the reader of face -Z start an eviction while an append that needs the reader is pending, survives. Since row R3-5 no link waits for a spare, so such an append always starts its rollover in place at once and takes the reader; all the mutant still changes is the round-robin pointer over that face's lines waiting to leave, and so the order of its line writes, which the interface leaves free. No test at the ports can catch it without holding the block to an order that the interface does not give. This was found by reading the RTL, not proved formally.
* The bench runs took 75 s in all in the function sign-off of 0e0686a, with the layout flow running beside it (48 s for 4429875 on a quieter machine), over the 40 s that the sign-off notes as the point where gate simulation and mutants become slow.
* The status snapshot check is a checker bound into `status_sync` (`make snapshot-hold`, in CI and `make signoff`), since the sign-off's bench may not reach inside the design. Its edges after a fabric reset assume synchronizers that resolve at the first edge; the interface gives the allowance for late resolution, which no run exercises.
* Setup at SS (+0.6 ps, at the enable of a write combiner's tail clock gate) and hold at FF (+1.7 ps) are met by small margins, and the column ports keep 7.8 ps of hold at FF with the views. Flat timing of a chip with the macro's netlist can read hold inside the macro a few ps worse than the block's own timing, more than the 1.7 ps; no flat timing was run.
* Each ECO round routes the whole layout again, which moves setup by up to 16 ps either way (r22: +0.2 ps on the extraction before round 0's routing, -15.7 ps after it, -8.3 ps after round 1's; r25: -34.9 ps on round 0's extraction, -4.0 ps after round 1), so the flavour-swap stage has to close what routing leaves.
* On VSS the drop (17.45 mV) takes all but 0.05 mV of the macro's 17.5 mV share of the power feed's budget.
* The LEF's obstructions stop 0.295 um short of the east edge, because `write_abstract_lef` covers only the occupied area.
* The second spot that r12's router could not clear, at the east strip's west edge among pass-through placement buffers, was never explained; the routers of r14, r16, r22, r24 and r25 converged without it.

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It starts `signoff run --only lock,design,bench,coverage,mutants` in the background, and beside the flow the reference model's self-checks, a regeneration of the bench cases, a four-state reset simulation in Icarus (no output unknown once the resets have acted, and `scan_out` 0, as the RTL ties it, at every sample) and every bench run with the status snapshot checker bound in (`make snapshot-hold`). The flow stops after global placement (step `flow_global`), where the scan chains are stitched, and `signoff run --early` works on that database while the flow goes on through resizing (`flow_resize`) and detailed placement (`flow_place`). Detailed placement leaves the netlist as it is, so the scan shift through every chain (`scan_check`) is simulated on the resized netlist meanwhile, and `scan_placed` holds the placed netlist and chain map to the ones simulated, simulating again only when either differs. On the placed database the placed checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, placed WNS within 5% of the period), the floorplan and scan check and the SLVT share run side by side, with pinned thread counts. Each step keeps its own log in `build/ci`, a step that cannot run because the flow failed counts as failed, and the run ends with a line `N passed, N failed`. CI took 1,364 s on commit 1765608, when the early run still waited for detailed placement. Dry runs of `.ci/run` from clean clones with an empty HOME ended `13 passed, 0 failed` in 857 s (commit 1a2cb4c, beside a sign-off run and a flow run), in 703 s (commit a9e22f0, with the machine otherwise idle but for its first three minutes) and in 724 s (commit 1ffa761, with `core_clk` at mid-height, on an idle machine); the flow through global placement took 650, 533 and 551 s of them. A dry run of commit e1371e7 ended `14 passed, 0 failed` in 2,134 s, beside the detailed placement, tree and global routing of a layout run (its flow through global placement took 1,624 s).

The whole sign-off is

    make signoff

It builds the variant `base` from synthesis to GDS, runs the post-route ECO stage (`make eco`, variant `base_eco`: rounds of slew and load repair on the extracted layout, hold repair only where it misses hold, to a margin of 5 ps in the first round and 10 ps in later ones, and a bounded setup repair in the first round, each round in a session of its own that routes the whole layout again from the global routes and writes its database before any extraction, until a round finds hold, slew and load met or the fourth round stops with an error) and the flavour-swap stage (`make eco-vt`, variant `base_vt`: cells on paths within 2 ps of missing setup take the SLVT flavour of the same layout, which needs no routing), then the hand-off views (`make views`: late and early Liberty at SS, TT and FF, each corner in a session of its own, LEF, pin table, netlist, SDC, SPEF and GDS into `build/views/base_vt/`) and their arcs against the routed timing (`make views-check`), then `signoff run --record` on every group in both modes at SS, TT and FF (into `build/signoff_final/`), whose `rebuilt` group holds the committed views to the built ones, and the project's own checks on the final layout: scan shift through every chain, the four-state reset simulation, the bench with the status snapshot checker (`make snapshot-hold`) and at both clocks near 10 ns (`make bench-slow-clocks`), clock insertion, skew and clock-pin slew at each corner (`make clock-report`), the SLVT share, the floorplan check (utilization, keep-outs, pin sides and north-south pin alignment, macro orientation, chains, routing layers) and the four-high column timed with the committed views (`make column-timing`). `make views-commit` copies the built views into `views/` for a commit. In r24 the whole call took 3 hours 10 minutes on this machine from an empty build folder: the flow 2 hours 8 minutes (synthesis to the clock tree 20 minutes, global routing with its repair 25, detailed routing 23 on 14 threads with a peak of 22 GB, the ECO stage with two detailed routings and its GDS 53, the flavour swap and its GDS 6), the views 5 minutes and their check 2 (about 7.5 since it times every load of the tables), the `signoff` command 51 minutes, whose `rtl` comparison ends last, and the other checks 5. `FLOW_VARIANT=name` runs it on another variant. Every call of the flow first dates the tracked files by the commit that last changed them (`scripts/restamp.py`) and then removes each stage result that is older than its hook scripts, configuration or constraints (`scripts/stale_stages.py`), which the flow itself does not follow, so a new checkout with a kept `build/` reuses each stage whose inputs have not changed in content. The cell list and thread counts that flow/flow.mk passes on make's command line are not followed: a change there needs `make flow-clean`. `make record` renews `runs/signoff.csv` from a whole run. Open misses stand in `signoff/pending`.

Other targets: `make model` runs the two Murphi models of the list protocol (needs the Debian package rumur, outside CI), `make lint`, `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`, `make eco`, `make eco-vt`, `make power-sources` (feed points for the drop analysis), `make picture ODB=... PNG=...`, and the negative runs of the project's checks (`make scan-check-negative`, `four-state-negative`, `views-check-negative`, `column-timing-negative`, `pin-table-negative`), each of which passes only when its check fails on a deliberately broken input. `FLOW_VARIANT=name` keeps a run's results apart.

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
| doc/ | specification (with power feed), interface, integration notes, design review, list protocol |
| views/ | the committed hand-off views: abstract LEF, late and early Liberty at SS, TT and FF, pin table (made by `make views`) |
| runs/ | run table, run records, layout pictures and the sign-off record |

