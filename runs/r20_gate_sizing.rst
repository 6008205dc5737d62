Runs r20 to r22: gate copies sized by their registers' clock-pin slew
====================================================================

Runs r20 and r21 take r18's cloned tree from the tree stage on the same
placement (``3_place.odb`` SHA-1 647ff6f1fd13, kept in the build folder of
r15, r17 and r19). They answer r18's two clock misses, the clock-pin slew at
TT and the skew at SS, and carry the ECO stage of trial e18b. Run r22 is one
``make signoff`` of the resulting flow from a clean checkout of commit
65c0d83 with an empty build folder (clone ``/var/cache/ettringite/clean_r22``).

Changes after r18
-----------------

* The balancing step sizes up the driver of every register net whose clock
  pins see an edge over 50 ps at SS on placement estimates, gate copies
  included, one size a round, and splits the net when the largest size is
  still slow. r18 left the gate copies at their size, and 421 of their nets
  stayed over 50 ps. This runs before the leaves are balanced, so that the
  window is measured on the sized tree. The gate copies' own clock pins are
  not measured, because sizing their leaf buffers slowed the trunk in r19.
* Delay buffers on early leaves take the strength of the leaf's driver.
* The SRAM clocks are placed 40 to 70 ps ahead of the latest register, not 50
  to 75 ps, because routing moved them about 10 ps further ahead in r18. A
  window of 40 to 65 ps was tried first, and the flow stopped on it:

  .. code-block:: text

     clock balance: u_pair0.u_tails.u_ram.u_macro at 255.7 ps from clknet_3_3__leaf_core_clk, outside
     Error: cts.tcl, 90 clock balance: 1 SRAM clocks outside 257.2 to 282.2 ps

  No tap within 60 um of that SRAM gave an arrival between 255.7 and
  285.9 ps.
* The ECO stage runs each round in a session of its own (trial e18b).

Run r20: sizing up to ICGx8DC
-----------------------------

In r20 a gate copy went from ICGx2 through ICGx3, ICGx4 and ICGx5 to
ICGx8DC before it was split.

.. code-block:: text

   clock balance: round 1, 421 clock nets with register slew over 50.0 ps
   clock balance: round 1, 421 drivers sized up, 0 split
   clock balance: round 2, 41 clock nets with register slew over 50.0 ps
   clock balance: round 2, 36 drivers sized up, 5 split
   clock balance: round 3, 8 clock nets with register slew over 50.0 ps
   clock balance: round 3, 7 drivers sized up, 1 split
   clock balance: round 4, 0 clock nets with register slew over 50.0 ps
   clock balance: round 1, core_clk latest 322.2 ps, 0 leaf nets below 262.2 ps

The latest register moved from r18's 328.6 ps to 322.2 ps on placement
estimates, and no leaf needed a delay buffer (r18: 75). The SRAM clocks came
out 42 to 67 ps ahead of it. The bounded setup repair of the tree stage ended
at -30.0 ps with 240 endpoints under 0 (r18: -31.4 ps, 66 endpoints), nearly
all of them gate enables, and 2,384 hold buffers went in (r18: 2,232). Global
routing ended at -8.7 ps (r18: -5.6 ps).

