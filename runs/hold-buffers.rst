Hold buffers
============

The signed-off 8-queue layout, built by the flow of commit ``3a7f3fe`` and rebuilt unchanged at ``ca147a7`` (78,154 cells), holds 6,726 hold buffers, 8.6% of its cells. The first full pass (run B6) had about 7,150. This record gives the endpoints that the buffers serve, what sets the need at each kind of endpoint, and what could cut the count. The flow was not changed.

Counting
--------

Hold repair names every buffer that it inserts ``hold`` followed by a number, and marks it as a timing cell. All 6,726 are ``BUFx2`` (4,067) or ``BUFx4`` (2,659). You can repeat the count with ``make hold-buffers``, which reads the final database and SPEF at the fast corner alone, with the layout constraints that repair uses. It follows the worst hold path through each buffer. A path that starts at an input port is a port input, and otherwise the path's end decides: an SRAM pin, the SI pin of a scan flop, or another register pin (other). The report fails if it finds no hold buffer, or a buffer with no hold path through it or an endpoint of another kind, and ``make hold-buffers-bad`` shows both failures.

The stage of each buffer was read from the logs and from the names in each stage's database:

==================================  ===========  ==========  ===========  =====  =====
Stage, hold margin                  SRAM inputs  Scan links  Port inputs  Other  All
==================================  ===========  ==========  ===========  =====  =====
Clock tree, within setup repair     59           6           0            0      65
Hold repair after placement, 10 ps  2,955        2,278       43           2      5,278
Repair after global routing, 5 ps   435          885         39           24     1,383
Routed ECO                          0            0           0            0      0
All stages                          3,449        3,169       82           26     6,726
==================================  ===========  ==========  ===========  =====  =====

The report on the final layout::

    Class        Buffers Endpoints  Chain Hold time   Skew Short path Buffer delay  Slack Unbuffered Miss without
    SRAM inputs     3449      1175   2.94      50.0    8.0       49.9         38.5   22.4      -16.1         1102
    Scan links      3169      2869   1.11       6.8   13.2       34.9         15.4   22.3        6.9          152
    Port inputs       82        75   1.19       6.4    9.1       30.3         12.1   19.0        6.9            6
    Other             26        17   1.65       6.6   21.1       51.9         19.5   35.6       16.1            1
    Total           6726      4136
    hold_buffers: 14994 scan links from QN to SI through buffers alone, 6689 of them between flops on different leaf buffers
    hold_buffers: 2868 links have hold buffers, 2867 of them between different leaf buffers
    hold_buffers: PASS every one of 6726 hold buffers classified

Figures are means over the endpoints, in ps at the fast corner. Chain is the number of hold buffers on an endpoint's path. Skew is the capture clock less the launch clock after reconvergence pessimism is removed, and for a port the launch is the port's own arrival. Short path is the delay from launch to endpoint without the buffers. Unbuffered is the slack less the buffers' delay, and Miss without counts the endpoints where it is below zero. It leaves out the change of load when a buffer is removed, so it is an estimate. The hold uncertainty is 8 ps on both clocks.

What sets each class
--------------------

SRAM inputs take half the buffers. Every input of both SRAM models has a flat hold constraint of 50 ps (``hold_rising``, 0.050 ns in both tables of ``fakeram_256x128.lib`` and ``fakeregfile_128x64.lib``), against 6.4 to 6.8 ps at a flop input. The SRAM clock pins hang on the register tree, so the skew is small, and the requirement comes to about 66 ps. The short path from a register is about 50 ps (clock to QN, an inverter and the wire), so 1,102 of the 1,175 endpoints would miss by 16 ps on average, and each takes about three buffers. This class rests on the SRAMs' typical-only views, so its figures are estimates.

Scan links take nearly all the rest. A link joins a flop's QN straight to the next flop's SI, so its short path is one clock-to-QN delay (34.9 ps), and its need is the skew between the two neighbours. Of the 2,868 buffered links, 2,867 join flops on different leaf buffers, against 6,689 of all 14,994 links. On the extracted layout a mean skew of 13.2 ps, the 8 ps uncertainty and the 6.8 ps hold time leave 6.9 ps of slack without the buffers, and only 152 of the 2,869 endpoints would miss. The rest were buffered against the 10 ps margin after placement, which covers the step from estimated to extracted wires, and against the 5 ps margin after global routing.

