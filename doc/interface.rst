ailanthus-qarb interface
========================

This is what you see at the ports of ``qarb`` and in its programmer-visible state. The packet, doorbell, token, beat, status and error formats are given in the specification (ailanthus-qarb specification, section Packets). Every transfer on a valid/ready pair takes place at a rising edge of its clock at which both are high. A valid, once raised, is held with its data until the transfer, and the block does the same on its outputs.

Ports
-----

====================  =====  =====  ============  ==============================================
Port                  Dir    Bits   Clock         Meaning
====================  =====  =====  ============  ==============================================
fabric_clk            in     1                    Fabric clock, 800 MHz
fabric_rst_n          in     1      async         Fabric domain reset, active low
core_clk              in     1                    Core clock, 1.1 GHz
core_rst_n            in     1      async         Core domain reset, active low
cmd_valid             in     1      fabric_clk    Command word valid
cmd_ready             out    1      fabric_clk    Command word accepted
cmd_data              in     64     fabric_clk    Command word
doorbell_valid        in     1      fabric_clk    Doorbell word valid
doorbell_ready        out    1      fabric_clk    Doorbell word accepted
doorbell_data         in     32     fabric_clk    Doorbell word
retire_valid          in     1      core_clk      Retire token valid
retire_ready          out    1      core_clk      Retire token accepted
retire_token          in     16     core_clk      Retire token
gfx_valid             out    1      core_clk      Graphics beat valid
gfx_ready             in     1      core_clk      Graphics beat taken
gfx_data              out    256    core_clk      Graphics beat
gfx_queue             out    5      core_clk      Queue of the beat
gfx_kind              out    2      core_clk      0 command, 1 context state, 2 status, 3 error
gfx_boundary          out    1      core_clk      Beat ends a draw
gfx_last              out    1      core_clk      Last beat of a context load
gfx_token             out    16     core_clk      Retire token on the last beat of a load
cmp_*                 same          core_clk      Compute port, as the graphics port
scan_en               in     1      async         Scan enable, 0 in functional mode
scan_in               in     16     core_clk,     Chain inputs, chain 15 on fabric_clk
                                    fabric_clk
scan_out              out    16     core_clk,     Chain outputs
                                    fabric_clk
====================  =====  =====  ============  ==============================================

The graphics port carries queues 0 and 1, and the compute port carries queues 2 to ``NUM_QUEUES`` - 1. Status and error packets of a queue go to that queue's port, and an error for a queue number out of range goes to the compute port. Token errors always go to the compute port and name the queue of the token's queue field, a graphics queue included.

Every functional input and output is registered next to its pin, except ``gfx_ready`` and ``cmp_ready``, which act in the cycle in which they are sampled. You may drop a port's ready at any cycle, and hold it low for as long as you like, during a context load too. No beat is lost, repeated or reordered.

Programmer-visible state
------------------------

The state below is set by configuration packets and read through status packets. It is cleared by a core reset and kept through a fabric reset.

================  ======  ===========  ========================================================
Register          Bits    Reset        Meaning
================  ======  ===========  ========================================================
enable            1       1            Queue takes words. Set by a configuration packet (flag)
priority          2       0            Arbitration priority, 3 highest
slice             8       64           Core cycles that the queue may keep its port past a
                                       boundary
write pointer     8       0            Position just past the last word written
doorbell pointer  8       0            Position just past the last word covered, base added
read pointer      8       0            Position of the next word to move to the head buffer
doorbell base     8       0            Added to every doorbell position of the queue
dropped words     16      0            Words dropped while disabled, saturating
errors            16      0            Errors raised for the queue, saturating
================  ======  ===========  ========================================================

The block as a whole has the count of free context slots (32 after a reset) and the 3-bit generation, which is 0 after power-up, counts up at the end of every core reset and is 0 after a core reset that overlaps a fabric reset (section Resets).

Normal operation
----------------

You send each packet as its header word followed by its payload words, in order, on ``cmd_*``. Ring packets (command and context load) of a queue wait in its ring until a doorbell covers them, that is until you send a doorbell whose position lies at or past the position just after the packet's last word. Positions count the words written to that queue's ring since the last reset of the block, modulo 240, so the words of packets dropped while the queue is disabled do not count. A doorbell may arrive before, with or after the words that it covers, but it must lie no more than 102 positions past the position just after the last word that you have sent to the queue, and a queue's doorbells never move back (ailanthus-qarb specification, section Doorbell word).

