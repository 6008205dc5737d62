Run r28: urgent faces at the evict arbiter, a new layout from synthesis
=======================================================================

Run r28 builds the layout of the RTL with the whole of row R3-5 of the design
review from synthesis: the allocator's grant to every face that asks (commit
ce7c11a, laid out alone in r27) and the evict arbiter's preference for urgent
faces (commits 003285a and 44a847f).

Cause and fix
-------------

With 18 lists on each of the six faces, one triangle per face with the faces
in turn, every face receives one entry per cycle and fills its 18 lines in
the same walk, every eighth walk of the face, the faces' walks three cycles
apart. A face has 14 free lines when its wave of 18 rollovers begins, so its
reader must free four lines within the wave. The reader reads a closed line
in four cycles and starts the next read only once its staging register has
been taken. With the six waves overlapping, the round-robin arbiter took each
face's staged line about every sixth cycle, and the last rollovers of a wave
found no free line.

A write combiner is now urgent while one of its open lines is full at its
next append and its reader holds a line behind the staging register, and
the arbiter picks round robin among urgent faces whenever one of them has a
staged line. Two exceptions came from runs of the lockstep sweep with the
first form (below). Without them, the flush of the stream in turn took 640
cycles more, because faces stayed urgent through their terminators and
drained one after another, and 32 lists in turn ran at 1.582 cycles per entry
against 1.556, because with every line open the urgent faces are those whose
rollovers go in place and gain nothing. A line freed from its third read on
(in place of after its last read) was tried with the first form and changed
no rate, so it was left out.

