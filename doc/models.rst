Protocol models
===============

The ordering and replay rules of the miss handling are checked by two Murphi
models in ``model/``, explored exhaustively by the rumur model checker.
``lsu_messages.m`` holds the miss table, the refill and write-back engine and
the AXI4 channels as messages. ``lsu_pipeline.m`` holds the access pipeline
cycle by cycle from S0 to S4 with the store buffer, the miss table, the tags,
the dirty-pending bits, the protections and the fetch port. Both models are
written at the smallest size at which requests collide: two threads, one set of
two ways, two or three lines and one data bit per line.

``make model`` runs ``model/run.sh``, which builds every run into
``build/model/`` (rumur with two threads, C compiled with ``-O2 -mcx16``),
prints the state count, time and verdict of each run and fails when a run times
out after five minutes or gives another verdict than expected. The runs are not
part of CI.


Message model
-------------

Each thread issues one load or store at a time with a nondeterministic line and
value. A lookup is atomic. It hits, joins a fill of the same line, allocates an
entry with a nondeterministically chosen eligible victim, or waits because no
way is eligible. A hit on a way reserved by a fill counts as a miss that waits
on that fill. Each thread has one committed store, which drains into its way in
a step of its own.

The victim step reads a dirty victim into the write-back, invalidates the victim
way in every case and moves the entry on. The read address is issued only when
no write-back of the same line waits for its B response. The interconnect holds
AR, R, AW, W and B per ID. The slave answers any outstanding ID in any order,
interleaves R beats across IDs, keeps the beats of one ID in order and may
answer either read beat or the B response with SLVERR. The line's data travels
on beat 0 and the tag is written with beat 1. A read beat or B response that
the entry state does not expect is an error. An optional run resets the core
together with the interconnect at any step.


Pipeline model
--------------

One rule is one ``clk_core`` cycle. It takes the core's request of that cycle
(none, a load or store per line, or a fence) and at most one AXI4 event (an R
beat or a write response of some ID). The core presents requests only for the
thread sent on ``fe_restart_valid``, keeps presenting for a flushed thread until
the edge at which it sees ``fe_flush_valid`` and presents the missed access
first after a restart. Stores always write the inverse of the current value, so
every drain changes the line.

A load reads the data of both ways at the end of S1 and takes forwarded data
from its thread's buffer entries and the older stores in S2 and S3. S3 compares
against the tags as they stand after the previous edge, which is what the RTL's
read-through of a tag write in the lookup's slot and its one-cycle hold of a tag
write in the next slot deliver. S3 commits a store hit to the
buffer, sets the dirty-pending bit of a clean line, completes a fence with an
empty buffer, and otherwise switches the thread out with a flush. The S1 slot
is shared by the access, the engine (beat writes, victim read and invalidation),
a drain and the dirty-pending writes as the specification states.


Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - ownership
     - A line is valid in at most one way. A valid line has no write-back
       waiting for B and is not being fetched. One fill per line. A committed
       store's way holds its line and is not reserved by a fill.
   * - data
     - A valid way holds the line's last drained value. A clean way equals
       memory. A line that is neither cached nor being written back equals the
       last drained value in memory. A load returns the youngest older store of
       its own thread, or else the last drained value at its read.
   * - order
     - No operation of a thread acts (response, commit, miss) after an older
       operation of that thread missed and before the restart. The first
       accepted request after a restart is the missed access. Messages arrive
       only in states that expect them.
   * - progress
     - Every waiting thread can always be made ready again, and every fill can
       always end (rumur liveness, checked from every reachable state). In the
       message model an entry's owner waits on it, so the first implies the
       second. An
       access reissued after a successful fill of its line hits. No state is
       stuck or only loops back to itself (rumur deadlock check).


Results
-------

Runs of ``model/run.sh``. Times are wall-clock with two threads and vary with
the load of the machine.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 10 16

   * - Run
     - Size and settings
     - States
     - Time (s)
     - Verdict
   * - messages
     - 2 lines, SLVERR on beats and B
     - 1,054,941
     - 48
     - pass
   * - messages_three_lines
     - 3 lines, no errors, stores invert the value, thread 1 loads only
     - 1,248,739
     - 61
     - pass
   * - messages_reset
     - 2 lines, reset of core and interconnect
     - 1,055,340
     - 42
     - pass
   * - pipeline_main
     - 2 lines, buffer depth 1, no errors
     - 77,994
     - 8
     - pass
   * - pipeline_errors
     - as main, SLVERR on read beats, thread 1 loads only
     - 713,078
     - 130
     - pass
   * - pipeline_three_lines
     - 3 lines, thread 1 loads only, one access in flight
     - 1,263,856
     - 139
     - pass
   * - pipeline_depth_two
     - buffer depth 2, thread 1 loads only
     - 502,992
     - 89
     - pass

Each run below removes one rule of the specification and must fail. They show
that the checks catch the fault each rule prevents.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Rule removed
     - First violation
   * - messages_no_read_hold
     - read of a line waits for the B response of its write-back
     - cached line has a write-back
   * - messages_clean_victim_kept
     - every victim is invalidated before the read address
     - cached data not current
   * - messages_no_protection
     - a filled way is kept until its waiting threads reissue
     - refilled access missed
   * - messages_reset_core_only
     - the interconnect is reset with the core
     - unexpected read data
   * - pipeline_no_fill_data
     - second beat's data held with its tag write (decided below)
     - load returns a stale value
   * - pipeline_joiner_not_woken
     - a thread joining a fill that ends at the same edge is woken
     - waiting thread never made ready
   * - pipeline_ready_in_flush
     - a thread is made ready only after its flush window
     - operation of a discarded path acts
   * - pipeline_no_read_hold
     - read of a line waits for the B response of its write-back
     - cached line has a write-back
   * - pipeline_no_protection
     - a filled way is kept until its waiting threads reissue
     - refilled access missed


