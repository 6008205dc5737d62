Run r29: lines free from their first read word, blocked and urgent faces
=========================================================================

Run r29 builds the layout of row R3-5 of the design review as it now stands
from synthesis, with the allocator's grant to every face that asks (ce7c11a),
the urgent faces at the evict arbiter (003285a, 44a847f), lines that are free
from their first read word (9725c09, 4429875) and blocked faces ahead of
urgent ones (9690938). Its first start was of 9690938, its second of
4429875. The ECO stage runs with commit f685517's margins.

Cause and fix
-------------

Corner pairs of triangle A, (10, 3.46, 7.25), (5.93, 10, 5.45),
(7.19, 2.96, 10), and its negation put 18 lists on +X, -X, +Z and -Z and 16
on +Y and -Y, and every face receives 9 entries per triangle, so one entry
per face per cycle is 9.0 cycles per triangle. On 9116cdc (RTL of 44a847f)
the bench's new run ``lockstep_bursts`` gave, at ``SKEW_DEPTH`` 4, 9.0000 in
one stream of 420 triangles, 9.0455 in 12 bursts of 60 (worst burst 9.1136)
and 9.0124 in 8 bursts of 200 (worst 9.0272); at ``SKEW_DEPTH`` 16, 9.0068,
9.0682 (worst 9.2500) and 9.0270 (worst 9.0405).

A print of every append that waited showed each wait at the last rollover of
an 18-list wave: no free line, and the reader one or two words into its
fourth line of the wave. A face has 14 free lines when a wave of 18
rollovers begins, so its reader must free four within the wave, and a line
became free only after its last word was read. The urgent flag of 44a847f
needed a line held behind the staging register, so the arbiter served the
face only once its reader had already stopped.

