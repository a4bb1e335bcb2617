Release 1.5
===========

Release 1.5 corrects three faults of the RTL that show at the ports of both levels, carries release 1.4's status
merge correction in the RTL itself, and lays out and signs off ``qarb`` and ``qarb16`` again from that RTL in their
frozen outlines. Release 1.4's functional ECO, with its scripts, patch and configurations, stays in the tree but is no
longer built; it runs at commit ``c129aa5``.

Faults and tests
----------------

Each fault was first shown by a new run of the testbench on the RTL before the correction, at 8 and 16 queues, in the
four-state simulator and in Verilator, and each run passes on the corrected RTL (commit ``8f09f65``).

============================================  =========================  ===============================  ========
Fault                                         Cases                      Before                           After
============================================  =========================  ===============================  ========
A packet whose last word is written after     end of ``errors``          directed case stranded; 19 of    pass
the head buffer has drained stays in its                                 120 cases on queue 3; 28 (8
ring: the queue's clock gate had no term for                             queues) and 57 (16 queues) of
a refill that has become possible                                        the other-queue cases
A second core reset during the core's return  end of ``core_reset``      8 and 9 of 46 offsets lose the   pass
opens ``cmd_ready`` for about five fabric                                packet, a ready high in the
cycles: the writer was held on the stop                                  window
request alone, which a new request can raise
only after the old acknowledgement falls
The generation after a core reset that        end of ``core_reset``      stated case reads 1; 84 and 87   pass
overlaps the end of a fabric reset reads 1:                              wrong outcomes in the sweep
the count ran once the clear had ended
============================================  =========================  ===============================  ========

The cases were first written as two runs of their own, ``doorbell_ahead`` and ``reset_overlap``. The sign-off's design check allows a bench of twelve runs at most and failed on fourteen (``fail bench/runs: 14 runs (at most 12)``), so each set of cases now ends an existing run after a reset of both domains: the late-packet cases the ``errors`` run and the reset cases the ``core_reset`` run. Both runs were run again on the RTL before and after the corrections at both sizes: every new check fails before (the directed late-packet case, 15 and 16 of the queue 3 cases, 29 and 58 of the other-queue cases, both second-reset sweeps, both stated overlap cases and 83 and 82 sweep outcomes) and passes after.

The corrections are in ``rtl/qarb_queue.sv`` (the refill condition joins the gate enable), ``rtl/qarb_reset_control.sv``
(the core's port hold reaches the fabric side through a two-stage synchronizer and holds the writer too) and
``rtl/qarb_rename.sv`` (a flag set by the clear during a core reset keeps the count off). The new synchronizer is
bounded in the crossing constraints and listed as a crossing in both sign-off configurations. The other request and
acknowledgement pairs of the reset control were read for the same hazard: the pointer clear raises a new request only
after the old acknowledgement has fallen and clears its result on every new core request, and the flush report is
judged against a low seen during the same fabric reset, so neither accepts a stale acknowledgement. Reading them found
one further case that is not corrected here: in the last core cycle of the overlap window, the read pointers can be
cleared after the fabric side has left reset. It is listed in the verification document and was not tested with
traffic.

The reference model now leaves the generation at 0 after a core reset during which the testbench saw both domains in
reset, and counts the words of a dropped packet that a fabric reset cuts short. All fourteen runs pass at both sizes.

Layout trials
-------------

Every trial rebuilt both levels with ``make LEVEL=... THREADS=8 all`` from the corrected RTL in the frozen outlines.
Timing is from the flow's own reports (``eco: final``) and, where marked, from ``signoff run --only
slack,electrical``.

====  ======  ==================================  ===========  =========  ========  ==========  ==============
Run   Queues  Change                              Setup (ps)   Hold (ps)  Skew      Router DRC  Result
====  ======  ==================================  ===========  =========  ========  ==========  ==============
F1    8       corrected RTL                       +22.9        +10.5      76.3 ps   0           skew fails
F1    16      corrected RTL                       +33.6 (SO)   +9.4 (SO)  52.7 ps   0           port buffers
F2    8       SRAM climb stops below a gate       +5.8         +9.0       42.8 ps   0           rule 7a fails
F3    8       clock nets rerouted beside a trunk  +23.1 (SO)   +8.5 (SO)  42.7 ps   0           pass
F4    8       port nets kept as buffered          +24.9 (SO)   +6.4 (SO)  43.2 ps   0           pass
F4    16      port nets kept as buffered          +13.0 (SO)   +5.4 (SO)  57.3 ps   0           pass
====  ======  ==================================  ===========  =========  ========  ==========  ==============

(SO) marks the sign-off's figures, skew is the flow's slow-corner figure for ``core_clk``, and global routing had no
overflow in any trial.

**F1, core skew at qarb.** The clock tree report failed both modes at the slow corner::

    func   slow    core_clk      14246      323.7    380    76.3     60  FAIL

Every late sink sat behind queue 6's clock gate (628 sinks more than 55 ps after the earliest). The gate's output net
carried 27 um of wire and two loads, the subtree's BUFx16f root and the BUFx12f of queue 6's state bank, and the
ICGx1 reached its root at 205 ps where the other queues' gates reached theirs at 165 ps. The tree builder had given
queue 6 a flat subtree, so the SRAM planning step, which climbs one net at a time towards the root while an SRAM
arrives later than planned, went from the subtree's root net onto the gate's output. That delayed every register of
the queue, and with them the median that sets the SRAM's own plan, so the step never saw the harm. The routed repair's
reroute of the gate's nets made the skew worse (65.8 to 76.3 ps). The climb now stops at the net below a gate's
output: the skew fell to 42.8 ps, and ``qarb16``'s tree, where no SRAM had climbed that far, came out unchanged.

**F1, port buffers at qarb16.** The sign-off's electrical group failed on ``port_buffers``: cmd_data bits 4, 5, 8 and 9
met logic with no buffer between. The placement's setup repair had already rebuffered bits 4, 8, 9 and 20, and the
later repairs touched more. The nets from every functional port to its buffer are now marked do-not-touch as soon as
the buffers are made, and no repair adds a load there.

**F2, rule 7a at qarb.** One trunk, the root net of an inferred gate's subtree in the east column, kept a 0.88 um jog
on M5 at its BUFx16f root through six rounds that rerouted signal nets up to 9 um around it::

    rule7_report: FAIL 7a_trunk: ... 1 faults {clknet_0__016598_ has 0.876 um on M5}

The double-spaced M6 tracks beside its pin were held by five other gates' trunks. From the second time a trunk is
found off its layers, the clock nets of the cells beside it are now routed again with it, and the jog went in that
round (F3).

Release run
-----------

The release run was started in a fresh clone of commit ``3403c28`` with ``build/`` linked to an empty folder, by
``make signoff THREADS=8``, stopped after six minutes and started again with ``--record`` added. It synthesized and laid out both levels side by side from nothing; their final DEFs equal
those of trial F4 (MD5 ``6c9a2427...`` for ``qarb`` and ``b5bda827...`` for ``qarb16``), so the layout is repeatable
at eight threads. Every own check of both levels passed there but ``bench-wait-bad``, whose late-doorbell patch no
longer applied to the corrected queue; it was made again (commit ``eb329bb``) and passed at both levels. The first
invocation asked for ``--release --record`` together, which the sign-off refuses (``CI and releases compare figures
with the record; write it in a run of your own``), so the whole runs were started by hand in the clone, one at a
time, on the build that the first invocation had made; the stamps showed no layout input changed.

``qarb``'s first whole run in release mode (commit ``eb329bb``) failed the design check on the bench's fourteen runs
(``fail bench/runs: 14 runs (at most 12)``) and was stopped. The next, at commit ``ffc55e9`` with the cases folded
into twelve runs, passed every group but the record::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 480, recorded as 476 (within 0.02)

The four new endpoints are those of the synchronizer that carries the core's port hold, so the exceptions group was
run again with ``--record`` (commit ``5aa76f3``), and ``qarb`` was signed off again in release mode at that commit::

    PASS  mutants      2 of 2 items passed, 1778 s
    PASS  ir           2 of 2 items passed, 1833 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qarb: 30 passed; not applicable: frozen, antenna, levels, faults

``qarb16``'s record had to be renewed before a release run, because its setup slack moved from +32.3 to +13.0 ps,
more than 2% of the period, and its excepted endpoints rose by the same four. Its whole sign-off was run once with
``--record``, outside release mode, at commit ``527bc4c`` on the same layout, and passed::

    PASS  mutants      2 of 2 items passed
            note: survivor 99 (control): rtl/qarb_queue.sv:134: '!read_issued' stuck at 0, in the logic of g_queue[14].u_queue.bypass
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS qarb16: 29 passed; not applicable: frozen, antenna, levels, faults, record

It caught 28 of 30 mutants and 19 of 20 in control logic. Survivors 22 (the head kind mutant that a proof already
covers) and 32 (the decode mutant) are known; control survivor 99, the bypass of queue 14 with its read-issued term
stuck at 0, is new and needs a better test, which was not written in this release. ``qarb16``'s run in release mode
against the renewed record was not made, so it is not signed off in release 1.5.

The report of that run was not kept, so the mean clock arrivals and the drop on each rail that the integration notes
give for ``qarb16`` were read from its clocks, power and ir groups, run again with ``--only`` at commit ``d62cc73`` on
the layout rebuilt from empty with the same final DEF (MD5 ``b5bda827...``). The power came out at 144.177 mW, the
figure that the run at ``527bc4c`` recorded::

    PASS  power        4 of 4 items passed, 774 s
    PASS  ir           2 of 2 items passed, 1050 s
    PASS  clocks       16 of 16 items passed, 1296 s
    figures: power_mw=144.18

    drop/VDD  1.8263 % (at most 3), 12.8 mV at g_queue[2].u_queue.u_state_bank.u_ram (6.908, 19.104)
    drop/VSS  1.3877 % (at most 3), 9.71 mV at g_queue[4].u_queue.u_state_bank.u_ram (38.78, 18.72)
    port_skew/func/SS/core_clk  0.016591 ns (at most 0.04545), ... mean 0.2961; 0 of 621 port registers over

=====================  ===============  ===============  ===============  ===============
Figure                 ``qarb`` 1.4     ``qarb`` 1.5     ``qarb16`` 1.4   ``qarb16`` 1.5
=====================  ===============  ===============  ===============  ===============
Synthesized cells      56,319           55,934           89,523           89,857 (flow)
Setup slack, func      +35.8 ps         +24.9 ps         +25.2 ps         +13.0 ps
Hold slack             +10.5 ps         +6.4 ps          +9.3 ps          +5.4 ps
Core skew, slow        43.7 ps          43.2 ps          54.0 ps          57.3 ps
Core insertion, slow   273.6 ps         291.4 ps         314.0 ps         348.0 ps
Hold buffers           2,769            2,883            not read         4,943
Workload power         116.0 mW (est.)  115.8 mW (est.)  144.3 mW (est.)  144.2 mW (est.)
=====================  ===============  ===============  ===============  ===============

The 1.4 columns are the ECO databases of release 1.4's release run.

What was not run
----------------

- The sign-off's equivalence row of ``qarb16_eco1`` (a ``tool:`` row) was not tried again. The sign-off command is
  still version 1.6d, which gave the same four undecided registers in seven runs, and the configuration is no longer
  built.
- The read pointer clear in the last core cycle of the overlap window, above, was seen on an idle block only.
