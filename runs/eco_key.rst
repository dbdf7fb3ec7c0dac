Direction key by metal-only change (revision key)
=================================================

Revision ``key`` widens the loss direction's key to 64 bits (specification,
section Loss direction): a type-5 packet sets the direction only with
``0x0D1EC7ED`` in bits 63:32 and ``0x64C0DE64`` in bits 95:64. The RTL change
is ``eco/key/key.patch``, applied after ``eco/dir/``'s to the copy in
``build/source_key`` (``runs/key_function.rst``). The layout change is round
1 of ``make eco LEVEL=sge_ingress REVISION=key``: ``flow/eco_metal.tcl``
sources ``eco/key/metal.tcl`` on revision ``spare``'s routed ingress, and
builds the new compare from spare cells by rewiring alone. The lane and
the top are revision ``spare``'s as they are, and the top's GDS is merged
again with the new ingress.

Figures come from run metal-1, this machine's build at commit dadc437 with
the revision ``spare`` databases of run spare-2, and from sign-off runs of
that build. The release figures are in ``runs/release_13.rst``.

The compare
-----------

Revision ``dir`` compares the low half and the type on the inputs of the
pin register, in five SLVT gates that end in a NAND2 into
``header_unkeyed_q``. The high half is compared beside it in the same way,
and joins through a spare NAND3 that takes the NAND2's place:

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - inputs
   * - 1
     - 4 NAND3, 1 NAND2 on the 14 one bits; 6 NOR3 on the 18 zero bits
     - ``w_data[95:64]``, tapped on each bit's buffer chain to the pin
       register
   * - 2
     - NOR3, NOR2 on the ones' terms; 2 NAND3 on the zeros' terms
     - level 1
   * - 3
     - NAND2 of the ones' two terms
     - level 2
   * - 4
     - NOR3, high for a match of the high half
     - level 3 and the zeros' two terms
   * - 5
     - NAND3 of dir's two match terms and the high match
     - into ``header_unkeyed_q/D``

Dir's NAND2 keeps its input wires and drives nothing. Each gate was taken
as the nearest unused SLVT spare of its function to the pins that it joins.

Spares used
-----------

Eighteen spares, all SLVT, 14 from the decode cluster at the high pin
registers and 4 from the one at ``header_unkeyed_q``: 7 NAND3, 8 NOR3, 2
NAND2 and 1 NOR2. The farthest pin that each one joins lies 1.7 to 14.1 um
away (median 9.8 um), inside the 20 um that the floorplan budgets.

.. image:: eco_key.png
   :width: 420

The spares used, in red over the merged GDS (M1 and M4), at the
ingress's north-west corner by the ``w_data[95:64]`` pins.

No cell changed. The stage compares every instance, fill and taps
included, with its start and found 0 of 65,860 changed in master, place or
orientation. Sign-off's frozen check, with the locked metal-only rule
(``base_layers``), passes its six items.

Wires
-----

165 pins moved, and 87 nets were routed again: the 18 gates' inputs and
outputs, the two tie nets that lost inputs, the key register's input, and
the buffer-chain nets where taps moved. The router reported no violation.

Each key tap moves ahead of the hold buffers before the pin register while
the key register keeps at least 15 ps of hold at FF, as in revision
``dir``. The high half's taps skip two buffers on 15 bits and three on 17.
On the low half this rewiring skipped one more buffer on 16 bits (2, 33,
35 to 40, 43, 48 to 50, 53, 56, 58, 59), since the estimate now reads the
extraction before the constraints (``runs/timing_gap.rst``).

Timing
------

Sign-off, in ps, at the ingress (worst of every path) and at the key
register (``make eco-paths`` on sign-off's extraction, which reads the
register within 0.1 ps of sign-off's timer). TNS is 0 at both revisions.

.. list-table::
   :header-rows: 1

   * - figure
     - spare
     - key
   * - ingress setup WNS, SS
     - +16.4
     - +16.4
   * - ingress hold WNS, SS
     - +30.6
     - +30.6
   * - ingress hold WNS, FF
     - +11.8
     - +11.8
   * - ``header_unkeyed_q`` setup, SS
     - +28.0 (``w_data[40]``)
     - +23.7 (``w_data[52]``)
   * - the same through the high half
     - none
     - +24.5 (``w_data[79]``)
   * - ``header_unkeyed_q`` hold, FF
     - +39.1 (dir)
     - +37.7 (``w_data[77]``)

The key register lost 4.3 ps, most of it in the NAND3 join, which is
slower than the NAND2 and stands 11 um from it. The first attempt met
timing, so none of the fallbacks (other spares, taps elsewhere on the
chains, the high half into its own spare flop) was needed. The third would
have added a register that the RTL lacks, which is why it would have had to
change ``eco/key/``'s RTL with it.

Proofs
------

.. list-table::
   :header-rows: 1

   * - proof
     - assumption
     - result
   * - round 1's netlist against the key RTL
     - none
     - EQUIVALENT, 15 s
   * - sign-off's equiv and rtl on ``sge_ingress_key``
     - none
     - pass
   * - key RTL against the frozen RTL (``make equiv-key-rtl``)
     - no valid west beat carries both halves, held by a filter on the
       west inputs and proved to keep the decode's cuts by induction
     - pass, and fails with ``KEY_FILTER=0``
   * - key RTL against revision ``dir``'s RTL (``make equiv-key-rtl``)
     - every valid type-5 beat with the low half carries the high half too
     - pass, and fails with ``KEY_FILTER=0``

The last two are described in ``runs/key_function.rst``. The spare gates
that the change left tied drive nothing, and the proofs leave them out.

Sign-off and own checks
-----------------------

``sge_ingress_key`` passes every check but ``record`` (no row of it in
``runs/signoff.csv`` before a release run). The key run and the released
runs pass on its bench. ``sge_lane_key`` passed every check but
``frozen`` and ``record`` in its first run, since its frozen start was
then revision ``spare``'s DEF, which sign-off refuses as equal to the final
layout. It now compares with revision ``dir``'s, as revision ``spare``
does, and passes. The top's first run, ``sge_key``, failed ``levels`` and
``record`` alone, for the cause given in ``runs/eco_spare.rst``, and read
+37.3 ps of setup at SS and +7.7 ps of hold at FF, as revision ``spare``.

The own checks of revision ``key``: ``check-eco`` 17 items (no cell added,
removed or moved at any level, the lane and the top unchanged from revision
``spare``), ``check-scan`` 30 (the chains as revision ``spare`` left them),
``check-reset`` 6, ``check-flat`` 11, ``check-slvt`` 3, ``check-budgets``
100 and ``flat-hierarchy`` 13, all passed.

Not checked
-----------

The two spare flops of the decode clusters were not needed, so no spare
flop was stitched into a chain by rewiring, and the chains are revision
``spare``'s. The fallbacks were not built.
