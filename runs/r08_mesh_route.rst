Run r08: finer supply mesh, detailed routing without a bound
=============================================================

Variant ``d13`` was built from synthesis with the flow files of commit
e733bbb: an M8 and M9 mesh with three 1.8 um straps per rail in every 21.6 um,
in the place of one 1.6 um strap, and detailed routing on 12 threads without
the bound of r07. Placement, the clock tree and global routing are otherwise
those of r07 (``d10``): the same
placed wire (672,240 um), the same 4,264 hold buffers after the tree and no
overflow. The global-route hook then also held an explicit clock layer range of
M4 to M7, equal to the platform's own setting, and the layer usage came out
equal to that of ``d10``.

Supply mesh
-----------

In r07 the drop reached 5.76% on VDD and 5.33% on VSS at 95.7 mW, against the
55 mW of the estimate from the r02 placement. It rose from the west edge to the
east edge and peaked in the east strip at mid-height. A copy of the r07 layout
whose mesh straps were widened to 6 um, with no further vias, dropped 2.98% on
VDD. The deck limits M8 and M9 to 2 um of width (M8.W.5, M9.W.5), so the mesh
now takes its metal from the pitch.

.. list-table::
   :header-rows: 1

   * - figure
     - r07 (``d10``)
     - r08 (``d13``)
   * - M8 and M9 straps
     - 1.6 um every 21.6 um
     - 1.8 um every 7.2 um
   * - feed points, VDD and VSS
     - 52 and 52
     - 144 and 142
   * - drop, VDD, before routing
     - not analysed
     - 2.35%
   * - drop, VSS, before routing
     - not analysed
     - 2.49%
   * - drop, VDD, sign-off
     - 5.76%
     - 2.34%
   * - drop, VSS, sign-off
     - 5.33%
     - 2.49%

The figures before routing come from OpenROAD's drop analysis of the
global-route database of ``d13``, fed at the regenerated points of
signoff/ettringite_bin.power.toml, with the instance powers of the r07 sign-off
run and the sign-off layer resistances. They were the basis for routing the
variant, and sign-off on the routed layout confirmed them. Both rails peak at
the input buffers of the pass-through in the east strip (x 128 um, y 109 to
113 um), whose M7 tracks carry the pass-through and have no strap.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - iteration
     - r07, 8 threads
     - r08, 12 threads
   * - 0
     - 45,138 in 47 min
     - 45,138 in 37 min
   * - 1
     - 7,626 in 75 min
     - 7,626 in 59 min
   * - 2
     - not run
     - 6,121 in 46 min
   * - 3
     - not run
     - 296 in 27 min
   * - 4
     - not run
     - 28 in 7 min
   * - 5
     - not run
     - 0 in 3 min

Memory reached 40.4 GB in iteration 1 at 12 threads, against 37.8 GB at 8.
The counts of iterations 0 and 1 are those of r07, since the routing layers and
the guides did not change.

Routing converged in iteration 5, after 2 h 58 min in all. Iterations 1 and 2
rip up every net in each window, and iteration 2 removed only a fifth of what
was left. From iteration 3 the router reroutes only the nets near violations,
and the count fell from 6,121 to 296, 28 and 0. The counts after iteration 2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6121.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    171      0    156      0     18      0      6      0
   EOL                  0    365      0     85      0     99      0     15      0      2      0      0
   Metal Spacing      134    117      0    837      0    219      0     58      0     19      0      6
   Recheck             11    452      0    266      0     24      0      2      0      0      0      0
   Short                0    206      6    182      2    125      2     20      0      4      0      0
   eolKeepOut           0   1629      0    294      0    508      0     75      0      6      0      0

End-of-line keep-out on M2 and spacing on M3 beside the cells' pins were still
most of the count, as in r07, which points to pin access rather than to the
global routes. On r07's routed layout the violations left after iteration 1
rise only mildly with the local cell utilization of 10 um tiles, and even
sparse tiles carry some:

.. list-table::
   :header-rows: 1

   * - cell utilization of the tile
     - tiles
     - violations per tile
     - signal pins per um²
   * - 0.4 to 0.5
     - 12
     - 11.2
     - 10.8
   * - 0.5 to 0.6
     - 55
     - 25.2
     - 14.6
   * - 0.6 to 0.7
     - 127
     - 27.3
     - 14.7
   * - 0.7 to 0.8
     - 58
     - 36.1
     - 14.9
   * - 0.8 to 0.9
     - 9
     - 32.8
     - 16.4

Post-route repair on the r07 layout
-----------------------------------

The ECO stage was tried on the routed layout of ``d10`` with the router's
single-step mode: an incremental pass that routes only the nets without wires,
then repair passes near the violations. The stock schedule instead opens with
three passes that rip up every net. On a small design the steps behaved as
intended, but on ``d10`` the incremental pass grew to 45 GB by a fifth of its
windows and was ended by the kernel. A first attempt, with no cost on fixed
shapes, had counted 1.75 million violations by 30% of the pass. The ECO stage
therefore keeps the stock schedule, now to convergence
(``ECO_ROUTE_END_ITERATION = 64``). There is no routed ECO database yet.

Clock leaves
------------

Global routing applies the clock layer range only to clock nets that drive
other clock buffers. Leaf nets, which drive the registers, take the signal
range, and in r07 the leaf net ``clknet_2_0__leaf_...g_line[13].line_clk`` of
the pair-2 odd face had 24 um of M2 and 59 um of M3 among its 131 um of wire.
A small design with and without ``set_routing_layers -clock M4-M7`` gave the
same guides on its leaf nets. The tree is sized for M5's resistance, about half
that of M3, so leaves that span 30 to 50 um come out slower than their
estimate. This is the likely cause of the 124 ps clock-pin slew and of the 40
to 50 ps between the estimated and the routed insertion delay in r07, and r08
shows the same (120.5 ps, 457.0 ps). No routed layout has a fix yet.

