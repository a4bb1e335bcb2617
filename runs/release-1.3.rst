Release 1.3
===========

Release 1.3 is commit ``8368f56``. It renews the testbench and the reference model on the frozen design of release 1.2, with the RTL, constraints, flow, outlines and limits unchanged, so both final layouts are byte-identical to release 1.2's. One new check of the renewed testbench fails on the frozen RTL (see The failing check), so release 1.3 signs off neither level, and release 1.2 (commit ``8a27bbb``) stays the signed-off release of both. The miss is listed in ``tb/pending`` and is to be fixed by a functional ECO on this release's layouts.

The release run was built in a fresh clone of that commit beside the working checkout, with ``build/`` linked to an empty folder, by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It synthesized, laid out and wrote the views of each level in turn, ran every check of the project's own at that level and the whole sign-off command in release mode, and then read both levels' views side by side. It took 5,237 s (87 minutes 17 seconds) of wall time and ended with ``signoff: FAIL in qarb qarb16``, the sign-off command's release-mode verdict at each level, while every own check and the side-by-side view check passed. The summed resident memory of all processes, sampled every 20 s, peaked at 20.8 GB at 03:38, in ``qarb``'s part of the run, where the coverage and mutant runs B6 and B7 had run beside it until 03:37. From 04:06 to 04:31, while ``qarb16``'s own checks and sign-off ran, CI ran beside it, and the sum reached 26.2 GB with both together.

A first release run, of commit ``7cb5623``, came before the testbench gained the fill-level sweep of the ``fabric_reset`` run and error codes 4, 5 and 7 on every queue. It gave the same verdicts at both levels, failing in release mode on the items of ``tb/pending`` alone, with the same final DEFs, in 5,784 s of wall time and with a peak of 22.6 GB. That commit's testbench gave the coverage and mutant figures of B3 and B4 below.

What changed
------------

- The specification and the interface description state that a disable still waiting for its queue's boundary when a fabric reset comes takes effect at the abort word that the flush writes for that queue, and holds for the new stream. They also state that the enable bit in status reads 1 until a disable takes effect, and that a dropped packet neither opens nor ends a draw and is judged by the no-interleaving rule like any other. The model follows all three, and the ``fabric_abort`` and ``disable`` runs make the cases at both sizes.
- The full-ring case of the ``errors`` run checks that its uncovered packet stays and that it leaves within 35 core cycles once covered, in place of a wait that always ran to its 20 us limit. Every other wait of the testbench fails at its limit or checks a stated outcome.
- The clock gate check holds every instance of the gate model to the no-leak rule and the 1,000-cycle closed time, and counts the queue gates by their place in the hierarchy.
- Refill cancellation at a rollback, the slice cases, merged status requests, the full error list and error codes 4, 5 and 7 run on every queue at both sizes, the refill sweep with five release delays on every queue but queue 1.
- The ``fabric_reset`` run makes DR-8's reset at every fill level of the command FIFO behind a header held for room, from 0 to 8 words.
- The held-stream case of the ``fabric_reset`` run holds the stream for 20 fabric cycles before the reset. Before, every word fitted behind the stalled port and the stream was never held.
- ``make bench-wait-bad`` and ``make clock-gate-check-bad`` show the new checks failing on bad designs, and run in ``make signoff`` and in CI at each level.
- The specification's sentence on the port of token errors is corrected to the compute port, as the RTL, the model and the testbench have it.

Verdicts
--------

Both levels gave ``SIGNOFF FAIL`` in release mode, in which an open item fails, and every failed check is one that ``tb/pending`` lists: the ``errors`` run of the bench, the coverage and mutant checks that need every run to pass, and the gate-level simulation of the ``errors`` run. Every other check of the sign-off passed, and so did every check of the project's own.

