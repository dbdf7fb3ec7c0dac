Floorplan
=========

The die is a 1.5:1 rectangle, long from west to east, built from three
kinds of block. The ingress partition is a full-height column at the west
edge. The four lane partitions are strips stacked north to south east of
it, lane 0 at the north. The egress is flat top-level logic in a column at
the east edge. Data enters at the west, crosses the lanes and leaves at the
east, so every partition sees its inputs on its west side and its outputs
on its east side.

.. image:: layout.png
   :width: 100%

The picture is the finished top of run clean-4, drawn from its merged GDS
by ``make gds-picture LEVEL=sge GDS_PICTURE_PNG=doc/layout.png`` on that
run's build. It draws M1, M4 and M7 alone (the rows of cells, the
partitions' wiring and the top's own wires and straps), with the SRAMs
outlined in red and the partitions in black. The white gaps
between the partitions are the channels.

Outline
-------

All coordinates are multiples of 2.16 um vertically (eight rows of 0.27 um,
and 45 M4 tracks of 0.048 um) and 0.432 um horizontally (eight sites, nine
M5 tracks), so every block's rows, pins and supply straps stay on the top's
grids.

.. list-table::
   :header-rows: 1

   * - block
     - size (um)
     - lower left at the top (um)
   * - top die
     - 359.424 x 239.76
     - 0, 0
   * - top core (margin 2.16)
     - 355.104 x 235.44
     - 2.16, 2.16
   * - port buffer column (top rows)
     - 3.456 wide, rows 2.376 of it
     - 2.16, 2.16
   * - ``u_ingress``
     - 54.864 x 235.44
     - 5.616, 2.16
   * - ``u_lane0`` to ``u_lane3``
     - 257.04 x 54.0 each
     - 66.96, 183.6 / 123.12 / 62.64 / 2.16
   * - egress column (top rows)
     - 26.784 east of a 6.48 channel
     - 330.48, 2.16

The height is set by the lanes. A lane is 200 rows high, and four lanes
with three 6.48 um channels give 4 x 54 + 3 x 6.48 = 235.44 um, which is
also the ingress height, so the die is 239.76 um high with its margins.
The die must be a 1.5:1 rectangle, which asks for 1.5 x 239.76 = 359.64 um
of width. The nearest multiple of 0.432 um is 359.424 um (832 sites), a
ratio of 1.4991, 0.06% under 1.5.

The partition widths come from their routed utilization (below), so the
egress column takes what is left of the width: 359.424 - 2 x 2.16 - 3.456 -
54.864 - 6.48 - 257.04 - 6.48 = 26.784 um. The 3.456 um column west of the
ingress holds the port buffers of the west stream, since sign-off wants a
buffer at every port that switches and the ingress would otherwise fill
the core's west edge. Every channel between partitions
is 6.48 um, under the 12 um limit. The floorplan check holds the top to
1.5:1 within 0.5% and every channel between partitions to 12 um.

Utilization
-----------

Utilization is standard cells, taps and macros over the core, as in
OpenROAD's design area report. The targets (54% in lanes, 52% in the
ingress) hold for the routed design, so the cores are sized from the
synthesized area plus what layout adds:

* The scan swap replaces each DFFHQN (0.29 um2 at x1) by an SDFH
  (0.36 um2), about 0.07 um2 per flop.
* Placement adds port buffers and repair buffers. The lane grew from
  3,197 um2 of synthesized cells to 3,769 um2 placed with taps and scan.
* The clock tree, timing repair and the hold buffers of the scan chains
  are expected to add about 6% of the cell area, 3 points of utilization.

At 264.384 um the first lane came out of routing at 52.5%, and the first
ingress, at 57.456 um, at 49.8%, so both were narrowed. The lane's routed
design holds 7,494 um2 (macros, cells and taps, without fillers), and
7,494 / (257.04 x 54) = 54.0%. The ingress holds 6,756 um2, and
6,756 / (54.864 x 235.44) = 52.3%. Placement to routing added about 2.5
points on the lane and 3.5 on the ingress, most of it hold buffers for the
scan chains. The floorplan check (``make check-floorplan``) holds placed
layouts to the target minus 5 and plus 2 points, and routed ones to 2
points either way.

Lane
----

The seven SRAMs stand in one row flush with the lane's north edge, so no
short rows are left above them. From west to east:

