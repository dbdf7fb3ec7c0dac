Full-rate idle rows by metal-only change (revision ready)
========================================================

Revision ``ready`` closes the listed miss G1: a row sent into an idle
engine with a source gap before its last body beat had that beat held one
cycle. ``body_next`` counts a raised ``ready_body`` as a beat on its way
whether or not the source sent one, because the pin register shows
``w_valid`` a cycle late. The RTL change is ``eco/ready/ready.patch``,
applied after ``eco/dir/`` and ``eco/key/`` to the copy in
``build/source_ready`` (``runs/ready_function.rst``):

.. code-block:: systemverilog

   assign body_owed = ready_body && in_body && body_open && (outstanding == ({8'd0, body_fire} + 9'd1));
   assign body_next_ready = body_next || (body_owed && !w_valid);

and both ``w_ready`` and ``ready_body`` take ``body_next_ready``. The layout
change is round 1 of ``make eco LEVEL=sge_ingress REVISION=ready``:
``flow/eco_metal.tcl`` sources ``eco/ready/metal.tcl`` on revision
``key``'s routed ingress. The lane and the top are revision ``key``'s as
they are, with byte-equal DEFs, and the top's GDS is merged again with the
new ingress.

Figures come from run ready-1, this machine's build at commit f805856 on
revision ``key``'s databases (DEFs byte-equal to run clean-8's), and from
sign-off runs of that build. The release figures are in
``runs/release_14.rst``.

The logic
---------

The start layout already holds every term of the owed beat but one. We
found them by simulating the cones of the ready registers from the
registers with random values and matching them to the RTL's terms, and the
stage's proof against the ready RTL holds the match.

.. list-table::
   :header-rows: 1

   * - net
     - cell
     - term
   * - ``_23264_``
     - AND3
     - not ``outstanding > body_fire + ready_body``
   * - ``_23265_``
     - OA211
     - not ``body_open``
   * - ``_21888_``
     - AND2
     - ``outstanding == 0``
   * - ``_23233_``
     - AND5
     - ``body_fire && outstanding == 1``
   * - ``_23250_``
     - INV
     - either reset asserted
   * - ``_23266_``
     - OR4
     - not the old ``ready_body`` input

With ``ready_body`` high, ``outstanding == body_fire + 1`` is the compare's
"not above" together with ``outstanding > body_fire``, so no count bit has
to be read again. Four SLVT spares form the new input:

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
     - farthest pin (um)
   * - ``spare_sched_rows_19``
     - NOR3: count above the firing beat, out of reset
     - ``_21888_``, ``_23233_``, ``_23250_``
     - 6.4
   * - ``spare_block_control_19``
     - NOR3: in a body, open, ready raised
     - ``in_body`` QN, ``_23265_``, ``ready_body`` QN
     - 34.9
   * - ``spare_block_control_17``
     - NAND3: owed term, low when a beat is owed
     - the two above, ``_23264_``
     - 8.2
   * - ``spare_block_control_14``
     - OAI21: the new ``ready_body`` input
     - owed term, ``w_valid``, ``_23266_``
     - 60.9

The OAI21 now drives ``ready_body/D`` and the B input of the AO21 that
drives ``w_ready/D``, in place of the old inverter ``_41104_``, which keeps
its input and drives nothing. ``w_valid`` therefore reaches ``ready_body``
through one gate and ``w_ready`` through two. The farthest pins are the
OAI21's tap on the ``w_valid`` chain, 58 um south, and the NOR3's
``ready_body`` QN net, whose other loads run to the schedulers.

.. image:: eco_ready.png
   :width: 360

The four spares, in red over the ingress's merged GDS (M1 and M4), beside
``ready_body`` and ``w_ready``.

No cell changed: 0 of 65,860 instances, fill and taps included, differ in
master, place or orientation from the start. Sign-off's frozen check with
the locked metal-only rule (``base_layers`` among its keeps) passes its
six items.

Wires
-----

19 pins moved and 16 nets were routed again: the four gates' inputs and
outputs, the two tie nets that lost inputs, the ready register's old
input, and ``net4387``, the ``w_valid`` chain between the second and the
third hold buffer. The router reported no violation.

The tap started on the pin register's input and moved ahead one buffer,
past ``hold4925``, where the hold estimate in the layout's constraints
read 23.9 ps; one more would have left 3.8 ps, under the 15 ps floor. The
58 um branch from ``hold4546`` to the OAI21 adds 8.6 fF to that buffer,
which slows the pin register's own input by 46 ps at SS.

Timing
------

On sign-off's extraction (``make eco-paths`` and a report of the
``w_valid`` paths), in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - key
     - ready
   * - ingress setup WNS, SS
     - +16.4
     - +16.4
   * - ingress hold WNS, SS
     - +30.6
     - +30.6
   * - ingress hold WNS, FF
     - +11.8
     - +11.8
   * - TNS, setup and hold
     - 0
     - 0
   * - ``w_valid`` to ``ready_body``, setup SS
     - none
     - +81.6
   * - ``w_valid`` to ``w_ready``, setup SS
     - none
     - +70.9
   * - ``w_valid`` to ``ready_body``, hold FF
     - none
     - +54.2
   * - ``w_valid`` to ``w_ready``, hold FF
     - none
     - +64.6
   * - ``w_valid`` to ``valid_q``, setup SS
     - +108.6
     - +59.9
   * - ``w_valid`` to ``valid_q``, hold FF
     - +46.0
     - +60.8
   * - worst path through the new gates, setup SS
     - none
     - +64.7 (``w_rst_n`` to ``w_ready``)