On the routed layout before the ECO (``make clock-report`` on the
detailed-route stage's database with the ECO's first extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
   * - insertion (limit 350 ps)
     - 321.0
     - 250.0
   * - skew (limit 80 ps)
     - 77.3
     - 61.9
   * - SRAM clock pins
     - 243.7 to 267.9
     - 188.1 to 204.8
   * - worst register clock-pin slew
     - 63.1
     - 43.4

The clock report passed at both corners, and the clock-pin slew at TT fell
from r18's 66.9 ps to 43.4 ps. The latest path at SS: entry BUFx24 26.5 ps,
four H-tree BUFx12 64.2, 99.3, 135.6 and 180.2 ps, leaf BUFx12 259.5 ps, gate
copy (ICGx5) 316.8 ps, register 321.0 ps. The leaf stage, 79 ps, is the
longest: a leaf buffer drives up to 20 gate copies.

The ECO read setup -28.4 ps and hold -8.6 ps on the extracted layout
(r18: -44.3 ps and -5.0 ps), repaired 3 slew nets, 137 hold endpoints and 58
cells for setup in round 0, and round 1 found hold, slew and load met (setup
-3.7 ps, hold +2.5 ps). The flavour swap then took 39 cells to SLVT and one
leaf buffer to LVT, and stopped:

.. code-block:: text

   eco vt: clkbuf_leaf_98_core_clk to BUFx12_ASAP7_75t_L for u_pair0.u_face_even.u_combiner.u_cg_skid.u_icg/ENA, setup -1.6 to -0.5 ps, hold 0.7 ps
   u_pair1.u_face_odd.u_combiner.u_cg_skid.u_icg/ENA (ICGx8DC_ASAP7_75t_SL) 1065.60 1066.13   -0.52 (VIOLATED)
   Error: eco_vt.tcl, 116 eco vt: setup -0.5 ps and hold 0.7 ps after the swaps, with no cell left to swap on the failing paths or their capture clocks

The last two misses were the enables of the combiners' skid gates, both
sized to ICGx8DC. That cell's enable needs 59 to 90 ps of setup time at SS
in the kit's tables, against 39 to 50 ps for ICGx5, so the sizing that
sharpened the clock edge took the enable's margin. 55 gate copies had become
ICGx8DC.

Runs r21 and r22: sizing up to ICGx5
------------------------------------

r21 stops the sizing of a gate copy at ICGx5 and splits it after that. It was
run from the tree stage in the same build folder as r20, and r22, started a
minute later from a clean checkout of the same flow, reproduced its
placement and tree stage byte for byte (SHA-1 of ``3_place.odb``
647ff6f1fd13, ``4_cts.odb`` c01c971daed9, ``4_scan_chains.txt``
9ca202e1c2e2). The two global-route databases differ in 469 of 110 million
bytes, but their instances, placements, connections and route guides are the
same, and the two logs differ only in run time and memory. r21 was then
stopped in detailed routing, so that r22 had the cores to itself. The
figures below are r22's.

.. code-block:: text

   clock balance: round 1, 421 clock nets with register slew over 50.0 ps
   clock balance: round 1, 399 drivers sized up, 22 split
   clock balance: round 2, 38 clock nets with register slew over 50.0 ps
   clock balance: round 2, 11 drivers sized up, 27 split
   clock balance: round 3, 4 clock nets with register slew over 50.0 ps
   clock balance: round 3, 1 drivers sized up, 3 split
   clock balance: round 4, 0 clock nets with register slew over 50.0 ps
   clock balance: round 1, core_clk latest 322.2 ps, 0 leaf nets below 262.2 ps

The latest register and the SRAM taps are those of r20. The bounded setup
repair of the tree stage ended at -25.9 ps with 204 endpoints under 0 (r20:
-30.0 ps, 240), and 2,233 hold buffers went in. Global routing ended its
bounded setup repair at +0.3 ps (r20: -8.7 ps, r18: -5.6 ps) and added 2,250
hold buffers, and the detailed-route stage 12 more.

On the extracted layout the ECO read setup -30.1 ps and hold -3.5 ps (TNS
-0.70 ns). The worst paths end at the data pins of line segment registers,
from a stage-1 tile register through a BUFx10 whose 27 loads spread across a
combiner (172 ps to its farthest load). Each routing of the whole layout
moves these paths by several picoseconds:

.. code-block:: text

   eco: round 0, start                     setup -30.1 ps, hold -3.5 ps
   eco: 3 nets over the slew or load limit repaired with their own margin, 0 of them buffered at the driver
   eco: round 0, 158 cells new, moved or resized
   eco: round 1 on the routed layout, setup -15.7 ps, hold 2.7 ps, 4 pins over the slew limit, 0 over the load limit
   eco: 1 nets over the slew or load limit repaired with their own margin, 1 of them buffered at the driver
   eco: round 1, 1 cells new, moved or resized
   eco: round 2 on the routed layout, setup -8.3 ps, hold 2.0 ps, 0 pins over the slew limit, 0 over the load limit
   eco: hold, slew and load met after 1 routed repairs

Round 0's setup repair (40 cells resized) brought the extracted layout to
+0.2 ps, and its 116 hold buffers went in with it. The flavour swap then
closed setup:

.. code-block:: text

   eco vt: round 1, 8 endpoints under 0, 58 cells to SLVT
   eco vt: clkbuf_leaf_68_core_clk to BUFx12_ASAP7_75t_L for u_pair1.u_face_odd.u_combiner.u_cg_tail.u_icg/ENA, setup -2.3 to 1.0 ps, hold 2.0 ps
   eco vt: setup 1.0 ps and hold 2.0 ps met

The flow took 2 hours 4 minutes from the empty build folder to the
flavour-swap stage's GDS, the views 313 s and the views check 92 s, which
passed. The final layout has 93,787 cells (``scripts/cell_count.py``): 352
clock-tree cells (r16: 4,516), 4,611 hold buffers (r16: 6,270), 4,608 repair
buffers, and 2,271 clock gates, 1,694 of them copies and 52 of those
siblings from splits (1,004 ICGx2, 427 ICGx3, 660 ICGx4, 180 ICGx5).

Clock tree on the routed layout
-------------------------------

``make clock-report`` on r22's final layout (routed, extracted), which
passed at every corner:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - insertion (limit 350 ps)
     - 321.3
     - 255.0
     - 220.8
   * - skew (limit 80 ps)
     - 79.7
     - 68.6
     - 66.0
   * - earliest sink
     - 241.6 (SRAM)
     - 186.4 (register)
     - 154.8 (register)
   * - SRAM clock pins
     - 241.6 to 268.0
     - 187.2 to 204.7
     - 157.6 to 175.3
   * - register mean
     - 285.5
     - 220.9
     - 186.8
   * - worst register clock-pin slew
     - 64.1
     - 44.8
     - 36.1

The latest path at SS, arrival at each stage's output in ps: port 9.8, entry
BUFx24 26.6, four H-tree BUFx12 64.6, 96.6, 130.0 and 168.5, leaf BUFx12
258.1, line gate (ICGx3) 319.0, register 321.3. The leaf stage is the longest
(89.6 ps): the leaf buffer drives up to 20 gate copies, and its input edge
comes from a trunk buffer with 12 to 21 buffer loads. Skew at SS meets the
limit by 0.3 ps, set by the first tail SRAM (241.6 ps), whose tap could not be
placed closer to the window's middle (see the change list above).

runs/r22_routed.png is the routed layout (``make picture`` on the
flavour-swap stage's database, M2 and M3 wires left out), and
runs/layout_small.png its small copy for the README.

Sign-off
--------

r22's ``make signoff`` was stopped once the views and their check had
passed, because its committed views were still release 1.0's and its
``rebuilt`` group would have failed on that alone. The views were committed
(e7b95e6, ``make views-commit``), and ``make signoff`` of e7b95e6 ran in a
clone whose build folder was r22's (``/var/cache/ettringite/signoff_r22v``).
It found every stage of the flow up to date (16 s), wrote the views again
byte for byte, and ended:

.. code-block:: text

   SIGNOFF PASS ettringite_bin: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   10 passed, 0 failed

Its ``--record`` wrote runs/signoff.csv. The ``clocks`` group read a
clock-pin slew of 44.782 ps at TT (at most 60), 0 of 20,342 pins over, and
port registers within 20.3 ps of the mean arrival at SS. Setup closes at SS
by 1.0 ps, at the enable of a tail gate copy of pair 1, and hold at FF by
2.0 ps. The drop is 2.39% on VDD and 2.53% on VSS on 95.1 mW. The project's
checks: scan shift through all eight chains, the four-state reset, the clock
report at SS, TT and FF, SLVT share 9.89%, the floorplan check and the column
timing with the new views (254.5 ps of setup at SS and 118.3 ps of hold at FF
between instances) passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (release 1.0)
     - r18
     - r22
   * - insertion SS / TT / FF (ps)
     - 404.9 / 317.6 / 269.8
     - 327.5 / 254.4 / 216.4
     - 321.3 / 255.0 / 220.8
   * - skew SS / TT / FF (ps)
     - 76.7 / 60.4 / 52.2
     - 82.2 / 64.1 / 57.3
     - 79.7 / 68.6 / 66.0
   * - clock-pin slew at TT (ps)
     - 47.6
     - 66.9
     - 44.8
   * - setup at SS, hold at FF (ps)
     - +0.1, +1.3 (sign-off)
     - +2.0, +1.0 (flow mode)
     - +1.0, +2.0 (sign-off)
   * - cells in the final layout
     - 97,586
     - 93,626
     - 93,787
   * - clock-tree cells, hold buffers
     - 4,516, 6,270
     - not counted
     - 352, 4,611
   * - SLVT share
     - 11.22%
     - 10.07%
     - 9.89%
   * - signoff command
     - SIGNOFF PASS
     - SIGNOFF FAIL (rebuilt, clocks, routing, lvs, drc)
     - SIGNOFF PASS

Not run: one ``make signoff`` of a single commit from a clean checkout whose
committed views are already those of its layout. r22 and the sign-off of
e7b95e6 make up that run in two calls, on one build folder whose flow stages
came from a clean checkout of 65c0d83, and the two commits differ only in
``views/``.
Run r24 later made that run in one call (record of runs r23 and r24).
