==========================
Ettringite-BIN interface
==========================

``ettringite_bin`` takes vertices on a valid/ready stream, writes its lists
through an AXI4 write master and passes the L2 return bus through, all on
``core_clk``. Software reaches it through an AHB-Lite slave and an interrupt
on ``fabric_clk``, which is asynchronous to ``core_clk``. All ports are on the
west edge except the pass-through, which enters on the south edge and leaves
on the north edge. The list format in memory and the setup arithmetic are
given in the Ettringite-BIN specification, sections "Lists in memory" and
"Face setup arithmetic".

Ports
=====

The reset value is the value driven while the domain's port reset is
asserted. Inputs have none.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 12 43

   * - port
     - dir
     - width
     - clock
     - reset value
     - notes
   * - ``core_clk``
     - in
     - 1
     -
     -
     - 943.3 ps
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     -
     - active low, synchronized to ``core_clk``
   * - ``fabric_clk``
     - in
     - 1
     -
     -
     - 2.5 ns
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     -
     - active low, synchronized to ``fabric_clk``
   * - ``vtx_valid``
     - in
     - 1
     - core
     -
     -
   * - ``vtx_ready``
     - out
     - 1
     - core
     - 0
     - register output
   * - ``vtx_data``
     - in
     - 128
     - core
     -
     - beat format below
   * - ``axi_awvalid``
     - out
     - 1
     - core
     - 0
     - register output
   * - ``axi_awready``
     - in
     - 1
     - core
     -
     -
   * - ``axi_awaddr``
     - out
     - 32
     - core
     - undefined
     - segment address, [4:0] = 0
   * - ``axi_awlen``
     - out
     - 8
     - core
     - 0
     - constant
   * - ``axi_awsize``
     - out
     - 3
     - core
     - 5
     - constant, 32 bytes
   * - ``axi_awburst``
     - out
     - 2
     - core
     - 1
     - constant, INCR
   * - ``axi_awid``
     - out
     - 4
     - core
     - 0
     - constant
   * - ``axi_awcache``
     - out
     - 4
     - core
     - 4'b0011
     - constant, bufferable and modifiable
   * - ``axi_awprot``
     - out
     - 3
     - core
     - 0
     - constant
   * - ``axi_awlock``
     - out
     - 1
     - core
     - 0
     - constant
   * - ``axi_awqos``
     - out
     - 4
     - core
     - 0
     - constant
   * - ``axi_wvalid``
     - out
     - 1
     - core
     - 0
     - register output
   * - ``axi_wready``
     - in
     - 1
     - core
     -
     -
   * - ``axi_wdata``
     - out
     - 256
     - core
     - undefined
     - entry *k* of the segment on [32\ *k* + 31 : 32\ *k*]
   * - ``axi_wstrb``
     - out
     - 32
     - core
     - undefined
     - [4\ *k* + 3 : 4\ *k*] set for each entry *k* written
   * - ``axi_wlast``
     - out
     - 1
     - core
     - 1
     - constant
   * - ``axi_bvalid``
     - in
     - 1
     - core
     -
     -
   * - ``axi_bready``
     - out
     - 1
     - core
     - 0
     - register output, 1 outside reset
   * - ``axi_bresp``
     - in
     - 2
     - core
     -
     - bit 1 set is an error
   * - ``axi_bid``
     - in
     - 4
     - core
     -
     - ignored
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     -
     -
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     -
     - byte offset
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     -
     -
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     -
     -
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     -
     - 2 only
   * - ``ahb_hburst``
     - in
     - 3
     - fabric
     -
     - ignored
   * - ``ahb_hprot``
     - in
     - 4
     - fabric
     -
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     -
     -
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     -
     -
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - 0
     - register output
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0
     - register output
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - undefined
     - 0 outside the data phase of a read
   * - ``irq``
     - out
     - 1
     - fabric
     - 0
     - register output, level
   * - ``l2_return_in``
     - in
     - 288
     - core
     -
     -
   * - ``l2_return_out``
     - out
     - 288
     - core
     - none
     - ``l2_return_in`` one cycle later, no reset
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - test enable of every clock gate, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - per chain
     -
     - chains 0 to 6 on ``core_clk``, chain 7 on ``fabric_clk``
   * - ``scan_out``
     - out
     - 8
     - per chain
     - 0
     - tied to 0 in RTL, connected when the chains are stitched

