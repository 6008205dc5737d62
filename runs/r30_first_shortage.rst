Run r30: urgent faces from the last free line, misses that wait for the reader
=============================================================================

Run r30 builds the layout of row R3-5 of the design review as it now stands,
commit 8729d77, from synthesis, with the flavour swap of commit 5e93c6d, which
also takes paths within 2 ps of failing. Its first start, of commit bc399db,
was stopped at the floorplan.

Cause and fix
-------------

The bench run ``lockstep_first_shortage`` (commit a2c32bf) gives each face in
turn a triangle on a 6 by 3 block near its centre, 420 triangles in each of
two passes, and measures from triangle 120, where every list has an open
line. At ``SKEW_DEPTH`` 4 commit ea609e3 gave 3.0034 cycles per triangle, with
4-cycle intervals at triangles 87, 93, 109, 116 and 122 of each pass, where
9116cdc gives 3.0000. In each pass the first rollover wave that found no free
line stalled a face for a cycle: short_q rose at the edge after that
rollover, urgent_q an edge later, and blocked_q also followed the wait by an
edge, so the arbiter did not yet prefer the face's staged line.

- Urgent, once a face has been down to one free line with a full open line
  in the pass, so one rollover earlier (8729d77).
- Blocked only while the face's reader holds a line for the full staging
  register and no miss is under way (bc399db).
- While the reader holds a line that is already free, a miss opens no line
  and takes a victim as if no line were free (8729d77). The guard of
  4429875, which held only the open while the second word was read, is
  gone.

Trials, each with the testbench of a2c32bf and the trial's RTL built
by Verilator, line fills of the lockstep sweep at ``SKEW_DEPTH`` 4 (the six
face miss streams give the same figures at 16):

.. list-table::
   :header-rows: 1

   * - form
     - first shortage
     - 25 lists, corner pairs
     - misses, 6 by 6
     - misses, 8 by 8
     - misses, 16 by 16
   * - 9116cdc
     - 3.0000
     - 1.322
     - 9.966
     - 9.882
     - 10.019
   * - ea609e3
     - 3.0034
     - 1.328
     - 10.165
     - 9.998
     - 10.021
   * - short_q at one free line, ea609e3's blocked flag
     - 3.0000
     - 1.328
     - 10.165
     - 9.998
     - 10.021
   * - urgent from full against free lines, blocked with the reader held
     - 3.0000
     - 1.292
     - 10.133
     - 10.075
     - 9.840
   * - the same, misses on lines that have left the reader (bc399db)
     - 3.0000
     - 1.292
     - 9.971
     - 9.885
     - 10.000
   * - short_q at one free line, blocked with the reader held, misses as in
       bc399db (8729d77)
     - 3.0000
     - 1.292
     - 9.906
     - 10.001
     - 9.876

Every form in the table keeps the uneven corner pairs at 9.0000 in all three
passes of ``lockstep_bursts`` at both depths. Blocked flags for a miss that
waits for a line, without the full-line term, or with the urgent flag off
during misses each made a miss stream or the first-shortage run slower (the
commit message of bc399db lists them).

bc399db removed every interval that 9116cdc does not have, but its counts of
full and free lines cost cells that the outline has no room for:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells (um2)
     - starting utilization
   * - 4429875 (r29)
     - 13,148.5
     - 53.90%
   * - bc399db, counts in a loop, a second priority pick for misses
     - 13,420.6
     - 54.76%
   * - counts in a loop, misses on the lowest free line once it has left
       the reader
     - 13,367.0
     - 54.59%
   * - the same with the counts as adder trees
     - 13,375.8
     - 54.62%
   * - the same with ``$countones``
     - 13,468.4
     - 54.91%
   * - short_q at one free line, misses as in the row above
     - 13,200.1
     - 54.06%
   * - 8729d77
     - 13,170.3
     - 53.97%

The floorplan check holds the starting utilization to 53% +/- 1. 8729d77
leaves the two intervals at triangles 87 and 93 of each pass, before the
measured window, and the 8 by 8 miss stream at 10.001 against 9.882.

Layout
------

The flow ran from an empty build folder on a clean clone of 8729d77
(``make signoff``), beside two function sign-offs and a CI dry run in its
first 80 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 88,577 cells, 13,170.3 um2 of cells, starting utilization 53.97%
   * - clock tree, after its setup repair
     - -40.9 ps at SS (r29: -32.0), worst at the enable of a read clock gate
   * - global route
     - no overflow (M3 at 60.5% of its resource), -0.6 ps after setup
       repair (r29: -1.0), hold -12.9 ps repaired to +10.0 ps with 1,907
       buffers
   * - detailed route
     - 0 violations after four optimization iterations (49 minutes on 14
       threads)

runs/r30_global_route.png is the global-route database drawn by
``make picture``. The ECO stage's first round found -42.3 ps of setup
(TNS -1,486.6 ps) and -1.7 ps of hold at SS and FF on the extracted layout
(r29: -49.4 and -4.2 ps), repaired 6 nets over the slew or load limit,
changed 257 cells and was routing the whole layout again when this record
was written. The flavour swap, the GDS, the views and the sign-off had not
run, so r30 has no sign-off result yet.
