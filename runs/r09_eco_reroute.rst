Run r09: ECO stage on r08's layout, routed again from the global routes
=========================================================================

Variant ``d13_eco`` is the ECO stage (``make eco FLOW_VARIANT=d13``, flow of
commit bf4ec0c) on the routed layout of r08 (``d13``). The stage reads the
routed database, extracts it with OpenRCX, repairs slew, setup and hold on
that extraction, legalizes only the new and resized cells, updates the global
routes of the nets it touched, and routes the layout in detail again. Its
final report and GDS follow (``do-6_report do-gds``).

Repair on the extraction
------------------------

The stage's own timing of the routed layout equalled the sign-off figures of
r08: setup -34.4 ps at the slow corner with a total of -1,187.7 ps, hold
-44.4 ps at the fast corner.

.. code-block:: text

   eco: start
   worst slack max -34.4
   worst slack min -44.4
   tns max -1187.7
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO RSZ-0094] Found 165 endpoints with setup violations.
       final |       0 |      74 |        0 |      0 |     3 |    +0.0% |   -3.438 |   -23927.0 |       -9.0 |      4 | u_pair2.u_face_even.u_combiner.u_cg_tail.u_icg/ENA
   [INFO RSZ-0051] Resized 74 instances: 11 up, 0 up match, 0 down, 63 VT
   [INFO RSZ-0046] Found 1113 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1106 hold buffers.
   eco: 1182 cells new, moved or resized, 2416 nets to route again

The setup repair stopped at its bound of 60 moves with 4 endpoints at up to
-3.4 ps, and hold repair (5 ps margin at the fast corner) inserted 1,106
buffers.

Detailed routing of the ECO
---------------------------

The first try kept the routed wires and left only the 2,416 touched nets
unrouted, as the ECO stage had done before. The router's first pass counted
0 violations at 20% of its windows and 1,757,887 at 30%, with 46.5 GB in use
on a machine of 47 GB, and the run was stopped. r07's ECO and r08's trial of
the incremental mode had ended the same way. On a small design (gcd) the same
sequence, with ten buffers inserted, routed normally (58 violations after the
first pass, and 49 when the unchanged layout was routed again), so the cause lies in this layout; it was
not found. The ECO stage now takes the wires of every signal net off after
the incremental global route, and the router routes the whole layout from the
global routes, as the main route did.

.. list-table::
   :header-rows: 1

   * - iteration
     - r08, main route
     - r09, ECO
   * - 0
     - 45,138 in 37 min
     - 45,391 in 39 min
   * - 1
     - 7,626 in 59 min
     - 7,846 in 63 min
   * - 2
     - 6,121 in 46 min
     - 6,632 in 49 min
   * - 3
     - 296 in 27 min
     - 297 in 32 min
   * - 4
     - 28 in 7 min
     - 13 in 7 min
   * - 5
     - 0 in 3 min
     - 3 in 4 min
   * - 6
     -
     - 3 in 4 min
   * - 7
     -
     - 0 in 8 min

The ECO's routing converged in iteration 7 after 3 h 26 min on 12 threads.
The last three violations (a short on M4, a cut spacing on V4 and a spacing on
M5) took two more iterations than r08 needed. The final report and the GDS
followed (about 10 minutes).

The router's process held the repair's timing data and the global router as
well, and reached 45.0 GB in iteration 1, against 40.4 GB for r08's route in a
process of its own. A 16 GB swap file was added to the machine for the run; it
is not part of the flow.

Sign-off of r09
---------------

