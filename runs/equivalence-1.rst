equivalence-1: the ECO's synthesis against its RTL, and the synthesis count
===========================================================================

The patched top is proved in two steps by ``make equivalence-porgy_vfe``:
the patched layout netlist against the ECO's synthesis, and that synthesis
against the ECO's RTL in ``build/eco/source``. The first step passed in run
``clean-5``. The second ran out of its budget after 1,032 s without finding
a relation between the registers (exit 2), and had never been decided at 1.1
or 1.2. This run found why, mended the job, and wired both steps into the
make target. It also traced why the ECO's synthesis has 1,560 fewer cells
than the release's.

The attempts ran at 4 threads, except 4, 7 and 8 at 3 and 5 and 6 at 1,
which ran beside another attempt. Attempts 1 to 9 ran on our own ECO
synthesis, made before the partitions' views existed (23,939 cells, 7,912
registers). Attempts 10 and 11 and the make target ran on a
development build of main: its ECO synthesis, made with
the partitions' views (23,914 cells, 7,912 registers), the views themselves,
and the patched top's final database. That synthesis read the same RTL,
script and constraints as the first attempts, by the checksums of its run record,
and that patched top already has the new flops on the scan chains. The build
had not written the patched netlist, so we wrote it from the final database
with the router, leaving out fill, tap and decap cells.

Second step
-----------

