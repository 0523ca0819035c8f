Sizing by lane count
====================

The first synthesis of the full RTL was run at each lane count that the
plan accepts, with the flow's synthesis settings (hierarchical Yosys, no ABC
mapping, an empty adder map, LVT cells at the slow corner) and
``SYNTH_MEMORY_MAX_BITS`` raised to 8192 for the solver's microcode ROM. The
figures come from ``synth_stat.txt`` of each run. Cell area excludes the
twelve macros (17,979 um\ :sup:`2`).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - buffers and ties
     - cells without buffers and ties
     - flops
     - cell area (um\ :sup:`2`)
   * - 16
     - 161,386
     - 18,945
     - 142,441
     - 22,899
     - 19,943
   * - 24
     - 185,011
     - 21,673
     - 163,338
     - 24,384
     - 22,647
   * - 32
     - 202,377
     - 23,857
     - 178,520
     - 25,610
     - 24,748

A run at 24 lanes with ABC mapping in place of Yosys's own gate mapping gave
178,176 cells, so the mapping moves the count by 4% only.

``LANES`` is set to 16, the count nearest the requirement's 50,000 cells. The
corrected estimate of the block is about 160,000 cells, three times the
requirement, and each lane adds about 3,000 cells. The largest units at 24
lanes were the MAC array (30,600 cells), the solver's register file (11,700),
the window registers (11,600), the pupil sums (11,500), the output writer
(11,400), the argmax (10,400) and the requantization parameter file (9,900).
Every flop carries a synchronous reset, and the 24,000 flops with their reset
gates are close to a third of the count. No function was cut and nothing was
padded. At 16 lanes the count without buffers and ties stays inside the
sign-off size bar of 1.5 times the planned 100,000 cells.

At 46% utilization over the L-shaped core, the 16-lane netlist needs a core of
about 82,400 um\ :sup:`2`, a bounding box of about 332 um square with the
northeast quarter notched, against the plan's 280 um.

The frozen RTL (commit ``54d6e9a``, with the SRAM interface and fetch
fixes) was synthesized at 16 lanes in the run of commit ``1f48890``: 165,106
cells and 38,423 um\ :sup:`2` with the macros. ``make outline`` on that
netlist gives a box of 315.36 x 388.80 um for 46.0% over an L-shaped core of
88,936 um\ :sup:`2` (cells 20,799 um\ :sup:`2`, 1,754 um\ :sup:`2` of scan
growth for 24,064 flops, macros 17,979 um\ :sup:`2`). The runs so far use
the outline of 311.04 x 388.80 um, which gives about 46.6% on this netlist.
