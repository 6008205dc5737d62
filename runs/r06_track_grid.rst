Run r06: SRAMs on the M4 track grid (detailed routing under way)
================================================================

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
slew limit pass. The worst hold paths at global route are again the shift
paths into one line of the pair-0 odd face, whose line clock has a leaf net
with 50.1 fF of load and 136.1 ps of delay on global-route parasitics
(``g_line[8]`` here, ``g_line[5]`` in r05).

Detailed routing passed the point where r04 and r05 stopped without a
DRT-0255 error:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
       Completing 30% with 12444 violations.
       Completing 60% with 24244 violations.
       elapsed time = 00:26:32, memory = 26861.10 (MB).

Its first iteration takes about 45 minutes on 6 threads, and the run had not
ended when this record was written. Fill, the final report, the GDS, the ECO
stage and the sign-off run have not been made on it.
