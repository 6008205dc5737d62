==============================
Ettringite-BIN specification
==============================

``ettringite_bin`` is the cube render-target binning unit of a geometry slice.
It takes shadow-map triangles on a 128-bit vertex stream, finds for each of the
six cube faces the 32-pixel tiles that a triangle can cover, and appends the
triangle's primitive index to one list per face and tile. The 1,536 lists are
built in memory through write-combining lines and leave on a 256-bit AXI4
write master. An AHB-Lite slave on the fabric clock holds the configuration,
the status bits and the event counts.

The block is hardened as one flat ASAP7 macro. Four instances are stacked in a
column along the geometry spine, one per slice, and each bins its slice's draws
into its own list region. The L2 fabric's 288-bit return bus runs through each
instance from south to north with one register stage per instance.

The parameter ``SKEW_DEPTH`` sets the number of records in each face's skew
queue. Depths from 4 to 16 are supported, and the block is built at 4, the
smallest. Synthesis of the frozen RTL gave 88,134 cells at the depth of 8
first assumed and 86,138 at 4, and the present RTL gives 88,114 at 4, most of
them in the write combiners (see `Cell count`_). The
ports, the registers and the behaviour seen at them are given in the
Ettringite-BIN interface document.

Function
========

The units are listed in build order, which is also the order of the data flow.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - unit
     - module
     - count
     - function
   * - intake
     - ``vertex_intake``
     - 1
     - skid register, three-beat assembly, subnormal flush, NaN and infinity
       reject, skew-queue credits
   * - setup
     - ``face_setup``
     - 1
     - reciprocals and shared projections per vertex, near-plane and
       side-plane tests and the tile rectangle per face
   * - skew queue
     - ``skew_queue``
     - 6
     - ``SKEW_DEPTH`` records of 43 bits
   * - walker
     - ``tile_walker``
     - 6
     - one tile per cycle in raster order over the rectangle
   * - write combiner
     - ``write_combiner``
     - 6
     - 32 lines of eight entries, line data in the face's 128x64 register
       file, a 256-bit staging register for evicted lines
   * - tail unit
     - ``tail_unit``
     - 3
     - one per face pair, owns the pair's 256x64 tail SRAM
   * - allocator
     - ``chunk_allocator``
     - 1
     - 128-byte bump allocator over the pool, a grant to every face that
       asks in the same cycle
   * - eviction
     - ``evict_arbiter``, ``axi_write_master``
     - 1
     - one staged line per cycle, issued as one AXI beat
   * - registers
     - ``ahb_regs``, ``config_sync``, ``status_sync``
     - 1
     - AHB-Lite slave on ``fabric_clk`` and the two clock-domain crossings
   * - pass-through
     - ``l2_return_stage``
     - 1
     - 288 flops, port to flop to port, no reset and no enable

Faces are numbered 0 to 5 for +X, -X, +Y, -Y, +Z and -Z. Pair *p* holds
faces 2\ *p* and 2\ *p* + 1, so the pairs are (+X, -X), (+Y, -Y) and
(+Z, -Z). A face pair is built as ``face_pair`` with two ``face_engine``
instances (skew queue, walker and combiner) and one tail unit.

Vertex intake
-------------

Intake accepts one beat per cycle into three vertex slots. Each FP32
coordinate whose exponent field is 0 is replaced by +0, which flushes
subnormals and turns -0 into +0. A triangle with an exponent field of 255 in
any of its nine coordinates (NaN or infinity) is rejected. A rejected
triangle that does not end the pass is dropped at its third beat. One that
ends the pass goes to setup marked as rejected, and every face pushes an
empty record that carries the end of pass.

Each face has a credit counter that starts at ``SKEW_DEPTH``. Intake releases
a complete triangle only when all six counters are above zero and takes one
credit from each face on release. While a complete triangle waits for
credits, the first beat of the next one goes into a skid register, and
``vtx_ready`` is a register that falls with it. A full queue on any face
therefore stops intake and setup together through registered state, and no
combinational stall crosses the block. After the end-of-pass triangle has
been accepted, ``vtx_ready`` stays low until the pass is complete, so no face
starts the next pass while another is still in the old one.

Face setup
----------

Setup computes the reciprocals of \|x\|, \|y\| and \|z\| and the six shared
projections per vertex, and then runs the tests of each face, as given in
`Face setup arithmetic`_. It has a fixed latency and no stall input. The
three vertices enter one per cycle, so triangles must be at least three
cycles apart, which intake guarantees because a triangle takes three beats.
Each vertex is compared with NEAR from the active configuration one cycle
after it enters, that is 1 to 3 cycles after release. A face that rejects a
triangle returns its credit from setup in the cycle of the push and pushes
nothing, except that a triangle carrying the end of pass yields an empty
record instead. An empty record has empty set, widened and the rectangle at
0, and keeps the primitive index.

A record is 43 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 42
     - end_of_pass
     - last triangle of the pass
   * - 41
     - empty
     - no rectangle, only together with end_of_pass
   * - 40
     - widened
     - a vertex was at or behind the near plane, rectangle is the whole face
   * - 39:16
     - primitive
     - primitive index
   * - 15:12, 11:8
     - y1, y0
     - last and first tile row
   * - 7:4, 3:0
     - x1, x0
     - last and first tile column

Face engines
------------

Each walker pops one record at a time from its skew queue and returns the
record's credit to intake when it pops. It appends one entry per cycle to the
list of each tile in the rectangle, rows y0 to y1 and, within a row, columns x0
to x1. The entry is ``{1'b0, 6'b0, widened, primitive}``. After a record that
ends the pass, and after that record's rectangle if it has one, the walker
appends a terminator to each of the face's 256 lists in tile order and then
reports the sweep done.

Write combining
---------------

Each write combiner holds 32 lines, each the open 32-byte segment of one list.
Tags and fill counts are kept in flops and the entries in the face's 128x64
register file, where line *l* occupies words 4\ *l* to 4\ *l* + 3 and slot *s*
of the line sits in word 4\ *l* + *s*/2, in the low half for even *s*. An
append that hits an open line writes its entry through the masked write port.
The tag compare and the fill-count update form a one-cycle loop, because
back-to-back appends can hit one line.

A line that fills is replaced at once by a line of the same list at slot 0 of
the next segment. When the full line was the last segment of its chunk, the
replacement opens at the face's oldest spare chunk, whose address goes into
slot 7 of the full line as the link. A list that keeps receiving entries therefore does
not wait for the tail SRAM. A miss takes a free line, or evicts a victim first,
and stalls the walker while the list's tail is read. A terminator append
closes the list for the pass. It writes the terminator (unless the list was
truncated), evicts the line and writes the tail back as fresh.

