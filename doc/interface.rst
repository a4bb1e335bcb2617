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

The block as a whole has the count of free context slots (32 after a reset) and the 3-bit generation, which is 0 after power-up and counts up at the end of every core reset.

Normal operation
----------------

You send each packet as its header word followed by its payload words, in order, on ``cmd_*``. Ring packets (command and context load) of a queue wait in its ring until a doorbell covers them, that is until you send a doorbell whose position lies at or past the position just after the packet's last word. Positions count the words that you have sent to that queue since the last reset of the block, modulo 240. A doorbell may arrive before, with or after the words that it covers.

A covered command packet leaves as one beat of kind 0 on its queue's port. A covered context load of a mapped pair leaves as 32 beats of kind 1 in 32 consecutive cycles while the consumer is ready, the last with ``*_last`` and the token. Each queue's packets leave in the order sent. Configuration and status request packets act as soon as they are decoded, and a context write maps its pair once its 128th word is stored.

The block takes one command word and one doorbell word per fabric cycle while no ring is full. It sends at most one beat per core cycle on each port. A queue that owns a port sends its packets back to back. At a boundary, the port goes to the eligible queue of the highest priority, and among equals to the one that was granted least recently. The owner keeps the port past a boundary only while it has an eligible packet, its slice lasts and no eligible queue has a higher priority. A port has at most two idle cycles between a boundary beat and the next queue's first beat when that queue was eligible in time.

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
Two ports loading one slot             Allowed. Both loads stream the same state, each counts one load
                                       in flight, and each returns its own token
A retire token and a slot allocation   The allocation sees the slot state before the token. A slot
in one cycle                           freed by the token can be taken from the next cycle
A configuration packet for a queue     Priority and slice apply from the port's next decision at a
that owns its port                     boundary. The port is never taken away mid-draw or mid-dispatch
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

A status request is answered by a status beat (kind 2) on its queue's port. A port sends status and error packets only while no draw or dispatch is open on it, error packets first. Its status packets are formed one at a time, each from the lowest-numbered queue with a request waiting, so beats of different queues need not follow the order of their requests. On an idle block the beat is on the port's valid at the 10th core edge after the fabric edge that accepted the header, counting the first core edge after that fabric edge as the 1st. This and every edge count below hold in a simulation without delays, and in silicon the command FIFO's crossing may take one core cycle more. The fields are sampled when the packet is formed (ailanthus-qarb specification, section Status packet).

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

Resets of one domain alone
--------------------------

The cycle counts are given in the specification (ailanthus-qarb specification, section Clocks, resets and modes). What you see at the ports is as follows.

**Core reset alone.** Within four core cycles of ``core_rst_n`` falling, ``retire_ready``, ``gfx_valid`` and ``cmp_valid`` fall. Within three fabric cycles after that, ``cmd_ready`` and ``doorbell_ready`` fall. A beat that was on a port and not taken is lost, and a context load in progress ends without its last beat. Every ring, every context slot, every doorbell pointer and base, all configuration, and every word in the FIFOs are discarded. The generation counts up. After ``core_rst_n`` rises, the core ports come back first, then ``cmd_ready`` and ``doorbell_ready``. If you were in the middle of a packet when ``cmd_ready`` fell, the block accepts and drops the rest of that packet, so you must either finish it or be reset yourself. Your next header starts a packet, and you number every queue's ring positions from 0 again. A token of the old generation returned after the reset is reported with code 5.

**Fabric reset alone.** Within three fabric cycles of ``fabric_rst_n`` falling, ``cmd_ready`` and ``doorbell_ready`` fall. Command fetch is reset with the fabric domain, so it must offer nothing while ``fabric_rst_n`` is low, and a word accepted before the readies fall belongs to the old stream. Every complete packet and doorbell already accepted is processed. A packet that was only partly accepted is discarded, and its queue is rolled back to the packet's start. A queue whose draw or dispatch was open sends one error beat with code 9 and the boundary flag after its complete packets, which frees its port. Every queue's complete packets become eligible, and every queue's doorbell base is set to its write pointer, so you number positions from 0 again. The core ports keep working throughout. ``cmd_ready`` rises one fabric cycle after the block leaves reset, and a header may be sent in that cycle. On an idle block the edge at which it rises is given exactly in the specification (ailanthus-qarb specification, section Fabric reset alone).

**Both together.** At power-up, hold both resets low together for at least 5 ns. Everything, the FIFO pointers and the generation included, is then cleared.