``qarb``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    ERROR coverage     1 of 2 items passed, 26 s
            error run: run test=errors of qarb_tb does not pass: BENCH FAIL ...
    FAIL  bench        15 of 16 items passed, 69 s
            fail run/test=errors: BENCH FAIL ... [open: queues 0 and 2 each send 2 status packets for 2 requests ...]
    ERROR mutants      0 of 1 items passed, 104 s
            error run: with no mutant on, run test=errors of qarb_tb does not pass on the RTL as Yosys reads it ...
    FAIL  gatesim      22 of 24 items passed, 804 s
            fail synth/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
            fail final/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
    PASS  slack        36 of 36 items passed, 360 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL qarb (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults
    signoff: qarb: FAIL in signoff-run

``qarb16``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    ERROR coverage     1 of 2 items passed, 32 s
            error run: run test=errors of qarb_tb does not pass: BENCH FAIL ...
    PASS  slack        36 of 36 items passed, 725 s
    FAIL  bench        15 of 16 items passed, 870 s
            fail run/test=errors: BENCH FAIL ... [open: queues 0 and 2 each send 2 status packets for 2 requests ...]
    ERROR mutants      0 of 1 items passed, 1462 s
            error run: with no mutant on, run test=errors of qarb_tb does not pass on the RTL as Yosys reads it ...
    FAIL  gatesim      22 of 24 items passed, 2147 s
            fail synth/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
            fail final/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL qarb16 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults
    signoff: qarb16: FAIL in signoff-run

Both levels::

    view_names: PASS 2 distinct macros and Liberty cells: qarb, qarb16
    signoff: FAIL in qarb qarb16

Every other check of both runs passed (size, structure, design, placement, crossings, grid, lvs, equiv, rtl, macros, parasitics, electrical, corners, power, exceptions, constrained, clocks, sdc, ir, routing, drc). The lock check ran, because the locked folder lies beside the clone, and passed. ``frozen``, ``antenna``, ``levels`` and ``faults`` had nothing to judge, as in release 1.2.

Layouts and figures
-------------------

Each final DEF is byte-identical to release 1.2's: ``qarb`` MD5 ``15fe325add0ca38a741b5182764df73e`` and ``qarb16`` MD5 ``b9aefbca418809909bae738f8ebb74f0``. The GDS, netlist and SPEF of both levels also hash as release 1.2's (SHA-256 prefixes ``7d5ef4e4d6c28b09``, ``e4a2ae615124fdb2`` and ``cc25c22824a8d822`` for ``qarb``, ``b5a3b08dc2bf03eb``, ``72929d2c9249c340`` and ``2be7d320cd2ed780`` for ``qarb16``), and the committed abstracts and timing models equal the rebuilt ones. Every recorded figure of both levels equals the one in ``runs/signoff.csv`` within the record's bounds (18 of 18 each), so nothing was recorded again: the workload run's stimulus is unchanged, and the bench figures stay at 1000 commands per kilocycle, a 32-cycle context load and 2 idle cycles. The own checks gave the figures of release 1.2's run at both levels, among them the clock tree report (``qarb`` core 273.5 / 164.3 ps insertion and 43.7 / 28.0 ps skew, ``qarb16`` 314.0 / 199.9 ps and 53.9 / 46.3 ps) and the timing model check (85 arcs a corner within 2.0 ps).

Worst endpoints
---------------

The three worst setup and hold endpoints of each mode, each at its worst corner, read from the sign-off's own timing tables of this run (``timing/MODE/CORNER/sta.tsv`` in each level's report folder) by ``scripts/worst_endpoints.py``. Slack is in ps, with the sign-off's 5% OCV, uncertainties and SRAM derates. Paths that touch an SRAM rest on its typical-only view and are estimates.

``qarb``:

**func, setup**

==========  ======  =============================================  =========================================
Slack (ps)  Corner  Start point                                    End point
==========  ======  =============================================  =========================================
+36.0       SS      u_decode.ring_rollback_position[0]$_DFF_P_/QN  g_queue[2].u_queue.head_slot[1]$_DFF_P_/D
+38.6       SS      u_decode.ring_rollback_position[0]$_DFF_P_/QN  g_queue[0].u_queue.head_slot[5]$_DFF_P_/D
+39.4       SS      u_crossbar.beat_error_queue[5]$_DFFE_PP_/QN    u_status.error_count[19]$_DFF_P_/D
==========  ======  =============================================  =========================================

**func, hold**

==========  ======  ============================================  ============================================
Slack (ps)  Corner  Start point                                   End point
==========  ======  ============================================  ============================================
+10.5       FF      cmd_data[54]                                  u_command_fifo.storage[6][54]$_DFFE_PP_/D
+10.6       FF      u_context_store.assembly[2][38]$_DFFE_PP_/QN  u_context_store.assembly[2][37]$_DFFE_PP_/SI
+10.7       FF      u_decode.doorbell_queue[4]$_DFF_P_/QN         u_decode.doorbell_valid$_DFF_P_/SI
==========  ======  ============================================  ============================================

**shift, setup**

==========  ======  ==========================================  ========================================
Slack (ps)  Corner  Start point                                 End point
==========  ======  ==========================================  ========================================
+570.5      SS      u_doorbell_fifo.storage[0][1]$_DFFE_PP_/QN  u_doorbell_fifo.read_data[1]$_DFFE_PP_/D
+593.0      SS      u_doorbell_fifo.storage[0][2]$_DFFE_PP_/QN  u_doorbell_fifo.read_data[2]$_DFFE_PP_/D
+599.8      SS      u_command_fifo.storage[1][52]$_DFFE_PP_/QN  u_command_fifo.read_data[52]$_DFFE_PP_/D
==========  ======  ==========================================  ========================================