A covered command packet leaves as one beat of kind 0 on its queue's port. A covered context load of a mapped pair leaves as 32 beats of kind 1 in 32 consecutive cycles while the consumer is ready, the last with ``*_last`` and the token. Each queue's packets leave in the order sent. Configuration and status request packets act as soon as they are decoded, and a context write maps its pair once its 128th word is stored. On an idle block, with the covering doorbell accepted no later than the packet's last word, a command's beat is on its port's valid at the 10th core edge after the fabric edge that accepted that word, counting the first core edge after that fabric edge as the 1st. A context load's first beat comes at the 11th edge and a status beat at the 10th. These and every other edge count in this description hold in a simulation without delays, and in silicon the command FIFO's crossing may take one core cycle more.

The block takes one command word and one doorbell word per fabric cycle while nothing holds the command stream. It is held (``cmd_ready`` low) while a header waits for room in its ring, while a context write's header waits for the previous write to finish, while a context load waits for a context write in progress, for one cycle for each bad doorbell, and through resets. After any hold, ``cmd_ready`` can stay low for a few more cycles while the words waiting in the command FIFO drain. The doorbell stream is held only by resets. The block sends at most one beat per core cycle on each port. A queue that owns a port sends its packets back to back while the next packet is already in its head buffer. The head buffer refills one word a cycle, so a packet that is still being read from the ring follows after a gap. At a boundary, the port goes to the eligible queue of the highest priority, and among equals to the one that was granted least recently. The owner keeps the port past a boundary only while it has an eligible packet, its slice lasts and no eligible queue has a higher priority. A port has at most two idle cycles between a boundary beat and the next queue's first beat when that queue was eligible in time.

Where requests meet
-------------------

=====================================  ================================================================
Case                                   Outcome
=====================================  ================================================================
A bank row written and read in one     Never happens. A row is read only after the cycle in which it
cycle                                  was written, because only rows between the read and write
                                       pointers are read
A doorbell ahead of its commands       The doorbell pointer moves at once. The packets become eligible
                                       as their last words are written
A context write and a load of the      Stream order decides. A load sent before the write's header
same pair                              gets the old state, one sent after the write's last word gets
                                       the new state. A load sent while the write's payload is being
                                       received cannot happen, because the write's payload words
                                       follow its header without a gap in the stream
Two ports loading one slot             Never happens. A slot holds one pair, whose queue serves one
                                       port, and it is free again only after the tokens of all its
                                       loads have returned, each of which follows its load's last beat
A retire token and a slot allocation   A token frees its slot for allocation from the 2nd core edge
                                       after the edge that accepted it. On an idle block a context
                                       write's header takes its slot at the 4th core edge after the
                                       fabric edge that accepted it, from the free slots as they stand after the 3rd.
                                       The write sees the token when the token was accepted no later
                                       than the 1st core edge after the header
A configuration packet for a queue     Priority applies from the port's next decision at a boundary,
that owns its port                     and the slice from the queue's next take of the port from
                                       another queue, because the slice counter is loaded at the take.
                                       The port is never taken away mid-draw or mid-dispatch
A full ring                            A header whose packet does not fit holds the command stream
                                       (``cmd_ready`` low) until the ring has room. The doorbell
                                       stream is not held
A disabled queue                       The disable takes effect at the first ring packet with the
                                       boundary flag for that queue in the stream after the
                                       configuration packet, or at once if the queue has no open draw
                                       or dispatch. Later ring packets for the queue are dropped and
                                       their words counted. An enable acts at once.
                                       Packets already written are still sent, so the queue keeps its
                                       port until its boundary packet has left. The enable bit in
                                       status reads 1 until the disable takes effect. A dropped packet
                                       neither opens nor ends a draw or dispatch, and its header is
                                       judged by the no-interleaving rule like any other
