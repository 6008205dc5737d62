Run r16: release 1.0
====================

Variant ``base`` is built by ``make signoff`` from a clean clone of commit
98985ac with an empty build folder of its own, synthesis to the sign-off in
one call. The commit adds to r14's flow the lock's die-area goal, the early
hand-off views, the pin table, the committed views with their ``rebuilt``
checks and the column timing over the committed views; the flow files are
r14's. The run shared the machine with run r17 and a CI dry run.

Flow
----

Every stage came out byte-equal to r14's: the placed and tree databases
(``4_cts.odb`` SHA-1 529b6dab1b3b), global routing (no overflow, setup
+0.2 ps after the bounded repair, 2,523 hold buffers), detailed routing (0
violations after five iterations), the ECO stage (123 cells new or resized,
the whole layout routed again to 0 violations) and the flavour swap (235
cells to SLVT, setup +0.1 ps, hold +1.3 ps); ``6_1_fill.odb`` has the SHA-1
7a2de09ebc06 of r14's. ``make picture`` on the final layout wrote a file
byte-equal to runs/r14_routed.png, so that picture and runs/layout_small.png
show this layout.

.. code-block:: text

   eco vt: round 1, 36 endpoints under 0, 235 cells to SLVT
   eco vt: 235 cells to SLVT in all, 0 taken back for hold
   worst slack max 0.1
   worst slack min 1.3

The flow took 2 hours 39 minutes (r14: 2 hours 12 minutes), because the
detailed routing of the ECO stage ran beside r17's detailed routing for 25
minutes (35.6 minutes against r14's 19.6).

Hand-off views and sign-off
---------------------------

``make views`` wrote the late and early Liberty at SS, TT and FF, the LEF and
the pin table in 524 s, each byte-equal to the files committed in ``views/``.
``make views-check`` then passed at every corner in both views (2 minutes):

.. code-block:: text

   VIEW CHECK PASS SS late: 3196 compared, 0 over 10 ps, 0 unmatched
   VIEW CHECK PASS SS early: 3196 compared, 0 over 10 ps, 0 unmatched
   clock to output, max       1300      0       -3.00  core_clk rise to axi_awaddr[7] rise (max) at 12.14 fF
   clock to output, min       1300      0       -0.13  core_clk rise to axi_wdata[74] fall (min) at 7.06 fF

The ``signoff`` command took 73 minutes on every group in both modes at SS,
TT and FF:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  slack        36 of 36 items passed, 893 s
   PASS  clocks       16 of 16 items passed, 2438 s
   PASS  rtl          6 of 6 items passed, 4339 s
   SIGNOFF PASS ettringite_bin: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable in a clone outside the work folder, since there is
no locked copy beside it to compare; in the work checkout it passes. The
record it wrote to runs/signoff.csv equals the committed one, which was r14's,
figure for figure (setup +0.1 ps at SS, hold +1.3 ps at FF, 86,138 synthesized
cells, 93.8 mW).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, eight chains
     - pass (5 minutes)
   * - four-state reset simulation
     - pass
   * - clock report
     - fails insertion at SS: 404.9 ps against 350 ps; 317.6 ps at TT and
       269.8 ps at FF; skew 76.7, 60.4 and 52.2 ps
   * - SLVT share
     - 11.22%
   * - floorplan check
     - pass, 52.97% starting and 63.10% placed utilization
   * - views check
     - pass at SS, TT and FF, late and early
   * - column timing
     - pass: 244.8 ps of setup at SS and 121.0 ps of hold at FF between
       instances, 12.8 ps and 5.6 ps at the column ports

``make signoff`` ended ``9 passed, 1 failed`` (the clock report) after 4 hours
11 minutes. The clock report's miss stands in ``signoff/pending`` under
``clock-insertion``, and the release is not signed off as a whole.