Port inputs have a minimum input delay of 0 against the mean clock arrival of their domain (port budgets in the constraints), so their data may change as the mean register clock edge arrives. A capturing register's clock comes 9.1 ps later on average, and the port's own path of 30.3 ps covers the requirement of about 23.5 ps. Of the 75 endpoints, 69 meet hold without their buffers, so these too were set by the margin. The other 26 buffers sit on 17 functional D inputs with about 21 ps of skew.

Cutting the count
-----------------

None of these changes was built. The gains are first-order estimates from the extracted layout, taking 13 ps for a buffer.

=============================  ===========  =============  ======================================================
Change                         Class        Fewer buffers  Risk
=============================  ===========  =============  ======================================================
Stitch again in leaf order     Scan links   up to 2,900    The chains are stitched again after the tree, so that
                                                           neighbours share a leaf buffer where they can. The
                                                           chain order changes, so the scan shift simulation and
                                                           the chain list must be made again. Crossings would
                                                           fall from 6,689 to about one for each of the 529
                                                           leaf nets.
Margin of 3 ps after placing   Scan links,  about 2,000    More repair falls to the stage after global routing,
                               port inputs                 and the gap from estimated to extracted wires that the
                                                           10 ps margin covered may thin the hold slack at
                                                           sign-off (+7.6 ps now). 1,960 scan endpoints (1,983
                                                           buffers) have 5 ps or more without their buffers.
SRAM clock one level up        SRAM inputs  about 1,600    Each SRAM's clock buffer is fed from the net above its
                                                           leaf, about 20 ps earlier. The worst setup slack into
                                                           an SRAM input at the slow corner is +79.5 ps, so 20 ps
                                                           can be spent. An SRAM pin is now the latest core sink
                                                           (251.5 ps at slow), and the SRAM pins must stay after
                                                           the earliest register (208.1 ps) to keep the skew. Real
                                                           SRAM views may make the change needless.
Kit hold cells                 SRAM inputs  about 2,000    Hold repair may use ``HB1xp67`` to ``HB4xp67``.
                                                           ``HB4xp67`` gives about 29 ps at the fast corner on a
                                                           light load, as much as two or three ``BUFx2``. These
                                                           cells are on the flow's and the platform's don't-use
                                                           lists, and their slow-corner delay and pin access were
                                                           not tried here.
=============================  ===========  =============  ======================================================

The first two changes overlap on the scan links, so their gains do not add.

Not checked
-----------

The layout constraints time SI with ``scan_en`` free, as repair sees it. The hold of the scan links was not compared with the shift mode of sign-off, which holds ``scan_en`` high. The count of the first full pass was taken from its run record and not measured again, so the drop from about 7,150 to 6,726 was not analysed.

Release 1.1
-----------

Three of the four changes were built for release 1.1 (record Register clock gating and hold recovery): the chains are stitched again in leaf order after the clock tree, each SRAM's clock is planned 10 ps ahead of its driving registers, and hold repair may use the kit's delay cells, which timed at both corners and left the router no pin without access. The margins stayed at 10 ps and 5 ps. The count fell from 6,726 to 2,962 on the release 1.1 layout (run G7).

===========  =========  =========  ==========================================================
Class        1.0        1.1        What changed
===========  =========  =========  ==========================================================
SRAM inputs  3,449      1,353      1.24 delay cells an endpoint in place of 2.94 buffers
Scan links   3,169      530        links between leaf buffers fell from 6,689 to 876
Port inputs  82         214        skew of 13.2 ps from the port to its register
Other        26         865        paths from ungated registers to registers behind a gate
All          6,726      2,962
===========  =========  =========  ==========================================================

The step from the global-route estimate to the extracted layout was measured on the release 1.1 layout by ``make hold-step``. On G7 its 5th percentile lies between -7.6 ps (SRAM inputs) and -1.6 ps (scan links), but the large steps fall on endpoints with slack to spare. Of the 700 endpoints estimated below 15 ps, the worst lost 3.8 ps, and no endpoint has negative extracted hold slack. On G4 the same figure was 5.2 ps over 674 endpoints. An endpoint repaired to exactly 5 ps could thus end near zero, so the 5 ps margin after global routing is the least that the two measurements support, and it stays. The scan links' hold in shift mode is never below their hold in the layout constraints. The step from placement to global routing was not measured, so the 10 ps margin after placement stays as it was.
