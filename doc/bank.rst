Voxel bank micro-architecture
=============================

A bank holds the voxels of one quarter of the key space. It has a 256x34
directory, a 256x128 accumulator and four 256x128 feature macros, and it
serves inserts in pass 1, the sweep, mean reads and feature updates in pass 2,
and the drain. The partition top ``vfe_bank`` holds the port registers, the
credit queue and the response register, and instantiates these units:

=========================  ===================================================
Module                     Contents
=========================  ===================================================
``vfe_bank_queue``         four-entry request queue, head in entry 0
``vfe_bank_directory``     directory macro, occupancy and sweep vectors, slot
                           finder, lookup and allocation, drain and clear
``vfe_bank_first_set``     lowest set bit of a 256-bit vector (tree)
``vfe_bank_accumulator``   accumulator macro, insert pipeline, sweep, mean read
``vfe_bank_divider``       pipelined division of a sum by its count
``vfe_bank_feature``       one feature macro with its max-merge (four copies)
=========================  ===================================================

Clock and reset
---------------

One clock gate sits at ``core_clk`` with the enable ``ctl_clk_en | ~core_rst_n``,
and every flop of the bank, the reset register included, runs on the gated
clock. The reset register samples ``~core_rst_n`` and gives the synchronous
reset ``rst`` to every other flop. The macros keep their contents through a
reset. The occupancy vector is reset to zero, so the bank treats every slot as
free after a reset even before the clear phase has run.

Every input port is captured in a register before any logic, and every output
port comes straight from a register. The scan ports are placeholders and
``scan_out`` is tied to zero until the chains are stitched.

Storage layout
--------------

================  ============  ==========================================
Macro             Bits          Field
================  ============  ==========================================
directory         [33]          entry valid
directory         [32:9]        key
directory         [8]           link valid
directory         [7:0]         link (next slot of the chain)
accumulator       [31:0]        sum of x (signed)
accumulator       [63:32]       sum of y
accumulator       [95:64]       sum of z
accumulator       [107:96]      point count
accumulator       [127:108]     zero
accumulator       [47:0]        after the sweep: {Mz, My, Mx}, rest zero
feature m         [16j+15:16j]  channel 8m+j (INT16)
================  ============  ==========================================

The 256-bit occupancy vector in flops is the authority on which slots are in
use. The directory valid bit is written along with it and is checked on every
key compare.

Inserts
-------

Inserts and drain requests wait in the queue and pass the directory one at a
time, in order. A request keeps its queue entry until it is resolved, and the
entry is then freed with one ``req_credit`` pulse.

For an insert the directory reads the home slot and, in the same cycle, looks
up the home's occupancy bit into a register. In the next cycle one of four
things happens.

* The home is free. The new entry is written at the home slot.
* The entry holds the key. The insert is a hit at that slot.
* The entry holds another key and has a link. The link slot is read at once,
  addressed straight from the read data, and the compare repeats there.
* The entry holds another key and is the tail of its chain. The lowest free
  slot is taken from the registered slot finder, the new entry is written
  there in the next cycle, and the tail's link is written in the cycle after.
  With no free slot the insert overflows.

Every directory write of an insert is done before the next lookup starts, so a
lookup always sees the chains left by all inserts ahead of it. Two new keys
with the same home, back to back, therefore end up in one chain, and the
second point of a new voxel always finds it.

The resolved insert (slot, new, overflow and the point) goes through a
one-entry hand-off register to the accumulator pipeline.

===========  ==============================================================
Stage        Action
===========  ==============================================================
A0           accumulator read of the slot (none for a new voxel or an
             overflow), and for a new voxel a zero write into all four
             feature macros
A1           read data captured in a register
A2           sums and count updated into the held row register, response
             loaded into the port register
A3           held row written back
===========  ==============================================================

An insert enters A0 at most every other cycle and never in a cycle with an A3
write. So a read can only miss the write of the insert just ahead, and that
insert's result is still in the held row register. When two inserts of one
slot follow each other, A2 takes the held row instead of the read data. The
compare for this is done in A1, against the insert that is in A2 at that time.

Service times, as cycles of the directory per insert:

==================================  ========  ================================
Case                                Cycles    Directory work
==================================  ========  ================================
hit in the home slot                2         read, compare
new voxel at a free home            2         read (ignored), write
hit after k chain steps             2 + k     one read per step
new voxel at the end of a chain     4 + k     read, compare, new entry, link
overflow                            3 + k     read, compare, finder check
==================================  ========  ================================

Here k counts the chain entries visited after the home slot. The accumulator
takes one insert every two cycles, so hits and new voxels at free homes run at
one insert per two cycles. A hit comes back as ``INSERT_DONE`` six cycles after
the request is captured in the input register, and a collision two cycles
later. In the scratch testbench 200 hits in a row took 2.03 cycles each,
response latency included, with a two-cycle request path and a two-cycle credit
return around the bank.

The queue holds ``BANK_QUEUE_DEPTH`` = 4 requests. A freed entry travels back
as ``req_credit`` (one register) and through the crossbar slice's credit
register to the insert queue, which spends it in the same cycle. The next
request then passes the insert bus, the hub register, the request slice and
the bank's input register. The whole loop is eight cycles for a new voxel at a
free home, so the four credits just carry one insert per two cycles, and a
collision or chain step holds the queue.

