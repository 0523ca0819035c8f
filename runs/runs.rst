Runs
====

One row for each flow run that decided something. WNS and TNS are setup
slack at the slow corner in ns, hold is the worst hold slack at the fast
corner in ns, overflow is global-route overflow, DRC is the detailed
router's violation count, and area is standard-cell area in um\ :sup:`2`
without the macros. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - synthesis at 16, 24 and 32 lanes
     - :doc:`sizing`
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 19,943 / 22,647 / 24,748
   * - first placement, 16 lanes, ``flank``, trial outline
     - :doc:`place_trial`
     - global placement
     - -0.289
     - -223.2
     - -0.008
     - \-
     - \-
     - 24,066
   * - placement after the SRAM interface fixes, frozen outline
     - :doc:`place`
     - global placement
     - -0.114
     - -8.3
     - -0.017
     - \-
     - \-
     - 23,753
