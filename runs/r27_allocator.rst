Run r27: chunk allocator with a grant to every face, a new layout from synthesis
=================================================================================

Run r27 builds the layout of the RTL with row R3-5 of the design review from
synthesis. Lists of several faces in lockstep reached their link slots
together and waited for the allocator's one grant per cycle once the 18
spares were taken. Commit ce7c11a lets the allocator grant every face that
asks in the same cycle, from consecutive chunks in face order, and keeps the
room left before POOL_LIMIT as a count, so that each grant's exhausted flag
is a select among compares of a register. The spare rule and the pool margin
of 18 chunks are unchanged.

Before and after on the testbench
---------------------------------

Runs of the testbench of commit 21f5731 built with Verilator, once on the
RTL of bf35973 (before the mend) and once on ce7c11a, at ``SKEW_DEPTH`` 4,
over triangles 120 to 419 of the corner streams and 150 to 599 of the
stream in turn:

.. list-table::
   :header-rows: 1

   * - case
     - earlier RTL
     - mended RTL
   * - 9 lists on each of six faces, vertices at 10 and 7 (lockstep)
     - ``BENCH FAIL 9 lists on each of six faces: 1.081 cycles per entry at
       intake``, 4.867 cycles per triangle
     - 4.500 cycles per triangle, 1.000 per entry
   * - 16 lists on each of six faces, vertices at 10 and 6 (lockstep)
     - 8.730 cycles per triangle, 1.091 per entry
     - 8.000 cycles per triangle, 1.000 per entry
   * - 18 lists on each of six faces in turn (lockstep_in_turn)
     - 3.482 cycles per triangle, 1.161 per entry
     - ``BENCH FAIL``: 3.044 cycles per triangle, 1.015 per entry at intake
       and 1.014 from the line fills, a listed miss
   * - 18 lists in turn at ``SKEW_DEPTH`` 16 (lockstep_in_turn)
     - not run
     - 3.000 cycles per triangle, 1.000 per entry at intake, 1.002 from the
       line fills (fails on the line fills)

Counters bound into a copy of the bench (not committed) counted the cycles in
which an append waited at a link slot for a spare, and those in which a
rollover waited for a free line. On ce7c11a no stream of the lockstep sweep
had a link wait. The stream in turn with 18 lists per face had 0 to 22
rollover waits per face, and the streams beyond 18 lists many more, so what
is left is the readers: six faces whose rollover waves overlap share the
evict arbiter's one line per cycle. With deeper skew queues the faces drift
apart and the waves overlap less.

The message model (``make model``) found no error with the allocator's notes
of row R3-5: 4,099,981 states in 269 s, and the tail pipeline model 1,192,986
states in 126 s.

The function sign-off of ce7c11a (``signoff run`` of lock, design, bench,
coverage and mutants) passed, but left two survivors. Mutant 21 reset a face's
backlog read pointer to 1, so that the face took its spares in another order,
lost one chunk and could take one chunk twice; with grants that now arrive at
once no pass took four spares in five cycles. Commit 21f5731 adds a pass in
which four lists of every face cross their link slots in cycles n, n + 1,
n + 3 and n + 4 of one walk (``BENCH FAIL axi slave: byte 0x08100800 written
twice in one pass`` on the mutant). Mutant 101 lets the reader of -Z start an
eviction while an append that needs the reader is pending. Before the mend
such an append could wait at a link slot for a spare, and the line_pressure
pass with 30 lists in turn caught it; since no link waits for a spare, the
mutant only moves the round-robin pointer over that face's lines waiting to
leave, which changes the order of line writes that the interface leaves free,
so it stays a survivor. The function sign-off of 21f5731 passed with 30 of
30 and 19 of 20 mutants caught, 99.69% of lines and 99.05% of branches
covered, and bench runs of 55 s in all.

Flow
----

The first start of the flow, of commit ce7c11a from a clean clone with an
empty build folder, stopped in the tree stage after 31 minutes:

.. code-block:: text

   [WARNING CTS-0179] No paths found for pin u_pair0.u_face_even.u_combiner.g_line\[11\].truncated$_DFF_P_/CLK.
   Error: cts.tcl, 90 clock balance: u_pair0.u_face_even.u_combiner.g_line\[11\].line_clk_clone2 is reached by 0 clocks

The tree builder had found 2,121 sinks on ``core_clk`` and reported 2,120.
A session on r27's placed database showed the clock pin of the gate copy
``g_line[11].u_cg_line.u_icg_clone2`` on ``core_clk`` before
``clock_tree_synthesis`` and on no net after it. Commit ec52ab6 records the
sinks of the clock ports before the tree and joins any that the tree builder
leaves unconnected to the nearest leaf buffer of its clock that drives clock
gates (``flow/clock_sinks.tcl``). The flow went on from the tree stage on
the kept placement.

The flow of ec52ab6 on the kept placement then ran to the flavour swap:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree (with its bounded repair)
     - -33.0 ps, 360 endpoints under 0, 2,179 hold buffers
   * - global route (with its repair)
     - -2.5 ps, 7 endpoints under 0, 2,384 hold buffers, no overflow, 57 minutes
   * - detailed route, 14 threads
     - 0 violations after 51 minutes, peak 22 GB
   * - ECO round 0 (on the extracted layout)
     - setup -71.6 ps and hold -7.9 ps before it, 220 hold buffers and 421
       cells new, moved or resized, whole layout routed again
   * - ECO round 1
     - setup -6.0 ps, hold +0.5 ps, one pin over the slew limit mended,
       routed again
   * - ECO round 2
     - setup -8.8 ps, hold +0.7 ps, hold, slew and load met; the stage took
       2 hours 11 minutes, two whole routings
   * - flavour swap
     - 33 cells to SLVT, two leaf clock buffers to LVT, setup +1.4 ps and
       hold +0.8 ps met

The final report of the flavour-swap variant was running when the machine's
runs stopped, so r27 has no GDS of its final layout, no views and no
sign-off. Its RTL was changed again before another start (row R3-5, the evict
arbiter's urgent faces, commit 003285a), so r27 is not taken further; run
r28 builds the layout of that RTL from synthesis.
