Timing model check
==================

``qarb`` is handed over with an extracted Liberty model for each corner, ``qarb_slow.lib`` and ``qarb_fast.lib``, which ``make views`` writes from the routed block. This record holds those models against the block's own timing on the same layout, the same parasitics and the same derates. The layout is run B11 in ``build/flow``, built by the flow at commit ``3a7f3fe`` and rebuilt unchanged at ``ca147a7``, and the models are the ones in ``build/flow/views`` that its ``make views`` wrote. Both corners pass within the 2 ps tolerance, with a largest difference of 0.6 ps.

Running the check
-----------------

Run ``make model-check`` after ``make views``. The target reads the views and the final layout as they are and never rebuilds them. For each corner it times the block in two sessions (functional and shift mode), then times the model in a third session and prints the table. Every session loads one corner only. ``MODEL_VIEWS`` names another folder of models, and ``MODEL_CHECK_DIR`` the folder for logs and results. On two threads the whole check takes about a minute.

The ports under test are ``cmd_valid``, ``cmd_data[0]``, ``cmd_data[63]``, ``cmd_ready``, ``doorbell_valid``, ``doorbell_data[0]``, ``doorbell_ready``, ``retire_valid``, ``retire_token[0]``, ``retire_ready``, ``gfx_valid``, ``gfx_data[0]``, ``gfx_data[255]``, ``gfx_ready``, ``cmp_valid``, ``cmp_data[0]`` and ``cmp_ready`` in functional mode, and ``scan_in[0]``, ``scan_in[15]``, ``scan_out[0]``, ``scan_out[15]`` and ``scan_en`` in shift mode.

How the figures are made
------------------------

On the block side, the routed database is timed with ``final/qarb.spef``, the mode's constraints and their 5% derates, with clocks propagated as in sign-off. Both corners read the same SPEF, because the kit has one set of extraction rules. The constraints are read without their ``set_driving_cell`` lines, as the model was written, so every port sees a zero input slew. Outputs carry the constraints' 5 fF load. The figure of an input is its worst requirement against the clock port's edge over every register that it reaches, for a rising and a falling port. A setup figure is the data delay from the port to the register, less the capture clock pin's latency, plus the register's setup time. A hold figure is the latency plus the hold time, less the data delay. The figure of an output is the arrival at the port after the clock port's edge, latest (late) and earliest (early), over every path that a register launches.

For example, the setup figure of a rising ``cmd_valid`` at the slow corner comes from these lines of the block's report::

     560.000  646.064 ^ input external delay
       0.035  971.404 v u_command_fifo.write_ready$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       0.658 1320.966 ^ u_command_fifo.write_ready$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -16.492 1266.474   library setup time

that is 325.340 ps of data, less 70.966 ps of clock latency after the 1250 ps edge, plus 16.492 ps of setup, or 270.866 ps. The model's table holds 270.87 ps at zero slew on both pins.

On the model side, the model is loaded alone in a one-instance wrapper with the same ports, ideal wires and propagated clocks, and timed as a top would time it. The input slew is zero, which is the first row of the model's tables, and the outputs carry the same 5 fF load, at which the timer interpolates in the model's tables. Each output pin of the model carries the capacitance of the block's own port wire (0.25 to 0.50 fF on the ports under test, 0.2884 fF on ``cmd_ready``, as in the block), which the timer adds to the 5 fF just as the block adds its wire. The model is timed twice, as written and under the block's design derates (early 0.95, late 1.05), and the check judges the second. The reason is given under Derates below.

Tolerance
---------

A difference above 2 ps in any arc fails the check, and so does a port or arc that one side has and the other lacks, an unreadable result line or an unparsed report line. The largest difference seen on this layout is 0.6 ps, which comes from interpolating the model's tables in load. A clock-port driver counted into the model would move every clock-to-output by 4.6 to 17.7 ps, and a lost or doubled 5% derate would move them by 5.8 to 26.3 ps, so 2 ps catches both on every output. It also catches a driver on all but 8 of the 88 input arcs. Those 8 are setup arcs on ``fabric_clk`` at the fast corner, where the data and clock drivers nearly cancel (1.2 to 1.9 ps).

Results
-------

Each figure is given for a rising and a falling port as rise / fall. The model's figures are those under the block's derates, and the difference is the larger of the two, model less block. ``scan_en`` is held constant by case analysis in both modes, so neither the block nor the model has an arc on it, which the check requires.

