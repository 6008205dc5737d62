Run r11: hold and slew repaired at global route, routed from the committed flow
================================================================================

Variant ``base`` is built by ``make signoff`` from a clean clone of commit
89215c1 with the kept ``build/`` folder linked in. Synthesis, floorplan,
placement and the clock tree were reused from the rebuild of the previous run
(their inputs are unchanged, and they equal ``d13``'s byte for byte, see the r09
record). Global routing, detailed routing and everything after it are new.

Cause
-----

In r09 the post-route ECO stage inserted 1,106 hold buffers on the extracted
layout, and the router then had to route the whole layout again (3 h 26 min,
45 GB), as long as the main route. The router's incremental mode does not help
on this layout (see below). Every cell that the ECO adds therefore costs a
second full detailed route, so the hold and slew misses that it repaired must
be met before detailed routing.

Fix
---

The global-route hook (flow/global_route_repair.tcl) now

* reads the constraints again on the global-route estimate of the tree, since
  the port budgets count from the mean clock arrival,
* repairs slew and load with margins of 10%, because three pins of r10 missed
  the 320 ps slew limit by up to 1.4 ps once extracted,
* repairs hold to a margin of 10 ps after the bounded setup repair.

The ECO stage repairs slew, load and hold only, leaves setup to the
flavour-swap stage (which needs no routing) and keeps the routed wires when no
cell changed. ``scripts/stale_stages.py`` now removes a stage result that is
older than its hook scripts, configuration or constraints, which the flow does
not follow by itself; in this run's clean clone it removed the previous
``5_1_grt.odb`` because the global-route hook had changed.

Global routing
--------------

