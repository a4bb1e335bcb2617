Closure of qarb16 and the layouts of release 1.2
================================================

This record takes ``qarb16`` from its whole run D8, SIGNOFF OPEN on one reset path, to closed layouts of both levels at one commit. It gives the constraint change at the reset pins, the router violations and core skew that the rebuilt ``qarb16`` layout then showed, every trial on them, the hold miss that the rebuilt ``qarb`` layout showed, and the whole sign-off runs. Every run was made at eight threads on this machine. Figures marked "layout mode" are the flow's own, read at the end of its routed repair with ``scan_en`` free; sign-off figures are the sign-off command's, at the slow and fast corners in both modes. Figures that involve SRAM paths or power rest on the SRAMs' typical-only views and are estimates.

Reset pins
----------

The reset pins are asynchronous inputs, and the specification gives them no port budget (ailanthus-qarb specification, section Clocks, resets and modes). Until now the constraints gave them the 560 ps input delay of every other functional input beside their one-period bound (``set_max_delay 909 -ignore_clock_latency`` to the first stage of each synchronizer, with a hold false path), and at 16 queues that delay left -1.5 ps on ``core_rst_n`` (run record qarb16 clock skew and trunk layers, D7 and D8). The functional constraints now keep only the bound and the false path on both reset pins; the shift mode keeps its 2.5 ns budget, under which both pins are held by case analysis. T3 had shown that the sign-off passes its constraint checks so (run record qarb16 reset path trial).

The flow's strict constraint check, which every layout stage runs, stopped on that change. It now accepts a port without an input delay only where the constraints bound it with a maximum delay that ignores clock latency to named pins, give the same pins a hold false path from it, and the port reaches no endpoint but those pins. Those pins are then the only endpoints that may stand without a clocked check; any other input without a delay and any other unconstrained endpoint still stops the flow. ``make constraints-check-bad`` reads the functional constraints through the check, which passes, and two bad inputs from ``tests/cases/``, which must fail: ``cmd_valid`` with its input delay taken off and no bound (the check stops on one gap), and ``cmd_valid`` bounded with a false path to one of the endpoints that it reaches (the check stops on the endpoints that it also reaches). Both failed as they must at both levels.

The specification and the integration notes now state the bound, and a reset pulse of at least three periods of its own clock, with the reason (ailanthus-qarb specification, section Clocks, resets and modes).

qarb16: router violations
-------------------------

The first layout at the new constraints (C1) stopped in detailed routing with 21 violations: end-of-line spacing, spacing and shorts on M4 at the west-edge pins of the state banks of queues 5, 14 and 15, where the wire to a pin ran into the bank's own M4 supply shape 48 nm further in. The router's own rounds did not move them. Detailed routing now routes the signal nets named in any violation left after its rounds again, once, so that the router picks their pin access afresh; the seven nets then routed clean. A route still dirty after that stops the flow as before. At 8 queues the route has no violation and the step does nothing.

qarb16: core skew
-----------------

C1 missed the 60 ps core skew at the slow corner, and D6 had met it by 4.5 ps only:

====================================  ==============  ==============
Figure                                D6 (before)     C1
====================================  ==============  ==============
Core skew, slow / fast                55.5 / n/r ps   68.1 / 53.5 ps
Core insertion, slow / fast           331 / n/r ps    322.9 / 200.4 ps
Setup / hold, layout mode             +4.4 / +6.2 ps  +10.5 / +2.0 ps
====================================  ==============  ==============

