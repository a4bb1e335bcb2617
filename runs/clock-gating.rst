Register clock gating and hold recovery
=======================================

Release 1.0 kept every register's load enable as a recirculating AO32 multiplexer in front of its flop, and clock gates stood only in front of the eight queues. This record covers the trial layouts that moved the block to inferred register clock gates, and the changes to the clock tree, the scan chains and hold repair that followed. Every run used the RTL of commit ``116dbe3``, the frozen outline, eight threads (six in the G runs that ran two at a time) and the full flow to the final database. Figures are the layout's own timing at the end of the flow and the project's own reports on the final database and SPEF. The sign-off command was run only on the last layout (record Release 1.1).

Trial trees
-----------

Synthesis infers a gate for registers that share a load enable, with ``ICGx2_ASAP7_75t_L``, because the testbench counts the per-queue gates' cell ``ICGx1_ASAP7_75t_L``. Groups of at least 16 flops get a gate, so that each gated net gets a buffered tree. An upper bound of 256 flops gave 151 gates, and a bound of 64 gave 223. With 64, half the gates' clusters measured under 69 um in width and height together after placement, and the widest, in the context assembly register, 151 by 87 um. The bound of 64 was kept. The first netlist also gated 4,608 bits behind the per-queue gates, two gates deep.

The first clock tree on the gated netlist was judged with the clock tree report on estimated wires. Core skew at the slow corner came to 89.6 ps. The registers spread 58 ps, and the SRAM clock pins lay outside them at both ends: the state banks were hung 27 to 75 um from the leaf buffers of their own tree and came 35 to 50 ps late, and the context banks, hung beside the gate of their driving registers, came early. The SRAM hanging was then rewritten (below), which took the estimated skew to 55.0 ps. The report now gives every sink's gate depth, which showed the cause of what followed.

======  ==================================  ==========  ===========  ============  ============  =============
Run     Change                              Core skew,  Core skew,   Setup, slow   Hold, fast    Hold buffers
                                            slow (ps)   fast (ps)    (ps)          (ps)
======  ==================================  ==========  ===========  ============  ============  =============
G1      gates two deep, platform clock RC   68.8 FAIL   42.5         +22.9         +3.4          4,723
G2      G1 with clock wires on M5           66.0 FAIL   40.5         +21.6         +3.6          not counted
G3      gates one deep, clock wires on M5   52.4        40.2         +32.1         +4.6          3,960
G4      G3 with the kit's delay cells       47.8        36.9         +23.0         +7.3          3,118
G5      G4 with a 20 ps SRAM lead           86.3 FAIL   45.3         +38.1         +7.3          2,991
G7      G4 with the chain ends fixed        51.0        36.7         +27.4         +9.4          2,962
======  ==================================  ==========  ===========  ============  ============  =============

In G1 the routed tree came out stratified by gate depth. At the slow corner the median arrival was 254.5 ps at registers behind no gate, 267.8 ps behind one and 275.8 ps behind two, and the latest register (302.0 ps) sat behind two gates. The estimate at the tree stage had shown those medians within 3 ps. The platform estimates clock wires at 51 mohm/um, four times the M6 and M7 trunks, and the tree builder balanced gated branches against a trunk far slower than the routed one. G2 estimates clock wires on M5 (19 mohm/um), which brought the estimate nearer the routed tree, but the stratification stayed (255.4, 268.1 and 275.6 ps) and the skew with it. Two layouts with gates two deep thus missed the 60 ps skew, so the registers behind a per-queue gate keep their multiplexers (``-not_behind_gates``), and every inferred gate stands at one level of the tree, beside the per-queue gates. That gives back 4,608 gated bits and about 8,000 cells. G3 held the skew, with the medians 257.8 ps ungated and 267.7 ps behind one gate.

G4 is G3 with the kit's delay cells freed for hold repair (below). A whole sign-off run on G4 failed only the crossing check: the second stitching had ended chain 5 on the core reset synchronizer's first stage, because its name test missed the cell suffix. The project's timing model check failed too, on the ``scan_in[15]`` arcs (2.5 to 6.2 ps off the block), with the fabric chain starting on the fabric reset synchronizer's first stage. The scan enable report failed as well, because repair had resized one buffer of the ``scan_en`` tree to a delay cell, which the report took for a stray load; it now follows delay cells. G7 keeps synchronizer first stages off both ends of every chain, and it is the layout of release 1.1. Its routed repair also reroutes a clock trunk that the router had left 0.53 um on M5, which rule 7a failed. G5 raised the SRAMs' planned lead from 10 to 20 ps. Its hold cells fell by only 127, and the latest register came at 323.1 ps, 35 ps later than in G4, so the skew failed. That cause was not traced. A sixth run (G6) let setup repair after global routing change only the cells of failing paths, to see whether the 1,434 hold cells that the repair after global routing adds came from its resizing of some 2,000 cells. It resized 30 cells and still added 1,434 hold cells, so the change was dropped, and the run was stopped in detailed routing.

SRAM clocks
-----------

