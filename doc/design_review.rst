==============================
Ettringite-BIN design review
==============================

The architecture was reviewed against the requirements before design work,
by working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries, the clock and power plans, and the design's
own hazards. Each row below is a fault shown with a failing case, and the
plan was corrected as the fix column states. The changes to resets and
crossings that followed were reviewed in the same way, which gave rows R2-1
to R2-6. The fix of R2-5 replaces the asynchronous gating of ready outputs
that DR-8 had introduced. Rows R3-1 to R3-5 record changes to the RTL made
after its freeze, each with the failing test that gave its reason.

The testbench runs named below are directed, random (two seeds), workload,
rollover, exhaust, core_reset, fabric_reset, resets_together, status,
bus_errors, line_pressure, lockstep, lockstep_in_turn, lockstep_bursts,
lockstep_first_shortage and miss_during_eviction. The project's own checks are the make
targets four-state, snapshot-hold, bench-slow-clocks, scan-check,
floorplan-check, placed-checks and vt-share, and make model runs the message
model and the tail pipeline model, the Murphi models of the list protocol.
Figures on the layout come from run r25, the layout of the RTL with rows
R3-1 to R3-4, whose ``make signoff`` passed. The layout of the RTL with row
R3-5 as it stands, run r30 of commit 8729d77, has no sign-off yet.


