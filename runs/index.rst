Runs
====

Each row is one run of the flow that decided something. The records beside this file give the paths, causes and fixes. Timing is setup and hold slack at the slow and fast corners in ``func``, with 5% derates, 10% on the SRAMs and the locked uncertainties. Rows before the clock tree use ideal clocks.

===  ======  ==============  ==========  ====  =========  ========  ==========  ==========  ===================
Run  Queues  Stage reached   WNS (ps)    TNS   Hold (ps)  Overflow  Router DRC  Core (um2)  Record
===  ======  ==============  ==========  ====  =========  ========  ==========  ==========  ===================
P1   16      placement       +61.1       0     not run    not run   not run     51,013      sizing
P2   16      placement       +68.5       0     not run    not run   not run     51,015      sizing
Q12  12      placement       +48.7       0     not run    not run   not run     44,732      sizing
Q8   8       placement       +63.1       0     not run    not run   not run     38,657      sizing
B2   8       detailed route  +30.1 (GR)  0     +8.2       0         1,169       38,656      state-bank-channels
B3   8       detailed route  +7.9 (GR)   0     +5.0       0         807         38,656      state-bank-channels
B4   8       detailed route  +40.8 (GR)  0     +7.0       0         804         38,656      state-bank-channels
B6   8       GDS and views   +32.2       0     +3.0       0         0           38,656      first-full-pass
B11  8       GDS and views   +25.4       0     +8.4       0         0           38,665      port-buffers-clock-slew
S1   8       whole sign-off  +31.7       0     +7.6       0         0           38,665      whole-signoff-1
S3   8       whole, clean    +31.7       0     +7.6       0         0           38,665      clean-signoff
V10  8       release 1.0     +31.7       0     +7.6       0         0           38,665      release-1.0
G1   8       GDS, gated      +22.9       0     +3.4       n/r        0           38,665      clock-gating
G2   8       GDS, gated      +21.6       0     +3.6       n/r        0           38,665      clock-gating
G3   8       GDS, gated      +32.1       0     +4.6       n/r        0           38,665      clock-gating
G4   8       GDS, gated      +23.0       0     +7.3       0         0           38,665      clock-gating
G5   8       GDS, gated      +38.1       0     +7.3       0         0           38,665      clock-gating
G7   8       GDS, gated      +27.4       0     +9.4       0         0           38,665      clock-gating
S4   8       whole sign-off  +30.1       0     +7.5       0         0           38,665      clock-gating
S5   8       whole sign-off  +33.0       0     +8.0       0         0           38,665      release-1.1
V11  8       release 1.1     +33.0       0     +8.0       0         0           38,665      release-1.1
D1   16      placement       +56.5       0     not run    not run   not run     48,525      qarb16-first-pass
R1   16      placement       +6.9        0     not run    not run   not run     48,978      qarb16-first-pass
R1b  16      placement       +19.8       0     not run    not run   not run     48,978      qarb16-first-pass
D2   16      GDS and views   +4.2        0     +9.3       0         0           48,978      qarb16-first-pass
D3   16      GDS and views   +15.2       0     +9.5       0         0           48,978      qarb16-first-pass
D4   16      whole sign-off  -0.8        -0.8  +9.4       0         0           48,978      qarb16-first-pass
D5   16      whole sign-off  +10.4       0     +6.6       0         0           48,978      qarb16-first-pass
E1   16      repair stopped  -1.7        n/r   -22.4      0         n/r         48,978      qarb16-clock-reroute
E2   16      GDS             +4.1        0     +9.3       0         0           48,978      qarb16-clock-reroute
E3   16      repair stopped  -1.8        n/r   -1.0       0         n/r         48,978      qarb16-clock-reroute
E4   16      GDS             +4.1        0     +9.3       0         0           48,978      qarb16-clock-reroute
E5   16      GDS             +4.1        0     +6.9       0         0           48,978      qarb16-clock-reroute
D6   16      GDS and views   +4.4        0     +6.2       0         0           48,978      qarb16-clock-reroute
D7   16      whole sign-off  -1.5        -1.5  +5.2       0         0           48,978      qarb16-clock-reroute
D8   16      whole sign-off  -1.5        -1.5  +5.2       0         0           48,978      qarb16-clock-reroute
T1   16      GDS             +37.5       0     +3.3       0         0           48,978      qarb16-reset-trial
T2   8       GDS and views   +15.6       0     +5.1       0         0           38,665      qarb16-reset-trial
T3   16      SDC on D6       +19.5       0     +5.2       0         0           48,978      qarb16-reset-trial
C0   16      detailed route  n/r         n/r   n/r        0         21          48,978      closure-1.2
C1   16      GDS and views   +10.5       0     +2.0       0         0           48,978      closure-1.2
C2   16      GDS             n/r         n/r   n/r        0         0           48,978      closure-1.2
C3   16      GDS             +10.5       0     +2.0       0         0           48,978      closure-1.2
C4   16      GDS             -34.9       n/r   +0.7       0         0           48,978      closure-1.2
C5   16      GDS             -1.6        n/r   +7.9       0         0           48,978      closure-1.2
C6   16      GDS and views   +8.8        0     +5.8       0         0           48,978      closure-1.2
C7   16      GDS and views   +6.4        0     -0.5       0         0           48,978      closure-1.2
C8   16      GDS and views   +10.3       0     +9.6       0         0           48,978      closure-1.2
C9   16      GDS and views   +10.5       0     +10.1      0         0           48,978      closure-1.2
S8   16      whole sign-off  +32.3       0     +9.3       0         0           48,978      closure-1.2
Q1   8       GDS and views   +20.6       0     +1.2       0         0           38,665      closure-1.2
S6   8       whole sign-off  +36.0       0     -2.2       0         0           38,665      closure-1.2
Q2   8       GDS and views   +20.6       0     +10.8      0         0           38,665      closure-1.2
S7   8       whole sign-off  +36.0       0     +10.5      0         0           38,665      closure-1.2
A12  8, 16   release, part   +36.0       0     +10.5      0         0           38,665      closure-1.2
V12  8       release 1.2     +36.0       0     +10.5      0         0           38,665      release-1.2
V12  16      release 1.2     +32.3       0     +9.3       0         0           48,978      release-1.2
B0   8       function        not run     n/r   not run    not run   not run     38,665      release-1.3
B1   8       function        not run     n/r   not run    not run   not run     38,665      release-1.3
B2   8       function        not run     n/r   not run    not run   not run     38,665      release-1.3
B3   8       function, copy  not run     n/r   not run    not run   not run     38,665      release-1.3
B4   16      function, copy  not run     n/r   not run    not run   not run     48,978      release-1.3
B5   16      function        not run     n/r   not run    not run   not run     48,978      release-1.3
B6   8       function, copy  not run     n/r   not run    not run   not run     38,665      release-1.3
B7   16      function, copy  not run     n/r   not run    not run   not run     48,978      release-1.3
V13  8       release 1.3     +36.0       0     +10.5      0         0           38,665      release-1.3
V13  16      release 1.3     +32.3       0     +9.3       0         0           48,978      release-1.3
E8   8       ECO, GDS        +20.4       0     +10.8      0         0           38,665      eco1-status-merge
E16  16      ECO, GDS        +7.4        0     +10.1      0         0           48,978      eco1-status-merge
W16  16      whole sign-off  +25.2       0     +9.3       0         0           48,978      eco1-status-merge
W8   8       whole sign-off  +35.8       0     +10.5      0         0           38,665      eco1-status-merge
V14  8       release 1.4     +36.0       0     +10.5      0         0           38,665      release-1.4
V14  16      release 1.4     +32.3       0     +9.3       0         0           48,978      release-1.4
X8   8       release, ECO    +35.8       0     +10.5      0         0           38,665      release-1.4
X16  16      release, ECO    +25.2       0     +9.3       0         0           48,978      release-1.4
F1   8       GDS and views   +22.9       0     +10.5      0         0           38,665      release-1.5
F1   16      GDS and views   +33.6       0     +9.4       0         0           48,978      release-1.5
F2   8       GDS and views   +5.8        0     +9.0       0         0           38,665      release-1.5
F3   8       GDS and views   +23.1       0     +8.5       0         0           38,665      release-1.5
F4   8       GDS and views   +24.9       0     +6.4       0         0           38,665      release-1.5
F4   16      GDS and views   +13.0       0     +5.4       0         0           48,978      release-1.5
W15  8       whole sign-off  +24.9       0     +6.4       0         0           38,665      release-1.5
V15  8       release 1.5     +24.9       0     +6.4       0         0           38,665      release-1.5
R16  16      whole, record   +13.0       0     +5.4       0         0           48,978      release-1.5
===  ======  ==============  ==========  ====  =========  ========  ==========  ==========  ===================

