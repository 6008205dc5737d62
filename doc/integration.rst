=============================
Ettringite-BIN integration
=============================

``ettringite_bin`` is one flat ASAP7 macro, and four instances are stacked in
a column along the geometry spine, one per slice. The L2 fabric's 288-bit
return bus enters each instance on the south edge and leaves on the north edge
one ``core_clk`` edge later, and the column forms a chain of four register
stages. The other signal ports are on the west edge, and the supplies enter
only on M9. The ports and their behaviour are given in the Ettringite-BIN
interface document. Measured figures in this document come from run r25, the
final layout of variant ``base_vt``, and from its ``make signoff``, which
built and checked the committed views and timed the column with them.

Outline and stacking
====================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 148.392 × 222.588 um (33,030 um²), class BLOCK
   * - core
     - 144.072 × 218.16 um, 2.16 um in from each edge
   * - signal routing
     - M1 to M7
   * - supply mesh
     - M8 and M9, the M9 straps are the supply pins
   * - obstructions
     - M1 to M9 over the outline

All four instances are placed in orientation R0, at the same x, and the
instances differ only in y. A mirror about the x axis would put
``l2_return_in`` on the north edge, and a mirror about the y axis would move
the west pins to the east and the pass-through pins away from those of an
unmirrored neighbour.

The instances are not abutted. The bump array that feeds the supplies repeats
every 86.4 um in y (see `Power feed`_), and the instance pitch must be a
multiple of that so that each instance sees the same bumps and one drop
analysis covers the column. The smallest such pitch above the die height is
259.2 um, which leaves a channel of 36.612 um between instances. The channel
carries the 288 pass-through wires of the boundary.

The column timing (``make column-timing``) models this channel as one
straight wire per bit on the bit's pin layer. With the committed late and
early views it closes the chain between instances with 268.5 ps of setup
slack at SS and 126.4 ps of hold slack at FF.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 16 42 30

   * - edge
     - layer
     - ports, south to north or west to east
     - span (um)
   * - west
     - M4
     - ``vtx_data``, ``vtx_valid``, ``vtx_ready``, ``core_clk``,
       ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``fabric_clk``,
       ``fabric_rst_n``, ``ahb_*``, ``irq``
     - y 9.216 to 213.192
   * - south
     - M5 (even bits), M7 (odd bits)
     - ``l2_return_in[287:0]``, bit order from west to east
     - x 127.232 to 145.184
   * - north
     - M5 (even bits), M7 (odd bits)
     - ``l2_return_out[287:0]``, bit order from west to east
     - x 127.232 to 145.184
   * - top
     - M9
     - ``VDD``, ``VSS``, 20 straps each
     - whole height

The pins follow the data flow of the floorplan, and ``flow/pins.tcl`` places
them by query from the port names. The vertex stream enters at the south end
of the west edge, beside intake and face setup in the south-west of the west
strip. The AXI write master's pins lie at mid-height beside the master, and
the AHB slave's pins, ``fabric_clk`` and ``irq`` at the north end beside the
registers and synchronizers. The pass-through crosses the east strip from the
south edge to the north edge, with its flops at mid-height between its pins.

West pins are 0.24 um deep and one M4 track wide, at a step of 0.336 um.
Pass-through pins are 0.24 um deep, 0.024 um wide on M5 and 0.032 um on M7, on
columns clear of the M5 power straps. Bit *i* of ``l2_return_out`` lies at the
x and on the layer of bit *i* of ``l2_return_in``, which holds for all 288
bits in r25's layout. Each bit therefore crosses the channel as a straight
vertical wire on its layer, from the north pin of one instance to the south
pin of the next.

The pin table in ``views/`` of the repository lists each port with its edge,
layer, position and size, one row per port. The clock pins are on the west
edge on M4, ``core_clk`` at y = 52.896 to 52.920 um and ``fabric_clk`` at y =
181.248 to 181.272 um, as placed by ``flow/pins.tcl``.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the final layout, SRAM macros as black boxes
   * - LEF
     - outline, pins and obstructions
   * - netlist
     - Verilog of the final layout, with the scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the block's constraints in the functional mode, written without a
       driving cell on the clocks, with propagated clocks at a source latency
       of 0 and the constraints' output loads (5 fF, 10 fF on
       ``l2_return_out``); it leaves out the shift mode
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each as
       a late library and an early library

