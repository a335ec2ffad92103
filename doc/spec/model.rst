Replay model checks
-------------------

The replay rules of the ack side are checked by two Murphi models under Rumur. The message model
(``model/messages.m``) covers the sender, a lossy fabric and the receiver at the level of whole
packets and acks. The pipeline model (``model/pipeline.m``) covers the ack table and its users cycle
by cycle, and is run a second time at larger sizes (`Reduced run with a third record`_). All three
runs are made by ``make model`` on 4 threads, and each must finish within 300 s. A run that reports an
error, times out or cannot be built fails the target.

Each rule that the models needed and that the rest of this specification leaves open is stated in
`Rules fixed by the models`_. Every rule is part of the specification, and the RTL follows it.

Message model
~~~~~~~~~~~~~

The sender is reduced to its message behaviour. The packer opens a packet on a free entry at the
window head, takes records, closes the packet, writes the manifest word and sends the packet. The
scheduler picks the oldest replay-pending entry, reads, clears and retires it, reserves the replay's
entry in the same step, reads the manifest word and hands the records over one at a time. Acks clear
bitmap bits and push completion requests, and the completion unit reads the manifest word, completes
the records and frees their slots. The tail leaves the window when its bitmap is clear and it owes no
manifest read. A timeout can mark any live entry with records still unacknowledged at any time.

The fabric holds a few messages in any order. While it is lossy it can lose or duplicate any message,
and the receiver can acknowledge any subset of a packet's records, with or without a nack. One rule
turns the fabric lossless for good, after which the receiver acknowledges every record of every packet.
One core reset can happen at any time. It clears the sender, starts the quiet time, and marks the
messages still in the fabric as sent before the reset.

.. list-table:: Message model sizes
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ENTRIES
     - 2
     - ack-table entries
   * - PACKET_RECORDS
     - 2
     - records a packet
   * - RECORDS
     - 3
     - records from the host in all
   * - SLOTS
     - 2
     - store slots, so a slot is reused before the last record is read
   * - SEQS
     - 4
     - sequence numbers
   * - FABRIC
     - 2
     - messages in the fabric
   * - QUEUE
     - 2
     - completion requests
   * - RESETS
     - 1
     - core resets

The checks are:

- Ownership. Every record read from the host and not yet completed has exactly one owner: the open
  packet, one entry's bitmap, the scheduler's copy or one completion request. A completed or unread
  record has none.
- Data. A replay reads a slot that is in use and holds the record named by the manifest word.
- Exactly once and order. A completion is for a record that the receiver has received in the
  current reset period and that has not completed before. Its slot holds that record.
- Window. The reserved and live entries are exactly the window from the tail, each with its sequence
  number.
- Progress. From every reachable state, a state in which every record has been read and completed
  is reachable (the Rumur ``liveness`` property). Because the lossless rule is one way and every state
  is checked, this includes each state in which the fabric has just stopped losing, so everything still
  completes without further loss. The check is reachable quiescence, not completion under fairness,
  since Murphi has no fairness. A state with no rule enabled is also reported (stuck deadlock).

Pipeline model
~~~~~~~~~~~~~~

One rule firing is one clk_core cycle. The rule's parameters are the inputs of the cycle: an ack at
the port (for a live packet with any mask of its records and an optional nack, or for a sequence
number outside the window), a timeout mark, a fresh record, the packet's idle close and room in the
completion FIFO.

.. list-table:: Pipeline model state
   :header-rows: 1

   * - state
     - contents
   * - ack table
     - per entry: free, reserved or live, sequence number, bitmap, replay-pending
   * - window
     - tail sequence number and live count (reserved and live entries)
   * - ack path
     - port register, decode register (in-window and entry), table result register (cleared mask)
   * - places
     - free completion request places and the registered ack_ready
   * - completion
     - request queue, completion unit (request, manifest grant, two cycles of read, one completion a
       cycle), whether the sequence number computed at the grant was right
   * - scheduler
     - result cycle, drain, manifest read and hand-over, retired entry, copy of its bitmap, reserved
       replay entry and sequence number
   * - packer
     - source (fresh or replay), reserved entry, records taken
   * - manifest
     - one word per entry: record count, RSN and slot of each record, and the sequence number of the
       packet that wrote it
   * - store
     - slot in-use bits and the record each slot holds

The cycle applies these rules from the plan as given:

- The scheduler reads, clears and retires the picked entry in the table cycle of the pick and keeps
  the copy. With a free entry, the replay's entry is reserved in the same cycle.
