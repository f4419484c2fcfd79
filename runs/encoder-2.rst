encoder-2: encoder outline from the cell areas
==============================================

The first encoder run (encoder-1) used an outline of 108.0 x 136.08 um, sized
from the synthesis report's area of 4,937.5 um2 at 55%. That figure counts the
two weight macros by their Liberty area, so the macros were counted twice and
the encoder started at 36% instead of 55%::

    cells 13288
    area 4937.527
        2     3034.822   fakeram7_64x256

Summed from the LEF sizes, the cells take 1,902.7 um2 and the macros
3,112.2 um2, which gives a core of 9,118 um2 at 55%. At the height of a bank
(482 core rows) that is 70.092 um wide. The two macros no longer fit side by
side with a channel, so they are stacked in the north-east corner with their
pins facing west. ``flow/scripts/size_floorplan.py`` now does this sum.

=================  ==============  ==============
Figure             encoder-1       encoder-2
=================  ==============  ==============
Die, um            108.0 x 136.08  70.092 x 130.68
Start utilization  36.0%           55.0%
Placed area, um2   5,369           5,347
WNS, ps            +60.1           +41.1
Overflow           0               6
Tightest route     86%             110%
=================  ==============  ==============

The tightest spot (110% of what detailed routing can fill, 1.4% of the die
above 100%) lies in the lanes west of the macro column. That is within what
the router clears, but it must be watched once the clock tree and hold buffers
are in.
