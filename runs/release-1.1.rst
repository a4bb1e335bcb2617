Release 1.1
===========

Release 1.1 is commit ``01ee0de``. It takes back area and power from release 1.0 with the RTL of commit ``116dbe3``, the locked testbench and reference model, the frozen outline and pins and every limit unchanged: synthesis infers register clock gates, the scan chains are stitched again in leaf order after the clock tree, each SRAM's clock is planned under the registers that drive it, and hold repair may use the kit's delay cells (record Register clock gating and hold recovery). It was built in a fresh clone of that commit beside the working checkout, with ``build/`` linked to an empty folder, by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. The run rebuilt synthesis, the whole layout flow and the hand-off views, ran the project's own checks and ran the whole sign-off command in release mode, which fails on any open item. It took 43 minutes 19 seconds of wall time and at most 8.8 GB of memory. Every check passed.

Verdict
-------

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  slack        36 of 36 items passed, 664 s
    PASS  mutants      2 of 2 items passed, 2012 s
            note: survivor 27 (all): rtl/qarb_decode.sv:346: u_decode.consume stuck at 1 in 'consume && header', in the logic of u_decode.context_slot
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qarb: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: PASS, every check passed

The lock check ran, because the locked folder lies beside the clone, and passed. The configuration freezes nothing (no ECO), the kit has no antenna rules, the block has no hardened partition and no fault of its own is listed, so ``frozen``, ``antenna``, ``levels`` and ``faults`` had nothing to judge.

Own checks
----------

=====================  ====================================================================  =======
Check                  Result                                                                Verdict
=====================  ====================================================================  =======
Starting utilization   59.47% in the frozen outline, 62.00% at RTL freeze, frozen die,       PASS
                       core and 16 macros
SLVT share             1.5% of the final cells (986 of 65,462), limit 32%                    PASS
Floorplan and scan     frozen core, aspect 1.599, 721 pins on their edges, 15,046 scan       PASS
                       flops
Clock tree report      core 290.0 / 178.4 ps insertion, 51.0 / 36.7 ps skew; fabric 141.8    PASS
                       / 85.2 ps insertion, 10.0 / 7.3 ps skew; slow / fast, func and shift
Rule 7 report          7a, 7b and 7c, no fault; 36,887 padded cells, the 159 clock gates     PASS
                       among them
LEF tracks             625 of 625 M6 and 988 of 988 M7 reserved tracks free                  PASS
Timing model check     85 arcs a corner within 2 ps of the block (1.0 ps at most)            PASS
Equivalence            final netlist, with its 151 inferred gates, equal to the RTL          PASS
Scan shift             15,046 flops in 16 chains, every bit through every chain              PASS
Four-state             no control output unknown after reset, RTL and final netlist          PASS
Decode mutant proof    the decode survivor changes no output of decode                       PASS
Scan enable timing     15,205 SE pins reached and timed at slow and fast                     PASS
Hold buffers           2,962 hold cells, every one classified                                PASS
Hold step              48,295 endpoints compared, none with negative extracted hold          PASS
=====================  ====================================================================  =======

Figures
-------

Every figure equals the recorded one in ``runs/signoff.csv``, written by the run with ``--record`` on the same layout, and the final DEF has the same SHA-256 as that layout's (``900ebf61...``). The bench passed on the RTL and on the synthesized and final gated netlists (24 of 24 gate-level items), covered 99.4% of lines and 99.1% of branches, and caught 29 of 30 mutants (26 needed) and 20 of 20 in control logic (14 needed). The one survivor is the decode capture mutant that ``make decode-mutant-proof`` proves equivalent.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 figures are from its release run at ``1e6b139``, release 1.1 figures from this run. Power is the workload power at the typical corner. Figures that rest on the SRAMs' typical-only views are estimates.

===========================================  ==================  ==================
Figure                                       Release 1.0         Release 1.1
===========================================  ==================  ==================
Synthesized cells                            65,157              56,319
  flops / clock gates                        15,046 / 8          15,046 / 159
  inverters / AO32                           14,724 / 15,551     13,293 / 13,410
  buffers / other logic and ties             316 / 19,512        213 / 14,198
Placed cells (fill, taps and macros apart)   78,154              65,462
  inverters / AO32                           16,994 / 15,551     15,031 / 13,410
  buffers / delay cells                      10,458 / 0          2,890 / 3,891
Placed instances with macros and taps        87,330              74,638
Hold buffers                                 6,726               2,962
  SRAM inputs / scan links                   3,449 / 3,169       1,353 / 530
  port inputs / other                        82 / 26             214 / 865
Cell area                                    11,732 um²          10,367 um²
Starting utilization, frozen outline         62.00%              59.47%
Setup slack (sign-off)                       +31.7 ps            +33.0 ps
Hold slack (sign-off)                        +7.6 ps             +8.0 ps
Core insertion, slow / fast                  251.5 / 149.4 ps    290.0 / 178.4 ps
Core skew, slow / fast                       43.4 / 28.4 ps      51.0 / 36.7 ps
Fabric insertion, slow / fast                99.0 / 60.3 ps      141.8 / 85.2 ps
Fabric skew, slow / fast                     2.8 / 2.9 ps        10.0 / 7.3 ps
Static IR drop, VDD                          1.43%               1.43%
Wire length                                  735,623 um          697,867 um
Workload power, sign-off total               128.9 mW            116.0 mW
===========================================  ==================  ==================