- A tail pick in a full window (tail takeover) has a result cycle after the table cycle. The tail steps
  past the entry at the end of the result cycle, and the entry is reserved again for the replay at the
  head sequence number. The scheduler then drains, and its manifest read waits until the old entry owes
  no completion read.
- A completion read takes its sequence number from the window of its grant cycle, as the tail
  sequence number plus the offset of the entry from the tail entry. ENTRIES is subtracted for a read
  of the reused entry while the scheduler drains, because the tail has then passed the entry.
- Writers of one entry in one cycle are merged as retire, then ack, then replay-pending.
- A fresh packet is granted an entry only when the scheduler does not reserve in that cycle.
- The packer takes no fresh record while the replay is being handed over and closes an open fresh
  packet in the cycle the first replay record is offered. The replay packet closes after its last record.
- The manifest port serves the packer's write, then the replay read, then the completion read. Read
  data is that of the grant cycle and arrives two cycles later.
- An entry leaves the window only after every manifest read it owes has been granted.
- An ack takes a completion place when it is in the port register. ack_ready is registered and high
  only while at least two places remain after that cycle.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ENTRIES
     - 2
     - ack-table entries
   * - PACKET_RECORDS
     - 2
     - records a packet
   * - RECORDS
     - 2
     - record sequence numbers in use at once (they wrap, so traffic never ends), 3 in the reduced run
   * - SLOTS
     - 2
     - store slots, 3 in the reduced run
   * - SEQS
     - 4
     - sequence numbers
   * - QUEUE
     - 3
     - completion request queue, with SPARE = 2 places kept by ack_ready, 2 in the reduced run
   * - RESETS
     - 0
     - core resets (1 adds the reset and a quiet time of QUIET = 2 cycles)

A ghost generation bit per entry, copied into every ack, request and manifest word, shows when one of
them reaches a later packet in the same entry. The checks are ownership as in the message model (with
the result register and the completion unit as owners), that no ack clears bits of a later packet in
its entry, that the completion unit and the replay read the word of their own packet, that no manifest
word is rewritten while a read of it is owed, that the replay and the completion find each record in
its slot, that each record completes once, that every completion carries the sequence number of the
packet whose word it read, that the request queue never overflows and no ack enters without a place,
that the places count the acks in flight plus the queue, and that every record present can still
complete (``liveness``).

Reduced run with a third record
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At the default sizes the tail never owes a completion read when it is taken over. It would have to
hold two records, one of them acknowledged and not yet read, while a later packet fills the window,
and that packet needs a third record and slot. The drain and a completion read granted in the pick's
result cycle are therefore checked by a second run, ``make model-pipeline-reuse``, with RECORDS = 3,
SLOTS = 3 and QUEUE = 2.

This state space has 1.9 million states. The liveness proof of a state space this large does not
finish within the time limit, and with QUEUE = 3 the exploration alone had not finished after 3.2
million states. The run therefore sets PROGRESS = 0 and leaves out the check that every record can
still complete. Every other check is made. QUEUE = 2 holds the acks between the port register and the
completion unit to two, so traffic that needs three acks in flight is covered only by the default run.

Rules fixed by the models
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - When an ack leaves an entry's bitmap clear, the same merge clears its replay-pending flag. The
       scheduler picks only an entry with replay-pending set and a bitmap that is not clear.
     - a replay packet holds 1 to 8 records, so an empty pick would reserve an entry for nothing
   * - A timeout marks an entry only when its merged bitmap is not clear.
     - same as above
   * - With a full window, a pick of the tail passes the tail's own entry to the replay at the end of
       the pick's result cycle (tail takeover, see `Counterexamples`_). The replay's manifest read waits
       until the entry owes no completion read.
     - the tail owes its replay read, so it cannot leave before the pick
   * - The manifest reads an entry owes include the table's result register, the request queue, the
       completion unit's request until its grant and the scheduler's read until its grant.
     - see `Counterexamples`_
   * - A replay packet's record i is the i-th still unacknowledged record of the retired packet, in
       record order, with its RSN offset and slot copied from the retired packet's manifest word.
     - the bitmap of the replay packet then covers records 0 to n-1
   * - An ack for an entry that is reserved but not yet closed clears nothing and is dropped.
     - its bitmap is clear until the close write
   * - A completion place is returned in the table cycle of an ack that clears nothing, and when the
       completion unit pops the ack's request.
     - the count must equal the acks in flight plus the queue; one spare place is not enough (the
       ``ack_spare`` variant overflows)
   * - The sequence number of a completion read of the reused entry is taken one window back only while
       the scheduler drains, not in the pick's result cycle.
     - the tail steps at the end of the result cycle (see `Counterexamples`_)
   * - Nothing of a packet is delivered after the packet 65,536 sequence numbers later has opened.
     - otherwise a late ack aliases a live packet; this is a requirement on the fabric
   * - Every packet sent and every ack returned before a core reset is delivered or dropped before the
       quiet time (QUIET_CYCLES = 1024) ends.
     - see `Counterexamples`_; this is a requirement on the fabric

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample is kept as a variant that restores the rule as it was first written. Each variant
is one constant in its model (with the sizes of the reduced run where it needs them), and ``make -C
model model-counterexamples`` runs all of them and passes only if each stops on its error.

