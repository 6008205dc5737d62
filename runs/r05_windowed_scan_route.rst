Run r05: windowed scan grouping, global routing with repair, detailed routing (failed)
======================================================================================

The fixes of r04 were taken from the floorplan onwards (variant ``d7``, 6 threads,
synthesis copied from r02): a 20 um face channel, a 2.16 um row halo in front of
the SRAM pins, scan grouping by clock gate within windows of 32 flops, SRAM
clocks 70 ps before the latest register, and the project's repair hook at
global route. Detailed routing stopped again in its first iteration, at the
same places as in r04, and that led to the cause.

Placement and tree
------------------

The windowed grouping brought the chains back to 55,079 um between flops
(r02: 29,103 um, r04: 190,542 um) and the placed HPWL to 669,445 um. The
placed checks, ``signoff --early`` and the SLVT share (5.88%) passed. The
floorplan check flagged cells above and below the macros, because it held all
four sides to the new x halo, and was corrected to use each side's own halo.

On placement estimates (``make clock-report`` on ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
     - SRAM clock pins (ps)
     - worst clock-pin slew (ps)
   * - SS
     - 410.5
     - 72.7
     - 338 to 359
     - 49.8
   * - TT
     - 327.5
     - 55.7
     - 272 to 286
     - 48.3
   * - FF
     - 286.6
     - 50.0
     - 237 to 247
     - 49.0

Hold repair after the tree met 7,572 endpoints (r04: 2,323), most of them
joins between gated groups on the chains, and inserted 10,189 buffers in
710 s. Setup repair left -35.0 ps after 60 moves.

Global routing
--------------

Global routing ended without overflow, with 1,091,001 um of wire (r04:
1,269,567 um). The design repair of the hook found only five slew violations
(r04 had shift nets at up to 1,359 ps). Setup repair left -47.0 ps. Hold
repair stalled and was stopped:

.. code-block:: text

        880 |       0 |    1397 |            0 |    +0.5% | -90.315 | -4993.666 | u_pair0.u_face_odd.u_combiner.g_line[5].start[1]$_DFF_P_/SI
       1240 |       0 |    1772 |            0 |    +0.6% | -90.315 | -4993.666 | u_pair0.u_face_odd.u_combiner.g_line[5].start[1]$_DFF_P_/SI

Global routing was run again without hold repair. The worst hold path on
global-route parasitics then read -103.8 ps at the fast corner. Its capture
clock crosses one leaf net of a line clock with 50.3 fF of load and 138.8 ps
of delay, a detour of the global route that the placement estimate did not
show:

.. code-block:: text

     4   50.3   11.3   18.1  256.4 ^ clkbuf_0_u_pair0.u_face_odd.u_combiner.g_line[5].line_clk/Y (BUFx24_ASAP7_75t_SL)
     8   14.5   32.7  138.8  395.2 ^ clkbuf_2_1__f_u_pair0.u_face_odd.u_combiner.g_line[5].line_clk/Y (BUFx24_ASAP7_75t_SL)

Detailed routing
----------------

Detailed routing stopped at the same eight worker boxes as in r04, all
between x = 87.78 and 91.77 um in front of the odd SRAMs of pairs 1 and 2,
though the channel in front of them had been widened. Cutting the core grid's
M5 straps and their via stacks in that strip, tried on the global-route
database, did not change it.

The cause is the pin grid. The SRAM pins are 24 nm squares on M4, whose
tracks repeat every 48 nm from 12 nm. With the macros snapped to the row
height alone, pair 0's SRAMs (y = 21.6 um) have every pin on a track, while
pairs 1 and 2 (y = 94.5 and 167.13 um) have every pin 36 or 42 nm off one.
Detailed routing reached the off-track pins of the even SRAMs, which face the
open west side, but not all of those of the odd SRAMs in their channel. The
SRAMs now snap to 2.16 um, where rows and M4 tracks meet, and the strap cut was
withdrawn.

Not checked in this run: anything after global routing.