.. image:: lane.png
   :width: 100%

The lane of run clean-4, drawn as the top above (``make gds-picture
LEVEL=sge_lane GDS_PICTURE_PNG=doc/lane.png``), north up.


.. list-table::
   :header-rows: 1

   * - column
     - macro
     - orientation
     - pins face
   * - 1
     - stationary buffer 0 (``u_stat.g_buffer[0]``)
     - R0
     - west, the similarity units
   * - 2
     - stationary buffer 1
     - MY
     - east, pin channel 1
   * - 3
     - row history (``u_hist``)
     - MY
     - east, pin channel 2
   * - 4
     - accumulator banks 0 and 1, stacked 0.432 um apart
     - MY
     - east, pin channel 3
   * - 5
     - accumulator banks 2 and 3, stacked 0.432 um apart
     - MY
     - east, the accumulator logic

The stationary buffers and the history serve both sides, so they sit in
the middle, and the banks serve ``lane_cgrad`` only, so they face east.
Each pin channel is 5.616 um wide. Rows stop 3 um short of every macro, so
no row is left in a channel, and a placement blockage keeps each channel
free for the pins' wires. The row starts where the similarity and control
units' share of the cell area ends (``u_sim`` and ``u_ctrl`` against
``u_rgrad`` and ``u_cgrad``, counted from the instance names). The strip
under the macros is 9 um of full-width rows that both sides share.

The ingress interface (``blk_*``, ``row_*``, ``coef_*``, ``part_*``, north
to south) is on the west edge on M4, the egress interface (``rg_*``,
``cg_*``) on the east edge, and ``clk``, ``rst_n``, ``scan_en`` and the
scan ports on the south edge near the west end, on M5. The M5 straps reach
the south edge in pairs every 2.7 um (the first spans 0.24 to 0.552 um), and
the top's router finds no way into a pin that faces a strap's end, so the
pins are spread over the free spans between the pairs, 0.15 um clear of
each (0.702 to 2.79 um and 3.402 to 5.49 um). The floorplan check fails any
signal pin whose first micron of access comes within 0.1 um of a supply
strap. The ingress's south pins keep clear of its straps the same way.

A bank pair stands 0.432 um apart (nine M4 tracks). The upper bank's
lowest pin lies 0.048 um above its edge, and where the banks abutted its
wire broke the spacing to the lower bank's obstruction.

Ingress
-------

.. image:: ingress.png
   :align: right

The ingress of run clean-4 is drawn at the right (``make gds-picture
LEVEL=sge_ingress GDS_PICTURE_PNG=doc/ingress.png``), north up, with its
two staging macros in red on the west edge.

The two staging macros (16.72 x 84 um) stand one above the other, 0.432 um
apart for the same reason as the lane's banks, flush with the west edge in
the middle of the height (``u_stage_low`` on top),
mirrored so their pins face east to the staging logic. The west stream
enters above and below them: ``w_data[127:0]`` at the north, which feeds
lanes 0 and 1 and the low staging macro, and ``w_data[255:128]``,
``w_valid`` and ``w_ready`` at the south.

On the east edge, each lane's row element and block word
(``row_elem[16k+15:16k]``, ``blk_data[64k+63:64k]``) leave level with lane
k. The probability unit's interfaces (``part_*``, ``coef_*``), the
broadcast row and block controls and ``crd_valid`` sit at the middle of the
east side, around the channel between lanes 1 and 2, where the credit
pipeline arrives. Clock, resets and scan ports are on the south edge near
the east end, beside the channel that carries the clock trunk.

Top pins
--------

``w_*`` are on the west edge, level with the ingress's stream pins. Lane k
fills bits 32k+31 to 32k of ``e_rg_data`` and ``e_cg_data``, so those slices
leave on the east edge level with lane k, and the valids and
``e_rg_credit`` at the middle channel. ``clk``, ``rst_n``, ``scan_en`` and
the 22 scan ports are on the south edge between x = 60.5 and 75.5 um, at the
foot of the channel between the ingress and the lanes.

Power grid
----------

