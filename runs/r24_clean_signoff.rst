Runs r23 and r24: the cloned tree from a clean checkout
======================================================

r22's layout passed the sign-off in two calls: the flow of commit 65c0d83
from a clean checkout, then ``make signoff`` of e7b95e6, which committed
r22's views, on the same build folder. Runs r23 and r24 repeat the flow from
clean checkouts with empty build folders, to show that one call of a single
commit reaches the same layout, the same views and the same verdict. Neither
run changed a flow input, so both use r22's flow, constraints and RTL.

Run r23: the flow of ac6b94e
----------------------------

r23 ran ``make eco-vt`` from a clean clone of commit ac6b94e with an empty
build folder, in 7,412 s. Its placement database was byte-equal to r22's
(``3_place.odb`` SHA-1 647ff6f1fd13). Its tree-stage database differed from
r22's in 17 bytes, two objects stored in swapped order, with the same
instances, placements and connections. The logs of global routing, detailed
routing, the ECO rounds and the flavour swap repeat r22's figures line for
line. ``make views`` then wrote views byte-equal to the committed ones, and
``signoff run --only rebuilt`` passed (8 of 8 items). The rest of its
sign-off was not run, because the session ended.

Run r24: one make signoff of a00c1ee
------------------------------------

r24 ran ``make signoff`` from a clean clone of commit a00c1ee with an empty
build folder, in one call, on 6 flow threads and 14 routing threads.

.. code-block:: text

   == flow: make --no-print-directory eco-vt FLOW_VARIANT=base
      passed in 7651 s
   == views: make --no-print-directory views FLOW_VARIANT=base
      passed in 311 s
   == views_check: make --no-print-directory views-check FLOW_VARIANT=base
      passed in 96 s
   == signoff: signoff_step signoff/ettringite_bin.toml -D variant=base_vt -j 8 --record --out build/signoff_final/base_vt
      passed in 3073 s
   ...
   10 passed, 0 failed
   rc=0 seconds=11419

The ``signoff`` command ended with these lines:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 3061 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS ettringite_bin: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Its placement and tree-stage databases are byte-equal to r23's. The logs of
the tree stage, global routing, detailed routing, the ECO rounds (-30.1,
-15.7 and -8.3 ps) and the flavour swap (58 cells to SLVT, one capture clock
driver to LVT, setup +1.0 ps and hold +2.0 ps) equal r23's except for paths,
run times, memory and database checksums. The views that r24 built are byte-equal to the committed ones, and
``--record`` rewrote ``runs/signoff.csv`` byte for byte. The final GDS
streams of r22, r23 and r24 were compared record by record: each pair differs
only in the date stamps of the library header and of the 177 structure
headers. The routed databases of the three runs are not byte-equal, and were
not compared object by object.

The ``lock`` group compares the limits file with a locked original that is
kept beside the working checkout, and is not applicable in a clone elsewhere.
``signoff run --only lock`` in the working checkout of a00c1ee passed (2 of 2
items).

Times on this machine:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis to the tree stage
     - 20
   * - global routing with its repair
     - 25
   * - detailed routing (14 threads, peak 22 GB)
     - 23
   * - ECO stage, two detailed routings and its GDS
     - 53
   * - flavour swap and its GDS
     - 6
   * - views and their check
     - 7
   * - ``signoff`` command (``rtl`` ends last)
     - 51
   * - the project's checks
     - 5
   * - whole call
     - 190

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r22 and the sign-off of e7b95e6
     - r24
   * - flow from an empty build folder (s)
     - 7,463
     - 7,651
   * - insertion SS / TT / FF (ps)
     - 321.3 / 255.0 / 220.8
     - 321.3 / 255.0 / 220.8
   * - skew SS / TT / FF (ps)
     - 79.7 / 68.6 / 66.0
     - 79.7 / 68.6 / 66.0
   * - clock-pin slew at TT (ps)
     - 44.8
     - 44.8
   * - setup at SS, hold at FF (ps, sign-off)
     - +1.0, +2.0
     - +1.0, +2.0
   * - static IR drop VDD / VSS
     - 2.39% / 2.53%
     - 2.39% / 2.53%
   * - cells, SLVT share
     - 93,787, 9.89%
     - 93,787, 9.89%
   * - column, setup at SS / hold at FF between instances (ps)
     - 254.5 / 118.3
     - 254.5 / 118.3
   * - signoff command
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - project checks
     - 10 passed, 0 failed
     - 10 passed, 0 failed

