ailanthus-qarb integration notes
================================

``qarb`` is a hard block of 252.936 x 159.840 um on ASAP7 that you place once in the GPU's front end, between command fetch and its two consumers. It takes the command and doorbell streams on ``fabric_clk`` at its west edge, returns retire tokens on ``core_clk`` at its south edge, and drives the graphics and compute ports on ``core_clk`` at its east edge. Signals use M1 to M7, and the block's supplies enter on M9. This guide gives what you need to place, power, clock, reset, time and test it. The port list and the behaviour at the ports are in the interface description (ailanthus-qarb interface), and the formats in the specification (ailanthus-qarb specification, section Packets).

Unless a section names another run, the figures here come from the release run of release 1.5 at commit ``3403c28`` (run record Release 1.5). That run built both levels' layouts and views, ran the project's own checks on them and ran ``qarb``'s whole sign-off, which passed every check but the comparison with the recorded figures, since these still held release 1.2's.

Levels
------

The same RTL and flow build two blocks. ``qarb`` is the block of the desktop GPU, with 8 queues and 16 SRAMs. ``qarb16`` is its derivative at 16 queues (two graphics and fourteen compute) with 24 SRAMs. It has the same ports, pin edges, clocks, budgets and rules, and is laid out and checked beside ``qarb`` in every release. Its own figures are in section The derivative qarb16.

==========  ======  ======  ========================  ==============================================
Level       Queues  SRAMs   Die (um)                  Views
==========  ======  ======  ========================  ==============================================
``qarb``    8       16      252.936 x 159.840         ``views/qarb.lef``, ``views/qarb_slow.lib``,
                                                      ``views/qarb_fast.lib``, ``make views``
``qarb16``  16      24      284.256 x 179.280         ``views/qarb16.lef``, ``views/qarb16_slow.lib``,
                                                      ``views/qarb16_fast.lib``,
                                                      ``make views LEVEL=qarb16``
==========  ======  ======  ========================  ==============================================

Both levels lay out the RTL top ``qarb``. The derivative's hand-off views (GDS top cell, LEF macro, Liberty library and cell, netlist module and SPEF design) are renamed ``qarb16`` when they are written, so a library that reads both levels finds two macros (``make view-names``). The rest of these notes describes ``qarb``, and section The derivative qarb16 gives the figures that differ.

Views
-----

Every view is built from a clean checkout by make, and the committed ones are held equal to the built ones by the sign-off run.

=====================  ===========================  ================  ======================  ===================
View                   File                         Make target       Corner or mode          Committed
=====================  ===========================  ================  ======================  ===================
Layout                 ``qarb.gds``                 ``make views``    all                     no, hash in the
                                                                                              release record
LEF abstract           ``views/qarb.lef``           ``make views``    all                     yes
Timing model, slow     ``views/qarb_slow.lib``      ``make views``    SS, 0.63 V, 100 C,      yes
                                                                      nominal RC, mode func
Timing model, fast     ``views/qarb_fast.lib``      ``make views``    FF, nominal RC, mode    yes
                                                                      func
Netlist                ``qarb.v``                   ``make views``    all                     no, hash in the
                                                                                              release record
Parasitics             ``qarb.spef``                ``make views``    one extraction for      no, hash in the
                                                                      every corner            release record
Constraints, func      ``qarb_func.sdc``            ``make views``    func                    no
Constraints, shift     ``qarb_shift.sdc``           ``make views``    shift                   no
=====================  ===========================  ================  ======================  ===================

The built views are written to ``build/flow/views``. ``make committed-views`` copies the LEF and the two timing models into ``views/``. Each timing model was written in a session that had only its own corner loaded, from constraints without port driving cells, so the fast model carries the fast clock-to-output. The SDC of each mode is written flat by the timer and reads on its own, with no sourced file and no path of the build machine (run record Hand-off views).

