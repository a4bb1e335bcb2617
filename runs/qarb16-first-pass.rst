qarb16 first full pass
======================

The derivative ``qarb16`` was taken from synthesis to GDS and views with the flow of release 1.1, at 16 queues (two graphics and fourteen compute) and 24 SRAMs, on eight threads. Every stage of the flow at this size took 10 minutes. The RTL, testbench and scripts are those of ``qarb``, with the queue count set by the derivative's design description. The runs below are D1 to D5, R1 and R1b of the run table.

Synthesis
---------

Synthesis with the release 1.1 settings gave exactly the count of the run record Sizing. The counts come from ``scripts/cell_kinds.py`` and leave out the macros.

==============  =======
Kind            Cells
==============  =======
Flops           21,453
Clock gates     184
Inverters       20,096
AO32            23,514
Buffers         417
Other logic     23,857
Ties            2
All             89,523
==============  =======

The 184 clock gates are the 16 per-queue gates and 168 inferred ones. The placed layout held 107,801 instances (97,816 cells, 24 macros and 9,961 taps and endcaps), and the final layout 113,425 with 103,440 cells, against the record's estimate of about 116,000 and the limits' ceiling of 232,000. The SLVT share is 2.3% of the final cells. The 8-queue netlist of the same commit is byte-identical to the one that release 1.1 signed off, and ``signoff run signoff/qarb.toml --only function`` gave that release's figures again: 1000 commands per kilocycle, 32-cycle context loads, 2 idle cycles, 99.4% of lines and 99.1% of branches, 29 of 30 mutants and 20 of 20 in control logic, with every run passing on both of its netlists.

Outline and floorplan
---------------------

The first outline, 278.640 x 174.150 um, came from the synthesis tool's own area figure, and the utilization check measured 62.63% on its floorplan (D1), so the core was sized again from the measured cells: 14,661.1 um² of cells with scan flops and 15,730.2 um² of macros need 49,018 um² at 62%, which at 1.6:1 is 648 rows by 5,184 sites, 279.936 x 174.960 um and 62.05% (run record qarb16 RTL freeze).

The eight state bank pairs with 14 um channels do not fit east of the 30 um west strip, so the macro script starts the south row at the core's west edge (31.705 um a pair) and places graphics queues 0 and 1 at the east end. Every channel is 13.992 um, because each bank is shifted by at most half an M5 track. The gaps between pairs are under 1 um, so the scan pins were moved into the centre gap, 129.1 to 140.2 um, beside ``core_clk`` and ``core_rst_n``. The retire pins stay on the south edge east of the row. The floorplan check passed every item at 16 queues, all 16 chains traced from pin to pin (1,375 or 1,376 core flops a chain, 825 fabric flops on chain 15).

Placement and the rename unit
-----------------------------

On the placed layout each queue's head buffer lies above its state bank, the compute arbiter at x = 117 um (median of its cells) in the middle of the compute queues, and the band between the macro rows at 55.3% density. With rename free, the placer put it beside decode in the west strip, at x = 78, y = 134 um, as at 8 queues.

Two global placements on the same floorplan (R1 and R1b) compared rename free with rename held in a region by the retire pins, the east 60 um of the core from 34 to 56 um above its south edge. Both were timed with ideal clocks before any repair:

===================================  ======================  =========================
Path                                 Rename free             Rename by the retire pins
===================================  ======================  =========================
Worst placed path                    +6.9 ps                 +19.8 ps
Worst retire input                   +6.9 ps, retire_token   +273.9 ps
                                     [1] to ``token[1]``
Worst path into rename               +6.9 ps (the same)      +62.3 ps, command FIFO to
                                                             ``slot_mapped[13]``
Worst path out of rename             +104.5 ps               +57.4 ps, token error to
                                                             ``u_status.error_count[6]``
===================================  ======================  =========================