``make signoff FLOW_VARIANT=d13`` ran from a clean clone of commit bf4ec0c
whose ``build/`` was a link to the kept build folder. Every flow stage through
the ECO was found up to date by content (20 s), and the script then ran
``signoff run signoff/ettringite_bin.toml -D variant=d13_eco -j 8 --record``
(every group, both modes, SS, TT and FF; 53 minutes) and the project's checks.
The clone lies outside the work folder, so the ``lock`` group had no locked
copy to compare (N/A); the same commit's limits pass ``lock`` in the work
checkout. Excerpts:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 825 s
           fail slew/func/SS: 5 pins over; worst input140/A 0.3887 ns (at most 0.32), wire18324/Y 0.3844 ns (at most 0.32)
   FAIL  slack        35 of 37 items passed, 827 s
           fail pending/hold/*: nothing fails under the pending row ettringite_bin:slack:hold/*: remove the row
           fail setup/func/SS: -0.029259 ns (at least 0), l2_return_in[137] to u_l2_stage.q[137]$_DFF_P_/D; 20 of 42345 endpoints miss, by 0.1498 ns in all
   PASS  drc          3 of 3 items passed, 1020 s
   PASS  gatesim      24 of 24 items passed, 1021 s
   PASS  ir           2 of 2 items passed, 1180 s
   OPEN  clocks       14 of 16 items passed, 2066 s
           fail slew/func/TT: 125.12 ps (at most 60), u_pair2.u_face_odd.u_combiner.g_line[13].segment[26]$_DFF_P_/CLK; 39 of 20342 pins over
   PASS  routing      6 of 6 items passed, 2233 s
   PASS  rtl          6 of 6 items passed, 3147 s
   SIGNOFF FAIL ettringite_bin (not signed off): 24 passed; failed: slack; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Hold is met at every corner (worst +1.3 ps), so the pending row for hold no
longer matched anything and the slack group failed on it; the row is removed.
The drop was 2.34% on VDD and 2.48% on VSS at 95.8 mW, and the drc group ran
the deck on 69 of 345 windows, drawn by the tool.

The worst setup path enters at the pass-through input ``l2_return_in[137]``,
whose wire to the input buffer now carries ``wire18324``, an HB1xp67 in RVT
that took 193 ps with a 384 ps edge. The ECO's ``repair_design`` inserted it:
``flow/eco.tcl`` does not apply the flow's list of excluded cells
(``set_dont_use``), so its repair could take RVT and the weak xp cells, and
all 1,106 hold buffers are HB4xp67 in RVT. The hold buffers do their job;
the wire buffer caused r09's worst setup path and two of its five slew misses (the
other three, up to 321.4 ps, are internal pins that r10 keeps). The
script is left as it ran, since a change would redo the 3.5-hour stage of the
kept databases, and the next ECO run gets the list.

The project's checks of ``make signoff`` on r09 (the whole script took 70 minutes and ended
``7 passed, 3 failed``: signoff, clock_tree, views_check):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make scan-check``)
     - PASS, 221 s
   * - four-state reset
     - PASS
   * - clock report (``make clock-report``)
     - FAIL: insertion 457.2 ps SS, 377.7 ps TT, 336.4 ps FF; skew 109.4, 102.0 and 97.3 ps; worst clock-pin slew 125.9 ps at SS
   * - SLVT share
     - PASS, 11.92% (84,021 LVT, 1,107 RVT, 11,525 SLVT)
   * - floorplan check
     - PASS
   * - views, views check, column timing
     - views made at SS, TT and FF (328 s); views check FAIL only on the min clock-to-output arcs (up to 409.3 ps at SS, 293.6 at TT, 225.9 at FF, on ahb_hrdata), with setup, hold and clock-tree arcs equal and max clock-to-output within 3.6 ps; column timing PASS at SS, TT and FF (setup chain 262.5 ps at SS, hold chain 112.3 ps at FF, ports 62.3 and 17.1 ps)

Run r10: flavour swaps
----------------------

Variant ``d13_vt`` is the flavour-swap stage (``make eco-vt FLOW_VARIANT=d13``,
``flow/eco_vt.tcl``, commit 5013396) on r09's final layout. It reads the
layout with r09's final extraction, and in rounds swaps every cell on a path
that misses setup at the slow corner to the SLVT flavour of the same cell,
which has the same layout, so no wire changes. A swapped cell that then lies
on a path missing hold is taken back. The final report and GDS follow.

.. code-block:: text

   eco vt: start
   worst slack max -29.2
   worst slack min 1.2
   tns max -149.4
   eco vt: round 1, 20 endpoints under 0, 75 cells to SLVT
   eco vt: round 2, 6 endpoints under 0, 3 cells to SLVT
   eco vt: round 3, 6 endpoints under 0, 4 cells to SLVT
   eco vt: round 4, 6 endpoints under 0, 15 cells to SLVT
   eco vt: round 5, 5 endpoints under 0, 0 cells to SLVT
   eco vt: 96 cells to SLVT in all, 1 taken back for hold
   eco vt: end
   worst slack max -9.5
   worst slack min 0.8
   tns max -34.0

The five endpoints left (-9.5 to -2.4 ps: ``evicting_q[1]`` and ``[30]`` of
the pair-2 odd face, the ``u_cg_tail`` and ``u_cg_skid`` clock-gate enables,
``tail_req_tile[7]`` of the pair-1 odd face) have only SLVT cells on their
paths. A first try without the hold check ended at -0.1 ps of hold.

``make signoff FLOW_VARIANT=d13`` then ran from a clean clone of commit 4531e96
(the stage and ``make signoff`` writing the whole run to
``build/signoff_final/d13_vt``). The flow, the ECO and the flavour-swap stage
were up to date (17 s), and ``signoff run ... -D variant=d13_vt -j 8 --record``
took 53 minutes. ``runs/signoff.csv`` holds its figures (setup -0.009479 ns,
hold +0.000834 ns, 95.76 mW). Excerpts:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 675 s
           fail slew/func/SS: 3 pins over; worst _109052_/B1 0.3214 ns (at most 0.32), _108623_/A2 0.3212 ns (at most 0.32)
   FAIL  slack        35 of 37 items passed, 679 s
           fail pending/hold/*: nothing fails under the pending row ettringite_bin:slack:hold/*: remove the row
           fail setup/func/SS: -0.009479 ns (at least 0), u_pair2.u_face_odd.u_combiner.s1_tile_q[6]$_DFF_P_/QN to u_pair2.u_face_odd.u_combiner.evicting_q[1]$_SDFFE_PP0P_/D; 5 of 42345 endpoints miss, by 0.03398 ns in all
   PASS  ir           2 of 2 items passed, 835 s
   PASS  drc          3 of 3 items passed, 907 s
   OPEN  clocks       14 of 16 items passed, 1806 s
           fail slew/func/TT: 125.12 ps (at most 60), u_pair2.u_face_odd.u_combiner.g_line[13].segment[26]$_DFF_P_/CLK; 39 of 20342 pins over
   PASS  routing      6 of 6 items passed, 2154 s
   PASS  rtl          6 of 6 items passed, 3038 s
   SIGNOFF FAIL ettringite_bin (not signed off): 24 passed; failed: slack; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off's setup figure equals the stage's own (-9.5 ps on 5 endpoints), hold
is met, and of r09's five slew pins the two at the wire buffer are gone. The
pending list of the clone still held the hold row, which no longer matched, so
slack failed on it instead of staying open; the row is removed. With the
renewed list, ``signoff run --only slack,electrical -D variant=d13_vt`` (own
folder) ends with both groups OPEN, every miss matched by a row.

The project's checks of ``make signoff`` on r10 (68 minutes in all, ``7
passed, 3 failed``: signoff, clock_tree, views_check):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS, 214 s
   * - four-state reset
     - PASS
   * - clock report
     - FAIL, equal to r09 (the swap leaves the tree alone): insertion 457.2 ps SS, 377.7 ps TT; skew 109.4 and 102.0 ps
   * - SLVT share
     - PASS, 12.02% (83,930 LVT, 1,102 RVT, 11,621 SLVT)
   * - floorplan check
     - PASS
   * - views, views check, column timing
     - views at SS, TT and FF (326 s); views check FAIL only on the min clock-to-output arcs (409.3, 293.6 and 225.9 ps); column timing PASS (setup chain 266.0 ps at SS, hold chain 112.3 ps at FF, ports 68.6 and 17.1 ps)

The ECO's list of excluded cells
--------------------------------

``flow/eco.tcl`` now applies the flow's ``set_dont_use`` before its repair
(after r10). Its repair part alone, run on r08's layout in a scratch variant
and stopped before legalization, inserted 1,344 BUFx2 hold buffers in LVT
(instead of 1,106 HB4xp67 in RVT), three BUFx2 in SLVT and one BUFx12 as wire
buffers, and ended at -3.4 ps of setup and +5.0 ps of hold on its own timing.
It has not been routed, and r09 and r10 were made by the script before the
change.

Clock tree: experiments at the tree stage
-----------------------------------------

r08's clock report failed on insertion (457.0 ps at SS) and skew (109.0 ps).
The global-route estimate of the clock (``estimate_parasitics
-global_routing``, the clock report's script otherwise unchanged) shows what
resistance-aware global routing does to r08's tree, and what changing the tree
would do. None of these variants was routed in detail.

.. list-table::
   :header-rows: 1

   * - figure, core clock
     - ``d13`` (r08's global route)
     - ``d13ra`` (resistance-aware)
     - ``x1`` (``d13ra`` with gate clusters of 10)
   * - insertion, SS
     - 489.8 ps
     - 391.8 ps
     - 394.1 ps
   * - skew, SS
     - 135.5 ps
     - 66.5 ps
     - 82.0 ps
   * - register mean, SS
     - 396.1 ps
     - 368.2 ps
     - 355.5 ps
   * - worst clock-pin slew, SS
     - 172.2 ps
     - 47.8 ps
     - 47.5 ps
   * - insertion, TT
     - 406.7 ps
     - 315.2 ps
     - 315.0 ps
   * - skew, TT
     - 121.3 ps
     - 55.2 ps
     - 68.1 ps

The estimate of ``d13`` lies 32.8 ps above r08's routed and extracted
insertion at SS (457.0 ps). With resistance-aware layer assignment the leaves
move to M4 to M7 and the estimate of insertion, skew and slew falls by 98 ps,
69 ps and 124 ps at SS; at TT the report passes. Insertion at SS stays over
350 ps.

The tree builder balances every register to its longest branch. On ``d13``'s
placement it builds six buffer levels from the root to each clock gate, and two
or three below each gate, also for gates with four registers. Runs of the tree
builder alone (placement estimate, no entry buffer, so about 60 ps above the
flow's figures at this stage) tried to shorten the longest branch:

.. list-table::
   :header-rows: 1

   * - tree at SS, placement estimate
     - latest register
     - register mean
   * - as in the flow
     - 474.3 ps
     - 448.8 ps
   * - gate clusters of 20 within 80 um
     - 478.6 ps
     - 432.2 ps
   * - the builder's 76 delay buffers taken out
     - 485.7 ps
     - 426.6 ps
   * - and gates with up to 48 registers driving them directly (ICGx8DC)
     - 490.0 ps
     - 406.9 ps
   * - and larger gates through one level of buffers, one per 24 registers
     - 486.8 ps
     - 401.9 ps
   * - gates flattened as in the last row (up to 40 direct, larger ones through
       one level), the builder's delay buffers kept
     - 474.3 ps
     - 422.7 ps
   * - gates flattened, larger ones through buffers for up to 40 registers each,
       delay buffers out
     - 460.2 ps
     - 398.7 ps

The mean falls by up to 50 ps, but the latest register moves much less. Its
path runs through the gate of the combiner's stage registers (291 registers).
Driving 16 buffers, that gate's ICGx8DC saw 65.4 fF with a 95 ps edge and the
buffer behind it took 74.9 ps; with 8 buffers of up to 40 registers, 41.8 fF,
a 63 ps edge and 58.3 ps. With the delay buffers kept, the builder's balance to
its old latest branch holds the latest register where it was. The gate still
sits behind six buffer levels of the tree. Next steps for the tree, to be
judged at global route: gates drive their registers directly or through one
level of a few buffers, the builder's delay buffers come out and the window
balances instead, and the largest gates hang from an earlier level of the tree,
with resistance-aware global routing. The entry wire from the west edge to the
root (137 um, 40 ps routed in r08) gained only 4 ps in the estimate when the
entry buffer moved to mid-height.

Rebuild from synthesis
----------------------

After r10, ``make grt FLOW_VARIANT=base`` rebuilt the layout from synthesis with
the flow of commit 4700ff4 on 6 threads. Its synthesized netlist
(``1_2_yosys.v``), floorplan, placement and clock-tree databases
(``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``) have the same SHA-1 as
those of ``d13``, so r08 to r10 rest on what the committed flow builds up to
the clock tree. Its global-route database (``5_1_grt.odb``, 20 minutes) has the
same SHA-1 as that of ``d13ra``, the resistance-aware global route of ``d13``'s
tree in the table above, so the next routed layout starts from there.