Rules decided for the models
----------------------------

The specification leaves the following open. The models use these rules, and
the RTL must follow them.

- The engine gets its S1 slots as bubbles. ``ex_req_ready`` is low after any
  edge at which a refill beat is held or a victim read is due, so the slot two
  cycles later is free. One beat register serves all fills and ``m_axi_rready``
  is low while it is full.
- The second read beat's data is held with its tag write. A load that hits the
  way just written through the held tag takes the held data, because its own
  read of that bank happened before the write (counterexample 1).
- A lookup counts the thread's own protections. If that leaves no eligible
  way, the thread waits, and the end of its own protection at the same edge
  wakes it (counterexample 2).
- Any wake-up event (a fill ending, a protection ending, a drain) also applies
  to a thread switched out by S3 at the same edge, whether it joined the fill
  or found no eligible way.
- A thread is made ready no earlier than the second edge after its miss left
  S3, so that the request accepted at the edge after the flush pulse is still
  discarded. "Made ready at once" for a joined fill means at that edge.
- When no thread runs, the ready thread after the last restarted one is
  restarted. A ready thread otherwise waits until the running thread switches
  out, since nothing else ends a thread's turn (counterexample 3).
- ``ex_req_ready`` is low when the committed stores of the thread on the fetch
  port plus its stores in S0 to S3 fill its buffer.
- A victim waits while its thread's previous write-back waits for B, so each
  AXI4 ID has at most one write and one read outstanding.
- A failed fill is reported on the reissued access of each waiting thread,
  whether or not the line is present by then.
- After a write-back answered with SLVERR the line holds memory's old value. The
  models take that value as the line's last value.
- A dirty-pending bit left on a victim after its invalidation is written into
  the invalid tag word in the next free slot. It has no effect, since a victim
  is written back only when it is valid.

The RTL keeps the outcome of these rules but reaches four of them by other
means:

- Slots. The engine shares slots with lookups where the macros allow, and
  ``ex_req_ready`` falls for one cycle only after background work has waited
  six cycles (*uvira-lsu specification*, section Slots).
- Data of the second beat. The hold register carries the tag word only. Instead
  of holding the data, the RTL never grants refill beat 1 in the slot of a
  bank-1 load, nor in the slot right after a bank-1 load of the same set, so a
  load that sees the new tag through the bypass has read the new data.
- Store-buffer room. ``ex_req_ready`` falls when any thread's committed entries,
  its stores in S1 to S3 and up to two more accepted stores, less the drains of
  their own slots, could exceed its entries at S3.
- Dirty-pending bits of a victim. The victim invalidation clears the line's
  flop and removes it from the dirty-bit queue, so nothing is written into the
  invalid word.


Counterexamples
---------------

Edges are numbered from the first acceptance.

1. **Load hits a fill through the held tag with old data** (pipeline model, rules
   as first written). Thread 0 loads line A at edge 1 and misses at edge 4. Way
   0 is invalidated at edge 5, the read address goes out at edge 6, beat 0
   arrives at edge 7 and is written at edge 8. Thread 1 loads A at edge 9 and
   reads the data macros at edge 10, when beat 1 arrives. Beat 1 and the tag
   are written at edge 11. In S3, thread 1 hits way 0 through the held tag and
   returns the data read at edge 10, which is not A's. The held write now
   carries the beat's data and the load takes it.
2. **Victim with a committed store chosen** (message model, rules as first
   written). Thread 1 holds a committed store to B in way 0 and waits for the
   fill of C into way 1, because way 1 was reserved when it loaded A. The fill
   protects way 1 for thread 1. Its reissued load of A misses. With its own
   protection cleared before the victim choice, no way was eligible before the
   lookup but way 0 was taken, evicting the line of a committed store. The
   lookup now counts its own protection, and the thread waits and is woken by
   the end of that protection.
3. **Ready thread never restarted** (pipeline model). With both lines cached,
   thread 0 hits forever and thread 1 stays ready without running. This is the
   intended policy, so the progress property was set to "every waiting thread
   can be made ready" and the policy is stated above.


What the models leave out
-------------------------

- One set, two ways, two threads, one data bit per line and one data bank in
  the pipeline model. Round-robin drain and restart order is modelled, tree
  pseudo-LRU is replaced by any eligible way.
- Tag parity errors, error injection, DECERR (handled as SLVERR), MBIST, the
  tag sweep and the register port.
- Byte and half-word stores and partial forwarding. A word is one value.
- ``ex_rsp_ready`` low. The response port is always ready, so the response is
  fixed in S3 and S4 holds no state of its own.
- More than one AXI4 event per cycle in the pipeline model. AW, W and B are
  folded into one write event there, and the read address is accepted with the
  first beat.
- The overflow store-buffer entry shared by all threads at ``SB_DEPTH`` 2. The
  pipeline model runs depths 1 and 2 per thread.
- In the pipeline runs marked so, thread 1 issues no stores (errors, depth 2
  and three lines) and only one access is in flight (three lines), because the
  full configurations ran past five minutes. A thread waiting for an eligible
  way is reached only in the message model with three lines. The same-edge wake
  of such a thread is therefore checked in the message model only, where a
  lookup and its wake-up are one step.
- The reset of the core is modelled in the message model only.
