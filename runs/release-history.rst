Release history
===============

This record keeps the status, figures and lists of closed and open items that the README gave up to release 1.3,
as they stood before release 1.4. The ECO of release 1.4 is in the record Status merge ECO.
The tables below come from the release runs named in them; figures that involve the SRAMs rest on their
typical-only timing views and are estimates.

Releases 1.0 to 1.3
-------------------

==========  ===========  ====================  ====================
Release     Commit       Levels signed off     Run record
==========  ===========  ====================  ====================
1.0         ``1e6b139``  ``qarb``              Release 1.0
1.1         ``01ee0de``  ``qarb``              Release 1.1
1.2         ``8a27bbb``  ``qarb``, ``qarb16``  Release 1.2
1.3         ``8368f56``  none                  Release 1.3
==========  ===========  ====================  ====================

**Release 1.2** (commit ``8a27bbb``) signs off ``qarb`` and ``qarb16``, and stays the signed-off release of both. Its release run, ``make signoff`` in a fresh clone beside the working checkout with an empty build folder in release mode, gave **SIGNOFF PASS** for both levels with the lock check passing, every figure within the record of ``runs/signoff.csv`` and every check of the project's own passing, in 83 minutes 38 seconds (run record Release 1.2). The tables below come from that run.

**Release 1.3** (commit ``8368f56``) renews the testbench and the reference model on the frozen design, with the RTL, constraints, flow, outlines and limits unchanged. It specifies, models and tests a disable that waits at a fabric reset, makes every wait of the testbench end in a check that can fail, counts the queue clock gates by hierarchy, and runs the cases that ran on one or two queues on every queue. One new check fails on the frozen RTL: a second status request for the first queue requested on a busy port gives a second status packet, where the specification merges it. The check stays in the testbench as a listed miss (``tb/pending``), so release 1.3 signs off **neither level**, and a functional ECO on its layouts must fix the status unit. Its release run gave ``SIGNOFF FAIL`` in release mode at both levels, on the listed items alone: the ``errors`` run, the coverage and mutant checks, which need every run to pass, and the gate-level simulation of the ``errors`` run. Every other check of the sign-off and every check of the project's own passed, and both final DEFs are byte-identical to release 1.2's, so the layout figures below hold for release 1.3 too (run record Release 1.3). The run took 87 minutes 17 seconds, and ``.ci/run`` on a fresh clone of commit ``82b2f69``, which adds only documents to the release, passed 36 of 36 steps in 1,277 s.

Releases are named by their commits, because the repository carries no tags. Release 1.2 replaces 1.1 for ``qarb``: its layout differs, since the constraints at the reset pins and the flow changed.

=====================================  ====================  ======================  ===========================
``qarb`` target                        Limit                 Measured                Source
=====================================  ====================  ======================  ===========================
Sign-off                               SIGNOFF PASS          SIGNOFF PASS            sign-off, whole run
Setup slack, func and shift            >= 0 at 0.909 ns      +36.0 ps                sign-off, slack
Hold slack, every mode and corner      >= 0                  +10.5 ps                sign-off, slack
Port budgets (560, 500, 364 ps)        as stated             met                     sign-off, sdc and slack
Clock-pin slew at typical              60 ps                 30.2 ps                 sign-off, clocks
Core insertion delay, slow / fast      380 ps                273.5 / 164.3 ps        own clock tree report
Core skew, slow / fast                 60 ps                 43.7 / 28.0 ps          own clock tree report
Fabric insertion delay, slow / fast    none                  143.4 / 84.6 ps         own clock tree report
Fabric skew, slow / fast               60 ps                 14.5 / 8.8 ps           own clock tree report
Static IR drop per rail                3%                    1.43% (estimate)        sign-off, ir
Outline, wider than tall               1.6 : 1               1.599 : 1               own floorplan check
Die, frozen at RTL freeze              252.936 x 159.840 um  252.936 x 159.840 um    sign-off, goals
Starting utilization                   62% at RTL freeze,    62.00% at freeze,       own utilization script
                                       outline frozen        59.47% now
Pins on their edges, signals M1-M7     every pin             721 of 721              own floorplan check
SLVT share of cells                    32%                   2.0%                    own SLVT script
Rules 7a, 7b, 7c                       no violation          pass                    own rule 7 report
Reserved tracks free in the LEF        every fourth track    625 of 625 on M6,       own LEF track check
                                                             988 of 988 on M7
