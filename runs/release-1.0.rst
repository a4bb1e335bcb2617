Release 1.0
===========

Release 1.0 is commit ``1e6b139``. It was built in a fresh clone of that commit, with ``build/`` linked to an empty folder, by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. The run rebuilt synthesis, the whole layout flow and the hand-off views, ran the project's own checks, and ran the whole sign-off command in release mode, which fails on any open item. It took 43 minutes 50 seconds of wall time and at most 11 GB of memory. Every check passed.

Verdict
-------

::

    PASS  rebuilt      3 of 3 items passed, 5 s
    PASS  slack        36 of 36 items passed, 1059 s
    PASS  mutants      2 of 2 items passed, 2149 s
            note: survivor 27 (all): rtl/qarb_decode.sv:346: u_decode.consume stuck at 1 in 'consume && header', in the logic of u_decode.context_slot
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qarb: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    signoff: PASS, every check passed

The lock check was not applicable in the clone, because the locked folder lies outside the repository. ``signoff lock`` in the working checkout at the same commit gave ``LOCK PASS``. The configuration freezes nothing (no ECO), the kit has no antenna rules, the block has no hardened partition and no fault of its own is listed, so ``frozen``, ``antenna``, ``levels`` and ``faults`` had nothing to judge.

Own checks
----------

=====================  ====================================================================  =======
Check                  Result                                                                Verdict
=====================  ====================================================================  =======
Starting utilization   62.00%, target 62%                                                    PASS
SLVT share             2.9% of the final cells (2,295 of 78,154), limit 32%                  PASS
Floorplan and scan     aspect 1.599, 721 pins on their edges, 15,046 scan flops              PASS
Clock tree report      core 251.5 / 149.4 ps insertion, 43.4 / 28.4 ps skew; fabric 99.0 /   PASS
                       60.3 ps insertion, 2.8 / 2.9 ps skew; slow / fast, func and shift
Rule 7 report          7a, 7b and 7c, no fault (excerpt below)                               PASS
LEF tracks             625 of 625 M6 and 988 of 988 M7 reserved tracks free, pins and        PASS
                       supplies on their edges and layers
Timing model check     85 arcs a corner within 2 ps of the block, slow and fast              PASS
Scan shift             15,046 flops in 16 chains, every bit through every chain              PASS
Four-state             no control output unknown after reset, RTL and final netlist          PASS
Equivalence            final netlist equal to the RTL (``make equivalence``, after the run)  PASS
Decode mutant proof    mutant 27 changes no output of decode (``make decode-mutant-proof``,  PASS
                       after the run)
=====================  ====================================================================  =======

The equivalence check and the decode mutant proof were not part of ``make signoff`` at this commit, and the next commit adds them. Both were run in the same clone right after it: the equivalence proof took 11 s and the decode proof 185 s.

Figures
-------

Every figure equals the README's and the recorded figures in ``runs/signoff.csv``, and the final DEF has the same SHA-256 as the layouts of the earlier whole runs (``fb40f747...``).

=============================  ===================  ===================
Figure                         runs/signoff.csv     Release 1.0
=============================  ===================  ===================
Setup slack                    +31.7 ps             +31.7 ps
Hold slack                     +7.6 ps              +7.6 ps
Power (estimate)               128.9 mW             128.9 mW
Synthesized cells              65,157               65,157
Cell area                      11,732 um²           11,732 um²
Die area                       40,429.3 um²         40,429.3 um²
Wire length                    735,623 um           735,623 um
Timed endpoints                64,732               64,732
Exceptions, excepted ends      17, 476              17, 476
=============================  ===================  ===================

The bench catches 29 of 30 mutants (96.7%, 26 needed) and 20 of 20 in control logic (100%, 14 needed). The survivor, number 27, is decode capturing its packet fields in every cycle that waits on a header, which the decode mutant proof shows changes no output. Coverage is 99.4% of lines and 99.1% of branches. The static IR drop is 1.43% on ``VDD`` and 1.41% on ``VSS`` (estimate), and the workload power 128.9 mW at typical (estimate).

Views
-----

The views of the release run, as ``make views`` wrote them to ``build/flow/views``. The LEF and the two Liberty models equal the committed copies in ``views/`` (rebuilt check). The GDS, netlist and SPEF are not committed.

=====================  ================================================================
File                   SHA-256
=====================  ================================================================
``qarb.gds``           ``b1f65f226a421ac9bcc1e5ecaec64577342a006de7533b3d550c7eea125bc79a``
``qarb.lef``           ``8725f3cfa4fc07e1462de6cd4d743c005bb627eb4336fa75465aa62e36f5e256``
``qarb_slow.lib``      ``28f37bf82fcae7c5f14f553fb5f4e516bd02e7ce55c4c622a53e49d869a35310``
``qarb_fast.lib``      ``3555227cb512e81a43421d7ed225a5b2686d0136eeb57d3df5cb23d8919d1915``
``qarb.v``             ``2f1ec2b004e878ab07831de8b5fd8e420ca7a9b895ad06976c67bb1212a1aebb``
``qarb.spef``          ``097a91eb33f5602cfc1f7512fff8d101a12d0dcac85b1d1f95e14d8667776bc5``
``qarb_func.sdc``      ``22d1db11f7ca4706cac1875c27bba1055ca8369382373710e5f6a841ec322e17``
``qarb_shift.sdc``     ``b3751101a6e01d5ff836f6c8aef44c2eeeb0554b9d209ae5d913a62ea2960035``
=====================  ================================================================

Rule 7 report
-------------

The rule 7 report on the release run's final database (``make rule7-report``)::

    rule7_report: PASS 7a_rule: clock_trunk spaces M6 and M7 at twice their spacing
    rule7_report: PASS 7a_trunk: 99 trunk nets, wire by layer M5 62.958 M4 59.565 M2 21.936 M7 3049.216 M6 3241.743 M3 27.771, 4887 pieces below M6 at pins and via stacks, 0 faults
    rule7_report: PASS 7a_leaf: 529 leaf nets, wire by layer M2 5859.518 M4 2538.065 M3 7413.189 M5 965.328, 0 faults
    rule7_report: PASS 7b_padding: 41786 padded cells, 0 sides without a free site
    rule7_report: M6 has 2498 tracks, 625 reserved
    rule7_report: M7 has 3952 tracks, 988 reserved
    rule7_report: PASS 7c_tracks: 209902 shapes on M6 and M7, 0 on a reserved track
    rule7_report: PASS every check

It checked 99 trunk nets, whose wire runs on M6 and M7 (6,291 um) apart from the short pieces at pins and via stacks below M6, and 529 leaf nets, all on M2 to M5. It checked both sides of 41,786 padded cells (clock gates and cells with five or more signal pins, scan flops included), and 209,902 shapes on M6 and M7 against the 1,613 reserved tracks.

Not checked or estimated
------------------------

- The SRAMs have typical-only timing views and empty GDS cells, so timing through them, power and IR drop are estimates, and DRC and LVS took them from their LEF as black boxes. ASAP7 has no LVS deck, so LVS traced the metal to the cells' pins.
- The DRC deck ran on 84 of the die's 416 windows, as the sign-off command draws them. 51,894 markers lie in 14 rules that stock blocks break too.
- The RTL-to-netlist check of the sign-off command left 5 of 47,993 compare points (``u_rename.free_slots``) to 20,000 random cycles. The project's own equivalence check proved the whole final netlist.
- Chip integration has not yet taken the views, and no chip-level route or flat timing of the block in the chip was run.