.. list-table::
   :header-rows: 1

   * - variant
     - model and constant
     - error
     - testbench case
   * - ``tail_takeover``
     - message, TAIL_TAKEOVER = 0
     - stuck deadlock
     - ``replay_window_full_tail_lost``
   * - ``owed_result``
     - pipeline, OWED_INCLUDES_RESULT = 0
     - completion under a wrong sequence number
     - ``entry_reuse_owed_read``
   * - ``quiet_fabric``
     - message, QUIET_COVERS_FABRIC = 0
     - record completed before it was received
     - ``reset_quiet_old_ack``
   * - ``ack_spare``
     - pipeline, SPARE = 1
     - ack accepted without a place
     - ``ack_ready_two_places``
   * - ``reuse_sequence``
     - pipeline, DRAIN_IN_PICK_CYCLE = 1, RECORDS = 3, SLOTS = 3, QUEUE = 2
     - completion under a wrong sequence number
     - ``read_at_reuse_pick``

The ``ack_spare`` variant is not a fault of the plan. It shows that the place count is checked and that
two spare places are needed.

Full window with the tail lost
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The plan lets the scheduler pick the tail at any time because retiring it frees an entry, but the
tail leaves the window only after its manifest reads, and one of them is the replay read that follows
the pick. The model stops after these steps:

#. Sequence number 0 (record 0) opens in entry 0, closes and is sent.
#. The receiver loses record 0 and returns a nack with an empty mask.
#. Sequence number 1 (record 1) opens in entry 1 and is sent. The window is full.
#. A timeout marks entry 0 replay-pending.
#. Sequence number 1 is acknowledged and record 1 completes. Entry 1 is clear but is not the tail, so
   it stays in the window.
#. The nack for sequence number 0 arrives.

The scheduler cannot reserve an entry for the replay, the tail cannot leave, and the packer cannot
open a packet. Nothing else can happen, and record 0 is never replayed.

The fix is the tail takeover. When the window is full and the oldest replay-pending entry is the tail,
the pick retires the tail, advances the tail by one, and reserves the same entry for the replay at the
head sequence number. In the message model the pick waits while the tail owes a completion read. The
RTL and the pipeline model pick at once, step the tail at the end of the pick's result cycle and hold
the replay's manifest read until those completion reads are granted. The replay's manifest read of the
entry is always granted before the replay packet's close writes it, because the close follows the last
record, which comes from that read. Acks for the old sequence number are outside the window once the
tail has stepped. The testbench case runs ENTRIES = 160 with one-record packets and a full window,
loses the tail, acknowledges a later packet, and checks that the tail is replayed under its own entry
and every record completes.

Entry reused before its completion read
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The plan's owed-read test looked at the request queue and the manifest users, but a request is in the
table's result register for one cycle before it reaches the queue. The model stops after these cycles:

#. Cycle n: the ack for the last record of the tail packet (sequence number 1, entry 1) is applied.
   The bitmap becomes clear, and the cleared mask is in the result register.
#. Cycle n+1: the tail owes nothing that the queue or the completion unit shows, so it leaves. In the
   same cycle the packer's fresh open reserves entry 1 for sequence number 3, and the request moves
   into the queue.
#. Cycle n+2: the fresh packet closes. Its manifest write has the highest priority and replaces
   entry 1's word while the request for it is still waiting behind the completion unit.

The completion would give the RSN of the new packet's record and free its slot. The fix counts every
register between the table cycle and the manifest grant in the owed-read test of the tail: the result
register, the request queue, and the completion unit's request until its read is granted. The testbench
case acknowledges the last record of the tail packet while the completion unit is busy, with IDLE_CLOSE
= 0 and a record waiting so that a fresh packet opens at once, and checks every completion's RSN and
every freed slot.

Since the model carries the completion's sequence number, the variant now stops on a shorter trace,
before any rewrite. The tail leaves one cycle after the ack, and the completion read granted later maps
the entry from the new tail, one window after its packet (sequence number 2 instead of 0).

