qarb16 RTL freeze
=================

The RTL of the derivative ``qarb16`` is frozen at commit ``c4313c5``, the last commit that changed ``rtl/``. That commit only made the top's ``NUM_QUEUES`` follow the define ``QARB_NUM_QUEUES``, so the 16-queue RTL is the RTL of release 1.1 of ``qarb`` at 16 queues, and the synthesized netlist of ``qarb`` is byte-identical to the one release 1.1 signed off. No long path of the placed 16-queue layout needed an RTL change (run record qarb16 first full pass).

Before the freeze, the detailed route of the first full pass at 16 queues ended with no router violation anywhere, so none at the state bank pins, with every state bank channel 13.992 um wide (14 um less the half-track shift of each bank). Both layouts of that pass, with rename free and with rename held beside the retire pins, routed clean. All twelve bench runs pass at 16 queues with the figures of ``qarb``.

The outline was sized from the 16-queue netlist of the release 1.1 synthesis settings, with flops at the scan flop's area and the 24 macros, for 62% starting utilization at 1.6:1 (ailanthus-qarb specification, section Sizes). The utilization check measured it on the floorplan with the scan flops swapped in.

==========  ==================  ==================
Outline     Width (um)          Height (um)
==========  ==================  ==================
Die         284.256             179.280
Core        279.936             174.960
==========  ==================  ==================

===================================  =====================
Figure                               At freeze
===================================  =====================
Standard cells, scan flops swapped   14,661.1 um²
Macros (16 state, 8 context banks)   15,730.2 um²
Core area                            48,977.6 um²
Starting utilization                 62.05%
Aspect ratio                         1.600 : 1
===================================  =====================

A first outline of 278.640 x 174.150 um, taken from the synthesis tool's own area estimate, gave 62.63% on the floorplan and was resized before any layout was judged. The outline is in ``flow/outline.tcl`` and is marked frozen there. From this commit on, an RTL change needs a reason from a report, a review or a failing test, and if it changes the 8-queue netlist, ``qarb`` is signed off again at the same commit. The derivative's die goals are to be locked with its limits.
