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

The reset value is the value driven from edge E4 to edge R4 of the port's
domain, with the edges defined under `Resets`_. Inputs have none.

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
     - period in the specification, section "Clocks"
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
     - asynchronous to ``core_clk``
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
     - register ANDed with the inverted port reset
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
     - bit 1 set counts as an error, bit 0 is ignored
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
     - see `AHB-Lite slave`_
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
     - 0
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
     - ``l2_return_in`` one ``core_clk`` edge later, no reset, unknown
       until the first edge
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
     - at 1 both resets act directly from their pins, 0 in functional mode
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
``vtx_valid`` and ``vtx_ready`` are both 1, and ``vtx_ready`` does not depend
on ``vtx_valid``. ``vtx_valid`` may fall, and ``vtx_data`` may change, while
``vtx_ready`` is 0. Three beats make a triangle, as vertices 0, 1 and 2. The
first beat after a core reset starts a triangle. A pass ends on a triangle
whose third beat has bit 120 set, and the stream ends only on a triangle
boundary.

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
     - primitive index, third beat only
   * - [120]
     - end of pass, third beat only
   * - [127:121]
     - ignored

Bits [120:96] of the first and second beats are ignored. A triangle with a
NaN or an infinity in any coordinate is rejected. Without end of pass it is
dropped at its third beat, uses no skew-queue credit and writes nothing. With
end of pass it is released to every face as an empty end-of-pass record, so
the pass still completes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - condition
     - ``vtx_ready``
   * - core port reset
     - 0 from right after E2
   * - after a core reset
     - rises one cycle after the core-side condition that CORE_READY
       reports (tails initialised, configuration received and baseline
       snapshot acknowledged), at edge R4 + 257 at the earliest
   * - end of pass
     - 0 from the cycle after the end-of-pass beat until the cycle after
       pass completion
   * - skid register full
     - 0 while a complete triangle waits for credits and the first beat of
       the next triangle has been taken
   * - otherwise
     - 1

Pass completion is registered two ``core_clk`` edges after the handshake of
the last B response, or two edges after the last face finishes its
end-of-pass sweep when that comes later.

AXI write master
================

Each line leaves as one single-beat write of a 32-byte segment, in the
format given in the specification, section "Lists in memory".

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - rule
   * - AW and W of a line
     - ``axi_awvalid`` and ``axi_wvalid`` rise at the same edge, so W is
       never presented before its AW. Each falls at its own handshake.
   * - next line
     - May rise at the edge of the later of the two handshakes, so a valid
       can stay at 1 from one line to the next.
   * - outstanding writes
     - At most 16, counted from the AW handshake to the B handshake. No new
       AW is raised while 16 are outstanding.
   * - IDs
     - Every write uses ID 0, so the B responses return in the order of the
       writes.
   * - error response
     - Counted in BUS_ERROR_COUNT. The address of the first failing write
       since the core reset is kept in BUS_ERROR_ADDR.
   * - B with no write outstanding
     - Ignored and counted in STRAY_RESPONSE_COUNT. This includes a B in the
       same cycle as the handshake of the only outstanding AW.

Neither an error nor a stray response stops the pass.

AHB-Lite slave
==============