The job lists both clocks with the control rule off, holds ``scan_en`` at 0,
takes ``scan_out`` off both designs and leaves ``scan_in`` free (in the
synthesis it only reaches the partitions' pins). The synthesis keeps every
register under its own name and polarity, and its inner stages are given as
hints. Each attempt changed the team's job as the table says:

===  ==========================================================  ==================  ===============
No.  Change to the team's job                                    Result              Wall time
===  ==========================================================  ==================  ===============
1    partitions boxed in the reference                           still searching,    stopped at 700 s
                                                                 no relation yet
2    1, registers paired one to one, same polarity               undecided, exit 2   41 s
3    1, free registers, search only among moved registers        undecided, exit 2   under 60 s
4    1, registers settled after a few ticks, no reset            undecided, exit 2   300 s
5    2, either polarity, plain controls                          undecided, exit 2   about 90 s
6    5, clock gates read as enables                              still searching     stopped at 220 s
7    4, x in the reference as don't care                         **proved, exit 0**  8 s
8    1, x in the reference as don't care                         **proved, exit 0**  6 s
9    x as don't care, partitions not boxed, no views             refused, exit 3     under 60 s
10   x as don't care, partitions not boxed, views present        **proved, exit 0**  6 s
11   none (the job of ``clean-5``), views present                undecided, exit 2   1,056 s
===  ==========================================================  ==================  ===============

The decisive change is the treatment of x. The drain reads ``beats[read_pointer]``
with a four-bit pointer over twelve entries, and the reference writes the
read past the end as x. Under the old setting the netlist had to match every
value of that x, which no netlist can, so the search for a register relation
failed on ``u_drain.first_out`` and the send register ``u_drain.send``
(attempt 4 showed 130 differing points, and the 16 it listed were all
there). The pointer wraps at 11,
so the read never passes the end from reset. With x taken as don't care the
team's own job passes in 6 s (attempt 8).

Boxing the partitions matters only before the layout has written their
views. With the views among the libraries the reference boxes them already,
and it came out byte for byte the same with and without the new setting
(attempt 10). Without the views, the old reference holds the partitions'
logic and the job is refused (attempt 9). The reference now boxes them in
both cases.

Pairing registers by name (attempts 2, 5 and 6) does not get there. In the
reference a register takes the name of a wire that copies it, which after
flattening can be a top port, so ``u_host.u_bridge.ahb_hrdata`` is named
``ahb_hrdata`` there and 44 registers found no partner by name. With
polarity kept, the checker read the flops, which have only an inverted
output, as holding the complement, and 8,603 points differed. Allowing
either polarity removed both, but left the seven clock gates without a
partner. Taking the top unit by unit was not needed: with the partitions
boxed, the top alone is about 24,000 cells and proves in seconds, and the
partitions are proved at their own level (the bank by ``make equivalence``,
both by the sign-off command's checks). No open equivalence tool was
used, because the team's checker decides.

Attempt 11 reran the job of ``clean-5`` unchanged on the views-present
inputs, to show the old verdict again. It ended as in ``clean-5``,
undecided with exit 2 when the search had used up its share at 1,053 s, and
listed the same 130 differing points at ``u_drain.first_out`` and
``u_drain.send`` as attempt 4.

Make target
-----------

``make equivalence-porgy_vfe THREADS=4`` on the attempt 10 inputs ran both
steps in 25 s. Each printed its verdict line, both equivalent with exit 0,
and the target passed. The checker's lines are kept with the tools
(``tools/``, log excerpts).

The second step also runs alone as ``make equivalence-porgy_vfe-rtl``, which
needs no layout. To see it fail, we changed one gate of the ECO's synthesis
(``_26514_``, an AND2x2) into an OR2x2 and ran the second step on that copy.
It ended not equivalent with exit 1 in 62 s, named ``_26514_`` as the gate
to mend, and the make target failed.

Left unchecked: the netlist's values where the RTL gives x (the drain's read
past the end, which is unreachable from reset), glitches and crossings
between the two clocks (the control rule stays off), and the partitions'
insides, which are boxes here. The target was not run at 8 threads, and no
whole ``make signoff`` was run.

Synthesis count
---------------

The release's synthesis of the top has 25,474 cells and 7,881 registers,
the ECO's 23,914 cells and 7,912 registers (development build, with views).
The ECO's synthesis is run correctly. Its command, script, constraints,
libraries, views and settings are those of the release's, and its run record
differs only in the RTL files that the patch changes and in paths written
in full. The copy's design JSON, which gives the file list, is the
release's. The working folder
makes no difference: the ECO's sources synthesized from the project's root
gave the same 23,939 cells as from ``build/eco/source``, and the released
sources synthesized from a copy in a folder like the ECO's gave the same
25,548 cells as from the root (runs without views, 2 threads).

Apart from the 31 new flops, the cells that differ are gates. By cell type
(development build):

===========  =======  =======  ======
Cell         Release  ECO      Change
===========  =======  =======  ======
INVx1        6,260    4,587    -1,673
AO32x1       4,384    2,839    -1,545
OAI22x1      795      2,329    +1,534
all cells    25,474   23,914   -1,560
===========  =======  =======  ======

Most of them are the hold multiplexers of registers with an enable. In the
release's synthesis (without views) AO32 cells feed the D pins of 1,547 of
the drain's ``beats`` registers, 512 of the crossbar's request data and 448
of the response buffer's entries, each with an inverter on the flop's own
inverted output. In the ECO's, OAI22 cells feed 1,536 of ``beats`` and 536 of
the insert queue's entries, and take the flop's inverted output directly.
Both keep the register's polarity, as the register record shows for every
kept register. The area barely moves
(10,736.1 against 10,718.7 um2 without views, -0.16%).

Which form the synthesis picks is set by the bridge's address decode, not
by the new register. We synthesized variants of the sources without views:

=========================================================  ======  =========  ==========
Sources                                                    Cells   Registers  Area, um2
=========================================================  ======  =========  ==========
release                                                    25,548  7,881      10,736.1
release, quantizer's clamp selects named as in the ECO     25,548  7,881      10,736.1
release, decode up to word 6 (``0x018``) as in the ECO     23,794  7,881      10,699.6
release, decode up to word 7                               25,482  7,881      10,727.4
ECO                                                        23,939  7,912      10,718.7
ECO without the CLAMPED_POINTS read in the register block  23,794  7,881      10,699.6
ECO with the release's decode                              25,632  7,912      10,748.3
=========================================================  ======  =========  ==========

So the ECO's own logic adds 84 cells and 31 registers, and the widened
decode, which the new register needs, flips the multiplexer form of
unrelated logic and takes about 1,700 cells away at the same area. Three
other seeds of the synthesis moved each count by at most 78 cells, so the
flip is not noise. We propose no change to the ECO's synthesis rule. Cell counts of
two syntheses of the top should be compared with this swing in mind, or by
area and registers instead.
