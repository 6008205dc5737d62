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
   * - 7
     -
     - 66 in about 32 min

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

Clock-tree trials beside the router
-----------------------------------

While the router worked on one thread, the clock-tree stage was run twice more
on r11's placement (``3_place.odb``, copied with its dates into variants of
their own), with the flow of commit d9d06a1 and ``CTS_ARGS`` given on make's
command line, on 8 threads. Both were judged with ``scripts/clock_tree_report.tcl``
at SS on placement estimates, as was ``base``'s own ``4_cts.odb``.

* ``ct1``: the gated trees' roots as BUFx12 instead of BUFx24, and no
  non-default rule on the clock nets (``-root_buf BUFx12_ASAP7_75t_SL
  -apply_ndr none``).
* ``ct3``: as ``ct1``, and ``-no_insertion_delay``. A run with
  ``-delay_buffer_derate 0`` in place of it gave figures equal to ``ct1``'s and
  was removed.

.. list-table::
   :header-rows: 1

   * - figure (SS, placement estimate)
     - ``base`` (r11's tree)
     - ``ct1``
   * - insertion
     - 407.4 ps
     - 412.1 ps
   * - skew
     - 69.2 ps
     - 73.9 ps
   * - register mean arrival
     - 378.3 ps
     - 375.1 ps
   * - worst clock-pin slew
     - 49.4 ps
     - 50.4 ps
   * - endpoints under the hold margin after the tree
     - 3,216 (worst -56.8 ps)
     - 2,811 (worst -46.0 ps)
   * - hold buffers inserted after the tree
     - 4,264
     - 3,605
   * - setup after the tree's bounded repair
     - -16.7 ps
     - -18.7 ps

The smaller roots cost no insertion and save 659 hold buffers at this stage;
whether they clear the router's first spot was not tried. The latest register
of ``ct1`` (``u_pair0.u_face_even.u_combiner.g_line[4].fill[2]``) is reached
through four of the tree builder's delay buffers (``delaybuf_75`` to ``_81``,
about 95 ps at SS) above its clock gate, and through two buffers below the
gate for its few registers:

.. code-block:: text

     2   13.9   59.9 1035.0 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
     2   10.9   28.7 1063.7 ^ clkbuf_1_0_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
     2    6.7   27.7 1091.4 ^ clkbuf_2_0_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
     1    4.0   22.2 1113.6 ^ delaybuf_81_core_clk/Y (BUFx12_ASAP7_75t_SL)
     2    4.8   21.5 1135.1 ^ clkbuf_3_0_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
     2    9.0   23.0 1158.0 ^ clkbuf_4_0__f_core_clk/Y (BUFx12_ASAP7_75t_SL)
     3   10.4   26.1 1184.1 ^ delaybuf_79_core_clk/Y (BUFx12_ASAP7_75t_SL)
     7   13.1   26.5 1210.6 ^ delaybuf_78_core_clk/Y (BUFx12_ASAP7_75t_SL)
     2    8.5   25.3 1235.8 ^ clkbuf_leaf_141_core_clk/Y (BUFx12_ASAP7_75t_SL)
     3    6.2   22.6 1258.4 ^ delaybuf_75_core_clk/Y (BUFx12_ASAP7_75t_SL)
     1    1.1   15.6 1273.9 ^ u_pair0.u_face_even.u_combiner.g_line[4].u_cg_fill.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
     2    2.4   20.1 1294.0 ^ clkbuf_0_u_pair0.u_face_even.u_combiner.g_line[4].fill_clk/Y (BUFx12_ASAP7_75t_SL)
     2    1.0   18.7 1312.7 ^ clkbuf_1_1__f_u_pair0.u_face_even.u_combiner.g_line[4].fill_clk/Y (BUFx12_ASAP7_75t_SL)

The tree builder's latency balancing inserted 89 delay buffers on ``core_clk``
in ``ct1`` and 70 in ``base`` (``CTS-0036``). In ``ct3`` it inserted none, and the project's leaf balancing
(flow/clock_balance.tcl) then found the latest register at 402.1 ps and 593 leaf
nets more than 60 ps below it; each of its four rounds raised the latest
register by about 20 ps (to 464.4 ps, with 785 leaf nets still below), and
the stage went on. Two weaknesses of that script show here: a leaf net that
holds both an early register and the clock's latest one is delayed as a whole,
so the latest register moves up with it, and the script ends after four rounds
without failing when leaves are still outside the window. The trial was stopped
during its hold repair. On r11's tree the script delayed 7 leaf nets in its first
round and found none in its second (``ct1``: 36, then none), and the latest
register stayed at 416.1 ps, so neither weakness acted on r11 or r12.

Status
------

The router finished iteration 7 with 66 violations and was stopped at half of
iteration 8, with 66 violations still open, about 4 h 50 min after the stage
began. It would not have left time for the ECO stage, the flavour swap and the
sign-off (about 90 minutes) in the session, and the detailed-route stage
writes no database before its last iteration, so the route is lost. The
ECO stage, flavour swap and sign-off of this run did not run.

The first spot points at the clock tree: the gated trees' BUFx24 roots and
their non-default rule crowd the line gates of each combiner. The flow now
builds the tree as in trial ``ct1`` (flow/config.mk), which redoes every stage
from synthesis; the next run starts from there.
