Run r14: the whole flow from an empty build folder, and cloned clock gates
=========================================================================

Variant ``base`` is built by ``make signoff`` from a clean clone of commit
44bcc73 on a new machine, with an empty ``build/`` folder, so every stage is
new. It is the first run in which the committed flow takes the design from
synthesis to the sign-off in one call.

Synthesis to global routing
---------------------------

Synthesis, placement and the clock tree came out byte-equal to r13's
(``4_cts.odb`` SHA-1 529b6dab1b3b), and global routing and the detailed-route
stage's hold hook repeated r13's figures: no overflow, 9 slew violations,
setup +0.2 ps after the bounded repair, 2,523 hold buffers, then 22 more in
the hook (+0.6 to +8.4 ps). Synthesis to the clock tree took 31 minutes and
the global-route stage 36.

Detailed routing
----------------

The router converged after five iterations in 19.5 minutes on 14 threads,
with a peak of 22.0 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36114.
   [INFO DRT-0199]   Number of violations = 6057.
   [INFO DRT-0199]   Number of violations = 4753.
   [INFO DRT-0199]   Number of violations = 154.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 927667 um.
   Total number of vias = 1284998.
   [INFO DRT-0267] cpu time = 03:48:36, elapsed time = 00:19:34, memory = 18914.45 (MB), peak = 21502.75 (MB)

r12 routed r11's global route, whose gated trees had BUFx24 roots with the
double-spacing rule, on the earlier machine: 44,962 violations after the first
iteration (35 minutes), 66 left after the eighth, and a peak of 45.1 GB. This
run's tree has BUFx12 roots and the default rule, and the machine is new. How
much of the difference each accounts for was not measured.

Post-route ECO and flavour swap
-------------------------------

On the extracted layout the ECO stage read -35.6 ps of setup and -2.0 ps of
hold, so it repaired hold (120 buffers on 123 endpoints) and slew (3 buffers
on 2 nets), and routed the whole layout again. The router converged after
five iterations in 19.6 minutes (35,569, 5,917, 4,725, 116 and 0 violations;
peak 23.1 GB). The flavour swap then took setup from -43.1 to +0.1 ps with
235 cells moved to SLVT, and hold read +1.3 ps:

.. code-block:: text

   eco vt: start
   worst slack max -43.1
   worst slack min 2.7
   tns max -413.7
   eco vt: round 1, 36 endpoints under 0, 235 cells to SLVT
   eco vt: 235 cells to SLVT in all, 0 taken back for hold
   eco vt: end
   worst slack max 0.1
   worst slack min 1.3

The flow from synthesis to the flavour-swapped GDS took 2 hours 12 minutes.

Sign-off
--------

