RTL freeze
==========

The RTL is frozen at commit ``116dbe3``, the last commit that changed ``rtl/``. At that commit the whole sign-off run passed every check but ``record`` (run record Whole sign-off runs), all twelve testbench runs pass, coverage is 99.4% of lines and 99.1% of branches, and the bench catches 28 of 30 mutants and 18 of 20 in control logic. Every review case DR-1 to DR-20 has its bench check or layout run, and each passes.

The frozen outline, as the sign-off placement check measured it on that layout:

==========  ==================  ==================
Outline     Width (um)          Height (um)
==========  ==================  ==================
Die         252.936             159.840
Core        248.616             155.520
==========  ==================  ==================

The core is 1.599 times as wide as it is tall and was sized for 62.00% starting utilization. From this commit on, an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage with the bench.
