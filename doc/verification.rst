ailanthus-qarb verification
===========================

The block is verified at its ports by one self-checking testbench, ``qarb_tb``, written from the specification and the interface description without reference to the RTL. Every word that the testbench sends on the command, doorbell and retire ports is also given to a transaction-level reference model, which predicts every beat of both output ports. A scoreboard compares each beat that is taken with the prediction, and a set of rule checks judges what depends on arbitration timing. A run ends with ``BENCH PASS`` only when no check has failed and every predicted beat has left.

Testbench
---------

=====================================  =========================================================
File                                   Contents
=====================================  =========================================================
``model/qarb_model_pkg.sv``            Reference model: packet framing, rings and positions, doorbell
                                       base and coverage, enable and the disable rule, the
                                       no-interleaving check, configuration, the rename table and slot
                                       states, tokens and generation, status and error packets, and
                                       what each reset clears
``tb/qarb_check_pkg.sv``               Scoreboard and rule checks of one output port
``tb/qarb_stimulus_pkg.sv``            Packet and doorbell builders, with a seeded random generator
``tb/qarb_tb.sv``                      Clocks, resets, drivers, consumers, the retire agent, the
                                       reset-time checks and the run selection
``tb/qarb_tests.svh``                  The runs
``tb/macros/ICGx1_ASAP7_75t_L.sv``     Latch-based model of the clock gate cell, for simulation,
                                       with a record of the cycles in which each instance's enable
                                       was low and the edges it passed in them
``tb/qarb_tb.f``                       All source files in compile order, for a local simulation
``tb/bench.json``                      Bench files and run arguments, in the form of the design file
=====================================  =========================================================

The testbench serves both levels. The define ``QARB_NUM_QUEUES`` sets the queue count of the design and of the model alike, because the testbench may not override the design's parameter: 8 for ``qarb`` and 16 for ``qarb16``. Queues 0 and 1 serve the graphics port and the others the compute port. Every directed case that names queues is derived from the queue count, and at 8 queues it gives the queues that it gave when the bench was written for 8 alone.

The fabric clock runs at 1.25 ns and the core clock at the period given by ``+period_ns`` (0.909 ns when it is absent). The two clocks are started with an offset, so their edges drift against each other. Both resets are held low together for 15 ns at the start of every run. No output is judged before that reset has been released and every ready output has risen, because gate-level runs start from random and all-ones states.

Command fetch is reset with the fabric domain, so the command and doorbell drivers offer nothing while ``fabric_rst_n`` is low, even in the cycles before ``cmd_ready`` and ``doorbell_ready`` fall. A word offered there would be accepted as part of the stream before the reset, and the block would rightly join it to a partial packet.

What is predicted exactly
-------------------------

