ailanthus-qarb specification
============================

ailanthus-qarb is the command arbiter in the front end of the desktop GPU. Command fetch sends it a 64-bit command stream and a 32-bit doorbell stream on the fabric clock. The block keeps the pending packets of every hardware queue in that queue's own state bank, picks one queue per cycle for each consumer, and sends packets and context state to the geometry front end on the graphics port and to the compute dispatcher on the compute port. It is built on ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as one flat level. The top module is ``qarb``. The released level ``qarb`` has 8 queues and 16 SRAM macros, and the derivative ``qarb16`` has the planned 16 queues and 24 SRAM macros (section Parameter).

Ports, registers and the outcome of every case in which requests meet are given in the interface description (ailanthus-qarb interface, all sections). This document gives the structure, the packet formats, the clocking and resets, the floorplan and the sizes derived from them.

Parameter
---------

``NUM_QUEUES`` sets the number of hardware queues. It may lie between 8 and 20. The plan is 16, and the block is built at 8, the setting whose placed instance count comes nearest the planned 78,000 (section Sizes). The top takes its default from the define ``QARB_NUM_QUEUES``, which each level's design description sets once, and the reference model and the testbench take their queue count from the same define. No parameter is overridden anywhere.

=========  ===========================  ===========================  ================================
Level      Design description           ``QARB_NUM_QUEUES``          Build
=========  ===========================  ===========================  ================================
qarb       ``design.json``              8                            ``make``, into ``build/flow``
qarb16     ``designs/qarb16.json``      16                           ``make LEVEL=qarb16``, into
                                                                     ``build/qarb16``
=========  ===========================  ===========================  ================================

Queues 0 and 1 are graphics queues and serve the graphics port. All other queues are compute queues and serve the compute port. The queue number is 5 bits wide at every setting. State banks, head buffers, clock gates and arbiter widths follow the parameter. Per-port throughput does not depend on it.

Main figures
------------

=====================================  ==========================  ==========================================
Figure                                 Target                      Where it is measured
=====================================  ==========================  ==========================================
Sustained ingress rate                 1 command per fabric cycle  ``workload`` run, commands_per_kilocycle >= 1000
Context load on a port                 32 beats in 32 core cycles  every run, context_load_cycles <= 32
Idle cycles at a boundary switch       at most 2                   every run, switch_idle_cycles <= 2
Grant to first beat, no contention     at most 4 core cycles       the port pipeline, by construction
Core clock                             0.909 ns at SS              sign-off timing, both modes
Core insertion delay, skew             380 ps, 60 ps               the project's clock-tree script
=====================================  ==========================  ==========================================

Packets
=======

A packet is a header word followed by its payload words. Every word on ``cmd_data`` is 64 bits.

Header word
-----------

=======  ============  ===============================================================
Bits     Field         Meaning
=======  ============  ===============================================================
4:0      queue         Target queue. A value of ``NUM_QUEUES`` or more is an error (reserved type)
7:5      type          0 command, 1 context write, 2 context load, 3 configuration,
                       4 status request, 5 to 7 reserved
9:8      length        Payload words of a command packet, 0 to 3. Ignored for other types
10       boundary      Last packet of a draw (graphics) or a dispatch (compute)
12:11    context       Context number of a context write or load
13       flag          Last use (context load) or enable (configuration)
15:14    priority      Configuration only. 3 is the highest
23:16    slice         Configuration only. Time slice in core cycles
63:24    opaque        Carried to the output port unchanged in a command packet
=======  ============  ===============================================================

The payload length of each type is fixed by the type and, for a command, by the length field:

=================  ===============  =======================================================
Type               Payload words    Goes to
=================  ===============  =======================================================
command            0 to 3           the queue's ring, then one beat on the queue's port
context write      128              the context store (1 KB of state), never to a ring
context load       0                the queue's ring, then 32 beats of state on the port
configuration      0                the queue's enable, priority and slice registers
status request     0                one status packet on the queue's port, or merged into
                                    one of the same queue that is still waiting (section
                                    Status packet)
reserved (5 to 7)  0                dropped and reported
=================  ===============  =======================================================

A header whose queue is ``NUM_QUEUES`` or more is one word, whatever its type and length field, so the words that follow it are taken as headers.

Only command and context load packets, the ring packets, take part in draws and dispatches. The boundary flag of the other types is ignored, and they may arrive for any queue at any time.

No-interleaving rule
--------------------

Command fetch sends each queue's draw or dispatch without interleaving. Once a ring packet without the boundary flag has been sent for a queue, no ring packet for another queue may be sent until that queue's boundary packet. A ring packet that breaks the rule is still written to its ring and is reported by an error packet (code 1). The rule is what keeps the full-ring hold free of deadlock: the queue that owns a port always has its boundary packet ahead of any header that waits for room.