A transfer is taken in an address phase with ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` at 1. ``ahb_haddr[1:0]`` and the
difference between SEQ and NONSEQ are ignored, and bits not listed read 0. A
read returns the registers as they stand in its data phase, so it shows a
write made by the transfer just before it. ``ahb_hrdata`` is 0 in an ERROR
response, and outside reset ``ahb_hreadyout`` is 1 while the block has no data
phase.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - transfer
     - response
   * - NONSEQ or SEQ with ``ahb_hsize`` = 2
     - OKAY with no wait state
   * - NONSEQ or SEQ with any other size
     - two-cycle ERROR, no effect
   * - IDLE or BUSY
     - OKAY, no effect
   * - read of COMMIT or of an offset from 0x38 up
     - OKAY, reads 0
   * - write to a read-only register or an offset from 0x38 up
     - OKAY, ignored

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
     - [31:5] segment address of the first failing write since the core
       reset, [4:0] read 0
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
renewed continuously.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - rule
   * - CONFIG_PENDING
     - Reads 1 from the data phase that follows a COMMIT write until the
       core's acknowledge of the latest set returns, and during a resend.
       With no reset, it reads 0 in a data phase that starts 13
       ``fabric_clk`` edges or more after the end of the last COMMIT write's
       data phase: a transfer that starts at the next edge takes eight edges
       until the fabric is idle again, and the transfer that carries the last
       set drops its request four edges after its start. This assumes that
       each synchronizer takes a changing input at its first edge, and one
       that resolves a cycle later adds at most one edge.
   * - COMMIT while a set is in flight
     - A further transfer starts once the one in flight is acknowledged, and
       COMMITs made meanwhile merge into it. A transfer carries the register
       values at its start, so a register written while CONFIG_PENDING is 1
       may or may not be part of the pending set.
   * - start of use
     - A set applies from the first pass that starts after it has arrived. A
       set that arrives in the cycle in which a pass starts applies from the
       following pass.
   * - resend
     - On a baseline snapshot the fabric sends its last committed set again,
       but only if a COMMIT has been written since the last fabric reset.
   * - status delay
     - A core event shows in STATUS and the counts within 16 ``fabric_clk``
       cycles. A bit is set once for any number of events between two
       snapshots.
   * - ``irq``
     - OR of STATUS[3:0] & CONTROL[3:0], registered, so it follows a STATUS
       bit one ``fabric_clk`` cycle later.
   * - W1C write
     - Clears the bit in the fabric only. A bit that a snapshot sets in the
       same cycle stays set.
   * - counts
     - Each count wraps at its width, and two reads can come from different
       snapshots.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - several faces want a chunk in one cycle
     - Each of them gets a grant in that cycle. The block gives them
       consecutive chunks, the lowest face first, but which face gets which
       chunk, and so the order of chunks within the pool, is not part of the
       interface. A chunk goes to one face only, and a spare still held at
       the start of the next pass is not written.
   * - the pool runs out
     - Which lists are truncated depends on the grant order and is free. A
       truncated list holds a prefix of its entries, and the dropped count
       holds the rest.
   * - line writes of one pass
     - Order free. No byte is written twice in a pass, and one segment can
       be written by two lines with disjoint strobes.
   * - end of pass against pending evictions
     - The pass completes only after every line has left and every B has
       returned, so the writes of two passes do not interleave.
   * - list region, pool and other data in memory
     - Software keeps them disjoint, and each instance has its own list region
       and pool. A pass that reuses a LIST_BASE or pool overwrites the lists
       of the earlier pass.

Resets
======

Each reset input is synchronized in its own domain, and edges are counted
per domain. E1 is the first edge at which the synchronizer samples the input
low and R1 the first at which it samples it high, each with one cycle of
uncertainty against the input. Both clocks must run while either reset is
asserted, and each reset may be asserted alone or both together.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - ``core_clk`` domain
     - ``fabric_clk`` domain
   * - E1, E2
     - Beats and AXI handshakes complete. ``vtx_ready`` falls right after
       E2.
     - Address phases are accepted as usual.
   * - E3
     - ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` go to 0. AXI
       handshakes at this edge still complete.
     - ``ahb_hreadyout`` and ``ahb_hresp`` go to 0.
   * - E4 to R3
     - The logic is in reset and discards the transfers of E1 to E3. Ports
       stay at their reset values.
     - The logic is in reset. Ports stay at their reset values.
   * - R4
     - First normal update.
     - First normal update.

.. list-table:: AHB transfers around a fabric reset
   :header-rows: 1
   :widths: 30 70

   * - address phase accepted at
     - outcome
   * - E1 or E2
     - Completes with OKAY, and its effect is cleared by the reset.
   * - E3 to R3
     - Ended after the reset with no effect. The first cycle after R3 is a
       wait state, followed by the two-cycle ERROR response.
   * - R4 or later
     - Normal zero-wait-state transfer.

A data phase that is still open at E3 ends in the same way as one accepted
from E3 on.

Core reset alone
----------------

* The pass in progress is discarded and not counted. Entries already written
  stay in memory, and the lists of that pass are incomplete. The vertex
  source must restart at the first beat of a pass.
* The skew queues, open lines, spare chunks and outstanding writes are
  cleared. The AXI slave is reset together with the core.
