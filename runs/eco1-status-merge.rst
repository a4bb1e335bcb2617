Status merge ECO
================

This record covers the functional ECO of release 1.4 at both levels: the fault, the steps that make builds, the
goals, and the trials that shaped the scripts. The release run itself, its verdicts and its figures before and after
are in the run record Release 1.4.

The fault and the fix
---------------------

The status unit forms a port's first status request into the port's packet register at once. In releases 1.0 to
1.3 a second request for the queue whose packet still waits in that register set the queue's request bit again, and
the queue was picked into a second packet, where the specification merges the two requests (section Status
requests of the specification). The fix is a patch to the status unit, ``eco/status_merge.patch``, which adds no
register: a request bit is not set while its port holds a packet of that queue that is not being taken, nor in the
cycle that the queue is picked. The locked testbench's ``errors`` run and the directed status test
(``make status-merge-test``, 20 checks at both sizes) fail on the frozen RTL (8 of the directed checks) and pass on
the patched copy.

Steps
-----

``make eco1-final`` (and ``LEVEL=qarb16``) runs each step from the level's own final database, and saves a result
after each one:

1. ``eco1-rtl`` copies the RTL to ``build/eco1_rtl`` and applies the patch; ``eco1-synth`` synthesizes that copy with
   the frozen synthesis script and settings. The copy keeps 15,046 and 21,453 registers, as the frozen netlists do.
2. ``eco1-match`` finds, by random simulation of the frozen final netlist with and without a status request, the
   nets that carry each port's packet-free term and each queue's keep term (12,288 vectors in dense blocks).
3. ``eco1-edit`` adds the compare of the held packet's queue field with the request's queue, the held term of each
   port and two gates at each request bit's next state, with names ``eco1_merge_*``. It reuses every other net,
   copies no cone and removes no gate, since each old next-state gate still feeds the new gate. A load that it adds
   on a net with less than 100 ps of setup slack, or more than 15 um from the net's other pins, goes through a new
   buffer. ``eco1-edit-equivalence`` proves the edited netlist equal to the patched RTL before placement.
4. ``eco1-place`` takes the fill out (listed by name), locks every start cell, seeds each new cell at the placed pin
   of its nets from which the other nets are nearest in sum, and searches the rows for a legal site with rule 7b's
   padding, off held M1 and away from held M2. It fails if any start cell moved.
5. ``eco1-route`` routes the new and changed nets on M2 to M5 in a session started from the placed DEF, with every
   other net held as special wiring. A changed net that reaches M6 or M7 keeps that wiring and its V5 vias, and its
   lower parts are routed to small anchor pins on M5 at those vias.
6. ``eco1-final`` writes the new wiring into the placed database, puts the fill back under its own names where no new
   cell stands, checks the wiring, extracts, times every corner and reports the worst paths through the new cells.
   The GDS and the hand-off views follow, and the LEF abstract equals release 1.2's byte for byte.

Goals
-----

The goals of each ECO configuration were set from the edit's own counts (``eco1_edit.txt``), before the placement
and route of that edit were run:

=========  =====  =======  =======  =========  ==============================================
Level      Added  Removed  Resized  Rerouted   Of which
=========  =====  =======  =======  =========  ==============================================
qarb       41     0        0        84         41 new nets, 43 nets that gained a pin
qarb16     63     0        0        130        63 new nets, 67 nets that gained a pin
=========  =====  =======  =======  =========  ==============================================

The cells are 10 XNOR2, 2 AND3 and 2 AND5 for the two ports, an inverter where the netlist has no net of the busy
term (2 at ``qarb``, 1 at ``qarb16``), a NAND2 and an OA211 for each request bit, and the buffers (9 at ``qarb``, 8
of them for far loads of the request's queue field; 16 at ``qarb16``, 5 for far loads and 11 on nets with less than
100 ps of slack). No start cell may move. The goals were first set at 33 and 76 (58 and 125) for an edit without
the far-load buffers; they were set again from the edit's counts when the edit changed, before its layout was
rebuilt.

Trials
------

Each trial below changed one script for a cause read in the route log, the sign-off report or the proof.

- The first held route left 19 router violations at new cells that had landed under held M1 and M2 wiring, which
  the router could not move. The placement became access-aware: no site under held M1, and a cost for held M2.
- The first ECO layouts failed ``[frozen]`` on V5, M6 and M7, where the router had routed changed nets that reach
  those layers again. Such nets now keep their upper wiring; a first version that anchored whole nets at their V5
  vias left 23 wiring faults, and splitting each net into parts, each routed to its own anchors, left none.