The committed views are in ``views/`` of the repository, and the sign-off
holds each of them equal to the one built from the final layout. Each corner
has two Liberty files, the late view ``ettringite_bin_<corner>.lib`` and the
early view ``ettringite_bin_<corner>_min.lib``. Both are the same cell with
the same pins and the same setup, hold and clock-tree arcs, written by
OpenROAD's ``write_timing_model``. Their clock-to-output delay and transition
tables were timed on the routed, extracted layout, on the latest paths for the
late view and the earliest for the early view, at external loads from 0 to
92.16 fF, each table on a load axis of its own that starts at the pin's own
capacitance. The tables of ``write_timing_model`` leave out the wire between
an output's driver and its port, and fell up to 42 ps short of the routed
timing at 59 fF, so they are not used. Both files must be read, the late view for the late
analysis and the early view for the early analysis (in OpenSTA,
``read_liberty -max`` and ``read_liberty -min``). A single library cannot hold
both, because an output such as ``ahb_hrdata`` has paths of very different
length behind its read multiplexer, and a timer that reads only the late view
uses a clock-to-output for hold that is up to 421 ps too late at SS. Neither
view includes derates, so the chip's OCV settings apply to them.

``make views-check`` compares every arc of both views with the routed timing
at its corner, each clock-to-output and transition table at the eight loads of
its axis and at the load of the block's constraints. On r25's layout the
setup, hold and clock-tree arcs agree exactly, the clock-to-output arcs of
both views within 0.16 ps and their transitions within 0.005 ps, at SS, TT and
FF, against a limit of 10 ps.

The abstract ``ettringite_bin.lef`` places every pin on its layer and covers
M1 to M8 with obstructions, M8 because the supply mesh runs there. The supply
pins VDD and VSS are the M9 straps. ``ettringite_bin_pins.txt`` lists every
pin shape with its edge, layer, centre and size in um, and for each
pass-through bit it names the partner pin, whose x and layer are the same.

SRAM views
----------

Both SRAM macros have a typical Liberty view only. The block's constraints
derate their cells by 0.90 early and 1.10 late at each corner, in place of the
usual 0.95 and 1.05. Any figure that depends on an SRAM is therefore an
estimate: timing on paths to and from the nine macros, their clock pins in the
clock-tree figures, their power (3 mW for each 128x64 and 4 mW for each 256x64
macro in the drop analysis) and the drop near them.

Clock
=====

Both clocks enter through a BUFx24 placed at the port. The spine therefore
sees the pin, a few microns of wire and the buffer's input (2.5 fF at SS, 3.0
fF at FF). ``core_clk`` and ``fabric_clk`` are asynchronous to each other. The
figures below come from r25's clock report on the routed and extracted layout.
Insertion counts from the input of the entry buffer and leaves out the delay
of the driver outside.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``core_clk``, run r25
     - SS
     - TT
     - FF
   * - insertion, latest register
     - 316.1 ps
     - 247.2 ps
     - 210.7 ps
   * - earliest clock pin
     - 247.1 ps (an SRAM)
     - 190.7 ps (an SRAM)
     - 160.2 ps (an SRAM)
   * - skew, SRAM clock pins included
     - 68.9 ps
     - 56.4 ps
     - 50.5 ps
   * - mean port register arrival (sign-off)
     - 274.5 ps
     - 212.2 ps
     - 178.9 ps

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``fabric_clk``, run r25
     - SS
     - TT
     - FF
   * - insertion, latest register
     - 156.6 ps
     - 120.4 ps
     - 101.5 ps
   * - skew
     - 33.0 ps
     - 25.7 ps
     - 22.5 ps
   * - mean port register arrival (sign-off)
     - 143.9 ps
     - 110.1 ps
     - 91.8 ps

The specification limits insertion to 350 ps and skew to 80 ps, and r25 meets
both at every corner. The Liberty views carry the tree as min and max
clock-tree paths from the pin, for ``core_clk`` 225.4 and 295.3 ps at SS,
175.3 and 232.0 ps at TT and 147.9 and 198.7 ps at FF (rising edge, r25).

All four instances have the same layout and so the same internal tree. The
spine balances the four ``core_clk`` pins to one another, and each instance's
insertion is the same delay added behind each pin. A clock-tree tool that
reads the views' clock-tree paths balances the macro as a sink with that
insertion against any other sink of ``core_clk``. The column timing lets
each ``core_clk`` pin arrive anywhere in a window of 20 ps, and a spine
that cannot hold its four pins within 20 ps must be timed again with its
actual window (``COLUMN_SKEW``).