A closed line is read through the register file's read port into the staging
register, four words in four cycles, and offered to the evict arbiter. A line
is read only after its last write has been committed, because the register
file gives no defined data for a read and a write of one word at one edge.
A line being read out is free for a rollover from the cycle after its first
word is read. A rollover that takes it writes word 0 one cycle later and at
most one entry per cycle after that, so each word is written after it has
been read. A list that opens on a miss in the middle of a segment can write
word 3 two cycles after it opens, so while the reader holds a line that is
already free a miss opens no line, and it takes a victim as if no line were
free. A miss may open a line between two evictions of a rollover wave: the
run ``+test=miss_during_eviction`` gives -Z 120 rounds of four triangles on a
block of 5 by 3 tiles and one on a tile of its own, and fails above 18.9
cycles per triangle (18.65 on commit 8729d77).

Each face keeps up to three spare chunks, which a link takes oldest first, and
asks the allocator for another while its spares and a grant on its way to it
number fewer than three. The allocator registers its grant, so a chunk arrives
two cycles after the face asked for it, and three spares let lists of one
face that reach their link slots in consecutive cycles take one chunk per
cycle. Every face that asks is granted in the same cycle, so each face is
served as when it is alone. At the start of a pass the spares, and a grant
that arrives in that cycle, are dropped, because they belong to the old pool.

Tails
-----

The tail unit of a pair keeps the tail words of the pair's 512 lists in its
256x64 single-port SRAM. While a list has an open line, the line holds the
list's tail and the SRAM word is stale. The tail is read when a miss opens a
line and written back when the line closes, before the list can open or close
another line. The SRAM has no write mask, so each tail write is a
read-modify-write of the word that changes only its own face's half. The
pipeline rules are given in section "List protocol". The two faces are served
round robin, and a request waits at most three cycles. A read is answered
three cycles after it is accepted. After a core reset the tail unit writes all 256
words with the fresh marker in both halves and refuses requests meanwhile,
so ``vtx_ready`` rises at edge R4 + 257 at the earliest.

Eviction and allocation
-----------------------

The evict arbiter takes one staged line per cycle, round robin over the six
faces, and the AXI write master issues it as one single-beat write. A face is
urgent while one of its open lines is full at its next append, once it has
been down to one free line with such a line in the current pass, that is
while a rollover wave of a face that needs its reader is under way; the flag
stands one rollover before the first wave of the pass runs out of free lines.
A face is blocked while one of its open lines is full at
its next append, none of its lines is free, no miss is under way and its
reader holds a line for the full staging register, because the rollover then
waits for the face's staged line to leave. The arbiter takes staged lines
round robin over the blocked faces if there are any, else over the urgent
faces, else over all. A face is neither blocked nor urgent while all 32 of
its lines are open, since each rollover then goes in place and waits for the
reader in any case, nor once its sweep of terminators at the end of a pass
has begun, because terminators close lines without rolling them over and
every face must drain at its own pace for the flush; the terminators also
end the pass's record of a shortage. Both flags are registered, so they
follow the face's state one cycle late. The
allocator grants a chunk to every face that wants one in the same cycle, from
consecutive chunks in the order given in `Lists in memory`_: face *f* gets the
cycle's first chunk plus 128 bytes for each lower face that is granted in that
cycle. A grant whose chunk would pass POOL_LIMIT is marked exhausted and
carries no chunk, and so is every later grant of the pass.

Passes
------

When the first triangle of a pass is released, the core copies its staged
configuration (LIST_BASE, POOL_BASE, POOL_LIMIT and NEAR) into the active
registers at that edge, the allocator rewinds to POOL_BASE and each combiner
drops its spare chunks. The pass is complete when all six walkers have finished
the end-of-pass sweep with no open line, staged line or pending tail access,
the arbiter is empty and the AXI master holds no line and has no write
outstanding. Completion pulses once, counts the pass and lets ``vtx_ready``
rise again.

The core keeps these event counts, which a core reset clears: pass_count (16
bits), truncated_count (16), dropped_count (32), berror_count (16),
berror_addr (bits [31:5] of the first failing write's address since the
core reset) and stray_count (16). Counts wrap at their width.

Pipeline and latencies
======================

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - path
     - latency or rate
   * - triangle into setup
     - one every 3 cycles (one beat per cycle)
   * - release to skew-queue push
     - 9 cycles
   * - credit round trip, release to credit back at intake
     - 12 cycles
   * - appends per face
     - one entry per cycle while appends hit open lines
   * - tag compare to fill-count update
     - one-cycle loop
   * - closed line to staging register
     - 4 cycles per face
   * - staged line to AXI
     - one line per cycle over all faces
   * - ``l2_return_in`` to ``l2_return_out``
     - one cycle, port to flop to port

The testbench reports the figures below in its workload run (commit
e7b7827).

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 20

   * - figure
     - meaning
     - goal
     - at ``SKEW_DEPTH`` 4
   * - ``triangle_interval_cycles``
     - cycles per triangle into setup in a stream whose appends all hit open
       lines
     - at most 3.0
     - 3.000
   * - ``append_interval_cycles``
     - cycles per entry per busy face in a window in which every list
       written already has an open line, line rollovers included
     - at most 1.0
     - 1.000
   * - ``flush_cycles``
     - cycles from the end-of-pass beat until ``vtx_ready`` rises again
     -
     - 1,573

Lists of one face that are appended in lockstep fill their lines in
consecutive cycles. Each rollover moves its list to a free line, and the
face's reader frees one line every four cycles, so up to 18 lists of one face
in lockstep keep one entry per cycle: 14 rollovers of a wave of 18 find a
free line at its start, and the reader frees the other four within the wave,
each from the cycle after its first word is read. With more, a rollover finds no free
line and waits until the reader can read the full segment out in place, and
the wave of rollovers proceeds at the reader's rate. Lists in lockstep on
several faces also reach their link slots together. The allocator grants
every face that asks in the same cycle, so no link waits for a chunk. When
the rollover waves of several faces overlap, the arbiter serves the blocked
and then the urgent faces first, from one rollover before the first wave of
a pass runs out of free lines, so each face's reader keeps freeing lines as when the
face is alone, and up to 18 lists on each of the six faces keep one
entry per face per cycle, also when +X, -X, +Z and -Z have 18 lists while +Y
and -Y have 16, in one stream or in bursts. All six faces can be kept busy at once only with six lists or
more on each, because a triangle that is not widened covers tiles on at most
three faces.