Slow corner (SS, 0.63 V, 100 C):

====================  ==========  =====  =============  =============  ==========
Port                  Clock       Arc    Model (ps)     Block (ps)     Diff. (ps)
====================  ==========  =====  =============  =============  ==========
``cmd_valid``         fabric_clk  setup  270.9 / 267.3  270.9 / 267.3  0.0
``cmd_valid``         fabric_clk  hold   -0.6 / -13.9   -0.6 / -13.9   0.0
``cmd_data[0]``       fabric_clk  setup  50.7 / 49.7    50.7 / 49.7    0.0
``cmd_data[0]``       fabric_clk  hold   13.9 / 31.7    13.9 / 31.7    0.0
``cmd_data[63]``      fabric_clk  setup  42.5 / 43.5    42.5 / 43.5    0.0
``cmd_data[63]``      fabric_clk  hold   7.4 / 22.1     7.4 / 22.1     0.0
``cmd_ready``         fabric_clk  late   255.2 / 254.8  255.2 / 254.7  +0.1
``cmd_ready``         fabric_clk  early  215.5 / 215.1  215.7 / 215.2  -0.2
``doorbell_valid``    fabric_clk  setup  250.8 / 245.6  250.8 / 245.5  0.0
``doorbell_valid``    fabric_clk  hold   11.5 / 26.8    11.5 / 26.8    0.0
``doorbell_data[0]``  fabric_clk  setup  50.2 / 50.7    50.2 / 50.7    0.0
``doorbell_data[0]``  fabric_clk  hold   0.2 / 16.1     0.2 / 16.0     0.0
``doorbell_ready``    fabric_clk  late   237.7 / 234.5  237.7 / 234.4  +0.1
``doorbell_ready``    fabric_clk  early  202.6 / 199.8  202.8 / 199.9  -0.2
``retire_valid``      core_clk    setup  58.6 / 57.9    58.6 / 57.9    0.0
``retire_valid``      core_clk    hold   71.7 / 86.5    71.7 / 86.5    0.0
``retire_token[0]``   core_clk    setup  7.1 / 7.5      7.1 / 7.5      0.0
``retire_token[0]``   core_clk    hold   62.5 / 78.3    62.5 / 78.3    0.0
``retire_ready``      core_clk    late   342.1 / 338.5  342.0 / 338.2  +0.3
``retire_ready``      core_clk    early  292.5 / 289.5  292.7 / 289.5  -0.2
``gfx_valid``         core_clk    late   513.3 / 513.9  512.9 / 513.8  +0.4
``gfx_valid``         core_clk    early  353.2 / 347.2  353.5 / 347.5  -0.3
``gfx_data[0]``       core_clk    late   345.9 / 340.9  345.8 / 340.6  +0.3
``gfx_data[0]``       core_clk    early  296.6 / 292.2  296.8 / 292.2  -0.2
``gfx_data[255]``     core_clk    late   338.5 / 334.2  338.4 / 333.9  +0.3
``gfx_data[255]``     core_clk    early  288.9 / 285.6  289.2 / 285.6  -0.2
``gfx_ready``         core_clk    setup  168.0 / 171.9  168.0 / 171.9  0.0
``gfx_ready``         core_clk    hold   133.5 / 115.6  133.1 / 115.2  +0.4
``cmp_valid``         core_clk    late   560.3 / 564.3  559.9 / 563.7  +0.6
``cmp_valid``         core_clk    early  397.4 / 399.5  397.5 / 399.8  -0.3
``cmp_data[0]``       core_clk    late   399.9 / 394.7  399.8 / 394.5  +0.1
``cmp_data[0]``       core_clk    early  346.7 / 342.1  347.0 / 342.1  -0.3
``cmp_ready``         core_clk    setup  198.6 / 199.1  198.6 / 199.1  0.0
``cmp_ready``         core_clk    hold   70.7 / 77.3    70.7 / 77.3    0.0
``scan_in[0]``        core_clk    setup  -55.2 / -46.3  -55.2 / -46.3  0.0
``scan_in[0]``        core_clk    hold   117.9 / 117.8  117.9 / 117.8  0.0
``scan_in[15]``       fabric_clk  setup  13.6 / 8.4     13.6 / 8.4     0.0
``scan_in[15]``       fabric_clk  hold   25.1 / 37.5    25.0 / 37.5    0.0
``scan_out[0]``       core_clk    late   347.8 / 348.1  347.7 / 347.7  +0.4
``scan_out[0]``       core_clk    early  296.4 / 296.6  296.6 / 296.6  -0.2
``scan_out[15]``      fabric_clk  late   278.7 / 279.2  278.7 / 278.9  +0.3
``scan_out[15]``      fabric_clk  early  240.6 / 240.4  240.8 / 240.5  -0.2
``scan_en``                       none   no arc         no arc         0.0
====================  ==========  =====  =============  =============  ==========

