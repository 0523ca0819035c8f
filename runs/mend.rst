Mended RTL and pin plan: bench runs and the new layout
======================================================

Three faults of the RTL frozen at ``54d6e9a`` and two pin groups off their
required edges made a new layout of every revision necessary. The RTL was
mended in ``bac080e`` and ``078858e``, and the pin plan in ``cd2a62e``.

Cut in a mid_dw row
-------------------

A frame cut (frame end, short window line or ``rst_pixel_n``) while the
sequencer was in ``DEEP_RUN`` of a mid_dw row hung the engine. The group
was marked dead and the sequencer waited in ``DEEP_DRAIN`` for the deep
queue to empty, but ``output_writer`` held each mid_dw word until later
passes of the same row had fetched its neighbours, and the abandoned row
issued none. The cut was never reported, and the next frame tripped
``no_group_overflow``. The sequencer now raises ``depthwise_release`` once a
dead group has no pass in flight, and the writer lets the held words go.

Stem ring
---------

The sequencer wrote each stem row into ring slot ``n mod 6`` without
checking that the row there had been read, and stem passes always won. When
the deep work fell behind, the stem wrote over a skip row that dec1 had
still to read, and the stem feed never filled, so bit 10 was never set. The
assertion meant to catch it compared a 2-bit entry index with 3-bit
pointers and skipped the entries in use while ``group_head[2]`` was set.

In ``bac080e`` the stem waits for a free slot, and the assertion checks
every entry in use. A narrow frame right after a wide one then waited for
the wide frame's last group, which holds four of the six slots until its
dec1 steps (about 6,200 core cycles after a W = 128 frame and 50,000 after
W = 512), and its 32-column feed overran. In ``078858e`` the ring packs
the rows of a narrow frame into a slot (specification, section Slot
rules), which gives the narrow frame the free positions that
whole-row slots left unused.

Bench runs
----------

The three cases are scenarios of the bench runs ``truncate`` and
``blanking`` (``tb/README.rst``). Each failed on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - case (16 lanes)
     - frozen RTL
     - ``bac080e``
     - ``078858e``
   * - frame end at the first pixel of window row 10, W = 48, 76-cycle lines
     - ``no_group_overflow`` fires; with assertions off no packet within
       350,000 cycles
     - status bits 1 and 3, zero counts, next frame exact
     - same
   * - W = 16 frame right after a W = 128 frame, shortest legal lines
     - ring-slot assertion; with assertions off word 5 is 0 where 7.5 is due
     - wide packet carries bit 10, narrow packet wrong
     - both exact (latency 15,239 cycles)
   * - two frames of W = 64 with lines of exactly 64 words
     - ring-slot assertion; with assertions off no bit 10
     - bit 10 in both packets, a later legal frame exact
     - same

Scratch cases of width changes at the shortest legal lines, with both frames
16 lines high, were run on the unit and top-level benches. On ``078858e``
128 to 16, 512 to 16, 256 to 16, 512 to 128, 256 to 128, 128 to 64 and 96
to 32 are exact at 16 and 32 lanes, as are 16 to 128 and 512 to 64, 256
and 448. These still overrun with bit 10 on legal input, as the
specification states: a W = 16 frame of more than 16 lines right after
W = 128 or 512 (the four-entry group list fills), and W = 192 or 320 right
after W = 512 at 16 lanes (the wide group's tail leaves 512 free positions
in the ring against about 576 to 640 needed). The workload run still gives
16.0 core cycles a pixel and a latency of 54,785 cycles.

Pin plan
--------

All 35 gaze pins stood on the notch's south edge, because the router had
found no access to the M4 stubs on the notch's west edge, and ``clk_pixel``
entered on the south edge 255 um from the pixel pins. The west-edge stubs
were centred half a track off the M4 grid (y 196.560 between tracks at
196.524 and 196.572), which left only via access. A detailed route of the 52
pixel and gaze nets alone on a placed database reproduced the failure
(``gaze_tdata[14]`` to ``[31]`` not visited, then DRT-0206). With every stub
centred on a track of its layer it reached all 52 ports with no violation,
also with 7,279 nets near the pins kept. The gaze stream now has 17 pins on
the notch's south edge and 18 on its west edge, and ``clk_pixel`` stands on
the west edge 1.92 um below ``pixel_data[0]``. The floorplan check holds
all three and failed with four violations on the old pin positions.

Layout of the mended RTL
------------------------

``make -f flow/flow.mk layout`` built ``east`` from the RTL of ``078858e``
(the flow of ``cd2a62e``) from 21:24 to 00:42 on 2026-12-24, at the pinned
counts (4 threads, the detailed route at 14 with jemalloc). A first start
on the RTL of ``cd2a62e`` was stopped in global placement when the packed
ring was committed.

