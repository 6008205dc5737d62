List protocol
=============

Every list is built by one write combiner, whose lines hold the open ends of lists, by the tail unit
shared by the two faces of a pair, and by the chunk allocator. The rules below keep every list in draw
order, link each chunk once and lose no entry. Two Murphi models check them. Both are in ``model/`` and
are run by ``make -f model/model.mk model``, which fails on any error or on a model that exceeds its
time limit.

Rules
-----

#. A list has at most one open line. While the line is open its segment address and fill count are the
   list's tail, and the tail word in the tail SRAM is stale.
#. A miss reads the tail and opens a line at the address it gives (``0x1`` is entry 0 of the list's
   first chunk, ``0x2`` a truncated list). With no free line the miss first closes a victim and writes
   its tail back. That write is issued before the read of the miss, so a reopen of the same list reads
   the value just written.
#. A full line is replaced at once by a line of the same list at slot 0 of the next segment, without a
   tail access. After entry 30 the next segment is segment 0 of the face's oldest spare chunk, whose
   address is written as the link into slot 7 of the same word. With no chunk left the link is
   ``0xFFFF_FFFF``, the list becomes truncated and later entries of the pass are dropped and counted.
#. The replacement takes a free line when there is one. Otherwise it stays in the same line, and the
   full segment is read out of the line SRAM before any new entry overwrites it. The append that fills
   the line waits until the eviction reader can start at once, and while it waits the reader starts no
   other eviction, also when the append waits at a link slot for a spare.
#. A line is read out only after its last write has been committed. A line that has been read out is
   free again only after its last word has been read.
#. A terminate append writes the terminator at the tail (none for a truncated list), closes the line
   and writes the tail back as ``0x1``. A list without a line gets its terminator through the staging
   register directly, and its tail is written only when it was not already ``0x1``.
#. The tail unit applies requests in the order it accepts them. A write is a read-modify-write of the
   64-bit word that changes only its own face's half. A request is refused in the cycle in which the
   pipeline holds a write in its merge stage. A read or merge whose word has a write-back pending takes
   the pending word.
#. A face holds up to three spare chunks in the order of their grants and asks for one while its
   spares and the grant in flight to it are fewer than three. A link takes the oldest spare and the
   others move up. An exhausted spare is never taken, because every later grant is exhausted too.
   ``pass_start`` drops every spare, together with a grant that arrives in the same cycle. The
   allocator restarts at ``POOL_BASE`` and gives no grant in that cycle or the next.

Decisions
---------

The following choices are not forced by the list format:

* A truncated list keeps a line that holds no data. Later entries hit it and are dropped without a tail
  access, and the tail word receives ``0x2`` only when that line is closed as a victim.
* A terminator that falls on entry 30 ends the list there and no link is written. A list whose data ends
  on entry 30 has its link already, so its terminator is entry 0 of the next chunk.
* A list without a line is terminated without opening one, because the end-of-pass sweep would otherwise
  close a victim for almost every list.
* A face keeps at most one tail read outstanding and issues a victim's write-back before the read of the
  miss that needs the line.
* The tail unit is linearised at acceptance. The single-port conflict of the write-back is avoided by
  refusing a request, not by a second port, which costs one cycle per write.
* A face holds up to three spare chunks, so that it can take one chunk per cycle against the
  allocator's registered grant. Up to 18 granted chunks can then be left unused at the end of a pass,
  and a pool with 18 chunks more than the lists take truncates no list.
* The allocator grants every face that asks in the same cycle, from consecutive chunks in face order,
  so a face's supply of chunks does not depend on the other faces.

Message model
-------------

``list_messages.m`` models one pair at the smallest size in which the collisions occur: two faces, three
tiles (so every tail word is shared by both faces), two lines per face, chunks of two segments with two
slots each (entries 0 to 2 are data, entry 3 the link), a pool of two chunks, and two passes. The even
face appends four entries per pass to tiles of its choice and the odd face none. Both sweep all their
lists at the end of a pass. Each append carries its list and sequence number as ghost data.

The even face holds up to two spare chunks, the fewest at which their order matters. The allocator
decides the even face's grant in any step while the face wants one (the design decides it in the cycle
in which the face asks), and the grant reaches the face in a later step, so that a link or a pass start
can fall between the two. As in the design, the next grant may be decided in the step in which the
last one lands, from a want that still counts the landing grant. The odd face never links, so its
spares are left out. The grants of the other faces, which the design gives in the same cycles from
consecutive chunks, are modelled as chunks taken from the pool while no grant to the even face is in
flight: a lower face's chunk is one taken before the even face's grant is decided, and a higher
face's, taken while the grant is in flight, has the same effect once it has landed.