**shift, hold**

==========  ======  ============================================  ============================================
Slack (ps)  Corner  Start point                                   End point
==========  ======  ============================================  ============================================
+10.5       FF      cmd_data[54]                                  u_command_fifo.storage[6][54]$_DFFE_PP_/D
+10.6       FF      u_context_store.assembly[2][38]$_DFFE_PP_/QN  u_context_store.assembly[2][37]$_DFFE_PP_/SI
+10.7       FF      u_decode.doorbell_queue[4]$_DFF_P_/QN         u_decode.doorbell_valid$_DFF_P_/SI
==========  ======  ============================================  ============================================

``qarb16``:

**func, setup**

==========  ======  ============================================================  ================================================
Slack (ps)  Corner  Start point                                                   End point
==========  ======  ============================================================  ================================================
+32.3       SS      u_status.requested[2]$_DFF_P_/QN                              u_status.status_data[402]$_DFFE_PP_/D
+32.8       SS      u_status.requested[2]$_DFF_P_/QN                              u_status.status_data[413]$_DFFE_PP_/D
+32.9       SS      u_scheduler.u_compute_arbiter.queue_priority[9]$_DFFE_PP_/QN  u_scheduler.u_compute_arbiter.locked$_DFFE_PP_/D
==========  ======  ============================================================  ================================================

**func, hold**

==========  ======  =============================================  ===================================================
Slack (ps)  Corner  Start point                                    End point
==========  ======  =============================================  ===================================================
+9.3        FF      scan_in[4]                                     u_crossbar.g_port[1].group_data[1][91]$_DFFE_PP_/SI
+9.8        FF      u_decode.ring_write_valid$_DFF_P_/QN           u_decode.ring_write_queue[4]$_DFF_P_/SI
+9.9        FF      g_queue[12].u_queue.entry[3][45]$_DFFE_PP_/QN  g_queue[12].u_queue.entry[5][32]$_DFFE_PP_/SI
==========  ======  =============================================  ===================================================

**shift, setup**

==========  ======  ==========================================  ========================================
Slack (ps)  Corner  Start point                                 End point
==========  ======  ==========================================  ========================================
+575.5      SS      u_command_fifo.storage[0][2]$_DFFE_PP_/QN   u_command_fifo.read_data[2]$_DFFE_PP_/D
+586.4      SS      u_doorbell_fifo.storage[0][1]$_DFFE_PP_/QN  u_doorbell_fifo.read_data[1]$_DFFE_PP_/D
+589.5      SS      u_command_fifo.storage[0][12]$_DFFE_PP_/QN  u_command_fifo.read_data[12]$_DFFE_PP_/D
==========  ======  ==========================================  ========================================

**shift, hold**

==========  ======  =============================================  ===================================================
Slack (ps)  Corner  Start point                                    End point
==========  ======  =============================================  ===================================================
+9.3        FF      scan_in[4]                                     u_crossbar.g_port[1].group_data[1][91]$_DFFE_PP_/SI
+9.8        FF      u_decode.ring_write_valid$_DFF_P_/QN           u_decode.ring_write_queue[4]$_DFF_P_/SI
+9.9        FF      g_queue[12].u_queue.entry[3][45]$_DFFE_PP_/QN  g_queue[12].u_queue.entry[5][32]$_DFFE_PP_/SI
==========  ======  =============================================  ===================================================

Testbench, coverage and mutants
-------------------------------

The renewed testbench has the same twelve runs and 143 named checks at each size, against 97 in release 1.2. Simulated time per run, in us, from local runs of the simulator:

================  ============  ============  ============  ============
Run               1.2, 8        1.3, 8        1.2, 16       1.3, 16
================  ============  ============  ============  ============
workload          10            10            10            10
random (each)     6 to 7        6 to 7        7             7
rename            15            15            15            15
errors            29            10            36            18
disable           5             6             8             9
core_reset        3             3             3             3
fabric_reset      9             14            12            17
fabric_abort      8             17            9             24
priority          7             11            11            20
All twelve        113           113           132           144
================  ============  ============  ============  ============

The ``errors`` run is shorter because the full-ring case no longer waits 20 us for a packet that no doorbell covers. The sign-off's bench check gave ``rtl_simulation_s`` of 1.04 s at 8 queues and 1.84 s at 16 on a loaded machine (B6 and B7), against 0.74 s and 1.16 s for the testbench of B3 and B4 on a quieter one.

The sign-off measures coverage and mutants only when every run passes, so in the release run both stand open. They were measured on the testbench of the release's commit, in a copy in which the failing check judges nothing and its stimulus is unchanged (B6 and B7, ``signoff run --only design,bench,coverage,mutants``, every run passing). B3 and B4 gave the same figures on the testbench of commit ``433629c``, before the fill-level sweep and the error codes on every queue:

=========================  ================  ================  ================  ================
Figure                     Release 1.2, 8    Release 1.3, 8    Release 1.2, 16   Release 1.3, 16
=========================  ================  ================  ================  ================
Lines covered              99.44%            99.77%            99.44%            99.77%
Branches covered           99.06%            99.29%            99.06%            99.29%
Mutants caught, all        29 of 30          29 of 30          28 of 30          28 of 30
Mutants caught, control    20 of 20          20 of 20          20 of 20          20 of 20
=========================  ================  ================  ================  ================

The draw is release 1.2's, since the RTL is unchanged, and the survivors are the same two mutants, each proved to change no output (``make decode-mutant-proof`` and ``make head-kind-mutant-proof``, which passed in the release run). The branch of decode that applies a waiting disable at an abort word is now covered. Three branches stay uncovered, with their reasons in the verification document (ailanthus-qarb verification, section Mutants).

The failing check
-----------------

In the ``errors`` run, the check "two status requests for every queue waiting for its busy port give one packet for each queue" fails at both levels, on the RTL and on both netlists from every start. Another queue owns the port mid-draw or mid-dispatch while two status requests are sent for every queue of that port. The specification merges a request into a status packet of the same queue that is still waiting, so one packet a queue is due. Queues 0 and 2, the first queue requested on each port, each send two::

    qarb_tb: 36019.9 ns: queue 0 sent 2 status packets for two requests
    qarb_tb: 36019.9 ns: queue 2 sent 2 status packets for two requests
    CHECK two status requests for every queue waiting for its busy port give one packet for each queue: FAIL

The status unit forms the first request of a port into its packet register at once, where the packet waits for the port, and clears the request. A second request for the same queue then sets the request again, and a second packet is formed once the first has left. Requests for the other queues are still requests when their second one comes, so they merge. The ECO must make a request for a queue whose status packet is formed and not yet taken merge into that packet, so that it sets no new request. The fields of a merged packet stay those sampled when it was formed, as the specification allows.

Runs before the release
-----------------------

============  ======  ==========================================  ==================================================
Run           Level   Checks                                      Result
============  ======  ==========================================  ==================================================
B0            8       design, gatesim (commit ``b6945ec``)        pass, 24 of 24 gate-level runs, before the case on
                                                                  every queue existed
B1            8       design, bench, coverage, mutants, gatesim   bench open on ``errors``; coverage and mutants
                      (from commit ``957ea93``)                   stopped, since a run failed; gatesim 22 of 24,
                                                                  ``errors`` alone failing. The testbench changed
                                                                  under the run, so its figures are not used
B2            8       design, bench, coverage, mutants, with      bench, coverage and mutants open on the rows
                      the pending rows                            listed, as the release run then showed
B3            8       design, bench, coverage, mutants on the     pass: 99.77% lines, 99.29% branches, 29 of 30
                      copy (commit ``433629c``)                   and 20 of 20 mutants
B4            16      the same as B3                              pass: 99.77% lines, 99.29% branches, 28 of 30
                                                                  and 20 of 20 mutants
B5            16      design, gatesim (commit ``433629c``)        gatesim 22 of 24, ``errors`` alone failing, on the
                                                                  pending rows
B6            8       as B3, on commit ``8368f56``                pass: 99.77% lines, 99.29% branches, 29 of 30
                                                                  and 20 of 20 mutants
B7            16      as B3, on commit ``8368f56``                pass: 99.77% lines, 99.29% branches, 28 of 30
                                                                  and 20 of 20 mutants
============  ======  ==========================================  ==================================================

CI
--

``.ci/run`` on a fresh clone of commit ``82b2f69``, the release with documents added, with an empty ``HOME``, passed 36 of 36 steps in 1,277 s, beside the release run's ``qarb16`` sign-off. An earlier CI run on commit ``94dab02``, with the testbench of the first release run, passed 36 of 36 in 1,564 s. CI now has four more steps, the two bad-case targets at each level, which took 100 to 165 s each. The ``qarb`` lane's sign-off step passes with the bench, coverage and mutant checks open on the rows of ``tb/pending``, so CI draws no mutants until the ECO. The commits after ``8368f56`` change documents and the run index only.

Not checked
-----------

The flows were not changed, and no layout was judged apart from this run's. The release run's coverage and mutant checks did not run on the committed testbench, and their figures come from the copy in B6 and B7. The gate-level simulation of the ``errors`` run fails on the listed check. Its logs show that the run's 16 other checks passed on both netlists from every start, at both levels, and the two clock gate checks are left out on a netlist, which holds no instance of the gate model.