.. list-table::
   :header-rows: 1

   * - step
     - figure
     - elapsed
   * - synthesis
     - 38,786 um\ :sup:`2` of cells; 148,160 cells with buffers and ties
       aside (sign-off's ``size``, at most 150,000; 145,349 on the RTL of
       ``54d6e9a``)
     - 6 min
   * - placement, clock tree and its repair
     - setup -16.4 ps, TNS -117.6 ps after the tree's repair
     - 55 min
   * - global route with repair
     - 0 overflow, 1,490,687 um; the setup repair ended at -19.5 ps with 89
       endpoints (worst ``u_cnn/u_fetch/pass[58]``), 375 hold buffers
     - 28 min
   * - detailed route
     - 69,851, 7,462, 4,294, 134 and 0 violations after iterations 0 to 4,
       0 antenna violations, peak 43.8 GB. Every pin was reached, the 18
       gaze pins on the notch's west edge and ``clk_pixel`` among them.
     - 1 h 41 min (1,729, 2,548, 1,207, 524 and 93 s)
   * - fill, final step, GDS
     - setup -31.3 ps, hold -9.4 ps, TNS -1,109.7 ps (final step's
       extraction)
     - 5 min

The routed layout misses setup by more than the earlier RTL's
(-13.3 ps, TNS -161.3 ps, :doc:`base`), and its worst paths end in the
fetch unit's pass register, which now carries the ring row origins.

A threshold-voltage swap on a copy of this layout was tried as the base
revision's last step, in place of the timing ECO stage and its second
detailed route (``flow/eco_vt_swap.tcl`` through a trial make target, not
committed). Setup reached the 3 ps margin after 14 rounds and 108 cells
swapped to SLVT. Hold went from -9.4 to -3.9 ps after 58 cells swapped to
RVT, and then stopped: nine endpoints stayed under 3 ps with no LVT cell
left on their paths, the worst at SRAM address pins.

.. code-block:: text

   eco_vt_swap: hold round 5: u_cnn/u_memories/u_l1a/u_macro/addr_in[0] -3.9 ps, 0 LVT logic cells
   eco_vt_swap: hold round 5, 9 endpoints under 3.0 ps, 0 cells to RVT
   Error: eco_vt_swap.tcl, 228 eco_vt_swap: 9 endpoints under 3.0 ps of hold slack, and no cell on their paths can take its RVT twin

The base revision therefore keeps ``make base`` as it is: the sign-off
run's extraction of ``east`` (``--only slack``) and the timing ECO stage
with its detailed route.

``signoff run signoff/eye_tracker.toml -D variant=east --only slack -j 8``
(``build/signoff/layout_slack``, 15 min) read the layout as the final step
did for setup and a little better for hold:

.. code-block:: text

   setup/func/SS fail -0.031282 ns (at least 0), u_fit/state[0]$_SDFFE_PP0P_/QN to u_fit/operand_b[0]$_SDFFE_PP0P_/D; 104 of 50324 endpoints miss, by 1.11 ns in all
   hold/func/FF fail -0.008259 ns (at least 0), u_stats/u_glint/glint_used[7]$_SDFFE_PP0P_/QN to u_fit/frame_glint_used[7]$_SDFFE_PP0P_/D; 29 of 50307 endpoints miss, by 0.08305 ns

Setup at TT and FF passes (+203.6 and +303.3 ps), and hold at SS and TT
(+2.1 and +5.7 ps).

The timing ECO stage on these parasitics (``make -f flow/flow.mk
eco_stage_grt ET_VARIANT=east_base``, from 01:13) moved clock sinks for
useful skew, delayed 26 leaves, removed 5 emptied clock buffers and
estimated the 81 changed clock nets from placement. Its setup repair then
found 124 endpoints (WNS -23.5 ps, TNS -508.2 ps) and stopped at once in
the global router:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco_timing.tcl, 385 GRT-0703

The stage had run without this error on the earlier RTL's layouts. The
setup repair's first move is buffer removal, which joins the global routes
of the buffer's two nets while the incremental global route is open, and
GRT-0703 is the router's message for a pin position that no segment of a
route reaches. Which buffer the repair tried to remove was not found. The
setup repair now skips buffer removal (``-skip_buffer_removal``), and the
stage ran to its end on the same inputs (02:12 to 02:27 on 2026-12-25):

.. list-table::
   :header-rows: 1

   * - step of the stage
     - setup WNS
     - hold WNS
     - setup TNS
   * - sign-off extraction of ``east``
     - -31.3 ps
     - -8.3 ps
     - -1,109.7 ps
   * - 47 sinks moved to a nearer leaf, 16 leaf copies, 5 emptied
       buffers removed, 26 leaves delayed (new wires not estimated)
     - -22.5 ps
     - -14.6 ps
     - -400.6 ps
   * - 81 changed clock nets estimated from placement
     - -23.5 ps
     - -38.3 ps
     - -508.2 ps
   * - after repair (45 resized, 12 buffers, 2 clones, 38 pin swaps for
       setup; 351 hold buffers and 182 inputs of moved registers brought
       to 20 ps)
     - +0.4 ps
     - +10.0 ps
     - 0

Setup did not reach the 8 ps margin that the stage asks (14 endpoints stay
under it), so the detailed route may leave a few picoseconds of setup
misses. The stage changed 642 instances, removed 5 and routed 1,254 nets
again.

Second detailed route and threshold-voltage swap
-------------------------------------------------