Both timing models, and the sign-off timing, read the one extraction that the layout flow makes with nominal RC from the kit's only rules file. Neither model carries an RC corner, so add your own RC margin at the chip, in particular where you take hold from the fast model. The ``views/*_eco1_*.lib`` models in the tree describe the layouts of release 1.4 and are not built by make (run record Release 1.4).

Outline and pins
----------------

The die is 252.936 x 159.840 um (40,429.3 um²) with its origin at the lower left corner. The core lies 2.16 um inside it on every side.

===========  ======  =====  ================================================================
Edge         Layer   Pins   Ports
===========  ======  =====  ================================================================
West         M4      102    ``cmd_*`` (66), ``doorbell_*`` (34), ``fabric_clk``,
                            ``fabric_rst_n``
East         M4      566    ``gfx_*`` (283), ``cmp_*`` (283)
South        M5      53     ``core_clk``, ``core_rst_n`` at the centre, ``retire_*`` (18) on the
                            east half, ``scan_en``, ``scan_in`` (16) and ``scan_out`` (16) on
                            the west half
North        none    0
===========  ======  =====  ================================================================

Supply pins ``VDD`` and ``VSS`` are 12 straps each on M9, running the height of the core. Connect the chip's supply grid to them on M9. The layout flow places the signal pins of each group along their edge, and their positions in this release differ from those of release 1.2, so take them from the abstract (``views/qarb.lef``).

Reserved tracks
~~~~~~~~~~~~~~~

Every fourth track on M6 and M7 is kept free over the whole outline for your own routing. The tracks are those of the kit's track grid, counted from the die origin:

=====  ==========  ==============  ============  ====================================
Layer  Direction   Track pitch     Offset        Reserved tracks
=====  ==========  ==============  ============  ====================================
M6     horizontal  0.064 um        0.016 um      y = 0.016 + 0.256 *k* um, 625 tracks
M7     vertical    0.064 um        0.016 um      x = 0.016 + 0.256 *k* um, 988 tracks
=====  ==========  ==============  ============  ====================================

The LEF abstract closes M1 to M5, M8 and M9 over the whole outline. On M6 and M7 it blocks the space between the reserved tracks and leaves each reserved track open, with a gap of 0.032 um on either side of its wire. These blocks carry a design-rule width of 0.032 um, so your router spaces a wire from them as from a minimum-width wire, which is what the block's own wiring beside a reserved track is. Without it a router would keep 0.072 um away and could use none of the tracks. The track check (``make lef-tracks``) reads the abstract and the final layout, finds every reserved track free, and finds every M6 and M7 shape of the block under a block of the abstract (run record Hand-off views). The signal pins lie on the block's edges inside the closed M4 and M5, and the supply pins inside the closed M9. No chip-level route has yet been tried against the abstract.

Clocks
------

==============  ========  ============  =======================================================
Clock           Period    Port          Driven by
==============  ========  ============  =======================================================
``core_clk``    0.909 ns  south centre  Your spine, modelled as ``BUFx4_ASAP7_75t_L``
``fabric_clk``  1.25 ns   west          Command fetch's clock, modelled as ``BUFx4_ASAP7_75t_L``
==============  ========  ============  =======================================================

The two clocks are asynchronous to each other, and every crossing inside the block is synchronized. In shift mode both run at 10 ns.

Insertion delay and skew inside the block, from the clock port to the register and SRAM clock pins, on the extracted final layout (own clock tree report):

==============  =====  ======  =====  ==============  =========
Clock           Mode   Corner  Sinks  Insertion (ps)  Skew (ps)
==============  =====  ======  =====  ==============  =========
``core_clk``    func   slow    14246  291.4           43.2
``core_clk``    func   fast    14246  176.1           30.4
``core_clk``    shift  slow    14246  291.4           43.2
``core_clk``    shift  fast    14246  176.1           30.4
``fabric_clk``  func   slow    827    136.5           7.4
``fabric_clk``  func   fast    827    81.4            4.6
``fabric_clk``  shift  slow    827    136.5           7.4
``fabric_clk``  shift  fast    827    81.4            4.6
==============  =====  ======  =====  ==============  =========

