Frames after a cut or a change of width
=======================================

The RTL frozen at ``078858e`` lost input, hung or stayed wrong until a core
reset in four cases of legal input. Commit ``a003365`` mended the sequencer,
the fetch and write addressing of the stem ring, and the stem feed, and
added the cases to the bench runs ``truncate`` and ``blanking``.

Causes
------

A cut frame's groups were marked dead but stayed in the sequencer's
four-entry group list until they reached its head, and every cut pushed an
entry of its own. Behind a group still in its deep work, the next frame's
first stem row then waited for a free entry. The wait was added with the
stem ring mend of ``078858e``, and it lasted 1,100 to 1,400 core cycles after
a 32-wide frame and about 50,000 after a 512-wide one, against the 512 core
cycles of input that the stem feed holds. With two cut frames behind a
512-wide frame's last group the list overflowed (``no_group_overflow``), and
no packet left until a core reset.

A narrower frame right after a wider one needed group entries and whole
ring slots that the wider frame's last group held until its deep work
ended, about 53,000 core cycles after its last window pixel at W = 512. A
W = 16 frame of more than 16 lines needs a third group entry within that
time, and W = 192 or 320 needs a slot. The stem feed overran, so the
narrower frame's packet was wrong and the packet before it carried bit 10.

A frame cut while the stem still waited on an earlier frame did not reach
the stem feed's truncation, which only served the frame that the stem
worked on. The cut frame's columns stayed behind the earlier frame's and
shifted every later frame's rows.

Changes
-------

* The ring's six slots form one ring of 192 units of eight positions. Each
  stem row takes W/16 units right after the row before it and may run on
  into the next slot (specification, section Row stores). The fetch unit
  and the writer add the row's origin to the position and take the next
  slot on the carry.
* Each stem pass waits only for the unit it writes. Rows are let go in
  order, so the oldest row still to be read bounds the free units ahead of
  the stem's origin, and one registered count replaces the per-slot checks.
* The group list became a list of frames with eight entries, each counting
  the groups that the stem has opened. A tall narrow frame takes one entry.
* A cut takes its frame's entry off the list, or marks it dead when the deep
  work is on it. Its cut entry joins the list only when the stem has left
  the frames before it, so the cut is reported behind their rows.
* The stem's frame list holds three frames, each with a cut flag. The stem
  feed counts, from the newest frame's first group on, the columns of the
  frames before it, lost ones included, and on that frame's cut keeps only
  those.
* ``LANES`` must be 16 or 32, so that a stem pass never straddles two slots.

Bench runs
----------

The four cases and a fast frame after a wide one are sections of
``truncate`` and ``blanking`` (``tb/README.rst``). The bench was changed
with them to accept a dropped cut frame, which interface, section
Back-pressure, allows: on the mended RTL every cut frame right behind a
complete one is dropped and counted in the earlier frame's packet.

.. list-table::
   :header-rows: 1

   * - case (16 lanes, shortest legal lines)
     - RTL of ``078858e``
     - ``a003365``
   * - W = 32 frame after a frame cut in line 1
     - the earlier frame's packet carries bit 10, the next frame loses
       input
     - exact, cut frame dropped and counted
   * - two cuts behind a W = 512 frame
     - ``no_group_overflow`` at cycle 209,904; no packet until a core reset
       without assertions
     - exact, both cut frames dropped and counted
   * - W = 512 then 16, 128 then 16, 512 then 16 and 16
     - bit 10, shifted rows (word 2 -11.5754 against -6.48117)
     - exact, bit 10 clear
   * - W = 512 then 192, 512 then 320
     - bit 10, zero results with status 0002
     - exact, bit 10 clear
   * - cut after 512 then 16, later frames
     - bit 10, then a complete frame without a packet
     - exact
   * - two cuts behind a fast 16 x 200 frame
     - ``no packet for frame 0, which is complete``, then the assertion
       "iris feed skipped a pixel"
     - later frames exact

All twelve runs pass on ``a003365`` in 33 s one after another. Both
``truncate`` and ``blanking`` fail on the RTL of ``078858e``.

A sweep outside the repository, with a scratch generator built on
``model/generate.py``, ran one narrower frame of every width from 16 to
496 (24 or 48 lines) right after a 16-line frame of W = 512, 496 and 448,
at the shortest legal lines, and 39 further pairs with W = 512, 384, 256
and 128 first: 127 runs, all exact with bit 10 clear. The stem feed held
at most 20 of its 32 columns in the runs after W = 512, 496 and 448. A first version that waited
for a row's whole units at its first pass overran at W = 352 and 368 after
W = 512, which the wait for each pass's own unit removed.

In RTL simulation of W = 512 followed by W = 16, dec1 let rows ``4g`` to
``4g+3`` of the wide frame's last group go 37,700, 40,400, 47,200 and
49,800 core cycles after its last window pixel, and the group left the list
52,200 cycles after it. With W = 352 following, row ``4g`` went 39,000
cycles after it, because the narrower frame's stem passes come first.

A short frame of another width between two wide frames
-------------------------------------------------------

A review of the changed plan (design review, T1) found that the lag rule
stalled the stem when a short frame of another width lay between two frames
of one width. With 512 x 16, 208 x 8 and 512 x 16 at the line rule, row
``n - 6 - s`` of the third frame's first row fell into the first frame's
last group, which stays live for about 31,000 more core cycles, and the
stem feed overran. In ``6c54640`` the rule applies only while every frame in
the deep list has the stem's width. The new section of ``blanking`` failed
on ``af0fc02`` (bit 10 in its first packet, zero results in its third) and
passes on ``6c54640``. The same case with a 16 x 8 middle frame no longer
stalls either, but the 16 x 8 frame is dropped, because its sums reach the
solver while the solver still fits the 512-wide frame (interface, section
Back-pressure). That drop stays open.