- Written from the routed DEF, the abstract's pin order differed from the frozen LEF's. The final step now writes
  the new wiring into the placed database, and the LEF is equal byte for byte.
- At 16 queues the first match picked a wrong keep-term net for queue 14. The edit proof against the patched RTL
  did not decide in 755 s; denser random vectors found the right net, and the proof then passed.
- ``qarb``'s first whole sign-off failed on one corner spacing on M2 between the held cells ``_003667_`` and
  ``_009967_`` at (112.419, 67.131), beside a new cell; the router's own count could not see it against held
  wiring. The placement keeps a site's clearance from held M2 on both sides of a new cell.
- The comparator's inputs from the request's queue field were seeded between far ends and broke the slew limit in
  the sign-off's electrical check (worst 0.61 ns at ``qarb16``). Seeding at the pin nearest in sum, and a buffer for
  each far load, cleared it.

Results of the flow
-------------------

The flow's own timing in layout mode, from ``make eco1-final`` at commit ``4adf6e9``:

=========  ===================  ===================  ====================  ==================================
Level      Slow setup / hold    Fast setup / hold    Route                 Worst through new cells (setup)
=========  ===================  ===================  ====================  ==================================
qarb       +20.4 / +28.1 ps     +158.5 / +10.8 ps    0 violations, 0 open  +251.1 ps at q7's next-state gate
qarb16     +7.4 / +27.7 ps      +158.1 / +10.1 ps    0 violations, 0 open  +238.7 ps at q0's next-state gate
=========  ===================  ===================  ====================  ==================================

The frozen layouts read +20.6 and +10.5 ps of slow setup in the same view. At ``qarb16`` the worst path after
the ECO runs from ``u_status.requested[2]`` to ``u_status.status_data[413]`` and passes no new cell. In the sign-off
of release 1.4's release run the same register starts the worst path, and the load on its output net is the edit's
buffer ``eco1_merge_q2_state_buffer``, whose input and wire cost that path 7.1 ps in all (run record Release 1.4). The sign-off's figures before and
after are in the run record Release 1.4.

Whole sign-off runs
-------------------

All at commit ``4adf6e9`` in the working checkout, outside release mode, on the layouts that ``make eco1-final``
builds at that commit (the frozen layouts rebuilt byte-identical to release 1.2's first: DEF MD5 ``15fe325a...``
and ``b9aefbca...``).

- ``qarb16_eco1``, ``-j 4 --record``: 29 groups passed, ``equiv`` ERROR, SIGNOFF FAIL. The equivalence check left
  4 of 21,469 registers' next states undecided, ``u_rename.free_slots[1]`` to ``[4]``: the ECO's final netlist keeps
  the frozen synthesis of the rename unit's 32-bit population count, and the patched copy's synthesis maps it
  differently, since the whole design goes through one mapping. The same four stayed undecided in two earlier runs,
  one at patience 10. The project's equivalence proof of the ECO final netlist against the patched copy's
  synthesized netlist passes (``make eco1-synth-equivalence``), and the item stands as a tool row in
  ``tb/pending``. Setup +25.2 ps and hold +9.3 ps (release 1.2: +32.3 and +9.3), ``[frozen]`` 14 of 14, goals 14 of
  14, routing, DRC, LVS, coverage, mutants and the gate-level simulation passed, workload power 144.3 mW
  (estimate). Its figures are recorded in ``runs/signoff.csv``.
- ``qarb_eco1``, ``-j 4 --record``: run beside an unfinished release run, it was ended by the machine's memory limit
  in DRC, after lock, rebuilt, size, structure, design, placement, crossings, coverage, grid, frozen (14 of 14),
  bench, equiv, lvs, macros, rtl, electrical, parasitics, corners, slack, power, exceptions, clocks, constrained,
  sdc and IR had passed. A second whole run, ``-j 8 --record`` with nothing beside it, passed 27 groups, gatesim, IR and frozen among them, and ended with SIGNOFF PASS (30 groups passed) and recorded its figures in ``runs/signoff.csv``. An earlier layout of the same
  ECO, without the far-load buffers, gave SIGNOFF PASS in a whole run.
- The project's own checks on the ECO databases (``make eco1-checks``, run after these layouts were built): both
  levels passed every check, with 15,046 and 21,453 registers in the frozen and the ECO netlists alike.