The ``core_clk`` sinks are 14,222 registers and the 24 clock pins of the 16 SRAMs, and the ``fabric_clk`` sinks are 827 registers. They include every sink behind a clock gate: the eight per-queue gates and the 151 gates that synthesis infers for groups of 16 to 64 registers, each one level deep. Insertion delay is the latest arrival at a sink, and skew is the latest less the earliest, both taken late with the 5% derate. Each SRAM's clock is planned 10 ps ahead of the registers that drive it, and that lead is counted in the skew. The specification caps the core insertion delay at 380 ps and the skew of both trees at 60 ps. The fabric tree has no cap.

Use the insertion delay to balance the block on the spine with the geometry front end and the dispatcher. The port budgets below count from the mean clock arrival at the block's port registers, not from its clock pins:

==============  ===============  ===============  ===============
Clock           Slow (ps)        Typical (ps)     Fast (ps)
==============  ===============  ===============  ===============
``core_clk``    255.3            189.2            152.2
``fabric_clk``  121.1            89.8             72.3
==============  ===============  ===============  ===============

Deliver each clock to the block's clock pin earlier by these figures than to the registers on the other side of each interface, and the budgets hold as stated. In the timing models the clock trees are folded into every arc, so you time the block with its clock pins as the reference and need no latency of your own for it. Each clock pin also carries the tree's least and greatest latency (for ``core_clk`` at the slow corner 201.3 and 253.4 ps without derates, at the sharpest edge), which an ideal-clock top uses to move the pin's edge. No port driving cell is counted into any arc. The setup and hold arcs carry the block's 5% derates, while the clock-to-output arcs and the clock-tree figures are written without them. Derate the block's instance like any cell at your level (``set_timing_derate -cell_delay``), and put no ``-cell_check`` derate on it, and the model gives the block's own figures within 2 ps (run record Timing model check).

Timing models
-------------

The timing models were held against the routed block's own timing on the same parasitics (``make model-check``, run record Timing model check), and the check passed again in the release run. The table gives a few of the 85 arcs compared at each corner, in ps for a rising port, with the models timed under the block's 5% derates. Setup and hold are the requirements at the port against the clock pin's edge, and late and early the clock-to-output delays. No arc differs by more than 1.1 ps.

==================  ==============  =====  ===========  ===========  ===========  ===========
Port                Clock           Arc    Slow, model  Slow, block  Fast, model  Fast, block
==================  ==============  =====  ===========  ===========  ===========  ===========
``cmd_valid``       ``fabric_clk``  setup  168.8        168.8        94.6         94.6
``cmd_valid``       ``fabric_clk``  hold   30.9         30.9         22.5         22.5
``cmd_ready``       ``fabric_clk``  late   260.9        260.8        147.6        147.5
``doorbell_valid``  ``fabric_clk``  setup  146.0        146.0        82.3         82.3
``doorbell_ready``  ``fabric_clk``  late   251.6        251.3        141.2        141.0
``retire_valid``    ``core_clk``    setup  80.9         80.9         31.5         31.5
``retire_valid``    ``core_clk``    hold   67.0         67.0         51.5         51.5
``retire_ready``    ``core_clk``    late   439.8        439.6        246.6        246.4
``gfx_valid``       ``core_clk``    late   621.8        620.8        359.9        359.4
``gfx_data[0]``     ``core_clk``    late   416.0        415.7        231.0        230.8
``gfx_ready``       ``core_clk``    setup  114.0        114.0        50.8         50.7
``cmp_valid``       ``core_clk``    late   588.0        587.0        351.2        350.7
``cmp_data[0]``     ``core_clk``    early  386.9        386.9        217.9        218.0
``cmp_ready``       ``core_clk``    hold   105.9        105.5        73.3         73.2
``scan_in[0]``      ``core_clk``    setup  -89.3        -89.3        -63.3        -63.3
``scan_out[15]``    ``fabric_clk``  late   253.1        253.0        145.5        145.3
==================  ==============  =====  ===========  ===========  ===========  ===========

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted and released at any time. Each feeds only its own two-stage synchronizer, and every register resets synchronously, so the clocks must run while a reset is asserted. A reset pulse must last at least three periods of its own clock: 2.73 ns for ``core_rst_n`` and 3.75 ns for ``fabric_rst_n``. The block's wire from each pin to its synchronizer is bounded to 909 ps, so a pulse reaches the synchronizer shortened by less than one period, and what is left spans a whole clock edge with the first stage's setup and hold window. The reasoning is in the specification (ailanthus-qarb specification, section Clocks, resets and modes).

