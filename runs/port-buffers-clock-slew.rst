Port buffers and clock-pin slew
===============================

The sign-off timing checks on the first full pass (run B6) passed setup and hold in both modes at every corner, and failed two items::

    fail port_buffers: 17 ports meet logic with no buffer or pad between: cmd_data[12], cmd_data[19], ...
    fail slew/func/TT: 76.183 ps (at most 60), u_decode.write_shadow[27]$_DFFE_PP_/CLK; 75 of 15044 pins over

Port buffers
------------

Nothing in the flow buffered the ports. The 704 ports that passed had a synthesis, hold or repair buffer at the pin by chance. The 17 that failed were ``cmd_data[3]`` to ``[9]``, ``[12]``, ``[19]``, ``[23]``, ``[33]``, ``cmd_valid``, ``doorbell_valid``, ``retire_valid``, ``gfx_ready``, ``cmp_ready`` and the output ``cmp_valid``. The placement stage now buffers every input and output before repair (131 and 583 buffers), leaving out the clocks and ``scan_en``, which has the stitch stage's tree. Repair may later put an inverter pair in place of a port buffer, which still counts as a repeater.

Clock-pin slew
--------------

All 75 slow pins sat on eight leaf nets among the context banks. Their fanout (19 to 40) and drivers (``BUFx8``, ``BUFx12f``) were ordinary, but each had 96 to 138 um of wire in a box of about 22 x 10 um, against 50 to 70 um for a typical leaf. Each had registers on both sides of a bank. Leaf nets stay on M2 to M5 under rule 7a and the bank blocks M1 to M4, so the route went down M5 to the bank's far end and back, a detour that the tree builder's estimate does not see. The tree stage now splits every leaf net that crosses a macro, giving the far side a copy of the leaf buffer fed from the same parent net. The first such run raised skew to 60.8 ps, because the SRAM clock buffers copied weak leaf buffers, so they are now always ``BUFx12f``.

======================================  ================  ================
Item                                    B6                B11
======================================  ================  ================
Ports without a buffer                  17                0
Worst clock-pin slew at typical         76.2 ps, 75 over  30.7 ps, 0 over
Leaf nets across a macro                40                0
Core insertion / skew, slow             260.8 / 46.6 ps   251.5 / 43.4 ps
Core insertion / skew, fast             154.7 / 31.0 ps   149.4 / 28.4 ps
Setup slow / hold fast (sign-off)       +42.9 / +3.4 ps   +31.7 / +7.6 ps
======================================  ================  ================

B11 was built from the RTL of commit 116dbe3 and B6 from the first RTL, so the two columns are different netlists. One B11 route left a wire loop on a ``scan_en`` buffer net that the router's own clean-up did not open. The route stage now reroutes every net that the wiring check flags.