Partitions carry M1 and M2 rails, M5 straps at a 2.7 um pitch and M6
straps at 5.4 um (``flow/pdn_partition.tcl``), and the M6 straps are their
supply pins. The
SRAMs' supply pins are M4 bars across each macro, which the M5 straps cross
with vias from a macro grid. The top (``flow/pdn_top.tcl``) repeats the
rails and M5/M6 straps for its own rows, adds M7 straps over the whole die
that land on the partitions' M6 pins, and M8 and M9 straps for power only,
with the top's supply pins on M9. The upper grid is sized for the current
of a lane, 49 mA on each rail, which enters the top's grid from the lane's
M6 straps (0.288 um, 1.32 ohm/um):

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of each rail (um)
     - set by
   * - M7
     - 0.544
     - 5.4
     - no point of a partition's M6 more than 2.7 um from its rail's strap,
       and a pair astride the lanes' centre line, where the drop analysis
       feeds each lane's current (``runs/ir_top.rst``)
   * - M8
     - 2.0
     - 7.2
     - carries each lane's current across to the M9 straps, 1.6 um apart
   * - M9
     - 3.2
     - 12.5
     - one strap of each rail through every bump of its 50 um grid

Every crossing of an M7 strap with a partition's M6 pin of its rail has a
via array. The drop at the top is 1.27% on VDD and 1.42% on VSS against
1.6% (run ir-6, ``runs/ir_top.rst``). The M6 to M7 and M8 to M9 vias are given cut pitches of 0.078
and 0.114 um, because the kit's deck wants more via spacing than pdngen's
default arrays. The top's own M5 and M6 straps stop 0.3 um short of every
partition (``flow/pdn_top_post.tcl``). Where one ended under an M7 strap the
core and partition grids both dropped vias there, which broke the V6 cut
spacing, and an M6 to M7 via left across a cut-back strap within 0.1 um of a
partition broke M6 spacing to the partition's blocked M6, so those vias are
removed.
M8 and M9 have no resistance in the platform, so the top's
final report sets them to 8.4e-3 and 8.9e-3 ohm a square first
(``flow/sge/final_pre.tcl``).

Signals route on M2 to M6 in the partitions and on M2 to M7 at the top.

Partition abstracts
-------------------

The top places each partition as its LEF, written from the routed
partition (``flow/abstract.tcl``). The LEF blocks M1 to M6 over the whole
outline, so the top's nets cross a partition on M7 alone, and a partition
that is rerouted later (the 910 MHz ECO) cannot meet a top wire that its
own router never saw. Every signal pin gets a window through the blocks,
one spacing wider than the pin on either side and one pitch deep, inside a
zone that is blocked at minimum width (``flow/abstract_lef.tcl``). The top
then enters each pin in its own layer from the channel. The floorplan check
counts the top's signal wires on M1 to M6 inside any partition outline on
the routed top, and fails on any: the layout before this change had 15,525
such pieces, mostly the ``w_*`` nets to port buffers east of the ingress.
Sign-off wants a buffer at every port that switches, so the west stream's
port buffers now stand in the column of rows west of the ingress (Outline),
and the ingress repairs 25 ps more hold on its west stream in its own
layout, since that column leaves little room for hold buffers.

GDS
---

The GDS carries pins on datatype 251 and drawn metal on datatype 0, and the
kit's DRC deck reads datatype 0 only. After each level's GDS the flow copies
any pin shape without drawn metal under it to datatype 0
(``flow/gds_pins.py``). The top's GDS holds the partitions' GDS.

Scan
----

After the floorplan every DFFHQN is replaced by the SDFH of the same drive
and threshold, with SE on ``scan_en`` (``flow/scan_swap.tcl``). The SDFH has
only QN, so each chain shifts through QN into the next SI and inverts at
every stage: a pattern shifted in comes out bit-inverted after an odd
number of flops. After global placement the flops are cut into vertical
slices of equal count, one chain each, and each chain runs north through
even bands of 10 rows and back south through the odd ones, so it starts
and ends near the scan ports at the south edge (``flow/scan_stitch.tcl``).
The order of every chain is written to
``build/<level>/layout/results/asap7/<level>/base/scan_chains.txt`` for the
scan shift simulation. Timing repair after global placement builds the
``scan_en`` tree, and the flow fails if the port still drives more than 64
loads.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
   * - ``sge_lane``
     - 4
     - 1,087, 1,088, 1,087, 1,088
   * - ``sge_ingress``
     - 4
     - 1,150, 1,151, 1,151, 1,151
   * - ``sge``
     - 2
     - 267, 268

Clock tree
----------

