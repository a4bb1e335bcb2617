qarb16 clock skew and trunk layers
==================================

The first full pass of ``qarb16`` (layout D2) missed the 60 ps core skew, at 85.9 ps at the slow corner and 80.7 ps at the fast corner, and left two clock trunk nets with pieces on M5 (run record qarb16 first full pass). This record finds the cause of both on the routed layout, gives the trials that failed, and the routed repair that the flow now runs. The 8-queue layout comes out of the changed flow byte-identical to release 1.1, so ``qarb`` keeps its release.

Cause
-----

Only three groups of registers were late: ``u_status.g_port[0].waiting[2]`` up to 361.8 ps, ``u_context_store.g_port[1].stage[1]`` up to 355.4 ps and ``u_status.g_port[0].waiting[0]`` up to 351.2 ps, against a median of 296.7 ps and an earliest sink (the clock of queue 5's state bank) at 275.9 ps. Without those 52 registers the skew would have been 56.2 ps at slow and 51.7 ps at fast. Each group stands behind an inferred gate whose registers spread over 85 to 100 um of the crowded east of the band. The clock path of ``waiting[2][42]`` at the slow corner, read as the capture clock of a setup path (with the early derate, so below the late arrival of the clock tree report), on the extracted layout and on the placement estimate of the tree stage:

===================================================  ================  =================
Stage (arrival in ps from the edge)                  Extracted, D2     Placement estimate
===================================================  ================  =================
``clkbuf_4_9__f_core_clk/Y``                         158.2             157.3
``clockgate$_64/GCLK``                               205.4             203.6
``clkbuf_0__023581_/Y``, subtree root                227.8             229.2
``clkbuf_leaf_0__023581_/A``, across the root net    277.6 (+49.8)     238.3 (+9.1)
Register clock pin                                   313.4             263.0
===================================================  ================  =================

The difference lies in one net, the subtree root ``clknet_0__023581_``, which joins a BUFx16f at x = 218 um to six leaf buffers from x = 157 to 241 um. Under rule 7a it routes on M6 and M7 at double spacing, and the router laid it as 184.4 um of M7 and 103.3 um of M6, 288 um in all, with a slew of 165.8 ps at its far end. Global routing had given it 363 um of guides, in an area where M6 ended global routing with 215 gcell edges over their adjusted capacity. The same net, routed again alone on the finished layout, took 89.2 um of M7 and 90.3 um of M6. The subtree roots of the other late gates had guides of 200 to 460 um.

Trials
------

Each trial changed the routed repair (``flow/eco.tcl``) and was run on the routed layout of D2 at eight threads.

====  ==========================================================  ===============  ====================
Run   Change                                                      Core skew, slow  Trunk faults (7a)
====  ==========================================================  ===============  ====================
E1    Each gate in front of a late sink fed from one buffer       85.9, 73.2,      not reached
      higher, in rounds                                           71.5, 79.7 ps
E2    Nets behind each late gate routed again, then setup         57.1 ps in the   3
      repair and three rounds for stray clock nets                repair, 62.8 ps
                                                                  at the end
E3    E2 with both kinds of net in each round                     58.6 to 62.6 ps  5 to 7 in each round
E4    Stray rounds first, then the late subtrees (55 ps target)   59.4 ps          1
E5    E4 with a 50 ps target                                      61.5 ps          6
E6    E4, with a persistent stray routed again together with the  55.5 ps          0
      signal nets beside it, and stray rounds once more after
      the late subtrees
====  ==========================================================  ===============  ====================

E1 moved each late gate's clock pin to the net above its leaf buffer. Each move added the gate's pin and wire to a shared trunk net and slowed every other sink behind it, so new gates became late in each round, and the run was stopped. A trial of the same move at global routing, judged on the global-route estimate, was dropped before any layout: that estimate put the skew at 126.6 ps where D2 had 85.9 ps once extracted, and it rose to 156.1 ps as gates moved. E2 to E5 show that each reroute of a trunk in the east of the band can push a neighbouring trunk onto M5, and that each reroute of a stray trunk can lengthen a subtree root again. E6 settles the layers first, reroutes the late subtrees once, and settles the layers again. It is the committed flow.

The stray that survived E4, the gate output ``_023625_`` with 0.554 um on M2 beside ``clockgate$_108/GCLK``, was cleared once the signal nets of the cells within 1.5 um of that piece lost their wires with it.

Fix
---

The routed repair now runs three steps after any setup and hold repair:

- Stray clock nets are found and routed again, in up to three rounds. A trunk that keeps a piece below M6 through a round is routed again with the signal nets beside that piece.
- While the extracted skew of a clock at the slow corner exceeds 55 ps, every net behind a gate in front of a sink later than the earliest sink by 55 ps is routed again, and the layout is extracted again. A gate is taken once.
- If any subtree was routed again, the stray rounds run once more.

A tree within 55 ps, or a layout with no stray, is left as it was routed. At 8 queues the skew is 51.0 ps and one trunk is routed again as before, so the final DEF of ``qarb`` is byte-identical to release 1.1's (MD5 ``686b9ac2…``).

Result
------

D6 is the layout that the flow builds with this repair, from commit ``eb97eaf``. Figures are the layout's own in layout mode and the project's own reports.

===================================  ====================  ====================
Figure                               D2                    D6
===================================  ====================  ====================
Core skew, slow / fast               85.9 / 80.7 ps        55.5 / 50.0 ps
Core insertion, slow / fast          361.8 / 236.8 ps      331.3 / 206.1 ps
Fabric skew, slow / fast             15.6 / 9.9 ps         15.6 / 9.9 ps
Rule 7a trunk faults                 2                     0
Setup, slow (layout mode)            +4.2 ps               +4.4 ps
Hold, fast (layout mode)             +9.3 ps               +6.2 ps
Router violations                    0                     0
===================================  ====================  ====================

The routed picture of D6, drawn by ``make LEVEL=qarb16 routed-picture``, is ``runs/qarb16-routed-d6.png``.

Whole sign-off on D6
--------------------

D7 is ``signoff run signoff/qarb16.toml -j 4 --record --out build/signoff/qarb16`` on D6, built from commit ``b73b0eb`` into an empty build folder on a newly set-up machine. The flow's final DEF had the same MD5 (``2eee0303…``) as the D6 build before it, and the built abstract and timing models equalled those in ``views/``. The run used the configuration's patience of 3 and took 54 min 28 s of wall time. Its largest process held 13.3 GB, and the machine's used memory, sampled every 30 s, stayed below 22.4 GB of 48 GB while the project's own checks ran beside it.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 1093 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL qarb16 (not signed off): 28 passed; failed: record; open: slack;
     not applicable: frozen, antenna, levels, faults

The record check failed only on its pending row, which no longer had a miss under it once ``--record`` had written the derivative's figures into ``runs/signoff.csv``. The row was removed, and those figures were committed. The one open item is the reset path of the first full pass, now 1.5 ps short:

.. code-block:: text

    0.3040 ^ u_crossbar.final_data[43]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.8640 v input external delay
    0.8834 v input9792/Y (BUFx3_ASAP7_75t_SL)
    0.8892 ^ _094230_/Y (INVx2_ASAP7_75t_SL)
    0.8892 ^ u_core_reset_sync.stage1$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)
    0.9090   max_delay
   -0.0213   library setup time
   -0.0015   slack (VIOLATED)

