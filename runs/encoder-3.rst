encoder-3: the weight macros' seam
==================================

At eight channels a cycle the encoder's first netlist had 18,702 cells, and
``size_floorplan.py`` gave 81.432 x 130.68 um at 55%. The two weight macros
were stacked at the north-east corner as before, the lower one right under
the upper one on the M4 track grid. The run went through the clock tree and
global routing cleanly, but detailed routing ended with three markers, all at
the pin edge of the seam between the macros::

    violation type: Short
        srcs: net:_03690_ inst:u_weights.u_sram0.u_macro
        bbox = (48.1820, 83.6160) - (48.2270, 83.6400) on Layer M4
    [WARNING DRT-9910] 3 violations are left after 6 rounds; this layout does not close.

The macros abutted at y = 83.568 um. The wire to a pin near the lower
macro's top edge had no room to leave the pin without coming within spacing
of the upper macro's M4 and its VSS bar, and the router could not move it. We
now place the lower macro 2 um below the upper one, as wide as the SRAM
grid's halo, so that the pins next to the seam have room.

The netlist changed next (the weight selection was rewritten), so the final
encoder (encoder-5) came from a new synthesis of 18,311 cells, at 81.0 um.

=================  ==============  ==============  ==============
Figure             encoder-3       encoder-4       encoder-5
=================  ==============  ==============  ==============
Cells (netlist)    18,702          18,702          18,311
Die, um            81.432 x 130.7  81.432 x 130.7  81.0 x 130.7
Macro gap          0               2 um            2 um
Tree skew          1.8 ps          2.5 ps          2.4 ps
Global route       4 edges over    4 edges over    1 edge over
Router markers     3               0               0
Routed WNS, SS     n/a             +17.3 ps        +15.0 ps
Routed hold, FF    n/a             +10.4 ps        +9.1 ps
=================  ==============  ==============  ==============

Global routing keeps a quarter of every layer's tracks in reserve. The edges
counted above exceeded that adjusted capacity by one track each, and all had
tracks free. Routed slacks are the ECO step's, with extracted parasitics.
