Design review
=============

The plan of ailanthus-qarb was reviewed against the requirements before design work began, by reading and arithmetic, with concrete cases worked step by step. A second reading of the plan later found six more cases (DR-15 to DR-20). The plan for release 1.1 (register clock gating and hold recovery) was reviewed the same way before its work began, and found five more (DR-21 to DR-25). The plan of the 16-queue derivative ``qarb16`` was reviewed the same way and found three more (DR-26 to DR-28). The plan of release 1.4, which corrects the status unit by a functional ECO on the routed layouts of both levels, was reviewed the same way and found six more (DR-29 to DR-34). Each fault below was shown by its failing case, the plan was changed, and the change is covered by the bench check or layout run named in the last column. Bench checks are printed in the bench log under the name given (for example ``CHECK DR-2``), and the runs are described in the verification plan (ailanthus-qarb verification).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Slots were released through an ordered list of rewrites. A token that returned while its slot was still mapped found the list empty and was dropped, and the slot never came back. After about 30 rewrites every context write waited for a slot and the stream stopped.
     - high
     - Each slot has a mapped bit and a count of loads in flight, and is free when unmapped with a count of zero. A token for a zero count or of an older generation is an error.
     - Bench run ``slots``: rewrites and loads for longer than 32 slots would last, tokens early, late, twice and out of order, and a check that no slot is lost or reused while a load of it is in flight.
   * - DR-2
     - A context write that followed a waiting load of the same pair remapped the pair before the load was granted, so the load streamed the new state, depending on port timing.
     - high
     - Decode resolves every load's slot in stream order and stores it in the load's ring word, where its count is also taken.
     - Bench check ``DR-2``: a load waits behind a busy port while a rewrite of its pair completes and must return the old state.
   * - DR-3
     - Holding the command stream for a full ring, or for a slot, could wait on a boundary packet or a token behind the held word.
     - high
     - Command fetch never interleaves queues within a draw or dispatch, and a header that breaks the rule is reported. The stream is never held for a slot. A write that finds no slot is dropped with an error, and a write to a new pair may not take the last free slot.
     - Bench checks ``DR-3``: one ring fills while another queue owns the port, and the slots are exhausted, and traffic must resume with the error status seen. The owner's boundary packet must stay while no doorbell covers it and leave within 35 core cycles once one does (``make bench-wait-bad`` shows the check failing on two bad designs).
   * - DR-4
     - An owner with no packet left kept its port until its 64-cycle slice ran out, so the workload's rate fell to about a fifth.
     - high
     - The owner keeps the port past a boundary only while it has an eligible packet, its slice lasts and no higher priority waits.
     - Bench run ``workload`` (commands_per_kilocycle, switch_idle_cycles) and check ``DR-4`` with long slices and mixed priorities.
   * - DR-5
     - A switch to a dispatch that opens with a context load took more than two idle cycles, because the slot lookup and a bank read by the other port each added a cycle.
     - medium
     - The first wide read starts in the cycle after the grant with the slot held beside the arbiter, and switches between head-buffer packets cost no idle cycle.
     - Bench check ``DR-5``: dispatches that open with context loads on both ports at once, measured by switch_idle_cycles and context_load_cycles.
   * - DR-6
     - A queue disabled mid-draw dropped its remaining packets, its boundary packet among them, and kept its port for ever.
     - high
     - A disable takes effect at the queue's next boundary for its words and its grants.
     - Bench check ``DR-6``: each kind of queue is disabled mid-draw and mid-dispatch, and the other queue of its port must then be served.
   * - DR-7
     - After a core reset alone, ready stayed high for up to three fabric cycles into the reset, a token could be accepted in the edge at which rename reset, and the next word after the reset was payload taken as a header.
     - high
     - The readies fall before the logic behind them is reset, and the fabric side drops the rest of a packet in progress, so decode restarts on a header. DR-18 tightens this further.
     - Bench run ``core_reset``: a core reset alone mid-packet, mid context write and mid context load, each followed by an access in the first cycle after it ends.
   * - DR-8
     - A fabric reset alone returned the write pointer from 13 to 0 in one edge, so three Gray bits changed together and the live reader read stale entries.
     - medium
     - The FIFO pointers are cleared only while both domains are in reset. A reset of one side freezes the writer and lets the reader drain, so a pointer never moves by more than one Gray step.
     - Bench run ``fabric_reset``: a fabric reset alone in mid-packet and with a header held by a full ring and 0 to 8 words behind it in the command FIFO, each followed by an access in the first cycle after it ends.
   * - DR-9
     - Power via stacks at every rail position covered a reserved M6 track for about one rail in four.
     - high
     - M5 straps tie the rails, and every stack from M5 to M8 stands between the reserved tracks.
     - The rule 7c report on the final database, and the grid and IR checks of the sign-off run.
   * - DR-10
     - Per-pair capture registers for both ports sent 2,048 beat wires east, which with the crossbar's 1,280 took 94 to 117% of the east-running M4 and M6 tracks.
     - high
     - Each port's beats run east through one 256-bit shift chain along the bank row, so 512 beat wires reach the east column.
     - Global-route overflow and the congestion map of the first routed run.
   * - DR-11
     - A registered ready made the block load the next beat over one that was not taken, or halve the port's rate.
     - high
     - The ready pin drives the output register's load enable and the skid buffer's read side directly. Only the stall of the stages behind uses the registered copy.
     - Bench run ``ready_random``: random ready on both consumers, with every beat checked in order, during context loads too.
   * - DR-12
     - Head buffers, per-queue read registers and group stages filled 69% of the band between the macro rows before clock, hold and repair buffers, which brought it to 74 to 85%.
     - medium
     - The group stage reads the head buffers directly, with no read register in the queue.
     - The band's density after placement, reported by the placement step.
   * - DR-13
     - The plan allowed 770 ps for the arbitration loop. OCV, 60 ps of skew between queue subtrees and the scan flop leave about 630 ps, of which wire to queues 170 um away takes 150 to 200 ps.
     - medium
     - The budget is 630 ps, and every queue's loop state sits beside its arbiter, which is placed at the middle of its queues.
     - Placed timing at the slow corner, with the loop's worst path in the run record.
   * - DR-14
     - The size ceiling of 156,000 cells lets synthesis reach 234,000 cells, far above the roughly 110,000 that one sign-off level fits on this machine.
     - medium
     - None. The ceiling is a size check set at twice the level's estimate, because synthesis settings alone move the count by half. The planned size is set through ``NUM_QUEUES`` and a synthesis too large for one level fails there.
     - The cell count of the first synthesis, recorded in the run table.
   * - DR-15
     - A mapped bit was cleared only when its pair was rewritten, which takes another slot. After 31 pairs were mapped, a new pair was refused for good, even with every load retired.
     - high
     - A context load may carry a last-use flag, which clears its pair's mapping once decode resolves it, so the slot returns with its last token.
     - Bench check ``(a)``: 31 pairs mapped and retired, then queue 7's fourth pair must get a slot once last-use loads have released earlier pairs.
   * - DR-16
     - After a dropped context write, the next load of the pair sent the state of the previous write, and a load of a pair whose first write was refused had no slot at all.
     - high
     - A dropped write clears its pair's mapping. A load of an unmapped pair leaves as one error beat (code 8) that keeps the boundary flag and counts no slot.
     - Bench check ``(b)``.
   * - DR-17
     - A fabric reset inside a dispatch discarded its boundary packet, so the arbiter kept the port for that queue until a core reset, and the full-ring hold then stopped every queue.
     - high
     - After the discard, decode writes a one-word abort packet with the boundary flag into the ring of the queue whose draw or dispatch was open, and every queue's doorbell base moves to its write pointer.
     - Bench check ``(c)``.
   * - DR-18
     - A core reset of one or two core cycles could end before the fabric writer stopped, so payload words entered the FIFO after the reset and were decoded as headers, and a long reset let up to three words in while the core was in reset.
     - high
     - The core reset is a handshake. The core holds its ports, asks the writer to stop and waits for its synchronized acknowledgement before resetting its logic, and releases the writer only after the FIFOs are drained.
     - Bench check ``(d)`` and run ``core_reset``.
   * - DR-19
     - Rolling back a partial packet after a fabric reset left its words in the head buffer when the ring had been empty, so the next packet's words were taken as its missing payload.
     - high
     - The rollback also moves the read pointer and the head buffer's tail back to the packet's start wherever they had passed it, and cancels refills in flight.
     - Bench check ``(e)``.
   * - DR-20
     - Grants of a disabled queue stopped at its next boundary on the port, while words were still written up to the next boundary in the stream, so the ring could fill and hold the stream with the enable packet behind the held word.
     - high
     - One boundary serves both sides: the first boundary packet in the stream after the disable. The queue is granted until every packet written before it has left.
     - Bench check ``(f)``.

   * - DR-21
     - Inferred clock gates could break the 60 ps skew. A head-buffer flop behind its queue's gate and an inferred gate feeds ``head_eligible``, which feeds ungated arbiter flops in the one-cycle loop. The tree builder balances gated against free branches only coarsely, release 1.0 held 43.4 ps with 8 gates, and about 200 gates were expected.
     - high
     - A trial clock tree on the gated netlist came first. Groups have at least 16 flops and at most 64, and the clock tree report gives every sink's gate depth. The tree builder estimates clock wires on M5 in place of the platform's figure, which had let the routed tree come out stratified by gate depth.
     - Clock tree report in both modes at slow and fast, on the trial and the final layout, with sinks counted behind every gate (run record Release 1.1).
   * - DR-22
     - The frozen outline can no longer show 62%. Removing the recirculating multiplexers takes about a fifth of the cell area, so the same outline gives a lower figure, and the utilization check held 62.0 +- 0.5% on every landing.
     - high
     - 62% is the starting utilization that set the outline at RTL freeze. The floorplan now takes the frozen core, and the utilization check holds the frozen die, core and macros and reports the current figure beside the freeze figure.
     - ``make utilization`` with its bad case, and the die goals of the sign-off run.
   * - DR-23
     - Behind inferred gates, a state bank's own clock net keeps only the loop flops at the arbiter, so the layout hung the bank's clock from a net tens of microns away or found no leaf buffer at all.
     - medium
     - Each SRAM is hung under the tree of the registers that drive its address and data pins, followed up through buffers and gates, and its buffer is sized and raised until it arrives a planned 10 ps ahead of their median arrival, which is its share of the skew.
     - Clock tree report with the SRAM pins among the sinks, and setup into and out of the SRAMs at the slow corner in the sign-off run.
   * - DR-24
     - The hold margins of 10 ps after placement and 5 ps after global routing were taken from release 1.0, whose estimate-to-extracted step came from a different tree and different chains.
     - medium
     - The margins stay until the step is measured by endpoint class on a release 1.1 layout at the fast corner, and the scan links are compared with shift mode there.
     - ``make hold-step`` and ``make hold-buffers`` on the final layout, and hold in both modes at the fast corner in the sign-off run.
   * - DR-25
     - The SRAM views charge the same energy on every clock edge whatever the enables, so a read, write and idle split of SRAM power is an artefact. Gating the context banks needs a new gate in the RTL, which the locked testbench would count as wrong.
     - medium
     - SRAM power is given as clock-edge energy. An RTL change may only tighten the existing per-queue gates, with the power report as its reason. The context banks stay on the ungated clock.
     - ``make power-breakdown`` on the workload run of the sign-off, before and after (run record Release 1.1).
   * - DR-26
     - At 62% and 1.6:1 the derivative's core is about 280 um wide. Eight facing pairs of state banks with 14 um channels and the 10 um centre gap need about 256 um, but the south row started east of the 30 um ingress strip and stopped at the 15 um east column, so the macro script narrowed every channel to about 11 um, which had never routed (8 um left over a thousand router violations at 8 queues), and pairs moved off the M5 tracks overlapped by 40 nm.
     - high
     - Where the pairs do not fit east of the ingress strip, the row starts at the core's west edge under the ingress logic and runs to the east column, and the macro script fails rather than narrow a channel. The scan pins move into the centre gap. The outline keeps 62% and 1.6:1.
     - ``make check-floorplan LEVEL=qarb16`` (macros inside the core, no overlap, every channel at least 14 um less the half-track shift of each bank, pins on their edges and never under a bank, chains traced), its bad case, and the detailed route of the first full pass at 16 queues with no router violation (run record qarb16 first full pass).
   * - DR-27
     - Both levels wrote their LEF macro, GDS top cell, netlist module and Liberty cell as ``qarb``, so a chip library that read both kept one abstract of 252.9 x 159.8 um or one of about 284 x 179 um, without an error.
     - medium
     - The derivative's hand-off views carry the name ``qarb16``. The integration notes say that ``qarb`` is the block of the desktop GPU and ``qarb16`` its derivative, and the README says which level is signed off.
     - ``make view-names``: both levels' committed abstracts and slow models in one OpenROAD session give two macros and two Liberty cells, and its bad case with the derivative's macro renamed to ``qarb`` fails.
   * - DR-28
     - Bench, coverage, mutants and the flow at both levels on every landing came to about two hours, since the mutant check alone took over half an hour at 8 queues and the RTL is larger at 16.
     - medium
     - Coverage and mutants run in CI at ``qarb`` alone, because both levels share the RTL and the testbench, and the derivative's run in ``make signoff``. The two levels run side by side in CI, each with its bench, its flow through detailed routing, ``--early``, the floorplan check, equivalence and its own checks. The two mutant proofs run beside them.
     - The time of every step and of the whole run in the CI log.

   * - DR-29
     - Copying each request bit's whole next-state cone from the patched netlist would leave the old pick driving the packet register and add a second copy of it, with new load on nets of ``qarb16``'s worst path (``u_status.requested[2]`` to ``status_data[402]``, +32.3 ps).
     - high
     - The edit reuses every net that the patched netlist shares with the frozen one: the keep term of each request bit, each port's packet-free net and the queue bits of the held packet and of the request. Random simulation of the start netlist finds them and the proof confirms them. Only the compare and the new terms are added, and a new load on a net with less than 100 ps of setup slack is taken through a new buffer. Start cells keep their places and footprints. ``make eco1-edit-equivalence`` proves the edit equal to the patched RTL before placement.
     - Cells added, removed and resized against the edit's own count (goals ``cells_added``, ``cells_removed`` and ``cells_resized``), the ``[frozen]`` check, and setup on the status paths before and after the ECO (run record Status merge ECO).
   * - DR-30
     - The ECO route would move nets that the edit did not change, because the router moves neighbouring nets and clock trunks whatever their wire type. A ``[frozen]`` check of M8 and M9 alone proves nothing, since those layers hold only the power mesh.
     - high
     - Only the new and changed nets are routed, on M2 to M5, in a scratch session in which every other net is special wiring copied shape by shape, and their wiring is spliced back. A changed net that reached M6 or M7 keeps that wiring and its V5 vias exactly, and its lower parts are routed again to anchors at those vias. ``[frozen]`` keeps V5 to M9. New cells are placed clear of held M1 and M2, and the whole design is extracted and timed after the ECO.
     - The ``[frozen]`` layers and the goal ``nets_rerouted`` in the ECO configurations' sign-off, and the clock tree and rule 7 reports on the ECO databases against release 1.2's figures.
   * - DR-31
     - The compare with the held packet cannot see a packet in the cycle in which it is formed, so a request in the pick cycle would still give a second packet.
     - high
     - The pick's select of the queue (``formed[q]``, which already clears the bit) also blocks the set. A request in the cycle in which the queue's packet is taken still starts a new packet.
     - ``make status-merge-test``: 20 checks at each size (holding, picking, taking, another queue held and an error held, on both ports). The frozen RTL fails the 8 holding and picking checks at both sizes and the patch passes all. The locked testbench's ``errors`` run on the patched RTL and both ECO netlists in the ECO configurations' sign-off.
   * - DR-32
     - CI cannot start the ECO from the release's database and stay within its time aim.
     - high
     - CI takes each level's ECO from the final database of the level's own flow in the same run, through the edit, its proof and placement, and names that database in the log (``eco1-edit: qarb_eco1 starts from build/flow/final/qarb.odb``). The first landing with the ECO stage, with the held route at both levels, took CI 3,606 s, well past 30 minutes, so ``qarb16``'s ECO route now runs in ``make signoff`` only, and CI runs the held route at ``qarb`` and ``--early`` on ``qarb16``'s placed ECO database.
     - CI's time in its log: 3,606 s at the first landing with the ECO stage, and 1,554 s, 1,672 s, 1,688 s, 1,507 s, 1,449 s and 1,470 s at the landings of commits ``ad8135e``, ``217accd``, ``c2824ce``, ``9fc94a8``, ``14fca38`` and ``3c751c3``, after the move (run record Release 1.4, section CI). From release 1.5 the ECO is no longer part of CI.
   * - DR-33
     - The ECO's own goals need figures that no run had.
     - low
     - The locked limits keep the frozen limits. The goals stand in each ECO configuration and were set from the edit's counts before the layout was changed. For ``qarb_eco1`` they are ``cells_moved`` 0, ``cells_added`` 41, ``cells_removed`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 84 (41 new nets and 43 that gained a pin), and for ``qarb16_eco1`` 0, 63, 0, 0 and 130 (63 and 67). They were first set at 33 and 76 (58 and 125) for an edit without the far-load buffers, and set again from the edit's counts when the edit changed, before its layout was rebuilt.
     - The goals check in each ECO configuration's sign-off.
   * - DR-34
     - The statement that nothing changes at the ports is wrong for the function, since a consumer now sees one status packet where the frozen design sent two.
     - low
     - The integration notes say that no port, pin, outline or port budget changes, and give the merge rule as seen at the ports (integration notes of release 1.4, commit ``c129aa5``). From release 1.5 the RTL carries the merge, and its rule stands in the specification (section Status packet) and the interface description (section Status requests).
     - The integration notes read against the interface description at the release.

Suspected, not shown
--------------------

These were raised without a failing case and are settled in the specification:

- A status packet takes the port at a boundary ahead of every queue, through the final crossbar stage (ailanthus-qarb specification, section Scheduler).
- The skid buffer's depth against the stages that must stall is set in the output port's design and checked by the ``ready_random`` run.
- The saved-pointer rows 120 to 127 are never written or read, so none is read before it is written.
- The south bank row at 20 queues, the 380 ps insertion cap from a south-centre root and the via counts for the context banks' supply pins are checked by the layout runs when they are made.