Doorbell word
-------------

========  =========  ====================================================
Bits      Field      Meaning
========  =========  ====================================================
4:0       queue      Queue whose doorbell is rung
11:5      row        Ring row just past the last word covered, 0 to 119
12        wrap       Wrap bit of that position
31:13     reserved   Ignored
========  =========  ====================================================

A ring position is the pair (wrap, row) and counts 0 to 239 as ``wrap * 120 + row``. Two positions with the same row and different wrap bits mark a full ring, equal positions an empty one. A doorbell with a row of 120 or more is dropped and reported (code 6). Command fetch numbers each queue's positions from 0 after any reset of the block (see Resets), and the block adds that queue's doorbell base to every doorbell. A packet becomes eligible for scheduling once all its words are written and the queue's doorbell position has passed its last word, so a doorbell that arrives ahead of its commands waits for them.

The queue compares its doorbell pointer with the position of the packet at its head, modulo 240, so a doorbell is read correctly only while it lies less than 240 positions past that packet. Counting from the first word of that packet, up to 137 words of the queue can have been sent: 120 in the ring, 8 in the head buffer or on their way to it from the state bank, 8 in the command FIFO and 1 held by decode. Words on the ring write bus are already counted in the ring, because decode judges room by its own copy of the write pointer. A doorbell may therefore lie at most 239 - 137 = 102 positions past the position just after the last word sent to its queue, and a doorbell behind the previous one would be read as far ahead. These limits are stated for command fetch in the interface description (ailanthus-qarb interface, section Normal operation).

Retire token
------------

=======  ==========  ============================================
Bits     Field       Meaning
=======  ==========  ============================================
4:0      slot        Physical context slot, 0 to 31
7:5      generation  Core-reset generation when the load was sent
12:8     queue       Queue of the load
14:13    context     Context number of the load
15       reserved    0
=======  ==========  ============================================

The block sends a token with the last beat of every context load, and the shader engines return it unchanged on ``retire_token`` when the work that used the state has retired.

Output beat
-----------

Each port carries one 256-bit beat per core cycle with its sideband.

========================  ====================================================================
Kind (``*_kind``)         Data
========================  ====================================================================
0 command                 Word 0 (bits 63:0) is the header as received, words 1 to 3 hold the
                          payload words in order. Unused words are zero
1 context state           32 beats, beat *i* holding payload words 4\ *i* to 4\ *i*\ +3 of the
                          context write that filled the slot, word 4\ *i* in bits 63:0
2 status                  One status packet (see below)
3 error                   One error packet (see below)
========================  ====================================================================

``*_queue`` gives the queue concerned. ``*_boundary`` is set on a command beat whose header has the boundary flag, on the last beat of a context load whose header has it, on the error beat that replaces an unmapped load with the flag, and on an abort beat. ``*_last`` is set on the 32nd beat of a context load, which also carries the retire token on ``*_token``. ``*_token`` is zero on every other beat.

Status packet
-------------

======  ======  ====================================================
Word    Bits    Field
======  ======  ====================================================
0       4:0     queue
0       7:5     4
0       8       enable
0       10:9    priority
0       18:11   time slice
1       7:0     write pointer (position)
1       15:8    doorbell pointer (position, base added)
1       23:16   read pointer (position)
1       27:24   words in the head buffer
1       35:28   doorbell base (position)
2       15:0    words dropped while disabled, saturating
2       31:16   errors reported for this queue, saturating
3       5:0     free context slots
3       8:6     generation
======  ======  ====================================================

Each pointer field holds a position as the doorbell word does, the row in its low seven bits and the wrap bit above them. All other bits are zero. The read pointer passes a word when its refill from the state bank starts, and the head-buffer count takes the word two cycles later, so the read pointer less the count can lie up to two positions past the start of the packet at the head. Words dropped while the queue is disabled are counted one at a time as decode drops them, and the words of a dropped packet that a fabric reset cuts short stay counted.

Decode hands a status request to the status unit in the core cycle after the one in which it takes the header word, the request cycle, and the queue's request bit is set at the end of that cycle. In any cycle in which no error packet waits for the port and the port's packet register is empty or its packet is being taken, the status unit picks the lowest-numbered queue of the port whose bit is set. The fields are sampled in the pick cycle, the packet is formed in the register at its end, and the bit is cleared. The port arbiter grants the packet while no draw or dispatch is open on the port, at the earliest in the cycle after the pick. The final crossbar stage takes it two cycles after the grant at the earliest, later while that stage is busy. The beat is on the port's valid two cycles after it is taken, or later while beats ahead of it wait in the output port. Counting the cycle in which decode takes the header as cycle 0, the request cycle is cycle 1, and at the earliest the pick is in cycle 2, the grant in cycle 3, the take by the final stage in cycle 5 and the beat on valid from cycle 7.

