Whole sign-off from a clean checkout
====================================

``make signoff`` was run at commit ``ca147a7`` in a fresh clone of the repository, with ``build/`` linked to an empty folder and ``THREADS`` = 8. It ran synthesis, the whole layout flow, the views, the project's own checks and the whole sign-off command, without ``--record``. This is the first whole run with the frozen outline among the locked limits (three goals on the die) and the first that holds its figures to ``runs/signoff.csv``. It took 44 minutes 39 seconds of wall time, 7 of them in the flow.

Result
------

Every own check and every sign-off check passed::

    utilization: PASS starting utilization 62.00%, target 62%
    check_floorplan: all checks passed
    clock_tree_report: PASS mode func
    clock_tree_report: PASS mode shift
    rule7_report: PASS every check
    scan_shift: PASS
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qarb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: PASS, every check passed

The lock check was not applicable in the clone, because the locked folder lies outside the repository. The limits file in the clone is the locked copy (commit ``ca147a7``), and the lock check passes in the working checkout. No hand-off view was yet listed under ``[[rebuilt]]``.

The outline goals read the die as 252.936 x 159.840 um (40,429.3 um²), inside the locked bounds. The record check compared 16 figures with ``runs/signoff.csv`` and none moved: every figure equals the recorded one. The final DEF has the same SHA-256 as that of the layout that the flow of commit ``3a7f3fe`` built (``fb40f747...``), so the flow repeats exactly at eight threads from a clean checkout.

=============================  ===============  ===============
Figure                         Recorded         This run
=============================  ===============  ===============
Setup slack                    +31.7 ps         +31.7 ps
Hold slack                     +7.6 ps          +7.6 ps
Power (estimate)               128.9 mW         128.9 mW
Synthesized cells              65,157           65,157
Cell area                      11,732 um²       11,732 um²
Wire length                    735,623 um       735,623 um
Timed endpoints                64,732           64,732
=============================  ===============  ===============

Figures that involve the SRAMs rest on their typical-only views and are estimates.

What this run did not cover
---------------------------

The clock tree report in this run judged ``core_clk`` alone. The report for both clocks came in a later commit and gives the same core figures (README, target table). The four mutant survivors of the earlier runs (10, 26, 92 and 103) still survived here, because their tests came later. The bench caught 28 of 30 and 18 of 20.
