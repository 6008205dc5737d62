Run r18: the cloned tree from a clean checkout to the sign-off
===============================================================

Run r18 takes run r17's tree (clock gates cloned among their registers,
``core_clk`` at mid-height, enables buffered among spread copies, SRAM clocks
measured at their pins) through the whole ``make signoff`` from a clean
checkout with an empty build folder. It ran commit 076d1b4 of a development
line that is not on main, in the clone ``/var/cache/ettringite/clean_r18``,
whose flow differs from release 1.0's in the tree stage, the ECO stage and the
flavour-swap stage. Its flavour-swap stage failed by 0.1 ps and was run again
from commit 72081ba of the same line, in the same build, followed by the views
and the sign-off. Placement is byte-equal to r15's and r17's (``3_place.odb``
SHA-1 647ff6f1fd13).

Changes after r17
-----------------

* Gate copies more than 20 um apart take their scan enable through a BUFx4f
  among them, as they take their enable. In r17 one scan-enable leaf of a
  combiner reached 82 pins, 80 of them gate copies, with edges of up to
  410 ps on the routed layout. 536 enable and scan-enable buffers in all.
* The ECO stage repairs every net that breaks the slew or load limit on the
  extracted layout, each to a slew margin from its own excess, and gives a
  BUFx4f at the driver to a net that the repair leaves as it was. On r17's
  routed layout the estimates that repair uses read 3 slew misses where the
  extraction read 82.
* The ECO's loop stops with an error when a round changes no cell.

Tree, global route and detailed route
-------------------------------------

The tree stage ended the bounded setup repair at -31.4 ps (TNS -0.75 ns) on
placement estimates, with 1,642 gate copies and 2,232 hold buffers. The SRAM
clock pins came out at 255.7 to 265.7 ps, 63 to 73 ps ahead of the latest
register at 328.6 ps. Global routing ended its bounded setup repair at
-5.6 ps and added 1,984 hold buffers (its repair hook took 23 minutes). The router converged to 0
violations.

ECO
---

On the extracted layout the worst setup path in the flow's own mode is now a
functional one, from a read vector through 13 cells to the enable of a line
gate copy (-44.3 ps, 137 gate enables and 251 data pins under 0). The scan-enable paths to the gate copies, which set the
worst slack in r17, now have +49.1 ps.

.. code-block:: text

   eco: start                   setup -44.3 ps, hold -5.0 ps, TNS -3.2 ns
   eco: 5 nets over the slew or load limit repaired with their own margin, 0 of them buffered at the driver
   eco: 263 cells new, moved or resized
   eco: round 1 on the routed layout, setup -4.8 ps, hold -1.0 ps, 0 pins over the slew limit, 0 over the load limit
   eco: round 1, 25 cells new, moved or resized
   eco: round 2 on the routed layout, setup -10.5 ps, hold 1.0 ps, 0 pins over the slew limit, 0 over the load limit
   eco: hold, slew and load met after round 2

Each routing of the whole layout moves setup by several picoseconds either
way (-4.8 ps after the first, -10.5 ps after the second, which added only 25
hold buffers). The flavour swap then took 82 cells to SLVT and left one
endpoint at -0.1 ps, the enable of a tail gate copy, reached from a read
vector through 16 cells that were all SLVT already, and the stage stopped
with its error:

.. code-block:: text

   Error: eco_vt.tcl, 76 eco vt: setup -0.1 ps and hold 1.0 ps after the swaps, with no cell left to swap on the failing paths

Commit 72081ba lets the stage delay the capture clock of such a path by the
LVT flavour of the endpoint's clock driver, kept only when the worst setup
improves and hold stays met. Run again on the same ECO layout:

.. code-block:: text

   eco vt: clkbuf_leaf_41_core_clk to BUFx12_ASAP7_75t_L for _080469_/Y, setup -0.1 to 2.0 ps, hold 1.0 ps
   eco vt: setup 2.0 ps and hold 1.0 ps met