Router and DRC violations              0                     0                       sign-off, routing and drc
Sustained rate                         1000 per kilocycle    1000                    sign-off, goals (bench)
Context load                           32 cycles             32                      sign-off, goals (bench)
Boundary switch                        2 idle cycles         2                       sign-off, goals (bench)
Coverage, lines and branches           90%                   99.4%, 99.1%            sign-off, coverage
Mutants caught, all / control          85% / 70%             29 of 30, 20 of 20      sign-off, mutants
Scan shift through 16 chains           every bit             pass                    own scan shift simulation
Control outputs after reset            never unknown         pass                    own four-state simulation
Hardware queues                        8 to 20               8 (16 SRAMs)            run record Sizing
Cells as the sign-off counts them      156,000 planned       56,104                  sign-off, size
Placed instances, final layout         about 78,000          74,807                  own cell count, final DEF
                                       (estimate)
=====================================  ====================  ======================  ===========================

=====================================  ====================  =========================  ===============================
``qarb16`` target                      Limit                 Measured                   Source
=====================================  ====================  =========================  ===============================
Sign-off                               SIGNOFF PASS          SIGNOFF PASS               sign-off, whole run
Setup slack, func and shift            >= 0 at 0.909 ns      +32.3 ps                   sign-off, slack
Hold slack, every mode and corner      >= 0                  +9.3 ps                    sign-off, slack
Clock-pin slew at typical              60 ps                 29.1 ps                    sign-off, clocks
Core insertion delay, slow / fast      380 ps                314.0 / 199.9 ps           own clock tree report
Core skew, slow / fast                 60 ps                 53.9 / 46.3 ps             own clock tree report
Fabric skew, slow / fast               60 ps                 7.3 / 7.2 ps               own clock tree report
Static IR drop per rail                3%                    1.83% (estimate)           sign-off, ir
Die, frozen at RTL freeze              284.256 x 179.280 um  284.256 x 179.280 um       sign-off, goals
Starting utilization                   62% at RTL freeze     62.05%                     own utilization script
Rules 7a, 7b, 7c                       no violation          pass                       own rule 7 report
Reserved tracks free in the LEF        every fourth track    701 of 701 on M6,          own LEF track check
                                                             1,111 of 1,111 on M7
Router and DRC violations              0                     0                          sign-off, routing and drc
Bench figures                          1000, 32, 2           1000, 32, 2                sign-off, goals (bench)
Coverage, lines and branches           90%                   99.4%, 99.1%               sign-off, coverage
Mutants caught, all / control          85% / 70%             28 of 30, 20 of 20         sign-off, mutants
SLVT share of cells                    32%                   4.0%                       own SLVT script
Cells as the sign-off counts them      232,000 planned       89,104                     sign-off, size
Placed instances, final layout         about 116,000         113,877                    own cell count, final DEF
                                       (estimate)
=====================================  ====================  =========================  ===============================

The limits' ``cells`` is the planned cell count of the level as the sign-off counts it, in the synthesized netlist with buffers and ties aside, and its size check allows 1.5 times that; it does not bound the placed instances, which the own cell count gives from the final DEF (standard cells, macros, taps and endcaps, with fill left out). Figures that involve the SRAMs rest on their typical-only timing views and are estimates. Each level keeps one mutant that no test catches and a proof that it changes no output: 32, in decode's header capture, none of decode (``make decode-mutant-proof``), and at 16 queues 22, in queue 11's head-kind logic, none of the queue and the scheduler (``make head-kind-mutant-proof``; that the head kind reaches only the scheduler was read in the RTL) (ailanthus-qarb verification, section Mutants).

==============================  ===============  ===============  ===============
``qarb`` figure                 Release 1.0      Release 1.1      Release 1.2
==============================  ===============  ===============  ===============
Synthesized cells               65,157           56,319           56,319
Placed cells                    78,154           65,462           65,631
Clock gates                     8                159              159
Hold buffers                    6,726            2,962            2,769
Cell area                       11,732 um²       10,367 um²       10,406 um²
Wire length                     735,623 um       697,867 um       702,190 um
Workload power (estimate)       128.9 mW         116.0 mW         116.0 mW
Clock trees, workload           6.4 mW           3.9 mW           3.9 mW
Setup / hold slack              +31.7 / +7.6 ps  +33.0 / +8.0 ps  +36.0 / +10.5 ps
==============================  ===============  ===============  ===============

