Release 1.2
===========

Release 1.2 is commit ``8a27bbb``. It signs off both levels, ``qarb`` at 8 queues and ``qarb16`` at 16 queues, at one commit, with the RTL, testbench, reference model, outlines, pins and every limit as they were; ``qarb16``'s locked limits now hold its frozen outline as goals. The reset pins carry no functional input delay, only their one-period bound to their synchronizers, and the flow was mended where the derivative's layout missed (run record Closure of qarb16 and the layouts of release 1.2).

It was built in a fresh clone of that commit beside the working checkout, with ``build/`` linked to an empty folder, by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. The run synthesized, laid out and wrote the views of each level in turn, ran every check of the project's own at that level and the whole sign-off command in release mode, which fails on any open item, and then read both levels' views side by side. It took 5,018 s (83 minutes 38 seconds) of wall time and ended with ``signoff: PASS, every level and check passed``. The summed resident memory of all processes, sampled every 20 s, peaked at 20.9 GB during ``qarb``'s sign-off at eight jobs. From 21:53 on, while ``qarb16``'s sign-off ran at four jobs, CI ran beside it on the same machine, and the sum reached 25.9 GB with both together, so the release alone was not sampled in that part.

A first release run, of commit ``d5fe70c``, signed ``qarb`` off and then built ``qarb16`` with the 8 queues that the top make exported; it was stopped and the fault mended in ``8a27bbb`` (run record Closure of qarb16 and the layouts of release 1.2, section First release attempt).

Verdicts
--------

``qarb``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  mutants      2 of 2 items passed, 936 s
            note: survivor 26 (all): rtl/qarb_decode.sv:346: u_decode.consume stuck at 1 in 'consume && header', in the logic of u_decode.context_slot
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qarb: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: qarb: PASS, every check passed

``qarb16``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  slack        36 of 36 items passed, 1166 s
    PASS  mutants      2 of 2 items passed, 2782 s
            note: survivor 22 (all): rtl/qarb_queue.sv:69: 'kind == 3'd5' stuck at 0, in the logic of g_queue[11].u_queue.head_kind
            note: survivor 32 (all): rtl/qarb_decode.sv:346: u_decode.consume stuck at 1 in 'consume && header', in the logic of u_decode.context_slot
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qarb16: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: qarb16: PASS, every check passed

Both levels::

    view_names: PASS 2 distinct macros and Liberty cells: qarb, qarb16
    signoff: PASS, every level and check passed

At 8 queues the mutant check caught 29 of 30 mutants and at 16 queues 28 of 30, with 20 of 20 in control logic at each; the draw differs between runs, and S8 had caught 29 of 30 at 16 queues. Every other check of both runs passed too (size, structure, design, bench, coverage, placement, crossings, grid, lvs, equiv, rtl, macros, parasitics, electrical, corners, power, exceptions, constrained, clocks, sdc, ir, gatesim, routing, drc). The lock check ran, because the locked folder lies beside the clone, and passed. Neither configuration freezes anything, the kit has no antenna rules, neither level has a hardened partition and no fault of the project's own is listed, so ``frozen``, ``antenna``, ``levels`` and ``faults`` had nothing to judge. The survivors are proved to change no output (``make decode-mutant-proof`` and ``make head-kind-mutant-proof``, which passed in this run); the survivors' numbers change between draws.

Own checks
----------

Every check of the project's own passed at both levels in this run: utilization, SLVT share, floorplan, clock tree report (both modes, slow and fast), rule 7, LEF tracks, model check, equivalence, scan shift through 16 chains, four-state simulation, both mutant proofs, scan enable timing, hold buffers, hold step and the constraint check's bad cases.

=====================  =========================================  =========================================
Check                  ``qarb``                                   ``qarb16``
=====================  =========================================  =========================================
Starting utilization   59.47% in the frozen outline (62.00% at     62.05% in the frozen outline
                       freeze)
Clock tree report      core 273.5 / 164.3 ps insertion, 43.7 /    core 314.0 / 199.9 ps insertion, 53.9 /
                       28.0 ps skew; fabric 14.5 / 8.8 ps skew     46.3 ps skew; fabric 7.3 / 7.2 ps skew
LEF tracks             625 of 625 M6, 988 of 988 M7 free           701 of 701 M6, 1,111 of 1,111 M7 free
Timing model check     85 arcs a corner within 0.6 ps              85 arcs a corner within 0.6 ps
Hold buffers           2,769: SRAM inputs 1,609, scan links 522,   4,062: SRAM inputs 1,331, scan links 928,
                       ports 185, other 453                        ports 184, other 1,619
Scan enable window     180.8 to 8,358.3 ps after the edge, slow    -49.2 to 9,118.1 ps after the edge, slow
=====================  =========================================  =========================================

Figures
-------

Every recorded figure of both levels equals the one in ``runs/signoff.csv`` within the record's bounds (18 of 18 each), written by the runs with ``--record`` on the same layouts (S7 and S8). Each final DEF is byte-identical to that of its recorded layout (``qarb`` MD5 ``15fe325a…``, ``qarb16`` MD5 ``b9aefbca…``).

==============================  ==================  ==================
Figure                          ``qarb``            ``qarb16``
==============================  ==================  ==================
Synthesized cells               56,319              89,523
Cells as the sign-off counts    56,104 of 156,000   89,104 of 232,000
them, against the plan
Die                             252.936 x 159.840   284.256 x 179.280
                                um                  um
Cell area                       10,406 um²          15,973 um²
Wire length                     702,190 um          1,194,900 um
Setup / hold slack              +36.0 / +10.5 ps    +32.3 / +9.3 ps
Workload power (estimate)       116.0 mW            144.3 mW
Static IR drop (estimate)       1.43%               1.83%
Timed endpoints                 64,502              91,460
==============================  ==================  ==================

Figures that involve the SRAMs rest on their typical-only timing views and are estimates.

Hand-off views
--------------

The views were written by this run. The LEF abstracts and timing models are committed in ``views/`` and the rebuilt check held them equal to the built ones. The others are not committed; their SHA-256 (first 16 digits):

=========  ======================  ======================
View       ``qarb``                ``qarb16``
=========  ======================  ======================
GDS        ``7d5ef4e4d6c28b09``    ``b5a3b08dc2bf03eb``
Netlist    ``e4a2ae615124fdb2``    ``72929d2c9249c340``
SPEF       ``cc25c22824a8d822``    ``2be7d320cd2ed780``
=========  ======================  ======================

CI
--

``.ci/run`` in a fresh clone with an empty ``HOME``, of commit ``8bdc07b``, failed one of 32 steps: the ``qarb16`` flow step read the routed database before the routed repair, whose hold missed by 6.2 ps, and the pending row that had covered it was gone. The step now reads the final layout (commit ``6262194``), and ``.ci/run`` on a fresh clone of that commit passed 32 of 32 steps in 1,024 s, beside the release run's ``qarb16`` sign-off. Neither commit changes what ``make signoff`` builds.