A status packet is still waiting from the cycle after the request cycle of the request that starts it up to the cycle before the one in which the final stage takes it. A request that finds its queue's packet still waiting is merged into it. The status unit judges each request in its request cycle:

==============================================  ==========================================================
Queue's status in the request cycle             Request
==============================================  ==========================================================
Request bit set, queue not picked               Merged. The bit stays set
Queue picked                                    Merged, since the fields are sampled in this cycle
Status packet in the register, not granted      Merged. The fields keep the values of the pick
Status packet granted, not taken in this cycle  Merged. The fields keep the values of the pick
Packet taken in this cycle                      A new packet. The bit is set, and the queue can be
                                                picked from the next cycle
No bit set and no packet in the register        A new packet
==============================================  ==========================================================

A queue never has its bit set while its packet is in the register, so at most one status packet of a queue waits at a time, and each packet answers a run of consecutive requests of its queue.

Error packet
------------

Word 0 holds the queue in bits 4:0, the value 7 in bits 7:5 and the error code in bits 15:8. Word 1 holds the word that caused the error (a header, a doorbell word or a token, zero-extended). Words 2 and 3 are zero.

=====  =============================  ======================================================
Code   Name                           Raised when
=====  =============================  ======================================================
1      interleave                     a ring packet breaks the no-interleaving rule
3      no slot                        a context write is dropped for want of a slot
4      bad token                      a token names a slot with no load in flight
5      stale token                    a token carries another generation
6      bad doorbell                   a doorbell row is 120 or more
7      reserved type                  a header has a reserved type or a queue out of range
8      unmapped load                  a context load names a pair with no slot
9      abort                          a fabric reset cut a draw or dispatch short
=====  =============================  ======================================================

Error packets go to the port of the queue that they name, and a queue number out of range goes to the compute port. Token errors always go to the compute port, whichever queue the token names, and carry the token's queue field as their queue. Each port holds up to four error packets, the one in its packet register included, and forms them into that register ahead of status packets. An error that finds the port full is dropped but still counted in the queue's status. Word 1 of an error beat for code 8 or 9 is the ring word as stored. An unmapped load's ring word has bits 21:16 zero, and an abort word holds the queue in bits 4:0, the value 5 in bits 7:5, the boundary flag in bit 10 and zeros elsewhere.

Units and pipeline
==================

.. code-block:: text

   west strip            band between the macro rows                 east column
   +--------------+    +-----------------------------------------+  +-------------+
   | ingress FIFOs| -> | queues: ring in state bank, head buffer | ->| final stage |-> gfx port
   | decode       |    | group stages, arbiters, rename, status  |  | output ports|-> cmp port
   +--------------+    +-----------------------------------------+  +-------------+
                          context store (north): 8 banks, shift chains --^

============================  =============================  ========  ===================================================
Unit                          Module                         Clock     Job
============================  =============================  ========  ===================================================
Ingress FIFOs                 ``qarb_async_fifo`` (2)        both      Command FIFO of 8 x 64 bits and doorbell FIFO of
                                                                       8 x 32 bits in flops, Gray pointers through
                                                                       ``qarb_sync``. The fabric side follows packet lengths
Reset control                 ``qarb_reset_control``         both      Core reset handshake with the fabric writer
Decode                        ``qarb_decode``                core      One word a cycle from each FIFO, ring writes,
                                                                       configuration, context writes, load resolution
Queue                         ``qarb_queue`` (one a queue)   core      Ring pointers, state bank, head buffer, clock gate
State bank                    ``qarb_state_bank``            core      ``fakeregfile_128x64``, one write and one read port
Scheduler                     ``qarb_scheduler``             core      Two ``qarb_port_arbiter``, one a port
Rename                        ``qarb_rename``                core      Pair table, slot state, free slots, retire port
Context store                 ``qarb_context_store``         core      Eight ``qarb_context_bank`` (``fakeram_256x128``),
                                                                       assembly register, one shift chain a port
Crossbar                      ``qarb_crossbar``              core      Group stage for four queues, final stage
Output port                   ``qarb_output_port`` (2)       core      Registered output, two-entry skid buffer
Status                        ``qarb_status``                core      Status and error packets
Library wrappers              ``qarb_clock_gate``,           both      The kit's ICG, two-stage synchronizers and reset
                              ``qarb_sync``,                           synchronizers
                              ``qarb_reset_sync``