Each partition's tree is built after placement on M5 wire values, with
skew bounded at 25 ps. The SRAMs are taken off the clock before the tree is
built. Each then gets a buffer of its own, fed two stages above the
register leaves of its branch (in the lane, below its unit's clock gate), so
it is clocked about 60 ps ahead of the registers that write it and needs
fewer hold buffers on its inputs. After the tree the flow SDC is read again,
so the port delays count from the registers' mean clock arrival, and
timing is repaired with 50 ps of setup and 15 ps of hold margin.

The top's tree is the one the tree builder made, and it has the shape the
plan asks for: a trunk up the channel between the ingress and the lanes,
with a tap to each partition's clock pin. The root buffer
(``clkbuf_0_clk``, BUFx10) stands in that channel at y = 92 um, fed from
the ``clk`` pin at the foot of the channel. Each lane's clock pin, at the
lane's south-west corner, is reached through one leaf buffer in the channel
beside it, and the ingress's pin, at its south-east corner, through two
buffers down the channel. The top's own registers (reset stages, credit
pipeline, egress) hang on deeper branches of the same root.

The partitions' views carry their insertion delay as ``max_clock_tree_path``
(about 310 ps in the lane and 230 ps in the ingress at SS), and the builder
balances the partitions' registers against the top's own, not their clock
pins. So the lanes' pins are reached first and the ingress's about 70 ps
later, which does what a trunk with a delayed ingress tap would, and the
top's registers last. We keep this tree, since a trunk scripted by hand
would have to repeat that balance, and the 910 MHz ECO freezes it. Late
arrival at SS in the clean rebuild's top (run clean-1, whose slack, drop
and power figures run clean-3 repeats exactly), in ps:

