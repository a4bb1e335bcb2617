qarb16 reset path trial
=======================

The one open item of the derivative's whole sign-off on D6 (run D7) is the raw ``core_rst_n`` to the first stage of its synchronizer, 1.5 ps short at the slow corner (run record qarb16 clock skew and trunk layers). Its path is the input buffer (17.2 ps), an inverter (5.7 ps) and wire. The inverter is there because the first stage samples ``!reset_n``. This trial moved the inversion behind the second stage, which leaves the synchronizer's function and latency as they were and takes the inverter off the pin's path:

.. code-block:: text

   -        stage1 <= !reset_n;
   +        stage1 <= reset_n;
   ...
   -    assign reset_request = stage2;
   +    assign reset_request = !stage2;

The change was built on a scratch copy of commit ``62a2ff5``, at 16 queues (T1) and at 8 queues (T2), with the committed flow at eight threads. It was not committed. ``signoff run --only bench`` passed on the changed RTL at both sizes, 16 of 16 items each.

Results
-------

=====================================  ====================  ====================  ====================
Figure                                 D6 and D7             T1, 16 queues         T2, 8 queues
=====================================  ====================  ====================  ====================
Reset path, sign-off, slow             -1.5 ps               met                   not run
Setup, sign-off, slow                  -1.5 ps               +37.5 ps              not run
Hold, sign-off, least                  +5.2 ps               +3.3 ps               not run
Setup / hold, layout mode              +4.4 / +6.2 ps        +28.9 / +5.7 ps       +15.6 / +5.1 ps
Core skew, slow / fast                 55.5 / 50.0 ps        67.4 / 44.4 ps        50.7 / 33.5 ps
Core insertion, slow / fast            331.3 / 206.1 ps      301.9 / 187.2 ps      282.5 / 172.1 ps
Rule 7                                 pass                  not run               pass
Router violations                      0                     0                     0
Electrical rules, sign-off             pass                  3 of 13 items fail    not run
=====================================  ====================  ====================  ====================

The sign-off figures of T1 come from ``signoff run signoff/qarb16.toml --only slack,electrical``. Those of T2 are the flow's own, against +27.4 / +9.4 ps and a skew of 51.0 / 36.7 ps for release 1.1's layout from the same flow.

The change moves every placement at both sizes, since the placer starts from a different netlist, so T1 is a new layout and not D6 with one cell less. It fails three checks that D6 passes:

- The core skew at the slow corner is 67.4 ps. The earliest sinks are the clock pins of context banks 0 and 1 at 234.4 and 234.7 ps, 16 ps before the earliest register (250.3 ps), and the latest are the context store's port 0 stage 2 registers at 301.9 ps. The routed repair routes again only the subtrees of late gates, and one round took the skew from 81.9 to 67.4 ps.
- The input buffer of ``core_rst_n`` is gone by the clock tree stage, so the pin drives the first stage directly, and the sign-off's port buffer check fails on it and on ``cmd_data[5]``, ``cmd_data[7]`` and ``cmd_data[9]``. A repair step of the flow before the clock tree removed them, and which one was not traced further. In D6 and in T2 every port keeps its buffer.
- One pin misses the slew limit at the slow corner (368.7 ps at ``_146765_/A`` against 320 ps).

The make target stopped at the clock tree report, so T1 has no rule 7 report, views or whole sign-off run.

Outcome
-------

The inversion alone closes the reset path, but it also changes the 8-queue netlist, so ``qarb`` would need a whole sign-off at the new commit, and at 16 queues its new layout misses the skew and loses port buffers. The RTL is left as frozen. Before a change of this kind is taken, the flow needs two fixes that T1 shows: the routed repair must also treat early SRAM clock pins, not only late gates, and the flow's repair steps must keep the port buffers.

Constraint trial (T3)
---------------------

The constraints give the reset pins the 560 ps input delay of every other functional input, counted from the mean clock arrival, beside the one-period bound (``set_max_delay 909 -ignore_clock_latency``) from each pin to its synchronizer's first stage. The specification gives the reset pins no budget: the integration notes say that they may be asserted and released at any time, and list no budget for them (ailanthus-qarb integration notes, sections Resets and Port budgets). The bound's own reason is the wire inside the block. T3 took the two ``set_input_delay`` pairs of the reset pins out of the functional mode, in a scratch copy of this commit, and kept the bound and the hold false path. ``signoff run signoff/qarb16.toml --only sdc,constrained,slack`` on D6 then gave:

- ``sdc``: 23 of 23 items passed, so the sign-off holds the reset pins to no port budget of the limits.
- ``constrained``: 19 of 19 items passed, with the note that both reset pins are timed by the maximum delay alone, as in D7.
- ``slack``: 36 of 37 items passed. The one failure is the pending row, which no longer matches a failing path. Setup slack is +19.5 ps (a path between registers) and hold slack +5.2 ps, as in D7.

The same change cannot yet be built. In a scratch copy of commit ``12c19b0``, ``make final`` stopped at the floorplan stage of both levels, where the flow reads its constraints strictly (``check_setup``): it found the two reset pins without an input delay, and the first stages of their synchronizers as endpoints that no clocked path reaches, since a bound from an unclocked pin alone does not count there. The flow's check would have to accept an input that only a maximum delay bounds, and name those two pins, before the change can be taken.

It was not committed, because the same constraints serve ``qarb``, which would then need its whole sign-off again (its layout's own least setup slack was on the same path in release 1.1), because the flow's check stops on it, and because the closure of the derivative is a later step that signs both levels off again.