The global route of ``d13``'s tree was repeated with resistance-aware
routing (``ENABLE_RESISTANCE_AWARE = 1``, variant ``d13ra``, 3 threads), which
weighs each net's resistance in layer assignment:

.. list-table::
   :header-rows: 1

   * - figure
     - ``d13``
     - ``d13ra``
   * - leaf clock guides on M4 to M7
     - 13%
     - 46%
   * - M2 and M3 usage
     - 57.06% and 63.32%
     - 55.08% and 60.31%
   * - M6 and M7 usage
     - 24.01% and 16.85%
     - 29.29% and 25.20%
   * - global-route wire
     - 1.156 m
     - 1.149 m
   * - setup after the repair of the hook
     - -32.2 ps, 317 endpoints
     - -15.1 ps, 3 endpoints
   * - overflow
     - 0
     - 0

The flow now routes globally this way. ``d13ra`` was not taken further, so its
effect on detailed routing and on the routed clock is still to be seen.

Hand-off views
--------------

The views of the r07 layout were written with ``flow/views.tcl`` and compared
with the routed timing by ``make views-check``. Setup, hold and clock-tree arcs
agree exactly at SS, TT and FF. Clock-to-output max arcs were up to 29.5 ps
high because the output loads of the constraints were counted twice, once in
the arrival and once in the tables. With the loads taken off before the views
are written, they agree within 3.6 ps. The min arcs cannot agree, because the
writer keeps one table per output, taken from the late path.

.. code-block:: text

   arc type               compared   over  worst (ps)  arc
   setup                       946      0       +0.00  setup l2_return_in[242] fall to core_clk rise
   hold                        942      0       +0.00  hold l2_return_in[14] fall to core_clk rise
   clock to output, max       1300      0       -2.91  core_clk rise to axi_awaddr[9] rise (max) at 12.42 fF
   clock to output, min       1300   1294     +404.86  fabric_clk rise to ahb_hrdata[24] rise (min) at 5.90 fF
   VIEW CHECK FAIL SS: 4496 compared, 1294 over 10 ps, 0 unmatched

The four-high column timed with the same views closes at every corner:

.. code-block:: text

   SS PASS: setup chain 222.7 ps (0 of 864 failing), ports 65.2 ps; hold chain 235.2 ps (0 of 864 failing), ports 56.2 ps
   TT PASS: setup chain 435.1 ps (0 of 864 failing), ports 173.6 ps; hold chain 155.3 ps (0 of 864 failing), ports 28.5 ps
   FF PASS: setup chain 535.6 ps (0 of 864 failing), ports 237.8 ps (not judged); hold chain 106.4 ps (0 of 864 failing), ports 12.2 ps

Final layout and sign-off
-------------------------

The final report and GDS of ``d13`` followed (``make finish``), and
``signoff run signoff/ettringite_bin.toml -D variant=d13 -j 10 --only ...`` ran
every netlist and layout group, both modes, SS, TT and FF, into its own folder
(about 25 minutes). The RTL groups were left out, since the RTL is that of r07's
whole run. Excerpts:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 72 s
   OPEN  electrical   11 of 13 items passed, 222 s
           fail slew/func/SS: 27 pins over; worst u_pair2.u_face_odd.u_combiner.g_buffer[2].word[30]$_DFF_P_/SI 0.3353 ns (at most 0.32), ...
   OPEN  slack        29 of 36 items passed, 226 s
           fail setup/func/SS: -0.034425 ns (at least 0), ...; 165 of 42345 endpoints miss, by 1.188 ns in all
           fail hold/func/FF: -0.04443 ns (at least 0), ...; 301 of 42341 endpoints miss, by 1.951 ns in all
   PASS  gatesim      24 of 24 items passed, 703 s
   OPEN  clocks       14 of 16 items passed, 1333 s
           fail slew/func/TT: 120.46 ps (at most 60), u_pair2.u_face_odd.u_combiner.g_line[13].segment[26]$_DFF_P_/CLK; 39 of 20342 pins over
   PASS  sdc          21 of 21 items passed, 1334 s

The routing, drc, lvs and ir groups failed only on the pending rows of r07 that
no longer matched anything (``nothing fails under the pending row``), and those
rows were removed. The drop was 16.4 mV (2.34%) on VDD and 17.4 mV (2.49%) on
VSS at 95.7 mW, fed at 144 and 142 points. The drc group ran the deck on 69 of
the die's 345 windows, drawn by the tool. The goals group had no bench figures,
since the bench was not part of the run.

The project's checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make scan-check``)
     - PASS, 20,338 scan flops on 8 chains, the 4 synchronizer flops off them
   * - floorplan check
     - 0 failed
   * - SLVT share
     - 12.00% of 95,543 cells
   * - clock report, SS, TT, FF
     - insertion 457.0, 377.3, 336.0 ps; skew 109.0, 101.5, 96.7 ps; FAIL
   * - views check
     - clock-to-output max within 3.7 ps; min up to 402.9 ps over; FAIL
   * - column timing
     - PASS: setup 220.2 ps at SS, hold 109.7 ps at FF between instances

The routed layout is runs/r08_routed.png.

Not run
-------

The ECO stage on the r08 layout, and a whole sign-off run with ``--record``.