The latest sinks of C1 were the 64 registers of ``u_context_store.g_port[0].stage[3]`` behind ``clockgate$_22``, up to 322.9 ps; the earliest were state bank clocks (queue 10 at 254.8 ps). Registers alone spanned 259.3 to 322.9 ps. Only two gates put sinks past 310 ps. Reading the clock path of the latest register on the extracted layout and on the placement estimate (clock wires at M5's resistance) showed two parts:

- Above the gate: the clock reached ``clockgate$_22/CLK`` at 225.3 ps, against a median of 201.0 ps over the 184 gates. Two trunk nets on its way were routed far longer than their spread: ``clknet_3_5_0_core_clk`` 174 um of wire for a half-perimeter of 76 um, and ``clknet_leaf_17_core_clk`` 127 um for 75 um. Their wire delays were 28.7 and 14.9 ps routed, against 8.3 and 3.4 ps estimated.
- Below the gate: the gate's 64 registers spread over 33 x 61 um, and its subtree took 61.6 to 75.8 ps from the gate's output. Over all 184 gates, the subtree's latest delay follows the spread of its registers (correlation 0.93 with the half-perimeter of their bounding box), and the spread groups lie in the crowded east of the band, where M6 ended global routing with 412 of the 537 gcell edges over their adjusted capacity.

Trials, each a full layout from the clock tree stage on, at eight threads, with the core skew at the slow corner in layout mode:

- C2, each gate put at its registers' centre before the tree: 88.4 ps. The tree builder places the gates itself (``clockgate$_22`` ended where it stood in C1), and the tree came out 36 ps later. Dropped.
- C3, the tree builder's own copying of clock gates allowed: 68.1 ps. No copy was made, and the layout was C1's. Dropped.
- C4, each gate whose registers span over 50 um split into parts of at least 8 registers, with a copy of the gate at the centre of each part (119 gates, 427 copies): 138.0 ps. The copies of the queues' ICGx1 gates drove their subtrees with 165 ps edges, and the SRAMs hung behind them came 60 ps late. Dropped.
- C5, C4 without the gates that clock an SRAM (103 gates, 282 copies): 140.9 ps, and setup -1.6 ps. Dropped.
- C1r, the router's own repair of a routed tree, on C1's routed database: its one round was undone, no gain.
- C6, the routed repair also routes the trunk above each late gate again, with the nets behind it: 62.8 ps. Registers alone spanned 56.1 ps, and the earliest sinks were SRAMs.
- C7, C6 and SRAM clock steps that overshoot their plan taken back: 55.5 ps, but hold -0.5 ps after the clock reroutes and three trunks with 0.54 to 0.79 um on M5 (rule 7a).
- C8, C7 with a wider band of nets routed again with a trunk that stays off its layers, and one more routed repair after the clock reroutes: 53.1 ps, setup +10.3 ps, hold +9.6 ps, rule 7 met.
- C9, C8 with hold repaired to a 5 ps margin (see qarb below): 53.9 ps. The closed layout.

The fixes that the flow keeps:

- The late gated groups were not kept together, and splitting their gates (C4, C5) made the tree far worse. Keeping a group together was not tried, by reasoning alone: the registers of a group are 64-bit slices of the context store's pipeline stages, which the placer interleaves bit by bit across the same area of the east (the groups of both ports' stages share some 38 x 84 um), so a group held to its own small area would stretch the data paths between stages, and setup slack there was some 10 ps in layout mode. The routed repair therefore routes, once the rest of the layout is routed, the whole clock path of each gate in front of a late sink: the trunk nets from the root buffer to the gate as well as the subtree behind it (C6). That took the registers' spread to 56.1 ps.
- The SRAMs then set the skew as the earliest sinks, ahead of every register. The tree stage plans each SRAM to arrive 10 ps ahead of the median of its driving registers, within a 5 ps tolerance, and steps its buffer up in size until it is no later than that. One step could overshoot: the context bank of port 4 went from a BUFx4, 8 ps late, to a BUFx6f, 14 ps early, and stayed there; queue 10's state bank stood 11.6 ps early on a BUFx12f. An SRAM more than the tolerance ahead of its plan now goes back one size at a time while that brings it nearer to its plan. In C7 eight SRAMs went back, and the earliest sink rose from 252.2 to 258.7 ps.
- Each reroute of a clock net can push a neighbouring trunk off M6 and M7, and routing clock nets again moves their sinks' arrivals. A trunk found off its layers again is now routed again with the signal nets of a band 1.5 um wider each time, in up to eight rounds, and a layout that misses setup, or hold by the 5 ps margin, after the clock reroutes gets one more routed repair (C8).

After, on C9 in layout mode: core skew 53.9 ps at slow and 46.3 ps at fast, insertion 314.0 and 199.9 ps, fabric skew 7.3 and 7.2 ps, setup +10.5 ps and hold +10.1 ps, no clock net off its layers. The latest sinks are ``u_context_store.g_port[1].stage[1]`` and the earliest an SRAM clock.

qarb
----