Behind inferred gates a state bank's own clock net (its queue's gated clock) reaches few registers near the bank, so the old rule, the nearest leaf buffer of the bank's own tree, hung the banks far away. Each SRAM is now hung under the tree of the registers that drive its address, data and enable pins: their clock is followed up through leaf buffers and gates until it reaches the SRAM's own tree, and the SRAM's buffer is fed from the net there that lies nearest its clock pin. A context bank's drivers sit behind an inferred gate, so the bank hangs beside that gate's input and arrives ahead of its drivers. The buffer is then sized from ``BUFx4`` up to ``BUFx12f`` and raised one net at a time until the SRAM arrives no later than 10 ps ahead of its drivers' median arrival at the slow corner, plus 5 ps of tolerance. The 10 ps are the SRAMs' share of the 60 ps skew, and setup into the SRAMs pays for it. On G4 the SRAM pins arrive at 240.6 to 266.6 ps at slow, with the registers at 245.1 to 288.4 ps.

Scan chains
-----------

The chains are stitched twice. After global placement they are stitched by location as before, and after the clock tree a new stage stitches each domain again in leaf-buffer order: the leaves are cut west to east into strips of equal flop count, one a chain, and within a strip the leaves of the west half run north and those of the east half south, with each leaf's flops kept together. The chains keep their domains and lengths (14 of 948, one of 949 and the fabric chain of 825). Links between flops on different leaf buffers fell from 6,689 to 876, and the scan-link hold buffers from 3,169 to 530 (G7). Buffers and inverters that repair had put on an old scan link and that drive nothing after the new stitching are removed. The final chain list is the one the scan shift simulation reads.

Hold repair
-----------

The margins stayed at 10 ps after placement and 5 ps after global routing. ``make hold-step`` measures the step from the global-route estimate to the extracted layout by endpoint class at the fast corner (record Release 1.1). Hold repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``, which the flow had barred with every fractional drive. On G4 and G7 they timed at both corners and the router gave no violation and no pin without access. On G4 hold repair inserted 3,091 of them and 27 buffers, and about 970 port, repair and scan-enable buffers were resized to delay cells by the repairs.

On G7 the hold buffers by class, from ``make hold-buffers``::

    Class        Buffers Endpoints  Chain Hold time   Skew Short path Buffer delay  Slack Unbuffered Miss without
    SRAM inputs     1353      1090   1.24      50.0   -2.8       40.0         38.9   23.6      -15.2         1016
    Scan links       530       425   1.25       6.1   16.1       37.0         18.9   25.7        6.7           54
    Port inputs      214       157   1.85       4.1   13.2       25.4         24.8   24.9        0.2           93
    Other            865       605   1.47       6.0   20.1       47.4         17.0   30.3       13.3           13
    Total           2962      2277

The aim of about 2,000 was not reached. Two classes hold the count up:

- SRAM inputs (1,353). Every SRAM input asks 50 ps of hold in the typical-only views, and a register's short path to it is about 40 ps. Only an earlier SRAM clock would remove cells, and the SRAM pins are already the earliest core sinks at the slow corner, 4.5 ps ahead of the earliest register with the registers spread over 43 ps. G5 showed that a larger lead breaks the skew. Each endpoint now takes 1.24 cells, against 2.94 buffers in release 1.0.
- Other register inputs (865, against 26 in release 1.0). Gated and ungated branches of the tree differ by about 10 ps at their medians, and paths from an early ungated register to a register behind a gate have a mean skew of 20 ps. A tree that balanced gated branches better would cut these.

Timing of the gates
-------------------

With ideal clocks after placement the worst setup slack was +66.2 ps in release 1.0 and +48.4 ps on G7, and with the tree built, on estimated wires, +42.5 ps and +23.6 ps. A gate's enable must settle before the gate's own clock edge, which comes earlier than its registers', so the gated enables lost some of the margin that the registers had. On the final G7 database the clock tree report (``make clock-tree-report``, with these lines added after the release run) gives, in ps:

=====================================  ==========  ==========  ===========  ===========
Worst slack                            func, slow  func, fast  shift, slow  shift, fast
=====================================  ==========  ==========  ===========  ===========
Clock gate enables, setup (159 pins)   80.3        203.9       7,056.0      7,247.2
Clock gate enables, hold (159 pins)    119.0       63.4        119.0        63.4
Setup into the SRAMs (2,256 pins)      65.4        404.1       9,156.4      9,495.1
Setup out of the SRAMs (16 macros)     404.7       446.6       9,495.7      9,537.6
=====================================  ==========  ==========  ===========  ===========

The setup into the SRAMs at the slow corner fell from +79.5 ps in release 1.0 to +65.4 ps, which is the planned SRAM lead paid as intended.

Cells by kind
-------------

Counted by ``scripts/cell_kinds.py`` on the synthesized netlist and the final DEF. The release 1.0 columns are from the release run's build of commit ``1e6b139``.

=============  ==============  ==============  ==============  ==============
Kind           1.0 synthesis   1.1 synthesis   1.0 final       1.1 final (G7)
=============  ==============  ==============  ==============  ==============
Flops          15,046          15,046          15,046          15,046
Clock gates    8               159             8               159
Inverters      14,724          13,293          16,994          15,031
AO32           15,551          13,410          15,551          13,410
Buffers        316             213             10,458          2,890
Delay cells    0               0               0               3,891
Other logic    19,510          14,196          19,525          14,197
Ties           2               2               572             838
Cells          65,157          56,319          78,154          65,462
=============  ==============  ==============  ==============  ==============
