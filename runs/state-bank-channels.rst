Detailed routing at the state bank pins
=======================================

The first detailed routes of the 8-queue design did not close. Each record below was a whole flow run from the floorplan at NUM_QUEUES = 8, eight threads.

First route, 8 um channels
--------------------------

Global routing had no overflow, but detailed routing stopped with 1,169 violations after five rounds::

    detailed route: 11,553 -> 2,710 -> 1,736 -> 1,591 -> 1,304 -> 965 -> 454 -> 1,249
    DRT-9910 1249 violations are left after 5 rounds

Of these, 1,107 were on M4 below y = 34 um, in the channels between facing state banks: spacing to the bank's M4 obstruction, end-of-line spacing and shorts at the pins. Each ``fakeregfile_128x64`` has about 210 signal pins at a 0.144 um pitch on its channel edge, so a facing pair sends over 400 wires into the channel, which must carry them north on M3, M5 and M7. In an 8 um channel that is about 90% of the vertical tracks. The channel was widened to 14 um, about half of the tracks.

14 um channels
--------------

The route then ended with 807 violations, 783 of them on M4 and all in one channel, between queues 4 and 5. A soft placement keep-out 1.5 um wide along every bank's pin edge changed nothing (804 left) and was removed. A zoomed picture of queue 4's pin column showed the router climbing from every pin straight to M5, where the stubs of neighbouring pins and the macro's M4 supply bars collided, while in the other channels the pins left on M4 first. The banks stood on the manufacturing grid only, and for queues 4 and 5 an M5 track (offset 0.012 um, pitch 0.048 um) ran through the middle of the 24 nm pin column.

The macro placement script now moves each state bank by at most 24 nm so that its pin column lies midway between two M5 tracks.

Result
------

==========================  ==============  ==============  ==============
Run                         8 um channels   14 um channels  14 um, aligned
==========================  ==============  ==============  ==============
Router violations at end    1,169           807             0
Global route overflow       0               0               0
Setup at global route (ps)  +30.1           +7.9            +40.8
==========================  ==============  ==============  ==============

The state bank channels and the pin alignment are part of the floorplan from this run on.