The testbench's lockstep run with ``+sweep +watchdog_ns=4000000`` on commit
8729d77 measured the rates below at ``SKEW_DEPTH`` 4 and 16, in cycles per
entry per face from the line fills on the AXI bus over the last three
quarters of each stream. A corner pair is a triangle around the direction
(1, 1, 1) that covers the block in the corner of +X, +Y and +Z, alternating
with its mirror image, which covers -X, -Y and -Z. In turn means one
triangle per face, faces in turn. Blocks are given as columns by rows.
Beyond 32 lists every append misses and reads its tail, at 9.0 to 9.2 cycles
per entry on +Z alone and 9.9 to 10.0 on all six faces. The sweep's
200-triangle stream of 9 lists per face from corner pairs gives 1.000 at
intake (0.994 at ``SKEW_DEPTH`` 16) and 1.000 from the line fills, and the
lockstep run's 420-triangle stream of the same triangles 1.000 on both. The
default lockstep run checks three, 16 and 18 lists of one face, and 9 and 16
lists on each of the six faces from corner pairs, at one entry per cycle. The
run ``+test=lockstep_in_turn`` checks 18 lists on each of the six faces in
turn, and the run ``+test=lockstep_first_shortage`` checks them from the
first rollover wave of a pass: each face in turn takes a triangle on a block
of 6 by 3 tiles, +X with the vertices (10, 1.875, 4.375), (10, 1.875, -1.875)
and (10, -0.625, 4.375) and the other faces with the same block, 420
triangles in each of two passes with a pool of 4,096 chunks and each B one
cycle after its write, and it fails above 3.0 cycles per triangle from
triangle 120 to 414. The run ``+test=lockstep_bursts`` checks corner pairs of triangle A,
(10, 3.46, 7.25), (5.93, 10, 5.45), (7.19, 2.96, 10), which covers 18 tiles
of +X, 16 of +Y and 18 of +Z, and its negation, with a pool of 4,096 chunks
and each B one cycle after its write, in one stream of 420 triangles, 12
bursts of 60 with 400 idle cycles after each and 8 bursts of 200 with 1,500:
it fails above 9.0 cycles per triangle at intake, measured from triangle 120
to 414 of the stream and in every burst but the first from its triangle
3 x ``SKEW_DEPTH`` + 2 to its second-to-last. On commit 8729d77 each pass
of both runs gives 3.000 and 9.000 at ``SKEW_DEPTH`` 4 and 16.

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - lists per face
     - stream
     - ``SKEW_DEPTH`` 4
     - ``SKEW_DEPTH`` 16
   * - 4 to 18
     - +Z alone, blocks of 2 by 2 to 3 by 6 tiles
     - 1.000
     - 1.000
   * - 20, 24, 28, 32
     - +Z alone, blocks of 4 by 5 to 4 by 8 tiles
     - 1.064, 1.206, 1.306, 1.377
     - 1.064, 1.206, 1.306, 1.377
   * - 9, 16, 25
     - all six faces, corner pairs of 3 by 3 to 5 by 5 tiles
     - 1.000, 1.000, 1.292
     - 1.000, 1.000, 1.280
   * - 18, 20, 32
     - all six faces in turn, blocks of 6 by 3, 5 by 4 and 8 by 4 tiles
     - 1.000, 1.072, 1.556
     - 1.000, 1.067, 1.556
   * - 18 (+X, -X, +Z, -Z) and 16 (+Y, -Y)
     - all six faces, uneven corner pairs, one stream and two burst patterns
       (``lockstep_bursts``, at intake, in the worst burst)
     - 1.000
     - 1.000

Face setup arithmetic
=====================

The arithmetic below is bit exact, and the reference model, the RTL and the
testbench follow it. All coordinates are the flushed values from intake.

Order and negation
------------------

A flushed FP32 value *v* is ordered by its signed key::

   key(v) = v[31] ? -v[30:0] : v[30:0]      (v[30:0] as a 31-bit unsigned)

and *A* > *B* means key(*A*) > key(*B*). Negating a value flips its sign bit,
except that +0 stays +0.

Faces
-----

Each face has a major axis *a* with sign *s*, and takes its u and v
coordinates from the other two axes. A minus sign in the table means the
source is negated.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 15 15 30

   * - face
     - name
     - *a*
     - *s*
     - u
     - v
     - side axes *b*, *c*
   * - 0
     - +X
     - x
     - \+
     - -z
     - -y
     - y, z
   * - 1
     - -X
     - x
     - \-
     - z
     - -y
     - y, z
   * - 2
     - +Y
     - y
     - \+
     - x
     - z
     - x, z
   * - 3
     - -Y
     - y
     - \-
     - x
     - -z
     - x, z
   * - 4
     - +Z
     - z
     - \+
     - x
     - -y
     - x, y
   * - 5
     - -Z
     - z
     - \-
     - -x
     - -y
     - x, y

Near plane and side planes
--------------------------

For each vertex and face::

   d        = s * a            sign bit of a flipped for s = -, +0 stays +0
   behind   = d[31] | (d == 0) | (d[30:0] <= NEAR[30:0])
   outside1 = b > d
   outside2 = -b > d
   outside3 = c > d
   outside4 = -c > d

The NEAR comparison is a raw 31-bit unsigned compare. The sign bit of NEAR is
ignored and NEAR is not flushed. Because the test is "at or behind", a vertex
at 0 on the major axis counts as behind even with a near distance of 0.

A face rejects the triangle when all three vertices are behind, or when all
three are outside the same side plane *j* for some *j* in 1 to 4. Otherwise the
face accepts it. With any vertex behind, the record is widened to columns 0 to
15 and rows 0 to 15, and entry bit 24 is set. With no vertex behind, the
rectangle comes from the projections below and entry bit 24 is clear. In that
case *d* is positive for all three vertices, so no reciprocal of zero is
taken.

Reciprocal
----------

The seed table has 128 entries of 12 bits::

   S[i] = floor(2^11 * 256 / (256 + 2i + 1) + 1/2)     i = 0..127
   S[0] = 2040, S[127] = 1026