Sweep
-----

``ctl_start`` with phase SWEEP copies the occupancy vector into the sweep
vector once the insert pipeline is empty. The slot finder then gives the
lowest slot still to be swept, and each slot costs one accumulator read, three
divisions (x, y, z in consecutive cycles) and one write of the three means.

The divider takes the magnitude of the sum, runs eight radix-4 stages of two
quotient bits each and restores the sign, so the quotient is truncated toward
zero. Each stage compares the partial remainder with N, 2N and 3N in parallel.
Because a tile has at most 2,048 points of INT16 coordinates, the magnitude of
a sum is below 2^27 and the partial remainder stays within 11 bits.

A new slot is read at most every three cycles and never in the cycle of a
sweep write. With 256 valid slots the sweep takes 768 cycles plus about 17
cycles of pipeline, and ``sts_done`` pulses when the last write is done.

Mean read
---------

``mrd_valid`` and ``mrd_slot`` drive the accumulator address straight from
their input registers, the macro captures it at the next edge and the output
register captures ``{Mz, My, Mx}`` at the edge after. ``mrd_rvalid`` and
``mrd_mean`` therefore follow the input register by exactly two cycles. Mean
reads have the first claim on the accumulator port. They are legal only in
pass 2, when no insert and no sweep is in flight, and nothing in pass 2 can
delay them.

Feature updates
---------------

An update goes from its input register straight to the feature macro named by
``req_addr[9:8]``. The macro reads the row at the next edge, and in the
following cycle the read data is merged with the held update (signed maximum of
each of the eight channels) and written back. The merge is the only logic
between the read data and the write data, and it is placed beside its macro.

Each feature macro sees at most one update every 32/C cycles, which is four or
more. An update captured at edge 0 reads at edge 1 and writes at edge 2, while
the next update of the same macro reads at edge 5 at the earliest. Two updates
of one macro are therefore never in flight together, and we built no bypass. An
update that arrived during the merge cycle of its macro would be dropped.

Drain
-----

A ``DRAIN_NEXT`` takes the lowest valid slot from the slot finder and clears
its occupancy bit at once. In the next cycle the directory entry and feature
macro 0 are read, then the entry is written invalid, and macros 1 to 3 are read
in the following cycles. Each read row goes into the response register one
cycle later, so the four ``DRAIN_BEAT`` responses come on consecutive cycles,
with the key on ``rsp_key`` and ``rsp_last`` on beat 3. The first beat follows
the request's input register by four cycles.

A new ``DRAIN_NEXT`` can start every four cycles, so with two requests queued
the beats of successive voxels follow each other without a gap. The scratch
testbench drained 210 voxels in 846 cycles. With no valid slot left the answer
is one ``DRAIN_EMPTY``, placed in the slot of a first beat so that it never
meets the last beat of the voxel before.

Clear
-----

``ctl_start`` with phase CLEAR zeroes the occupancy vector, clears
``sts_overflow`` and writes all 256 directory entries invalid, one per cycle.
``sts_done`` pulses after the last write, about 258 cycles after the start was
captured.

Status
------

================  ==============================================================
Port              Meaning
================  ==============================================================
``sts_busy``      any request in the queue or input register, a directory
                  request, sweep or clear running or waiting, the hand-off
                  register, the accumulator or sweep pipeline, a drain beat, an
                  update merge or a mean read in flight
``sts_done``      one cycle at the end of a sweep or clear started by
                  ``ctl_start``
``sts_overflow``  set with the first ``INSERT_DONE`` that carries the overflow
                  flag, cleared when a CLEAR start is captured
================  ==============================================================

Conflicts
---------

=====================  ==========================================  ===========================================
Resource               Users                                       Handling
=====================  ==========================================  ===========================================
directory port         lookups, new entries, tail links, drain     one request at a time, all its writes
                       reads and invalidation, clear               before the next lookup
one voxel's row        inserts of one slot in a row                held row register in A2
accumulator port       insert read and write, sweep read and       inserts every other cycle and not on an
                       write, mean reads                           A3 write, sweep reads not on a sweep
                                                                   write, mean reads first (pass 2 only)
feature macro port     update read and merge write, zero fill,     by phase, and updates of one macro at
                       drain reads                                 least four cycles apart
response register      insert responses, drain beats, empty        by phase, empty in a first-beat slot
slot finder            allocation (free slots), drain (valid       each result carries its mode and is used
                       slots), sweep (slots not yet swept)         only if its vector did not change since
sweep and inserts      accumulator rows                            sweep starts when the insert pipeline is
                                                                   empty
=====================  ==========================================  ===========================================

Timing
------

Each stage is kept to about 20 gate levels at the slow corner. Two paths run
from macro read data to macro inputs within one cycle: the chain step (key
compare, then the link as the next directory address) and the feature merge
(16-bit maximum per channel). All other read data is registered first.
The slot finder, the home-slot occupancy lookup and the A2 adder start from
registers.

The first synthesis at the slow corner, with all three threshold flavours,
gave 13,735 cells, 2,994 of them registers, against the 18,000 cells of the
requirements' estimate, and met 1.0 ns with 0 ps to spare by its estimate of
the layout. Scan insertion and placement will add to these figures.
