Run r06: SRAMs on the M4 track grid (detailed routing stopped)
==============================================================

The floorplan of r05 with the SRAMs snapped to 2.16 um, where rows and M4
tracks meet, was taken from the floorplan onwards (``make route``, variant
``d8``, 6 threads, synthesis copied from r02). Every SRAM pin now lies on an M4
track.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - r05
     - r06
   * - placement
     - chains between flops (um)
     - 55,079
     - 56,271
   * - placement
     - HPWL (um)
     - 669,445
     - 672,240
   * - placement
     - WNS, func, SS, ideal clocks (ps)
     - not taken
     - -0.7
   * - clock tree
     - insertion / skew at SS, estimate (ps)
     - 410.5 / 72.7
     - 407.4 / 69.2
   * - clock tree
     - insertion / skew at TT, estimate (ps)
     - 327.5 / 55.7
     - 324.8 / 53.2
   * - clock tree
     - worst register clock slew at TT (ps)
     - 48.3
     - 47.1
   * - clock tree
     - setup after 60 moves (ps)
     - -35.0
     - -10.1
   * - clock tree
     - hold buffers
     - 10,189
     - 10,560
   * - global route
     - overflow
     - 0
     - 0
   * - global route
     - setup WNS / TNS, func (ps)
     - -47.0 / -24,949
     - -15.3 / -52.7
   * - global route
     - hold WNS, func, FF (ps)
     - -103.8
     - -98.7

The floorplan check, the placed checks in all three modes and the clock-pin
slew limit pass. The placed layout is r06_placed.png. The worst hold paths at global route are again the shift
paths into one line of the pair-0 odd face, whose line clock has a leaf net
with 50.1 fF of load and 136.1 ps of delay on global-route parasitics
(``g_line[8]`` here, ``g_line[5]`` in r05).

That line's 42 flops are spread from x = 109 to 143 um and from y = 3 to 89 um,
across the tail SRAM's column, into the east strip and into the pair-1 band,
so its gated subtree spans most of a band:

.. code-block:: text

   clkbuf_0_u_pair0.u_face_odd.u_combiner.g_line\[8\].line_clk 127.44 44.28
     load clkbuf_2_3__f_... 133.272 68.58   fanout 11 bbox x 131.911 142.711 y 44.679 84.92
     load clkbuf_2_1__f_... 131.166 21.33   fanout 9 bbox x 127.969 140.497 y 5.0 38.739

The write combiners' line state, about 2,340 flops a face, is placed wherever
the placer finds room, and the gated groups of the odd faces reach into the
east strip. Keeping each face's line state in its band, or a tree that treats
a spread group as several, is for a later run.

Detailed routing passed the point where r04 and r05 stopped without a
DRT-0255 error, but converged too slowly to finish and was stopped 30% into
its second iteration, after about 2 h 40 min on 6 threads with 35 GB of
memory. The first iteration ended with 54,115 violations, most of them on M2
and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54115.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    850      0    761      0     52      0     47      0
   EOL                  0   2611      0    872      0    522      0     72      0     17      0     11
   Metal Spacing      308   1334      0   3892      0   1340      0    785      0    116      0     67
   Recheck             41   5995      0   4075      0   1310      0    263      0     22      0      3
   Short                0   4794    255   2043     48    975    113    498      3     75      2      9
   eolKeepOut           0  14097      0   2945      0   2442      0    363      0     51      0     36
   [INFO DRT-0267] cpu time = 07:05:24, elapsed time = 01:12:38, memory = 32873.92 (MB), peak = 34444.43 (MB)
       Completing 30% with 41444 violations.
       elapsed time = 00:29:09, memory = 34963.00 (MB).

Global routing had M2 at 48% and M3 at 58% of their capacity, which its
layer adjustment of 0.25 treats as easy. The 10,560 hold buffers after the
tree (3.9% of the area) sit mostly along the scan chains and add M1 and M2
pins in the densest rows. Where the violations lie on the die was not read,
because the router writes its report only every fifth iteration. Next: the
violation map from a shorter run, a larger layer adjustment on M2 and M3 so
that global routing spreads the load, fewer hold buffers at the group joins,
and more threads for detailed routing at a pinned count.

Not made on this run: fill, the final report, the GDS, the ECO stage, the
clock figures on extracted parasitics and the sign-off run.
