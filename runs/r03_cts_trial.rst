Run r03: stock clock tree on the r02 placement (stopped)
==========================================================

The stock tree builder of the flow was run on the placed database of r02
(``cts`` target of OpenROAD-flow-scripts, variant ``d4``, 4 threads), with the
project's post-tree hook that reads the constraints again against the built
tree and repairs timing. It was a trial to see how far the tree and repair get
before the project's own clock scripts are written. The run was stopped during
hold repair because it was not converging.

Setup repair after the tree started far below the placed figure and ended close
to it:

.. code-block:: text

   [INFO RSZ-0094] Found 3387 endpoints with setup violations.
          0* |  ... |    +0.0% | -160.727 |   -45272.6 |  -105574.4 |   3387 | u_pair0.u_face_odd.u_combiner.u_cg_read.u_icg/ENA
      final |  ... |    +0.1% |  -15.145 |   -26354.9 |      -15.1 |      1 | u_pair0.u_face_odd.u_combiner.u_cg_read.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 16693 endpoints with hold violations.

The worst setup endpoints are clock-gate enables in the write combiners: the
gate sits early on its branch, so its enable sees the full register-to-register
path less the gate's own earlier clock. Hold repair then faced 16,693
endpoints, led by scan inputs (``.../SI`` at -94 ps), and removed only about
2 ns of its 163 ns of hold TNS in 250 iterations, when it was stopped:

.. code-block:: text

      250 |       1 |     457 |            0 |    +0.2% | -94.180 | -161051.781 | u_pair2.u_face_even.u_combiner.g_line[12].truncated$_DFF_P_/SI

Diagnosis: the stock builder balances each gated clock net on its own
(``Balancing latency for clock core_clk`` over some 600 gated nets), so
neighbouring flops on one scan chain can sit on branches whose arrivals differ
by close to 100 ps, and a flop-to-flop scan connection has no logic to absorb
it. Next: the project's own clock script (a balanced trunk for the gated and
free branches, the SRAM clock pins early as the specification says), the scan
order kept within a gated branch where possible, and a measurement of insertion
and skew at every register before any hold repair.

Insertion delay and skew were not reported before the run was stopped, and no
database was saved after the tree.
