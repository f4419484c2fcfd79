bank-2: clock tree of the bank, SRAM clock pins
===============================================

The bank's first clock trees were built from the root gate, placed on the row
above ``core_clk``, with a skew limit of 30 ps. The tree builder was tried in
three ways for the six SRAM clock pins. Each run started from the same placed
database, and its figures are from the step's own report with placement wire
estimates.

Hung on the nearest leaf net
----------------------------

First we held the SRAM clock pins off the tree and, once it stood, put each
on the leaf net of the register nearest to it. The leaf buffers then drove
their registers and an SRAM 22 to 58 um away, and the wire to the SRAM took
70 ps. Hold into every feature macro failed, and hold repair stopped at its
buffer limit::

    69.7  201.4 ^ g_feature[2].u_feature.u_feature.u_macro/clk (fakeram_256x128)
    -42.7   slack (VIOLATED)
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3618 buffers

Of the 200 worst hold ends, 175 were SRAM data and address inputs.

A buffer of its own
-------------------

Next each SRAM got a copy of the nearest leaf buffer beside its clock pin,
fed from the same net as that leaf. The feed wire from the level above was
long, and the SRAM pins came 50 ps after the registers::

    288.6 source latency g_feature[0].u_feature.u_feature.u_macro/clk ^
   -203.2 target latency rsp_data[26]$_SDFFE_PP0P_/CLK ^
     97.5 setup skew

Left to the tree builder
------------------------

Last we left the SRAM clock pins connected. The tree builder took them as
sinks of the register tree and gave each a leaf buffer of its own (BUFx16f
or BUFx24), balanced with the register leaves. The stock builder is known to
put SRAMs on a tree of their own, clocked well before the registers. This
one did not, so the flow keeps it.

=========================  ============  ==============  ==============
Figure                     Leaf net      Own buffer      Tree builder
=========================  ============  ==============  ==============
Reported skew, SS          173.3 ps      97.5 ps         63.4 ps
Hold buffers               3,618 (cap)   1,206           544
Worst hold, FF             -42.7 ps      +10.0 ps        +10.0 ps
Worst setup, SS            +11.8 ps      +30.3 ps        -2.3 ps
=========================  ============  ==============  ==============

The reported skew counts the 30 ps of setup uncertainty and the 5% derates on
both sides. On the final layout the registers and SRAM pins spread over
13.0 ps at SS, the SRAM pins lying 1.9 to 5.1 ps ahead of the registers' mean
(``doc/floorplan.rst``, Clock tree).

The -2.3 ps of the last tree is the path from ``scan_en`` to the root gate's
``SE``. Its 600 ps input delay counts from the registers' mean arrival, about
240 ps after the gate is clocked, and the same port feeds the scan enable of
every flop. The path exists only in the layout's constraints, which leave
``scan_en`` free. Both sign-off modes hold it by case analysis, so it is not
timed there. It stayed between -1.5 and -8 ps through global routing in every
run, and no constraint was changed for it.
