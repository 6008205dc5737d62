Run r02: SKEW_DEPTH 4, scan chains stitched, through placement
================================================================

The trial of record r01 gave 88,134 cells at the planned skew-queue depth of 8.
The depth was set to 4, the end of the accepted range nearest the planned
50,000 cells, and the scan chains were stitched after global placement. The run
is ``make place FLOW_VARIANT=d4`` (6 threads) on commit e7b7827, 20 minutes
from RTL to detailed placement.

Size and floorplan
------------------

.. code-block:: text

       86147 1.66E+04 cells
   Chip area for module '\ettringite_bin': 16572.239040
   outline: cells 12857.2 um2, macros 3792.1 um2, die 0 0 148.392 222.588, core 2.160 2.160 146.232 220.320, utilization 53.0%

The depth saved 1,987 cells and 345 um2 of Liberty area against r01. The block
remains about 72% above the planned cell count, because the write combiners'
line state alone is some 14,000 flops. The bench meets both throughput goals at
depth 4 (``triangle_interval_cycles`` 3.000, ``append_interval_cycles`` 1.000),
with the credit loop at exactly its 12-cycle bound.

Scan
----

.. code-block:: text

   scan: 8 chains of 2851, 2852, 2852, 2852, 2852, 2852, 2852, 375 flops, 318 ties removed
   scan: 29103 um between flops in chain order
   scan: enable tree of 1170 buffers in 4 levels
   scan shift: PASS

A first stitch without the enable tree left 426 endpoints on scan-enable pins
failing the flow's one-period bound on ``scan_en`` (WNS -20 ps). The stitch now
builds a four-level buffer tree for it, and the placed design shows no such
miss. The shift simulation (``make scan-check``) shifted a pattern through
every chain of the placed netlist, and listed only the four reset synchronizer
flops outside the chains.

Placement
---------

.. code-block:: text

   placed timing in mode func: WNS 8.3 ps, TNS 0.0 ps, limit -47.2 ps
   u_pair0.u_face_odd.u_combiner.read_vector_q[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  879.13  870.78    8.34 (MET)
   ok   utilization at placement at most 70%: 58.77% (cells 14680 um2, macros 3792 um2)
   slvt_share_pct 5.88 (at most 25)
   SIGNOFF PARTIAL ettringite_bin (not signed off): 5 passed

The clocks are ideal and the SRAMs have typical views only, so the slack is an
estimate. The worst path is the write combiner's eviction-read selection. Hold
at the fast corner reads -13.3 ps on 485 endpoints before the clock tree, and
was not repaired in this run. The floorplan check, the placed checks in all
three modes and ``signoff run --early`` on the placed database all passed.

.. image:: r02_placed.png
   :width: 300

The picture was made by ``scripts/layout_picture.py`` and reduced to 128
colours with ImageMagick. Blue, green and orange are the logic of pairs 0 to 2,
grey the shared logic in the west strip, magenta the pass-through, dark blocks
the SRAMs and red marks the pins.

Not run
-------

Clock tree, routing, extraction and every sign-off check that needs them.