``make -f flow/flow.mk route_from_grt finish_from_route gds_from_final
ET_VARIANT=east_base`` at ``f79e895`` (02:28 to 04:16) routed the stage's
database again from its guides at 14 threads:

.. code-block:: text

   route: iteration 0 (size 5, mode 1) 70949 violations, 1842 s, peak 41.0 GB
   route: iteration 1 (size 5, mode 1) 7457 violations, 2486 s, peak 44.1 GB
   route: iteration 2 (size 5, mode 1) 4168 violations, 1044 s, peak 44.1 GB
   route: iteration 3 (size 7, mode 0) 140 violations, 498 s, peak 44.1 GB
   route: iteration 4 (size 7, mode 0) 0 violations, 94 s, peak 44.1 GB
   route: 0 rounds of antenna repair

The final step's extraction read setup -20.7 ps (TNS -155.1 ps) and hold
+0.8 ps, so setup lost 21 ps between the stage's placement estimate and
the routed wires. The threshold-voltage swap stage
(``make -f flow/flow.mk eco_vt_swap ET_VARIANT=east_base ET_VT_TWINS=1``,
7 min) closed it without touching a wire, and the base revision now ends
with it (``998229e``):

.. code-block:: text

   eco_vt_swap: setup round 1, 42 endpoints under 3.0 ps, 28 cells to SLVT
   eco_vt_swap: setup round 4, 2 endpoints under 3.0 ps, 1 cells to SLVT
   eco_vt_swap: hold round 1: u_cnn/u_parameters/stem_entry[0][143]$_SDFFCE_PN0P_/SI 0.8 ps, 0 LVT logic cells
   eco_vt_swap: no cell left on the paths under 3.0 ps; worst hold 0.8 ps
   eco_vt_swap: after the swaps (39 cells)
   worst slack max 3.8
   worst slack min 0.8
   eco_vt_swap: SLVT share 0.024%

Of the 39 swapped cells, 31 are ``OA211x2``, all of them in ``u_cnn/u_weight``
and ``u_fit/u_regfile``. The GDS was merged again with the SLVT views.

Sign-off of the base revision
-----------------------------

``signoff run signoff/eye_tracker.toml -D variant=east_base -j 10 --record
--out build/signoff/eye_tracker`` at ``998229e`` (04:39 to 06:28) ended
SIGNOFF PASS, with 28 checks passed and ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. Its
figures are in ``runs/signoff.csv``.

.. code-block:: text

   slack | setup/func/SS | 0.003805 ns (at least 0), u_fit/state[2]$_SDFFE_PP0P_/QN to u_fit/operand_b[3]$_SDFFE_PP0P_/D
   slack | hold/func/FF | 0.001102 ns (at least 0), u_cnn/u_parameters/stem_entry[0][98]$_SDFFCE_PN0P_/QN to u_cnn/u_parameters/stem_entry[0][143]$_SDFFCE_PN0P_/SI
   ir | drop/VSS | 1.9053 % (at most 2), 13.3 mV at u_cnn/u_memories/u_l3b/u_macro (18.785, 25.248)
   ir | drop/VDD | 1.3556 % (at most 2), 9.49 mV at u_skipb_clock_buffer (59.67, 386.37)
   clocks | slew/func/TT | 54.386 ps (at most 60), u_cnn/u_parameters/deep_entry[0][53]$_DFFE_PP_/CLK; 0 of 24063 pins over
   electrical | slew/func/SS | 0 pins over; worst u_cnn/u_memories/_3280_/A 0.2839 ns (at most 0.32)
   power | total | 69.33 mW on the run test=workload, mode func, corner TT
   size | cells | 1.4816e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

Setup at TT and FF passes by 201.1 and 288.1 ps, and hold at SS and TT by
15.9 and 8.0 ps. Equivalence proved all 24,063 registers and 34 outputs,
and the 24 gate-level runs passed on the synthesized and the final
netlists.

``make -k final_checks ET_VARIANT=east_base ET_VT_TWINS=1`` with this
run's extraction (7 min) passed the four-state reset run, the scan flush of
nine chains (2,971 or 2,972 flops on ``clk_core`` each, 252 on
``clk_pixel``), the SLVT share (0.02%) and the floorplan check (0
violations). Its clock report reads a register skew of 72.0 ps at SS
(aim 60), a mean insertion of 486.0 ps, port registers within 10.7 ps, and
SRAM clocks from -45.4 to +16.5 ps off the register mean.

The ECO revisions are not yet built on this base. Both functional ECO
stages ran on it up to the global route (``east_eco1``: 97 cells added, 18
removed, none moved; ``east_eco2``: 192 added, 6 removed, none moved, the
two new ``sticky`` registers on leaves 4.7 and 8.7 um away). At the stage's
placement estimate, setup at ``boundary_point`` went from 322.8 to 218.2 ps
(ECO 1), and at the two ``rounded_q[0]`` from 284.5 and 364.2 to 491.6 and
484.1 ps, with 411.7 and 449.6 ps at the new ``sticky`` registers (ECO 2).
Their detailed routes, swap stages, GDS and sign-off runs come next.

``.ci/run`` passed on a clone of ``d25d206`` with an empty ``HOME``
(30 min 32 s).