=====================  ==================================================================
Case                   What you must do
=====================  ==================================================================
Power-up               Hold both resets low together for at least four cycles of the
                       slower clock (5 ns) with both clocks running
Core reset alone       Command fetch starts its new stream only once ``cmd_ready`` is high
                       late enough after the last fall of ``core_rst_n``, and numbers
                       every queue's ring positions from 0. The block discards the words
                       and doorbells taken after the fall and drops the rest of a packet
                       that was being received
Core reset that        The shader engines drop every token that they hold and return none
overlaps a fabric      issued before the reset
reset
Every core reset       The shader engines return no token issued eight or more core
                       resets back
Fabric reset alone     Command fetch, reset with the fabric domain, must offer nothing while
                       ``fabric_rst_n`` is low
Functional mode        Hold ``scan_en`` at 0
=====================  ==================================================================

What each reset does at the ports, when the resets count as overlapping and how late the new stream may start are given in the interface description (ailanthus-qarb interface, section Resets), and the cycle counts inside the block in the specification (ailanthus-qarb specification, section Clocks, resets and modes).

Port budgets
------------

Each interface's budget is the external delay that the block's constraints allow, counted from the mean clock arrival at the port registers. It applies to every signal of the interface in both directions, with a minimum external delay of 0. The reset pins have no budget, since they are asynchronous: the block's constraints bound only the path inside the block from each reset pin to the first stage of its synchronizer, to 909 ps without clock latency, with no hold check on it. The chip may drive them with any delay.

=======================  ================  =========  =======================================
Interface                Clock             Budget     Ports
=======================  ================  =========  =======================================
Command and doorbell     ``fabric_clk``    560 ps     ``cmd_*``, ``doorbell_*``
Retire tokens            ``core_clk``      500 ps     ``retire_*``
Graphics and compute     ``core_clk``      364 ps     ``gfx_*``, ``cmp_*``
Scan, shift mode         both              2.5 ns     ``scan_in``, ``scan_out``, ``scan_en``
=======================  ================  =========  =======================================

The block assumes that every input is driven by ``BUFx2_ASAP7_75t_L`` (the clocks by ``BUFx4_ASAP7_75t_L``) and that every output drives 5 fF. Every functional input and output is registered inside the block, except ``gfx_ready`` and ``cmp_ready``. Each of these drives the load enable of its port's output register and the read side of its skid buffer in the same cycle, so it fans out to about 270 flops inside the block and must arrive within its 364 ps budget.

Scan
----

The block has 16 scan chains of mux-D scan flops. They are stitched by location after placement and again in leaf-buffer order after the clock tree, so that neighbours on a chain mostly share a clock leaf: 837 of the 15,033 links join flops on different leaves. Each scan flop has only an inverted output, so every chain inverts at each flop, and a chain of odd length returns its input inverted.

======  ==========  ==============  ======================================================
Chain   Flops       Clock           Contents
======  ==========  ==============  ======================================================
0-13    948 or 949  ``core_clk``    Core registers, one strip of leaves each, west to
                                    east (949 on chain 7)
