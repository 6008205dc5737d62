Run r12: hold timed again before detailed routing, and the whole sign-off
=========================================================================

Variant ``base`` is built by ``make signoff`` from a clean clone of commit
47d767a with the kept ``build/`` folder linked in. Synthesis to global routing
were reused from r11 (their inputs are unchanged; ``5_1_grt.odb`` is r11's).
The detailed-route stage, the ECO stage, the flavour swap and the sign-off are
new.

Cause
-----

r11's global-route stage ended its hold repair at +8.5 ps, but the database it
wrote, loaded again in a session like the flow's own, read -6.6 ps at 8
pass-through inputs, and 33 endpoints lay under the 10 ps margin (r11 record).
The stage legalizes the repair's buffers and updates the global routes after
the repair without timing the layout again. Any of these that the ECO stage
repaired on the extracted layout would cost a second detailed route of the
whole layout (3.5 h).

Fix
---

* ``flow/route_hold.tcl`` runs first in the detailed-route stage (named in
  flow/flow.mk). It reads the constraints again on the global-route estimate of
  the database as written and repairs hold to the 10 ps margin, then legalizes
  and updates the routes and times again, in up to three rounds (later rounds
  only below 5 ps).
* The ECO stage repairs hold only when the extracted layout misses it (worst
  slack below 0 at either corner), and then to a margin of 5 ps.

Hold before detailed routing
----------------------------

.. code-block:: text

   route hold: before repair
   worst slack min -6.6
   worst slack max -14.0
   route hold: round 1, worst hold slack -6.6 ps
   [INFO RSZ-0046] Found 33 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -6.583 | -36.075 | u_l2_stage.q[219]$_DFF_P_/D
       final |       0 |      38 |            0 |    +0.0% |  10.000 |   0.000 | u_axi.g_pending[3].address_q[13]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 38 hold buffers.
   max displacement            1.4 u
   route hold: round 2, worst hold slack 7.1 ps

The repair ended at the margin (+10.0 ps), and after legalization (at most
1.4 um of displacement) and the route update the same session read +7.1 ps.
The update moves hold by a few picoseconds here; in r11's global-route stage,
after 3,935 buffers, the move was 15 ps.

Detailed routing
----------------

Detailed routing ran on 14 threads, as in r11, on r11's cells and the 38
buffers above.

.. list-table::
   :header-rows: 1

   * - iteration
     - r11
     - r12
   * - 0
     - 43,866 in 39 min
     - 44,962 in 35 min
   * - 1
     - 8,802 in 62 min
     - 8,453 in 57 min
   * - 2
     - 7,322 in 47 min
     - 7,041 in 45 min
   * - 3
     - 586 in 34 min
     - 588 in 31 min
   * - 4
     - 135 in 13 min
     - 159 in 12 min
   * - 5
     - 61 in about 14 min
     - 83 in 11 min
   * - 6
     - not finished
     - 68 in 36 min

Peak memory was 45.1 GB (iteration 1, with the swap file in use). From
iteration 5 on the router works on one thread most of the time: in iteration
6 one window took 13 minutes (from 30% to 40% of the windows), and iteration 7
stood at 30% after 23 minutes. The router's report after iteration 5 places
the violations in two spots of about 4 x 4 um:

.. code-block:: text

   83 violations: 30 Lef58EolKeepOut, 23 Metal Spacing, 15 Short,
                  8 Lef58CutSpacingTable, 7 Lef58SpacingEndOfLine
   bbox = (72.7050, 150.1030) - (72.7200, 150.1370) on Layer M3
   bbox = (132.5880, 43.9070) - (132.6060, 43.9200) on Layer M3
   ...

The first spot, around (72, 150.5) um in the pair-1 even face's combiner,
holds the clock-tree buffers of the face's line clock gates: fifteen BUFx24
(each 1.6 um wide) of the gated trees, four BUFx12 of the main tree and nine
clock gates in about 5 x 4 um, and the root nets carry the tree builder's non-default
rule (double spacing). The second, around (132, 43.5) um at the east strip's
west edge, holds placement buffers of the pass-through and a scan-enable
buffer. The cells were listed from the global-route database with an OpenDB
script; the wires in the spots were not read.

Status
------

When this record was written the router was in iteration 7 with 68
violations, so the ECO stage, the flavour swap and the sign-off of this run had
not run. The detailed-route stage writes no database before its last
iteration, so a route that the session's end stops is lost and the next
``make signoff`` routes again from r11's global route. The first spot points at
the clock tree: the gated trees' BUFx24 roots and their non-default rule crowd
the line gates of each combiner, the same tree whose insertion delay and skew
stand open in ``signoff/pending``.
