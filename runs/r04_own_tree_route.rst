Run r04: the project's clock scripts, global and detailed routing (failed)
==========================================================================

The r02 netlist and floorplan were placed again with scan chains grouped by
clock gate over whole bands (``make place``, variant ``d5``, 6 threads, synthesis
and floorplan copied from r02), and taken through the project's clock scripts,
global routing and detailed routing (``make route``). Detailed routing stopped
in its first iteration.

Clock tree
----------

Before any balancing, the placement estimate at the slow corner gave 552 ps of
insertion. The path showed the outside BUFx2 of the clock port driving the
140 um route to the root of the tree:

.. code-block:: text

     2   28.5  231.3  122.3  122.3 ^ core_clk (in)
     2   14.7   29.9   63.4  185.7 ^ clkbuf_0_core_clk/Y (BUFx24_ASAP7_75t_L)

An entry buffer at each port, SLVT tree buffers and clock gates, and the
balancing script then gave, on the same estimate
(``make clock-report`` on ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
     - SRAM clock pins (ps)
     - register mean (ps)
   * - SS
     - 406.5
     - 52.0
     - 361 to 382
     - 381
   * - TT
     - 326.4
     - 45.7
     - 289 to 306
     - 305
   * - FF
     - 287.8
     - 44.8
     - 251 to 265
     - 265

Insertion misses its 350 ps at SS by 57 ps. The longest branch has a BUFx24
entry buffer, four tree levels, three delay buffers that the tree builder adds
to balance the gated branches, a leaf buffer, the clock gate and two levels
below it. Fourteen leaf nets had register clock slew over 50 ps, nine of them
over the 60 ps limit at TT.

Setup repair after the tree took the worst slack from -110.4 ps to -25.7 ps in
60 moves, mostly by swapping cells to SLVT. Hold repair met 2,323 endpoints and
inserted 4,867 buffers, many of them on SRAM inputs.

Global and detailed routing
---------------------------

Global routing ended without overflow, with 1,269,567 um of wire and M3 the
fullest layer at 63%. Timing on global-route parasitics, however, was far off:

.. code-block:: text

   worst slack max -408.5
   worst slack min -51.3
   tns max -358450.6
   u_pair2.u_face_even.u_combiner.g_line[18].segment[6]$_DFF_P_/SI  320.00 1358.73 -1038.73 (VIOLATED)

The worst slews are on shift paths. Grouping a gated group over a whole band
had joined flops up to 110 um apart (the net above has an HPWL of 110 um), and
each such net is driven by the x1 output of a flop that also drives its
functional loads. The chains' length between flops rose from 29,103 um (r02)
to 190,542 um, and the placed HPWL from 649,071 um to 796,338 um.

Detailed routing stopped in its first iteration:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_pair1.u_face_odd.u_combiner.line_read_data\[10\] in worker of routeBox ( 87780 95760 ) ( 91770 99750 ).
   Error: detail_route.tcl, 54 DRT-0255

All nine failures lie in the 4 um in front of the pin edge of the odd-face SRAMs,
in the 14 um channel between the even and the odd SRAM of each pair. That
channel held the odd face's logic at 62% to 75% cell density and, in its last
4 um, about 340 hold buffers, while some 200 SRAM pins leave the edge on M4.

Fixes in the next run
---------------------

* Scan grouping is limited to windows of 32 flops along the serpentine, which
  bounds a shift hop to the window's extent.
* The face channel is widened from 14 to 20 um, and the row halo in front of the
  SRAM pins from 1.08 to 2.16 um.
* The SRAM clocks are placed 70 ps before the latest register, below the
  registers' window, so that their inputs need fewer hold buffers.
* Global routing gets a bounded repair of its own (design repair, 60 setup
  moves, hold), since the flow's repair at that stage had been turned off.

Not checked in this run: anything after global routing, and the clock figures
on extracted parasitics.