The new path at SS, from the clock edge (259.1 ps of latency, then the
600 ps input budget):

.. code-block:: text

    8.3   867.4 v w_valid (in)
   61.3   928.7 v input403/Y (BUFx2_ASAP7_75t_R)
   60.0   988.7 v hold4545/Y (BUFx2_ASAP7_75t_R)
   50.3  1039.0 v hold4546/Y (BUFx2_ASAP7_75t_R)    58 um branch, 9.2 fF
   30.5  1069.5 ^ spare_block_control_14/Y (OAI21x1_ASAP7_75t_SL)
   22.8  1092.3 ^ _41105_/Y (AO21x1_ASAP7_75t_L)
         1163.2   w_ready required (221 ps latency, 35 ps uncertainty, 22.5 ps setup)

The first attempt met setup at SS and hold at FF with room, so none of the
fallbacks in ``doc/floorplan.rst`` (a spare BUFx4 as a repeater, other
taps) was built.

Proofs
------

.. list-table::
   :header-rows: 1

   * - proof
     - assumption
     - result
   * - round 1's netlist against the ready RTL
     - none
     - EQUIVALENT, 12 s
   * - sign-off's equiv and rtl on ``sge_ingress_ready``
     - none
     - pass
   * - the exact count of owed body beats on the ready decode
       (``make equiv-ready-rtl``)
     - none on the inputs, from the first reset on
     - proved by induction, and fails on key's decode with
       ``READY_FAIL=1``
   * - ready RTL against key's and the frozen RTL (``make
       equiv-ready-rtl``)
     - ``w_valid`` high in every cycle in which ``ready_body`` is, and for
       the frozen RTL no valid beat with both key halves, each held by a
       filter on the west inputs
     - pass, and fails without the ``w_valid`` filter

The last two are described in ``runs/ready_function.rst``. The stage's
proof reads the round's netlist with the three tied spares that the
change left unused in their clusters, which drive nothing.

Sign-off and own checks
-----------------------

``sge_ingress_ready`` and ``sge_lane_ready`` pass every check but
``record`` (no row of theirs in ``runs/signoff.csv`` before a release run).
Sign-off's bench takes twelve runs at most, so the ``idle_gap`` run joins
revision ``key``'s eleven in the bench of each level and the
``random_gap`` run stands in the second bench, with the monitors, which
sign-off runs in its coverage and mutant checks. A first release run with
both in the first bench failed the design check on that count alone.
The ingress's frozen check, with the locked metal-only rule, passes its six
items: ports, pins, pin order, outline, clock tree and base layers. The
``idle_gap`` run passes on the benches of all three levels with the
released runs and the key run, and ``random_gap`` on the second benches. The top's first run read
the ingress's report before the ingress's own run had written it, so its
power and IR items stopped there. The release run orders them.

The own checks of revision ``ready`` (``make checks REVISION=ready``):

.. list-table::
   :header-rows: 1

   * - check
     - items
     - what it covers here
   * - ``check-eco``
     - 17
     - no cell added, removed or moved at any level, the lane and the top
       unchanged from revision ``key``
   * - ``check-scan``
     - 30
     - every chain shifted, the ingress with revision ``key``'s chains
   * - ``check-reset``
     - 6
     - no control output unknown after reset, on the ready RTL and
       netlists
   * - ``check-flat``
     - 15
     - flat timing at 1 GHz, with the ``w_valid`` paths below
   * - ``check-slvt``
     - 3
     - SLVT share at every level
   * - ``check-budgets``
     - 100
     - every output budget on the strict reading
   * - ``flat-hierarchy``
     - 13
     - flat paths against the hierarchy

Flat timing from the top's ``w_valid`` pin through the OAI21 into both
registers, on sign-off's extraction of every level:

.. code-block:: text

    1000 SS     setup  w_valid_ready_body          115.6  w_valid -> u_ingress/u_parse.ready_body$_SDFF_PP0_/D
    1000 SS     setup  w_valid_w_ready             104.8  w_valid -> u_ingress/u_parse.w_ready$_SDFF_PP0_/D
    1000 FF     hold   w_valid_ready_body           44.0  w_valid -> u_ingress/u_parse.ready_body$_SDFF_PP0_/D
    1000 FF     hold   w_valid_w_ready              54.4  w_valid -> u_ingress/u_parse.w_ready$_SDFF_PP0_/D

At the top ``w_valid`` has the chip's 500 ps input budget in place of the
partition's 600 ps, so setup reads 34 ps better than in the ingress alone,
and hold 10 ps worse through the top's port buffers.

Not checked
-----------

No spare buffer and no spare flop was needed. The fallbacks of the budget
(a repeater, other taps) were not built. The idle rows' body beats are
checked by the testbench on RTL and, in sign-off's gate-level runs, on the
netlists, but no run measured the new path at speed on silicon-like
delays beyond static timing. DRC of the ingress is sampled as in every
revision (36 of 144 windows).