Check of the check
------------------

``no_live_row_overwritten`` keeps, in simulation, the number of the row
last written into each ring unit, and asserts that every enc2 and dec1
pass finds its own row's number in all units of the rows it reads. On a
copy of the RTL whose free count ignores the live rows, a W = 320 frame of
320-word lines right after a W = 512 frame (the last section of
``blanking``) stopped on it at 1,819,530 ns, and ``truncate`` and
``workload`` passed. The mended RTL runs the same input with bit 10 set as
due.

Timing
------

Global placement of ``a003365`` read -130.6 ps at SS on the skip read path
of the fetch unit: the position sum, its carry into the choice of slot, the
row-store arbiter, the window grant and the head pass register. A skip pass
covers two positions from an even one, which never straddle two slots, so
in ``af0fc02`` the sequencer gives each dec1 pass the slot of its first
position and the fetch unit adds the origin only for the address. Global
placement of ``af0fc02`` then read -29.6 ps (``u_fit``), the tree stage
-40.3 ps and the global route -44.9 ps, both at
``u_stats/u_pupil/root_t2[27]`` (``runs.rst``).

The layout of ``af0fc02`` was not routed, because ``6c54640`` changed the
sequencer.

Size
----

Synthesis of the mended RTL gave 170,880 cells against 168,354 for
``078858e`` (``synth_stat.txt``), and the sequencer 7,300 against 5,389.
Synthesis of ``6c54640`` gave 170,844 cells.

Layout
------

The layout ``east`` of ``6c54640`` was built from the RTL on a replaced
machine (flow of ``05bb784``, at ``89d980e``), each stage from the saved
database of the one before, at 10 threads and the detailed route at 14.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - hold
     - time
   * - global placement
     - -43.5 ps (placement estimate)
     - -0.233 ns
     - \-
     - 30 min
   * - repair and legalization
     - -18.2 ps
     - -0.104 ns
     - -14.8 ps before hold repair
     - 7 min
   * - tree stage with its repair (4,152 hold buffers)
     - -23.4 ps
     - -0.402 ns
     - +4.7 ps
     - 12 min
   * - global route with its repair (369 hold buffers), no overflow
     - -27.5 ps (``u_stats/u_pupil/root_t2[27]``)
     - -0.309 ns
     - +10.0 ps
     - 19 min
   * - detailed route: 72,557, 7,632, 4,120, 158, 4, 2, 2 and 0
       violations after iterations 0 to 7, peak 44.2 GB
     - \-
     - \-
     - \-
     - 1 h 35 min in the iterations
   * - fill and final step (final step's extraction)
     - -33.7 ps
     - -0.294 ns
     - -5.9 ps
     - 2 min

The final step's report found slews of up to 453 ps at SS, over the
320 ps limit, on the inputs of ``u_cnn/u_parameters``:

.. code-block:: text

   u_cnn/u_parameters/_09580_/A2         320.00  452.93 -132.93 (VIOLATED)

The worst net, ``net19210``, is driven by a ``BUFx5`` that the placement's
repair inserted and has 128 loads, and a second net of 46 loads behind a
``BUFx3`` follows it. The timing ECO stage's ``repair_design`` (10% slew
margin) found 6 slew violations and buffered them:

.. code-block:: text

   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 6 nets.

A whole sign-off run on ``east`` (``-D variant=east -j 8``) passed size,
structure, design, bench (16 of 16), coverage, placement and equiv (6 of 6
items) and was stopped in gatesim, because it held 26.5 GB and the second
detailed route needs about 44 GB. Its extraction (``parasitics/SS.spef``
and ``FF.spef``) fed the timing ECO stage (``make -f flow/flow.mk
eco_stage_grt ET_VARIANT=east_base``, 10 min at 4 threads):

.. code-block:: text

   eco_timing: before repair
   worst slack max -33.7
   worst slack min -3.0
   eco_skew: 11 leaves delayed
   eco_timing: after repair, new wires estimated from placement
   worst slack max 1.0
   worst slack min 10.0
   eco_timing: 330 instances added, resized or moved, 0 removed, 657 nets rerouted

The base revision ``east_base`` was then taken on as ``make base`` does
(``route_from_grt finish_from_route``, then ``eco_vt_swap gds_from_final``
with ``ET_VT_TWINS=1``). The second detailed route ended with 0 violations
after 7 iterations (71,832, 7,130, 4,065, 131, 1, 1 and 0; 1 h 41 min in
the iterations, peak 42.8 GB). With the final step's extraction, setup read
-30.3 ps (TNS -81.5 ps) and hold +5.0 ps, and the report found no slew
over its limit. The swap stage gave 16 cells their SLVT twins in four
rounds:

.. code-block:: text

   eco_vt_swap: after the swaps (16 cells)
   worst slack max 3.8
   worst slack min 5.0
   tns max 0.0
   eco_vt_swap: SLVT share 0.010%

These figures rest on the flow's own extraction. No sign-off run has read
``east_base`` yet.

The floorplan check fails the utilization of the new netlist at the
floorplan, 46.5% against 46 +- 0.5 (23,389 um\ :sup:`2` of cells with the
scan swap, 17,979 um\ :sup:`2` of macros over the 88,936 um\ :sup:`2` core).
The outline was frozen with ``078858e`` and the locked die area keeps it,
so the miss stands in ``signoff/pending`` as ``check_floorplan.utilization``.