Workload power is the sign-off's figure at the typical corner: the timed activity of the ``workload`` run plus the 72 mW that the limits assume for the 16 macros (104 mW for the 24 macros of ``qarb16``, whose workload power is 144.3 mW). The least setup slack of release 1.1 was on the reset path, which now carries no input delay.

Closed and open at release 1.3
------------------------------

- Open: the renewed testbench of release 1.3 fails one check on the frozen RTL at both levels, listed in ``tb/pending``. Two status requests for the first queue requested on a port, made while another queue owns that port mid-draw or mid-dispatch, give two status packets where the specification merges them into one. The status unit forms that queue's first packet at once and then takes the second request as new. A functional ECO on release 1.3's layouts must merge a request into a formed status packet that the port has not yet taken. Until then the sign-off's coverage and mutant checks stand open too, because they need every run to pass, and their figures come from a copy of the testbench in which that check judges nothing (ailanthus-qarb verification, sections Checks that fail today and Mutants).
- Closed in release 1.3: the disable that waits at a fabric reset is specified, modelled and tested at both sizes, and the decode branch that handles it is covered. No wait of the testbench can run to its limit without failing or checking a stated outcome, and the clock gate check counts the queue gates by hierarchy and holds every gate to the no-leak rule, each with bad designs that must fail it (``make bench-wait-bad``, ``make clock-gate-check-bad``). The cases that ran on one or two queues run on every queue, apart from the full refill sweep, which the verification document lists with its reason, and the fabric reset of DR-8 is made at every fill level of the command FIFO.
- Closed in release 1.2: both levels are routed to GDS and give SIGNOFF PASS in release mode from a clean checkout. They have no router or DRC violation, meet setup and hold in both modes at every corner, meet the clock tree limits in both modes at the slow and fast corners, and pass every check of the project's own.
- Closed: the reset pins carry no port budget. The constraints bound each to one core period from the pin to its synchronizer's first stage, with no hold check, and the flow's constraint check accepts such an input only where the bound names its first stages and it reaches nothing else (``make constraints-check-bad`` shows the check failing on two bad inputs). The specification and the integration notes state the bound and a reset pulse of at least three periods of its own clock, with the reason.
- Closed, ``qarb16``: its die goals are among its locked limits and pass. Its core skew, which the rebuilt layout first missed at 68.1 ps, is met at 53.9 ps: the SRAM clock plan no longer lets a buffer step land an SRAM far ahead of its plan, and the routed repair routes the whole clock path of each late gate again. Putting each gate at its registers' centre, letting the tree builder copy gates, and splitting the spread gates into copies were tried and did not help; keeping each group together was not tried, for the reason that the record gives (run record Closure of qarb16 and the layouts of release 1.2).
- RTL freeze: the RTL is frozen at commit ``116dbe3`` for ``qarb`` and ``c4313c5`` for ``qarb16`` (run records RTL freeze and qarb16 RTL freeze). Each die is among its level's locked limits, and the floorplan takes the frozen core.
- Hand-off views: ``make views`` writes the GDS (without time stamps, so a rebuild repeats its hash), the LEF abstract with the reserved tracks free, a Liberty model per corner, the netlist, the SPEF and an SDC per mode, for each level. The abstracts and models are committed in ``views/``, and the sign-off's rebuilt check holds them equal to the built ones. The integration notes describe them, with ``qarb16``'s own figures.
- Open: the SRAMs have typical-only timing views and empty GDS cells, so timing through them, power and IR drop are estimates, and DRC and LVS take them from their LEF as black boxes.
- Open: chip integration has not yet accepted the hand-off views, and no chip-level route against the abstract or flat timing of the block in the chip has been tried.
- Open: the rename unit is placed beside decode in the west strip at both levels, not in the south-east corner that the floorplan plans. Timing is met, and the difference is described in the specification (section Floorplan).
- Open: 2,769 hold cells remain in ``qarb`` against an aim of about 2,000 (1,609 at SRAM inputs, whose views ask 50 ps of hold), and 4,062 in ``qarb16``.
- Open: ``scan_en`` must not change within 180.8 ps after a shift clock edge at ``qarb``'s ports, against 62.9 ps in release 1.1; the chip times it (ailanthus-qarb integration notes, section Scan).
- Open: the registers behind a per-queue gate keep their load multiplexers, because two layouts with gates two deep missed the 60 ps skew. The context banks run on the ungated core clock, 24.7 mW of ``qarb``'s workload power (estimate), and gating them is the largest power item left. It needs a new gate in the RTL and a renewed testbench.