On those paths alone the region looked better, so the flow was given the region and run through to GDS (D3) beside the layout with rename free (D2). The full layout showed what the placement comparison had not looked at. Held to the south-east, rename pulled decode after it (median x from 90 to 136 um), and the fabric-clock logic followed decode out of the west strip: the command FIFO's median moved from 27 to 89 um, with storage flops as far as x = 213 um, the doorbell FIFO from 8 to 81 um and the reset handshake from 20 to 89 um. The fabric clock tree then spread over the block (insertion 210 ps against 143 ps at the slow corner, clock pins up to 64.3 ps of slew at typical against the 60 ps limit), and the long port nets of the command stream were buffered for slew past their port buffer. The whole sign-off of D3 (D5) failed those items, where D2's (D4) missed one endpoint by 0.8 ps. Rename is therefore left free, beside decode, as at 8 queues, and the region was taken out of the flow again. Holding decode and the ingress logic in the west strip as well, so that rename can sit by the retire pins, is left to the derivative's closure.

Layouts
-------

===================================  =====================  =====================
Figure                               D2, rename free        D3, rename region
===================================  =====================  =====================
Placed WNS, ideal clocks             +46.0 ps               +51.7 ps
Global route, setup slow             -15.2 ps               +14.1 ps
Global route, hold fast              +8.5 ps                +9.2 ps
Gcell edges short of tracks          0                      0
Router violations                    0                      0
Final setup, slow (layout mode)      +4.2 ps                +15.2 ps
Final hold, fast (layout mode)       +9.3 ps                +9.5 ps
Hold buffers                         3,300                  4,102
Core insertion, slow / fast          361.8 / 236.8 ps       375.6 / 208.4 ps
Core skew, slow / fast               85.9 / 80.7 ps         128.2 / 62.5 ps
Rule 7a trunk faults                 2                      1
===================================  =====================  =====================

No long path needed an RTL change. In the whole sign-off run D4 on D2 the five worst ``core_clk`` paths at the slow corner ended at decode's staged doorbell position (+19.5, +22.0 and +23.0 ps), queue 0's clock gate enable (+19.9 ps) and queue 0's head kind (+21.9 ps), and the decode room count, rename's slot count and the compute arbiter's registers were not among them. The placed slack with ideal clocks was +46.0 ps, within the 5% of the period that the plan allows for the step to propagated clocks.

Both layouts routed without a router violation anywhere, so none at the state bank pins, which was the condition for the RTL freeze. The placed and routed pictures of D2 are ``runs/qarb16-placed.png`` and ``runs/qarb16-routed.png``.

The committed flow builds D2. The worst global-route path of D2 was the raw reset ``core_rst_n`` to its synchronizer's first stage, bounded to one core period with the 560 ps port budget counted from the mean clock arrival at the registers. That arrival is 319 ps at 16 queues, against about 270 at 8, which leaves about 8 ps for the port buffer, an inverter and the stage's setup. The routed repair of D2 recovered it to +4.2 ps in the flow. In D3 the median core clock arrival at the registers was 281 ps against 297 ps, and the same path kept +14.1 ps at global routing. Its budget inside the block follows the tree's insertion delay one for one.

The clock trees miss the 60 ps skew in both layouts. In D2, 45 of 20,668 sinks arrive more than 60 ps after the earliest, all behind three inferred gates whose registers spread over about 85 um of the band (``u_status.g_port[0].waiting[2]`` up to 361.8 ps, ``u_context_store.g_port[1].stage[1]`` up to 355.4 ps and ``u_status.g_port[0].waiting[0]`` up to 351.2 ps), while the tree builder's own estimate had been 23 ps. In D3 all 1,268 sinks behind queue 5's per-queue gate arrive 357 to 376 ps, 80 to 95 ps after the median of 281 ps. That gate was placed at the top of the band, 25 um above its queue, and its subtree took one buffer level more than its neighbours'. The gate placement and the balance of gated subtrees are the first work of the derivative's closure. The SRAM clocks arrive 247 to 318 ps at the slow corner.