* The event counts restart at 0. An event counted before the reset still sets
  its status bit. These are a B response handshaken at E2 or earlier and a
  pass whose completion is registered at E2 or earlier, although ``vtx_ready``
  does not rise for a completion at E1 or E2. A B response handshaken at E3
  is not counted, and a pass that has not completed by E2 is the pass in
  progress. The status run of the testbench places each kind of event at
  every edge from E1 - 3 to E4, with a slave that synchronizes its own reset
  so that B responses can complete at E1 to E3.
* The first snapshot after the reset is a baseline, which triggers a resend.
  The fabric stores it without comparing counts, and with it sets the status
  bits of the events that the snapshots before the reset did not carry,
  within the status delay of R4.
* CORE_READY and the counts keep the last snapshot until the baseline
  arrives.
* The fabric keeps STATUS[3:0], ``irq``, CONTROL and the configuration
  registers.

Fabric reset alone
------------------

* All registers return to their reset values, STATUS and ``irq`` included.
* The fabric acknowledges the first status snapshot after the reset without
  storing it and stores the next one as its baseline, without setting any
  status bit. An event is timed by the ``core_clk`` edge at which its count
  changes, which is the edge at which ``vtx_ready`` rises after a pass and the
  edge after the handshake of a B response. Counted in ``fabric_clk`` edges
  from R4, an event before edge R4 + 5 sets no status bit, one from edge
  R4 + 7 on sets it, and one in between may or may not. A pass that completes
  during the reset therefore shows in PASS_COUNT but sets no PASS_DONE.
* The counts and CORE_READY read 0 until the baseline is stored. A read whose
  address phase is accepted at edge R4 + 9 or later shows the core's values.
* A configuration transfer in flight reaches the core whole or not at all.
* The core keeps its staged and active configuration, and a running pass
  goes on.
* No set counts as committed after the reset. Until software writes COMMIT
  again, a later core reset leaves the core waiting for one, with
  ``vtx_ready`` and CORE_READY at 0.

The edges counted from R4 hold at the nominal periods and come from the
fabric_reset run of the testbench, over fabric resets at eight phases of the
two clocks. With both clocks near 10 ns they are R4 + 8 (no status bit before
it), R4 + 10 (the bit set from it on) and R4 + 13 (the core's values back),
from the same run at a ``fabric_clk`` period of 10.37 ns and of 9.71 ns
(``make bench-slow-clocks``). In simulation each synchronizer takes a changing
input at the first edge after it. One that resolves a cycle later can move the
later two edges by up to three more.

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
     - A status request raised before the reset, at E3 at the latest, is kept
       until E7, so that the fabric samples it, and the request is low from
       E7 on. The fabric needs at most four ``fabric_clk`` cycles (10 ns, 11
       ``core_clk`` cycles) to see it low and drop its acknowledge, which must
       happen before R4, or the baseline snapshot would be taken as
       acknowledged without being stored. At the minimum length E7 to R4 is
       29 ``core_clk`` cycles (27.4 ns), a margin of about 2.7 times.
   * - ``fabric_rst_n``
     - 16 ``fabric_clk`` cycles (40 ns, 42 ``core_clk`` cycles)
     - The fabric holds its configuration request low during the reset. The
       core needs at most four ``core_clk`` cycles to see it low and drop its
       acknowledge. The margin also covers both clocks at the 10 ns period of
       the shift mode.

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
applies from the next pass. After a core reset, software waits for the
status delay from R4 before step 3, so that CORE_READY comes from the
baseline, and the pass is sent again from its first beat.

Integration rules
=================

* Reset the AXI slave port with ``core_rst_n``.
* After a core reset, restart the vertex source at the first beat of a pass.
* Hold ``scan_en`` and ``test_mode`` at 0 in functional mode.
* Hold each reset for at least its minimum length, with both clocks running.
* During the first fabric reset after power-up, drive ``ahb_hready`` at 1
  with no transfer selected at one or more ``fabric_clk`` edges, because the
  flop that tracks the data phase has no reset.
* Connect ``l2_return_out`` of each instance to ``l2_return_in`` of the
  instance to its north, pin to pin at the same x and layer. Each instance
  adds one ``core_clk`` stage.