The first form, commit 003285a, made a face urgent while its open lines that
the next append would fill outnumbered its free lines, with two 32-bit counts
in each combiner. Its rates were as good or better than the final form's
except at 20 and 25 lists, but in r28's first start synthesis grew by 229
um2 (cells 13,345.8 um2 against r27's 13,116.8), and the starting
utilization of the frozen outline rose to 54.53%, outside the floorplan
check's 53% +/- 1 (the CI dry run of cd56f72 failed on it). A synthesis of
the form without counts and without the reader condition gave 13,151.0 um2
(53.91%). Commit 44a847f is the final form.

Before and after on the testbench
---------------------------------

Verilator builds of the testbench on the RTL of 0aa3f51 (before) and of
44a847f, lockstep run with ``+sweep +watchdog_ns=4000000``, in cycles per
entry per face from the line fills (and at intake where it differs):

.. list-table::
   :header-rows: 1

   * - stream
     - 0aa3f51, depth 4
     - 44a847f, depth 4
     - 0aa3f51, depth 16
     - 44a847f, depth 16
   * - 18 lists on each face in turn (``+test=lockstep_in_turn``)
     - ``BENCH FAIL``: 1.014, 1.015 at intake
     - 1.000
     - 1.002, 1.000 at intake
     - 1.000
   * - 20 lists on each face in turn
     - 1.130, 1.136 at intake
     - 1.076, 1.081 at intake
     - 1.082, 1.047 at intake
     - 1.096, 1.041 at intake
   * - 32 lists on each face in turn
     - 1.556
     - 1.556
     - 1.556
     - 1.556
   * - 9 lists on each face, corner pairs, 200 triangles
     - 1.000
     - 1.001, 1.000 at intake
     - 1.000, 0.994 at intake
     - 1.001, 0.994 at intake
   * - 25 lists on each face, corner pairs
     - 1.388
     - 1.322
     - 1.388
     - 1.316
   * - 36, 64 and 256 lists on each face, corner pairs
     - 10.219, 10.123, 10.030
     - 9.966, 9.882, 10.019
     - 10.219, 10.123, 10.030
     - 9.966, 9.882, 10.019
   * - one face, 20 to 32 lists, and every other stream at one entry per cycle
     - unchanged
     - unchanged
     - unchanged
     - unchanged

At depth 16 the stream with 20 lists in turn takes fewer cycles per triangle
at intake (1.041 against 1.047) but its line fills come 1.3% further apart
over the window (1.096 against 1.082). The sweep's stream of 9 lists per face
from corner pairs reads 1.001 from the line fills at both depths where it
read 1.000, with the same intake rate; the lockstep run's longer stream of
the same triangles (420 triangles, window 120 to 419) gives 1.000 on both.
The first form (003285a) gave 1.000 there, 1.096 at 20 lists in turn, 1.388
at 25 from corner pairs, and 10.076, 9.974 and 9.876 beyond 32.

The bench's own runs, ``signoff run --only lock,design,bench``, passed on
44a847f with ``+test=lockstep_in_turn`` added to the run
``line_pressure,lockstep`` (the sign-off allows 12 runs, and a 13th failed
the design group).

The function sign-off of 44a847f (``signoff run -j 6`` of lock, design,
bench, coverage and mutants) passed with two survivors: mutant 101 as before
(``reserve stuck at 0 in '~reserve', in the logic of
u_pair2.u_face_odd.u_combiner.start_evicting``), which only moves the
round-robin pointer over the face's lines waiting to leave, as the README
explains, and mutant 8 (``u_axi.g_pending[9].address_q[10] stuck at 0``).
With the arbiter's new line order the bus-error run's 48 rounds reported 822
of the 864 address bit values over the 16 window positions, and none was bit
10 at 1 in position 9. Commit 59011fa runs 96 rounds, which report all 864
(5.4 s against 2.6 s), and fails the run when a value is missing; the mutant
then fails at round 73 (``BENCH FAIL error on write 42: register 0x030 reads
0x5555a900, expected 0x5555ad00``), and ``+rounds=48`` fails on the good
design with ``only 822 of 864 address bit values reported in 48 rounds``.
The function sign-off of 59011fa passed: bench runs of 58 s in all, 99.69%
of lines and 99.05% of branches covered, 30 of 30 and 19 of 20 mutants
caught (101 survives).

Flow
----

The first start, of 003285a from a clean clone with an empty build folder at
16:56, stopped in the tree stage after 15 minutes. Two leaves lay below the
balancing window, and the balancing delayed each with all its loads:

.. code-block:: text

   clock balance: round 1, core_clk latest 322.0 ps, 2 leaf nets below 262.0 ps
   clock balance: round 2, core_clk latest 344.1 ps, 717 leaf nets below 284.1 ps
   clock balance: round 3, core_clk latest 366.1 ps, 2180 leaf nets below 306.1 ps
   ...
   Error: cts.tcl, 90 clock balance: leaf nets below the window: clock_delay_2947_net (321.8 to 322.7 ps), ...

Commit ebcb32d moves only the registers of such a leaf behind its delay
buffer and logs each one. The second start, from the tree stage on the kept
placement, then balanced in two rounds:

.. code-block:: text

   clock balance: round 1, core_clk latest 322.0 ps, 2 leaf nets below 262.0 ps
   clock balance: registers of clknet_leaf_49_core_clk_regs delayed, 1 other cells left on it
   clock balance: registers of clknet_2_0_0_core_clk_regs delayed, 13 other cells left on it
   clock balance: round 2, core_clk latest 312.7 ps, 1 leaf nets below 252.7 ps
   clock balance: registers of clock_delay_49_net delayed, 0 other cells left on it
   clock balance: round 3, core_clk latest 312.7 ps, 0 leaf nets below 252.7 ps

The CI dry run of cd56f72 failed the floorplan check on the starting
utilization (54.53%), so the second start was stopped in global routing and
the RTL changed to the final form (44a847f). The third start, of 44a847f
from synthesis in the same build folder, began at 18:43:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis and floorplan
     - cells 13,156.8 um2, macros 3,792.1 um2, core 31,430.7 um2: starting
       utilization 53.93% (r27: 53.77%)
   * - tree, done at 19:31
     - latest core_clk register 319.4 ps, no leaf below the window; -56.7 ps
       and 717 endpoints under 0 after the bounded repair (r27: -33.0 ps,
       360), 2,020 hold buffers
   * - global route, done at 20:37
     - no overflow; -12.2 ps and 49 endpoints under 0 after its repair
       (r27: -2.5 ps, 7), 2,282 hold buffers
   * - detailed route
     - started at 20:42; that start ended with its session before the stage
       ended

The build folder of the third start was lost with the machine. A fourth
start of 44a847f from synthesis, in a clean clone with an empty build folder
on a new machine, began at 14:23 on 30 December: the same starting
utilization (cells 13,156.8 um2, 53.93%), 2,020 hold buffers after the tree
and 2,282 after global routing, detailed routing done at 15:42 (26 minutes
on 14 threads, 22 GB at its peak, 38,098 violations in the first pass and 0
after the sixth). Its ECO stage stopped at 17:09:

.. code-block:: text

   eco: round 1 on the routed layout, setup -16.8 ps, hold -0.2 ps, 12 pins over the slew limit, 0 over the load limit
   eco: round 2 on the routed layout, setup -16.9 ps, hold -1.1 ps, 2 pins over the slew limit, 0 over the load limit
   eco: round 3 on the routed layout, setup -12.9 ps, hold -0.6 ps, 0 pins over the slew limit, 0 over the load limit
   Error: eco_round.tcl, 187 eco: hold -0.6 ps, 0 slew and 0 load misses remain after 3 routed repairs

Each round repaired hold to its 5 ps margin (42 endpoints in round 1, 26 in
round 2), and each routing of the whole layout left a few new misses. Commit
f685517 keeps 10 ps in the rounds after the first and allows a fourth. The
RTL changed again for the uneven corner pairs (commits 9725c09 and 9690938),
so r28 was not taken further; its flavour swap, views and ``make signoff``
did not run. Run r29 lays out the new RTL (runs/r29_free_lines.rst). The CI dry run of 3d538db from a clean clone with an empty HOME, beside
the flow, ended ``14 passed, 0 failed`` (the floorplan check among them).
