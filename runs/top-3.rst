top-3: spine of 40 um
=====================

Every east-west wire of the top runs in the spine, because the partitions
take M1 to M6 and M7 is vertical. At 20 um the spine offers about 1,200
horizontal tracks on M2, M4 and M6 after the power straps, and the crossbar's
request, update, mean and drain buses with their steering need more. We took
the spine to 40 um. To keep 1.5 to 1 the die grew from 423.252 x 282.15 um to
453.222 x 302.13 um, which widens the channels from 4.1 to 11.6 um, still
within the limit of 12 um.

=================  ==========  ==========
Figure             top-2       top-3
=================  ==========  ==========
Spine, um          20          40
Die, um            423 x 282   453 x 302
WNS, ps            -1,615.6    -408.9
TNS, ps            -1,516,551  -73,110
Overflow           220,649     6,365
Die above 100%     19%         0.6%
=================  ==========  ==========

The remaining failures, by start and end, worst first (ends counted once, under their worst start). None of them can be
closed by placement, and they go back to the RTL and constraints:

==========  =====  ====================================================================
Slack, ps   Ends   Path
==========  =====  ====================================================================
-408.9      89     ``s_axis_pts_tvalid`` into ``u_input`` (closed, point_count, pt_*): logic on the input before its first register, against 450 ps of input delay
-330.9      50     ``u_encoder/upd_valid`` to ``u_xbar.g_slice[*].u_slice.req_*``: update steering and about 200 um of spine in one cycle
-307.5      25     ``u_insert_queue.insert_bank`` to ``u_xbar.g_slice[*].u_slice.req_data``: the front end's insert bus steered to the far slices in one cycle
-297.3      153    ``u_bank1/rsp_valid`` to ``u_xbar.g_slice[*].u_slice.response_*``: the valid qualifies 150 response bits after the bank's output register
-295.3      253    ``scan_en`` to the partitions and slice registers: 300 ps of input delay and a die-wide tree at 1 ns
-292.9      63     ``core_rst`` to data registers with a synchronous reset (slices, drain, pass 2 sequencer)
-263.4      1      ``u_input.ready`` to ``s_axis_pts_tready``: gating after the register, against 450 ps of output delay
-162.2      23     ``u_xbar.g_slice[*].u_slice.response_kind`` to ``u_drain.landing``: four slices muxed into the drain at the hub in one cycle
-104.7      12     ``u_drain`` output registers to ``m_axis_vox_*``: the output stage is not yet at the east end of the spine
==========  =====  ====================================================================

Not checked: hold (ideal clocks), routing, DRC, and timing inside the blocks,
which the top reads from timing views of the placed partitions.
