Run r17: the cloned tree with its three misses worked on
========================================================

Run r15's tree (clock gates cloned among their registers, ``core_clk`` at
mid-height) met insertion and skew but missed setup at clock-gate enables,
hold at a tail SRAM and slew after the ECO stage (runs/r15_cloned_gates.rst).
Run r17 takes each miss at its cause. It is a development run from the tree stage on r15's kept
placement, in a build folder of its own, with the flow files of r15 and the
changes below, and its scripts are not on main.

Clock-gate enables
------------------

The failing enables are those of the write combiners' skid, stage-1 and tail
gates, and of the line gates. They come out of the one-cycle tag-compare and
allocation loop: ``tail_load`` is ``victim_take | read_issue | (hit_go &
s1_terminate_q)``, and ``victim_take`` and ``read_issue`` follow the tag
compare, the free-line search and the victim search over 32 lines. The
skid gate's enable ``append_fire & ~s1_take`` depends on ``s1_done``, the
result of the same compare. On r15's placement the worst enable path is the
same chain of 13 gates as in r14, but its last gate drove the enables of all
four copies of the tail gate, 16.1 fF across the copies' spread, so its edge
took 132 ps, its delay 85 ps, and the gates' setup time grew to 52.6 ps:

.. code-block:: text

   r14  _083868_/Y (AO221x1)   2 loads   4.0 fF   slew  40.5  delay 44.1   setup 36.5   slack +25.9
   r15  _083868_/Y (AO221x1)   8 loads  16.1 fF   slew 132.3  delay 85.4   setup 52.6   slack -37.1