The endpoint printed is wrong (``_080469_`` is an OAI22 gate), because the
path object did not survive the timing update after the swap. The leaf buffer
drives the tail gate copy's clock pin. The development line now keeps
endpoints by name.

Clock tree on the routed layout
-------------------------------

``make clock-report`` with the stage listing (routed, extracted):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - insertion (limit 350 ps)
     - 327.5
     - 254.4
     - 216.4
   * - skew (limit 80 ps)
     - 82.2 (missed)
     - 64.1
     - 57.3
   * - SRAM clock pins
     - 245.2 to 257.4
     - 190.3 to 199.9
     - 159.1 to 169.2
   * - worst register clock-pin slew
     - 97.3
     - 66.9
     - 53.1

The latest path at SS, arrival at each stage's output in ps: port 9.8, entry
BUFx24 26.5, four H-tree BUFx12 65.1, 99.2, 134.2 and 178.1, leaf BUFx12
253.8, gate copy (ICGx5) 315.4, register clock pin 327.5. r16's latest path
had 12 stages (``make clock-report`` with the listing on r16's database): the
same entry buffer and H-tree, two delay buffers in the trunk, the gate, and
two levels of the gate's own tree below it. The cloned tree has neither.

Insertion meets the limit at every corner. Skew misses at SS by 2.2 ps
because the SRAM clocks, placed 73 ps ahead of the latest register on the
tree stage's estimates, came out 82.2 ps ahead on the routed layout. The
clock-pin slew misses the sign-off's 60 ps at TT on 104 of 20,342 pins. Read
on the tree stage's own database at SS (placement estimates), 111 of the 167
leaf buffers, each driving 20 gate copies, gave the copies' clock pins edges
over 50 ps, up to 87 ps, and trunk buffers with 12 to 21 buffer loads gave
their loads up to 136 ps. A gate copy passes a slow input edge on: copies of
five registers gave them up to 97 ps at SS on the routed layout. The
balancing step sized up only drivers whose register pins were slow and left
nets driven by gate copies alone, so it never saw the buffers above the
copies.

Sign-off
--------

The ``signoff`` command (``--record`` in the clone; that file is not
committed) ended ``SIGNOFF FAIL ettringite_bin (not signed off): 23 passed;
failed: routing, drc, lvs, clocks, rebuilt``. It passed placement, size, structure,
grid, design, bench, crossings, equivalence, coverage, macros, electrical,
parasitics, slack (36 of 36), corners, power, gate simulation, IR, mutants,
exceptions, constrained, sdc, rtl and goals (23 groups). It failed:

* ``rebuilt``: the committed views are release 1.0's, so the views of this
  layout differ, as expected.
* ``clocks``: clock-pin slew 66.852 ps at TT in both modes (at most 60),
  ``u_pair0.u_face_even.u_combiner.g_line[28].truncated$_DFF_P_/CLK``, 104 of
  20,342 pins over.
* ``routing``: thousands of corner-spacing markers on M2 to M7 (7,943 on M3)
  in the final database, although the ECO's second routing ended with 0
  violations.
* ``lvs`` and ``drc``: 17 wires, vias or pins of the database are missing
  from the GDS (M2 at 132.816, 7.065 um and others), and the deck finds
  21,860 markers of ``V1.M2.EN.2`` and 1,834 of ``M3.S.6`` in its 69 windows.

Release 1.0's ECO routed once in its session and passed all four. r18's ECO
routed twice in one session. The router's own check (``drt::check_drc``) on
one box of 16 by 22 um (8 to 24 um, 28 to 50 um) finds 6 markers in the
detailed-route stage's database and 32,828 in the ECO's, among them signal
wires shorted to the VSS rail on M2, non-rectangular M2 shapes and minimum
area, although the ECO's second routing reported 0 violations. The
``routing`` group points at the cause:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The loop extracts the routed layout to time it, and in the round that found
hold, slew and load met it then placed the fillers and wrote the database
from the same session, after the extraction had dropped the router's patches.
r16's ECO extracted only before its routing. The development line now runs
each round as a session of its own that writes its database right after its
routing, and the round that finds the layout met takes the previous round's
database as the stage's result.

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (release 1.0)
     - r18
   * - insertion SS / TT / FF (ps)
     - 404.9 / 317.6 / 269.8
     - 327.5 / 254.4 / 216.4
   * - skew SS / TT / FF (ps)
     - 76.7 / 60.4 / 52.2
     - 82.2 / 64.1 / 57.3
   * - clock-pin slew at TT (ps)
     - 47.6
     - 66.9
   * - setup and hold in the flow's mode after the swaps (ps)
     - +0.1, +1.3 (sign-off)
     - +2.0, +1.0
   * - cells in the final layout
     - 97,586
     - 93,626
   * - SLVT share
     - 11.22%
     - 10.07%
   * - signoff command
     - SIGNOFF PASS
     - SIGNOFF FAIL (rebuilt, clocks, routing, lvs, drc)

Trial e18b: ECO rounds in sessions of their own
-----------------------------------------------

Trial e18b ran the reworked ECO stage (development commit 50fb702) on r18's
routed layout: each round an openroad session of its own that writes its
database right after its routing and before any extraction, and the round
that finds the layout met taking the previous round's database. Round 0
repeated r18's first pass exactly (263 cells, setup -4.8 ps and hold -1.0 ps
on the routed layout); round 1 added 25 hold buffers and routed again; round 2
read setup -6.1 ps, hold +3.2 ps and no slew or load miss, and ended the
stage. The router's check (``drt::check_drc``) reads 0 markers in the box
where r18's ECO database had 32,828, and 0 in two more boxes over the
sign-off's markers (68 to 84 um by 140 to 156 um, and 124 to 142 um by 0 to
26 um). The full sign-off of that database was not run.