Vertex stream
=============

A beat is transferred at a rising edge of ``core_clk`` at which
``vtx_valid`` and ``vtx_ready`` are both 1. Three beats make a triangle, as
vertices 0, 1 and 2.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [31:0]
     - x, FP32, relative to the light
   * - [63:32]
     - y, FP32
   * - [95:64]
     - z, FP32
   * - [119:96]
     - primitive index, taken from the third beat
   * - [120]
     - end of pass, taken from the third beat
   * - [127:121]
     - ignored

Bits [120:96] of the first and second beats are ignored. The first beat after
a core reset starts a triangle. A pass ends on a triangle whose third beat
has bit 120 set, and the stream ends only on a triangle boundary.

``vtx_ready`` is 0 while the core port reset is asserted, until the core is
ready after a reset, while intake waits for skew-queue credits, and from the
acceptance of an end-of-pass beat until that pass is complete. Otherwise the
stream takes one beat per cycle.

AXI write master
================

Each line leaves as one single-beat write of a 32-byte segment, as given in
the specification. ``axi_awvalid`` and ``axi_wvalid`` rise in the same cycle
for each line, and each stays 1 until its own ready. The next line is
offered once both handshakes of the current line are done, so W is never
presented before its AW and the slave may take them in either order.

At most 16 writes are outstanding, counted from the AW handshake to the B
handshake. All writes use ID 0, so B responses return in order.
``axi_bready`` is 1 whenever the core port reset is deasserted. A response
with ``axi_bresp[1]`` set (SLVERR or DECERR) is counted as a bus error, and
the AWADDR of the first such write since the core reset is kept. A B response
with no write outstanding is ignored and counted as a stray response. Neither
stops the pass.

AHB-Lite slave
==============

