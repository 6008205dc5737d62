Run r07: scan reorder after the tree, M2 and M3 reserved in global routing
==========================================================================

The placement of r06 was taken into two clock-tree runs (variants ``d9`` and
``d10``, 6 threads, commit fb14d9a for ``d10``), and ``d10`` on to detailed
routing at 8 threads.

Hold after the tree
-------------------

In r06 the tree left 7,962 hold endpoints and took 10,560 hold buffers. Most of
them were flop-to-flop paths without logic between two leaves of the tree:
shift hops and shift-register stages such as the vertex registers of intake. On
such a path the hold check at FF sets the capture clock's late arrival against
the launch's early one, so the derates of 0.95 and 1.05 on the uncommon part of
the two clock paths, 8 ps of uncertainty and the repair margin come on top of
any skew. The worst path in r06's tree started on an ungated register at
244.6 ps and ended on a gated one at 338.9 ps:

.. code-block:: text

   244.6 ^ u_pair1.u_face_odd.u_combiner.truncate_event$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    31.8  276.4 v .../QN (SDFHx1_ASAP7_75t_L)
   338.9 ^ u_pair1.u_face_even.u_combiner.g_line[25].segment[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     8.0  346.9   clock uncertainty
    -3.2  343.7   clock reconvergence pessimism
     6.5  350.3   library hold time
         -73.8   slack (VIOLATED)

Two changes were tried:

* After the tree, the flops of each stitch window of 32 are regrouped by leaf
  net, with the leaves in order of falling fast-corner arrival
  (flow/scan_reorder.tcl). Shift hops to a clock edge more than 5 ps later fell
  from 1,522 to 608, about one a window. The chains grew from 54,201 to
  109,866 um between flops. The scan shift simulation passed on the reordered
  tree database of ``d10``.
* ``d9`` also put four repeaters on the 137 um from the clock's entry buffer to
  the root of the gated tree, to make that branch scale with the corner as the
  register branch does. It raised the latest register at SS from 416.1 to
  479.2 ps and was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (``d8``)
     - ``d9``
     - ``d10``
   * - scan order
     - placement
     - reordered
     - reordered
   * - repeaters to the gated root
     - no
     - 4
     - no
   * - hold margin (ps)
     - 10
     - 10
     - 5
   * - latest register at SS, estimate (ps)
     - 416.1
     - 479.2
     - 416.1
   * - hold endpoints before repair
     - 7,962
     - 6,712
     - 3,216
   * - hold buffers
     - 10,560
     - 9,096
     - 4,264
   * - setup WNS after the tree (ps)
     - -10.1
     - -18.5
     - -16.7

Global routing
--------------

flow/global_route_setup.tcl reserves 0.50 of M2 and 0.40 of M3 and 0.20 of M4
to M7, in place of the platform's 0.25 everywhere:

.. list-table::
   :header-rows: 1

   * - layer
     - r06 demand
     - ``d10`` demand
     - ``d10`` usage
   * - M2
     - 332,332
     - 261,156
     - 57.06%
   * - M3
     - 587,857
     - 491,152
     - 63.32%
   * - M4
     - 249,953
     - 339,552
     - 43.27%
   * - M5
     - 236,413
     - 310,256
     - 39.24%
   * - M6
     - 82,081
     - 146,860
     - 24.01%
   * - M7
     - 73,863
     - 106,098
     - 16.85%

There was no overflow, the wire grew from 1.09 to 1.157 m, and setup stood at
-32.2 ps after the bounded repair of the hook.

Detailed routing
----------------

Detailed routing of ``d10`` on 8 threads took 49 min 41 s for its first
iteration and left 45,138 violations, against 54,115 in r06 after 72 min on 6
threads. Memory stayed at the r06 level (33.8 GB peak), so it does not grow
with the thread count here.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45138.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    709      0    983      0     86      0     85      0
   EOL                  0   1833      0    399      0    475      0     91      0     29      0     18
   Metal Spacing      265    902      0   2692      0   1620      0    954      0    238      0     98
   Recheck             27   6077      0   4028      0   1490      0    449      0     50      0      6
   Short                0   2550    117   1036     48   1163    120    690     18    185      5     26
   eolKeepOut           0  11118      0   1469      0   2361      0    472      0    102      0     54

The second iteration ran at about a third of the first's pace (40% after 29
minutes) and cut the count to 33,941 at its first report, so convergence was
out of reach in one session. The first full pass therefore bounds routing to
iterations 0 and 1 (``DETAILED_ROUTE_END_ITERATION = 1``) and takes the layout
with its remaining violations to GDS and the sign-off run.

The second iteration ended after 75 min with 7,626 violations, spread thinly
over the die (``make drc-map``, runs/r07_drc_map.png). The busiest 10 um tile,
at x = 70 and y = 140 um beside the face SRAM column between the pair-1 and
pair-2 bands, held 279; the top levels of the clock tree sit there
(``clkbuf_1_1_0_core_clk`` at 73.1, 149.3 um).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7626.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    236      0    165      0     18      0     12      0
   EOL                  0    425      0     97      0    136      0     20      0      3      0      0
   Metal Spacing      174    136      0   1062      0    275      0     73      0     20      0      7
   Recheck             22    572      0    360      0     43      0      2      0      0      0      0
   Short                0    239      8    219      0    196      4     21      0      3      2      2
   eolKeepOut           0   2001      0    360      0    611      0     93      0      9      0      0
   [INFO DRT-0267] cpu time = 15:48:28, elapsed time = 02:02:44, memory = 33893.80 (MB), peak = 37836.17 (MB)