============================  =============================  ========  ===================================================

Ingress and decode
------------------

Each FIFO's write side runs on ``fabric_clk`` and its read side on ``core_clk``. The command FIFO's write side also follows the packet lengths from the headers, so that it can drop the rest of a packet after a core reset. Decode takes at most one word a cycle from each FIFO. Command words go to the target queue's ring through a write bus with two register stages, doorbells go to the queue after the base is added, and configuration goes straight to the queue's registers.

A command or context load header whose ring has fewer free rows than the packet has words holds the command stream until the ring has room. The doorbell stream is never held. Command fetch must ring doorbells for the words that it sends, because a ring filled with words that no doorbell covers holds the stream until one arrives. Every queue is enabled after a core reset. Ring packets for a disabled queue are dropped and their words counted in its status, while configuration, status requests, context writes and doorbells for it are still carried out. An enable takes effect at once and cancels a pending disable. The no-interleaving check runs on every ring packet's header, a dropped one included, and a doorbell for a queue out of range is reported with code 6. A disable takes effect at the first ring packet with the boundary flag for that queue in the stream after the configuration packet, or at once if the queue has no open draw or dispatch. Until it takes effect, the queue's enable bit in status reads 1. A dropped packet neither opens nor ends a draw or dispatch of its queue. Words up to and including that packet are written and sent as usual, and the queue keeps being granted until its ring is empty.

Queue
-----

Rows 0 to 119 of the state bank hold the ring. Rows 120 to 127 are kept for saved pointers and are neither written nor read in this version, because the pointers sit in registers beside the arbiter. Each queue keeps three positions: the write pointer W, the doorbell pointer D and the read pointer R. Words between R and W are in the bank, and the head buffer of eight 64-bit entries in flops holds the words already read. The ring is full when W and R differ only in the wrap bit.

The head buffer is refilled from the queue's own read port, so refills never contend between queues. The read data is registered next to the macro, so a refill takes two cycles. When the ring is empty and the head buffer has room, a new word is written straight into the head buffer as well as its row, and R moves past it. No row is read in the cycle in which it is written, because only rows between R and W are read.

A packet at the head of the head buffer is eligible when all its words are in the head buffer and the doorbell pointer has passed its last word. Each queue presents its eligibility, its head packet's boundary flag, type and slot beside its arbiter, from registers that already describe the next packet in the cycle after a grant. A queue's clock gate is open in every cycle in which the write bus writes, rolls back or rings that queue, a rebase is made, its head packet is eligible, a refill is possible (the ring holds words and the head buffer has room) or a refill is in flight. The refill term lets a packet whose last word is written after the head buffer has drained be read at once and become eligible.

Scheduler
---------

Each port arbiter picks at most one packet a cycle for its port, in a one-cycle loop: eligibility, priority and age compare, grant, head-pointer update. The arbiter keeps its port for the owning queue until that queue sends a packet with the boundary flag. At a boundary, the arbiter gives the port to the eligible queue of the highest priority, and among equals to the oldest. The owning queue keeps the port past a boundary only while it has an eligible packet, its time slice has not run out and no eligible queue has a higher priority. A time slice of 0 never keeps the port past a boundary against an eligible queue of equal priority. Age is an age matrix in which a queue becomes the youngest when it is granted. After a reset no queue owns a port, and lower-numbered queues count as older. The slice counter is loaded from the queue's slice register when the queue takes the port from another, and counts down every core cycle. At a boundary, the status or error packet in the port's packet register is granted ahead of any queue. The status unit forms the next packet only after that one is taken, so further status and error packets go at later boundaries.

Rename and context slots
------------------------

The rename unit maps each (queue, context) pair to one of 32 physical slots. Each slot has a mapped bit, a filling bit and a count of loads in flight. A slot is free when it is neither mapped nor filling and its count is zero. Free slots are taken lowest number first.

A context write takes a free slot at its header and fills it through a 1,024-bit assembly register, one wide write for every 16 payload words. After its last word, the pair is mapped to the new slot and the old slot's mapped bit is cleared. A write finds no slot when no slot is free, or when the pair is unmapped and only one slot is free, so that a rewrite of a mapped pair always finds one unless releases still wait for tokens. Such a write is dropped with error code 3, its payload is discarded, and its pair's mapping is cleared, so that a later load of the pair gets an error beat rather than old state.

