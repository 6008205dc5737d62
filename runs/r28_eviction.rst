Run r28: urgent faces at the evict arbiter, a new layout from synthesis
=======================================================================

Run r28 builds the layout of the RTL with the whole of row R3-5 of the design
review from synthesis: the allocator's grant to every face that asks (commit
ce7c11a, laid out alone in r27) and the evict arbiter's preference for urgent
faces (commit 003285a).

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

A write combiner is now urgent while its open lines that the next append
would fill outnumber its free lines, and the arbiter picks round robin among
urgent faces whenever one of them has a staged line. Two exceptions came from
runs of the lockstep sweep. Without them, the flush of the stream in turn took
640 cycles more, because faces stayed urgent through their terminators and
drained one after another, and 32 lists in turn ran at 1.582 cycles per entry
against 1.556, because with every line open the urgent faces are those whose
rollovers go in place and gain nothing. A line freed from its third read on
(in place of after its last read) was tried with the first form and changed
no rate, so it was left out.

Before and after on the testbench
---------------------------------

Verilator builds of the testbench of 003285a on the RTL of 0aa3f51 (before)
and of 003285a, lockstep run with ``+sweep +watchdog_ns=4000000``, in cycles
per entry per face from the line fills (and at intake where it differs):

.. list-table::
   :header-rows: 1

   * - stream
     - 0aa3f51, depth 4
     - 003285a, depth 4
     - 0aa3f51, depth 16
     - 003285a, depth 16
   * - 18 lists on each face in turn (``+test=lockstep_in_turn``)
     - ``BENCH FAIL``: 1.014, 1.015 at intake
     - 1.000
     - 1.002, 1.000 at intake
     - 1.000
   * - 20 lists on each face in turn
     - 1.130, 1.136 at intake
     - 1.096, 1.100 at intake
     - 1.082, 1.047 at intake
     - 1.096, 1.032 at intake
   * - 32 lists on each face in turn
     - 1.556
     - 1.556
     - 1.556
     - 1.556
   * - 25 lists on each face, corner pairs
     - 1.388
     - 1.388
     - 1.388
     - 1.388
   * - 36, 64 and 256 lists on each face, corner pairs
     - 10.219, 10.123, 10.030
     - 10.076, 9.974, 9.876
     - 10.219, 10.123, 10.030
     - 10.076, 9.974, 9.876
   * - one face, 20 to 32 lists, and every stream at one entry per cycle
     - unchanged
     - unchanged
     - unchanged
     - unchanged

At depth 16 the stream with 20 lists in turn takes fewer cycles per triangle
at intake (1.032 against 1.047) but its line fills come 1.4% further apart
over the window (1.096 against 1.082). The specification's table gives the
rates of 003285a at both depths.

The bench's own runs, ``signoff run --only lock,design,bench``, passed with
``+test=lockstep_in_turn`` added to the run ``line_pressure,lockstep``
(the sign-off allows 12 runs, and a 13th failed the design group).

The function sign-off of 003285a (``signoff run -j 6`` of lock, design,
bench, coverage and mutants) passed: bench runs of 70 s in all, 99.70% of
lines and 99.05% of branches covered, 30 of 30 and 19 of 20 mutants caught.
The survivor is mutant 101 again (``reserve stuck at 0 in '~reserve', in the
logic of u_pair2.u_face_odd.u_combiner.start_evicting``), which only moves
the round-robin pointer over the face's lines waiting to leave, as the
README explains.

Flow
----

The flow of 003285a started from a clean clone with an empty build folder at
16:56 and was in progress when this record was written.