.. list-table::
   :header-rows: 1
   :widths: 7 8 33 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - With NEAR at 0.1, a pass ends on a triangle near x = 10 that only +X
       accepts. The other five faces return their credits and do not see the
       end of pass, so the pass does not complete. A last triangle with a NaN,
       or one that all six faces reject, hangs the pass the same way.
     - A triangle that ends the pass is never dropped. A face that rejects it
       pushes an empty record, and intake passes a NaN or infinity
       end-of-pass triangle to all faces in that form.
     - directed (passes ending on a triangle rejected by five faces, by all
       six, on a NaN and on an infinity), make model (message model)
   * - DR-2
     - high
     - -Z ends a pass with eight full-face records (2,048 walker cycles)
       while +X is done. Returned credits let the next pass in, its +X
       entries land in the first chunks of the unfinished pass, and the pool
       rewind, the B count and a LIST_BASE written mid-pass mix the passes.
     - ``vtx_ready`` stays low from the end of a pass until it completes. The
       configuration is copied into active registers at the first triangle
       of a pass, and the allocator restarts at POOL_BASE.
     - random (back-to-back passes with a new set each pass), status
       (configuration committed during a pass), exhaust, make model (message
       model, two passes with a rewind)
   * - DR-3
     - high
     - A toggle handshake is left at 1 after an odd number of transfers. A
       fabric reset alone clears it, the core sees a toggle and captures the
       reset values, and lists are written from address 0. A core reset does
       the same to the status snapshot.
     - Four-phase handshakes whose idle state is the reset state on both
       sides, capture on a rising request only, and a configuration request
       after each core reset. Minimum reset lengths, given in the interface,
       cover the round trip.
     - core_reset and fabric_reset (reset in each cycle of a configuration
       transfer), resets_together (resets in each cycle after a stray
       response, so across a snapshot)
   * - DR-4
     - high
     - An ICG passes no edge while its enable and test enable are low. A bank
       whose load stays low through reset keeps stale tags, and after a
       mid-pass core reset the first append hits a stale line and writes to
       an old address.
     - The clock gate enable includes the domain's reset, so each gated bank
       takes its synchronous reset.
     - make four-state, core_reset (mid-pass, traffic checked after), and
       the sign-off's simulation of the final netlist (r25)
   * - DR-5
     - high
     - One shared line reader needs four cycles per line, so the block evicts
       0.25 lines per cycle while six busy faces close 0.75. Appends fall to
       about a third of an entry per face per cycle.
     - Each write combiner reads its own lines into its own 256-bit staging
       register, and the arbiter takes one staged line per cycle.
     - workload (append_interval_cycles, six faces busy), line_pressure
   * - DR-6
     - medium
     - With the next-entry address kept only in the tail SRAM, either each
       append is a read-modify-write (four accesses per cycle per pair
       against one), or a list that reopens before its full line has left
       reads a stale tail and overwrites its own entries.
     - An open line holds its list's tail, written back at close before the
       list opens or closes another line. A full line rolls over without
       waiting. At most three accesses per closed line.
     - make model (tail pipeline model), rollover (repeated rollovers on one
       list, victim eviction followed at once by a reopen)
   * - DR-7
     - medium
     - The slave takes an AW while ``axi_wready`` is low, then a core reset
       drops ``axi_wvalid`` and leaves an address without data. Or B
       responses arrive after a core reset and the cleared outstanding count
       underflows, so no later pass completes.
     - The AXI slave is reset with ``core_rst_n``. W is never presented
       before its AW. A B response with nothing outstanding is ignored and
       counted.
     - core_reset (reset in each cycle of a write, slave model reset
       alongside), exhaust (stray B)
   * - DR-8
     - medium
     - ``core_rst_n`` falls just after an edge with ``vtx_valid`` and
       ``vtx_ready`` high. The synchronous-reset flop keeps ``vtx_ready`` high
       at the next edge, and logic in reset takes a beat. The other ready and
       valid outputs behave alike.
     - Replaced by the fix of R2-5. The two synchronizer flops of each domain
       are the only flops outside the scan chains, and ``test_mode``
       bypasses them.
     - core_reset and fabric_reset (reset asserted between edges during a
       transfer), make scan-check (the flops without scan are the
       synchronizer stages)
   * - DR-9
     - medium
     - The core's pass-done flag is copied to the fabric and ``irq`` rises.
       Software clears it, the next snapshot copies it back, and ``irq`` rises
       with no new pass. A pulse instead could fall between snapshots.
     - The sticky bits and ``irq`` live in the fabric. Snapshots carry event
       counts, a bit is set when a count changes, and a write of 1 clears
       only the fabric bit.
     - status (clear after each pass, one ``irq`` rise per pass, two passes
       close together)
   * - DR-10
     - high
     - A hard blockage over the 20 um east strip removes 3,900 um² of rows.
       The rest starts at 59% and reaches 68 to 81% after scan, tree and
       repair growth, and the pass-through's buffers are pushed out of the
       strip.
     - Only the 288 flops are fenced, and the strip's other rows stay open.
     - make floorplan-check (utilization and density at placement)
   * - DR-11
     - medium
     - M6 and M8 are both horizontal, so an M5/M6 and M8/M9 grid has no
       crossing between them. The mesh and the supply pins float, or stacked
       vias cut every M7 track under each M8 strap.
     - The M8 mesh reaches the M5 straps through narrow M7 straps or via
       stacks, clear of the pass-through pin columns.
     - make placed-checks (unconnected supplies). Sign-off's grid check
       passed on the layouts of runs r07 to r10, r14, r24 and r25. Its drop
       analysis failed on r07 (5.76%) and passed on r08 with a finer mesh
       (2.34% and 2.49%), on r09 after the ECO (2.34% and 2.48%), on r14
       (2.30% and 2.43%), on r24 (2.39% and 2.53%) and on r25 (2.33% and
       2.49%).
   * - DR-12
     - medium
     - A macro that just meets both port budgets of the pass-through leaves
       the four-high column almost nothing for the channel, the skew between
       instances and OCV.
     - Each half is held to a tighter budget inside the macro, derived in the
       specification, section "Pass-through".
     - make column-timing with the views of run r09's layout (after the
       ECO): the chain closes with 262.5 ps of setup at SS and 112.3 ps of
       hold at FF; with those of r14's, 268.1 ps and 117.6 ps. With the
       committed late and early views of r25's layout, whose late tables
       are timed at each load, over the 36.612 um channel of the integration
       notes, 268.5 ps and 126.4 ps.
   * - L-1
     - low
     - At a ``SKEW_DEPTH`` of 4, a credit round trip over 12 cycles stops
       intake below one triangle per three cycles.
     - Setup has a fixed latency that makes the loop exactly 12 cycles.
     - workload (triangle_interval_cycles at the built depth of 4)
   * - L-2
     - low
     - A near distance of 0, or a vertex at ±0 on the major axis, would take
       the reciprocal of zero. A vertex beyond 2^126 would lose its
       projection to a flushed reciprocal.
     - The near test is "at or behind", so such a vertex widens the face. The
       exponent difference is applied after the product.
     - directed, random (comparison with the model, large exponents
       included)
   * - L-3
     - low
     - A B response with an error goes unnoticed.
     - A sticky bit is set and the first failing address is kept.
     - exhaust and bus_errors (error injection)
   * - L-4
     - low
     - The end-of-pass flush costs one single-beat write per list with
       intake stopped.
     - None, the cost follows from one terminator per list and is stated in
       the specification.
     - workload (flush_cycles)
   * - L-5
     - low
     - SRAM inputs need hold buffers when their clock arrives late in the
       window. Port registers far from the mean arrival eat the port budgets.
       Views written with a driving cell on the clock add about 25 ps to every
       arc.
     - SRAM clock pins early in the window, port registers within 30 ps of
       the mean arrival, views written from an SDC without a driving cell on
       the clock.
     - r25: SRAM clock pins 40.5 to 69.0 ps ahead of the latest register at
       SS (make clock-report). Port registers within 30.3 ps of the mean
       arrival at SS (sign-off ``clocks``), 0.3 ps over the 30 ps, with the
       port budgets met (sign-off ``slack``). make views-check and make
       column-timing
   * - R2-1
     - high
     - Each configuration register crosses on its own. Software writes
       LIST_BASE and then POOL_BASE for the next pass, and the pass starts
       between the two transfers, so it runs with the new list region and the
       old pool.
     - The four registers cross as one set on a write of COMMIT, and
       CONFIG_PENDING shows when the set has arrived. The core copies the
       staged set into the active registers at the start of a pass.
     - status (COMMIT during a pass, COMMITs back to back), random (new set
       each pass)
   * - R2-2
     - medium
     - A core reset clears pass_count while the fabric holds 5, so the next
       snapshot sets PASS_DONE with no pass. Had the fabric held 1, the first
       pass after the reset would bring the count back to 1 and its
       completion would be lost. A fabric reset alone clears the stored counts
       and shows a false completion.
     - The first snapshot after a core reset carries a baseline flag, and it
       and the first snapshot after a fabric reset are stored without setting
       any status bit.
     - core_reset, fabric_reset, status
   * - R2-3
     - high
     - The fabric is reset while its request is already in the core's
       synchronizer. The payload register clears meanwhile, and the core
       captures a set that is partly or wholly zero. A core reset during a
       snapshot tears the counts the same way.
     - The payload register has no reset and its clock gate is not opened by
       reset, so it holds until any request in flight has been captured.
     - fabric_reset and core_reset (reset in each cycle of a configuration
       transfer), resets_together (across a snapshot)
   * - R2-4
     - medium
     - A COMMIT's address phase is accepted in the cycle before the fabric
       reset takes effect. Its data phase falls into the reset, the write is
       dropped, and the master sees OKAY.
     - A flop without reset tracks the data phase. A data phase that overlaps
       the fabric reset is ended after it with the two-cycle ERROR response,
       and ``ahb_hreadyout`` is 0 during the port reset.
     - fabric_reset (access overlapping the reset, access in the first cycle
       after it)
   * - R2-5
     - high
     - With the fix of DR-8, an asynchronously asserted reset drops
       ``vtx_ready`` or ``axi_bready`` at any point of the cycle. The running
       neighbour samples a ready that changes inside its setup window and may
       count a beat that the block did not take, and the path is not timed.
     - Reset assertion and release are both synchronous. The port reset
       asserts one edge before the logic reset and releases with it, so no
       output changes between edges.
     - core_reset, fabric_reset and resets_together (reset in each cycle of
       a transfer, no beat taken by logic in reset, none lost), make
       four-state
   * - R2-6
     - high
     - A core reset falls after the first beat of a triangle. The source goes
       on with the second beat, which intake takes as vertex 0, so each later
       triangle is built from the vertices of two.
     - A core reset discards the pass. Intake starts a triangle at the first
       beat after the reset, and the vertex source restarts at the first beat
       of a pass.
     - core_reset (reset between beats, source restarting)
   * - R3-1
     - medium
     - 700 triangles on columns 5 to 7 of row 2 of +Z, one beat per cycle,
       with the AXI slave always ready. Every 31 triangles the three lists
       reach entry 30 in consecutive cycles and each needs a chunk for its
       link. A face held one spare, and the allocator's registered grant
       replaced it two cycles after it was taken, so every 31st triangle
       took 7 cycles. In the lockstep run on the earlier write combiner the
       last 300 triangles took 3.133 cycles each (3.120 at ``SKEW_DEPTH``
       16), and 16 lists of -X lost 30 cycles each time they reached their
       link slots, 1.059 cycles per entry.
     - Each face holds up to three spare chunks, takes the oldest at a link
       and asks while its spares and the grant in flight are fewer than
       three, so it can take one chunk per cycle. The pool needs up to 18
       chunks more than the lists take, where it needed six.
     - lockstep (three lists of +Z, 16 lists of -X, 18 lists of -Y), random
       (third pass with a margin of 18 chunks), make model (message model
       with two spares and a grant in flight)
   * - R3-2
     - high
     - A pass completes and ``vtx_ready`` rises, or a B response with no
       write outstanding is handshaken, and ``core_rst_n`` falls d core
       cycles later for its minimum of 32, with the slave reset alongside.
       After the reset PASS_DONE or STRAY_RESPONSE reads 0 for most d up to
       15, although the event was counted (in the core_reset run d = 0 to 6
       and 9 for the completion, 0 to 5, 7 to 9 and 13 for the response).
       The snapshot in flight had been loaded before the event, the reset
       cleared the request and the counts, and the baseline that followed
       set no bit.
     - The snapshot loads only while the crossing is idle and the core is
       out of reset. At E4 the core records which counts differ from the
       snapshot, and the baseline after the reset carries these bits, which
       the fabric sets as status bits when it stores a core baseline.
     - core_reset (completion and stray response, core reset 0 to 40 cycles
       later), status (each event at every edge from E1 - 3 to E4),
       resets_together (core reset 0 to 29 cycles after a stray response)
   * - R3-3
     - medium
     - A pass that every face rejects completes between E1 and R4 of a
       fabric reset of 16 cycles, or a stray response is handshaken there.
       The first request after the reset carried a snapshot loaded before
       the event, the fabric stored it as its baseline, and the next snapshot
       set PASS_DONE or STRAY_RESPONSE after the reset, in the fabric_reset
       run for every event from E1 + 5 to R4 and for some earlier ones.
     - The fabric acknowledges the first request after its own reset without
       storing it, and stores the next snapshot, which the core loads after
       R4, as its baseline.
     - fabric_reset (a stray response at every second core edge from E1 - 2
       to R4 + 6 and at each core edge from R4 + 5 to R4 + 8 for resets at
       eight phases of the clocks, a completion between each two fabric edges
       from E1 to R4)
   * - R3-4
     - high
     - ``core_rst_n`` falls while the status request is high and already in
       the fabric's synchronizer. The reset made the crossing look idle, so
       the snapshot's clock gate opened at every edge of the logic reset from
       E5 on and loaded baseline 1 and counts of 0, and the fabric captured
       the snapshot during the reset (in the bus_errors run 313 ps after a
       load). A capture that mixes the old and the new snapshot sets
       PASS_DONE, BUS_ERROR or STRAY_RESPONSE for events that did not happen.
     - The snapshot loads only out of reset, and a core reset keeps a raised
       request until E7, so that the fabric samples it and takes the snapshot
       whole while it holds.
     - make snapshot-hold (a checker bound into ``status_sync`` fails any run
       of the testbench in which the snapshot changes while the request, the
       fabric's synchronizer, its acknowledge or the synchronized
       acknowledge is high; 105 core resets of the runs found the request in
       the fabric's synchronizer), make snapshot-hold-negative, core_reset
       (core reset 0 to 40 cycles after a stray response)
   * - R3-5
     - medium
     - 420 triangles, one beat per cycle, alternating between one with the
       vertices (10, 7, 7), (7, 10, 7) and (7, 7, 10) and its negative, at
       NEAR 0.01 with the AXI slave always ready. Each triangle covers a
       3 by 3 block in one corner of three faces, so the lists of all six
       faces reach their link slots together. The allocator granted one
       chunk per cycle over all faces, so once the 18 spares were taken each
       further link waited for a grant: 4.867 cycles per triangle over
       triangles 120 to 419 (1.081 cycles per entry per face) where one
       entry per face per cycle gives 4.5. With 16 lists per face (vertices
       at 10 and 6) and with 18 lists per face in turn the faces also fell
       below one entry per cycle. Once links no longer waited, the stream in
       turn (each face's triangle covering 6 by 3 tiles) still gave 3.044
       cycles per triangle against 3.0: a face frees a line only when its
       reader has read a closed line out, and the reader waits while its
       staging register is full. With the rollover waves of the six faces
       overlapping, the round-robin arbiter took each face's staged line
       about every sixth cycle, and the last rollovers of a wave found no
       free line. Corner pairs of (10, 3.46, 7.25), (5.93, 10, 5.45),
       (7.19, 2.96, 10) and its negative, with 18 lists on +X, -X, +Z and -Z
       and 16 on +Y and -Y, gave 9.0455 cycles per triangle against 9.0 in
       12 bursts of 60 (worst burst 9.1136) after the urgent flag below
       first stood: the last rollover of an 18-list wave found no free line
       while the reader was still one or two words into its fourth line.
       In turn from the first rollovers (each face's triangle on a 6 by 3
       block near its centre, 420 triangles, from triangle 120), the first
       wave of each pass that ran short of free lines stalled faces for a
       cycle, 3.0034 cycles per triangle at SKEW_DEPTH 4, because both flags
       rose an edge after a rollover had first found no free line.
     - The allocator grants every face that asks in the same cycle, from
       consecutive chunks in face order, and keeps the room left before
       POOL_LIMIT as a count, so each grant's exhausted flag comes from
       registers. The spare rule and the pool margin of 18 chunks stay.
       A line being read out is free for a rollover from the cycle after
       its first word is read, and while the reader holds a line that is
       already free a miss opens no line and takes a victim as if no line
       were free. Each
       write combiner flags itself urgent while one of its open lines is
       full at its next append, once it has been down to one free line with
       such a line in the pass, and blocked while such a line finds no free
       line, no miss is under way and its reader holds a line for the full
       staging register (neither while all its lines are open, nor in its
       terminators at the end of a pass); the evict arbiter takes staged lines round robin over the
       blocked faces first, then over the urgent ones. Afterwards no link
       waits for a chunk, and 9 and 16 lists per face from corner pairs, 18
       per face in turn, also from the first rollovers of a pass, and the
       uneven corner pairs in one stream and in bursts run at one entry per
       face per cycle (4.500, 8.000, 3.000 and 9.000 cycles per triangle at
       SKEW_DEPTH 4 and 16). Commits ce7c11a, 003285a, 44a847f, 9725c09,
       9690938, 4429875, bc399db and 8729d77.
     - lockstep (9 and 16 lists on each of six faces from corner pairs;
       four links of one face in five cycles on every face, for the order
       of the spares), lockstep_in_turn (18 lists on each of six faces in
       turn), lockstep_first_shortage (the same from the first rollovers of
       two passes), miss_during_eviction (misses on -Z between the
       evictions of a rollover wave), lockstep_bursts (the uneven corner pairs in one stream, in 12
       bursts of 60 and in 8 bursts of 200), make model (message model in
       which other faces take chunks before and while the even face's grant
       is in flight)