The sign-off's power figure is the power timed from the workload run's activity plus the 72 mW that the limits assume for the 16 macros (6 mW a context bank, 3 mW a state bank). ``make power-breakdown`` splits the timed part:

======================================  ===========  ===========
Part (timed from the activity)          1.0 (mW)     1.1 (mW)
======================================  ===========  ===========
Logic of the units                      16.402       6.640
  of which u_context_store              4.341        0.057
  of which u_status                     1.800        0.365
  of which u_crossbar                   2.228        0.960
  of which the eight queues             1.786        1.737
Context banks (8 x fakeram_256x128)     24.705       24.705
State banks (8 x fakeregfile_128x64)    7.710        7.710
Clock trees (buffers and gates)         6.407        3.938
Cells added by layout                   1.692        1.051
Total timed                             56.916       44.045
======================================  ===========  ===========

The SRAM views charge 1.345 pJ on every clock-pin transition whatever the enables, so SRAM power is clock-edge energy: 2.81 pJ a core cycle for each context bank and 0.88 pJ for each state bank, whose clocks run behind their queue's gate 14.1% of the time. It falls only where a macro's clock is gated, so it did not move. The flops' clock pins took about 14.55 mW in release 1.0 and about 4.60 mW now (an estimate from the flops whose D never switches). Of the 151 inferred gates, 101 were open in under 10% of the workload's core cycles, and the most open one 53%.

Power that serves no function was looked for in the workload's activity, which the unchanged RTL and testbench make the same in both releases. Every cycle in which a queue's gate was open carried a write, a doorbell or a grant, because ``head_eligible`` was high only in grant cycles, so tightening the enables of the per-queue gates would save nothing in this workload, and the RTL was left as frozen. 6,052 flops still take a clock edge with a D that never switches, 2.96 mW in all: the crossbar holds 1,148 of them, the eight queues about 260 each, rename 621, status 605 and the output ports 928. Why each of them keeps a running clock was not traced. The context banks on the ungated core clock, 24.7 mW, are the largest item left. Gating them needs a new gate in the RTL, which the locked testbench counts as wrong, and is not part of this release.

The sign-off gives +33.0 ps of setup and +8.0 ps of hold, both above release 1.0's +31.7 ps and +7.6 ps, so no margin was given away. The layout's own timing at the end of the flow had its least setup slack, +27.4 ps, on the bounded path from ``core_rst_n`` to the first stage of its synchronizer, and +33.2 ps between registers (``u_decode.decode_error_queue[0]`` to ``u_status.error_count[36]``).

Views
-----

The views of the release run, as ``make views`` wrote them to ``build/flow/views``. The LEF and the two Liberty models equal the committed copies in ``views/`` (rebuilt check). The GDS is now written without time stamps, so its hash repeats: the run with ``--record`` in the working checkout built the same GDS, and every other view is equal there too. The GDS, netlist and SPEF are not committed.

=====================  ================================================================
File                   SHA-256
=====================  ================================================================
``qarb.gds``           ``1c295a8f40c8e188b5df3c1cf5b1472933e7b74e0295280e16ff5fa471646ca3``
``qarb.lef``           ``e9f8b2419eae3326e547523d8df3810b10f0c0ffd6694d1eefa07a8980e4f815``
``qarb_slow.lib``      ``c35b380654622af30aee08d1a7163c9f136a08a57152f4424a50e14b5ab49d52``
``qarb_fast.lib``      ``b161835a4d55a27869cc1a0081945393c5db385016b67874fcb82b5a4815e3a4``
``qarb.v``             ``a338f9c0697d89a9c90f18060e2f72db3be37eef8bb7d29b2308176cc1d2762c``
``qarb.spef``          ``4e354e34c15752d1e4e58679db010adc6ede8d42c939877737966fa6d90a3a3e``
``qarb_func.sdc``      ``c9a330c89eb82a48cc080ff6dda0143676bf399b1b1501ff50bef5a793e7d18a``
``qarb_shift.sdc``     ``c183ad6ef2b057bf83d4b0ba754ff3ef32a4e591208fd950a3bbd354ef578ed4``
=====================  ================================================================

Not checked or estimated
------------------------

- The SRAMs have typical-only timing views and empty GDS cells, so timing through them, power and IR drop are estimates, and DRC and LVS took them from their LEF as black boxes. ASAP7 has no LVS deck, so LVS traced the metal to the cells' pins.
- The DRC deck ran on 84 of the die's 416 windows, as the sign-off command draws them. The markers that it found lie in 14 rules that stock blocks break too.
- The RTL-to-netlist check of the sign-off command left 5 of 47,993 compare points (``u_rename.free_slots``) to 20,000 random cycles. The project's own equivalence check proved the whole final netlist.
- The aim of about 2,000 hold cells was not reached (2,962), and the registers behind the per-queue gates keep their multiplexers (record Register clock gating and hold recovery).
- Chip integration has not yet taken the views, and no chip-level route or flat timing of the block in the chip was run.