(tail gate of pair 1's odd face, at SS on placement estimates after the tree.)
The launching register and the gate's clock pin are 111 ps apart in r14 and
90 ps in r15, so the cloned tree itself does not cost the enable paths.

Each clock gate whose copies spread over more than 20 um now takes its enable
through a BUFx4f placed among its copies (flow/clock_gate_clone.tcl), 273 of
the 577 gates. Trials of the tree stage on r15's placement, at SS on
placement estimates, after the stage's bounded setup repair of 60 moves:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - WNS (ps)
     - violating endpoints
     - end-point TNS (ns)
   * - r17, first tree stage
     - SRAM clocks measured (below), r15's copies
     - -52.3
     - 760
     - -12.27
   * - t16c
     - gates with under 100 ps of enable slack on ideal clocks in fewer,
       larger groups (48 within 60 um), gate copies on slow leaves sized to
       ICGx5
     - -43.1
     - 403
     - -5.36
   * - t16f
     - larger groups only
     - -42.9
     - 166
     - -2.37
   * - t16g, r17
     - enable buffer among spread copies
     - -34.8
     - 481
     - -5.49
   * - t16h, r17
     - larger groups for late enables and the enable buffer (268 buffers)
     - -25.6
     - 87
     - -0.83

Sizing the gate copies on slow leaves to ICGx5 (t16c) raised the enable pins'
load on every net and was dropped. Fewer copies for late enables and the
enable buffer each helped on their own, and with both the tree stage ends near
r14's figures after the same bounded repair (-18.7 ps, -0.58 ns). r17 was
started a third time from the tree stage with them. The figures of r17's
first start and of t16c come from the stage's own log; t16f read again from
its database had 85 failing enables and 69 failing data pins.

SRAM clocks
-----------

flow/clock_balance.tcl now clocks each SRAM through a BUFx12 placed at its
clock pins and tapped from a net of the ungated ``core_clk`` tree within
60 um, and measures the arrival at the SRAM pin after the buffer is placed.
The SRAM's clock pins load 25 fF each (two on a line SRAM), so the buffer and
its wire take about 60 ps. The first pick assumes that; an SRAM that lands
outside 50 to 75 ps ahead of the latest register tries up to ten other taps,
with and without a BUFx4f delay buffer, each timed after it is connected, and
keeps the best. The stage stops with an error if an SRAM is
still outside. The taps of the tree come in steps of 10 to 40 ps, and a
window of 25 ps was missed without the delay buffer in trials t16d and t16e
(three and one SRAMs outside). The first trial, t16a, took taps from the
fabric clock's tree as well and from far nets (up to 411 ps at the pin); taps
are now from ``core_clk`` only and within reach.

In r17's tree stage the nine SRAM clock pins lie between 255.7 and 265.7 ps,
63 to 73 ps ahead of the latest register at 328.6 ps.

The leaf balancing leaves a leaf net as it is when a delay on it would move
the clock's latest register, and the stage stops with an error when a leaf
stays below the window after the last round. No leaf needed it here.

The step that sizes the drivers of slow leaves now leaves gate copies alone.
In r15 it asked the database to make the copies BUFx24 cells; the swap was
refused and the copies stayed clock gates in the database, yet the step's own
timing read 0 slow leaves in its second round, and the same session's repairs
ran on that timing. Read again from the database, r15's tree stage ended at
-38.6 ps, not at the -31.7 ps that its log gave.

Global and detailed routing
---------------------------

Global routing needed one extra iteration to clear its overflow and ended
with none. Its hook ended the bounded setup repair at -0.6 ps (one endpoint,
the enable of a tail gate's copy; r15 -8.6 ps) and inserted 1,844 hold
buffers (r15: 1,852); the stage took 34 minutes. The detailed-route stage's
hold hook read +2.3 ps and inserted 16 buffers. The router converged after
seven iterations (36,985, 6,101, 4,984, 158, 6, 4 and 0 violations; peak
21.3 GB) in 43 minutes, beside run r16's ECO routing for part of the time.

Post-route ECO
--------------

On the extracted layout the ECO stage read -40.9 ps of setup (TNS -2.4 ns)
and -8.2 ps of hold. Its bounded setup repair worked on the worst endpoint
and changed 121 cells (110 of them to SLVT), then it repaired 7 slew
violations and inserted 94 hold buffers, and routed the whole layout again.
The stage now times the routed layout again and repeats:

.. code-block:: text

   eco: round 1 on the routed layout, hold -3.8 ps, 82 pins over the slew limit, 0 over the load limit
   eco: round 1, 77 cells new, moved or resized
   eco: round 2 on the routed layout, hold 2.5 ps, 97 pins over the slew limit, 0 over the load limit
   eco: round 2, 0 cells new, moved or resized

The second repair met hold but changed no cell for the slew misses, so a third
routing could not help, and the run was stopped there; the flavour swap and
its sign-off were not reached. The loop routes again even when its repair
changes nothing, and must stop with its error at once in that case.

Read on the routed layout before the ECO stage (extracted, SS), 74 of the 83
pins over the 320 ps slew limit are scan-enable pins of gate copies, up to
410.1 ps on the eighth copy of a line gate:

.. code-block:: text

   u_pair0.u_face_even.u_combiner.g_line[21].u_cg_line.u_icg_clone8/SE  320.0  410.1  -90.1 (VIOLATED)
   load_slew13959/A                      320.0  408.1  -88.1 (VIOLATED)

Cloning adds over 1,600 gate copies, each with its own scan-enable pin on the
one ``scan_en`` net, and the enable buffers now sit among the copies, but the
scan enable still reaches every copy as before. The ECO stage times in the
flow's own mode, in which ``scan_en`` is free; the sign-off's two modes hold
it constant and do not judge these pins, and r15's 25 sign-off slew misses
were on data pins instead (worst ``_124353_/B``, 339.9 ps at SS). The fix is
to give the copies' scan enable the same treatment as their enable, a buffer
among spread copies, which also keeps the edge sharp in the shift mode. The
remaining nine pins are data nets after the ECO's own buffers.

Results and what follows
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r17
   * - setup after the tree's bounded repair (SS)
     - -31.7 ps (log), -38.6 ps read again
     - -25.6 ps
   * - setup at global route (SS)
     - -8.6 ps
     - -0.6 ps
   * - setup and hold on the routed layout (ECO start)
     - -24.0 ps, -5.2 ps
     - -40.9 ps, -8.2 ps
   * - SRAM clock pins after the tree (SS, placement estimates)
     - 294.0 to 312.5 ps, latest register 333.1 ps
     - 255.7 to 265.7 ps, latest register 328.6 ps
   * - hold after the ECO's routing
     - -1.3 ps (not timed by the stage)
     - +2.5 ps after its second routing
   * - pins over the slew limit after the ECO
     - 25
     - 97, stopped

The enable fix and the measured SRAM clocks did what they were for at the
tree and at global routing, and the ECO stage now finds its own misses. r17
did not reach the flavour swap, so its setup after the swap, its insertion
and skew on the routed layout and its sign-off are not known. The scripts of
r17 are not on main, whose flow remains release 1.0's. Next: the scan-enable
buffer among spread copies, the loop's stop when a repair changes nothing,
and a run from the tree stage to the sign-off.
