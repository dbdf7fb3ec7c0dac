Logic checks on the placed lane
===============================

Before the lane is routed, the sign-off logic checks were run once on its
DEF after global placement (commit 9918a30, in a fresh clone, with
``files.def`` pointed at ``3_3_place_gp.def`` for this run only). The aim was
to see whether the scan entry under ``[[inserted]]`` and the clock gates need
more settings. They do not.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - size
     - pass, 24,123 of 54,000 planned cells (``synth_cells`` 24,128)
     - 10 s
   * - structure
     - pass, no ``[[allow]]`` needed for the six clock gates
     - 11 s
   * - equiv
     - pass, with ``scan_en = 0`` and the scan outputs not compared
     - 16 s
   * - rtl
     - pass, 79 of 13,673 compare points on random cycles
     - 222 s

The points left to random cycles are the partial products of
``lane_cgrad`` (``u_cgrad.product5``), which synthesis builds as radix-4
digits. The same placed netlist is proved equal to the RTL by ``make equiv``
(6 s), and the synthesized one by ``make equiv-synth``.

Not run: gatesim, crossings and the layout and timing groups, which need
the routed lane.
