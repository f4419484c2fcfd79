grade-1: release 2.1's layouts timed at 0.833 ns
================================================

grade-1 times release 2.1's final layouts of every level, as run ``clean-9``
built them, against the 1.2 GHz grade's starting constraints. The levels are
the top's metal-only change and the partitions' ECO layouts, linked flat in
OpenSTA with sign-off's own extraction of each (SS for the slow corner, FF for
the fast one), as the flat timing check links them. The top's constraints are
the new ``porgy_vfe_1200`` files: release 2.1's, with ``core_clk`` at 833 ps
in functional mode and every ``set_max_delay`` (the clock crossings and
``core_rst_n``) at 833 ps in both modes. The I/O budgets, the uncertainties,
the derates and the shift clocks are as released. The run was::

    CHECK_BUILD=/var/cache/porgy/helper-timing/build make -f scripts/grade.mk grade-paths \
      GRADE_OUT=/var/cache/porgy/helper-timing/grade_1200

The build folder holds symbolic links to clean-9's ``flow/results`` and to
each ``signoff/*/parasitics`` folder, so the run reads the release's build and
writes only its copies of the sequential libraries there (``checks/lib``).
Each of the four sessions (func and shift, slow and fast) dumps every failing
setup and hold endpoint with its worst path and report, and the functional
slow session also times the worst path through every partition port group.
``scripts/grade_paths.py`` sorts the endpoints into classes by what their start
and end points do and writes the tables below. Hold was dumped too. Each
session took about two minutes, two at a time.

Before the grade, the same run with release 2.1's own constraints
(``GRADE_CONSTRAINTS=porgy_vfe``) gave the flat check's figures of the release,
setup +24.4 ps in functional mode and +174.9 ps in shift at SS, hold +9.0 ps
at FF.

Slack
-----

Only functional setup at SS fails:

=====  ======  =====  ===============  ===============  ================  =========
Mode   Corner  Check  WNS at 1.0 ns    WNS at 0.833 ns  TNS at 0.833 ns   Endpoints
=====  ======  =====  ===============  ===============  ================  =========
func   SS      setup  +24.4            -142.6           -100,114.7        2,145
func   SS      hold   +31.0            +31.0            0                 0
func   FF      setup  +256.4           +89.4            0                 0
func   FF      hold   +9.0             +9.0             0                 0
shift  SS      setup  +174.9           +7.9             0                 0
shift  SS      hold   +31.0            +31.0            0                 0
shift  FF      setup  +610.8           +443.8           0                 0
shift  FF      hold   +9.0             +9.0             0                 0
=====  ======  =====  ===============  ===============  ================  =========

Hold does not move with the period, as expected. The worst shift setup slack,
+7.9 ps, is that of the crossing bound from the bridge's ``hold_addr[7]`` to
the register file's ``hold_rdata[2]`` in functional mode, which meets its
833 ps with that margin. The crossings and the reset port pass.

Failing endpoints by class
--------------------------

All figures are functional setup at SS, in ps. The level is where the
endpoint lies. "Across a partition" counts the endpoints whose worst path
passes a partition pin, and the last two columns give the cells on the
class's failing paths (each bank cell counted once for the four copies) and
the share of SLVT among them.

===============================  =======  =========  =======  ========  ==================  ==================  =======
Class                            Level    Endpoints  WNS, ps  TNS, ps   Across a partition  Cells on the paths  SLVT, %
===============================  =======  =========  =======  ========  ==================  ==================  =======
SRAM output                      bank     632        -41.8    -9344.4   0                   533                 9
encoder multiply and accumulate  encoder  418        -138.2   -28597.4  0                   2758                20
encoder features                 encoder  28         -77.2    -660.6    0                   170                 7
bank merge                       bank     104        -124.6   -7118.4   0                   174                 29
bank sweep divider               bank     372        -120.0   -25746.8  0                   483                 14
bank directory and queue         bank     32         -68.1    -967.6    0                   95                  24
crossbar and round-trip hops     top      90         -52.4    -1265.1   0                   678                 9
quantizer                        top      126        -142.6   -8940.2   0                   707                 40
front end queues                 top      84         -94.9    -1961.6   0                   485                 25
drain                            top      12         -18.3    -87.5     0                   125                 22
host and control                 top      18         -73.3    -492.8    0                   105                 36
ports                            top      206        -122.0   -13399.1  0                   780                 2
ports                            bank     2          -8.2     -8.7      2                   16                  38
reset                            top      21         -105.0   -1522.4   0                   117                 24
===============================  =======  =========  =======  ========  ==================  ==================  =======

Only two failing paths cross a partition pin, both from the top's scan inputs
into a bank's scan chain. Every functional path between the top and a
partition meets 0.833 ns (see Partition interfaces). The round-trip hops of
the mean read pass, and the crossbar class holds paths inside the top: the
insert bus into the hub register (-52.4 ps), the hub into the slices
(-19.6 ps) and the point store into the issue register (-20.0 ps).

SLVT share
----------

The check on the same netlists gives::

    CHECK slvt PASS vfe_bank 5.9%, vfe_encoder 5.6%, porgy_vfe 7.5% (limit 25%)

Against the limit, every level has room for more SLVT cells than all its
failing paths hold in RVT and LVT together:

=======  =====  ===========  ===========  ================  ====  ====
Level    Cells  SLVT now     Room to 25%  On failing paths  RVT   LVT
=======  =====  ===========  ===========  ================  ====  ====
bank     16602  977 (5.9%)   3173         1290              736   366
encoder  21461  1196 (5.6%)  4169         2922              963   1411
top      41017  3082 (7.5%)  7172         2994              1850  563
=======  =====  ===========  ===========  ================  ====  ====

Worst path of each class
------------------------

The stages of each class's worst path, from the report with loads, slews
and fanouts. Runs of one cell type are summed into one row, with the largest
load. Wire is the net delay into the cell's input pin, and the load is the
capacitance that the cell drives (wire and pins). On these register paths the
launch clock arrives at 495 to 507 ps with the late derate and the capture
clock at 423 to 446 ps with the early one. The credit for reconvergence
pessimism gives back 41 to 60 ps where both flops hang from one unit's tree,
but only 15 ps on the crossbar's and the spare flop's paths, so the clock
costs the worst paths 9 to 52 ps in all.

SRAM output, -41.8 ps, ``u_bank3/u_directory.u_directory.u_macro/rd_out[28]`` to ``u_bank3/u_queue.entry[1][90]$_SDFFE_PP0P_/D``:

===============  =======  ========  ==========  ========
Cells            Flavour  Wire, ps  Cell, ps    Load, fF
===============  =======  ========  ==========  ========
fakeram7_256x34  macro    0.0       239.8       12.6
XOR2x1           SLVT     13.2      20.8        1.1
AO33x2           SLVT     0.1       30.4        0.7
AND4x1           SLVT     0.1       26.9        0.6
INVx1            SLVT     0.0       7.5         0.7
OR5x2            SLVT     0.1       51.0        3.3
NAND2x1          SLVT     0.9       18.8        1.4
OA21x2           LVT      0.1       47.5        7.2
NAND2x1          SLVT     2.7       16.6        3.0
OAI21x1          SLVT     0.2       14.2        1.7
OA211x2          LVT      0.0       35.7        1.3
AND3x1           SLVT     0.1       28.3        1.8
INVx1            SLVT     0.1       7.5         0.5
OR2x2            SLVT     0.0       26.2        2.7
BUFx2            SLVT     0.2       37.3        10.8
BUFx3            SLVT     6.2       47.6        24.4
OA332x1          RVT      15.7      79.6        0.7
INVx1            LVT      0.1       12.8        0.6
SDFHx1           RVT      0.1       setup 30.8
===============  =======  ========  ==========  ========

Encoder multiply and accumulate, -138.2 ps, ``u_encoder/g_lane[4].u_lane.bias_1[1]$_SDFF_PP0_/QN`` to ``u_encoder/g_lane[4].u_lane.sum_high[16]$_SDFF_PP0_/D``:

=======  =======  ========  ==========  ========
Cells    Flavour  Wire, ps  Cell, ps    Load, fF
=======  =======  ========  ==========  ========
SDFHx1   RVT      0.0       91.5        1.4
INVx1    LVT      0.1       21.0        2.0
FAx1 x3  LVT      0.3       170.4       1.9
INVx1    SLVT     0.0       17.0        1.8
FAx1     LVT      0.0       28.2        0.6
INVx1    SLVT     0.0       15.0        1.5
FAx1     LVT      0.1       27.3        0.6
INVx1    SLVT     0.0       15.4        1.5
FAx1     LVT      0.1       28.7        0.7
INVx1    SLVT     0.1       16.3        1.7
FAx1 x2  LVT      0.4       69.1        1.6
INVx1    SLVT     0.1       20.2        1.6
FAx1     LVT      0.1       26.7        1.2
INVx1    SLVT     0.1       18.6        1.2
MAJx2    LVT      0.1       32.2        1.6
FAx1     LVT      0.1       28.8        1.9
MAJx2    LVT      0.1       45.4        1.6
FAx1     LVT      0.1       30.7        1.2
INVx1    SLVT     0.0       13.5        1.2
MAJx2    LVT      0.1       36.3        1.5
FAx1 x2  LVT      0.2       68.6        1.5
INVx1    SLVT     0.1       14.1        0.6
OA331x1  LVT      0.0       35.7        1.0
AO32x1   LVT      0.0       28.3        0.5
SDFHx1   RVT      0.0       setup 30.9
=======  =======  ========  ==========  ========

Encoder features, -77.2 ps, ``u_encoder/point[5][32]$_SDFF_PP0_/QN`` to ``u_encoder/u_features.offset_1[2][15]$_SDFFE_PP0P_/D``:

=======  =======  ========  ==========  ========
Cells    Flavour  Wire, ps  Cell, ps    Load, fF
=======  =======  ========  ==========  ========
SDFHx1   RVT      0.0       112.3       3.7
INVx1    SLVT     0.2       40.5        4.8
NOR2x1   SLVT     0.9       25.5        2.6
FAx1 x7  LVT      0.7       279.4       1.6
INVx1    SLVT     0.0       15.7        1.5
FAx1 x4  LVT      0.3       149.9       1.5
INVx1    SLVT     0.0       20.3        1.8
FAx1 x2  LVT      0.2       67.5        1.5
INVx1    SLVT     0.1       12.7        1.1
MAJx2    LVT      0.0       37.2        1.9
FAx1     LVT      0.2       50.5        0.5
AO32x1   LVT      0.0       38.5        0.6
SDFHx1   RVT      0.0       setup 19.2
=======  =======  ========  ==========  ========

Bank merge, -124.6 ps, ``u_bank0/u_accumulator.use_held$_SDFF_PP0_/QN`` to ``u_bank0/u_accumulator.held_row[95]$_SDFFE_PP0P_/D``:

=========  =======  ========  ==========  ========
Cells      Flavour  Wire, ps  Cell, ps    Load, fF
=========  =======  ========  ==========  ========
SDFHx1     LVT      0.0       75.4        2.3
INVx1      SLVT     0.1       12.0        1.1
AND2x2     SLVT     0.1       35.5        8.1
BUFx3      SLVT     1.9       42.7        19.3
AO32x1 x2  LVT      9.4       85.4        1.7
AO222x2    LVT      0.0       49.6        0.9
INVx1      SLVT     0.1       13.8        1.3
OAI21x1    SLVT     0.1       13.0        1.4
AND3x1     SLVT     0.2       20.0        1.2
AO331x2    SLVT     0.2       41.6        1.8
FAx1 x3    LVT      0.5       109.9       1.8
INVx1      SLVT     0.0       16.0        1.6
FAx1 x2    LVT      0.2       74.7        1.8
MAJx2      SLVT     0.1       36.5        1.6
FAx1       LVT      0.1       25.3        0.6
INVx1      SLVT     0.0       15.6        1.6
MAJx2      SLVT     0.1       30.6        1.8
FAx1 x3    LVT      0.2       113.5       1.8
AO331x1    RVT      0.0       54.5        0.6
SDFHx1     RVT      0.0       setup 34.8
=========  =======  ========  ==========  ========

Bank sweep divider, -120.0 ps, ``u_bank0/u_accumulator.u_divider.stage_bits[3][14]$_SDFFE_PP0P_/QN`` to ``u_bank0/u_accumulator.u_divider.stage_rem[4][7]$_SDFFE_PP0P_/D``:

========  =======  ========  ==========  ========
Cells     Flavour  Wire, ps  Cell, ps    Load, fF
========  =======  ========  ==========  ========
SDFHx1    RVT      0.0       102.9       2.3
AND2x2    RVT      0.2       50.2        2.2
FAx1 x10  RVT      1.1       536.6       1.8
MAJx2     RVT      0.1       56.4        1.4
AO21x1    RVT      0.2       42.5        1.8
INVx2     RVT      0.1       15.5        1.1
AND2x2    SLVT     0.0       32.9        6.4
AO221x1   LVT      1.2       35.6        0.6
SDFHx1    RVT      0.0       setup 31.4
========  =======  ========  ==========  ========

Bank directory and queue, -68.1 ps, ``u_bank0/u_queue.count[0]$_SDFF_PP0_/QN`` to ``u_bank0/u_directory.find_slot_q[0]$_SDFF_PP0_/D``:

========  =======  ========  ==========  ========
Cells     Flavour  Wire, ps  Cell, ps    Load, fF
========  =======  ========  ==========  ========
SDFHx1    LVT      0.0       84.4        3.6
AND3x2    SLVT     0.2       48.6        6.5
NOR2x1    LVT      2.9       18.5        1.1
AO32x1    SLVT     0.0       37.7        1.6
OR2x2     SLVT     0.1       36.1        7.5
INVx2 x2  SLVT     3.8       58.3        10.8
BUFx3     SLVT     3.3       46.8        19.5
AO332x1   RVT      1.2       75.8        1.5
AND2x2    RVT      0.2       38.7        1.3
AND3x1    RVT      0.1       33.7        2.3
OA211x2   RVT      0.1       59.9        0.6
OA331x1   RVT      0.0       56.1        0.9
AO33x2    RVT      0.1       64.9        0.6
AO331x1   RVT      0.0       70.4        2.3
AO332x1   LVT      0.6       55.8        1.3
AO332x1   SLVT     0.2       37.0        0.6
SDFHx1    RVT      0.0       setup 20.3
========  =======  ========  ==========  ========

Crossbar and round-trip hops, -52.4 ps, ``u_insert_queue.insert_data[95]$_DFF_P_/QN`` to ``u_xbar.hub_data[95]$_DFF_P_/D``:

========  =======  ========  ==========  ========
Cells     Flavour  Wire, ps  Cell, ps    Load, fF
========  =======  ========  ==========  ========
SDFHx1    RVT      0.0       87.9        0.6
BUFx3     LVT      0.0       37.3        9.6
BUFx3     RVT      7.6       54.5        10.4
INVx1     RVT      6.6       43.7        3.2
BUFx3     SLVT     1.5       43.7        17.0
BUFx3     RVT      8.4       63.5        11.2
BUFx2 x2  RVT      11.2      128.9       8.2
BUFx3 x2  RVT      7.0       102.4       9.7
AO32x1    RVT      7.0       51.9        0.7
BUFx2 x4  RVT      0.6       112.0       1.2
SDFHx1    RVT      0.1       setup 28.1
========  =======  ========  ==========  ========

Quantizer, -142.6 ps, ``u_quantizer.recip[42]$_DFF_P_/QN`` to ``u_quantizer.s2_high[66]$_DFF_P_/D``:

========  =======  ========  ==========  ========
Cells     Flavour  Wire, ps  Cell, ps    Load, fF
========  =======  ========  ==========  ========
SDFHx1    SLVT     0.0       49.3        0.7
BUFx3     SLVT     0.0       30.6        10.1
BUFx2     LVT      3.7       38.8        4.8
AND2x2    SLVT     0.6       36.5        7.8
BUFx3     SLVT     0.8       37.3        13.9
AO332x1   LVT      6.2       48.5        0.6
BUFx2     SLVT     0.0       32.2        7.5
FAx1      LVT      3.5       29.7        0.6
INVx1     SLVT     0.0       17.6        2.0
FAx1      SLVT     0.2       58.5        1.6
FAx1      LVT      0.1       100.0       2.5
MAJIxp5   SLVT     0.2       32.7        0.6
AOI21xp5  SLVT     0.1       19.3        1.3
AO221x1   LVT      0.1       41.4        1.1
AO32x1    SLVT     0.2       41.3        2.9
FAx1 x3   RVT      0.4       183.6       1.9
INVx1     LVT      0.0       19.9        1.1
BUFx2     LVT      0.2       43.3        8.2
SDFHx1    RVT      3.8       setup 38.2
========  =======  ========  ==========  ========

Front end queues, -94.9 ps, ``u_insert_queue.read_pointer[2]$_DFFE_PP_/QN`` to ``u_insert_queue.count[2]$_DFF_P_/D``:

========  =======  ========  ==========  ========
Cells     Flavour  Wire, ps  Cell, ps    Load, fF
========  =======  ========  ==========  ========
SDFHx4    SLVT     0.0       59.7        9.1
BUFx3     SLVT     4.2       29.7        7.8
INVx3     SLVT     4.1       15.6        6.1
OR3x1     SLVT     1.0       32.6        1.4
BUFx3     SLVT     0.1       32.8        14.2
BUFx2     SLVT     9.3       36.5        5.6
BUFx3     SLVT     2.2       37.3        15.1
OA332x1   RVT      7.0       76.6        1.1
AND3x1    LVT      0.2       29.0        1.9
INVx1     LVT      0.2       18.6        1.7
AOI22xp5  SLVT     0.1       13.5        1.0
XOR2x2    SLVT     0.1       57.5        10.8
INVx1     SLVT     8.5       18.4        1.9
OA21x2    SLVT     0.1       22.8        1.3
OR3x2     SLVT     0.1       51.1        11.1
BUFx3     SLVT     7.6       37.9        10.3
AO21x2    SLVT     6.1       48.7        11.0
INVx2     SLVT     6.6       27.1        5.5
FAx1 x3   LVT      2.1       127.4       1.8
NOR2xp33  SLVT     0.0       19.8        0.8
SDFHx1    LVT      0.1       setup 26.2
========  =======  ========  ==========  ========

Drain, -18.3 ps, ``u_drain.landed_kind[1]$_DFF_P_/QN`` to ``u_drain.send[67]$_DFFE_PP_/D``:

=========  =======  ========  ==========  ========
Cells      Flavour  Wire, ps  Cell, ps    Load, fF
=========  =======  ========  ==========  ========
SDFHx1     LVT      0.0       75.6        2.0
INVx1      SLVT     0.1       8.9         0.6
OR3x1      SLVT     0.0       30.0        1.4
INVx1      SLVT     0.0       13.5        1.3
INVx2      SLVT     0.1       11.2        3.0
BUFx4f     SLVT     0.2       33.7        17.6
BUFx3 x3   SLVT     10.5      104.9       12.7
OA22x2     RVT      1.5       66.2        7.7
BUFx2      RVT      4.0       54.8        4.4
OA331x1    LVT      2.9       26.4        0.6
BUFx3      RVT      0.0       42.2        7.6
BUFx2      RVT      4.2       55.6        6.5
OA211x2    RVT      0.5       61.1        1.7
AO32x1     LVT      0.3       62.5        5.6
BUFx2      LVT      2.0       54.3        10.9
OAI21xp33  LVT      6.2       23.2        0.6
SDFHx1     RVT      0.0       setup 33.5
=========  =======  ========  ==========  ========

Host and control, -73.3 ps, ``u_quantizer.clamped_low[3]$_DFF_P_/QN`` to ``spare_g6_4_flop_1/D``:

==========  =======  ========  ==========  ========
Cells       Flavour  Wire, ps  Cell, ps    Load, fF
==========  =======  ========  ==========  ========
SDFHx1      RVT      0.0       112.3       3.2
BUFx2       SLVT     2.2       41.8        8.1
INVxp33     RVT      3.0       30.8        0.5
BUFx2       LVT      0.0       56.6        13.7
BUFx2 x3    RVT      8.0       164.0       5.8
BUFx3       RVT      4.9       64.0        15.9
NOR2x1      RVT      12.9      72.5        5.8
OAI22x1     RVT      5.0       74.9        5.3
NOR2x1      RVT      2.0       44.6        1.3
INVx2       RVT      0.1       20.0        1.4
OAI22x1 x2  RVT      2.4       73.6        5.8
SDFHx1      RVT      0.0       setup 36.5
==========  =======  ========  ==========  ========

Ports, -122.0 ps, ``m_axis_vox_tready`` to ``u_drain.port_valid$_DFFE_PP_/D``:

==========  =======  ========  ==========  ========
Cells       Flavour  Wire, ps  Cell, ps    Load, fF
==========  =======  ========  ==========  ========
input port  -        0.0       3.5         1.6
BUFx4       RVT      0.0       41.4        0.6
BUFx2       RVT      0.0       30.0        0.6
OR2x2       SLVT     0.1       22.6        1.3
BUFx4       RVT      0.1       40.6        0.7
INVx1       SLVT     0.1       20.2        3.0
BUFx3       SLVT     0.1       44.4        17.8
AND2x2      RVT      1.8       48.1        1.5
AO221x1     RVT      0.1       32.5        0.7
HB1xp67     RVT      0.1       32.3        0.6
SDFHx1      RVT      0.0       setup 29.2
==========  =======  ========  ==========  ========

Reset, -105.0 ps, ``core_rst$_DFF_P_/QN`` to ``u_host.u_regs.wgt_wdata[27]$_DFFE_PP_/D``:

========  =======  ========  ==========  ========
Cells     Flavour  Wire, ps  Cell, ps    Load, fF
========  =======  ========  ==========  ========
SDFHx2    LVT      0.0       76.3        2.4
INVx3     SLVT     0.2       31.2        26.0
OR4x1     SLVT     15.8      75.0        6.5
INVxp33   RVT      0.3       129.7       5.0
AND3x1    LVT      0.1       65.1        2.1
OR2x2     LVT      0.3       37.1        3.5
BUFx2     RVT      0.7       60.9        10.7
INVx1     RVT      10.9      55.4        3.8
BUFx2 x2  RVT      5.3       120.5       9.7
BUFx3     RVT      0.4       48.1        10.3
BUFx2     RVT      3.5       61.1        7.9
AO32x1    RVT      2.9       61.8        1.0
SDFHx1    RVT      0.1       setup 18.5
========  =======  ========  ==========  ========

Partition interfaces
--------------------

The worst setup path through each port group of the partitions, over every
copy, split at the partition pin. Times count from the mean clock arrival at
the registers of the partition copy (472 ps for the banks, 462 ps for the
encoder). "Top" is the arrival at the top's last pin before the partition pin
for an input, or the time from the partition's pin to the capture check for an
output. "Partition" is the other side, with setup and the capture clock's
offset from the mean. The clock margin is the setup uncertainty less the
credit for reconvergence pessimism. Top, wire, partition, clock margin and
slack add up to the 833 ps period. All parts come out the same at 1.0 ns,
where only the slack is 167 ps larger.

=======  ======================================  ===  ==========  ======  =====  ===========  =========  ============
Level    Port group                              Dir  Worst copy  Slack   Top    Wire at pin  Partition  Clock margin
=======  ======================================  ===  ==========  ======  =====  ===========  =========  ============
bank     Control and status                      in   u_bank1     +380.4  202.1  0.3          234.8      15.4
bank     Control and status                      out  u_bank0     +458.3  196.3  1.7          161.3      15.4
bank     Root clock gate                         in   u_bank3     +251.0  169.6  1.0          402.3      9.1
bank     Requests and responses                  in   u_bank0     +403.6  178.3  0.3          235.4      15.4
bank     Requests and responses                  out  u_bank1     +435.0  169.3  0.3          213.0      15.4
bank     Mean reads                              in   u_bank1     +397.4  174.6  0.3          245.3      15.4
bank     Mean reads                              out  u_bank1     +294.9  362.8  1.9          158.0      15.4
bank     Test ports                              in   u_bank2     -8.2    599.5  2.5          209.2      30.0
bank     Test ports                              out  u_bank2     +24.5   601.5  4.0          173.0      30.0
encoder  Control, status and tile configuration  in   u_encoder   +382.8  215.8  1.7          223.6      9.1
encoder  Control, status and tile configuration  out  u_encoder   +459.3  158.7  0.4          205.5      9.1
encoder  Root clock gate                         in   u_encoder   +273.6  158.3  0.6          391.4      9.1
encoder  Points and means                        in   u_encoder   +172.5  436.0  0.4          215.0      9.1
encoder  Feature updates                         out  u_encoder   +0.3    650.4  0.5          172.7      9.1
encoder  Weight window                           in   u_encoder   +278.1  178.5  0.4          366.9      9.1
encoder  Weight window                           out  u_encoder   +458.9  150.4  12.1         202.5      9.1
encoder  Test ports                              in   u_encoder   +28.7   563.0  6.8          204.5      30.0
encoder  Test ports                              out  u_encoder   +47.4   516.4  44.6         194.6      30.0
=======  ======================================  ===  ==========  ======  =====  ===========  =========  ============

For the test ports the top side holds the chip's own 300 ps scan input or
output delay. At 1.0 ns the bank's root gate took 402.3 ps inside the bank in
this flat measure, against the 421.8 ps that the bank's own sign-off session gives
(500 ps less its +48.2 ps slack and 30 ps uncertainty), since the flat path
gets 20.9 ps of pessimism credit and a real driver in place of the SDC's
BUFx4. Most of it is the tree behind the gate: the gate's clock arrives
238 ps before the mean of the bank's registers. The worst functional margin
is the encoder's update output, +0.3 ps, with 650.4 ps on the top side
(``upd_valid`` through the spine into the hub register).

Bad inputs
----------

Each of these stopped the script with the message below and no table. The
first, second and fourth ended ``grade_paths.py`` with exit 1, and the third is
the saved functional slow output with one report's slack changed, read again
by the same parser:

=====================  ===============================================================
Input                  Result
=====================  ===============================================================
Missing bank SPEF      ``grade-paths: missing .../scratch/missing.spef``
Encoder SPEF cut       ``grade-paths: the session on porgy_vfe_1200_func.sdc at slow
                       failed``, with OpenSTA's ``syntax error`` in the session's log
Changed report slack   ``the report of u_quantizer.s2_high[66]$_DFF_P_ (-142.0) does
                       not match the path to u_quantizer.s2_high[66]$_DFF_P_/D (-142.6)``
Missing constraints    ``missing constraints/porgy_vfe_900_func.sdc, ...``
=====================  ===============================================================

Not checked
-----------

The typical corner was not timed, and neither was a partition on its own
with the grade's budgets, which are not set yet. The hold margin that each
failing path's hold buffers protect was not measured, so it is open how many
of the port paths' hold buffers can go. No cell was swapped or resized to
see what a class gains.
