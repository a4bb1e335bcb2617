Release 1.4
===========

Release 1.4 is commit ``c129aa5``. It fixes the status merge by a functional ECO on release 1.2's routed layouts at
both levels, and signs off each ECO database as its own configuration, ``qarb_eco1`` and ``qarb16_eco1``. The RTL,
testbench, model, constraints and frozen flow are those of release 1.3 (run record Status merge ECO).

The release run was built in a fresh clone of that commit beside the working checkout, with ``build/`` linked to an
empty folder, by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It rebuilt both frozen levels from the RTL,
ran each level's own checks and whole sign-off, and then each level's ECO from that level's final database, with the
ECO's own checks and whole sign-off; ``qarb``'s chain and ``qarb16``'s chain ran side by side. It took 7,052 s (1 h
57 min 32 s) of wall time, from 19:06:46 to 21:04:19 UTC, with nothing else on the machine. Used memory, sampled
every 10 s, peaked at 41.7 GB, while ``qarb_eco1``'s sign-off at eight jobs ran beside ``qarb16``'s at four.

Verdicts
--------

================  ==========================================================================================
Configuration     Verdict in release mode
================  ==========================================================================================
``qarb``          SIGNOFF FAIL: 26 passed; failed bench, coverage, mutants and gatesim, each only on its row
                  of ``tb/pending`` (the status merge miss of the frozen RTL)
``qarb_eco1``     **SIGNOFF PASS**: 31 passed; not applicable antenna, levels, faults
``qarb16``        SIGNOFF FAIL: 26 passed; failed bench, coverage, mutants and gatesim, each only on its row
                  of ``tb/pending``
``qarb16_eco1``   SIGNOFF FAIL: 30 passed; failed equiv alone, on its tool row of ``tb/pending``
================  ==========================================================================================

``qarb_eco1``::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  frozen       14 of 14 items passed, 199 s
    PASS  slack        36 of 36 items passed, 344 s
    PASS  drc          3 of 3 items passed, 917 s
    PASS  mutants      2 of 2 items passed, 992 s
            note: survivor 27 (all): .../eco1_rtl/rtl/qarb_decode.sv:346: u_decode.consume stuck at 1 in 'consume && header', in the logic of u_decode.context_slot
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qarb_eco1: 31 passed; not applicable: antenna, levels, faults

``qarb16_eco1``::

    ERROR equiv        5 of 6 items passed, 528 s
            error registers: 4 of 21469 registers' next states are undecided: u_rename.free_slots[1], u_rename.free_slots[2], u_rename.free_slots[3], u_rename.free_slots[4] [open: tool: ...]
    PASS  frozen       14 of 14 items passed, 307 s
    PASS  slack        36 of 36 items passed, 693 s
    PASS  gatesim      24 of 24 items passed, 2279 s
    PASS  drc          3 of 3 items passed, 2737 s
    PASS  mutants      2 of 2 items passed, 2836 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL qarb16_eco1 (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, faults

The lines shown are excerpts; every other group passed in both ECO runs (size, structure, design, bench, coverage,
placement, crossings, grid, lvs, rtl, macros, parasitics, electrical, corners, power, exceptions, constrained,
clocks, sdc, ir, routing, and equiv at ``qarb_eco1``). The lock check ran and passed in all four. The equivalence
check's four undecided registers at ``qarb16_eco1`` are the same four as in the three earlier runs, one at patience
10: the ECO's final netlist keeps the frozen synthesis of the rename unit's 32-bit population count, and the patched
copy's synthesis maps it differently. This run was the attempt with the command as it stands today; the row stays
open as a tool row, and the project's own proofs stand in for it and passed in this run: ``make
eco1-edit-equivalence`` (the edited netlist equals the patched RTL), ``make eco1-synth-equivalence`` (the ECO's
final netlist equals the patched copy's synthesized netlist) and the equivalence of the ECO's final netlist with the
patched RTL in ``make eco1-checks``.

After the release, the equivalence group alone ran once more on the release run's databases, with sign-off 1.6d
(``signoff run --only equiv -j 4`` on an uncommitted copy of ``signoff/qarb16_eco1.toml`` at patience 20, 118 s):
the same four registers stayed undecided, so a longer patience does not decide them either. A sixth attempt ran the
same group with the committed configuration on the same databases (127 s, with sign-off 1.6d unchanged): the same four
registers stayed undecided. A seventh, the same command again in a later session with sign-off 1.6d still unchanged
(108 s for the group), left the same four undecided.

The mutant check caught 29 of 30 at ``qarb_eco1`` and 28 of 30 at ``qarb16_eco1``, 20 of 20 in control logic at
each; the survivors are decode's header capture and, at 16 queues, queue 11's head kind, the two that ``make
decode-mutant-proof`` and ``make head-kind-mutant-proof`` prove to change no output. Coverage on the patched RTL is
99.77% of lines and 99.29% of branches at both levels.

Frozen levels
-------------

Both frozen levels were rebuilt byte-identical to release 1.2:

==========  ======================================  ======================================
Level       Final DEF MD5                           GDS MD5
==========  ======================================  ======================================
``qarb``    ``15fe325add0ca38a741b5182764df73e``    ``0afef26787ca207b82dd448f7a0767b0``
``qarb16``  ``b9aefbca418809909bae738f8ebb74f0``    ``beed2ce3457c24616e8dbb0c9bfcba84``
==========  ======================================  ======================================

Every check of the project's own passed at both frozen levels. In the whole sign-off, only the four groups that carry
the status merge rows of ``tb/pending`` failed; the release mode fails on any open item.

ECO databases
-------------

============================================  ======================================  ======================================
File                                          ``qarb_eco1`` MD5                       ``qarb16_eco1`` MD5
============================================  ======================================  ======================================
``build/LEVEL_eco1/final/qarb.def``           ``0167f5fb1971d00d5c57efb28052c8bd``    ``bff0a4c5fa1c9a0315db56a0c9bf2253``
``build/LEVEL_eco1/final/qarb.gds``           ``1cecb0571692825daa3f8bffabbe89bd``    ``629e576f93ccc200c2a00134e76b730d``
============================================  ======================================  ======================================

Each ECO started from its level's final database of the same run (``eco1-edit: qarb_eco1 starts from
build/flow/final/qarb.odb``, ``qarb16_eco1 starts from build/qarb16/final/qarb.odb``).

=======================  ================  ================
ECO figure (sign-off)    ``qarb_eco1``     ``qarb16_eco1``
=======================  ================  ================
Cells added              41                63
Cells removed            0                 0
Cells resized            0                 0
Cells moved              0                 0
Nets routed again        84                130
Registers, frozen / ECO  15,046 / 15,046   21,453 / 21,453
=======================  ================  ================

Each figure equals its goal, set from the edit's counts before the layout was changed (run record Status merge ECO,
section Goals). The register counts come from ``make eco1-register-count``, which compares the two final netlists
register by register.