Decode resolves the slot of every context load in stream order and stores it in the load's ring word (bits 20:16, with bit 21 set when the pair was mapped). It also adds one to that slot's count. A load with the last-use flag clears its pair's mapping and the slot's mapped bit once it is resolved, so that the slot returns when its last token does. A retire token takes one from its slot's count. A token of another generation is dropped with code 5, and otherwise a token whose slot count is zero is dropped with code 4. The count is 8 bits, so at most 255 loads of one slot may wait for their tokens. A context load waits in decode while a context write is unfinished, and a context write's header waits until the previous write is done. The generation is 3 bits. It is cleared one cycle after every core cycle in which the core logic is in reset and the core sees the fabric side in reset, through the third stage of its synchronizer. It counts up by one at the end of every core reset during which no such clear took place. A core reset that overlaps a fabric reset therefore leaves it at 0, whichever domain comes back first.

A token issued before a core reset carries the generation of that time. After a reset that overlapped a fabric reset, a token issued when the generation was 0 carries the new generation, and so does a token issued eight core resets back. The block cannot tell such a token from one of the new epoch. Returned, it retires a load of the new epoch, and the slot can be rewritten while that load is still streaming. The shader engines must therefore never return these tokens (ailanthus-qarb interface, section Resets).

Context store
-------------

Slot *s* holds rows 8\ *s* to 8\ *s*\ +7 of each of the eight banks, so one wide read of a row across the banks returns 1,024 bits, which are four beats. Bank *b* holds payload words 2\ *b* and 2\ *b*\ +1 of each group of 16. Each port has a 256-bit shift chain of four stages, one in the channel of each bank pair. A wide read loads every stage from its pair, and the chain moves one pair east each cycle, so the easternmost pair holds the first beat. A load of 32 beats makes eight wide reads, one every fourth cycle while the consumer is ready. A port's load has the banks before a context write. When both ports start a load in the same cycle, the compute port waits one cycle. A wide write waits for a cycle in which neither port reads.

Crossbar and output ports
-------------------------

A group stage reads the head buffers of four neighbouring queues directly, with no read register in the queue, and registers the granted packet as one beat. The final stage in the east column chooses between the group stages, the context chain and the status unit for each port. Each output port has a registered output and a two-entry skid buffer. ``gfx_ready`` and ``cmp_ready`` drive the output register's load enable and the skid buffer's read side directly, because a beat is transferred on the ready of the same cycle. The registered copy of ready stalls the stages behind the skid buffer, and the skid buffer takes the beats that are in flight when it falls.

From a grant to the first beat on the port there are four registers: the grant, the group stage, the final stage and the output register. A context load starts its first wide read in the cycle after the grant, using the slot that its queue presents beside the arbiter, so its first beat comes one cycle after a command packet's would. Switches between head-buffer packets cost no idle cycle. A switch to a context load costs that one cycle, and the one cycle that a load may wait for the banks keeps the switch within two idle cycles.

Clocks, resets and modes
========================

============  ======================  ================================================
Name          Kind                    Value
============  ======================  ================================================
core_clk      clock, func             0.909 ns, setup uncertainty 27 ps, hold 8 ps
fabric_clk    clock, func             1.25 ns, setup uncertainty 38 ps, hold 8 ps,
                                      asynchronous to core_clk
core_clk,     clocks, shift           10 ns on both ports, same uncertainties
fabric_clk
func          mode                    functional, ``scan_en`` held at 0
shift         mode                    scan shift, ``scan_en`` held at 1, both resets held
                                      inactive
============  ======================  ================================================

Only the ingress FIFOs' write sides, the packet-length tracker and the fabric half of the reset control run on ``fabric_clk``. Every register resets synchronously from its own domain's synchronized reset, because the kit's scan flop has no asynchronous reset. The raw reset pins feed only the reset synchronizers. They are asynchronous inputs with no port budget: the block bounds only its own wire from each pin to the first stage of its synchronizer, to one core period (909 ps, counted without clock latency), and that stage has no hold check. A reset pulse must last at least three periods of its own clock (2.73 ns for ``core_rst_n``, 3.75 ns for ``fabric_rst_n``). The pulse reaches the first stage shortened by at most the spread of the wire's delays, which the bound keeps under 909 ps, so under one period of either clock. A pulse of more than one period at the first stage spans a whole clock edge together with the stage's setup and hold window, which is some tens of picoseconds, and is sampled cleanly at that edge even where the edge before it falls in the window and the stage resolves either way. One period at the pin can fall between two edges, or put its only edge in that window, and so can be missed. Every crossing goes through a ``qarb_sync`` of two stages, or is FIFO data qualified by a synchronized Gray pointer.

Power-up
--------

Both resets must be held together for at least four cycles of the slower clock, that is 5 ns. While both domains are in reset, the core logic reset starts without the stop handshake, because the writer's readies are already low. The FIFO pointers and the generation are cleared only while both domains are in reset. All other registers are cleared by their own domain's reset.