.. list-table::
   :header-rows: 1

   * - sink
     - tap buffers
     - clock pin
   * - ``u_lane0`` to ``u_lane3``
     - 1 (BUFx5 to BUFx8, in the channel at the lane's south-west corner)
     - 166 to 175
   * - ``u_ingress``
     - 2 (BUFx4, BUFx8, down the channel to its south-east corner)
     - 241
   * - top registers (``u_egress``)
     - up to 8
     - about 409

Flat timing across the hierarchy (``make check-flat``) judges the balance
at 875 and 910 MHz, setup at SS and hold at SS and FF.

Spare cells
-----------

Revision spare adds spare cells to every level, so that a change found
after a base tapeout can be made in the metal layers alone. A spare gate
sits in the rows with every input on its cluster's tie cell (TIELO) and
its output open, and a change rewires it from V1 up. The spares are
dont_touch, so no later timing round resizes or removes them.

What a late change needs
~~~~~~~~~~~~~~~~~~~~~~~~

Most late changes land in control logic, not in the datapaths, and are one
or two gates deep: an extra term in an enable, a select that takes another
condition, a counter limit, a flag that waits one more cycle. By level:

* In the ingress, the packet decode and the pin registers take a new header
  field or type, which means a compare of up to 32 bits joined into an
  existing one. The schedulers (``u_sched``) and the probability unit's
  selects (``u_prob.term_*``, ``u_prob.sequence_*``) take extra terms in
  their issue and select logic.
* In the lane, the lane control (``u_ctrl.stage*``), the accumulator
  control (``u_cgrad.clear*``, ``drain_*``, ``line_*``), the row-gradient
  and similarity pipelines' valids and the pin registers of the pass.
* At the top, the egress valids and credit, and the credit and reset
  pipelines in the channels, where a change is a stage more or an inverted
  sense.

Wire budget
~~~~~~~~~~~

A spare is further from its loads than a cell that placement put there, so
its distance is what limits it. Every micron of M2 or M3 adds about
0.17 fF, which an x1 SLVT gate drives at SS at about 4.4 ps per fF (NAND3x1
at 20 ps input slew), so 0.75 ps per micron, and the next gate sees a
slower edge on top. The worst 1 GHz control paths have 10 to 40 ps of
slack, and the key compare into ``header_unkeyed_q`` about 28 ps at SS, so
a change there has room for about 35 to 45 um of added wire. A spare put
into a connection adds wire both to and from itself, about twice its
distance from the cells it joins, so a spare should sit within about 20 um
(Manhattan) of them.

A grid of clusters with column pitch ``p_x`` and row pitch ``p_y`` puts every
point within ``(p_x + p_y) / 2`` of a cluster centre. That gives the grids
below:

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - pitch (um)
     - farthest point (um)
   * - ``sge_ingress``
     - 3 columns, 10 rows
     - 18.3 x 23.5
     - 20.9
   * - ``sge_lane``
     - 12 columns, 3 rows
     - 21.4 x 18.0
     - 19.7
   * - ``sge`` (egress column)
     - 1 column, 4 rows
     - 34.3 x 58.9
     - 46.6

Grid points on an SRAM and its 2 um halo are dropped. At the top the grid
covers the egress column only, since the rest of the top is partitions and
channels. The egress is mostly output registers with 35 ps of slack at SS,
so its wider pitch stands there.

Clusters
~~~~~~~~

Four kinds of cluster are used, each with one tie cell. ASAP7 draws its
2:1 multiplexer only at the xp sizes that the flow bars, so an AO22 with an
inverter of the cluster serves as the multiplexer.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - threshold
     - where
   * - general
     - INV, BUF, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AOI21, OAI21, NAND3,
       NOR3, AO22, SDFH (14)
     - LVT
     - grid points
   * - control
     - 3 INV, 2 BUF, 2 NAND2, 2 NOR2, AND2, OR2, XOR2, XNOR2, AOI21, OAI21,
       AOI22, OAI22, 2 NAND3, 2 NOR3, AO22, SDFH (23)
     - SLVT
     - control registers
   * - decode
     - 4 INV, 2 BUF, 2 NAND2, 2 NOR2, 5 NAND3, 7 NOR3, OR3, OR4, AND2, XNOR2,
       AO22, 2 SDFH (29)
     - SLVT
     - ingress key register and high pin registers
   * - channel
     - INV, BUF, NAND2, NOR2, AND2, OR2, AO22, SDFH (8)
     - SLVT
     - top's channel registers

Control and decode clusters stand at the mean place of the registers that
``flow/LEVEL/spares.tcl`` names for them. Their gates are SLVT, because a
change there lands on the level's tightest paths, where RVT gates miss on
gate delay alone. The flops keep the layout's RVT SDFH.

The decode clusters are sized for the case that the spares must carry: a
compare of another 32-bit header field joined into an existing one. With
3-input gates that is a tree of four or five gates in series, and it needs
about 12 three-input gates, four 2-input gates and the join, far more than
the one or two 3-input gates that an even spread of 2% gives a cluster.
Two decode clusters stand in the ingress, one at ``header_unkeyed_q`` and one
at the pin registers of bits 95:64, and hold 10 NAND3, 14 NOR3, 4 NAND2 and
4 NOR2 between them.

Every spare flop's D, SI and SE sit on the tie cell, and its clock pin is
put on the leaf net of the nearest flop. A flop with its clock tied off
would be an unclocked register, which sign-off's constrained check fails.
No clock cell changes, so the tree's skew moves only by the new pins' load.

Counts
~~~~~~

In the stage's first runs (spare-1 for the partitions, spare-2 for the top,
``make spare-report``), counted against the level's standard cells with
fill and taps left out:

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares with ties
     - share
     - spare area (um2)
     - utilization without, with
   * - ``sge_ingress``
     - 31
     - 558
     - 2.06%
     - 71.0
     - 52.73%, 53.28%
   * - ``sge_lane``
     - 32
     - 534
     - 1.95%
     - 67.6
     - 54.00%, 54.48%
   * - ``sge``
     - 9
     - 120
     - 2.30%
     - 14.7
     - (partitions)

The utilization targets (54% in the lane, 52% in the ingress) are the
function's, and the spares add half a point. Half of the cells of each
partition lie within 9.5 um of a spare of every common type, and 90% within
16 um. The report gives the full spread by type.

Budget of revision ready's change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision ready reads ``w_valid`` ahead of its pin register, so the change
has to carry the port's input path across the ingress to the ready
registers. We read the places and slacks below from revision key's routed
ingress with its extraction from run clean-8, before the stage was written.
Places are cell origins in um, and the port is at the south end of the
west edge.

