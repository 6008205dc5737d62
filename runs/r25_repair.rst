Run r25: spare chunks and status crossing repaired, a new layout from synthesis
================================================================================

Run r25 builds the layout of the repaired RTL from synthesis. Four faults
against the requirements and the interface were mended in the RTL after its
freeze, each recorded with its failing case in rows R3-1 to R3-4 of the
design review:

* R3-1. Lists of one face that reached their link slots in consecutive
  cycles waited two cycles each for the allocator's registered grant. 700
  triangles on three tiles of +Z ran at 3.133 cycles per triangle over the
  last 300, and 16 lists of -X at 1.059 cycles per entry. Each face now holds
  up to three spare chunks.
* R3-2. A completion or stray response up to 15 core cycles before a core
  reset never set its status bit. The core now carries the events that the
  snapshot did not hold at the reset into the baseline after it.
* R3-3. A completion or stray response during a fabric reset set its status
  bit after the reset. The fabric now acknowledges the first request after
  its reset without storing it.
* R3-4. A core reset reloaded the status snapshot while the fabric could
  still capture it. The snapshot now loads only out of reset, and a core
  reset keeps a raised request until E7.

The hand-off SDC was also written after the output loads had been cleared
for the Liberty tables, so every output carried 0 fF. ``flow/views.tcl`` now
writes it first.

Before and after on the testbench
---------------------------------

Runs of the testbench built by hand with the earlier file of the unit in
place of the mended one, and the bench of commit 7c37237:

.. list-table::
   :header-rows: 1

   * - case
     - earlier RTL
     - mended RTL
   * - three lists of +Z, last 300 triangles (lockstep)
     - ``BENCH FAIL three lists of +Z: 3.133 cycles per triangle``, 3.120 at
       ``SKEW_DEPTH`` 16
     - 3.000 cycles per triangle, 1.000 per entry, also at 16
   * - 16 lists of -X (lockstep)
     - 1.059 cycles per entry
     - 1.000
   * - completion or stray response 0 to 40 core cycles before a core reset
       (core_reset)
     - ``BENCH FAIL event before a core reset lost``, lost at d = 0 to 6 and
       9 (completion), 0 to 5, 7 to 9 and 13 (stray response)
     - every bit set, at most 3.9 fabric cycles after R4
   * - stray response or completion between E1 and R4 of a fabric reset
       (fabric_reset)
     - STRAY_RESPONSE set for responses from R4 - 15 to R4 + 5, PASS_DONE for
       completions from E1 + 5
     - no bit set before R4 + 5, set from R4 + 7
   * - snapshot held while the crossing is busy (``make snapshot-hold``)
     - ``status snapshot changed while the crossing was busy`` in core_reset,
       bus_errors, resets_together and status
     - 12 of 12 runs pass, 105 core resets with the request in the fabric's
       synchronizer

The mutant run of the sign-off on the mended RTL left two survivors. Mutant
101, the reader starting an eviction while a link waits with no free line,
wrote one segment twice once six faces in turn crossed their link slots with
30 lists each, and the line_pressure run now has that pass
(``BENCH FAIL axi slave: byte 0x0702e2e0 written twice in one pass`` on the
mutant). Mutant 6 clears the allocator's exhausted flag at the pool rewind,
where no grant reads it. A copy of the RTL with that change gave the same
port traces as the RTL on all twelve bench runs, so it stays a survivor.

First start of r25
------------------

The first start (commit 271d5fb) held the three spares in a shift register.
``consume_spare``, which ends the tag-compare loop, then selected the data
of 81 flops, and the placement repair's worst endpoints were the spare
address flops:

.. code-block:: text

       0* | ... |  -55.469 | ... | u_pair0.u_face_odd.u_combiner.spare_addr_q\[18\]$_SDFFE_PP0P_/D

The run was stopped there. In commit c8cd5d3 the spare in use keeps its
registers and two more wait in a backlog, whose head or the grant is the
spare's next value, so ``consume_spare`` only opens two clock gates and
moves two pointers. The placement repair of the second start found no setup
violation (worst slack +1.0 ps with its margin).

Flow of c8cd5d3
---------------

``make signoff`` of c8cd5d3 ran from a clean clone with an empty build
folder. Synthesis gave 88,114 cells, 88,123 with the nine SRAMs (r24: 86,138).

