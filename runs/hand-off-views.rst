Hand-off views
==============

The block goes to chip integration as its GDS, a LEF abstract with the reserved tracks free, a Liberty timing model per corner, the netlist, the SPEF and an SDC per mode. All of them are written by ``make views`` from the final layout in ``build/flow/final``. This run checked the abstract and the SDC, made both fit for other tools, and committed the abstract and the two Liberty models. Every figure below comes from the signed-off layout in ``build/flow``, which the flow of commit ``3a7f3fe`` built and the clean run at ``ca147a7`` rebuilt unchanged.

Views
-----

=======================================  ==========================  =================================================
File                                     Written by                  Contents
=======================================  ==========================  =================================================
``qarb.lef``                             ``flow/views.tcl``          Abstract with pins and obstructions, the reserved
                                                                     M6 and M7 tracks left free
``qarb_slow.lib``                        ``flow/timing_model.tcl``   Timing model at the slow corner, from a session
                                                                     with only that corner loaded
``qarb_fast.lib``                        ``flow/timing_model.tcl``   Timing model at the fast corner
``qarb_func.sdc``                        ``flow/mode_views.tcl``     Functional mode constraints
``qarb_shift.sdc``                       ``flow/mode_views.tcl``     Scan shift mode constraints
``qarb.gds``, ``qarb.v``, ``qarb.spef``  copies of the final layout  Layout, netlist and parasitics
=======================================  ==========================  =================================================

The layout tool writes its own name and build into the first line of each file it writes. Each of the three scripts replaces that line with one that names the script and ``make views``, so the committed copies name no tool and stay equal to a fresh build.

Committed views
---------------

The abstract and both Liberty models are kept in ``views/``. After a change to the layout or to the view scripts, run ``make views`` and then ``make committed-views``, which copies the three files from ``build/flow/views`` and prints their first lines. The sign-off configuration has one ``[[rebuilt]]`` entry for each, so the sign-off fails when a committed view no longer matches the build (the LEF byte for byte, the Liberty within 1% or 0.5 ps).

The three scripts were run twice into a separate folder with the same environment as the views target, at two threads, and then once more by ``make views``. All three builds were byte-equal in every view, the SDC files and the model SDC files included. The Liberty bodies were also byte-equal to those of the earlier build of the same layout. The sign-off's rebuilt check on the committed files gave::

    PASS  rebuilt      3 of 3 items passed, 3 s
            pass views/qarb.lef: equals build/flow/views/qarb.lef
            pass views/qarb_slow.lib: 0 entries differ from build/flow/views/qarb_slow.lib
            pass views/qarb_fast.lib: 0 entries differ from build/flow/views/qarb_fast.lib

LEF abstract
------------

The abstract closes M1 to M5, M8 and M9 over the whole outline and replaces M6 and M7 with blocks between the reserved tracks. On both layers the pitch is 0.064 um and the minimum width and spacing are 0.032 um, so a block spans 0.16 um and stops 0.032 um short of the reserved track's wire. ``make lef-tracks`` reads the abstract (``views/qarb.lef`` unless ``ABSTRACT`` names another) and the final database, and checks the following:

- Every fourth M6 and M7 track, counted as the floorplan counts them, keeps the technology's spacing from every obstruction and pin shape over the whole outline.
- Every other M6 and M7 track lies under an obstruction over the whole outline.
- Every M6 and M7 shape of the final database (signal wires and vias, supply wires and via stacks, pins) lies under an obstruction.
- The pins equal the layout's ports in name, direction and shape, each signal pin is on the edge that the specification names, and the supply pins are on M9.

Any line of the abstract that the check does not understand stops it without a verdict. ``make lef-tracks-bad`` adds one 2 um obstruction over the reserved M7 track at x = 25.616 um, and the check fails on it::

    lef_tracks: FAIL M7_reserved: 987 of 988 reserved tracks free, 1 covered, 0 within spacing: obstruction over the track at 25.616
    lef_tracks: FAIL 1 checks
    lef-tracks-bad: the check failed as it must

Cause and fix
~~~~~~~~~~~~~

No block covered a reserved track, but the signed-off abstract still left none of them usable. The technology LEF asks 0.072 um of spacing next to any M6 or M7 shape wider than 0.032 um, and a router spaces a wire from an obstruction by the obstruction's own width unless the obstruction gives a ``DESIGNRULEWIDTH``. Each 0.16 um block therefore needed 0.072 um from a wire on the reserved track, against the 0.032 um that it leaves. ``flow/views.tcl`` now writes the M6 and M7 blocks with ``DESIGNRULEWIDTH 0.032``, the layers' minimum width. This matches what lies under the blocks. Every own shape within 0.072 um of a reserved track's wire is a 0.032 um signal wire or via at least 0.032 um away, and the supply grid's shapes, up to 0.054 um wide, stand at least 0.085 um away. OpenROAD's LEF reader reads the new abstract without a warning and gives all 1,613 M6 and M7 blocks a design rule width of 32 nm.

