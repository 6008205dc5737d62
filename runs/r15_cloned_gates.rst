Run r15: cloned clock gates and the core clock at mid-height
============================================================

Variant ``base`` is built by ``make signoff`` from a clean clone of commit
975da6f with an empty build folder of its own, beside run r14's sign-off. The
tree is the one chosen from r14's trials (runs/r14_clean_rebuild.rst): every
clock gate is cloned for each group of at most 24 of its registers within 40
um, the tree builder builds trees on the clock ports' nets only, and
``core_clk`` enters at mid-height of the west edge. The SRAM clock pins aim at
50 to 75 ps before the latest register.

A first start of this run (commit 87e9036) was stopped in global routing: its
tree stage ended the bounded setup repair at -102.2 ps (TNS -63.9 ns), worst
at a gate copy's enable pin, because each enable net now drove every copy of
its gate unbuffered. The tree stage now repairs load and slew before timing
repair, as the trial had done (commit 975da6f), and the run was started again
from the tree stage.

Clock tree
----------

.. code-block:: text

   clock gate clone: 577 clock gates, 1756 copies added
   [INFO CTS-0037] Total number of delay buffers: 5
   clock balance: round 1, core_clk latest 333.1 ps, 0 leaf nets below 273.1 ps

On placement estimates at SS the project's clock report read 322.6 ps of
insertion and 59.6 ps of skew (r14: 412.1 and 73.9 ps). The bounded setup
repair ended at -31.7 ps (TNS -0.87 ns; r14 -18.7 ps and -0.58 ns), and hold
repair inserted 3,317 buffers (r14: 3,605).

The SRAM clock pins came out at 294.0 to 312.5 ps, 10 to 29 ps before the
latest register and not 50 to 75 ps as aimed. flow/clock_balance.tcl counts
25 ps from the chosen tree net to the SRAM's clock pin, but the leaf nets that
it chose here, 7 to 32 um away, took about 60 ps (253.5 ps at the net, 313.4
ps at the pin of the first SRAM). The SRAM inputs then need more hold repair.
A correction that moved each late SRAM to an ungated net earlier by its excess
was tried on r15's placement (trial ``t_sram``). The earlier nets lie higher in
the tree and farther away, their wires added 20 ps or more again, and in the
second round one tail SRAM found no net early enough, so the stage stopped
with an error. It was not committed.

Global and detailed routing
---------------------------

Global routing had no overflow. Its hook found 15 slew violations, ended the
bounded setup repair at -8.6 ps (2 endpoints, TNS -16.8 ps) and inserted
1,852 hold buffers (r14: 2,523); the stage took 41 minutes. The detailed-route
stage's hold hook read +0.1 ps and inserted 74 buffers (+7.1 ps after its
update). The router converged after seven iterations in 24.6 minutes (36,916,
6,209, 4,563, 83, 8, 8 and 0 violations; peak 21.5 GB).

Post-route ECO
--------------

On the extracted layout the ECO stage read -24.0 ps of setup (TNS -1.9 ns)
and -5.2 ps of hold. It repaired 4 slew violations and inserted 128 hold
buffers, so the whole layout was routed again.
The router converged again. From the restart at the tree stage to the
flavour-swapped GDS the flow took 2 hours 20 minutes, beside r14's sign-off
steps.

Flavour swap
------------

The ECO stage repairs once and does not time the layout again after its
routing, and the swap read -1.3 ps of hold on the result. The swap took setup
from -22.3 to -4.8 ps with 507 cells moved to SLVT in six rounds; six
endpoints stayed under zero, all at enable pins of clock gates and their
copies, on paths with no cell left to swap:

.. code-block:: text

   eco vt: start
   worst slack max -22.3
   worst slack min -1.3
   tns max -1282.4
   eco vt: 507 cells to SLVT in all, 0 taken back for hold
   eco vt: end
   worst slack max -4.8
   worst slack min -1.3
   tns max -18.1
   u_pair1.u_face_odd.u_combiner.u_cg_tail.u_icg/ENA (ICGx4_ASAP7_75t_SL) 1101.27 1106.03   -4.76 (VIOLATED)

Clock tree on the routed layout
-------------------------------

``make clock-report`` on the final layout and its extracted parasitics passes
at every corner:

.. code-block:: text

   corner SS
   clock core_clk sinks 19980, port arrival 9.8 ps
     insertion 313.5 ps at u_pair2.u_face_even.u_combiner.u_lines.u_macro/rclk
     earliest 256.3 ps at u_pair0.u_face_even.u_combiner.g_line[16].tag[6]$_DFF_P_/CLK
     skew 57.2 ps
     register mean 289.7 ps
     SRAM clock pins 292.7 to 313.5 ps
   CLOCK TREE PASS

.. list-table::
   :header-rows: 1

   * - routed and extracted
     - r14
     - r15
   * - insertion at SS, TT, FF
     - 404.9, 317.6, 269.8 ps
     - 313.5, 243.5, 208.3 ps
   * - skew at SS, TT, FF
     - 76.7, 60.4, 52.2 ps
     - 57.2, 46.1, 42.6 ps
   * - SRAM clock pins at SS
     - 328.2 to 349.5 ps
     - 292.7 to 313.5 ps
   * - worst clock-pin slew at SS, TT
     - 53.8, 47.6 ps
     - 77.3, 54.6 ps
   * - setup at SS after the flavour swap
     - +0.1 ps
     - -4.8 ps, 6 endpoints
   * - hold after the ECO
     - +2.7 ps
     - -1.3 ps

The tree meets its insertion and skew limits, but the SRAM clock pins are now
the latest sinks instead of arriving early, for the reason given under Clock
tree, and the gates' enable paths bind setup.

Sign-off
--------

The ``signoff`` command ran on the final layout with the pending list of
commit 975da6f and ended ``SIGNOFF FAIL ettringite_bin (not signed off): 24
passed; failed: slack, clocks; open: electrical``. Clocks failed only on
r10's stale clock-pin slew row (its port skew and clock-pin slew items
passed), and electrical shows as open under r10's stale slew row. The misses
are those of slack and slew:

.. code-block:: text

   fail hold/func/FF: -0.001289 ns (at least 0), u_pair1.u_tails.writeback_word_q[39]$_DFF_P_/QN to u_pair1.u_tails.u_ram.u_macro/wd_in[39]; 7 of 44097 endpoints miss, by 0.004665 ns in all
   fail setup/func/SS: -0.00476 ns (at least 0), u_pair1.u_face_odd.u_combiner.read_vector_q[0]$_SDFFE_PP0P_/QN to u_pair1.u_face_odd.u_combiner.u_cg_tail.u_icg/ENA; 6 of 44101 endpoints miss, by 0.01806 ns in all
   fail slew/func/SS: 25 pins over; worst _124353_/B 0.3399 ns (at most 0.32), _124354_/B 0.3397 ns (at most 0.32)
   fail slew/func/FF: 44 pins over; worst _124353_/B 0.3574 ns (at most 0.32), _124354_/B 0.3572 ns (at most 0.32)

The hold misses sit at the data inputs of the tail SRAM whose clock arrives
last. Since r14's layout passes every group of the command, the cloned tree
is reverted (commit 44f2f39) and ``make signoff`` rebuilds r14 until these
are closed: the SRAM clock offset measured after the SRAM buffers are placed,
the enable paths of the gate copies, and an ECO stage that times again after
its routing.