Between two instances the pass-through path starts at the clock pin of the
lower instance and ends at a register of the upper one, so the spine skew
between the two pins adds to it directly. At SS the worst path
(``l2_return_out[45]``) takes 690.3 ps from the lower clock pin to its output
pin, through its internal tree, and 13.0 ps more across the 36.612 um channel.
The upper instance's setup is -91.4 ps against its clock pin, because the
capture waits for its internal tree. With the 20 ps window and 43 ps of
uncertainty this closes with 268.5 ps of setup slack at SS. Hold closes with
126.4 ps at FF, on the early view's clock-to-output arcs (column timing on
the views of r25's layout).

Resets
======

Each reset is active low and synchronized in its domain. Assertion and release
are both synchronous, which lets the inputs switch at any time. The ports
reach their reset values one edge before the logic behind them is reset. The
constraints bound each reset input to 943.3 ps from the pin, without a hold
check.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum length
     - condition
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles (30.2 ns)
     - both clocks running
   * - ``fabric_rst_n``
     - 16 ``fabric_clk`` cycles (40 ns)
     - both clocks running

Either reset may be asserted alone, or both together. The chip must keep these
rules:

* The AXI slave port that the instance writes to is reset together with
  ``core_rst_n``. A slave that is not reset would leave an address without
  data or return B responses that the block counts as stray.
* After a core reset the vertex source restarts at the first beat of a pass.
  The pass in progress is discarded, and intake takes the first beat after
  the reset as vertex 0 of a triangle.
* During the first fabric reset after power-up, ``ahb_hready`` is driven at 1
  with no transfer selected at one or more ``fabric_clk`` edges, because the
  flop that tracks the AHB data phase has no reset.
* ``scan_en`` and ``test_mode`` are held at 0 in functional mode. With
  ``test_mode`` at 1 both resets act directly from their pins.

A fabric reset clears the committed configuration. After it, a later core
reset leaves the core waiting, with ``vtx_ready`` and CORE_READY at 0, until
software writes COMMIT again.

Configuration handshake
=======================

The configuration crosses from ``fabric_clk`` to ``core_clk`` as one set of
LIST_BASE, POOL_BASE, POOL_LIMIT and NEAR. Software writes the four registers,
writes COMMIT with bit 0 set, and waits until STATUS shows CONFIG_PENDING at 0
and CORE_READY at 1 before it sends the pass's beats.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - behaviour
   * - CONFIG_PENDING
     - 1 from the data phase after the COMMIT write until the core
       acknowledges the latest set, and during a resend
   * - COMMIT while a set is in flight
     - merges into the next transfer. A register written while
       CONFIG_PENDING is 1 may or may not be part of the pending set.
   * - start of use
     - from the first pass that starts after the set has arrived
   * - core reset
     - the baseline snapshot after the reset makes the fabric send the last
       committed set again, if COMMIT has been written since the last fabric
       reset. Software waits 16 ``fabric_clk`` cycles after the core leaves
       reset before it reads CORE_READY.

The next pass's set may be committed while a pass runs. The handshakes are the
only paths between the two clocks, and the constraints give each of them one
``core_clk`` period.

Power feed
==========

VDD and VSS enter only on the M9 straps, 20 for each rail, 1.8 um wide, in VDD
and VSS pairs 1.6 um apart and repeated every 7.2 um. The first VSS strap
starts at x = 4.26 um and the first VDD strap at x = 7.66 um. The chip has no
grid over the macro. Its flip-chip bumps land on the straps through the pad
layer.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - feed assumed in the drop analysis
     - value
   * - bump pitch
     - 43.2 um in rows and columns
   * - arrangement
     - VDD and VSS alternate along each row and each column
   * - pad width
     - 20 um
   * - reference bump
     - VDD, centred on the west strap pair at the south edge
       (x = 6.86 um, y = 0)
   * - instance pitch in the column
     - a multiple of 86.4 um, 259.2 um at the smallest
   * - feed points
     - one at the centre of every 4 um of strap under a pad, five for a
       full pad, 144 for VDD and 142 for VSS (r25)

Sign-off's static drop analysis at TT (0.70 V), on the bench workload's 95.4
mW, gave these results for r25:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - rail
     - drop
     - at 0.70 V
     - worst point
   * - VDD
     - 2.33%
     - 16.3 mV
     - input port buffer at x 127.7 um, y 112.1 um
   * - VSS
     - 2.49%
     - 17.5 mV
     - placement repair buffer at x 140.9 um, y 111.8 um