The constraints and the flow serve both levels, so ``qarb`` was laid out again (Q1) and judged against release 1.1. Q1 is not byte-identical to release 1.1: the constraints changed, and the SRAM step above took back some of its steps too.

Its whole sign-off with ``--record`` (S6) failed slack on one endpoint: hold at the fast corner, in both modes, from ``scan_in[1]`` to the scan input of ``g_queue[4].u_queue.entry[1][34]``, at -2.2 ps. The port's minimum input delay counts from the mean clock arrival (132.4 ps at that corner), the first flop of chain 1 takes its clock at 150.7 ps, and the path had one HB2 cell. The routed repair had read the layout's hold at +1.2 ps and repaired nothing, since it ran only on negative slack, while global routing repairs hold to a 5 ps margin. This loss is not the changed input delay, which touches only the reset pins: it is a margin that the routed repair did not keep. The routed repair now repairs hold to the same 5 ps margin (Q2), which gave +10.8 ps in layout mode.

===================================  ===============  ===============
Figure                               Release 1.1      Q2, S7
===================================  ===============  ===============
Setup / hold, sign-off               +33.0 / +8.0 ps  +36.0 / +10.5 ps
Core skew, slow / fast               51.0 / 36.7 ps   43.7 / 28.0 ps
Hold buffers                         2,962            2,769
Pins on their edges                  721              721
Workload power (estimate)            116.0 mW         116.0 mW
===================================  ===============  ===============

The least setup slack of release 1.1 was on the reset path (run record qarb16 reset path trial); without the input delay there, it is now on a path between registers. S6 ran at commit ``e172771``. S7, ``signoff run signoff/qarb.toml -j 8 --record`` on Q2 at commit ``9cc9184``, gave SIGNOFF PASS with 29 checks passed (N/A: frozen, antenna, levels, faults, record), in 25 minutes of wall time. Its peak memory was not sampled. The hold buffers by class at 8 queues are 1,609 at SRAM inputs, 522 on scan links, 185 at port inputs and 453 others.

qarb16: whole sign-off
----------------------

S8, ``signoff run signoff/qarb16.toml -j 4 --record`` (patience 3, from the configuration) on C9 at commit ``bca966b``, took 56 minutes of wall time, and the summed resident memory of all processes, sampled every 20 s, peaked at 22.4 GB. It gave SIGNOFF FAIL with 28 checks passed, and one failure: the pending row of the reset path, under which nothing failed any more (N/A: frozen, antenna, levels, faults, record). Setup slack is +32.3 ps and hold slack +9.3 ps over 91,460 timed endpoints, the die goals of 284.256 x 179.280 um and 50,961.4 um² pass, 29 of 30 mutants are caught (20 of 20 control), coverage is 99.4% of lines and 99.1% of branches, static IR drop is 1.83% on ``VDD`` and 1.39% on ``VSS`` and workload power 144.3 mW (both estimates). The row was removed from ``signoff/pending`` after the run, which leaves that file empty, and it was deleted.

Every check of the project's own at 16 queues passed on C9, run in the working checkout beside S8 at four threads: utilization (62.05% in the outline, as sized), SLVT share (4.0%), floorplan, clock tree report in both modes at slow and fast, rule 7, LEF tracks (701 of 701 and 1,111 of 1,111 reserved tracks free), model check (within 0.6 ps), scan shift through 16 chains, four-state simulation, equivalence (17 s), scan enable timing, hold buffers, hold step, the constraint check's bad cases, and both mutant proofs. Hold cells at 16 queues by the endpoint they serve: 1,331 at SRAM inputs, 928 on scan links, 184 at port inputs and 1,619 others, 4,062 in all.

First release attempt
---------------------

The first release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``d5fe70c`` beside the working checkout, signed ``qarb`` off (SIGNOFF PASS, 30 passed, with the lock and record checks passing, and the final DEF byte-identical to Q2's) and then built ``qarb16`` with 8 queues. The top make exports the queue count, and the level's make took the exported 8 instead of reading its own design description, so the derivative's netlist had 14,245 clock sinks in the 16-queue outline, its core skew was 74.8 ps, and its whole run failed the rebuilt check (0 of 3) at once. The run was stopped there. Each level's make now runs without the exported count (commit ``8a27bbb``), and the release was run again from a fresh clone.