The model processes the command stream in stream order, at the edge at which each word is accepted. For every queue it keeps the ordered list of beats that the queue must send: one command beat per command packet, 32 state beats per context load of a mapped pair (the last with the token and the load's boundary flag), one error beat of code 8 for a load of an unmapped pair, and one abort beat of code 9 after a fabric reset that cut an open draw or dispatch. A disable that is still waiting for its queue's boundary when a fabric reset comes takes effect at that queue's abort word, and the model then drops the queue's ring packets of the new stream and counts their words until an enable. The model judges the header of every ring packet by the no-interleaving rule before it applies the disable rule, so a packet for a disabled queue inside another queue's open draw is predicted with an error of code 1, and a dropped packet neither opens nor ends a draw. The enable bit of a status packet is predicted as 1 until a waiting disable takes effect. The slot that a context write takes, the data that a load returns and the token that it carries are predicted from the rename rules of the specification, so the lowest-free-slot rule, the last-free-slot rule, the last-use flag and the mapping cleared by a dropped write are all checked through the token and data of later loads.

Status and error packets are predicted in three ordered lists for each port: those raised by the command stream, by the doorbell stream and by retire tokens. An error for a queue number out of range, a reserved header or a doorbell, is expected on the compute port. A status packet is compared in full only at a quiet point, after the testbench has drained every beat and returned every token. Elsewhere its pointers, head-buffer count, error count and free-slot count are left out, because they are sampled when the packet is formed. Each pointer field is predicted as a position in the form of the doorbell word, the row in bits 6:0 and the wrap bit above them.

A status request for a queue whose status packet is still waiting is merged into that packet. The model marks such a request as optional, because the earlier packet may already have left in the cycles before the request was decoded. A status beat may then stand for any run of requests of its queue, and optional requests that no beat took are forgotten at the end of each drain. Where the port is owned mid-dispatch for the whole time, the ``errors`` run counts the status beats of the queue and requires exactly one.

Tokens are returned by the retire agent with random delays and in random order. The agent drops every token that it holds at each core reset and before each reset of both domains, so it returns no token issued before a reset, except the old token that the ``core_reset`` run offers on purpose after a core reset alone. Whether a token frees a slot before or after a context write takes one depends on timing, so the agent returns no token from just before a context write header until 64 core cycles after its last payload word. Tokens that are wrong on purpose (returned twice, of another generation, or for an idle slot) are sent only when the command stream is idle.

What is judged by rule
----------------------

Where the order of beats on a port depends on arbitration timing, the scoreboard checks these rules instead:

- No beat of another queue, and no status or error beat, appears between a beat without the boundary flag and its queue's boundary beat.
- A beat offered and not taken is offered again unchanged in the next cycle.
- Once a context load has started, a state beat is taken in every cycle in which ready is high, as long as ready has not fallen since the load's first beat.
- At a boundary, no queue wins against a queue of higher priority that was eligible, and no queue wins against an older eligible queue of equal priority. The owner does not keep the port past its slice against an eligible queue of equal priority, never keeps it with a slice of 0, and does not give it up while it has an eligible packet and slice left.
- A switch to a queue that was eligible takes at most two idle cycles.
- At a boundary, the status or error packet in the port's packet register is sent ahead of any queue. The next one is formed only after that packet is taken and may go at a later boundary, so a port that has just sent one is not judged.
- No packet leaves before a doorbell has covered it.

A queue counts as eligible for these rules only when its head packet and the doorbell that covers it were accepted at least 30 core cycles earlier, and only decisions made after at least eight cycles of ready are judged, so that pipeline latency is never taken for a fault. The owner's claim to keep the port is judged only when it took the port with a full head buffer and has sent single words since, because the head buffer refills one word a cycle. The summary line of each run gives the number of boundary decisions that were judged.

Ready outputs are checked in every cycle. Outside resets, ``retire_ready`` and ``doorbell_ready`` must be high, and ``cmd_ready`` must be high while no queue holds more than 96 words. After ``core_rst_n`` falls, ``retire_ready``, ``gfx_valid`` and ``cmp_valid`` must be low within four core cycles, and ``cmd_ready`` and ``doorbell_ready`` within three further fabric cycles. They stay low until the core comes back, and ``cmd_ready`` may rise only after ``retire_ready``. After ``fabric_rst_n`` falls, ``cmd_ready`` and ``doorbell_ready`` must be low within three fabric cycles. When ``fabric_rst_n`` has been low for 40 fabric cycles and no header waits for room, ``cmd_ready`` must be high at the fifth fabric edge that samples ``fabric_rst_n`` high: two synchronizer stages, one cycle to leave reset and one to raise the readies.

After a fabric reset of an idle block, both readies must fall and rise at exactly the fabric edges that the specification gives (ailanthus-qarb specification, section Fabric reset alone). The testbench follows the reset from the edge at which the readies fell, counts the core edges to the flush report and the fabric edges back, and takes the later of that edge and the one set by ``fabric_rst_n``. Where an edge of one clock falls at the same instant as the edge of the other that it follows, the simulator decides their order, so that case is run again later, up to four times in all.

Every run ends with two checks of the clock gates, made through the record that the cell model keeps of each instance. Every instance of the model is held to the same rules. It may pass no clock edge while its enable is low (the testbench holds ``scan_en`` low in every run), and its enable must have been low for at least 1,000 core cycles, so that a gate held open is seen. The queue gates are then counted by their place in the hierarchy. A gate under ``g_queue[N]`` of the design belongs to queue N, and the testbench reads N from the instance's name, which the mutant check's flattened copy writes as one escaped identifier (``\g_queue[4].u_queue.u_clock_gate.u_cell``). Exactly one gate must stand under each queue from 0 to ``NUM_QUEUES`` - 1, and a queue without one is named in the failure. A gate anywhere else is judged by the same rules and named in the log, but is not counted as a queue gate. The gate-level netlists hold no instance of the model, because their cells come from Liberty, so the check is left out there with a note. The testbench cannot tell that case from an RTL with no gates at all, since both leave the record empty and are built with the same files, defines and plusargs, so ``make clock-gate-check-bad`` shows the check failing on the RTL (see section Bad cases of the testbench's checks).

Every wait in the testbench ends in a check that can fail. A wait for words to be accepted, for the stream to be held, for a queue's beats to leave, for the stimulus backlog to drain, for doorbells before a core reset or for the fabric side to return fails with a message at its limit. A wait over a fixed window, such as the 64 core cycles after the workload's last word or the 100 fabric cycles in which the readies must stay low in the ``fabric_abort`` run, checks its stated outcome at the end. The full-ring cases wait at most 2 us for the hold, and the DR-3 case checks both that the uncovered packet stays and that it leaves once covered.

Runs
----

Each run is selected with ``+test=NAME`` and, for the random run, ``+seed=N``. Every run first checks the complete status of queues 2 and 0 after power-up, ends with the two clock gate checks, and prints one ``CHECK name: ok`` or ``CHECK name: FAIL`` line for each named check.

================  ======================  ==================================================================
Run               Plusargs                Named checks
================  ======================  ==================================================================
workload          ``+test=workload``      8,000 single-word commands in dispatches and draws of eight over
                                          all queues, both ports always ready. Every command must have
                                          left 64 core cycles after the last acceptance. DR-4
random            ``+test=random          DR-5 (loads opening dispatches on six queues, both ports at
                  +seed=1`` to ``4``      once: queues 0 to 5 at 8 queues, 0, 1, 2, 6, 10 and 14 at 16, one
                                          in each compute group stage), DR-11 (random traffic with loads, rewrites and configuration
                                          under random, bursty and stalled ready on both ports), DR-1 (a
                                          token returned twice)
rename            ``+test=rename``        DR-1 (40 rewrites of the eight pairs of queues 2 to 5, tokens early,
                                          late, twice and out of order), slot exhaustion (the table is filled
                                          queue by queue to 31 pairs: four on queues 0 to 6 and three on
                                          queue 7 at 8 queues, two on queues 0 to 14 and one on queue 15 at
                                          16, and the write of the last pair is refused), case (a) (that write gets a slot
                                          once last-use loads of queue 2 have retired), case (b), DR-3
                                          (stream goes on after exhaustion), DR-2
errors            ``+test=errors``        Reserved type and the first queue number past the last queue and
                                          20 (code 7), bad doorbell rows and a doorbell for that queue
                                          number (code 6), interleaving (code 1), bad and stale tokens
                                          (codes 4 and 5), disabled queue, four status requests (two for
                                          queue 5) giving one packet for each queue, pointers past the wrap
                                          in status, DR-3 (queue 3 keeps the compute port with a boundary
                                          packet that no doorbell covers while the ring of queue 7 fills and
                                          holds the stream for 40 fabric cycles; that packet must still wait
                                          at least 200 core cycles after queue 3's first packet left, and
                                          must leave within 35 core cycles of the doorbell that then covers
                                          it), the error list of four, then on every queue an interleaved
                                          packet inside an open dispatch (code 1) and the exact word count
                                          at which the ring holds the stream: 157 words with all 120 rows
                                          used, and 154 with a one-word packet among them and three rows
                                          free. Then, on every queue, two status requests while another
                                          queue of its port owns the port mid-draw or mid-dispatch, which
                                          must give one packet for each queue, and six bad doorbells behind
                                          such an owner, which must give four error packets, with every
                                          queue's error count read back at one quiet point. Last, a reserved
                                          header of each reserved type (5, 6 and 7) for every queue, which
                                          must give code 7 on that queue's port, a header for every queue
                                          number from ``NUM_QUEUES`` to 31, which must give code 7 on the
                                          compute port, and a bad and a stale token naming every queue,
                                          which must give codes 4 and 5 on the compute port with the token's
                                          queue field as their queue. Every queue's error count is then read
                                          back again at one quiet point
disable           ``+test=disable``       DR-6 for graphics queue 0 and compute queue 4, a disable with no
                                          open dispatch, case (f), dropped words counted past 64, dropped
                                          words counted on every queue, and every queue's count read back at
                                          33 and at 62 modulo 64, then a disable inside every queue's open
                                          dispatch, which must wait for its boundary packet. After a reset
                                          of both domains, queues 0 and ``NUM_QUEUES`` - 1 each request
                                          their status while a disable waits in a draw or dispatch that no
                                          doorbell covers yet, which must show enable 1, and again after the
                                          boundary packet, which must show 0. A packet for a disabled queue
                                          inside another queue's open draw or dispatch (queue 1 in queue 0's
                                          with the boundary flag, ``NUM_QUEUES`` - 1 in queue 2's without
                                          it) must give one error of code 1 and be dropped and counted. A
                                          dropped packet without the boundary flag (queues 0 and 2) must
                                          open nothing, so the packets of queues ``NUM_QUEUES`` - 1 and 1
                                          after it give no error
core_reset        ``+test=core_reset``    DR-7 in mid-packet with a command, a doorbell and a stale token
                                          in the first cycle after the reset, DR-7 state and generation,
                                          DR-7 in mid context write, DR-7 in mid context load, DR-7 under
                                          load (every register back at its reset value), case (d) with a
                                          reset of one core cycle
fabric_reset      ``+test=fabric_reset``  DR-8 in mid-packet with a header in the first cycle after the
                                          reset, case (e) on every queue, a partial context write, case
                                          (c), and DR-8 with the stream held. In the held cases the full
                                          ring of queue 0, queue 1 or the last queue holds a header for
                                          room behind its stalled port, and ``cmd_ready`` must be low for
                                          20 fabric cycles when ``fabric_rst_n`` falls, after exactly 157
                                          words. Nine words are then in flight (accepted and not yet in a
                                          ring): the held header and the full command FIFO behind it. They
                                          end at the end of a packet of queue 1, one word into a packet of
                                          queue 1 in its open draw, or two words into a packet of queue 2
                                          in its open dispatch. The port stays stalled for 16 fabric cycles
                                          after the fall, in which the readies must stay low. The complete
                                          packets, the abort beats, the write pointer in status after the
                                          rollback and a header in the first cycle after ``cmd_ready``
                                          rises are then checked. Every case is run twice: with
                                          ``fabric_rst_n`` low for 2 to 4 fabric cycles, which ends before
                                          the flush, and for 40, which outlasts it. The same check is then
                                          made on queue ``NUM_QUEUES`` - 2 with 0 to 7 words behind the held
                                          header in the command FIFO, once for each level with
                                          ``fabric_rst_n`` low for 2 to 4 fabric cycles, because a reset of
                                          40 would keep the readies low by itself. Command fetch offers the
                                          held header and only those words: the rest of the header's packet,
                                          which ends the open dispatch, then a one-word packet that opens a
                                          draw of queue 0 and a three-word packet that ends it. The partial
                                          packet at 0 to 2 and at 5 and 6 words is rolled back, and an abort
                                          beat is expected at 0 to 2 and at 4 to 6 words. Then fabric resets
                                          of 1 to 20 fabric cycles on an idle block, each with the readies'
                                          edges predicted exactly
fabric_abort      ``+test=fabric_abort``  A fabric reset, low for 2, 20 and 40 fabric cycles, in an open
                                          draw of queue 1 after its full ring has held the command stream
                                          for 40 fabric cycles behind a stalled port. The held header and
                                          then the abort word wait for room, so ``cmd_ready`` and
                                          ``doorbell_ready`` must stay low for the 100 fabric cycles that
                                          the port stays stalled. Once it drains, queue 1's complete
                                          packets, the abort beat and a draw of queue 0 must follow in
                                          order, and a dispatch of queue 2 must go through. A fabric reset
                                          with a partial packet of queue 1 in its ring behind a full head
                                          buffer, with the port released 0 to 31 core cycles after the
                                          reset, so that a refill meets the rollback, and the same on every
                                          other queue with the port released 3, 7, 8, 9 and 20 core cycles
                                          after the reset. Then a fabric reset inside every queue's open
                                          dispatch, each of which must give that queue's abort beat. Last, a
                                          fabric reset, low for 2 and for 40 fabric cycles, while a disable
                                          waits in an open draw or dispatch: on queue 1 and on queue
                                          ``NUM_QUEUES`` - 1, each owning its port, and on queues 0 and 2,
                                          each behind a closed draw of the other queue (1 or ``NUM_QUEUES``
                                          - 1) on a stalled port. The abort beat must leave with the
                                          boundary flag and the other queue's new packets after it, the
                                          queue's five words of the new stream must be dropped and read back
                                          exactly in its status, and its three packets after an enable must
                                          leave in order. Then the same on queues 1 and ``NUM_QUEUES`` - 1
                                          with the ring full, so that a held header and then the abort word
                                          wait for room: the readies must stay low for the 20 fabric cycles
                                          that the port stays stalled, with the same checks after it drains
priority          ``+test=priority``      DR-4 (owner with nothing eligible), priority order on both ports,
                                          long slice, slice of 0 (two-packet dispatches, then one-word
                                          dispatches that must alternate at every beat), a higher priority
                                          arriving during a slice, a slice of 100 cycles on each port, a
                                          backlog of 40 words on every queue under seven sets of priorities
                                          (one round for each bit of the queue number, so every ordered pair
                                          of queues gets 1 and 0, and 3 and 2, and one set is random) with
                                          every queue's configuration read back in status, configuration
                                          during a draw. Then the slice cases on every queue: a slice of 255
                                          with two three-packet dispatches of one-word packets on each
                                          queue, each of which must hold its port once for all six packets,
                                          a slice of 0 with eight one-word dispatches on each queue, which
                                          must pass the port on at every beat, a higher priority arriving
                                          during a slice of 255 with every queue as owner and as arriving
                                          queue, and a slice of 100 cycles against eligible queues of equal
                                          priority, in which each queue's first tenure must last 92 to 113
                                          beats
errors, end       ``+test=errors``        After a reset of both domains, a doorbell taken with the header of
                                          a late two-word packet on queue 3, 8 words waiting (row 10, wrap
                                          0). Then 120 cases on queue 3 (doorbell -3 to +2 fabric edges
                                          from the header, payload 2 or 3 edges after it, 8 to 12 words
                                          waiting, port owned or free) and 24 on every other queue. Every
                                          packet must leave within 40 core cycles of the later of its last
                                          word and the doorbell
core_reset, end   ``+test=core_reset``    After a reset of both domains, a second core reset falling at -35
                                          to +10 fifths of a core cycle from the core's return from the
                                          first, at two clock phases. Then
                                          a core reset falling 1 ns before the rise of a 20 ns fabric reset,
                                          from generations 2 and 1 at five clock phases, followed by an old
                                          and a new token, and that fall swept from 6 ns before to 8 ns
                                          after the rise
================  ======================  ==================================================================

The checks of the ``fabric_reset`` and ``fabric_abort`` runs are separated by a reset of both domains, so a fault in one case is not carried into the next. The resets of the refill sweep, 32 on queue 1 and five on each other queue, follow each other without one.

Figures
-------

Runs print ``FIGURE context_load_cycles N`` (core cycles from the first to the last beat of a context load taken with ready high throughout, so 32 is the target) and ``FIGURE switch_idle_cycles N`` (idle cycles between a boundary beat and the next queue's first beat) with the worst value they measured. The workload run prints ``FIGURE commands_per_kilocycle N``, which is 1000 x 8000 divided by the fabric cycles from the first acceptance to the last, plus one. Its activity is the one used for power.

==========================  =======  ===================================
Figure                      Target   Measured (RTL)
==========================  =======  ===================================
commands_per_kilocycle      >= 1000  1000
context_load_cycles         <= 32    32
switch_idle_cycles          <= 2     2 (random runs), 1 (rename run)
==========================  =======  ===================================

Running one run
---------------

``tb/qarb_tb.f`` lists every file in compile order, with the include folder. With Verilator, from the project's root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -j 4 -f tb/qarb_tb.f --top qarb_tb \
       +define+QARB_NUM_QUEUES=8 -Mdir build/tb/obj -o qarb_sim
   build/tb/obj/qarb_sim +test=rename +period_ns=0.909

Set ``QARB_NUM_QUEUES=16`` for the derivative. The four-state simulator takes the same file list, define and plusargs (see tools/). Add ``+trace`` to print every beat taken and every packet the model completes. The watchdog ends a run with ``BENCH FAIL`` after 400 us of simulated time, or after ``+watchdog_ns=N``.

All twelve runs together simulate about 321 us at 8 queues and 376 us at 16, and took about 4.5 s and 7.6 s of Verilator time in the sign-off's bench check, against its aim of 40 s for all runs together. The longest run, ``core_reset``, simulates about 175 us, inside the 400 us watchdog. The sign-off allows twelve runs, so the late-packet cases end the ``errors`` run and the reset cases end the ``core_reset`` run, each after a reset of both domains. A build takes about 45 s.

Bad cases of the testbench's checks
-----------------------------------

Two make targets show that the full-ring wait and the clock gate check fail on a bad design. Each copies the RTL into the build folder, applies a patch from ``tests/cases/``, builds the testbench against the copy, runs one run and passes only when the named check fails with the expected message. Both run in ``make signoff`` and in CI at each level.

==============================  ===============================  ==========================================================
Target                          Patch                            Expected failure
==============================  ===============================  ==========================================================
``make bench-wait-bad``         ``send_uncovered_packet``        Queue 3 takes a packet as eligible without its doorbell.
                                                                 The DR-3 check fails with "queue 3 sent its boundary
                                                                 packet while no doorbell covered it"
\                               ``delay_covering_doorbell``      Queue 3 takes each doorbell 64 core cycles late. The DR-3
                                                                 check fails with "queue 3 did not send its boundary
                                                                 packet within 35 core cycles of the doorbell that covers
                                                                 it"
``make clock-gate-check-bad``   ``ungated_queue``                Queue 3 is clocked straight from the core clock. The
                                                                 queue gate count fails with "no clock gate under
                                                                 g_queue[3]"
\                               ``open_queue_gate``              The test enable of queue 4's gate is stuck at 1. The gate
                                                                 rule fails with "g_queue[4].u_queue.u_clock_gate.u_cell
                                                                 passed 2893 clock edges with its enable low"
\                               ``spare_clock_gate``             A spare gate beside the status unit, never enabled. The
                                                                 run must pass, with the spare gate named in the log and
                                                                 not counted as a queue gate
==============================  ===============================  ==========================================================

Checks that fail
----------------

A check that fails is kept in its run and is listed in ``tb/pending`` with the time, what was observed and the rule it breaks, until the RTL is corrected. The sign-off measures coverage and mutants only when every run passes. Every run passes on the RTL at both levels.

Mutants
-------

The mutant check of the sign-off command draws 30 mutants over all modules and 20 more in control logic, and needs 26 and 14 of them caught. A mutant counts only against runs that pass without it, so every run must pass before the check is made.

In release 1.4's release run, coverage reached 99.77% of lines and 99.29% of branches at both levels, and the mutant check caught 29 of 30 at 8 queues (survivor: the decode mutant) and 28 of 30 at 16 queues (survivors: the decode and head-kind mutants), 20 of 20 in control logic at each (run record Release 1.4). The table gives the figures of the two releases before it.

=========================  ================  ================  ================  ================
Figure                     Release 1.2, 8    Release 1.3, 8    Release 1.2, 16   Release 1.3, 16
=========================  ================  ================  ================  ================
Lines covered              99.44%            99.77%            99.44%            99.77%
Branches covered           99.06%            99.29%            99.06%            99.29%
Mutants caught, all        29 of 30          29 of 30          28 of 30          28 of 30
Mutants caught, control    20 of 20          20 of 20          20 of 20          20 of 20
Survivors                  decode            decode            decode and        decode and
                                                                 head kind         head kind
=========================  ================  ================  ================  ================

In release 1.3 the draw is the same as in release 1.2, because the RTL is unchanged, and the survivors are the two mutants that the proofs below cover: decode's header capture (26 at 8 queues, 32 at 16) and queue 11's head kind (22, at 16 queues). The new cases cover the branch of decode that applies a waiting disable at an abort word, and 885 of 887 lines and 422 of 425 branches are reached. Three branches stay uncovered at both sizes:

- ``qarb_status.sv`` line 66, the saturation of a queue's 16-bit error count. It needs 65,536 errors of one queue, which takes at least 65,536 core cycles (about 60 us) of errors alone, more than the testbench's time allows.
- ``qarb_decode.sv`` line 640, the flush step that waits for doorbells still in the doorbell FIFO. Decode takes a doorbell in every core cycle and the stream is never held, so in every run the FIFO was already empty when the three-stage synchronizer showed the fabric reset. Whether any input order leaves a doorbell there at that point was not settled.
- ``qarb_context_store.sv`` line 122, the lowest rank of a bank read, a load's first read while its port's shift chain still holds beats that the skid buffer can cover. In every run a load's first read found the chain empty, or on its last beat with the skid buffer empty. Whether a grant can meet a fuller chain was not settled.

The figures of earlier releases follow. The table below comes from the whole sign-off run of Release 1.0 at commit ``1e6b139`` (run record Release 1.0), at ``NUM_QUEUES`` = 8, and its figures equal those of an earlier run of the bench, coverage and mutant checks alone on the testbench of commit ``53f2a6e``. The sign-off runs of release 1.1 (run record Release 1.1), with the same RTL and testbench, caught the same counts. The decode survivor carries the number 26 in the run with ``--record`` and 27 in the release run, because the draw can change between runs. The testbench passed on the gated netlists of release 1.1 too, synthesized and final, from three random starts and from all ones. Coverage reached 99.4% of lines and 99.1% of branches. In the release run of release 1.2 the mutant check passed at both levels, catching 29 of 30 mutants at 8 queues (survivor: the decode mutant) and 28 of 30 at 16 queues (survivors: the decode and head-kind mutants, both proved to change no output), and 20 of 20 in control logic at each; coverage stood at the same figures (run record Release 1.2). The sign-off command also proved two further mutants of the first draw equivalent by itself, which the table does not count.

=======  ========  ======  ==========
Draw     Caught    Needed  Survivors
=======  ========  ======  ==========
all      29 of 30  26      27
control  20 of 20  14      none
=======  ========  ======  ==========

At 16 queues the whole sign-off run of the derivative (run record qarb16 first full pass) caught 29 of 30 mutants, with three more proved equivalent by the sign-off command, and 20 of 20 in control logic, with 99.4% of lines and 99.1% of branches covered. Its survivor (22) sets ``kind == 3'd5`` to 0 in queue 11's head-kind logic. That turns the head kind of an abort word from 2 to 0, and the head kind is only ever compared with 1 (the port arbiter's test for a mapped context load), so no output changes. The sign-off command's own proof of it ran out of time at that size, and ``make head-kind-mutant-proof`` proves it (below). ``signoff run signoff/qarb.toml --only function`` on the same testbench gave the release figures above at 8 queues. The whole run on the derivative's rerouted layout (run record qarb16 clock skew and trunk layers) caught 28 of 30 with three more proved equivalent, and 20 of 20. Its draw holds mutant 22 again and decode's header capture mutant, which the decode proof below covers.

Two of the 29 in the first draw end in a hang rather than a failed check. That draw differs from the one of the earlier whole sign-off run in one mutant: an inverted ``bell_take && bell_bad`` in decode's error queue has taken the place of an inverted bit of rename's ``table_slot``, so the mutants from 25 on carry numbers one higher than before. Because the numbers can move, each mutant is named below by its change as well.

Four mutants survived the earlier run. Three are now caught, and the fourth is proved to change no output.

- Test enable of queue 4's clock gate stuck at 1 (10). The gate never closes, which changes power and no output. The clock gate model now records, for each instance, the cycles in which its enable was low and the edges it passed in them, and every run ends by requiring no such edge while ``scan_en`` is low. The check reads each instance's place from its name, which works on the RTL and on the flattened design of the mutant check alike. Every run fails on this mutant. In the ``workload`` run queue 4's gate passes 9,756 edges with its enable low.
- Bit 5 of the dropped-word increment of queue 0 inverted (92). Every increment flips bit 5, and the next increment flips it back, so the count is right after every even number of words below 32 and again from 64 to 94. The status packet carries all 16 bits of the count, but the ``disable`` run read queue 0's count back only at 4 and 10, which both look right. The run now drops words on every queue until the count is 33 modulo 64 and reads it back, then until it is 62 modulo 64 and reads it back again. The mutant shows 65 where 33 is due.
- ``release_fabric`` stuck at 1 in ``!release_fabric`` of the fabric reset register (103). The register then toggles in every fabric cycle once the synchronized ``fabric_rst_n`` is high, and the fabric side can leave reset only in a cycle in which the register is set, that is at every second edge. When the flush report comes after ``fabric_rst_n`` has risen and arrives on the other edge, the readies rise one fabric cycle late. The ``fabric_reset`` run's holds of 40 cycles end after the flush, where the release is timed by the pin and both designs agree, and its short holds come with traffic whose flush time is not known at the ports. The new idle release sweep predicts the exact edge (see What is judged by rule), and the mutant raises the readies one edge late after holds of 3, 5, 7 and 9 fabric cycles.
- Packet fields captured in every cycle that waits on a header (27, numbered 26 in the earlier run). This mutant is equivalent, as shown below.

In mutant 27, ``consume`` is stuck at 1 in the ``consume && header`` enable of decode's packet capture. Yosys, with which the mutant check reads the RTL, gives the four registers of that block one enable, so the mutant captures all of ``packet_queue``, ``packet_boundary``, ``packet_start`` and ``context_slot`` in every cycle in which a header is due (``remaining`` is 0), not only when the header is taken. Each of the four is read only while a packet is in progress, through ``write_queue``, ``drop_queue``, the draw and disable update, the partial rollback and ``context_word_slot``, or else through the rollback queue and position, which the queues read only in cycles with ``ring_rollback_valid``. ``remaining`` leaves 0 only in a cycle in which a header is taken, where both designs capture the same values, and nothing is captured while it is not 0. The four registers therefore agree in every cycle in which they are read.

``make decode-mutant-proof`` proves this. It copies the decode RTL twice at run time, applies the mutant as a patch (``tests/mutants/header_capture.patch``) to one copy and runs a property check (``tests/mutants/decode_mutant.sby``, PDR) on a miter of the two (``tests/mutants/decode_miter.sv``). The miter compares every output of decode in every cycle, the rollback queue and position in the cycles with ``ring_rollback_valid``, from a start of zeros under any inputs. The proof ended in PASS in three runs, after 196 s, 247 s and 204 s. ``make decode-mutant-proof-bad`` runs the same proof on a decode that captures in every cycle (``tests/cases/decode_capture_every_cycle.patch``), and it fails on ``context_word_slot`` at step 4 after 9 s. A proof that times out after 20 minutes fails the target. The project's equivalence checker was tried first on the same pair, with the rollback outputs masked by their valid, and gave no answer after 6 and 10 minutes in its two sequential modes, because the captured registers of the two copies differ in states in which nothing reads them.

In mutant 22, the queue's head kind register takes 0 where the RTL gives 2, for an abort word at the head of queue 11. The queue never reads its own head kind, and in the top module ``head_kind`` joins only the queues' outputs to the scheduler's input, which was read in the RTL and is not checked by a tool. The scheduler passes each head kind to its port arbiter, which reads it only in ``head_kind[i] == KIND_LOAD`` (1). Both 0 and 2 differ from 1, so every output of the scheduler is the same.

``make head-kind-mutant-proof`` proves this at 16 queues. It copies the queue RTL twice, applies the mutant as a patch (``tests/mutants/head_kind.patch``) to one copy and runs a property check (``tests/mutants/head_kind.sby``, k-induction over three steps) on a miter (``tests/mutants/head_kind_miter.sv``). Each side of the miter is queue 11 and a scheduler, with the other fifteen queues' head fields as free inputs shared by both sides, so the proof holds for anything that the rest of the block does. The miter compares every output of the queue but its head kind, and every output of the scheduler, in every step. For the induction it also requires every other register of the queue, both schedulers' registers and the clock gate's latch to agree, and the mutant's head kind to be the original's with 2 read as 0. The clock is modelled, and the queue's clock gate takes a latch model (``tests/mutants/clock_gate_proof_model.sv``), so the gated registers take only the edges of enabled cycles. Each side's state bank returns one free word, the same for both, in each step (``tests/mutants/state_bank_proof_model.sv``), and the miter requires both queues to drive their banks alike. Real banks driven alike return the same words, so this covers them. Both sides start from zeros. The proof ended in PASS in three runs, after 48 s, 46 s and 45 s. ``make head-kind-mutant-proof-bad`` runs the same proof on a queue that gives an abort word the head kind of a context load (``tests/cases/head_kind_as_load.patch``), and it fails at step 1 on the head kind comparison after 4 s. A proof that times out after 20 minutes fails the target. A first form of the miter, without the state comparisons and with both banks modelled in full, timed out in PDR after 20 minutes.

What is not checked
-------------------

The scan outputs are not checked, because they are tied low in the RTL and carry the chains in the routed netlist. The clock gate check is not made on a gate-level netlist, which holds no instance of the cell model. The release after a fabric reset is predicted to the edge only on an idle block, because with traffic the flush time is not known at the ports. The order of status packets of different queues is free. Word 1 of an abort beat is not compared, because the model leaves it out.

These weaknesses are known and stay open:

- The full refill sweep of 32 release delays runs on queue 1 alone. Every other queue gets the five releases (3, 7, 8, 9 and 20 core cycles) that put each stage of the refill in the rollback cycle, because the full sweep on every queue would add about 63 us to the ``fabric_abort`` run at 16 queues and take it past 60 us.
- Code 3 is raised on queue 3 alone, in the ``rename`` run.
- The fill levels of the command FIFO are set behind a header held for room, because the core drains the FIFO faster than the fabric fills it. Below a full FIFO ``cmd_ready`` stays high, so the level follows from the words offered and is not seen at the ports. The sweep runs on one queue with one ending of the words.
- With ``fabric_rst_n`` low for 40 fabric cycles the pin alone keeps the readies low while the port stays stalled, so the 40-cycle held cases cannot show that the flush waits for room. The short resets show it.
- Error packets leave one every three core cycles, so the code 7 and token cases space their headers three fabric cycles apart and their tokens four core cycles apart, because the model does not predict errors dropped from a full list by timing. The specification gives no rate for error packets.
- The exact word counts of the full-ring check (157 and 154), which the held-stream cases of ``fabric_reset`` also use, depend on the five beat registers between a queue and its port, so a change to that pipeline changes them.
- A status request for a queue that owns its port while its disable waits is not made, because that packet leaves only after the queue's boundary beat and the ports do not show whether it was formed before the boundary packet was decoded.
- In the held case of the ``fabric_abort`` run, the wait of the held packet and that of the abort word look the same at the ports, so the case does not tell them apart.
- The checks of the ``disable`` run are separated by a reset of both domains only before its last block, so a failure there can upset the later checks of the run.
- The gate model cannot see ``scan_en``, so it counts an edge passed with the test enable high as passed while closed. This is right only because no run raises ``scan_en``. The hierarchy count also expects the design instance to be named ``dut``.
- In the long-slice case on every queue, the slice counter runs while the testbench stalls the port, so the first owner has used about 190 of its 255 cycles when the port is released. The case keeps little margin if its stimulus grows.
- A design that loses beats makes each missing beat wait out the 20 us drain limit, so such a run can take up to about 210 us, still inside the 400 us watchdog.
- The reference model samples a status packet's fields when the request is accepted, while the RTL and the specification sample them at the pick. A status request followed at once by a configuration of the same queue (a disable of an idle queue, for example) therefore gives a beat whose enable bit differs from the prediction, and so does a configuration between two requests that merge before the pick. The testbench never sends that sequence, and the model is locked.
- An optional status request that does produce its own packet must have its beat taken within the 24 core cycles that a drain waits before it forgets optional items. A consumer that holds ready low for long at that point could make a correct design fail.
- The stimulus counts the words of dropped packets in its ring positions, so after a queue has dropped words its doorbells lie that many positions past its written words. That is within the reach that the interface allows, and the model covers packets by the words written, as the block does, but a later packet of such a queue can leave before the doorbell that the stimulus meant for it.
- The testbench tells the model that both domains were in reset when a core edge finds ``core_rst_n`` fallen, with ``retire_ready`` not yet back, while ``fabric_rst_n`` is low. Against the window of the interface description (ailanthus-qarb interface, section Resets), that test can miss an overlap that the block sees for a ``core_rst_n`` fall from one core cycle before the rise of ``fabric_rst_n`` to P, and can count one that the block does not see for a ``fabric_rst_n`` fall from R - 5 Tc - 3 Tf to R. The overlap cases of the ``core_reset`` run therefore read the generation back and give it to the model. The testbench ends a core reset in the model when ``retire_ready`` rises, so two core resets with ``retire_ready`` low between them would be counted once.
- The slice rules judge an owner against the slice in the model's configuration at the time of the decision, while the block uses the slice loaded when the queue took the port. A configuration of the owner's slice during its tenure and more than 30 core cycles before a decision would be judged against the new slice. The testbench never sends that sequence.
- The late-packet cases at the end of the ``errors`` run run at the nominal clock ratio with both ports always ready. Whether a late packet strands depends on the clock phase, so one case alone can pass on a design with that fault. The directed case and the sweeps together failed on such a design at core periods of 0.5, 0.909 and 1.24 ns, run by hand with ``+period_ns``.
- The second-reset cases at the end of the ``core_reset`` run run on an idle block at two clock phases and offer no word between the two pulses, so what becomes of a word that the readies take there is not checked.
- At 16 queues the sign-off's mutant check left one control mutant alive: the bypass term of queue 14 with its read-issued condition stuck at 0 (``rtl/qarb_queue.sv``). A write into an empty ring then also goes straight to the head buffer while a refill read is in flight, and no run tells that apart at the ports. It needs a better test.
- In the last core cycle of the window in which a core reset may or may not overlap a fabric reset, the core logic can clear the FIFO read pointers after the fabric side has left reset, while the write pointers keep their value. That was seen on an idle block without a fault, found by reading the reset control, and is not tested with traffic.
