Run r13: clock tree with BUFx12 roots and the default routing rule
==================================================================

Variant ``base`` is built by ``make signoff`` from a clean clone of commit
15d45ef with the kept ``build/`` folder linked in. The change of
``flow/config.mk`` (the tree's ``CTS_ARGS``) removed the synthesis result, so
every stage is new.

Synthesis to the clock tree
---------------------------

Synthesis and placement came out byte-equal to r11's (``1_2_yosys.v`` and
``3_place.odb`` have the same SHA-1), and the clock-tree database equals that
of r12's trial ``ct1`` (SHA-1 529b6dab1b3b), built with the same arguments on 8
threads instead of 6. Its figures are in the r12 record: insertion 412.1 ps
and skew 73.9 ps at SS on placement estimates, 95 delay buffers from the tree
builder, 3,605 hold buffers after the tree (r11: 4,264).

Global routing
--------------

No overflow on any layer. Against r11's global route, the hook found fewer
slew violations and fewer hold endpoints under the 10 ps margin, and its
bounded setup repair ended above zero:

.. code-block:: text

   Total          4049713       1583726           39.11%             0 /  0 /  0
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 16 buffers in 9 nets.
   [INFO RSZ-0094] Found 321 endpoints with setup violations.
       final |       0 |     333 |        0 |      0 |     0 |    +0.0% |    0.202 |   -23654.4 |        0.0 |      0 | u_pair2.u_face_odd.u_combiner.evict_priority_q\[31\]$_SDFF_PP1_/D
   [INFO RSZ-0046] Found 2642 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -8.088 | -49.460 | face_done_q[5]$_SDFF_PP0_/SI

.. list-table::
   :header-rows: 1

   * - global route
     - r11
     - r13
   * - slew violations before repair
     - 30
     - 9
   * - setup after the bounded repair
     - -15.1 ps (3 endpoints)
     - +0.2 ps
   * - endpoints under the 10 ps hold margin
     - 3,916 (worst -8.6 ps)
     - 2,642 (worst -8.1 ps)

The hold repair then inserted 2,523 buffers (r11: 3,935) and ended at the
margin; the stage took 43 minutes (r11: 57):

.. code-block:: text

       final |       0 |    2523 |            0 |    +0.9% |  10.000 |   0.000 | u_pair0.u_face_even.u_combiner.g_line[14].segment[8]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 2523 hold buffers.
   Took 1792 seconds: source .../flow/global_route_repair.tcl

Hold before detailed routing
----------------------------

The detailed-route stage's hold hook read the written database at +0.6 ps of
hold and +0.4 ps of setup, so this time the global-route stage's update moved
hold by 9.4 ps from its repair's +10.0 (r11: 15.1 ps). It repaired 22
endpoints with 22 buffers, and after legalization (at most 0.6 um) and the
route update read +8.4 ps of hold and +0.4 ps of setup:

.. code-block:: text

   route hold: before repair
   worst slack min 0.6
   worst slack max 0.4
   [INFO RSZ-0046] Found 22 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   route hold: round 2, worst hold slack 8.4 ps
   worst slack max 0.4

Status
------

Detailed routing began at 00:28 and was still in its first iteration when this
record was written; at r12's pace it needs four to five hours, more than was
left in the session, so the ECO stage, the flavour swap and the sign-off of
this run had not run. The stage databases through global routing stay in the
kept ``build/`` folder for the next ``make signoff``.