14      949         ``core_clk``    Core registers, the easternmost strip
15      827         ``fabric_clk``  Every fabric register: the FIFOs' write sides, the
                                    length tracker and the fabric half of reset control
======  ==========  ==============  ======================================================

``scan_en`` selects the scan input of every flop and is also the test enable of every clock gate, the per-queue gates and the inferred ones, so every gated clock runs while it is high. The chain list of the final layout is ``build/flow/scan_chains.txt``, written by ``make``. Shift at up to 100 MHz (both clocks at 10 ns), with both resets held inactive. No chain crosses a clock domain, and none ends on a synchronizer's first stage. The scan shift simulation (``make scan-shift``) shifts a pattern through every chain of the routed netlist.

Neither sign-off mode times ``scan_en``, because each holds it constant, so you must time it at the chip. ``make scan-enable-timing`` times ``scan_en`` as data from the port with zero input delay, at each corner in a session of its own, to the SE pin of every scan flop and every clock gate on the extracted final layout:

======  ===========  ======  ===========  =============  ================  ===============
Corner  Group        Pins    Latest (ps)  Earliest (ps)  Setup slack (ps)  Hold slack (ps)
======  ===========  ======  ===========  =============  ================  ===============
Slow    Scan flops   15049   1430.4       64.7           8722.7            -224.2
Slow    Clock gates  159     1424.4       200.2          8667.8            82.6
Fast    Scan flops   15049   790.6        37.4           9285.5            -134.5
Fast    Clock gates  159     784.0        118.0          9269.3            35.9
======  ===========  ======  ===========  =============  ================  ===============

Slack is against the 10 ns shift period, with the capturing cell's own SE setup or hold, its clock arrival, the 5% derate and the uncertainties of the constraints. The tree reaches every SE pin through buffers and delay cells only. Change ``scan_en`` no earlier than 224.2 ps after a shift clock edge at the block's clock ports and no later than 8,667.8 ps after it. The negative hold slack means that ``scan_en`` must not change at the clock edge itself: give it a minimum input delay of at least 224.2 ps against the shift clock. The earliest pin, the SE pin of ``g_queue[2].u_queue.entry[2][22]``, lies near the port and takes ``scan_en`` 64.7 ps after the port at the slow corner, while its clock arrives at 272.4 ps.

Power
-----

========================  =============================================================
Item                      Figure
========================  =============================================================
Supply pins               ``VDD`` and ``VSS``, 12 straps each on M9
Static IR drop            1.43% on ``VDD`` and 1.41% on ``VSS`` (10.0 mV and 9.9 mV of 700 mV), estimate
Macro power assumed       3 mW per state bank (8), 6 mW per context bank (8), 72 mW
Workload power            115.8 mW at the typical corner in the ``workload`` run (estimate): 43.8 mW timed from the run's activity and the 72 mW assumed for the macros
========================  =============================================================

Of the 43.8 mW timed from the activity, the SRAMs take 32.4 mW (the context banks 24.7 mW on the ungated core clock, the state banks 7.7 mW), the logic of the units 6.7 mW, the clock trees 3.8 mW and the cells added by layout 1.0 mW (``make power-breakdown``, run record Release 1.5). The SRAM views charge 1.345 to 1.347 pJ on every clock edge whatever the enables, so SRAM power falls only where a macro's clock is gated. The drop was computed with the supplies ideal at the block's M9 pins. The chip's own drop in its grid down to those pins adds to the block's, and the two together must stay within the 3% of the supply that the specification allows per rail.

The derivative qarb16
---------------------

``qarb16`` has the same ports, pin edges and layers, clocks, budgets, reset and scan scheme and rules as ``qarb``, and its views are read the same way. These figures are its own, from the release run of release 1.5, except the mean arrivals, workload power and IR drop, which come from its whole sign-off on the same layout at commit ``527bc4c`` (run record Release 1.5).