Completion read in the reuse pick's result cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The completion unit first took the reused entry one window back from the pick's result cycle on. The
tail steps only at the end of that cycle, so a completion read of the old tail granted in it maps the
entry to offset 0 from the tail, which is already right. The model (reduced sizes) stops after these
cycles:

#. Sequence number 0 opens in entry 0 with records 0 and 1 and closes. Record 0 is acknowledged.
#. Cycle n: the ack's request is in the result register, a timeout marks entry 0 replay-pending, and
   sequence number 1 opens in entry 1 with record 2. The window is full.
#. Cycle n+1: the completion unit pops the request, and the scheduler retires the tail for a takeover.
#. Cycle n+2, the pick's result cycle: the completion read of entry 0 is granted. The tail is still
   sequence number 0, but ENTRIES is subtracted, which gives 2. The tail steps at the end of the cycle.
#. Cycle n+5: record 0 completes under sequence number 2.

The fix takes the entry one window back only while the scheduler drains, from the cycle after the
result cycle. A read in the drain finds the entry at offset ENTRIES - 1 from the new tail, and
subtracting ENTRIES gives the old number. The testbench case nacks the tail of a full window and
acknowledges one of its records at twelve different delays, so that a completion read of the tail is
granted in the result cycle of its reuse pick, and checks the sequence number of every completion.

Old ack after a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^

Sequence numbers and RSNs start again from 0 after a core reset, and the ack carries nothing that tells
the two periods apart. The model stops after these steps:

#. Record 0 is sent as sequence number 0. The receiver gets it and returns an ack.
#. The core is reset while the ack is in the fabric.
#. The quiet time ends with the ack still in the fabric.
#. The new record 0 is sent as sequence number 0 in entry 0.
#. The old ack arrives, falls inside the window and clears the new record's bit.

The new record 0 completes although the receiver never got it. The RTL cannot detect this, so the
fix is a requirement on the fabric: every packet and ack of the period before a core reset is delivered
or dropped before the quiet time ends. The testbench's fabric model asserts this bound, and the
testbench case returns old acks throughout the quiet time and checks that none of them completes a
record or is counted as anything but dropped.

Acks racing the replay hand-over, and a fresh packet taking the entry a replay depends on (with a
full window and a burst loss), were tried in both models and found no fault under the plan's rules.
The testbench still runs them as ``replay_ack_race`` (an ack in the cycle of the pick and during the
hand-over) and ``replay_fresh_entry_race`` (a replay pick and a fresh open in the same cycle with one
entry free).

Run times
~~~~~~~~~

Runs on 4 threads, with the verifier compiled by ``cc -O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - ``messages``
     - 3,075,994
     - 107 s
     - no error
   * - ``pipeline``
     - 294,276
     - 110 s
     - no error
   * - ``pipeline_reuse``
     - 1,873,815
     - 105 s
     - no error (no progress check)
   * - each variant
     - 1,000 to 40,000
     - under 3 s
     - its error

The states a variant explores before its error vary with the order of the threads. Most of the
``messages`` and ``pipeline`` runs is spent proving the liveness property after the state space is
explored.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Neither model has flits, the CRC, the rotator, egress credits, the store banks and write queue, the
ingress FIFO, the hif side, the ring or the registers. Timers are nondeterministic: a timeout, an idle
close and room in the completion FIFO can happen in any cycle, so no TIMEOUT, TICK_DIV or IDLE_CLOSE
value is checked. The send tick and the timeout scan are reduced to that mark.

The sizes are far below the design's. ENTRIES is 2, a packet holds 2 records, and sequence numbers wrap
at 4, with the aliasing bound above standing in for 16 bits. The completion request queue holds 2
(message model) or 3 (pipeline model, 2 in the reduced run) requests instead of 16, with the same two
spare places. Rules that depend on ENTRIES being large, such as the window mapping at ENTRIES = 160
(offset from the tail), are reduced to the entry being the sequence number modulo ENTRIES.

The pipeline model's acks are never lost, so it shows no deadlock of the kind in `Full window with
the tail lost`_, which the message model covers. Its store read for the hand-over is folded into the
cycle the packer takes the record, and its ack path has one decode stage and one result stage, which
may be shorter than the RTL's. A longer ack path needs the owed-read test to cover each added stage.
Only a tail takeover has a result cycle in the pipeline model. A pick with a free entry reserves the
replay's entry in its table cycle, one cycle before the RTL does.

The pipeline model is run without a core reset (RESETS = 0). With the reset, three RSNs and a queue of
four it did not finish within the time limit, and RESETS = 1 has not been run at the present sizes.
The quiet time with old acks is therefore checked only in the message model, which has no cycle
timing.
