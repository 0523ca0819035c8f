Macro arrangements compared
===========================

The RTL of commit ``1f48890`` (16 lanes, 165,106 cells after synthesis) was
taken through floorplan, timing- and routability-driven global placement,
repair and legalization, clock tree and global route in both arrangements of
the floorplan (``make place_from_synth``, ``make cts_from_place``,
``make grt_from_cts``, with ``ET_ARRANGEMENT=flank`` and ``east``). Both used
the outline of 311.04 x 388.80 um and the same constraints. Timing is at the
slow corner with placement or global-route parasitics, hold at the fast
corner.

.. image:: place_east.png
   :width: 420

The picture is ``east`` after placement repair and legalization
(``3_place.odb``): macros in blue, the MAC lanes dark orange, the rest of the
CNN engine light orange, the statistics unit green, the solver purple.
``runs/place_flank.png`` shows ``flank`` at the same stage.

.. list-table:: the two arrangements, stage by stage
   :header-rows: 1

   * - stage and figure
     - ``flank``
     - ``east``
   * - global placement, WNS / TNS (ns)
     - -0.265 / -12.0
     - -0.052 / -0.51
   * - global placement, run time
     - 45 min
     - 39 min
   * - after repair and legalization, WNS / TNS (ns)
     - -0.075 / -2.24
     - -0.023 / -0.23
   * - after repair and legalization, worst path
     - SRAM read-data select to ``row_read_data``
     - solver state to the operand registers
   * - after the tree and its repair, WNS / TNS (ns)
     - -0.031 / -0.24
     - -0.027 / -0.51
   * - after the tree and its repair, hold WNS (ns)
     - -0.103
     - -0.110
   * - hold buffers after the tree (all / at SRAM inputs)
     - 18,470 / 233
     - 17,696 / 0
   * - global route overflow
     - 0
     - 0
   * - global route wire length
     - 1,508,162 um
     - 1,490,983 um
   * - global route usage (M2 to M7)
     - 17.6%
     - 17.4%
   * - global route, WNS / TNS before its repair (ns, endpoints)
     - -0.050 / -5.08, 292
     - -0.064 / -14.50, 722

In ``flank`` the weight macros stand on both sides of the array, so the SRAM
read-data select (``read_macro_qq``) reaches ``row_read_data`` across the
die. Global placement left that path at -265 ps and the reset fanout at
-263 ps, and after repair the select still missed by 75 ps. In ``east`` the
macros sit together south of the array. Its worst path after placement
repair was the solver's register-file read (state decode to
``operand_a``), which lies inside the solver, and its wire length at global
route was 1.1% shorter. At global route before its own repair ``east``
missed by 64 ps on the write data of ``u_wgta``. The nearest leaves of both
weight macros belong to the tree that the tool builds for the clock gates,
and the level choice fed them from its trunk, about 225 ps ahead of the
registers' mean, which the write data then had to make up.

Both arrangements routed globally with no overflow. The hold repair after
the tree was dominated in both by shift paths between flops on different
clock leaves (2,119 of the 2,715 hold misses left in ``flank``), not by the
SRAM inputs. ``east`` is kept: it is the better arrangement after placement
by 52 ps and by a tenth of the TNS, and its remaining paths are inside
units.

Hold at the SRAM inputs
-----------------------

``scripts/sram_hold_buffers.tcl`` counts, for every SRAM input pin, the
chain of hold buffers between the pin and its first other driver:

.. code-block:: text

   flank, after the tree:  233 hold buffers on 233 of 2098 SRAM inputs; 18470 hold buffers in the design
   east, after the tree:     0 hold buffers on 0 of 2098 SRAM inputs; 17696 hold buffers in the design
   east, second tree:      309 hold buffers on 296 of 2098 SRAM inputs; 8275 hold buffers in the design

In both first trees each SRAM was already clocked from a buffer of its own
at the tree level nearest 20 ps ahead of the registers' mean. The second
``east`` tree is the one that was routed. It was resumed from the same
snapshot with the chains reordered by clock leaf as well
(``doc/floorplan.rst``, sections Clock plan and Scan). Its repair
after the tree ended at WNS -4.8 ps, TNS -5.9 ps and hold +7.7 ps, with
fewer than half the hold buffers. ``u_l3a`` took 220 of its SRAM hold
buffers. Its global route (run without the flow's repair at that stage, to
save half an hour) had no overflow, 1,475,140 um of wire, and read WNS
-76.8 ps, TNS -8.84 ns and hold -29.6 ps with global-route parasitics. The
worst setup path there runs inside the argmax unit, from ``emit_x`` to
``shift_position``, whose registers sit behind a clock gate.

Not run or stopped
------------------

The repair stages of both first global routes were stopped after their
first iterations, once overflow and the timing before repair had been read,
to free the cores for the routed run. The hold figures of the first trees
come from ``repair_timing`` itself, which gave up within its margin
(``RSZ-0064``). Clock skew of these trees was read with
``scripts/clock_report.tcl`` on ``flank`` only: 201.5 ps over all
``clk_core`` registers at the slow corner, and a port-register spread of
66.1 ps against the 50 ps that sign-off allows.
