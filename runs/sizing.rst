Sizing: NUM_QUEUES from the first synthesis and placement
==========================================================

The first synthesis of the full RTL was run at the planned 16 queues, and the same flow was then run through placement at 12 and 8 queues. Each run used the flow of the commit that added the layout flow through placement, eight threads, the slow corner, 5% derates (10% on the SRAMs), 27 ps of uncertainty and ideal clocks.

=============  ===================  ===================  ====================  ==================  ========
NUM_QUEUES     Synthesized cells    Placed instances     of which taps and     Core (um)           WNS (ps)
                                                         endcaps
=============  ===================  ===================  ====================  ==================  ========
16             101,520              122,978              11,928                285.8 x 178.5       +68.5
12             82,410               100,492              10,493                267.7 x 167.1       +48.7
8              65,024               80,132               9,225                 248.6 x 155.5       +63.1
=============  ===================  ===================  ====================  ==================  ========

The count grows by about 4,300 synthesized cells and 5,300 placed instances per queue. The plan's estimate of 68,000 cells at 16 queues left out one cost of the kit: its only scan flop, ``SDFHx1``, and the plain flop that synthesis maps to before the swap have only an inverted output, so with every register kept at its own polarity each of the 21,451 registers at 16 queues is followed by an inverter. The head buffers and their read multiplexers are the rest of the difference.

NUM_QUEUES is set to 8, whose placed instance count of 80,132 lies nearest the planned 78,000. The next setting above, 9, would add about 5,300 instances and lie further off. At 8 queues the block has two graphics and six compute queues, 16 SRAM macros (eight state banks and eight context banks) and a core about a quarter smaller than at 16 queues. Per-port throughput does not depend on the setting.

At 16 queues synthesis also comes within 10% of the roughly 110,000 cells that one sign-off level fits on this machine, which left no room for scan and repair growth.

The worst placed paths at 16 queues were logic, not wire: ``u_decode.write_shadow[41]`` to ``u_decode.room[27]`` (785 ps, 16 levels through a carry chain) and ``u_rename.slot_count[0]`` to ``u_rename.free_slots[4]`` (792 ps). Both met the period with ideal clocks.

Placement at 8 queues
---------------------

The layout flow of commit 3a7f3fe placed the RTL of commit 116dbe3 on the designed floorplan with the scan flops swapped in, the port buffers added and timing repaired. The placed layout is drawn in ``runs/placed.png`` by ``scripts/picture.tcl`` from the placed DEF.

==========================================  ==================================================
Item                                        Result
==========================================  ==================================================
Placed instances                            79,986 (70,810 cells, 16 macros, 9,160 taps)
Worst setup slack, func, SS                 +66.2 ps, TNS 0 (ideal clocks, 5% derates)
Density of the band between the macro rows  57.3% (y = 35.8 to 73.4 um)
SLVT share of cells                         3.7%
==========================================  ==================================================

The band's density is close to the plan's estimate of about 55% for a band without per-queue read registers (DR-12).

Synthesis with register clock gates
-----------------------------------

Release 1.1 infers clock gates for groups of 16 to 64 flops that share a load enable, one level deep (see the record Release 1.1). To size a later derivative, the RTL of commit 116dbe3 was synthesized with those settings at 12, 16 and 20 queues, with synthesis alone and no layout. The counts come from ``scripts/cell_kinds.py`` on each netlist and leave out the macros. AO32 gates are mostly the recirculating multiplexers of registers that keep one.

==========  ======  ===========  ==========  =======  =======  ===========  ===========  =============
NUM_QUEUES  Flops   Clock gates  Inverters   AO32     Buffers  Other logic  Cells        Placed (est.)
==========  ======  ===========  ==========  =======  =======  ===========  ===========  =============
8           15,046  159          13,293      13,410   213      14,198       56,319       75,000
12          18,242  172          16,783      17,839   230      19,702       72,968       96,000
16          21,453  184          20,096      23,514   417      23,859       89,523       116,000
20          24,681  198          23,307      29,635   571      28,542       106,934      138,000
==========  ======  ===========  ==========  =======  =======  ===========  ===========  =============

The 8-queue row is the netlist that release 1.1 lays out. Its layout grew the 56,319 synthesized cells to 65,643 placed cells (1.17 times) and added 9,160 taps and endcaps and the 16 macros. The placed column applies that growth to the other rows, with taps in proportion to the core area of the first sizing runs, and is an estimate. Other logic includes the two tie cells. Each queue adds about 4,150 synthesized cells. At 20 queues the synthesized count nears the roughly 110,000 cells that one sign-off level fits on this machine, so a 20-queue derivative would leave little room for repair growth.
