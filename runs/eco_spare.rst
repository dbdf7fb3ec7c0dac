Spare cells (revision spare)
============================

Revision ``spare`` is revision ``dir`` with spare cells in every level, so
that a change after a base tapeout can be made in metal alone. The spare
set is designed in ``doc/floorplan.rst`` (section Spare cells). The stage is
round 1 of ``make eco LEVEL=... REVISION=spare``: ``flow/eco_patch.tcl``
sources ``flow/spare_cells.tcl`` with the level's clusters from
``flow/LEVEL/spares.tcl`` on the routed database of revision ``dir``. A
timing round (``flow/eco.tcl``) follows. Function, RTL and benches are
revision ``dir``'s, and the ingress reads dir's patched sources and
synthesis.

Figures come from run spare-2, this machine's build at commit eec04ef
(the partitions' stages first ran as spare-1 at f7195fe, with equal DEFs),
and from sign-off runs of that build. The release figures are in
``runs/release_13.rst``.

The stage
---------

Fill and decaps are taken out, every cluster's cells are created at the
cluster's centre, and the legalizer takes them to the nearest free sites
with every existing cell locked. Then fill goes back in, and only the nets
whose pins changed are routed: one tie net a cluster and the clock leaves
that took a spare flop. Every spare and tie cell is dont_touch, and each
tie net too, so the timing round cannot buffer or resize them.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares with ties
     - of the level's cells
     - tie nets
     - clock leaves
     - existing cells moved
     - router violations
   * - ``sge_ingress``
     - 31
     - 558
     - 2.06% of 27,027
     - 31
     - 30
     - 0
     - 0
   * - ``sge_lane``
     - 32
     - 534
     - 1.95% of 27,414
     - 32
     - 31
     - 0
     - 0
   * - ``sge``
     - 9
     - 120
     - 2.30% of 5,214
     - 9
     - 9
     - 0
     - 0

The cells are counted without fill and taps. The stage's own report
divides by all instances with taps and so gives 1.90%, 1.85% and 1.08%.
``check-eco`` finds every spare new, nothing removed, no cell moved and no
clock cell changed at any level. The timing round resized one lane cell and
swapped thresholds on eight lane cells and one ingress cell, and added no
buffer.

``make spare-report`` gives each level's spares by type with their area,
utilization with and without them, and how far every other cell lies from
the nearest spare of each type. Extract for the ingress:

.. code-block:: text

   558 spare cells with their tie cells, 27027 other standard cells (2.06% of them, fill and taps left out)
   type        cells  area um2  median um   90% um   max um  thresholds
   NAND3          46      7.38        9.1     15.2     23.8  L,SL
   NOR3           50      8.02        9.1     15.4     24.1  L,SL
   SDFH           33     12.03        9.3     15.6     25.5  R
   spare area 70.99 um2, 1.80% of the other standard cells' 3935.78 um2
   utilization 53.28% with the spares, 52.73% without

Each common type lies within 16 um of 90% of the partitions' cells. Only the
AOI22, OAI22, OR3 and OR4, which stand in the control and decode clusters
alone, are farther. At the top the median is 21 um, and the cells farthest
away (up to 129 um for the common types) are the west column's port
buffers, which no control change touches.

Pictures
--------

Spares in red over each level's merged GDS (``make eco-picture
REVISION=spare``), drawn with a halo so that single cells show:

.. image:: spare_ingress.png
   :width: 160

.. image:: spare_lane.png
   :width: 100%

.. image:: spare_top.png
   :width: 100%

Timing
------

The layout tool's own extraction read the ingress 6 ps and the lane 5 ps
worse after the stage than sign-off's extraction of revision ``dir`` did,
and the timing round brought both to its 10 ps margin. Sign-off, which is
what binds, reads no change beyond half a picosecond at the partitions.
In ps:

.. list-table::
   :header-rows: 1

   * - level
     - setup SS, dir
     - setup SS, spare
     - hold FF, dir
     - hold FF, spare
   * - ``sge_ingress``
     - +16.4
     - +16.4
     - +11.8
     - +11.8
   * - ``sge_lane``
     - +12.5
     - +13.0
     - +14.1
     - +14.1
   * - ``sge``
     - +37.8
     - +37.3
     - +7.3
     - +7.7

The worst five setup paths of each partition are the same paths before and
after, with the same stage split (``make path-mix PATH_STAGE=start`` and
``result``). The ingress's worst, ``u_reduce.u_add_total.sum[2]`` to
``u_prob.u_logit.s1_low[29]``, reads +15.8 ps on both, and the lane's,
``u_rgrad.u_add23.s1_subtract`` to ``s2_leading_zeros[1]``, +12.1 and
+12.0 ps:

.. code-block:: text

     slack  launch   CK-Q   cells  wires capture  setup uncert   CRPR    R/L/SL
     12.1   345.7   79.3   812.3    6.4   293.4  -31.1  -35.0   28.6   6/14/ 5   dir
     12.0   345.9   79.3   812.3    6.4   293.5  -31.1  -35.0   28.6   6/14/ 5   spare

The spare flops add a pin's load to 30 leaves of the ingress's tree, 31 of
the lane's and 9 of the top's, which moved the capture clocks by 0.1 to
0.5 ps.

Sign-off and own checks
-----------------------

``sge_lane_spare`` and ``sge_ingress_spare`` pass every check but
``record``, which fails because ``runs/signoff.csv`` has no row of these
configurations before a release run writes them. Their frozen check
compares with revision ``dir``'s DEF, keeps logic, ports, pins, pin order,
outline and clock tree, and excepts ``spare_*``. The proofs pass. Each
round's own proof against dir's patched RTL compares the outputs with the
registers free, not paired one to one (EQUIVALENT, 11 s for the ingress's
round 1), and the spares reach no output and no register, so no compared
point depends on them. Sign-off's equiv and rtl pass with the spare flops
in the netlist, since nothing reads them.
The top's first sign-off run passed every check but ``levels``
and ``record``. Its partitions' GDS had been streamed again, with equal
DEFs, after their own runs, so no run of theirs had judged those files,
and its power left the partitions out for that reason. The release run
builds them in order. The top's hold at FF, +7.7 ps, is on ``scan_in[3]``
into the ingress, the path that gave +7.3 ps in revision ``dir``.

The own checks of revision ``spare`` pass: ``check-eco`` 21 items,
``check-scan`` 30 (every chain shifted at dir's lengths, the ingress's at
1,151 to 1,153 flops), ``check-reset`` 6, ``check-flat`` 11,
``check-slvt`` 3, ``check-budgets`` 100 and ``flat-hierarchy`` 13.

Not checked
-----------

No spare was tried in a change other than revision ``key``'s, so the
distance figures stand for the rest. The spare flops' own timing is not a
path, since their D is constant, and only their clock pins load the tree.
