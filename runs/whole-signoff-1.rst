Whole sign-off runs
===================

The whole sign-off command was run on the 8-queue layout built by the flow of commit 3a7f3fe from the RTL of commit 116dbe3, in both modes, at the slow, typical and fast corners, on eight cores. It took 38 minutes.

Result
------

Every check passed except ``record``, which had no recorded figures to compare with yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for qarb: run once with --record, and commit it
    SIGNOFF FAIL qarb (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

A second whole run of the same layout, RTL and testbench with ``--record`` wrote ``runs/signoff.csv`` and passed every check (38 minutes)::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qarb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's, which the table below gives.

=============================  ==============================================================
Figure                         Value
=============================  ==============================================================
Setup slack, func, SS          +31.7 ps (``u_rename.slot_count[32]`` to ``u_rename.free_slots[4]``)
Hold slack, func, FF           +7.6 ps (``cmd_data[60]`` to the command FIFO)
Setup slack, shift, SS         +555.0 ps
Core clock latency, skew       212.4 ps, 38.3 ps (sign-off's own measure)
Clock-pin slew at typical      30.7 ps, none over 60 ps
Port skew, core_clk, SS        10.9 ps (limit 45.5 ps)
Power, workload at typical     128.9 mW, of which 104.4 mW in the SRAMs (estimate)
Static IR drop                 1.43% on VDD, 1.41% on VSS (estimate, SRAM power as stated)
Router and DRC violations      0 (51,894 markers in rules that stock blocks break too)
LVS                            pass, with the SRAMs as black boxes taken from their LEF
Coverage                       99.4% of lines, 99.1% of branches
Mutants                        28 of 30, control 18 of 20
Synthesized cells              65,157, of which 15,046 registers
Placed cells, utilization      78,154 cells, 65.9% final
Core                           248.62 x 155.52 um
=============================  ==============================================================

Figures that involve the SRAMs rest on their typical-only views and are estimates. The LVS check traced the GDS's metal to the cells' pins, since the kit has no LVS deck for extracted devices.

Arbitration loop
----------------

The one-cycle loop's worst path on the routed layout at the slow corner, with the extracted parasitics, runs from one queue's eligibility register through the compute arbiter's grant into the next queue's head registers::

    Startpoint: g_queue[2].u_queue.head_eligible (SDFHx1, clocked by core_clk)
    Endpoint:   g_queue[3].u_queue.head_slot[2]
      229.5   clock arrival at the start point
      130.6   clock to QN
      539.1   eligibility, priority and age compare, grant and head update, 14 cells
      899.2   data arrival
     1067.2   data required (uncertainty 27 ps, setup 22.1 ps)
      168.0   slack (MET)

The 670 ps from clock to data arrival fit the 630 ps logic budget of the specification plus the flop's clock to QN, so the placement of each queue's loop state beside its arbiter holds.

Mutant survivors
----------------

Four of the 50 mutants survived. Each needs a better test, and none has one yet:

==========  ===========================================================================
Draw        Mutant
==========  ===========================================================================
all         A queue's clock gate test enable stuck at 1 (only power changes in functional mode)
all         Decode's ``consume`` stuck at 1 where it captures the slot of a context write
control     Bit 5 of the dropped-word count's increment inverted
control     The fabric side released from reset without waiting for the flush
==========  ===========================================================================