.. list-table::
   :header-rows: 1

   * - what
     - cell
     - place
   * - ``w_valid`` port
     - 
     - (0.0, 1.0)
   * - input buffer
     - ``input403`` (BUFx2)
     - (2.9, 27.8)
   * - hold buffers into the pin register
     - ``hold4545``, ``hold4546``, ``hold4925`` (BUFx2)
     - (40.8 to 41.3, 79.4 to 79.9)
   * - pin register ``valid_q``
     - SDFH
     - (40.7, 79.7)
   * - ``ready_body`` and ``w_ready``
     - SDFH
     - (40.7, 137.2) and (40.6, 138.0)
   * - body counter ``outstanding``
     - SDFH
     - (44.5 to 47.8, 141.5 to 143.9)
   * - unused SLVT control clusters
     - ``block_control``, ``parse_count``, ``sched_rows``, ``sched_issue``
     - (33.6 to 48.6, 136.9 to 141.8)
   * - unused SLVT control cluster halfway
     - ``decode_control``
     - (40.6 to 43.4, 114.2 to 115.3)

The input buffer's run to the hold buffers is already 90 um long, and the
ready registers sit 58 um further north, so ``w_valid`` reaches them over
about 150 um of wire from the input buffer. The rest of the cone (the
count compare, ``in_body``, ``body_open``, the reset term) stands within
5 um of the ready registers, so the owed term is formed there from
registers and ``w_valid`` joins it at the last gate.

Setup at SS counts from the input buffer's output, 932.8 ps after the
edge (258.3 ps of clock latency, the 600 ps input budget, the port and
the buffer). ``ready_body`` requires its input by 1,154.9 ps, so 222 ps
remain for wire and gates. With about 0.17 fF and 32 ohm a micron on M2
to M4, the 58 um branch adds about 10 fF and 2 kohm, which a BUFx2
drives at SS in about 30 ps. An x1 SLVT gate with its output beside the
registers takes 15 to 30 ps, and the ``w_ready`` register's AO21 another
25 ps. From a tap after the hold buffers (1,043 ps at SS), that leaves
about 50 ps at ``w_ready``, and each hold buffer skipped gives back 25 to
60 ps.

Hold at FF sets how far ahead of the hold buffers the tap may go. After
all three, ``w_valid`` arrives at 209.3 ps and ``ready_body`` needs it
after 165.4 ps, so one x1 gate of about 10 ps leaves about 54 ps in
sign-off's constraints. The layout's constraints give the west inputs
25 ps more hold than sign-off, for the chip's port buffers in the narrow
column west of the ingress, so about 29 ps there. Each hold buffer skipped
costs 11.5 to 30 ps at FF. The stage moves the tap ahead one buffer at a
time while the estimate in the layout's constraints stays at or above
15 ps, which we expect to skip the last buffer only.

The change takes SLVT control spares within 4 um of the ready registers:

.. list-table::
   :header-rows: 1

   * - term
     - spare
     - inputs
   * - count above the firing beat, out of reset
     - NOR3 of ``sched_rows``
     - count zero, last beat firing, reset
   * - in a body, open and ready raised
     - NOR3 of ``block_control``
     - ``in_body`` and ``ready_body`` (QN), body closed
   * - owed term, low when owed
     - NAND3 of ``block_control``
     - the two above and the compare's "not above"
   * - last gate into ``ready_body``
     - OAI21 of ``block_control``
     - owed term, ``w_valid``, the old term (low when it would raise)

The ``w_ready`` register's AO21 takes the OAI21's output in place of the
old ``ready_body`` term. If setup had not fit, the next steps were a spare
BUFx4 of ``decode_control`` as a repeater halfway, or the tap ahead of
more hold buffers.

Layout results
--------------

From run clean-3 (``runs/signoff_clean.rst``), one ``make signoff`` from
a fresh clone of commit fab91c8, with the same figures as run clean-1
(commit 05f9bce). Slack is the sign-off command's, in ps; the cells
are the placed instances of the level alone.

.. list-table::
   :header-rows: 1

   * - level
     - routed utilization
     - cells
     - setup SS
     - hold SS / TT / FF
     - router violations
   * - ``sge_lane``
     - 54.0%
     - 27,414
     - +68.6
     - +39.5 / +23.1 / +14.1
     - 0
   * - ``sge_ingress``
     - 52.7%
     - 26,975
     - +87.3
     - +30.6 / +19.7 / +11.8
     - 0
   * - ``sge``
     - blocks
     - 5,214
     - +71.1
     - +43.7 / +28.7 / +9.8
     - 0