Core reset alone
----------------

The core reset is a handshake with the fabric writer, so that no word enters the FIFOs while the core logic is in reset and no short reset is missed.

1. ``core_rst_n`` is sampled by a two-stage synchronizer. In the next cycle the core raises its port hold, which drops ``gfx_valid`` and ``cmp_valid`` at once and ``retire_ready`` one cycle later, and a stop request is sent to the fabric side.
2. The fabric side sees the stop request and the port hold, each through a two-stage synchronizer, and drops ``cmd_ready`` and ``doorbell_ready`` at the next fabric edge, so within three fabric cycles. It freezes its write pointers and, one fabric cycle later, returns an acknowledgement.
3. The core sees the acknowledgement after two core cycles and resets its logic: all queues, the scheduler, the rename table, the context store's control, status and the output ports. A context load in progress ends without its last beat. The FIFO readers drain and discard every word in the FIFOs, one Gray step a cycle.
4. The core logic stays in reset while ``core_rst_n`` is low, until the FIFOs are empty, and for at least four core cycles after the synchronizer's output falls. A ``core_rst_n`` pulse that reaches the synchronizer's output before the core leaves reset extends the reset, and the four cycles start again. The core then leaves reset, lowers the stop request and counts the generation up. One cycle later it drops its port hold, so the output ports may send beats again, and ``retire_ready`` rises in the cycle after that. A pulse that reaches the core after it has left reset starts a new reset, and the port hold need not fall between the two.
5. The fabric writer stays held while it sees the port hold, that is from the request of each ``core_rst_n`` pulse until the core is back from the latest one. ``cmd_ready`` and ``doorbell_ready`` rise at the third fabric edge after the core edge at which the port hold falls: two synchronizer stages and the ready register. If a packet was being received when the writer stopped, the fabric side accepts and drops the rest of it, following the header's length, so that decode restarts on a header.

Every word in the FIFOs, every ring and every context slot is discarded. Command fetch is told of the reset by the GPU's reset controller and numbers every queue's ring positions from 0 again.

Fabric reset alone
------------------

1. ``fabric_rst_n`` is sampled by a two-stage synchronizer in the fabric domain, whose output drops ``cmd_ready`` and ``doorbell_ready`` one fabric cycle before the fabric logic is reset. The write pointers are frozen, not cleared. Command fetch, which is reset with the fabric domain, offers nothing while ``fabric_rst_n`` is low, and a word accepted before the readies fall belongs to the old stream.
2. The core sees the fabric reset after a three-stage synchronizer, decodes every complete packet and every doorbell already in the FIFOs, and then discards a packet that was only partly received. It rolls that queue's write pointer back to the packet's start, and also its read pointer and head buffer wherever they had passed the start, cancelling refills in flight. A partial context write returns its slot and leaves the old mapping in place.
3. If a queue had an open draw or dispatch (its last complete ring packet had no boundary flag), decode writes a one-word abort packet with the boundary flag into that queue's ring. It is sent as an error beat with code 9 and releases the port. A disable of that queue that is still waiting for its boundary takes effect at the abort word, because the abort word carries the boundary flag and ends the draw or dispatch. The disable then holds for the new stream, so the queue's ring packets after the reset are dropped and counted until an enable, which acts at once.
4. Every queue's doorbell base and doorbell pointer are set to its write pointer, so every complete packet becomes eligible and command fetch, which was reset with the fabric domain, numbers its positions from 0 again. The core then signals that the flush is done.

Decode works through the flush in this order: it drains the doorbells, rebases, drains the command words (each complete packet then covered by its own doorbell), rolls back or cancels the partial packet, writes the abort words (lowest queue first, each waiting for room), rebases again and signals the flush done. While a core reset is in progress, the fabric side stays in reset, and the FIFO pointers are cleared only by a handshake that the core starts when both domains are down.
5. The fabric side leaves reset when ``fabric_rst_n`` is high and it has seen the flush done, and raises its readies one cycle later.

The fabric side leaves reset at the first fabric edge at which both conditions hold, so on an idle block the release is timed exactly. The block is idle when both FIFOs are empty, no packet is partly received, no draw or dispatch is open, no core reset is in progress and the readies have been high for at least 20 fabric cycles. The timing below is that of a simulation without delays, in which a synchronizer stage takes a new value at the first edge of its own clock after the change. In silicon each crossing may take one cycle more.

- The readies fall at the second fabric edge after the first edge that samples ``fabric_rst_n`` low.
- Counting the first core edge after that fall as the first, decode reports the flush done at the 11th core edge: three stages to see the reset, seven flush steps and the report register.
- The fabric side samples the report at the next two fabric edges, leaves reset at the third and raises the readies at the fourth.
- If the fourth fabric edge that samples ``fabric_rst_n`` high comes later, the readies rise there instead.