- A line being evicted is free from the cycle after its first word is read.
  A rollover writes the new segment's word 0 first and at most one entry per
  cycle after it, so every write follows the read of its word. A list that
  resumes mid-segment on a miss can write word 3 two cycles after it opens,
  so no line opens on a miss while the second word of a line being evicted
  is read (9725c09; from the reader's registers alone since 4429875).
- A face is urgent while an open line is one entry from full, once it has
  found no free line at a rollover in the pass (9725c09), and blocked while
  such a line finds no free line now; the arbiter serves blocked faces first,
  then urgent ones (9690938).

Trials, each with the bench of 9725c09 built by Verilator and the burst check
reporting only, at ``SKEW_DEPTH`` 4 unless named:

.. list-table::
   :header-rows: 1

   * - form
     - 12 bursts of 60
     - 8 bursts of 200
     - 25 lists, corner pairs
   * - the new urgent flag alone
     - 9.0331
     - 9.0085
     - 1.383
   * - free from the first read word, 44a847f's flag
     - 9.0269
     - 9.0070
     - 1.323
   * - free from the third read word, new flag
     - 9.0145
     - 9.0039
     -
   * - free from the first read word, new flag (9725c09)
     - 9.0000
     - 9.0000
     - 1.373
   * - 9725c09 with 44a847f's flag served first
     - 9.0145
     - 9.0039
     - 1.306
   * - 9725c09 with blocked faces served first (9690938)
     - 9.0000
     - 9.0000
     - 1.328

A lookahead of lines arriving in staging at the arbiter was tried as well
and gave 9.0145 and 9.0039 without the early free. Synthesis of 9725c09 gave
13,181.8 um2 of cells, a starting utilization of 54.004%, just outside the
floorplan check's 53% +/- 1; 9690938 gives 13,151.3 um2 (53.91%).

Rates of 4429875
----------------

The bench of 4429875 built by Verilator (period 0.9433 ns), runs
``+test=lockstep_bursts +skew_depth=N``, ``+test=lockstep +sweep
+watchdog_ns=4000000`` and ``+test=lockstep_in_turn`` on copies with
``SKEW_DEPTH`` 4 and 16:

.. code-block:: text

   SKEW_DEPTH 4
   uneven corner pairs, one stream: 9.0000 cycles per triangle at intake, worst burst 9.0000
   uneven corner pairs, 12 bursts of 60: 9.0000 cycles per triangle at intake, worst burst 9.0000
   uneven corner pairs, 8 bursts of 200: 9.0000 cycles per triangle at intake, worst burst 9.0000
   +Z, 4 by 5: 21.250 cycles per triangle, 1.062 cycles per entry at intake, 1.064 from line fills
   +Z, 4 by 8: 43.625 cycles per triangle, 1.363 cycles per entry at intake, 1.377 from line fills
   six faces, 5 by 5 from corner triangles: 16.787 cycles per triangle, 1.343 cycles per entry at intake, 1.328 from line fills
   six faces, 5 by 4 in turn: 3.604 cycles per triangle, 1.081 cycles per entry at intake, 1.077 from line fills
   six faces, 8 by 4 in turn: 8.433 cycles per triangle, 1.581 cycles per entry at intake, 1.556 from line fills
   18 lists on each of six faces in turn: 3.000 cycles per triangle, 1.000 cycles per entry at intake, 1.000 from line fills
   SKEW_DEPTH 16
   uneven corner pairs, one stream: 9.0000 cycles per triangle at intake, worst burst 9.0000
   uneven corner pairs, 12 bursts of 60: 9.0000 cycles per triangle at intake, worst burst 9.0000
   uneven corner pairs, 8 bursts of 200: 9.0000 cycles per triangle at intake, worst burst 9.0000
   six faces, 5 by 5 from corner triangles: 16.600 cycles per triangle, 1.328 cycles per entry at intake, 1.328 from line fills
   six faces, 5 by 4 in turn: 3.391 cycles per triangle, 1.017 cycles per entry at intake, 1.077 from line fills

Against 9116cdc, 25 lists from corner pairs are slower (1.328 against 1.322
at depth 4 and 1.316 at 16), and 20 lists in turn at depth 4 (1.077 against
1.076); every other figure of the specification's table is the same or
faster. All twelve bench runs pass. The bench of 9690938 printed the same
lines. A print in a copy of the RTL found the guard of
the miss's open holding an open in the directed run (2,076 cycles) and in
both random runs (4,841 and 2,475), 159 times in all with the free line
being the one in the reader and the list resuming at slot 6 or 7; with the
guard taken out, those three runs stop at the line SRAM model's check of a
read and a write of one word at one edge (words 59, 127 and 107, each word
3 of its line).

Flow
----

The first start, of 9690938 from a clean clone with an empty build folder,
began at 20:11 on 30 December (``make eco-vt``). Synthesis gave cells of
13,151.3 um2 (starting utilization 53.91%). The tree stage stopped at 20:33:

.. code-block:: text

   clock balance: u_pair0.u_tails.u_ram.u_macro tried from clknet_3_3__leaf_core_clk, 233.4 ps
   clock balance: u_pair0.u_tails.u_ram.u_macro tried from clknet_3_3__leaf_core_clk with a delay buffer, 246.4 ps
   clock balance: u_pair0.u_tails.u_ram.u_macro at 246.4 ps from clknet_3_3__leaf_core_clk, outside
   Error: cts.tcl, 90 clock balance: 1 SRAM clocks outside 247.3 to 277.3 ps

Commit 8254ed7 lets an SRAM clock take a BUFx2 delay buffer as well; the
tree stage, run again on the kept placement, put that SRAM at 249.2 ps and
ended at 20:56 with -80.2 ps and 2,461 endpoints under 0 after its bounded
repair (r28: -56.7 ps, 717) and 2,051 hold buffers. A static timing of the
tree databases of r28 and r29 (placement parasitics, SS, one openroad
session each) put the worst line clock gate enable at -96.6 ps in r29
against -36.7 ps in r28, on a path from ``evicting_q`` through the free-line
pick into ``open_line``, and the tail clock gates at -113.9 against -94.1
ps. Commit 4429875 takes the free-line pick out of ``open_line``, and the
first start was stopped in global routing at 21:20.

The second start, of 4429875 from a clean clone with an empty build folder,
began at 21:21 (``make eco-vt``, then ``make views``, ``make views-commit``
and ``make signoff`` in the same clone).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis and floorplan
     - cells 13,148.5 um2, macros 3,792.1 um2: starting utilization 53.90%
   * - tree, done at 21:48
     - latest core_clk register 321.8 ps, every SRAM clock inside its window
       (257.6 to 280.2 ps); -32.0 ps and 128 endpoints under 0 after the
       bounded repair (first start: -80.2 ps, 2,461), 3,017 hold buffers
   * - global route, done at 22:24
     - no overflow; -1.0 ps and 1 endpoint under 0 after its repair, 2,241
       hold buffers
   * - detailed route, done at 22:53
     - 37,191 violations in the first pass, 0 at the end
   * - ECO stage, done at 23:30
     - round 0 on the extracted layout: setup -49.4 ps, hold -4.2 ps, 344
       cells new, moved or resized, routed again; round 1: setup -3.5 ps,
       hold +2.1 ps, no slew or load miss, so the stage ended
   * - flavour swap, GDS at 23:43
     - setup +0.3 ps, hold +2.1 ps (flow's extraction, SS and FF)
   * - views and their check
     - built at 23:51 and passed against the routed timing at every corner
       (``make signoff`` built them again: views 436 s, views-check 537 s)
   * - ``make signoff``
     - see below

Sign-off
--------

``make signoff`` of 4429875 in the same clone began at 23:51, with the views
of r29 copied into the clone's ``views/`` (``make views-commit``). Of the
``signoff`` command's groups, every one passed but ``slack``, 35 of 36
items, which fails on one output path at SS in mode func (``SIGNOFF FAIL
ettringite_bin (not signed off): 27 passed; failed: slack``, after 3,661 s):

.. code-block:: text

   Startpoint: u_l2_stage.q[88]$_DFF_P_
   Endpoint: l2_return_out[88] (output port clocked by core_clk)
                                          -0.0001   slack (VIOLATED)

The pass-through register of bit 88 of the L2 return bus misses its output
budget by 0.1 ps at SS; the flavour swap, which judged the flow's own
extraction, left +0.3 ps there or elsewhere. Hold is met at every corner
(worst +2.1 ps at FF). The groups that had passed: rebuilt, size, placement,
structure, grid, design, bench, equiv, crossings, coverage, lvs, electrical,
parasitics, corners, power, macros, ir, drc, gatesim, mutants (survivor
101 as before), exceptions, clocks, constrained, sdc, routing, rtl and goals.
The project's own checks after it passed; the call ended ``11 passed, 1
failed`` with the signoff step as the failed one. The CI dry run of b1c3d6e
from a clean clone with an empty HOME ended ``14 passed, 0 failed``.
