First full pass to GDS
======================

This run took the 8-queue design from synthesis through scan stitching, clock trees, repair, routing, fill and the GDS merge, with the flow of the commit that added the stages from placement to GDS. It ran on eight threads and was repeated once from the floorplan with the same result.

Figures
-------

==============================  =========================================================
Item                            Result
==============================  =========================================================
Stage reached                   GDS, LEF abstract, Liberty (slow, fast), SDC, netlist, SPEF
Placed instances, before tree   79,436 (70,260 cells, 16 macros, 9,160 taps and endcaps)
Final cells                     77,871 cells and 9,160 taps, 16 macros
Cell and tap area               12,021 um2, macros 13,483 um2, core 248.56 x 155.52 um
Utilization                     62.0% at the start, 66.0% final
SLVT share                      1.8% of cells
Hold buffers                    7,150 (most on scan shift paths and SRAM inputs)
Global route overflow           0
Router violations               0, no wiring or antenna faults
Setup, func (slow / fast)       +32.2 / +190.1 ps, TNS 0
Hold, func (slow / fast)        +13.9 / +3.0 ps
Setup, shift (slow / fast)      +549.0 / +720.1 ps
Core insertion / skew, slow     260.8 / 46.6 ps (func and shift)
Core insertion / skew, fast     154.7 / 31.0 ps (func and shift)
Rules 7a, 7b, 7c                pass on the final database
==============================  =========================================================

Timing is the layout flow's own report on the extracted parasitics, with 5% derates and 10% on the SRAMs. Paths through the SRAMs rest on their typical-only views and are estimates.

Fixes on the way
----------------

- The stitch stage found ``scan_en`` already buffered by timing-driven placement. It now removes those buffers and inverter pairs and builds its own tree of 853 ``BUFx4`` over the 15,052 scan-enable pins, and checks that every pin sees an even number of inversions.
- With ``scan_en`` left free for hold repair, the timer saw fabric-to-core paths through it (-975.7 ps). The layout SDC bounds ``scan_en`` by a maximum delay and removes its hold check. The sign-off modes hold it by case analysis.
- The raw ``core_rst_n`` path to its synchronizer missed its 909 ps bound by 2.2 ps. The global placement stage now places each reset synchronizer's first stage at its pin (+79 ps).
- In shift mode the raw resets carried the 2.5 ns shift budget into the 909 ps bound (-1,855 ps). Shift mode now holds both resets inactive.

Worst paths
-----------

The worst setup paths in ``func`` at the slow corner are logic, not wire or skew::

    u_doorbell_fifo.read_data[0] -> u_decode.staged_doorbell_position[7]   +32.2 ps  (826 ps of logic, 8 FAx1)
    u_decode.room[31]                                                      +37.4 ps
    g_queue[1].u_queue.head_slot[2]                                        +48.0 ps

Fast-corner hold has 3.0 ps of margin.

Not run in this pass
--------------------

IR drop, the scan shift simulation, equivalence of the final netlist and a whole sign-off run were not part of this run. The SRAMs' GDS cells are empty in the kit.
