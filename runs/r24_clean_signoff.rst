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