Every message has a receiving state, and a message that arrives in any other state is an error: a tail
response with no read outstanding, a second tail read before the first response, a grant with every
spare slot full. At every pass end the model walks each list from its first chunk and checks that

* each data entry belongs to the list and has the next sequence number,
* entries written plus entries dropped equal entries appended,
* a list is truncated exactly when its truncation was counted once,
* no entry is written twice and every written entry lies on some list,
* every tail is ``0x1`` again.

Invariants check one open line per list, that no open line points at a link entry and that the spares
are held in the order of their grants, an assertion checks that a chunk is linked once, and the
liveness property requires that both passes can complete from every reachable state.

The model leaves out the line SRAM timing (rule 5 is covered by the RTL bench), the append register and
skid, the tail unit pipeline (each request is one atomic step, see below), the allocator's cycle timing
(the even face's grant may be decided later than in the design), the third spare slot, the odd face's
spares, the requests of a face whose oldest spare is exhausted (every later grant would be exhausted
too), and the AXI bus (a staged line is written to memory in one step, in any order with the other face). With both
faces' spares modelled in full the message model reached 25 million states before its liveness proof,
far beyond the time limit.

Tail pipeline model
-------------------

``tail_pipeline.m`` fires one rule per clock edge. It holds the request registers of both faces, the
arbiter's round-robin pointer, the accepted request, the merge stage with its forwarding flag, the
write-back register, the response registers, two words of the single-port SRAM with an output that is
undefined after a write edge, and the initialisation of the words. The faces present any mix of reads
and writes to either word with one bit of data per half. A reference memory takes each request at its
acceptance. The model checks that

* the SRAM never sees a read and a write in one cycle,
* every read returns its half of the reference word as of its acceptance,
* every merge produces the reference word, so the other half is never lost,
* the SRAM matches the reference whenever the pipeline is empty,
* no request waits more than three cycles after initialisation,
* the SRAM output is never used after a write edge (reading an undefined value is an error).

It leaves out the width of the words and tiles beyond two, reset in mid-operation, and the combiner's
rule that it keeps at most one read outstanding, so the faces are freer than the design needs.

Results
-------

Run with ``make model`` at commit ce7c11a with the model comments of row R3-5 of the design review
(rumur 2025.02.02, two threads, ``cc -O2 -mcx16``), on a machine that was running a flow at the same
time:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (s)
     - covers hit
   * - ``list_messages``
     - 4,099,981
     - 16,446,749
     - 269
     - victim with entries, reopen at a written address, in-place rollover, link, truncation, drop,
       terminator without a line, every spare slot held, link while a grant is in flight
   * - ``tail_pipeline``
     - 1,192,986
     - 58,456,314
     - 126
     - forwarded read, back-to-back merges of one word, longest wait

A first version of the message model, with three appends on each face and a pool of zero to two chunks,
did not finish within 30 minutes and was cut down to the sizes above.

Counterexamples as bench cases
------------------------------

Each rule was also removed from a copy of its model to confirm that the model finds the failure. The
shortest traces give the following bench cases.

.. list-table::
   :header-rows: 1

   * - removed rule
     - failure found
     - bench case
   * - forwarding of the pending write-back
     - other half lost in the read-modify-write
     - The odd face writes the tail of tile t in cycle n and the even face writes tile t in cycle n + 1.
       At system level both faces of a pair terminate or evict the same tile in consecutive cycles, as in
       every end-of-pass sweep. Both halves must hold ``0x1`` after the pass.
   * - refusal while a write is in the merge stage
     - SRAM read and write in one cycle
     - A write accepted in cycle n is followed by any request in cycle n + 2, which must be accepted in
       cycle n + 3. At system level a victim write-back of one face followed two cycles later by a tail
       read of the other.
   * - victim tail write-back
     - entry written twice
     - List A takes exactly eight entries, so it rolls over to an empty line at segment 1. Misses on 32
       other lists of the face then close that empty line as a victim. At the end of the pass A's
       terminator must be at entry 8 of its first chunk.
   * - the grant in flight in a face's request
     - grant with every spare slot full
     - 700 triangles on three tiles of one row of +Z, one beat per cycle, from a pool of exactly 18
       chunks more than the lists take. Every 31 triangles the three lists reach entry 30 in consecutive
       cycles, and a grant that the face loses leaves the pool short, so a list is truncated. This is the
       first case of the lockstep run, which fails on a write combiner whose request leaves out the grant
       in flight.
   * - wait for the eviction reader on a rollover in place
     - rollover in place with staging busy
     - All 32 lines of a face open, AXI ``awready`` held low, and two lists fill their segments in
       consecutive appends. The second must wait until the reader is free, and no entry may be lost.