The routed layout is runs/r07_routed.png. The final report and GDS of ``d10``
followed (``make finish``), and the flow's own drop analysis read 3.73% on its
default feed.

Sign-off
--------

``signoff run signoff/ettringite_bin.toml -D variant=d10 -j 10 --record`` was
run on the routed layout of ``d10``, before the ECO stage, so that a whole run
fitted in the session. Excerpts:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 344 s
           fail shorts: 319 shorts: VDD to VSS to _000327_ to _000443_, ...
   FAIL  electrical   11 of 13 items passed, 455 s
           fail slew/func/SS: 30 pins over; worst u_pair2.u_face_odd.u_combiner.g_buffer[2].word[30]$_DFF_P_/SI 0.3388 ns (at most 0.32), ...
   FAIL  slack        29 of 36 items passed, 459 s
           fail setup/func/SS: -0.03341 ns (at least 0), u_pair2.u_face_odd.u_combiner.s1_tile_q[0]$_DFF_P_/QN to u_pair2.u_face_odd.u_combiner.g_line[25].segment[21]$_DFF_P_/D; 156 of 42345 endpoints miss, by 1.135 ns in all
           fail hold/func/FF: -0.044531 ns (at least 0), u_pair0.u_face_odd.u_combiner.g_line[26].segment[10]$_DFF_P_/QN to u_pair0.u_face_odd.u_combiner.g_line[25].segment[26]$_DFF_P_/SI; 293 of 42341 endpoints miss, by 1.886 ns in all
   FAIL  ir           0 of 2 items passed, 642 s
           fail drop/VDD: 5.7571 % (at most 3), 40.3 mV at input209 (128.007, 109.35)
           fail drop/VSS: 5.3253 % (at most 3), 37.3 mV at input312 (128.007, 112.86)
   FAIL  drc          3 of 11 items passed, 1040 s
           fail rule/M4.S.2: 70 of 'Min. horizontal spacing between M4 : 40nm' at (70.81, 149.34) in ettringite_bin, ...
   FAIL  routing      4 of 35 items passed, 1417 s
           fail rules/Lef58EolKeepOut/M2: 2001 in .../routing/violations.txt: _000169_ and _000170_ at 18.257 40.140 um, ...
   FAIL  clocks       14 of 16 items passed, 1632 s
           fail slew/func/TT: 123.72 ps (at most 60), u_pair2.u_face_odd.u_combiner.g_line[13].segment[26]$_DFF_P_/CLK; 39 of 20342 pins over

The run ended as follows. The pending list was written while it ran, so the
verdict is FAIL rather than OPEN; every failing item is now matched by a row of
``signoff/pending``.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 882 s
   PASS  rtl          6 of 6 items passed, 3304 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ettringite_bin (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slow clock edge is on a leaf net of eight flops that spans 27 x 49 um
(x 103.7 to 130.6, y 158.9 to 207.5 um), driven from the east strip. The tree
builder's sink clusters may reach 50 um across, and the odd faces' line groups
are spread that far.

The project's own checks on the same layout (``6_final.odb`` with its
extracted SPEF):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, eight chains on the reordered map
     - PASS, 20,338 scan flops, the four synchronizer flops listed
   * - four-state reset simulation
     - PASS
   * - floorplan check
     - PASS, 64.19% utilization at placement
   * - SLVT share
     - 12.00%
   * - clock insertion, SS / TT / FF (ps)
     - 456.3 / 376.7 / 335.4, FAIL at SS and TT
   * - clock skew, SS / TT / FF (ps)
     - 109.1 / 101.7 / 97.0, FAIL
   * - worst register clock-pin slew, SS (ps)
     - 124.5, on a line clock of the pair-2 odd face

The latest register at every corner is on ``g_line[25]`` of the pair-0 odd
face, the same line group whose shift hops carry the worst hold paths. The
routed line clocks of the odd faces, whose flops reach into the east strip,
are slower than the tree's placement estimate by 40 to 50 ps.

ECO stage
---------

``make eco`` ran on ``5_route.odb`` beside the sign-off run. On extracted
parasitics it started at the sign-off's figures and repaired them in about ten
minutes:

.. code-block:: text

   eco: start
   worst slack max -33.4
   worst slack min -44.5
   tns max -1135.0
       final |       0 |     129 |        0 |      0 |     3 |    +0.0% |   -7.483 |   -23931.1 |      -23.3 |      4 | u_pair2.u_face_odd.u_combiner.evicting_q\[1\]$_SDFFE_PP0P_/D
   [INFO RSZ-0032] Inserted 1084 hold buffers.
   eco: 1214 cells new, moved or resized, 2523 nets to route again

Its routing pass reached 24 GB while the sign-off run held 20 GB, with 1 GB of
memory left, and it was stopped so that the sign-off run could finish. The ECO
has therefore not yet produced a routed database, and the sign-off figures
above are from before it.

Not made in this run: routing to convergence, the ECO's routed database and
its sign-off, the hand-off views (``make views``), and ``make signoff`` from a
clean checkout.