Nothing failed in r24. The thin margins of r22 stand as they were: skew at SS
meets 80 ps by 0.3 ps, setup at SS by 1.0 ps and hold at FF by 2.0 ps.

Views of r24's layout timed at each load
----------------------------------------

``make views-check`` had compared each clock-to-output table only at the load
of the block's constraints (5 fF, 10 fF on ``l2_return_out``) and no
transition table. It now also times every output at the eight external loads
of the early view's axis (0 to 92.16 fF) and compares both views' clock-to-output
and transition tables at each of them. Run on r24's layout with release 1.1's
views, the late views failed:

.. code-block:: text

   clock to output, max      11700    508      -47.04  core_clk rise to axi_awvalid fall (max) at 105.52 fF
   output transition, max    10400   3086     -350.65  core_clk rise to axi_awvalid fall transition (max) at 105.52 fF
   VIEW CHECK FAIL SS late: 23996 compared, 3594 over 10 ps, 0 unmatched
   ...
   VIEW CHECK FAIL TT late: 23996 compared, 3484 over 10 ps, 0 unmatched
   ...
   VIEW CHECK FAIL FF late: 23996 compared, 3377 over 10 ps, 0 unmatched

The early views passed at every load, since their tables were already timed
on the routed layout. The late tables come from ``write_timing_model``, which
builds each output's table from its driver's cell table and leaves out the
wire between the driver and the port. The error grows with the load behind
that wire's resistance. ``axi_awvalid`` has 13.4 fF of its own wire and pin capacitance, and within
the tables' range its late clock-to-output was 24.8, 34.3 and 42.0 ps short at
59.4 fF at SS, TT and FF. The first misses over 10 ps start at 24.9 to 30.1 fF.
Past the last table point, at 105.5 fF, the tables are extrapolated and were
up to 84.0 ps short.

``flow/views.tcl`` now times the late tables the same way as the early ones,
on the latest path at each load, on a load axis of each pin's own that starts
at its capacitance. ``make views`` on r24's build folder (5.5 minutes) wrote
new late views; the early views, the LEF and the pin table came out byte-equal
to release 1.1's.

.. list-table::
   :header-rows: 1

   * - check on r24's layout
     - release 1.1's views
     - new views
   * - ``make views-check``, late, worst clock-to-output
     - -84.0 ps (FF, 105.5 fF); 3,377 to 3,594 table points over 10 ps a corner, transitions included
     - 0.15 ps, none over
   * - ``make views-check``, early, worst clock-to-output
     - 0.16 ps
     - 0.16 ps
   * - ``make views-check``, worst output transition
     - -401.2 ps late (FF, 105.5 fF), 0.00 early
     - 0.00 ps in both
   * - ``make column-timing``, setup at SS between instances and at the ports
     - 254.5 ps, 33.0 ps
     - 251.2 ps, 32.4 ps
   * - ``make column-timing``, hold at FF between instances and at the ports
     - 118.3 ps, 13.6 ps
     - 118.3 ps, 13.6 ps

``make views-check-negative`` now also shifts one output transition table of
the late view, and the altered copy failed on that table alone. ``signoff run
--only rebuilt`` passed (8 of 8 items) with the new views committed, and
``make column-timing-negative`` passed. The views check now takes about
7.5 minutes instead of 1.5, with the three corners side by side.

``make signoff`` of commit f8763a4, which carries the new views and scripts
and changes no input of the flow's stages, ran in a clean clone on r24's
build folder. It found the stages up to date (15 s), rebuilt the views byte
for byte (327 s), passed their check (420 s) and ended:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 2 s
   SIGNOFF PASS ettringite_bin: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   ...
   10 passed, 0 failed
   rc=0 seconds=4165

``runs/signoff.csv`` came out unchanged. One call of ``make signoff`` of
f8763a4 from a clean checkout has not been run.

The pin table's own check, which stops ``make views`` when a pass-through
output does not share its input's x and layer, had been seen to fail only by
hand. ``make pin-table-negative`` moves ``l2_return_out[0]`` one M5 track
(0.048 um) east in a copy of r24's layout and passed:

.. code-block:: text

   Error: pin_table.tcl, 78 pin table: l2_return_in[0] at 127.260 on M5, l2_return_out[0] at 127.308 on M5
   PIN TABLE NEGATIVE PASS: the moved pin stops the pin table
