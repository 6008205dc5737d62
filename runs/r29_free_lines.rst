Run r29: lines free from their first read word, blocked and urgent faces
=========================================================================

Run r29 builds the layout of commit 9690938 from synthesis: row R3-5 of the
design review as it now stands, with the allocator's grant to every face that
asks (ce7c11a), the urgent faces at the evict arbiter (003285a, 44a847f),
lines that are free from their first read word (9725c09) and blocked faces
ahead of urgent ones (9690938). The ECO stage runs with commit f685517's
margins.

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
  so a miss does not open a line whose second word is being read (9725c09).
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

Rates of 9690938
----------------

The bench of 9690938 built by Verilator (period 0.9433 ns), runs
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
faster. All twelve bench runs pass.

Flow
----

Started at 20:11 on 30 December from a clean clone of 9690938's tree with an
empty build folder (``make eco-vt``); the clone took f685517 before its ECO
stage.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis and floorplan
     - cells 13,151.3 um2, macros 3,792.1 um2, core 31,430.7 um2: starting
       utilization 53.91% (r28: 53.93%)
   * - placement
     - running when this record was written