================================  =====================================  =====================================
Figure                            ``qarb``                               ``qarb16``
================================  =====================================  =====================================
Die                               252.936 x 159.840 um (40,429.3 um²)    284.256 x 179.280 um (50,961.4 um²)
Core inset                        2.16 um on every side                  2.16 um on every side
SRAMs                             16 (8 state banks, 8 context banks)    24 (16 state banks, 8 context banks)
Pins                              721 signal pins: west 102, east 566,   721 signal pins on the same edges and
                                  south 53                               layers; see below
Supply straps on M9               12 ``VDD``, 12 ``VSS``                 13 ``VDD``, 14 ``VSS`` shapes
Reserved tracks                   625 on M6, 988 on M7                   701 on M6, 1,111 on M7
Core insertion, slow / fast       291.4 / 176.1 ps                       348.0 / 220.0 ps
Core skew, slow / fast            43.2 / 30.4 ps                         57.3 / 45.0 ps
Fabric insertion, slow / fast     136.5 / 81.4 ps                        157.7 / 93.5 ps
Mean core arrival, slow/typ/fast  255.3 / 189.2 / 152.2 ps               296.1 / 222.8 / 181.7 ps
Mean fabric arrival               121.1 / 89.8 / 72.3 ps                 137.5 / 101.6 / 82.0 ps
Core latency in the slow model    201.3 to 253.4 ps                      257.0 to 320.9 ps
Scan chains                       0-14 of 948 or 949 flops, 15 of 827    0-14 of 1,375 or 1,376 flops, 15 of
                                                                         827
``scan_en`` window after the      224.2 to 8,667.8 ps                    243.2 to 8,189.7 ps
shift clock edge (slow)
Workload power (estimate)         115.8 mW                               144.2 mW
Static IR drop (estimate)         1.43% / 1.41%                          1.83% / 1.39%
================================  =====================================  =====================================

Balance ``qarb16`` on the spine by its own insertion delay, 348.0 ps at the slow corner against 291.4 ps for ``qarb``: the port budgets count from its mean arrivals in the table, as for ``qarb``. Its pins keep their edges and layers, and the die is larger, so their positions differ from ``qarb``'s. The east and west pins spread over the taller edges. On the south edge the state bank row at 16 queues leaves only narrow gaps between bank pairs, so ``scan_en``, ``scan_in`` and ``scan_out`` stand in the centre gap beside ``core_clk`` and ``core_rst_n``, and the retire pins stay east of the row (ailanthus-qarb specification, section Floorplan). The pin positions are in ``views/qarb16.lef``. At 16 queues ``scan_en`` may change from 243.2 ps to 8,189.7 ps after a shift clock edge at the slow corner (150.6 ps to 9,086.9 ps after it at the fast corner), so give it a minimum input delay of at least 243.2 ps. Its timing models were held against the routed block like ``qarb``'s, within 1.0 ps at both corners.

Estimates and open items
------------------------

The kit's SRAMs (``fakeregfile_128x64`` and ``fakeram_256x128``) have only a typical timing view, which the constraints derate by 10% at every corner, and their GDS cells are empty. Timing through the SRAMs, the power and the IR drop are therefore estimates, and DRC and LVS take the SRAMs from their LEF abstracts as black boxes. ASAP7 has no LVS deck, so the sign-off command traced the metal to the cells' pins rather than extracting devices.

These items are open:

- Chip integration has not yet accepted the views.
- No chip-level route against the abstract and no flat timing of the block inside the chip have been tried. The timing models leave out the block's internal exceptions on the reset inputs, so they may be slightly tighter than the block.
- The rename unit was placed beside decode in the west strip, not in the south-east corner beside the retire pins as the floorplan plans it. The retire inputs meet their budget from there, but the placement differs from the plan.