Every queue keeps its state. The words discarded are those of the partial packet alone.

Scan
----

There are 16 scan chains of mux-D scan flops (``SDFHx1``, which has only QN, so a chain inverts at each flop). Chains 0 to 14 hold the core domain and chain 15 holds the fabric domain, so no chain crosses a clock domain, and no chain ends on a synchronizer's first stage. Every queue has its own clock gate, whose test enable is ``scan_en``. Synthesis adds a clock gate (``ICGx2``) for each group of 16 to 64 registers that share a load enable and stand behind no per-queue gate, and its test enable is ``scan_en`` too. The scan ports are declared in the RTL with ``scan_out`` tied low, and the layout flow swaps the flops, stitches the chains by location after placement and stitches them again in leaf-buffer order after the clock tree.

Floorplan
=========

The outline is a rectangle 1.6 times as wide as it is tall, sized for 62% starting utilization: the standard cells of the synthesized netlist with scan flops, and the macros, over the core area. Each level's outline is fixed at its own RTL freeze. A later netlist keeps the frozen outline, and its starting utilization is given beside the freeze figure: the gated netlist of release 1.1 starts at 59.47% in the outline of ``qarb`` (62.00% at freeze).

=========  ======================  ======================  ==============
Level      Core (um)               Die (um)                At freeze
=========  ======================  ======================  ==============
qarb       248.616 x 155.520       252.936 x 159.840       62.00%
qarb16     279.936 x 174.960       284.256 x 179.280       62.05%
=========  ======================  ======================  ==============

Both outlines are in ``flow/outline.tcl``, from which the floorplan, the utilization check and the floorplan check read them.

==========================  ====================================================================
Region                      Contents
==========================  ====================================================================
North edge                  The eight context banks in four facing pairs (MY beside R0), pins in
                            the 10 to 12 um channel of each pair. The row starts east of the
                            west strip and stops about 15 um short of the east edge
South edge                  The state banks in facing pairs, graphics queues 0 and 1 at the east
                            end, a gap at the centre for ``core_clk`` and ``core_rst_n``
Band between the rows       Each queue's head buffer above its bank, the group stages, the
                            context shift chains under the bank row, and both arbiters with the
                            queues' loop state at the centre of their queues
East column                 The final crossbar stage and both output ports, next to their pins
South-east corner           Rename, beside the retire pins
West strip                  Ingress FIFOs and decode, the only fabric-clock logic
==========================  ====================================================================

The placer does not follow the plan for the rename unit. In the signed-off layout its pair table, slot state and free list lie in the west strip beside decode, whose slot lookups and context writes reach them in every cycle, and only the retire token register and the token error registers lie towards the south centre, at about x = 85 to 120 um. The retire inputs still meet their 500 ps budget from the south-east pins, so the layout was kept. The plan's south-east corner was not tried with a placement region.

Pins lie on the edges of the plan: command, doorbell, ``fabric_clk`` and ``fabric_rst_n`` on the west edge, the output ports on the east edge, retire on the east half of the south edge, ``core_clk`` and ``core_rst_n`` at the centre of the south edge, and scan on the west half of the south edge. Signals route on M1 to M7. M8 and M9 carry power.

At 16 queues the eight state bank pairs no longer fit east of the west strip with 14 um channels, so the south row starts at the core's west edge, under the ingress logic, and runs to the east column, 31.87 um a pair. The gaps between pairs are then 1.16 um wide, and the scan pins move into the centre gap beside ``core_clk`` and ``core_rst_n``. The retire pins stay on the south edge east of the row, in the east column. The macro script never narrows a channel below 14 um: it stops with an error instead. The context bank row is the same at both levels. At 16 queues, as at 8, the placer puts the rename unit beside decode, whose slot lookups and context writes reach it in every cycle. A layout that held rename in the band above the graphics state banks, beside the retire pins, pulled decode, the ingress FIFOs and the fabric reset logic out of the west strip towards the middle of the block, spread the fabric clock tree and failed more sign-off checks than the layout with rename free, so rename is left free at both levels (run record qarb16 first full pass).

Sizes
-----