A disable waiting at a fabric reset    The disable takes effect at the abort word that the flush writes
                                       for the queue, since that word carries the boundary flag and
                                       ends the draw or dispatch. It holds for the new stream: ring
                                       packets for the queue after the reset are dropped and counted
                                       until you enable the queue, which acts at once
The no-interleaving rule               A ring packet for another queue while a queue's draw or
                                       dispatch is open is written and sent as usual and reported
                                       with error code 1. The full-ring hold may then deadlock, which
                                       is the sender's fault
Slot exhaustion                        A context write that finds no slot, or that would take the
                                       last free slot for an unmapped pair, is dropped with error
                                       code 3 and its pair is left unmapped. The stream is not held
A load of an unmapped pair             One beat of kind 3 (error code 8) in place of the 32 state
                                       beats, with the load's boundary flag and no token
Bad and stale tokens                   A token of another generation is dropped with error code 5,
                                       and otherwise one whose slot has no load in flight with code 4. Both are
                                       accepted (``retire_ready`` stays high)
Two loads starting in one cycle        The compute port's load starts one cycle later
Two errors in one cycle                Both are counted and both are sent, in the order decode,
                                       token
Status requests of one queue           A request joins the queue's status packet while it waits in
                                       the block, and otherwise starts a new one (section Status
                                       requests)
=====================================  ================================================================

Status requests
---------------

A status request is answered by a status beat (kind 2) on its queue's port. A port sends status and error packets only while no draw or dispatch is open on it, one at a boundary, error packets first (ailanthus-qarb specification, section Scheduler). Its status packets are formed one at a time, each from the lowest-numbered queue with a request waiting, so beats of different queues need not follow the order of their requests. The fields are sampled when the packet is formed (ailanthus-qarb specification, section Status packet).

Each request of a queue either joins the packet that answers the queue's previous request, if that packet is still waiting in the block, or starts a new packet. The beats of one queue keep the order of its requests, and each beat answers a run of one or more consecutive requests. In the table, A is the queue's previous request, B the request judged, and V the core edge at which the port's valid first rises with the beat that answers A. Judge each of three or more requests against the one before it in the same way.

================================================  ==========================================================
Request B                                         Beats that you see
================================================  ==========================================================
Accepted at or after core edge V - 6, which       A new packet, so a second beat after the one that answers
includes every B accepted after the beat that     A. This holds in silicon too
answers A was taken
A draw or dispatch is open on the port, has       Merged, so one beat answers A and B
shown a beat there before A was accepted, and
has its boundary packet after B in the command
stream
Accepted before core edge V - 6 in any other      Merged when decode takes B at once and the port has taken
case                                              every beat ahead of the beat that answers A in the cycle
                                                  in which it was first offered. Otherwise either outcome
================================================  ==========================================================

B is merged exactly when it reaches the status unit before the final crossbar stage takes the packet that answers A. Decode takes B in the cycle after the 3rd core edge after its acceptance, and B reaches the status unit in the cycle after the 4th, unless decode is held in that cycle or earlier words still wait in the command FIFO. Decode takes one word a core cycle, faster than the fabric sends, so words wait only after decode has held the command stream: for a ring without room, for a context write in progress, for a bad doorbell or for a fabric reset. The packet that answers A is taken in the cycle after edge V - 2 when every beat ahead of it on the port was taken in the cycle in which it was first offered, and earlier otherwise. A late B or an early take can only turn a merge into a new packet. In silicon a B accepted in the core cycle before edge V - 6 may also start a new packet. For example, on an idle port that takes every beat as it is offered, at the nominal clocks, B is merged when it is accepted one or two fabric cycles after A, and starts a new packet when it is accepted three or more fabric cycles after A.

Resets
------

The cycle counts are given in the specification (ailanthus-qarb specification, section Clocks, resets and modes). What you see at the ports is as follows.

**Core reset alone.** Within four core cycles of ``core_rst_n`` falling, ``retire_ready``, ``gfx_valid`` and ``cmp_valid`` fall. Within three fabric cycles after that, ``cmd_ready`` and ``doorbell_ready`` fall. A beat that was on a port and not taken is lost, and a context load in progress ends without its last beat. Every ring, every context slot, every doorbell pointer and base, all configuration, and every word in the FIFOs are discarded. Command words and doorbells taken after ``core_rst_n`` falls belong to the reset and are discarded with it. A doorbell still offered when ``doorbell_ready`` falls is taken after the reset and counts in the new numbering. The generation counts up.