Trial r19: sizing by the gate copies' clock pins
-------------------------------------------------

Run r19 tried the first fix for the clock-pin slew and the SRAM skew, from the
tree stage on the same placement, in the build folder of r15 and r17
(development commit 8a3f737). The balancing step measured the edge at the
clock pins of the gate copies as well as the registers, sized their drivers
before the leaves were balanced (BUFx12 to BUFx24, then a sibling for the far
half), gave each delay buffer its driver's strength, and placed the SRAM
clocks 40 to 65 ps ahead of the latest register instead of 50 to 75 ps.

The step found 532 clock nets over 50 ps and still 399 after its three
rounds, and the tree stage ended at -21.3 ps after its bounded repair (r18
-31.4 ps) with 3,673 hold buffers (r18 2,232). On the routed layout before the
ECO (extracted, ``make clock-report`` on the detailed-route stage's database):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - insertion
     - 345.2
     - 277.0
     - 242.4
   * - skew
     - 85.4
     - 77.8
     - 76.2
   * - SRAM clock pins
     - 259.8 to 291.7
     - 199.1 to 230.3
     - 166.2 to 198.5
   * - worst register clock-pin slew
     - 98.0
     - 69.2
     - 55.6

Every figure is worse than r18's. The latest path at SS now runs through a
leaf driver sized to BUFx24, which took 104.5 ps (181.9 to 286.4 ps) behind
a trunk buffer with 15 buffer loads: the larger input loads the trunk net,
whose edge was already slow, and the slow edge reaches the leaf. The worst
register pin is the same as r18's, behind a copy of a late-enable line gate
whose group may span up to 60 um. The trial shows that the edges are set by the
tree builder's trunk fanout and by the span of the late-enable groups, not by
the leaf drivers alone. It was stopped in its ECO stage.

The project's own checks of ``make signoff``: scan shift through every chain
on the final netlist, the four-state reset simulation, the SLVT share (10.07%)
and the floorplan check passed. The clock report failed on skew at SS, as
above. The column timing passed, but it reads the committed views, which are
release 1.0's, so it did not judge this layout. The first call of ``make
signoff`` ended in the flavour-swap stage after 2 hours 42 minutes; the second
ended ``8 passed, 2 failed`` (signoff, clock_tree) after 77 minutes more.

Main keeps release 1.0's flow, because r18's layout fails the sign-off where
r16's passes.