At 8 queues the macros take 8 x 8.36 x 33.6 um (2,247 um²) for the state banks and 8 x 16.72 x 84 um (11,236 um²) for the context banks, 13,483 um² in all. At the plan's 16 queues the state banks took 4,494 um² and the macros 15,730 um². The plan's first estimate of 18,000 scan flops at 0.36 um² and 50,000 other cells at 0.08 um² adds about 10,600 um², so at 62% the core is about 42,500 um², about 261 x 163 um. The context bank row is 84 um tall and the state bank row 33.6 um, which leaves a band of about 45 um between them. The eight context banks in pairs with 11 um channels are about 178 um wide, and the 16 state banks in pairs with the centre gap about 150 um. The first synthesis gave 101,520 cells at 16 queues and 65,024 at 8, because the kit's plain and scan flops have only an inverted output and each register is followed by an inverter. ``NUM_QUEUES`` is set to 8, whose 80,132 placed instances come nearest the planned 78,000 (run record Sizing). The core is then 248.616 x 155.520 um inside a die of 252.936 x 159.840 um, as frozen at RTL freeze.

At 16 queues, with the release 1.1 synthesis settings, the netlist has 89,523 cells and 24 macros. With the flops at the scan flop's area the cells take 14,661.1 um² and the macros 15,730.2 um², 30,391.3 um² in all, which at 62% needs 49,018 um² of core. At 1.6:1 that is 648 rows (174.960 um) by 5,184 sites (279.936 um), 48,977.6 um² and 62.05%. The eight state bank pairs with 14 um channels and the 10 um centre gap take 255.8 um of the 264.9 um between the core's west edge and the east column, and the eight context banks in pairs with 11 um channels take 178 um of the 235 um east of the west strip. The band between the rows is 57 um tall (run record qarb16 first full pass).

Each state bank has about 210 signal pins at a 0.144 um pitch on one edge, so a facing pair sends over 400 wires into its channel. The channels between facing state banks are therefore 14 um wide, which leaves about half of the channel's vertical tracks free, and each bank is moved by at most 24 nm so that its pin column lies between two M5 tracks (run record Detailed routing at the state bank pins).

Flops, by function, at 16 queues: head buffers 16 x 8 x 64 = 8,192, the context assembly register 1,024, the two shift chains 2,048, the group and final stages about 2,800, the output ports about 1,700, the FIFOs 768, the queues' pointers and configuration and the rename table about 1,500, in all about 18,000.

Timing budget
-------------

At 0.909 ns the one-cycle arbitration loop leaves about 630 ps for logic and wire at SS, after 27 ps of uncertainty, 5% OCV on data and on the unshared clock, 60 ps of skew between queue subtrees, and the scan flop's clock-to-QN and setup. Every queue's loop state sits beside its arbiter, and the compute arbiter sits at the middle of the compute queues. The SRAMs have only a typical view, so their 218 ps clock-to-output is derated by 10%, and their read data is registered next to the macro. The retire inputs leave about 380 ps inside the block after their 500 ps budget. The output ports leave about 500 ps for the ready pin's enable tree over about 270 flops and for each data register's path to its pin.

Power grid
----------

M1 and M2 carry the row rails. M5 carries vertical straps that tie the rails together. M8 (horizontal) and M9 (vertical) carry the mesh, with the block's power pins on M9. M3, M4, M6 and M7 carry only via stacks, and every stack from M5 to M8 stands between the reserved tracks of rule 7c. The macros' M4 supply pins are joined to M8 by via stacks at the same spacing. Static IR drop is held within 3% of the supply on each rail at the typical corner, with 3 mW for each state bank and 6 mW for each context bank.

Clock tree and manufacturability rules
--------------------------------------

The ``core_clk`` pin is at the centre of the south edge. Its trunk, from the root to the last buffer above the leaf level, routes on M6 and M7 at double spacing, and leaf nets route on M2 to M5. Insertion delay must stay within 380 ps and skew within 60 ps in both modes at the slow and fast corners. Each SRAM's clock pins hang under the tree of the registers that drive its address and data pins, followed through their clock gates, and are planned to arrive 10 ps ahead of those registers' median arrival at the slow corner. Those 10 ps are the SRAMs' share of the 60 ps skew, paid from the setup slack into the SRAMs. Every fourth track on M6 and M7 is kept free of the block's wires over the whole outline by blockages made before any routing, and the block's LEF abstract shows those tracks as free. Every clock gate and every cell with five or more signal pins, scan flops included, gets one site of placement padding on each side. The layout scripts apply these rules at build time, and a script reports compliance with each rule on the final database.

The tree is built on placement estimates, which cannot see how far round the router takes a trunk. After routing, the routed repair therefore routes again any clock net that has left its layers, and, while the extracted skew at the slow corner exceeds 55 ps, every net behind a gate in front of a late register. At 16 queues that brought three gated groups in the crowded east of the band back within the skew, and at 8 queues it changes nothing (run record qarb16 clock skew and trunk layers).