=====================================  ==========================  ==========================
Item                                   Before                      After
=====================================  ==========================  ==========================
Spacing a router keeps from a block    0.072 um                    0.032 um
M6 reserved tracks free                0 of 625                    625 of 625
M7 reserved tracks free                0 of 988                    988 of 988
``lef-tracks`` verdict                 FAIL (M6, M7 reserved)      PASS every check
=====================================  ==========================  ==========================

Tracks and shapes
~~~~~~~~~~~~~~~~~

=====  ======  ========  ====  =======  ===============  ==========  =================
Layer  Tracks  Reserved  Free  Covered  Others blocked   Own shapes  Under obstruction
=====  ======  ========  ====  =======  ===============  ==========  =================
M6     2,498   625       625   0        1,873 of 1,873   138,657     138,657
M7     3,952   988       988   0        2,964 of 2,964   71,245      71,245
=====  ======  ========  ====  =======  ===============  ==========  =================

Of the own shapes, 27,816 on each layer belong to the supply grid's wires and via stacks. No pin lies on M6 or M7.

Pins
~~~~

===============  ===========  =====  =============================================================
Edge             Signal pins  Layer  Ports
===============  ===========  =====  =============================================================
West             102          M4     ``cmd_*``, ``doorbell_*``, ``fabric_clk``, ``fabric_rst_n``
East             566          M4     ``gfx_*``, ``cmp_*``
South            53           M5     ``retire_*`` (east half), ``core_clk``, ``core_rst_n``,
                                     ``scan_*`` (west half)
===============  ===========  =====  =============================================================

The supply pins ``VDD`` and ``VSS`` each have 12 straps on M9, 1.6 um wide, and no shape on any other layer.

Constraints per mode
--------------------

Each SDC was read into a fresh OpenSTA session with the final netlist, both corners' Liberty and the SPEF, and its worst slack was compared with the project's constraints read in the same way. Each session read the libraries as the flow's corner views do, then the netlist, the SPEF for each corner and the SDC, with ``::clock_tree_built`` set to 1. Each was also read with only the fast corner loaded. No SDC sources a file or names a path of the build machine or a tool, and both read without an error or a warning.

Two faults were found. First, every ``set_driving_cell`` named the slow corner's library (``asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``), so a timer with only the fast corner loaded stopped at the first one::

    Error 115: qarb_func.sdc line 2306, library 'asap7sc7p5t_INVBUF_LVT_SS_nldm_211120' not found.

``flow/mode_views.tcl`` now drops that option, and the timer takes the cell from whichever corner it has read. With both corners loaded the slack did not change.

Second, the port budgets refer to a register at the mean clock arrival (``-reference_pin``), and the written SDC names the register that the layout tool picked. It read the constraints before the parasitics and so picked on unextracted wires, which moved the fast corner's slack away from the project's constraints. The script now reads the SPEF first. The timers still pick different registers near the mean (``u_compute_port.skid[1][225]`` against ``u_compute_port.skid[0][242]`` for ``core_clk`` in ``func``), but the slack now agrees within 0.03 ps. The Liberty models did not change when the same order was tried in ``flow/timing_model.tcl``, so that script keeps its order.

============================================  ==========  ==========  ==========  =========
Worst slack (ps)                              Setup slow  Hold slow   Setup fast  Hold fast
============================================  ==========  ==========  ==========  =========
``func``, project constraints                 +25.40      +25.75      +186.18     +8.05
``func``, written before the parasitics       +25.40      +25.75      +181.06     +8.51
``func``, written after the parasitics        +25.40      +25.75      +186.16     +8.02
``func``, written after, fast corner alone    not loaded  not loaded  +186.16     +8.02
``shift``, project constraints                +551.85     +25.75      +725.93     +8.05
``shift``, as signed off                      +551.85     +25.75      +725.93     +8.51
``shift``, written after the parasitics       +551.85     +25.75      +725.93     +8.02
``shift``, written after, fast corner alone   not loaded  not loaded  +725.93     +8.02
============================================  ==========  ==========  ==========  =========

These are OpenSTA's figures with both corners in one session, so they differ slightly from the sign-off's, which times one corner a session. Paths through the SRAMs rest on their typical-only views and are estimates.

Not checked
-----------

- No chip-level route was tried against the abstract. The effect of ``DESIGNRULEWIDTH`` rests on the LEF standard and on OpenROAD's LEF reader, and was not seen in a router.
- The signal pins on M4 and M5 lie inside the abstract's M4 and M5 obstructions, which cover the whole outline. Whether a chip's router reaches them through those obstructions was not tried.
- The timing models leave out path exceptions that name a ``-to`` or ``-through`` point (the synchronizers' maximum delays and the hold exceptions on them), so they can be tighter than the block. Their arcs were not compared with flat timing of the block.
- The views were rebuilt at two threads only. The Liberty bodies match the earlier build of the same layout, but no other thread count was tried.