GR marks slack read at global routing, before detailed routing stopped. The G rows give the layout's own timing in layout mode at the end of the flow, and G1, G2 and G5 missed the 60 ps core skew (record Register clock gating and hold recovery). Overflow counts gcell edges short of tracks at the end of global routing, and n/r marks a log that was not read before it was overwritten. S2, the run with ``--record`` on the layout of S1, is in the record of S1. S4 is the whole sign-off on G4, which failed the crossing check, and S5 the run with ``--record`` on G7. The D rows are the 16-queue derivative ``qarb16``: D1 placed the first outline, which was resized before any other run, R1 and R1b are the two placements of the rename comparison (free, and held beside the retire pins), D2 and D3 are the full layouts with rename free and held, D4 is the whole sign-off on D2 and D5 the whole sign-off on D3. The flow builds D2: D3 pulled decode and the ingress logic out of the west strip, and its region was taken out of the flow again. D2 and D3 give the layout's own timing in layout mode at the end of the flow, like the G rows. E1 to E5 are trials of the routed repair on the routed layout of D2, and D6 is the layout that the flow builds with the repair that was kept (record qarb16 clock skew and trunk layers). Their timing is the routed repair's own in layout mode, and E1 and E3 were stopped in the repair, with the figures of their last round. D7 is the whole sign-off on D6, with ``--record``, and D8 the next whole sign-off on D6, without it. T1 and T2 are trial layouts of an RTL change that was not committed, at 16 and 8 queues. T1's timing is the sign-off's, from ``--only slack,electrical``, and T2's the flow's own in layout mode. T3 is the sign-off's timing of D6 with the reset pins' input delays taken out of the constraints, which were not committed (record qarb16 reset path trial). The C rows are the layouts of ``qarb16`` at the constraints of release 1.2 (record Closure of qarb16 and the layouts of release 1.2). C0 stopped in detailed routing before the route stage routed marked nets again; C1 to C9 are full layouts from the clock tree stage on, whose timing is the routed repair's own in layout mode, and C4 and C5 give the figures of the repair's last round read. C3 is C1's layout again. Q1 and Q2 are the layouts of ``qarb`` at the same constraints, before and after the routed repair kept a 5 ps hold margin, with the flow's own timing in layout mode. S6 and S7 are their whole sign-off runs with ``--record``, and S8 is the whole sign-off run of C9 with ``--record``, which failed only on the pending row of the reset path, then met. A12 is the first release run, which signed ``qarb`` off and was stopped when it built ``qarb16`` with 8 queues; its row gives ``qarb``'s figures. V12 is the release run of release 1.2, one run over both levels, with a row for each. The B rows run only the sign-off's function checks (design, bench, coverage, mutants and the gate-level simulation, or some of them) on the testbench of release 1.3 and the layouts of release 1.2, so their layout columns are not run (record Release 1.3). B3, B4, B6 and B7 ran on a copy of the testbench in which the one check that fails on the frozen RTL judges nothing. V13 is the release run of release 1.3, on layouts byte-identical to V12's, which failed in release mode on the items of ``tb/pending`` alone. E8 and E16 are the status merge ECO layouts of ``qarb`` and ``qarb16`` at commit ``4adf6e9``, with the ECO flow's own timing in layout mode (worst of slow setup and fast hold), and W16 is the whole sign-off run of E16 with ``--record``, which failed only in the equivalence check's four undecided registers (record Status merge ECO). W8 is the whole sign-off run of ``qarb``'s ECO layout with ``--record``, which passed. V14 is the release run of release 1.4, with a row for each frozen level, whose layouts are byte-identical to V12's and which failed in release mode on the status merge rows of ``tb/pending`` alone, and X8 and X16 are the ECO configurations of the same run: X8 passed, and X16 failed only in the equivalence check's tool row. The overflow of X8 and X16 is that of the ECO's global route of the new and changed nets at its end. The F rows are the layouts of the corrected RTL of release 1.5 (record Release 1.5): F1 failed the core skew at ``qarb`` and the port buffer check at ``qarb16``, F2 rule 7a at ``qarb``, and F3 and F4 passed. F1 at 16 queues, F3 and F4 give the sign-off's timing from ``--only slack,electrical``, and F1 and F2 at 8 queues the flow's own in layout mode. W15 is the whole sign-off of F4's ``qarb`` layout in release mode, which failed only the record, and V15 the whole sign-off in release mode after the record was renewed. R16 is the whole sign-off of F4's ``qarb16`` layout with ``--record``, outside release mode, which passed.