The 560 ps port budget is counted from the clock arrival at a register of the tree (304.0 ps here), while the one-period bound on the synchronizer's input has no capture clock, so 24 ps are left inside the block for the 25 ps of input buffer, inverter and wire. The path passes at typical (+92.8 ps) and fast (+144.3 ps). It is left to the derivative's closure: a first synchronizer stage without scan, whose setup is about 10 ps shorter, or a tree with a lower insertion delay would close it, and either changes ``qarb`` too.

=====================================  ======================  ======================
Figure                                 D4, on D2               D7, on D6
=====================================  ======================  ======================
Verdict                                FAIL: slack, record     FAIL: record; open: slack
Setup slack, func, slow                -0.8 ps                 -1.5 ps
Hold slack, least                      +9.4 ps                 +5.2 ps
Port register skew, core clock, slow   17.3 ps                 14.9 ps
Clock-pin slew at typical              29.2 ps                 29.3 ps
Static IR drop, VDD / VSS (estimate)   1.83% / 1.39%           1.83% / 1.39%
Workload power (estimate)              144.4 mW                144.4 mW
Mutants, all / control                 29 of 30 / 20 of 20     28 of 30 / 20 of 20
Wall time                              1 h 28 min 35 s         54 min 28 s
=====================================  ======================  ======================

D4 ran on the earlier machine with other work beside it, so the wall times do not compare the layouts. The mutant draw differs between runs. D7's survivors are 22, queue 11's head-kind mutant that the first full pass describes, which ``make head-kind-mutant-proof`` (added later) proves equal at the outputs of the queue and the scheduler, and 32, decode's header capture mutant, which ``make decode-mutant-proof`` proves equal at decode's outputs. Every other check passed, with coverage at 99.4% of lines and 99.1% of branches and the three bench figures at 1000, 32 and 2. The project's own checks were run at 16 queues on the same build and all passed with the figures of the table above: utilization 62.05%, SLVT share 3.9%, the floorplan check, the clock tree report in both modes, rule 7 with no fault, the LEF track check, the timing models within 2 ps at 85 arcs at each corner, equivalence, scan shift through 16 chains of 21,453 flops, the four-state run, the decode mutant proof, scan enable timing (least setup slack 8618.5 ps) and the hold buffer and hold step reports.

``.ci/run`` on a fresh clone of commit ``6cf8a74``, with an empty home folder and no other work beside it, passed all 28 steps in 872 s. Its final DEFs had the MD5 of release 1.1 for ``qarb`` and of D6 for ``qarb16``, and its routed slack step found the reset path 1.6 ps short before the routed repair and passed it as the listed miss.

Whole run without record (D8)
-----------------------------

D8 is ``signoff run signoff/qarb16.toml -j 4`` (patience 3, no ``--record``) on the build of commit ``9d46a4f``, whose final DEF is D6's (MD5 ``2eee0303…``), with a test run of the sign-off's constraint checks on a scratch copy beside it for part of the time. It took 52 min 1 s. Its peak memory was not sampled. Its last line:

.. code-block:: text

   SIGNOFF OPEN qarb16 (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, faults

The record check passed 18 of 18 items, so every figure that D7 recorded came out the same, and the one open item is the reset path above, at -1.5 ps. Hold was +5.2 ps, coverage 99.4% of lines and 99.1% of branches, mutants 28 of 30 with the same two survivors as D7 and 20 of 20 in control logic, static IR drop 1.83% and workload power 144.4 mW (both estimates), and the deck found no DRC violation.

``.ci/run`` on a fresh clone of commit ``ea711a0``, with an empty home folder and no other work beside it, passed all 30 steps in 1002 s, the two mutant proofs among them (158 s and 66 s). Its final DEFs had the MD5 of release 1.1 for ``qarb`` and of D6 for ``qarb16``.