For a normal magnitude *m* with fraction f[22:0], one Newton step gives
R(*m*), 12 bits with value R / 2^11, close to 1 / 1.f::

   i  = f[22:16]
   M  = {1'b1, f[22:8]}          16 bits, value M / 2^15
   p  = M * S[i]                 28 bits
   e1 = 2^27 - p
   et = e1 >> 11                 16 bits
   r  = S[i] * et
   R  = min(r >> 15, 2048)

Projection
----------

For a numerator *n* and a major-axis coordinate *a* (not 0 where used), the
projection magnitude U(*n*, *a*) is 14 bits with value U / 2^12::

   U = 0                                        when n == 0, otherwise
   B = {1'b1, n[22:12]}                         12 bits
   P = B * R(|a|)                               24 bits
   k = n[30:23] - a[30:23] - 10                 signed
   U = min(floor(P * 2^k), 16383)

For *k* >= 0 the result saturates at 16383. For *k* < 0 it is P >> -*k*, which
is 0 when -*k* >= 24. Because the exponent difference is applied after the
product, a vertex with a large exponent (beyond 2^126) keeps its projection
instead of meeting a flushed reciprocal.

Each vertex needs six projections, which the faces share: U(y, x), U(z, x),
U(x, y), U(z, y), U(x, z) and U(y, z). A face uses U(u source, *a*) and
U(v source, *a*).

Tile rectangle
--------------

For a source *n* of a face coordinate::

   neg = n[31] ^ negated                        negated from the face table
   c   = neg ? -U : U                           15-bit signed, value c / 2^12
   t   = clamp((c + 4096) >>> 9, 0, 15)         arithmetic shift

The column comes from u and the row from v. The rectangle is x0 and x1, the
smallest and largest column of the three vertices, and y0 and y1, the smallest
and largest row. Taking the floor of both ends rounds the rectangle outward to
the 16 by 16 grid of 32-pixel tiles on the 512 by 512 face.

Lists in memory
===============

A list belongs to one face and one tile. List *n* = face × 256 + tile, with
tile = row × 16 + column, so there are 1,536 lists.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - word
     - value
   * - data entry
     - ``{1'b0, flags[6:0], primitive[23:0]}``, flags[0] (bit 24) set when
       the face's rectangle was widened, flags[6:1] = 0
   * - terminator
     - ``0xFFFF_FFFF``
   * - link
     - byte address of the list's next chunk, or ``0xFFFF_FFFF`` when the pool
       was exhausted

Chunks are 128 bytes, 32 entries, in four 32-byte segments of eight entries.
Entries 0 to 30 hold data and entry 31 the link. The first chunk of list *n* is
at LIST_BASE + 128\ *n*, so the list region spans 0x30000 bytes from
LIST_BASE. Later chunks come from the pool at POOL_BASE, POOL_BASE + 128 and so
on while chunk + 128 <= POOL_LIMIT, compared without wrap at 2^32. The list region and the pool must not
overlap, which the block does not check.

A list's link is written when its entry 30 is written, before the list has a
further entry. A list whose data ends at entry 30 therefore has its
terminator at entry 0 of a further chunk. At the end of a pass each list that
was not truncated has a terminator after its last entry, and an empty list has
its terminator at entry 0 of its first chunk.

When a link is needed and no chunk is left, the link is written as
``0xFFFF_FFFF`` and the list is truncated. Its later data entries in the pass
are dropped and counted in dropped_count, no terminator is appended at the end
of the pass, and truncated_count rises by one. A terminator in entry 31 thus
marks a truncated list.

The tail word of a list is 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - value
     - meaning
   * - ``0x0000_0001``
     - fresh, the next entry is entry 0 of the list's first chunk
   * - ``0x0000_0002``
     - truncated for the rest of the pass
   * - other
     - byte address of the list's next entry, 4-byte aligned and never an
       entry-31 address

Word *t* of pair *p*'s tail SRAM holds the tail of list (2\ *p*) × 256 + *t*
in [31:0] and of list (2\ *p* + 1) × 256 + *t* in [63:32]. All tails are
fresh at each pass boundary, so a change of LIST_BASE between passes needs no
rewrite.

One line leaves as one AXI write with AWADDR at the segment address, AWLEN 0,
AWSIZE 5 and AWBURST INCR. Entry *k* of the segment (0 to 7) is on
wdata[32\ *k* + 31 : 32\ *k*], and wstrb[4\ *k* + 3 : 4\ *k*] is 4'hF for
each entry that the line wrote and 0 otherwise. A segment can be written by
more than one line in a pass, after a victim eviction and a reopen of the same
list, but with disjoint strobes, so no byte is written twice in a pass and
the order of the writes is free.

List protocol
=============

.. include:: list_protocol.rst

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 16 24

   * - use
     - macro
     - count
     - size (um)
     - organisation
   * - write-combining lines
     - ``fakeregfile_128x64``, 1R1W, write mask
     - 6
     - 8.36 × 33.6
     - line *l* in words 4\ *l* to 4\ *l* + 3
   * - tail words
     - ``fakeram_256x64``, single port, no mask
     - 3
     - 16.72 × 42.0
     - word *t* holds tile *t*'s tails of both faces of the pair

Each macro is instantiated only inside its wrapper, ``sram_1r1w_128x64`` or
``sram_1rw_256x64``. The project's simulation models of the two macros
implement the behaviour below, because the shipped models have the wrong ports
or none.

* Read data appears after the clock edge at which the read was enabled and
  holds until the next read.
* A 128x64 write stores ``(old & ~mask) | (data & mask)``. A read and a write
  of the same word at one edge is illegal, and the model reports an error and
  returns X.
* A 256x64 write stores the whole word. The output after a write edge is
  undefined (X in the model), and with the enable low the output holds.

Both macros have their pins on the west edge on M4 and obstructions on M1 to
M4. Each has a single typical Liberty view, so paths through them carry a 10%
derate, and the timing, power and IR figures that depend on them are
estimates.

Clocks, resets and test
=======================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - clock
     - period
     - logic
   * - ``core_clk``
     - 943.3 ps (1.06 GHz)
     - everything except the fabric logic below
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - ``ahb_regs``, the fabric halves of ``config_sync`` and
       ``status_sync``, ``irq``

The two clocks are asynchronous. The behaviour at the ports also holds with
both clocks at 10 ns, apart from the edge counts across a fabric reset that
the interface gives for each case, and is not specified at other periods. In the ``shift`` mode both run at 10 ns with
``scan_en`` and ``test_mode`` at 1. Clock uncertainty is 28 ps for setup and 8
ps for hold in both modes. Timing is signed off at SS, 0.63 V and 100 C, and
the external budgets are given as port delays.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - clock
     - input and output delay
   * - ``vtx_*``
     - ``core_clk``
     - 377 ps
   * - ``axi_*``
     - ``core_clk``
     - 424 ps
   * - ``l2_return_*``
     - ``core_clk``
     - 472 ps
   * - ``ahb_*``, ``irq``
     - ``fabric_clk``
     - 1,250 ps

Reset synchronizers
-------------------

All flops use synchronous, active-high reset, because ASAP7 has no scan flop
with an asynchronous reset. Each domain has a ``reset_sync`` with flops s1 and
s2, which synchronize the reset input, and s3, which delays s2 by one cycle.
It drives two resets::

   port_rst  = ~s2 | ~s3
   logic_rst = ~s3

Both assertion and release are synchronous. ``vtx_ready`` is its register
ANDed with the inverse of port_rst, and ``axi_awvalid``, ``axi_wvalid``,
``axi_bready``, ``ahb_hreadyout`` and ``ahb_hresp`` are registers that
port_rst resets. The ports therefore reach their reset values before the
logic behind them is reset and leave reset together with it, and since
port_rst comes from flops, no output changes between clock edges. The edges
at which each port changes are given in the Ettringite-BIN interface, section
"Resets". An earlier version of the design gated these outputs with an
asynchronously asserted reset, which let a ready output fall at any point of
the cycle into a running neighbour, as recorded in the Ettringite-BIN design
review. With ``test_mode`` at 1, both resets follow the reset input directly.

The core registers its ready condition, and ``vtx_ready`` follows it one
cycle later::

   core_ready = tails initialised & config_received & baseline_done

Clock gating
------------

Every register bank with a load enable is clocked through ``clock_gate``, one
``ICGx1_ASAP7_75t_R`` whose test enable is driven by ``scan_en``. The enable is
the load term ORed with the domain's reset, so each gated bank takes its
synchronous reset. Banks without reset, such as the payload registers of the
crossings, the setup stages, the line staging registers and the AXI output
register, are enabled by their load term alone. The pass-through flops and
the AHB data-phase flop are neither gated nor reset.

Configuration crossing
----------------------

Configuration crosses from the fabric to the core as one set of 107 bits
(NEAR and bits [31:7] of POOL_LIMIT, POOL_BASE and LIST_BASE) on a four-phase
request and acknowledge handshake. A write of COMMIT sets CONFIG_PENDING, and
the transfer starts as soon as the crossing is idle, loading the payload
register from the four registers at that edge. The core stores the set as its staged configuration and sets config_received
on the first transfer after a core reset. Committing the four registers as one
set, and copying it into the active registers only at the start of a pass,
means that no pass runs with a mix of two configurations.

Request and acknowledge reset to 0, which is the idle state, and the receiver
captures only on a rising synchronized request. The payload register has no
reset and its clock gate is not opened by reset, so it keeps its value until
any request already in a synchronizer has been captured and a reset of the
sender cannot tear the payload.

Status snapshots
----------------

Status crosses from the core to the fabric on a second four-phase handshake,
which the core restarts whenever the crossing is idle. Each snapshot carries
baseline, core_ready, the six event counts and four carry bits. The snapshot
register has no reset and loads only at the edge that raises the request,
while the crossing is idle and the core is out of reset, so it holds from the
raised request until the core has seen the acknowledge fall, through a core
reset as well. The first snapshot after a core reset has baseline set, and
the core's baseline_done sets when its acknowledge returns.

A core reset clears a raised request only at E7, three edges after the logic
reset begins, so the fabric samples a request raised before the reset and
takes its snapshot whole. At the first edge of the logic reset (E4) the core
records in carry_q which of pass_count, truncated_count, berror_count and
stray_count differ from the snapshot, that is, which events no snapshot has
carried yet. The baseline after the reset carries these bits, and carry_q is
cleared when it is loaded.

The fabric acknowledges the first request after its own reset without storing
it, because that snapshot may have been loaded before or during the reset.
The next snapshot, which the core loads after R4, is stored as the baseline
without setting any status bit. A core baseline is stored without comparing
counts, and sets the status bits that its carry bits name. Any other
snapshot sets each status bit whose count differs from the stored one and
then stores the counts. A baseline snapshot also makes the fabric send the
payload register again, which holds the last committed set, so a core reset
gets its configuration back. This resend happens only when a COMMIT has been
written since the fabric reset. Comparing counts, rather than copying flags,
keeps the sticky bits and ``irq`` in the fabric, and with the carry bits and
the skipped request a reset of either domain alone neither loses nor invents
a completion. The events that show across each reset are given in the
Ettringite-BIN interface, section "Resets".

AHB across a fabric reset
-------------------------

One flop without reset tracks whether the slave is in a data phase. It loads
``hsel & htrans[1]`` when ``hready`` is 1 and holds otherwise. While the port
reset is asserted, a second flop copies it, so it holds at R3 whether a data
phase is still open. Such a data phase is ended after the reset with the
two-cycle ERROR response, so the master learns that the write was lost.

Scan
----

The design is fully scanned with eight chains. Chains 0 to 6 are on
``core_clk`` and chain 7 on ``fabric_clk``, so no chain mixes clocks. Scan
replaces all flops except s1 and s2 of the two reset synchronizers, and
``test_mode`` bypasses those. The chains are stitched by location after
placement and reordered after the clock tree (see Clock structure).
``scan_en`` drives the test enable of every clock gate.

Floorplan
=========

Outline
-------

The outline is a rectangle 1.5 times as high as it is wide, sized for a
starting utilization of 53%, counted as cells and macros over the core area.
It was first sized from an estimate of the standard cells and then sized
again from the synthesized area of run r02 at ``SKEW_DEPTH`` 4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - estimate (um²)
     - synthesized, r02 (um²)
   * - standard cells
     - 9,500 (about 50,000 cells)
     - 12,857 (86,147 cells)
   * - 6 × ``fakeregfile_128x64``, 8.36 × 33.6 um
     - 1,685
     - 1,685
   * - 3 × ``fakeram_256x64``, 16.72 × 42.0 um
     - 2,107
     - 2,107
   * - total
     - 13,292
     - 16,649
   * - core at 53%
     - 25,080
     - 31,413

The estimate gave a width of √(25,080 / 1.5) = 129 um and a height of
194 um. Fitted to sites and rows, the core from the synthesized area is
144.072 × 218.16 um (31,431 um², 52.97% utilization), and the die, with its
2.16 um margin, is 148.392 × 222.588 um (33,030 um²). This outline was fixed
at RTL freeze, and its die area is a goal of the sign-off configuration.

Cell count
----------

The planning figure of about 50,000 cells was an estimate. As specified,
each write combiner keeps the tag, segment address, fill count and state of
each of its 32 lines in flops, beside its 256-bit staging register, and the
six combiners hold 14,580 of the block's 20,690 flops. At ``SKEW_DEPTH`` 4
the block synthesizes to 88,114 cells, and the final layout holds 95,935 once
the clock gate copies, the clock tree and the hold, repair, port and scan
buffers are added (run r25). The planning figure for the block is therefore
about 88,000 cells after synthesis and about 96,000 in the layout, without the
nine SRAM macros, fillers and taps. The outline was sized from the synthesized
area of the frozen RTL (86,138 cells) and stands as it is. With the changes of
rows R3-1 to R3-4 of the design review the synthesized cells and macros fill
53.77% of the core (run r25).

The table gives the cells by unit, as counted by ``scripts/cell_count.py``
on the synthesized netlist and on the final database of run r25.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - part
     - synthesized
     - final layout
     - flops
   * - intake
     - 917
     - 886
     - 436
   * - setup
     - 14,179
     - 13,345
     - 1,384
   * - skew queues (6)
     - 1,477
     - 1,485
     - 1,074
   * - walkers (6)
     - 2,705
     - 2,542
     - 300
   * - write combiners (6)
     - 57,783
     - 54,957
     - 14,580
   * - tail units (3)
     - 2,643
     - 2,509
     - 612
   * - allocator
     - 721
     - 683
     - 92
   * - eviction and AXI
     - 4,538
     - 4,165
     - 1,072
   * - registers and synchronizers
     - 1,721
     - 1,689
     - 631
   * - pass-through
     - 576
     - 576
     - 288
   * - pass control and event counts
     - 852
     - 801
     - 221
   * - clock tree
     -
     - 387
     -
   * - hold buffers
     -
     - 4,735
     -
   * - repair buffers
     -
     - 4,845
     -
   * - port buffers
     -
     - 1,109
     -
   * - scan
     -
     - 1,186
     -
   * - ties
     - 2
     - 35
     -
   * - total
     - 88,114
     - 95,935
     - 20,690
   * - fillers, not in the total
     -
     - 111,890
     -
   * - taps and end caps, not in the total
     -
     - 5,603
     -

Synthesis flattens the design, and only the registers, clock gates and SRAMs
keep their hierarchical names. Other logic is counted with the unit whose
registers, SRAM pins or ports it reaches first through its fan-out, and the
few cells with no such path by their fan-in. Pass control and event counts
are the logic of the top level: the active configuration, pass completion
and the core's event counts. Global placement removes the 6,690 buffers that
synthesis inserted. The units hold 83,638 cells in the layout, the 2,261
clock gates (1,655 of them copies) and their enable buffers among them, and
the other buffers that the flow adds are counted by the step that adds them.
The write combiners take 65.6% of the synthesized cells and 57.3% of the
layout.

RTL freeze
----------

The RTL was frozen at commit e7b7827. Runs r02 to r24 use that RTL. After the
freeze an RTL change needs a reason from a report, a review or a failing test,
and is recorded with it in the design review. Rows R3-1 to R3-4 record the
changes to the write combiner's spare chunks and to the status crossing
(commits 271d5fb and c8cd5d3), which runs from r25 on use. Row R3-5 records
the change of the chunk allocator to a grant for every face that asks in the
same cycle (commit ce7c11a), the evict arbiter's preference for urgent
faces (commits 003285a and 44a847f), which run r28 uses, the line that is
free from its first read word with the blocked and urgent flags of commits
9725c09, 9690938 and 4429875, which run r29 uses, and the urgent flag from
the last free line, the blocked flag of a held reader and the miss that
waits while the reader holds a free line (commits bc399db and 8729d77),
which run r30 uses.

The line SRAM's model in sim/ changed after the freeze. Its check of a read and
a write of one word at one edge failed every gate-level run that starts from
all ones, at the first edges, before the reset had reached the write
combiner. The check now starts at the SRAM's first idle edge.

Regions
-------

The data flow runs from west to east and back.

* The west strip, about 30 um wide, holds intake and setup near the vertex
  pins in the south-west, the AXI master beside the AXI pins at mid-height,
  and the AHB slave and the synchronizers in the north-west.
* The centre holds three pair bands stacked from south to north, (+X, -X),
  (+Y, -Y) and (+Z, -Z), each about 65 um high. A band holds its two face
  engines, their two line SRAMs and the pair's tail SRAM. Each SRAM has its
  pins facing west towards the logic that drives it. The rows stop 2.16 um
  short of the pin edge, and a 4 um channel beyond that is kept for hold
  buffers. The odd face's logic and every wire to its SRAM pass through the
  20 um channel between the even and the odd SRAM, which was 14 um until
  detailed routing found no path to some pins there (run r04).
* The east strip, about 20 um wide, holds the pass-through. Its 288 flops sit
  at mid-height inside a fence. The fence covers the flops only, and the rest
  of the strip's rows stays open to port, clock and hold buffers and to other
  logic, because a hard blockage over the strip would remove 3,900 um² of
  rows.

Pins
----

The vertex stream, AXI, AHB, ``irq``, clocks, resets and scan ports are on the
west edge. ``core_clk`` enters at mid-height, level with the root of its tree
at the centre of the core. ``l2_return_in`` is on the south edge and
``l2_return_out`` on the
north edge, each output bit at the x and on the layer of its input, so
stacked instances line up. These pins are on M5 and M7, on columns clear of
the power via stacks. Signals route on M1 to M7.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - layers
     - direction
     - use
   * - M1, M2
     - horizontal
     - standard-cell rails
   * - M5, M6
     - vertical, horizontal
     - straps
   * - M7
     - vertical
     - narrow straps, or via stacks, from the M8 mesh down to the M5 straps,
       clear of the pass-through pin columns
   * - M8, M9
     - horizontal, vertical
     - mesh, the M9 straps are the macro's supply pins

M6 and M8 are both horizontal, so the M8 mesh cannot reach the M6 straps
without the M7 connection. The static drop must stay within 3% per rail. The
analysis assumes 3 mW for each 128x64 and 4 mW for each 256x64 macro, 30 mW in
all. How the chip feeds the grid, and how the 3% is shared between the chip
and the macro, follows.

.. include:: power_feed.rst

Timing and clock tree
=====================

Pass-through
------------

With a period of 943.3 ps, 28 ps of uncertainty and 472 ps outside the macro,
each half of the pass-through has 443 ps inside the macro. A macro that used
all of it would leave the four-high column 29 ps for the channel between
instances, the skew between their trees and OCV. Each half is therefore held
to about 400 ps inside the macro, which leaves about 115 ps for those.

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - target
     - value
   * - insertion delay, SRAM clock pins included
     - at most 350 ps
   * - skew, SRAM clock pins included
     - at most 80 ps
   * - port registers against the mean arrival
     - within 30 ps
   * - SRAM clock pins
     - early in the skew window

The four instances balance against the spine, which sets the insertion and
skew limits. The SRAM clock pins arrive early to limit the hold buffers on
their inputs. The hand-off timing views are written from an SDC without a
driving cell on the clocks, which would otherwise add about 25 ps to each
arc.

Each clock enters through a BUFx24 placed at its port on the west edge, so the
outside driver sees only the pin and a few microns of wire. Without it the
port's BUFx2 drove the 140 um route to the root of the tree, which cost about
120 ps at the slow corner.

Below the clock gates there is no tree. Each gate is cloned once for every
group of at most 24 of its registers that lie within 40 um (width plus height
of the group), and each copy is placed at the centre of its group and drives
it directly, as an SLVT ICGx2, ICGx3, ICGx4 or ICGx5 by load. A gate whose
enable has less than 100 ps of slack on ideal clocks is cloned in groups of at
most 48 within 60 um instead, so that fewer copies load that enable. These are
the write combiners' skid, stage-1, tail and line gates, whose enables come out
of the one-cycle tag-compare and allocation loop (``tail_load`` is
``victim_take | read_issue | hit_go & s1_terminate_q``). Where the copies of
one gate lie more than 20 um apart, their enable and their scan enable each
pass through a BUFx4f placed among them. Without it the enable driver of a
combiner's tail gate loaded four copies with 16 fF, its edge took 132 ps and
the gates missed setup by 4.8 ps (run r15), and the scan-enable leaf of one
combiner reached 82 pins with edges of 410 ps (run r17).

The tree builder then makes one H-tree of SLVT BUFx12 buffers for each clock
port's net, with the gate copies and the ungated registers as sinks, 20 to a
leaf buffer within 50 um. Built with a tree below every gate, as before, it
gave each gate at least two levels of its own, even for four registers (547
gates with two levels and 30 with three), and then balanced the branches with
delay buffers, four of them on the path to the latest register. With the
copies and the clock port at mid-height, insertion on placement estimates at
SS fell from 423 to 332 ps and the hold buffers after the tree from 3,605 to
2,028 (trial ``t_cl24p`` of run r14 against r13's tree). The clock nets take
the default routing rule: BUFx24 roots with double spacing crowded the line
clock gates of a face so that detailed routing could not clear the spot (run
r12 record). Clock wires are estimated at the resistance of M5 rather than the
platform's average. Global routing keeps the trunk nets on M4 to M7, but the
leaf nets, which drive the registers, take the signal layers and run largely
on M2 and M3 (run r08 record), so long leaves come out slower than the
estimate.

Once the tree is built, every register net whose clock-pin slew exceeds 50 ps
at SS on placement estimates gets a stronger driver, one size a round: a gate
copy goes up from ICGx2 through ICGx3 and ICGx4 to ICGx5, and a leaf buffer
goes to BUFx24. A net that is still slow with the largest driver is split, and
a sibling of the same cell takes the half of the registers farthest from it.
These gate sizes have the same clock pin, so the leaf buffers above them keep
their load. ICGx8DC is not used: its enable needs 20 to 40 ps more setup time
at SS than ICGx5's, and with it the enable of a combiner's skid gate missed
setup by 0.5 ps after the flavour swaps (run r20). Left at the size chosen
by load, 421 copy nets were over 50 ps, and 104 registers behind copies of 3
to 41 registers spread over 40 to 60 um came out over the 60 ps limit at TT on
the routed layout (run r18). The clock pins of the gate copies are not part of this rule. Sizing
their leaf buffers to BUFx24 loaded the trunk and made every arrival later
(run r19).

Every leaf net whose earliest register then lies more than 60 ps below the
latest register of its clock gets a delay buffer as strong as its driver,
unless the net holds the latest register itself. A leaf that stays below the
window after the last round stops the flow.

The SRAM clock pins are left off the tree while it is built. Each SRAM then
gets a BUFx12 beside its clock pin, fed from a leaf net of the ungated tree
within 60 um. The arrival is measured at the SRAM pin once the buffer is
placed, and the tap is tried again, up to ten times and with a delay buffer if
needed, until the pin lies 40 to 70 ps before the latest register. The flow
stops with an error when a pin stays outside that window. The SRAM inputs need
about 50 ps of hold, which an early clock mostly covers. Routing can move the
SRAM clocks up to 15 ps further ahead of the latest register (73 ps on
placement estimates and 82 ps routed in run r18, 66.5 and 79.7 ps in run r22,
68.7 and 69.0 ps in run r25), so the window ends 10 ps short of the skew
limit.

The tree builder makes one tree of each clock for the gate copies and one for
the ungated registers, and balances the second against the first with two
delay buffers ahead of its root. The latest ``core_clk`` path of the final
layout has eight stages and ends at an ungated register, of intake at SS and
of setup at TT and FF. The table gives the arrival at each stage's output
(``make clock-report``, routed and extracted, run r25).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk`` pin
     - 9.8
     - 6.9
     - 5.2
   * - entry buffer (BUFx24)
     - 26.1
     - 19.3
     - 15.8
   * - first delay buffer (BUFx12)
     - 59.0
     - 46.0
     - 39.1
   * - second delay buffer (BUFx12)
     - 84.6
     - 66.1
     - 56.1
   * - root of the register tree (BUFx12)
     - 109.0
     - 85.6
     - 72.7
   * - H-tree level 0
     - 135.7
     - 105.7
     - 89.1
   * - H-tree level 1
     - 180.5
     - 138.5
     - 115.7
   * - H-tree level 2
     - 238.7
     - 180.4
     - 149.3
   * - leaf buffer (BUFx12)
     - 312.3
     - 243.7
     - 207.1
   * - register clock pin (insertion)
     - 316.1
     - 247.2
     - 210.7
   * - skew, SRAM clock pins included
     - 68.9
     - 56.4
     - 50.5

Every stage serves fanout. The leaf buffer, which drives up to 20 registers,
is the longest stage. The SRAM clock pins lie at 247.1 to 275.6 ps at SS, and
the earliest of them sets the skew at every corner.

A shift path has no logic to absorb skew, and the derates of the constraints
widen the uncommon part of the clock paths of any two leaves. The chains are
therefore stitched in windows of 32 flops along the placement, and once the
tree is built the flops of each window are regrouped by leaf net, with the
leaves in order of falling clock arrival at the fast corner. Only the joins
between windows keep a hold need on the chains. Hold repair after the tree
works to a margin of 5 ps on placement estimates. After global routing the
constraints are read again on the global-route estimate of the tree, and slew,
load and hold are repaired again, hold to a margin of 10 ps, so that the
post-route ECO stage, whose every added cell costs a second detailed route of
the whole layout, has little left to do. The detailed-route stage first times
hold again on the global-route database as it was written and repairs it to
the same margin, because the global-route stage legalizes and updates its
routes after its repair without timing again (run r11 record). The ECO stage
works on the extracted layout, in rounds that each run in a session of their
own. A round reads the previous round's database, extracts and times it, and
repairs the nets that break the slew or load limit, each to a margin taken from
its own excess, since the estimates that repair uses read 3 such pins where the
extraction of r17's routed layout read 82. A net that repair leaves as it was
gets a BUFx4f at its driver. Hold is repaired where the extracted layout misses
it, to a margin of 5 ps, and a setup repair of at most 100 moves goes with the
routing that these cells need anyway. The round then routes the changed nets
and writes its database before any extraction, because extraction drops the
detailed router's patches (run r18 record). The round that finds hold, slew and
load met takes the previous round's database as the stage's result. The stage
stops with an error when a round changes no cell or the third round still
misses. The remaining setup misses are left to the flavour-swap stage,
which needs no routing. It gives the cells of each failing path their SLVT
flavour, and a path left with SLVT cells only gets a later capture clock, the
LVT flavour of its endpoint's clock driver, kept only when the worst setup
slack improves and hold stays met. The stage stops with an error if setup or
hold still misses.

Column timing
-------------

The pass-through is closed over a column of four instances that is timed with
the hand-off views alone (``make column-timing``). Instance *k* drives its
``l2_return_out`` into ``l2_return_in`` of instance *k* + 1, bit for bit. The
bottom instance's ``l2_return_in`` and the top instance's ``l2_return_out`` are
the column's ports, and every other input is tied to its inactive level. One
OpenSTA session for each corner reads that corner's committed views from
``views/``, the late Liberty view with ``read_liberty -max`` and the early one
with ``read_liberty -min``, and the abstract. The check
passes when setup is met at SS and TT and hold at SS, TT and FF, at each of the
864 endpoints between instances and at the column ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - model
   * - clock
     - one ``core_clk`` at 943.3 ps, propagated
   * - clock pins
     - each instance's clock pin arrives anywhere in a window of 20 ps
       (``COLUMN_SKEW``)
   * - uncertainty
     - that of the macro's constraints, plus 5% of the view's latest
       clock-tree path
   * - derates
     - 0.95 early and 1.05 late, on cells and nets
   * - channel
     - 36.612 um (``COLUMN_CHANNEL``) of the pin's layer, M5 or M7, as one
       pi section per bit, from the instance pitch of 259.2 um (integration
       notes, section Outline and stacking)
   * - column ports
     - 472 ps outside, counted from the midpoint of the view's earliest and
       latest clock-tree paths, with the load of the macro's constraints

The column tree is balanced to the four clock pins, which sit at the same place
in every instance, so its nominal skew is zero and its shared part cancels on
every pass-through path. What remains is OCV on the unshared branches. Between
the two middle instances these are about 340 um of wire and two buffers on
each side, about 180 ps at SS with the wire at the resistance of M5. A 5% early
derate on one side and a 5% late derate on the other give 18 ps, rounded up to
a window of 20 ps. Every clock pin may arrive anywhere in the window, which
covers both signs of the skew between neighbours for both checks.

The pins of each bit line up, so the channel is a straight vertical wire as
long as the gap between two instances. With the platform's 19.3 ohm and
0.172 fF per um on M5 and 12.5 ohm and 0.147 fF per um on M7, 36.612 um add at
most 707 ohm and 6.3 fF on M5. Each output drives the next instance's input
capacitance from the view.

The views are written without derates, so sign-off's derates are applied to
the clock-to-output arcs and to the channel. A view's setup and hold values
include the capturing instance's own clock tree at nominal delay, which no
derate reaches, and 5% of the view's latest clock-tree path is added to both
uncertainties in its place. The macro's port budgets count from the mean clock
arrival of its registers, which the views do not carry, so the midpoint of
their clock-tree paths stands in for it.

The column is more pessimistic than the macro's own constraints in one
respect. The pass-through inputs present 1.7 to 36 fF, because each is wired
to its flop at mid-height without a buffer, while the macro's constraints load
``l2_return_out`` with 10 fF. Hold uses the early view's clock-to-output arc,
timed on the earliest path of the routed layout, with the early derate. The
setup and hold values of the views do not depend on the slew at the pin (245 ps
at SS on the heaviest bit).

Threshold voltage
-----------------

SLVT cells may be at most 25% of all cells. LVT cells are unrestricted.

Sizes and margins
=================

Credit loop
   One triangle enters every three cycles, so ``SKEW_DEPTH`` credits cover a
   round trip of 3 × ``SKEW_DEPTH`` cycles without stopping intake. At the
   smallest depth of 4 this is 12 cycles, which the loop takes exactly, with
   setup and the push taking 9 and the pop and the registered credit return
   the other 3. The built depth of 4 therefore sustains one triangle per
   three cycles with no margin. It leaves no record per face to absorb walker bursts, and a
   sustained stream whose busiest face averages more than three tiles per
   triangle runs at that face's rate. A depth of 8 would absorb bursts of up
   to 4 records per face.

Eviction bandwidth
   Six faces appending one entry per cycle close 6 / 8 = 0.75 lines per
   cycle, against one line per cycle through the arbiter and the AXI master.
   Each face closes 0.125 lines per cycle against the 0.25 that its
   four-cycle read-out allows.

Outstanding writes
   Sixteen writes outstanding sustain 0.75 lines per cycle while the slave's
   write response latency stays under 16 / 0.75 = 21 cycles (about 20 ns).

Tail SRAM access
   A closed line costs a pair at most three tail accesses, one read at open
   and a read-modify-write at close. Two faces closing one line each every
   eight cycles need 2 × 3 / 8 = 0.75 accesses per cycle, against one per
   cycle for the single port. A full line rolls over without waiting for any
   of them.

End-of-pass flush
   Each face closes all 256 of its lists at the end of a pass, so the flush
   costs at least 1,536 single-beat writes, which take at least as many
   cycles at one line per cycle while intake is stopped. Each pair's tail SRAM
   needs up to three accesses for each of its 512 lists, 1,536 in all, which
   fit the same window. The measured flush is given in `Pipeline and
   latencies`_.