Fast corner (FF, 0.77 V, 0 C):

====================  ==========  =====  =============  =============  ==========
Port                  Clock       Arc    Model (ps)     Block (ps)     Diff. (ps)
====================  ==========  =====  =============  =============  ==========
``cmd_valid``         fabric_clk  setup  143.2 / 141.6  143.2 / 141.6  0.0
``cmd_valid``         fabric_clk  hold   6.9 / 0.7      6.8 / 0.7      0.0
``cmd_data[0]``       fabric_clk  setup  20.6 / 20.6    20.6 / 20.6    0.0
``cmd_data[0]``       fabric_clk  hold   14.3 / 26.3    14.3 / 26.3    0.0
``cmd_data[63]``      fabric_clk  setup  17.4 / 17.3    17.4 / 17.3    0.0
``cmd_data[63]``      fabric_clk  hold   10.8 / 22.3    10.8 / 22.3    0.0
``cmd_ready``         fabric_clk  late   139.9 / 139.5  139.9 / 139.4  +0.2
``cmd_ready``         fabric_clk  early  119.1 / 118.5  119.1 / 118.5  0.0
``doorbell_valid``    fabric_clk  setup  129.4 / 125.5  129.4 / 125.5  0.0
``doorbell_valid``    fabric_clk  hold   12.3 / 24.1    12.3 / 24.1    0.0
``doorbell_data[0]``  fabric_clk  setup  21.8 / 22.0    21.7 / 22.0    0.0
``doorbell_data[0]``  fabric_clk  hold   7.5 / 19.4     7.5 / 19.3     0.0
``doorbell_ready``    fabric_clk  late   130.2 / 130.0  130.1 / 129.9  +0.1
``doorbell_ready``    fabric_clk  early  111.9 / 111.7  112.0 / 111.7  -0.1
``retire_valid``      core_clk    setup  40.2 / 36.3    40.2 / 36.3    0.0
``retire_valid``      core_clk    hold   38.9 / 48.2    38.9 / 48.2    0.0
``retire_token[0]``   core_clk    setup  11.2 / 5.7     11.2 / 5.7     0.0
``retire_token[0]``   core_clk    hold   33.7 / 46.1    33.7 / 46.1    0.0
``retire_ready``      core_clk    late   198.7 / 199.2  198.6 / 199.0  +0.3
``retire_ready``      core_clk    early  171.3 / 171.8  171.4 / 171.8  -0.1
``gfx_valid``         core_clk    late   312.9 / 324.7  312.4 / 324.2  +0.6
``gfx_valid``         core_clk    early  198.5 / 199.6  198.6 / 199.6  -0.1
``gfx_data[0]``       core_clk    late   196.0 / 196.5  195.9 / 196.3  +0.2
``gfx_data[0]``       core_clk    early  169.4 / 169.9  169.5 / 169.9  -0.1
``gfx_data[255]``     core_clk    late   192.5 / 193.0  192.4 / 192.8  +0.2
``gfx_data[255]``     core_clk    early  166.1 / 166.7  166.2 / 166.7  -0.1
``gfx_ready``         core_clk    setup  80.1 / 82.3    80.1 / 82.3    0.0
``gfx_ready``         core_clk    hold   88.2 / 78.5    88.1 / 78.4    +0.1
``cmp_valid``         core_clk    late   336.0 / 352.1  335.4 / 351.5  +0.5
``cmp_valid``         core_clk    early  237.1 / 242.9  237.1 / 243.1  -0.2
``cmp_data[0]``       core_clk    late   225.5 / 222.6  225.3 / 222.5  +0.1
``cmp_data[0]``       core_clk    early  196.9 / 194.4  197.0 / 194.4  -0.1
``cmp_ready``         core_clk    setup  113.5 / 105.7  113.5 / 105.7  0.0
``cmp_ready``         core_clk    hold   50.3 / 61.0    50.3 / 60.9    0.0
``scan_in[0]``        core_clk    setup  -41.1 / -40.8  -41.1 / -40.8  0.0
``scan_in[0]``        core_clk    hold   75.5 / 82.3    75.5 / 82.3    0.0
``scan_in[15]``       fabric_clk  setup  1.3 / 1.1      1.3 / 1.1      0.0
``scan_in[15]``       fabric_clk  hold   19.6 / 27.2    19.6 / 27.2    0.0
``scan_out[0]``       core_clk    late   199.8 / 199.6  199.7 / 199.3  +0.3
``scan_out[0]``       core_clk    early  172.0 / 171.6  172.1 / 171.6  -0.1
``scan_out[15]``      fabric_clk  late   156.8 / 158.0  156.8 / 157.9  +0.2
``scan_out[15]``      fabric_clk  early  136.4 / 136.9  136.5 / 136.9  -0.1
``scan_en``                       none   no arc         no arc         0.0
====================  ==========  =====  =============  =============  ==========