The specification's limit of 3% per rail covers the bump path and the chip as
well as the macro, and the budget gives the macro 2.5% and the chip 0.5%. The
measured drop leaves 0.67% (4.7 mV) on VDD and 0.51% (3.5 mV) on VSS to the
levels above. On VSS the macro takes 17.45 mV of its share of 17.5 mV. A bump
path of about 20 mOhm at the 16.3 mA of one bump takes 0.3 mV of the chip's
3.5 mV, and the rest is left to the spread of bump voltages along the column. The package and the regulator's tolerance are outside this budget.

Scan
====

The block is fully scanned with eight chains. Scan replaces all flops except
the first two stages of the two reset synchronizers, which ``test_mode``
bypasses. The chains are stitched by location and reordered by clock arrival
after the tree, and the flow writes their order in shift order beside the
final netlist (``scan_chains.txt``).

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - chain
     - clock
     - flops (r25)
     - ports
   * - 0, 1, 3, 5
     - ``core_clk``
     - 2,901 each
     - ``scan_in``, ``scan_out`` of the same index
   * - 2, 4, 6
     - ``core_clk``
     - 2,902 each
     - ``scan_in``, ``scan_out`` of the same index
   * - 7
     - ``fabric_clk``
     - 376
     - ``scan_in[7]``, ``scan_out[7]``

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - functional
     - 0
     - 0
     - ``core_clk`` 943.3 ps, ``fabric_clk`` 2.5 ns
   * - shift
     - 1
     - 1
     - both at 10 ns

``scan_en`` drives the test enable of each clock gate. The constraints define
the functional and the shift mode only. In r25 a shift through all chains of
the final netlist passed in simulation.

Port budgets
============

All input and output delays count from the mean clock arrival at the macro's
registers, not from the clock pin, and all minimum delays are 0. Inputs are
driven by a BUFx2, and outputs carry the load in the table.

.. list-table::
   :header-rows: 1
   :widths: 44 16 22 18

   * - ports
     - clock
     - max delay, in and out
     - output load
   * - ``vtx_*``
     - core
     - 377 ps
     - 5 fF
   * - ``axi_*``
     - core
     - 424 ps
     - 5 fF
   * - ``l2_return_in``, ``l2_return_out``
     - core
     - 543.3 ps
     - 10 fF
   * - ``ahb_*``, ``irq``
     - fabric
     - 1,250 ps
     - 5 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - core
     - 283.0 ps
     - 5 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - fabric
     - 750 ps
     - 5 fF

The scan ports have 30% of their clock's period, and in the shift mode each
port has 3,000 ps. In r25 the port registers lie within 30.3 ps of the mean
arrival of ``core_clk`` at SS, and all ports meet their budgets at each
corner, the closest being ``l2_return_out[45]`` at SS with 7.3 ps.

Pass-through budget
-------------------

The specification gives ``l2_return_in`` and ``l2_return_out`` 472 ps outside
the macro. The macro's constraints put 543.3 ps outside each half instead,
which leaves each half 372.0 ps inside the macro, so that two instances close
against each other.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - ``core_clk`` period
     - 943.3
   * - setup uncertainty
     - 28.0
   * - inside each half, 943.3 − 28.0 − 543.3
     - 372.0
   * - left between two instances, 943.3 − 28.0 − 2 × 372.0
     - 171.3

An instance that drives the next one uses its output half, at most 372.0 ps
from its mean clock arrival, and r25 meets it by 7.3 ps at SS. The channel,
the skew between the two clock pins and OCV share the 171.3 ps that remain. At
the column's ports the neighbour is the L2 fabric, which may use the
specification's 472 ps. With the committed late and early views the column
closes there with 23.2 ps of setup slack at SS and 7.8 ps of hold slack at FF,
and between instances with 268.5 ps of setup slack at SS and 126.4 ps of hold
slack at FF.

Inside the macro, r25 meets setup by 0.6 ps at SS and hold by 1.7 ps at FF.
The views carry no internal paths, so a chip timed with them does not see
these margins. A flat timing of the chip with the macro's netlist and SPEF
times the internal paths with the chip's own clock arrivals and derates, and
can read hold inside the macro a few ps worse than the block's own timing,
more than the 1.7 ps. Such a flat timing has not been run.