A first try without reading the constraints again repaired hold from the
constraints written after the tree. Its repair listed an SRAM write-data input
as its worst endpoint throughout and passed over the pass-through inputs, which
a separate OpenROAD session, reading the constraints on the global-route
estimate, found short of hold (19 endpoints; that session read the constraints
before the parasitics, which overstates the figure, and its -14.3 ps is quoted
in the hook's comment). The second try reads the constraints again, and its
hold repair started on the pass-through inputs:

.. code-block:: text

   [INFO RSZ-0034] Found 30 slew violations.
   [INFO RSZ-0039] Resized 15 instances.
   [INFO RSZ-0038] Inserted 41 buffers in 28 nets.
   [INFO RSZ-0094] Found 164 endpoints with setup violations.
       final |       0 |     504 |        0 |      0 |     0 |    +0.0% |  -15.118 |   -23851.8 |      -37.9 |      3 | u_pair0.u_face_even.u_combiner.u_cg_s1.u_icg/ENA
   [INFO RSZ-0051] Resized 504 instances: 11 up, 0 up match, 0 down, 493 VT
   [INFO RSZ-0046] Found 3916 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -8.643 | -161.165 | u_l2_stage.q[208]$_DFF_P_/D
       final |       0 |      69 |            0 |    +1.4% |   8.511 |   0.000 | u_pair1.u_face_odd.u_combiner.evict_data[187]$_SDFF_PP1_/SI
   Took 2576 seconds: source .../flow/global_route_repair.tcl

The hold table counts endpoints below the 10 ps margin. The names in the
database show the extent: hold buffers rose from 4,264 after the tree to 8,199,
and cells from 95,521 to 99,497, with no overflow. The stage took 57 minutes,
43 of them in the hook.

.. list-table::
   :header-rows: 1

   * - figure, global-route estimate
     - r08 (``d13``, routing not resistance-aware)
     - r11 (``base``)
   * - hold buffers before detailed routing
     - 4,264
     - 8,199
   * - setup at SS, one-corner session
     - -32.2 ps
     - -14.0 ps
   * - hold at FF, one-corner session
     - -69.7 ps, 229 endpoints
     - -6.5 ps, 8 endpoints (pass-through inputs)

The figures of the last two rows come from an OpenROAD session with one corner's
libraries, the database, the global-route estimate, and then the constraints in
the functional mode, as sign-off reads them. In that session 8 pass-through
inputs stay at up to -6.5 ps, while the flow's own repair ended at +8.5 ps. The
same session with both corners loaded gives the same -6.6 ps, and both sessions
take a reference register of the same arrival, so neither the loaded corners
nor the choice of the reference register explains the difference. A session
like the stage's own (the flow's load of ``5_1_grt.odb`` with its written
constraints, both corners, then the project's constraints read again) also
gives -6.6 ps at ``u_l2_stage.q[219]``. So the database that the stage wrote
misses where its repair reported none. The hook legalizes the new buffers and
updates the global routes after the repair without timing the layout again,
and the repair times its new nets on its own estimate; which of the two moved
the figure was not found. The detailed-route stage now times hold again on
this database and repairs it before routing (r12 record). The ECO stage and
sign-off read the constraints as these sessions do.

The clock path of ``u_l2_stage.q[219]`` at FF (global-route estimate) shows the
margin that such an input has. Its flop is clocked 7.8 ps after the mean
arrival (249.4 against 241.6 ps, midway between early and late), but the hold
check launches at the early arrival of the reference register (225.3 ps) and
captures at the late arrival of the flop (266.3 ps). The derates of the
constraints give 33 of these 41 ps, and the input path (port, input buffer,
flop) has 48 ps to cover them, the uncertainty and the hold time. The path also
shows how the tree is built. The ungated register tree (``core_clk_regs``)
hangs behind six of the tree builder's delay buffers in series, which match it
to the gated branches, and one of its buffers drives 20 leaf buffers with
56.6 fF, so the leaf below it takes 52.5 ps against 15 to 23 ps for the other
stages:

.. code-block:: text

     2   28.1   16.5   22.4 ^ core_clk_entry/Y (BUFx24_ASAP7_75t_SL)
     1    6.2   26.5   48.9 ^ delaybuf_64_core_clk/Y (BUFx24_ASAP7_75t_SL)
   ... five more delay buffers of about 17.5 ps each
     1    3.2   17.9  154.0 ^ clkbuf_regs_0_core_clk/Y (BUFx24_ASAP7_75t_SL)
     2   13.6   16.4  170.4 ^ clkbuf_0_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
     2   15.9   20.2  190.6 ^ clkbuf_1_0_0_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
    20   56.6   20.9  211.5 ^ clkbuf_2_1__f_core_clk_regs/Y (BUFx24_ASAP7_75t_SL)
    20   13.9   52.5  264.0 ^ clkbuf_leaf_37_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                 2.2  266.3 ^ u_l2_stage.q[219]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The register at the mean arrival is reached through 12 stages, two of them
delay buffers, a clock gate and two buffers below it. The depth of the gated
branches sets the insertion delay (354 ps of mean arrival at SS on this
estimate), and the ungated branch is padded to it.

Incremental detailed routing
----------------------------

Before the ECO stage was changed, the router's incremental mode was tried once
more on r09's routed layout (``d13_eco``) with 20 buffers inserted on two-pin
nets spread over the layout, so that 40 nets had no wires. On 8 threads its
first pass reached 10% of its windows after 5 min 23 s with 20.1 GB in use,
against 1 min 2 s and 14.7 GB for the first pass of the whole layout on 12
threads in r08, and the try was stopped. The ECO stage therefore keeps routing
the whole layout again when it changes a cell.

Detailed routing
----------------

Detailed routing ran on 14 threads (12 before) and was no faster than r08's,
with 99,497 cells against 95,552.

.. list-table::
   :header-rows: 1

   * - iteration
     - r08, 12 threads
     - r11, 14 threads
   * - 0
     - 45,138 in 37 min
     - 43,866 in 39 min
   * - 1
     - 7,626 in 59 min
     - 8,802 in 62 min
   * - 2
     - 6,121 in 46 min
     - 7,322 in 47 min
   * - 3
     - 296 in 27 min
     - 586 in 34 min
   * - 4
     - 28 in 7 min
     - 135 in 13 min
   * - 5
     - 0
     - 61 in about 14 min

The session ended with the router in its seventh iteration (iteration 6), so the
ECO stage, the flavour swap and the sign-off of this run have not run. Peak
memory was 42.5 GB. The times are the router's own elapsed times per
iteration, rounded to the minute.