The sign-off steps took about 90 minutes, 71 of them in the ``signoff``
command, whose ``rtl`` comparison ended last. Every group passed
except three, which failed only on rows of ``signoff/pending`` left from r10
with nothing under them:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 860 s
           fail pending/slew/*: nothing fails under the pending row ettringite_bin:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 866 s
           fail pending/setup/func/SS: nothing fails under the pending row ettringite_bin:slack:setup/func/SS: remove the row
   FAIL  clocks       16 of 17 items passed, 2009 s
           fail pending/slew/*: nothing fails under the pending row ettringite_bin:clocks:slew/*: remove the row
   SIGNOFF FAIL ettringite_bin (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS read +0.1 ps (func), hold at FF +1.3 ps, the drop 2.30% on VDD
and 2.43% on VSS, and clock-pin slew 47.6 ps at TT. The rows are removed
(commit f15359b), and the command, run again on the same layout from the work
checkout with ``--out build/signoff_r14b``, passed every group:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 972 s
   PASS  clocks       16 of 16 items passed, 2352 s
   PASS  rtl          6 of 6 items passed, 4663 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ettringite_bin: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Of the project's own checks, the scan shift, four-state reset, floorplan
check, SLVT share (11.22%) and column timing passed, and two failed:

.. code-block:: text

   clock core_clk sinks 19980, port arrival 9.9 ps
     insertion 404.9 ps at u_pair2.u_face_odd.u_combiner.g_line[9].segment[28]$_DFF_P_/CLK
     earliest 328.2 ps at u_pair1.u_face_odd.u_combiner.u_lines.u_macro/wclk
     skew 76.7 ps
     FAIL insertion over 350.0 ps
   VIEW CHECK FAIL SS: 4496 compared, 1292 over 10 ps, 0 unmatched

Insertion at TT (317.6 ps) and FF (269.8 ps) and skew at every corner pass.
Routed insertion at SS came out 7 ps below the placement estimate of the same
tree (412.1 ps), where r09's tree, routed without the resistance-aware global
route, came out 50 ps above its estimate (457.2 against 407.4 ps). The views' min clock-to-output arcs are the
known miss of one table per output (up to 420.9 ps at SS on ``ahb_hrdata``).

.. list-table::
   :header-rows: 1

   * - whole sign-off
     - r10
     - r14
   * - setup at SS (func)
     - -9.5 ps, 5 endpoints
     - +0.1 ps
   * - hold at FF
     - met
     - +1.3 ps
   * - slew over the limit
     - 3 pins
     - none
   * - clock insertion at SS
     - 457.2 ps (r09)
     - 404.9 ps
   * - clock skew at SS
     - 109.4 ps (r09)
     - 76.7 ps
   * - clock-pin slew at TT
     - 125.1 ps, 39 pins over (r09)
     - 47.6 ps
   * - SLVT share
     - 12.02%
     - 11.22%

Clock-tree trials beside the run
--------------------------------

r13's tree missed the insertion limit by 62 ps at placement (412.1 ps at SS).
Reading its latest register's clock path showed where the time went: the
clock port at y = 53 um drove 137 um of wire to the root at the centre (67
ps), the tree builder gave every gated net a tree of at least two levels
below its gate, even for four registers (547 gates with two levels, 30 with
three, 192 of the 577 gates driving four registers or fewer), and it balanced
the branches with delay buffers, four of them (about 110 ps) on the latest
register's path. The tree builder also treats the clock gates as macros and
clustered them four to a leaf buffer (143 leaf buffers for 570 gates, path
depth 6).

Each trial started from r14's placement, ran the clock-tree hook, the tree
builder and the project's balancing, and was measured with the project's clock
report (``scripts/clock_tree_report.tcl``) at SS on placement estimates:

.. list-table::
   :header-rows: 1

   * - trial
     - change against r13's tree
     - insertion (ps)
     - skew (ps)
   * - r14 tree
     - none (after the tree stage's repair)
     - 412.1
     - 73.9
   * - ``t_mc20``
     - gates clustered 20 to a leaf within 50 um
     - 404.6
     - 71.4
   * - ``t_sub2``
     - one level of own buffers below each gate, gates sized up, trees on the
       port nets only
     - 406.5
     - 79.7
   * - ``t_cl16``
     - gates cloned, at most 16 registers within 30 um per copy, trees on the
       port nets only
     - 344.1
     - 65.0
   * - ``t_cl24``
     - as ``t_cl16`` with 24 registers within 40 um
     - 346.2
     - 87.2
   * - ``t_cl24p``
     - as ``t_cl24``, ``core_clk`` moved to mid-height
     - 321.8
     - 87.2
   * - ``t_cl24s``
     - as ``t_cl24p``, leaf clusters of 12 within 30 um
     - 317.0
     - 75.0

Cloning is what counts: each copy drives its registers directly, so every
gated branch is the port tree, the gate and a leaf, and the tree builder adds
only four delay buffers. The mid-height clock pin shortens the wire to the
root by 64 um, which took 24 ps off the insertion. The skew of ``t_cl24`` and ``t_cl24p`` is the SRAM clock
pins, which the balancing script placed 70 to 95 ps before the latest
register by design; it now places them 50 to 75 ps before.

After the bounded setup repair and hold repair on placement estimates (the
post-tree steps of the flow, with the clock wires at M5's resistance),
``t_cl24p`` and r14's own tree stage compare as follows:

.. list-table::
   :header-rows: 1

   * - after the tree
     - r14
     - ``t_cl24p``
   * - setup after 60 repair moves
     - -18.7 ps, TNS -0.58 ns
     - -31.3 ps, TNS -0.92 ns
   * - hold buffers
     - 3,605
     - 2,028
   * - clock gates
     - 577
     - 2,314

The worst setup paths of the cloned tree end at the enable pins of gate
copies, whose enable nets now reach several copies. ``t_cl16p`` (16
registers within 30 um, leaf clusters of 12) read 312.7 ps of insertion but
-39.3 ps of setup (TNS -5.8 ns) after the same repair, so commit 6f1091f took
``t_cl24p``'s settings into the flow (flow/clock_gate_clone.tcl, CTS_ARGS in
flow/config.mk, flow/pins.tcl). Insertion on the routed layout has come out
between 7 ps below (r14) and 50 ps above (r09) the placement estimate. Run
r15 built the new tree from synthesis; its layout missed setup, hold and slew,
and the tree was reverted (runs/r15_cloned_gates.rst).