The slave has zero wait states. A transfer is taken in an address phase with
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` at 1. Only word accesses
(``ahb_hsize`` = 2) are supported, and any other size gets the two-cycle
ERROR response and has no effect. Offsets outside the table read 0 and ignore
writes, and writes to read-only registers are ignored, both with OKAY.
``ahb_hreadyout`` is 1 except during port reset and ERROR responses. Bits not
listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 14 44

   * - offset
     - register
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x4542_0001
     -
   * - 0x04
     - CONTROL
     - RW
     - 0
     - [3:0] interrupt enables for STATUS[3:0]
   * - 0x08
     - STATUS
     - RO, W1C
     - 0
     - status bits below
   * - 0x0C
     - COMMIT
     - WO
     -
     - [0] written as 1 sends the configuration set
   * - 0x10
     - LIST_BASE
     - RW
     - 0
     - [31:7], [6:0] read 0
   * - 0x14
     - POOL_BASE
     - RW
     - 0
     - [31:7], [6:0] read 0
   * - 0x18
     - POOL_LIMIT
     - RW
     - 0
     - [31:7], [6:0] read 0, exclusive
   * - 0x1C
     - NEAR
     - RW
     - 0
     - [31:0] FP32 near-plane distance
   * - 0x20
     - PASS_COUNT
     - RO
     - 0
     - [15:0] pass_count
   * - 0x24
     - TRUNCATED_LISTS
     - RO
     - 0
     - [15:0] truncated_count
   * - 0x28
     - DROPPED_ENTRIES
     - RO
     - 0
     - [31:0] dropped_count
   * - 0x2C
     - BUS_ERROR_COUNT
     - RO
     - 0
     - [15:0] berror_count
   * - 0x30
     - BUS_ERROR_ADDR
     - RO
     - 0
     - [31:0] address of the first failing write since the core reset
   * - 0x34
     - STRAY_RESPONSE_COUNT
     - RO
     - 0
     - [15:0] stray_count

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 22 12 58

   * - bit
     - name
     - access
     - set when
   * - 0
     - PASS_DONE
     - W1C
     - a snapshot's pass_count differs from the stored one
   * - 1
     - POOL_EXHAUSTED
     - W1C
     - a snapshot's truncated_count differs
   * - 2
     - BUS_ERROR
     - W1C
     - a snapshot's berror_count differs
   * - 3
     - STRAY_RESPONSE
     - W1C
     - a snapshot's stray_count differs
   * - 8
     - CONFIG_PENDING
     - RO
     - a committed set has not yet been acknowledged by the core
   * - 9
     - CORE_READY
     - RO
     - the last snapshot reported the core ready

The counts and CORE_READY show the last snapshot from the core, which is
renewed continuously. ``irq`` is the OR of STATUS[3:0] &
CONTROL[3:0], registered, so it follows the bits one ``fabric_clk`` cycle
later. Writing 1 to a status bit clears it in the fabric only. A bit is set
once for any number of events between two snapshots.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - both faces of a pair update the tail word of one tile
     - Both halves are kept. Each write is an atomic read-modify-write of the
       word, and a request that follows a pending write to the word uses the
       pending value. The order between the two faces is free.
   * - one face's tail requests
     - Answered in order.
   * - several faces want a chunk in one cycle
     - One grant per cycle, round robin. Which face gets which chunk, and so
       the order of chunks within the pool, is free. A chunk goes to one face
       only, and a spare still held at the start of the next pass is not
       written.
   * - the pool runs out
     - Which lists are truncated depends on the grant order and is free. A
       truncated list holds a prefix of its entries, and the dropped count
       holds the rest.
   * - line writes of one pass
     - Order free. No byte is written twice in a pass, and one segment can
       be written by two lines with disjoint strobes.
   * - AW and W of one line
     - Raised together and each held until its own ready. The next line
       follows both handshakes.
   * - more than 16 writes ready
     - The next line waits until a B response frees a slot.
   * - B responses
     - In the order of the writes, error or not.
   * - B with no write outstanding
     - Ignored and counted in STRAY_RESPONSE_COUNT.
   * - end of pass against pending evictions
     - The pass completes only after every line has left and every B has
       returned. ``vtx_ready`` stays 0 until then, so the writes of two passes
       do not interleave.
   * - configuration register written during a pass
     - Reaches the core only with a COMMIT, and applies from the first pass
       that starts after the set has arrived. A set that arrives in the cycle
       in which a pass starts applies from the following pass.
   * - COMMIT while a set is in flight
     - The new set follows once the transfer in flight is acknowledged and
       carries the registers' contents when it starts. Successive COMMITs may
       merge into one transfer. CONFIG_PENDING stays 1 until the latest set is
       acknowledged.
   * - configuration register written while CONFIG_PENDING is 1
     - May or may not be part of the pending set.
   * - W1C write in the cycle in which a snapshot sets the same bit
     - The bit stays set.
   * - reads of several count registers
     - Each reads the snapshot current at its own access, so two reads can
       come from different snapshots.
   * - list region, pool and other data in memory
     - Software keeps them disjoint, and each instance has its own list region
       and pool. A pass that reuses a LIST_BASE or pool overwrites the lists
       of the earlier pass.

Resets
======

Each reset input is synchronized in its own domain. The ready and valid
outputs of a domain take their reset values within four edges of its clock
after the input falls, one edge before the logic behind them is reset, and
ports and logic leave reset together within four edges after the input
rises. No port accepts a
transfer while the logic behind it is in reset. Both clocks must run while
either reset is asserted. Each reset may be asserted alone or both together.

Core reset alone
----------------

* The pass in progress is discarded and not counted. Entries already written
  stay in memory, and the lists of that pass are incomplete. The vertex
  source must restart at the first beat of a pass.
* The skew queues, open lines, spare chunks and outstanding writes are
  cleared. The AXI slave is reset together with the core.
* After the reset the tail SRAMs are written fresh, 256 ``core_clk`` cycles.
* The event counts restart at 0. The first snapshot is a baseline, which the
  fabric stores without setting any status bit. It also makes the fabric send
  the last committed set to the core again, with CONFIG_PENDING set during
  the transfer. Register writes made after that set was sent are not part of it.
  When no COMMIT has been written since the fabric reset, nothing is sent and
  the core waits for one.
* The fabric keeps STATUS[3:0], ``irq``, CONTROL and the configuration
  registers.
* ``vtx_ready`` rises once the tails are initialised, the configuration has
  arrived and the baseline snapshot has been acknowledged.
* CORE_READY and the count registers keep their old values until the
  baseline snapshot arrives, which must happen within 16 ``fabric_clk``
  cycles after the reset ends.

Fabric reset alone
------------------

* All registers return to their reset values, STATUS and ``irq`` included.
* The first snapshot after the reset is stored as the baseline without
  setting any status bit. A pass that completes during the reset, or before
  that snapshot, shows in PASS_COUNT but sets no PASS_DONE.
* ``ahb_hreadyout`` is 0 during the reset. A data phase that overlaps the
  reset is ended after it with the two-cycle ERROR response.
* A configuration transfer in flight reaches the core whole or not at all.
* The core keeps its staged and active configuration, and a running pass
  goes on.
* No set counts as committed after the reset. Until software writes COMMIT
  again, a later core reset leaves the core waiting for one.

Both resets together
--------------------

Each domain behaves as above. The fabric has no committed set, so the core
waits, and ``vtx_ready`` and CORE_READY stay 0, until software writes
COMMIT.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - reset
     - minimum
     - reason
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles (30.2 ns, 12 ``fabric_clk`` cycles)
     - The core holds its status request low during the reset. The fabric
       needs at most four ``fabric_clk`` cycles (10 ns, 11 ``core_clk``
       cycles) to see it low and drop its acknowledge, which must happen
       before the core leaves reset, or the baseline snapshot would be taken
       as acknowledged without being stored. The margin is about three times.
   * - ``fabric_rst_n``
     - 16 ``fabric_clk`` cycles (40 ns, 42 ``core_clk`` cycles)
     - The fabric holds its configuration request low during the reset. The
       core needs at most four ``core_clk`` cycles to see it low and drop its
       acknowledge. The margin also covers both clocks at the 10 ns period of
       the shift mode.

The pipelines take their synchronous reset in one edge with the clock gates
open, so they set no longer minimum. In the first cycle after the fabric
reset ends an AHB access completes normally. In the first cycle after the
core reset ends ``axi_bready`` is 1, and ``vtx_ready`` stays 0 until the core
is ready.

Software sequence
=================

For each pass:

#. Write LIST_BASE, POOL_BASE, POOL_LIMIT and NEAR.
#. Write COMMIT with bit 0 set.
#. Wait until STATUS shows CONFIG_PENDING at 0 and CORE_READY at 1.
#. Send the pass's beats, with end of pass on the third beat of its last
   triangle.
#. Wait for PASS_DONE, or ``irq`` with CONTROL[0] set, and clear it by
   writing 1.
#. Check POOL_EXHAUSTED, BUS_ERROR and STRAY_RESPONSE and the counts, and
   clear the bits that are set.

The configuration of the next pass may be committed while a pass runs, and
applies from the next pass. After
a core reset, software waits 16 ``fabric_clk`` cycles from the end of the
reset before step 3, and the pass is sent again from its first beat.

Integration rules
=================

* Reset the AXI slave port with ``core_rst_n``.
* After a core reset, restart the vertex source at the first beat of a pass.
* Hold ``scan_en`` and ``test_mode`` at 0 in functional mode.
* Hold each reset for at least its minimum length, with both clocks running.
* Connect ``l2_return_out`` of each instance to ``l2_return_in`` of the
  instance to its north, pin to pin at the same x and layer. Each instance
  adds one ``core_clk`` stage and leaves 472 ps outside the macro on each
  side.
