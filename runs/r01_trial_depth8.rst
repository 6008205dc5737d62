Run r01: trial netlist at SKEW_DEPTH 8, through placement
============================================================

The first synthesis of the full RTL at the planned skew-queue depth of 8, taken
through floorplan, power grid, scan replacement, global placement, repair and
detailed placement with ``make place`` (6 threads, variant ``base``).

Size
----

Yosys reported the block far above the planned 50,000 cells:

.. code-block:: text

       88134 1.69E+04 cells
       21180 6.18E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\ettringite_bin': 16917.610080

The flops were counted by instance prefix in ``1_2_yosys.v``. The six write
combiners hold 14,034 of them (about 2,340 each: 32 lines of tag, segment
address, start slot, fill count and flags, the 256-bit staging register and the
eviction buffer), and the six skew queues 2,124. The queues are the only part
that the sizing parameter moves, so the depth was set to 4 for the next run
(record r02). The line state is the function of the write combiner as the
specification defines it and was left as it is.

Floorplan and placement
-----------------------

The outline script sized the core at 53% of cells plus macros, 150.4 x 225.7 um
at exactly 1.5:1. Placement reached 58.6% utilization. At placement, with ideal
clocks and the typical-only SRAM views derated by 10% (so the figures are
estimates):

.. code-block:: text

   placed timing in mode func: WNS 15.5 ps, TNS 0.0 ps, limit -47.2 ps
   detailed place report_wns
   wns max -1.28

The -1.28 ps path exists only in the flow's own mode, from ``test_mode`` through
the reset bypass to ``victim_priority_q`` against its one-period bound. The
worst functional path is the write combiner's tag compare (``s1_tile_q``
against 32 tags, then ``open_q``), about 16 levels and 880 ps. The pass-through
uses about 280 ps (out) and 175 ps (in) inside the macro, under the 400 ps that
each half is given.

Failures on the way
-------------------

* A fence of the 288 pass-through flops as an exclusive group stopped global
  placement with ``[CRITICAL RSZ-2008] ... wire step options empty`` after a
  negative target density. The fence is now an inclusive region in which the
  flops are placed and fixed by script, in columns ordered by pin x, and the
  rest of the east strip stays open to other cells.
* A net from ``scan_en`` to every scan flop before placement hung timing-driven
  global placement for over 8 minutes, when it was stopped. SE and SI are now
  tied until the chains are stitched after global placement.
* With RVT cells allowed, ABC mapped 74% of cells to RVT. RVT is now kept out of
  mapping and repair, and loaded only for the port drivers of the constraints
  and the instantiated clock gates, which are swapped to LVT after the
  floorplan.

Not run
-------

Clock tree, routing and every later stage. Hold at the fast corner read -18.5 ps
before the tree and was not repaired.