Clock latency in the model
--------------------------

The clock trees are folded into the arcs. Every setup and hold arc counts from the clock port, with the capture register's clock latency inside it (70.966 ps in the ``cmd_valid`` example above), and every clock-to-output arc includes the launch latency (85.0 ps of the 255.2 ps late ``cmd_ready`` figure at the slow corner). The model has no ``clock_latency`` attribute and no ideal clock. Each clock pin carries ``min_clock_tree_path`` and ``max_clock_tree_path`` tables against clock slew, which equal the block's least and greatest network latency over every clock sink, SRAM clock pins included, without derates:

==========  ======  =====================  ===============================
Clock       Corner  Model, min / max at    Block without derates,
                    zero slew (ps)         min / max (ps)
==========  ======  =====================  ===============================
core_clk    slow    172.13 / 222.67        172.132 / 222.668
fabric_clk  slow    74.28 / 83.02          74.283 / 83.023
core_clk    fast    103.41 / 134.75        103.410 / 134.752
fabric_clk  fast    46.28 / 51.99          46.285 / 51.989
==========  ======  =====================  ===============================

A top that times with propagated clocks uses the arcs as written. With ideal clocks the timer moves the block's clock pin earlier by these tables (74.28 ps for the setup capture and 83.02 ps for hold at ``fabric_clk`` in the slow wrapper), so that the block's registers stand at the ideal edge.

Each view was written in a session with one corner, so the fast view does not carry the slow corner's clock-to-output, as a session with both corners loaded would make it. The fast model's late ``cmd_ready`` figure is the fast block's 139.9 ps, against 255.2 ps at the slow corner.

Derates
-------

The model holds its two kinds of arc at different derates. Its setup and hold arcs carry the block's 5% derates, while its clock-to-output arcs and clock tree tables are the block's delays without derates. Writing the slow model again at three design derates shows it:

==========================  ======================  ==========================  =====================
Design derates when         ``cmd_valid`` setup     ``cmd_ready`` late rise,    ``core_clk`` max
written                     rise, zero slews (ps)   first entry (ps)            clock tree path (ps)
==========================  ======================  ==========================  =====================
none                        251.64                  228.99                      222.67
0.95 / 1.05 (the views')    270.87                  228.99                      222.67
0.80 / 1.20                 328.55                  228.99                      222.67
==========================  ======================  ==========================  =====================

This suits a top that derates the block's instance as it derates any cell. A design derate scales a cell's delay arcs and leaves its timing checks alone, so such a top gets the block's own figures for both kinds of arc. Sign-off's constraint check requires 5% early and late derates on cells and nets, so a top that passes it applies them. Read as written, without derates, the model's clock-to-output arcs are 5% off the block's, by 5.8 to 26.3 ps, with late figures too early and early figures too late:

=================  ==========  ==========  ===========  ==========  ==================
Port (slow)        Arc         As written  Under 5%     Block       Block without
                                           derates                  derates
=================  ==========  ==========  ===========  ==========  ==================
``cmd_ready``      late rise   243.1       255.2        255.2       243.0
``cmd_ready``      early rise  226.8       215.5        215.7       227.0
``gfx_valid``      late rise   488.9       513.3        512.9       488.5
``cmp_valid``      late fall   537.4       564.3        563.7       536.9
``scan_out[0]``    early rise  312.0       296.4        296.6       312.2
=================  ==========  ==========  ===========  ==========  ==================

No change to the model script is proposed. The hand-off must state that the top applies its design derates to this block's instance, as to any cell, and puts no ``-cell_check`` derate on it, because the checks already carry the block's. A top that left the block out of its derates would read the outputs 5% optimistic, by up to 26 ps late and 21 ps early at the slow corner. If integration wants a model that needs no derate, the model script could scale the clock-to-output tables by 1.05 (late) and 0.95 (early) after writing them. That is exact here, because every cell and net on those paths carries the same 5% and a derate does not change slews (the block's late ``cmd_ready`` figure, 255.197 ps, is 1.05 times its 243.044 ps without derates), but the top would then need a derate of 1.0 on the block's instance, which sign-off counts as an instance derate under 5% and asks a reason for.

Driving cells
-------------

No port driver is counted into any arc. The model equals the block timed without drivers, and differs from the block timed with the constraints' drivers (``BUFx2_ASAP7_75t_L`` on inputs, ``BUFx4_ASAP7_75t_L`` on the clocks) by 1.2 to 29.4 ps on inputs and 4.6 to 17.7 ps on outputs:

===================  ==========  ===========  ===============  ===============
Port (slow)          Arc         Model (ps)   Block without    Block with
                                              drivers (ps)     drivers (ps)
===================  ==========  ===========  ===============  ===============
``cmd_valid``        setup rise  270.9        270.9            267.6
``cmd_valid``        hold rise   -0.6         -0.6             6.3
``retire_token[0]``  setup rise  7.1          7.1              36.5
``gfx_ready``        hold rise   133.5        133.1            146.5
``cmd_ready``        late rise   255.2        255.2            267.0
``gfx_valid``        late rise   513.3        512.9            530.6
===================  ==========  ===========  ===============  ===============

The with-driver figures were taken in the same session after the drivers were set again and the SPEF read again, and they equal those of a fresh session that reads the constraints whole (267.624 ps for ``cmd_valid`` setup rise in both). The layout tool's model writer does not count drivers at all on this block. A slow model written with the drivers left in the constraints is the same file, byte for byte, as one written without them. The model script's removal of the drivers is therefore harmless here, and it still guards against a writer that counts them.

Failing case
------------

``make model-check-bad`` shifts the rising setup table of ``cmd_valid`` in the slow model by 20 ps (``tests/cases/bad_model.tcl``) and runs the check at the slow corner. It fails on that arc alone::

    bad_model: cmd_valid setup rise shifted by 20 ps over 8 table rows in build/h4/model_check/bad/qarb_slow.lib
    model_check: FAIL slow cmd_valid fabric_clk setup rise: model 290.9 ps, derated 290.9 ps, block 270.9 ps, difference +20.0 ps
    model_check: FAIL slow corner, 1 of 85 arcs
    model-check-bad: the check failed on the shifted arc as it must

By hand, the check also stopped on a model without the ``cmd_ready`` pin (``no port cmd_ready``), failed on a model without the hold arcs of ``cmd_valid`` (``cmd_valid fabric_clk hold rise is missing from the model``), and stopped on a block result line with a malformed number and on a missing block result file.

What was not checked
--------------------

- Only the 22 ports above were compared, out of 721 pins of the model. The reset inputs were left out. Their setup and hold arcs come from paths that the constraints bound by ``set_max_delay`` with ``set_false_path -hold``, which the model writer drops with a warning that the model may be too tight.
- Only zero input slew and the 5 fF output load were compared. Other table entries, the pins' capacitances and limits, and the ``min_pulse_width`` and ``minimum_period`` arcs were not.
- The clock tree tables were compared once, by hand, as given above. The check does not compare them.
- No typical-corner model is written, so none was checked. The models are written from the functional constraints only. The scan ports were compared with the block in shift mode, where their arcs are the same because none depends on the period.
- No compared arc passes through an SRAM. There is no path from the compared inputs into an SRAM pin and none from an SRAM output to the compared outputs. The SRAMs have only a typical view, derated by 10% at both corners, so any figure of this block through an SRAM path is an estimate. The greatest ``core_clk`` clock tree path ends at an SRAM clock pin, but it is wire and buffer delay only.
- No top was timed with the models, and no flat timing of a top was compared with them.