Before and after
----------------

"Before" is the frozen level's whole sign-off run in this release run, "after" the ECO configuration's. Insertion
delay and skew are the core clock's, from the project's clock tree report (late arrival, rising edge) on each final
database; the sign-off's own clock skew figure is in brackets. IR drop and power rest on the SRAMs' typical-only
views and are estimates.

==============================  ==========================  ==========================
Figure                          ``qarb`` before / after     ``qarb16`` before / after
==============================  ==========================  ==========================
Setup slack (func, slow)        +36.0 / +35.8 ps            +32.3 / +25.2 ps
Hold slack (fast)               +10.5 / +10.5 ps            +9.3 / +9.3 ps
Insertion delay, slow / fast    273.5 / 164.3 ps;           314.0 / 199.9 ps;
                                273.6 / 164.3 ps            314.0 / 199.9 ps
Skew, slow / fast               43.7 / 28.0 ps; 43.7 /      53.9 / 46.3 ps; 54.0 /
                                28.0 ps (40.0 / 40.0)       46.3 ps (48.8 / 48.8)
Static IR drop (estimate)       1.43% / 1.43%               1.83% / 1.83%
Workload power (estimate)       116.00 / 116.00 mW          144.26 / 144.27 mW
Router and DRC violations       0 / 0                       0 / 0
==============================  ==========================  ==========================

The fabric clock's tree is unchanged at both levels (``qarb`` 143.4 ps insertion and 14.5 ps skew at slow,
``qarb16`` 145.9 and 7.3 ps).

At ``qarb16`` the worst setup path, ``u_status.requested[2]`` to ``u_status.status_data[402]``, is the same path
before and after and passes no new cell. The edit put a buffer, ``eco1_merge_q2_state_buffer`` (BUFx2), on that
register's output net, since the net had less than 100 ps of slack; the buffer's input and its wire raise the
net's load from 4.01 to 4.80 fF and its fanout from 5 to 6, which slows the flop's output by 4.2 ps and the rest of
the path by 2.9 ps through the steeper slew, 7.1 ps in all.

Worst endpoints
---------------

From the sign-off's timing folder of each ECO run (``scripts/worst_endpoints.py build/signoff/LEVEL_eco1``). In
shift mode the three worst hold endpoints and their slacks are the same as in func.

``qarb_eco1``:

==========  =====  ======  =============================================  =========================================
Mode        Check  Slack   Start point                                    End point
==========  =====  ======  =============================================  =========================================
func        setup  +35.8   u_decode.ring_rollback_position[0]             g_queue[2].u_queue.head_slot[1]
func        setup  +38.4   u_decode.ring_rollback_position[0]             g_queue[0].u_queue.head_slot[5]
func        setup  +39.2   u_crossbar.beat_error_queue[5]                 u_status.error_count[19]
func        hold   +10.5   cmd_data[54]                                   u_command_fifo.storage[6][54]
func        hold   +10.6   u_context_store.assembly[2][38]                u_context_store.assembly[2][37] (SI)
func        hold   +10.7   u_decode.doorbell_queue[4]                     u_decode.doorbell_valid (SI)
shift       setup  +570.5  u_doorbell_fifo.storage[0][1]                  u_doorbell_fifo.read_data[1]
shift       setup  +593.0  u_doorbell_fifo.storage[0][2]                  u_doorbell_fifo.read_data[2]
shift       setup  +599.8  u_command_fifo.storage[1][52]                  u_command_fifo.read_data[52]
shift       hold   +10.5   as func                                        as func
==========  =====  ======  =============================================  =========================================