``cmd_ready`` and ``doorbell_ready`` stay low from four core cycles and three fabric cycles after each fall of ``core_rst_n`` until the core is back from the latest one. After ``core_rst_n`` rises, the core ports come back first, then ``cmd_ready`` and ``doorbell_ready``. Start the new stream once ``cmd_ready`` is high at least four core cycles and three fabric cycles after the last fall of ``core_rst_n``, and one cycle of each more in silicon. A high ``cmd_ready`` before that may still be the end of an earlier reset. If you were in the middle of a packet when ``cmd_ready`` fell, the block accepts and drops the rest of that packet, so you must either finish it or be reset yourself. Your next header starts a packet, and you number every queue's ring positions from 0 again.

A ``core_rst_n`` pulse that the core sees, after its two-stage synchronizer, before it has left the previous core reset extends that reset, and the generation counts once. A pulse that it sees later starts a new reset, and the generation counts again, even where ``retire_ready`` stays low between the two. A token issued before a core reset alone and returned after it is reported with code 5, unless it was issued eight or more core resets back.

**Fabric reset alone.** Within three fabric cycles of ``fabric_rst_n`` falling, ``cmd_ready`` and ``doorbell_ready`` fall. Command fetch is reset with the fabric domain, so it must offer nothing while ``fabric_rst_n`` is low, and a word accepted before the readies fall belongs to the old stream. Every complete packet and doorbell already accepted is processed. A packet that was only partly accepted is discarded, and its queue is rolled back to the packet's start. A queue whose draw or dispatch was open sends one error beat with code 9 and the boundary flag after its complete packets, which frees its port. Every queue's complete packets become eligible, and every queue's doorbell base is set to its write pointer, so you number positions from 0 again. The core ports keep working throughout. ``cmd_ready`` rises one fabric cycle after the block leaves reset, and a header may be sent in that cycle. On an idle block the edge at which it rises is given exactly in the specification (ailanthus-qarb specification, section Fabric reset alone).

**Both together.** At power-up, hold both resets low together for at least 5 ns. Everything, the FIFO pointers and the generation included, is then cleared.

A core reset overlaps a fabric reset when the core logic and the fabric side are in reset at the same time. The core reset then has every effect of a core reset alone, except that the generation is cleared and stays 0 when the core comes back. At the pins the resets overlap in two cases:

- ``core_rst_n`` falls after ``fabric_rst_n`` has fallen and before the window at the end of that fabric reset, or
- ``fabric_rst_n`` falls after ``core_rst_n`` has fallen and before the window at the end of that core reset.

Within the window, given in the table below, the outcome depends on the phase of the two clocks, so the generation after the core reset is either 0 or one more than before it. A fall after the window does not overlap, even where ``cmd_ready`` or ``retire_ready`` has not yet risen. In the table, P is the fabric edge one cycle before the one at which ``cmd_ready`` rises, R is the core edge at which ``retire_ready`` rises, and Tc and Tf are the core and fabric periods (0.909 ns and 1.25 ns).

===================  =========================  ==========================  ===========================
Pin falling second   Window in simulation       Window in silicon           Silicon, nominal clocks
===================  =========================  ==========================  ===========================
``core_rst_n``       P - Tc to P                P - 2 Tc to P + Tc          P - 1.82 ns to P + 0.91 ns
``fabric_rst_n``     R - 5 Tc - 3 Tf to         R - 6 Tc - 4 Tf to          R - 10.45 ns to R - 6.14 ns
                     R - 4 Tc - 2 Tf            R - 4 Tc - 2 Tf
===================  =========================  ==========================  ===========================

The shader engines must drop every token that they hold at a core reset that overlaps a fabric reset, or at one whose second fall lies in the window, and must return no token issued before it. They must also never return a token issued eight or more core resets back. The block cannot tell either kind of token from one of the current epoch (ailanthus-qarb specification, section Rename and context slots). A core reset discards every context slot, so a token issued before any core reset has no load left to retire, and the engines lose nothing by dropping their tokens at every core reset.