.. list-table::
   :header-rows: 1

   * - stage
     - r25
     - r22 and r24
   * - setup after the tree's bounded repair (SS)
     - -39.7 ps, 380 endpoints under 0
     - -25.9 ps, 204 endpoints
   * - hold buffers after the tree
     - 2,306
     - 2,233
   * - setup after the repair at global route (SS, estimates)
     - -6.7 ps (``u_alloc.after_q[25]``), 32 endpoints
     - +0.3 ps
   * - hold buffers at global route
     - 2,298
     - 2,250
   * - global route overflow
     - 0
     - 0
   * - detailed routing
     - 0 violations after the router's iterations, 65 minutes on 14
       threads beside other jobs (peak 21.9 GB)
     - 0 violations, 23 minutes
   * - hold after the routed hold repair (estimates), setup
     - +10.0 ps, -6.7 ps
     - as r22
   * - ECO round 0 on the extraction (setup at SS, hold at FF)
     - -34.9 ps, -4.4 ps
     - -30.1 ps, -3.5 ps
   * - ECO round 1 on the routed layout
     - met: setup -4.0 ps, hold +2.2 ps, no pin over the slew or load
       limit
     - setup -8.3 ps, hold +2.0 ps
   * - flavour swap
     - 48 cells to SLVT, one capture clock driver to LVT, setup +0.6 ps,
       hold +1.7 ps
     - 58 cells to SLVT, one driver to LVT, setup +1.0 ps, hold +2.0 ps

The flow took 15,618 s (r24: 7,651 s). The machine ran the bench, mutant
and CI runs of the same session beside it, and detailed routing alone took
65 minutes. ``make views`` took 604 s and ``make views-check`` passed in
763 s. The hand-off SDC of r25 carries 685 ``set_load`` lines, 5 fF on
every output and 10 fF on ``l2_return_out``. The pin table came out
byte-equal to release 1.1's, and the views were committed from r25's
build folder.

Sign-off
--------

The ``signoff`` command on r25's layout with c8cd5d3's configuration had
passed placement, size, structure, grid, bench, design, equiv, crossings,
coverage, macros, lvs, parasitics, electrical, slack (36 of 36 items) and
corners when it was stopped 23 minutes in. Its ``rebuilt`` group failed (1 of
8), as it must on c8cd5d3, which still carried release 1.1's views.

``make signoff`` of commit 312a697 (main, with r25's views committed) then ran
from a clean clone on r25's build folder. The flow found every stage up to
date (24 s), ``make views`` wrote views byte-equal to the committed ones
(669 s), ``make views-check`` passed (705 s), and the whole call took
6,282 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1037 s
   PASS  ir           2 of 2 items passed, 1363 s
   PASS  rtl          6 of 6 items passed, 4305 s
   figures: ... synth_cells=88114 ... power_mw=95.399 period_ns=0.9433 setup_slack_ns=0.000555 hold_slack_ns=0.001675 ...
   SIGNOFF PASS ettringite_bin: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - r25
     - r24
   * - setup at SS, functional mode (sign-off)
     - +0.6 ps, ``u_pair2.u_face_odd.u_combiner.u_cg_tail.u_icg/ENA``
     - +1.0 ps
   * - hold at FF (sign-off)
     - +1.7 ps
     - +2.0 ps
   * - clock insertion and skew at SS (``make clock-report``)
     - 316.1 ps, 68.9 ps
     - 321.3 ps, 79.7 ps
   * - port registers against the mean arrival at SS (sign-off ``clocks``)
     - 30.3 ps (``u_intake.slot_q[1]``)
     - 20.3 ps
   * - static drop, VDD and VSS (sign-off ``ir``)
     - 2.33%, 2.49% (17.45 mV)
     - 2.39%, 2.53% (17.7 mV)
   * - cells in the final layout (``scripts/cell_count.py``)
     - 95,935, 4,735 hold buffers, 4,845 repair buffers
     - 93,787, 4,611 and 4,608
   * - SLVT share
     - 9.65%
     - 9.89%
   * - four-high column, setup at SS and hold at FF between instances
     - 268.5 ps, 126.4 ps
     - 251.2 ps, 118.3 ps
   * - four-high column ports, setup at SS and hold at FF
     - 23.2 ps, 7.8 ps
     - 32.4 ps, 13.6 ps
   * - power at TT on the workload
     - 95.4 mW
     - 95.1 mW

The project's checks that passed in the same call: scan shift through the
eight chains, the four-state reset simulation, the snapshot checker on every
bench run, the bench at both clocks near 10 ns, the clock report at SS, TT
and FF, the SLVT share, the floorplan check and the four-high column.

The latest ``core_clk`` register at SS is now ``u_intake.slot_q[1]``, an
ungated register behind the two delay buffers with which the tree builder
balanced the register tree against the gate copies' tree, 30.3 ps after the
mean arrival of the port registers. The specification's clock tree section
sets 30 ps for port registers, so r25 misses that by 0.3 ps. The sign-off's
port skew limit (47.2 ps) and every port budget are met. It stands in
``signoff/pending``. The starting utilization with the mended RTL is 53.77%
of the outline fixed at RTL freeze (52.97% before). ``runs/r25_routed.png``
is the routed layout (``make picture``), and ``runs/layout_small.png`` its
small copy for the README.

A CI dry run of commit c8482ff from a clean clone with an empty HOME ended
``14 passed, 0 failed`` in 1,922 s, beside r25's ECO stage.