The trunk faults are short pieces of clock trunk below M6: in D2 ``clknet_4_9__f_core_clk`` and ``clknet_leaf_35_core_clk`` with 0.54 and 0.56 um on M5, in D3 the net ``_023578_`` (a gate's output) with 0.67 um on M3. The routed repair reroutes such nets once and reported the one it left.

Own checks
----------

On D2, the layout that the committed flow builds:

===============================  ======  ==========================================================
Check                            Result  Figure
===============================  ======  ==========================================================
Utilization                      pass    62.05% in the outline, 62.05% at its freeze
SLVT share                       pass    3.9%
Floorplan and chains             pass    every item, 16 chains traced
Clock tree report                fail    core skew 85.9 / 80.7 ps at slow / fast (limit 60),
                                         insertion 361.8 / 236.8 ps (limit 380)
Rule 7 report                    fail    7a: two trunk nets with 0.54 and 0.56 um on M5; 7b and
                                         7c pass
LEF tracks                       pass    701 of 701 M6 and 1,111 of 1,111 M7 reserved tracks free
View names                       pass    two macros and two Liberty cells, ``qarb`` and ``qarb16``
Model check                      pass    both corners
Equivalence                      pass    final netlist equal to the RTL, in 24 s
Scan shift                       pass    every bit of all 16 chains
Four-state                       pass    no unknown control output after reset
Scan enable timing               pass    least setup slack 8,618.8 ps, hold -271.7 ps against
                                         zero input delay
Hold buffers by class            pass    3,300: SRAM inputs 1,274, scan links 843, ports 185,
                                         other 998, every one classified
Hold step                        pass    no negative extracted hold slack at any endpoint
===============================  ======  ==========================================================

On D3 the same checks gave the same verdicts, with 4,102 hold buffers, a core skew of 128.2 / 62.5 ps and one trunk net on M3. Its scan shift run first failed although every chain shifted right: shifting drives the SRAMs' address and enable pins from the chains, and the SRAM models stopped the run on a row written and read in one cycle, a rule of functional operation. The shift bench now turns that check off.

Whole sign-off on D2
--------------------

D4 is ``signoff run signoff/qarb16.toml -j 4 --out build/signoff/qarb16`` on the layout D2, run from a clean work tree of commit ``e7a6d07`` beside the checkout, with the configuration's patience of 3. It took 1 h 28 min 35 s of wall time. Its largest process held 12.2 GB, and the machine's used memory, sampled during the run, stayed below 18 GB of 48 GB while other work ran beside it. It ended in SIGNOFF FAIL with 28 checks passed, slack and record failed, and frozen, antenna, levels and faults not applicable.

::

    FAIL  slack        35 of 36 items passed, 2017 s
            fail setup/func/SS: -0.000782 ns (at least 0), core_rst_n to u_core_reset_sync.stage1$_DFF_P_/D; 1 of 45148 endpoints miss, by 0.000782 ns in all
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for qarb16: run once with --record, and commit it
    SIGNOFF FAIL qarb16 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, levels, faults

==========================  ==========================================================================
Class                       Failing items
==========================  ==========================================================================
Timing                      setup/func/SS: one endpoint, the raw ``core_rst_n`` to its synchronizer's
                            first stage, -0.8 ps (section Layouts)
Project                     record: the derivative had no row in ``runs/signoff.csv``
==========================  ==========================================================================

Everything else passed: the bench, gate-level runs on the synthesized and final netlists from three random starts and from all ones, coverage (99.4% of lines, 99.1% of branches), mutants (29 of 30 with three more proved equivalent, 20 of 20 in control logic), equivalence and the RTL comparison (567 of 567 outputs, 21,464 of 21,469 register next states proved and the five slot registers of rename matched over 64 random runs of 20,000 cycles), crossings, placement, routing, DRC (the deck's 258 rules on 105 of the die's 522 windows, which the command draws, with 71,881 markers in 14 rules that stock blocks break too and that it does not judge), LVS by metal trace, the grid and static IR drop (1.83% on VDD and 1.39% on VSS, estimates), electrical rules, clocks (29.2 ps clock slew at typical, port register skew 17.3 ps), constraints and the three goals. Hold was +9.4 ps. Workload power was 144.4 mW, of which 129.6 mW is the 24 SRAMs as their Liberty and the limits' 3 and 6 mW state them, an estimate. The surviving mutant (22) sets ``kind == 3'd5`` to 0 in queue 11's head-kind logic, which turns an abort word's head kind from 2 to 0, and ``head_kind`` is only ever compared with 1, so it changes no output. The sign-off's own proof of it ran out of time at this size. A later commit adds ``make head-kind-mutant-proof``, which proves it equal to the RTL at the outputs of the queue and the scheduler (ailanthus-qarb verification, section Mutants).

``signoff run signoff/qarb.toml --only function`` ran beside it with the same RTL and testbench, in 11 min 8 s, and passed design, bench, gate-level runs, coverage (99.4% and 99.1%) and mutants (29 of 30 with two more proved equivalent, 20 of 20), the figures of release 1.1.

Continuous integration
----------------------

CI now runs the two levels in two lanes side by side, each with its bench, its flow through detailed routing, the floorplan check, ``--early``, equivalence and its own checks, and coverage and mutants at ``qarb`` alone (DR-28). ``.ci/run`` on fresh clones with an empty home folder passed all 28 steps three times, each while a whole sign-off of the derivative ran beside it: in 1,513 s at commit ``0ae78de``, in 1,363 s at ``65c4208`` (both with the flow that built D3) and in 1,775 s at ``37c4748``, which builds D2. In that last run the ``qarb`` lane's bench with coverage and mutants took 252 s and its flow 369 s, and the ``qarb16`` lane's flow took 841 s and its ``--early`` run 486 s. Its final DEF of each level was identical to the one in the working build, release 1.1's for ``qarb`` and D2's for ``qarb16``. Its routed slack step found the derivative's reset path 1.6 ps short before the routed repair and passed it as the listed slack miss. The derivative's clock tree report and rule 7 report failed there as on D3 and passed CI as the two misses that ``signoff/pending`` lists. The first run printed those two steps as passed, and the CI log now names such a step as a listed miss with its row.

Whole sign-off on D3
--------------------

D5 is the same run with ``--record`` on the layout D3, from a clean work tree of commit ``ce81dce``. It took 1 h 34 min 31 s, its largest process held 12.6 GB, and it ended in SIGNOFF FAIL with 27 checks passed and clocks and electrical failed. Setup slack was +10.4 ps and hold +6.6 ps, so the reset path that D4 missed passed here.

::

    FAIL  electrical   10 of 13 items passed, 1828 s
            fail slew/func/SS: 3 pins over; worst _106759_/A 0.3534 ns (at most 0.32), u_decode.ring_write_data[40]$_DFF_P_/SI 0.3316 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cmd_data[9]
    FAIL  clocks       12 of 16 items passed, 3206 s
            fail port_skew/func/SS/core_clk: 0.080309 ns (at most 0.04545), g_queue[5].u_queue.entry[3][38]$_DFFE_PP_/CLK at 0.3515, mean 0.2712; 2 of 621 port registers over
            fail slew/func/TT: 64.336 ps (at most 60), u_command_fifo.storage[6][50]$_DFFE_PP_/CLK; 6 of 21453 pins over
    SIGNOFF FAIL qarb16 (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, levels, faults, record

==========================  ==========================================================================
Class                       Failing items
==========================  ==========================================================================
Electrical                  slew at the slow corner in both modes, 3 pins up to 353 ps against 320 ps,
                            on a scan link from ``u_decode.decode_error_word[33]`` to an inverter 48 um
                            away; the port ``cmd_data[9]`` meeting logic beside the slew buffer that
                            repair put on its net
Clocks                      port register skew at slow and typical, two registers of queue 5 behind its
                            late gate, 80.3 ps against 45.5 ps; clock pin slew at typical in both
                            modes, 6 command FIFO flops up to 64.3 ps against 60 ps
==========================  ==========================================================================

Each of these follows from D3's placement (section Placement and the rename unit). Mutants were 28 of 30 with three more proved equivalent and 20 of 20. The second survivor (32) is decode's header capture mutant, which ``make decode-mutant-proof`` proves equal at decode's outputs (ailanthus-qarb verification, section Mutants). Static IR drop was 1.83% and 1.39%, estimates. The figures that ``--record`` wrote belong to D3, which the flow no longer builds, so they were not kept, and the derivative has no recorded figures yet.