``qarb16_eco1``:

==========  =====  ======  =============================================  ===================================================
Mode        Check  Slack   Start point                                    End point
==========  =====  ======  =============================================  ===================================================
func        setup  +25.2   u_status.requested[2]                          u_status.status_data[402]
func        setup  +25.9   u_status.requested[2]                          u_status.status_data[413]
func        setup  +29.1   u_status.requested[2]                          u_status.status_data[415]
func        hold   +9.3    scan_in[4]                                     u_crossbar.g_port[1].group_data[1][91] (SI)
func        hold   +9.8    u_decode.ring_write_valid                      u_decode.ring_write_queue[4] (SI)
func        hold   +9.9    g_queue[12].u_queue.entry[3][45]               g_queue[12].u_queue.entry[5][32] (SI)
shift       setup  +575.5  u_command_fifo.storage[0][2]                   u_command_fifo.read_data[2]
shift       setup  +586.4  u_doorbell_fifo.storage[0][1]                  u_doorbell_fifo.read_data[1]
shift       setup  +589.5  u_command_fifo.storage[0][12]                  u_command_fifo.read_data[12]
shift       hold   +9.3    as func                                        as func
==========  =====  ======  =============================================  ===================================================

Slacks are in ps, at the slow corner for setup and the fast corner for hold; register names omit the ``$_DFF*``
suffix and the pin, which is D unless SI is given.

The worst paths through the new logic, from the ECO flow's own timing in layout mode in this run: at ``qarb``, setup
+251.1 ps at ``eco1_merge_q7_next_gate/Y`` and hold +50.5 ps at ``eco1_merge_q1_next_gate/Y``; at ``qarb16``, setup
+238.7 ps at ``eco1_merge_q0_next_gate/Y`` and hold +39.4 ps at ``eco1_merge_q8_next_gate/Y``. No new cell lies on any
path of the sign-off's path reports of either ECO run (15 setup and 10 hold paths for each mode and corner).

Own checks
----------

Every own check passed on both ECO databases in this run (``make eco1-checks`` and the targets beside it): the clock
tree report, rule 7 report, LEF track check, floorplan check, scan shift through the 16 chains, four-state
simulation, equivalence of the ECO's final netlist with the patched RTL, SLVT share (1.9% and 4.0%, limit 32%),
instance count (74,848 and 113,940 placed instances, fill not counted), register count, the edit's proof before
placement, the proof against the patched copy's synthesized netlist, and the directed status test (20 of 20 on the
patch, 8 of 20 failing on the frozen RTL, as required). The ``-bad`` targets of the synthesized-netlist proof and
the register count failed on their bad inputs, as they must.

CI
--

Continuous integration ran the ECO as DR-32 asks: each level's ECO from the final database of its own flow in the
same run (``eco1-edit: qarb_eco1 starts from build/flow/final/qarb.odb``, ``qarb16_eco1 starts from
build/qarb16/final/qarb.odb``), through the edit and its proof. The first landing with the ECO stage, which also
routed ``qarb16``'s ECO in CI, took the CI service 3,606 s, well past the aim of 30 minutes. From commit ``c129aa5``
on, ``qarb16``'s ECO route runs in ``make signoff`` only, where the release run built it; CI places that ECO and runs
``signoff run --early`` on the placed database, which passed.

``.ci/run`` on a fresh clone of commit ``d3954e8`` (the release commit with the review table updated), with an
empty ``HOME`` and nothing else on the machine, passed 48 of 48 steps in 1,602 s, with used memory peaking at
8.9 GB. ``qarb16``'s lane set the length: its flow took 712 s, the two early sign-off runs 174 and 201 s, and its
own checks most of the rest. ``qarb``'s held ECO route took 18 s, and the mutants at ``qarb_eco1`` 189 s of a 190 s
bench step. In the release run, ``qarb16``'s held ECO route with
its splice took 18 s as well (placed DEF written at 20:12:11, routed DEF at 20:12:29). On this machine the move
therefore saves well under a minute, and the steps of the first landing would have taken about 1,610 s, less than half of the
CI service's 3,606 s. The CI service's first landing after the move, of commit ``ad8135e``, passed in 1,554 s,
the landing of commit ``217accd`` in 1,672 s, that of commit ``c2824ce`` in 1,688 s, that of commit ``9fc94a8`` in 1,507 s, that of commit ``14fca38`` in 1,449 s, and that of commit ``3c751c3`` in 1,470 s, all within the aim of 30 minutes.
