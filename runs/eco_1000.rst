1 GHz revision by timing ECO
============================

The 1 GHz revision (revision 1000) is the frozen design with the same
outline, floorplan, macro placement and pins, timed at a period of
1.000 ns with 35 ps of setup uncertainty. We reach it by timing ECO rounds
on the released 910 MHz databases (``make eco LEVEL=sge REVISION=1000``,
which runs the partitions first). The rounds are those of the 910 MHz
revision (``runs/eco_910.rst``): they read the start's sign-off parasitics
at SS and FF, hold the clock network, repair setup and then hold to 10 ps
with resizing, threshold swaps and buffers only, lock every unchanged cell
while the changed ones are legalised, route again only the nets whose pins
changed, and fail on SLVT over 32% of the cells, buffers over 2% of the
instances of the start, a move over 5 um, a removed or non-buffer cell, a
changed clock cell or a router violation. Each round's netlist is proved
equal to the frozen RTL. ``eco/`` holds no patch.

This was the first of the three attempts that the revision allows, and it
closed every level, so neither a new implementation nor an RTL change was
tried. Figures in this record come from run ghz-1, a rebuild on this
machine of commit 578203c (the 875 and 910 MHz layouts come out with the
figures of run clean-4), unless a row names another run.

Where the time goes
-------------------

At 1 GHz the released 910 MHz databases miss setup by about the change of
period. ``make path-mix REVISION=1000 PATH_STAGE=start`` splits the worst
paths at SS on each start's sign-off extraction (in ps, launch and capture
are clock latencies, cells and wires are the data path after the clock to
Q, and the last column counts the data-path cells by threshold class):

.. list-table::
   :header-rows: 1

   * - level, path
     - slack
     - launch
     - clock to Q
     - cells
     - wires
     - capture
     - setup or budget
     - CRPR
     - RVT / LVT / SLVT
   * - lane, ``u_stat.select_pipe[2]`` to ``u_sim.product5[0][28]``
     - -75.2
     - 346.5
     - 79.2
     - 890.7
     - 12.2
     - 293.5
     - 19.3
     - 14.3
     - 3 / 20 / 0
   * - lane, ``u_rgrad.product5[0][2]`` to ``u_rgrad.u_add01.s1_small[0]``
     - -71.4
     - 344.8
     - 110.0
     - 893.3
     - 4.5
     - 296.2
     - 21.7
     - 41.9
     - 9 / 12 / 0
   * - ingress, ``u_prob.u_combine.sum[8]`` to ``u_prob.u_combine.s1_small[0]``
     - -58.7
     - 256.9
     - 116.4
     - 866.6
     - 8.9
     - 216.6
     - 22.2
     - 30.5
     - 7 / 12 / 0
   * - ingress, ``u_prob.u_exp.s4_low[1]`` to ``u_prob.u_exp.s5_correction[15]``
     - -57.5
     - 256.2
     - 109.7
     - 875.9
     - 3.5
     - 218.6
     - 18.3
     - 22.6
     - 18 / 0 / 0
   * - top, ``u_lane0`` to ``scan_out[8]``
     - -54.5
     - 175.2
     - 497.0
     - 296.7
     - 24.1
     - 416.2
     - 455.0
     - 12.2
     - 0 / 9 / 1
   * - top, ``u_lane0`` to ``scan_out[9]``
     - -28.8
     - 175.2
     - 565.7
     - 196.6
     - 29.6
     - 416.2
     - 455.0
     - 12.2
     - 0 / 5 / 0

The paths are logic, not wire: the data path's wires are a few ps, and
the cells take 870 to 920 ps on 20 to 30 stages of arithmetic (adders,
leading-zero counts, the product array) in RVT and LVT, with no SLVT.
Nothing in the clock or the placement stands out (the lane's worst path
launches about 50 ps later than it captures, behind a different clock gate,
and that was the same at 875 MHz). A gap of 7 to 8% of the data path on
logic that holds no SLVT is what threshold swaps are for, and the cells
that need them are a small share against the 32% cap. So sizing and
threshold swaps were judged enough to try first. The top's worst paths end at ``scan_out``
ports, and there the timer of the layout tool reads the output budget as
the strict reading does (``runs/reference_pin.rst``), so its rounds repair
them to that reading. Their clock to Q column is the lane view's arc from
``clk`` to ``scan_out``, which the top can't change.

Rounds
------

Two rounds a level. Setup is given before the round on the start's
sign-off parasitics and after it on the round's own extraction, which
reads setup a few ps worse than sign-off does.

.. list-table::
   :header-rows: 1

   * - level, round
     - setup WNS SS
     - TNS
     - hold SS / FF
     - SLVT
     - resized, swapped
     - buffers added
     - largest move (um)
     - verdict
   * - lane, 1
     - -75.2 to -10.8
     - -24,232 to -133
     - 37.8 / 14.4
     - 1.2%
     - 93, 882
     - 0 (cap 576)
     - 1.782
     - PASS, equivalent
   * - lane, 2
     - -10.8 to +8.7
     - 0
     - 37.7 / 14.4
     - 1.8%
     - 22, 357
     - 0
     - 1.782
     - PASS, equivalent
   * - ingress, 1
     - -58.7 to -1.8
     - -3,890 to -2
     - 30.7 / 11.8
     - 0.9%
     - 34, 392
     - 0 (cap 585)
     - 0.000
     - PASS, equivalent
   * - ingress, 2
     - -1.8 to +10.3
     - 0
     - 30.7 / 11.8
     - 1.4%
     - 13, 194
     - 0
     - 0.108
     - PASS, equivalent
   * - top, 1
     - -46.7 to +35.9
     - -69 to 0
     - 49.5 / 13.1
     - 0.3%
     - 16, 14
     - 0 (cap 221)
     - 0.810
     - PASS, equivalent
   * - top, 2
     - +35.9
     - 0
     - 49.5 / 13.1
     - 0.3%
     - 0, 0
     - 0
     - 0.810
     - PASS, equivalent
   * - top, 1, at a 10 ps target
     - -46.7 to +8.1
     - -69 to 0
     - 49.5 / 13.1
     - 0.2%
     - 6, 10
     - 0
     - 0.810
     - PASS, equivalent
   * - top, 2, at a 10 ps target
     - +8.1 to +10.3
     - 0
     - 49.5 / 13.1
     - 0.2%
     - 1, 0
     - 0
     - 0.810
     - PASS, equivalent

The round counts a move along x and y added, and the project's own ECO
check counts it straight, so the lane's largest move
(``rebuffer1285``) reads 1.782 um here and 1.265 um in ``check-eco``.

The first round of the lane aimed at +10 ps and ended at -10.8 ps on its
own extraction. The repair times a resized cell's nets from placement
until the round is routed and extracted, and the lane's extraction reads
about 8 ps worse than sign-off's, so the second round picks up the rest
from the routed result. The top's first round read -46.7 ps at
``scan_out[8]`` on the layout tool's views of the partitions, and at the
rounds' usual 10 ps target six resizes and ten swaps on the top's side of
the path closed it. Sign-off passed that top (29 of 29 checks that could
pass in a run without ``--record``, worst setup +12.8 ps on ``scan_in[1]``
to ``u_egress.e_rg_data[103]``), but flat timing (``check-flat``) read
that same path at -11.6 ps. Flat timing takes the input budget from the
register nearest the mean clock arrival of the whole chip, inside the
ingress at 500.2 ps, while the top alone takes one of its own at 476.2 ps,
so the budget starts 24 ps later. The top's rounds now repair setup to
35 ps (``ECO_SETUP_MARGIN_sge_1000``), which took 16 resizes and 14 swaps
and brought the flat reading to +12.1 ps, where the lane's own worst path
now limits it.

After the rounds, the same split on each result's sign-off extraction
(``PATH_STAGE=result``), in ps:

.. list-table::
   :header-rows: 1

   * - level, worst path
     - slack
     - cells
     - RVT / LVT / SLVT
   * - lane, ``u_rgrad.u_add23.s1_subtract`` to ``u_rgrad.u_add23.s2_leading_zeros[1]``
     - +12.1
     - 812.3
     - 6 / 14 / 5
   * - ingress, ``u_reduce.u_add_total.sum[2]`` to ``u_prob.u_logit.s1_low[29]``
     - +16.1
     - 817.1
     - 2 / 10 / 6
   * - top, ``u_lane1`` to ``scan_out[13]``
     - +29.3
     - 145.2
     - 0 / 0 / 5
   * - top, ``u_lane0`` to ``scan_out[8]``
     - +31.9
     - 210.3
     - 0 / 0 / 10
   * - top, ``scan_in[1]`` to ``u_egress.e_rg_data[103]``
     - +37.9
     - 323.4
     - 0 / 7 / 10

The top's rows are from run clean-5, with the 35 ps target, and its
``scan_out`` rows are the layout tool's reading of the output budget, the
strict one. ``make check-budgets`` gives the same path +29.4 ps. Sign-off
reads them about 48 ps better, and puts its worst top path on
``scan_in[1]`` to ``u_egress.e_rg_data[103]`` at +37.8 ps. The
partitions' rows are the same in both runs. On the top's ``scan_out``
paths the lane view's arc from ``clk`` to ``scan_out`` is most of the
path (about 500 to 570 ps), and the top can only shorten the 150 to
210 ps of buffers after it.

Sign-off
--------

Run clean-5 (commit 1f7ada1, ``runs/release_11.rst``) signed off the three
ECO results with ``--record``. Each run's ``frozen`` check compares the
result with its 910 MHz database and found no change in logic, ports,
pins, pin order, outline or clock tree at any level.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup func SS
     - hold SS / TT / FF
     - IR drop
     - power at TT
   * - ``sge_lane_1000``
     - PASS, 29 checks
     - +12.5
     - +39.5 / +23.1 / +14.1
     - 0.266%
     - 37.63 mW
   * - ``sge_ingress_1000``
     - PASS, 29 checks
     - +16.3
     - +30.6 / +19.7 / +11.8
     - 0.187%
     - 21.30 mW
   * - ``sge_1000``
     - PASS, 30 checks
     - +37.8
     - +31.4 / +26.3 / +7.6
     - 1.450%
     - 173.94 mW

The top's worst setup in sign-off is ``scan_in[1]`` to
``u_egress.e_rg_data[103]``, and its minimum period check at
``u_lane0/clk`` passes by 12.3 ps, the lane's own margin. The top's hold
at FF, +7.6 ps on ``scan_in[3]`` into the ingress, is under the rounds'
10 ps target, as at the other revisions, because the rounds repair hold
only on paths that miss it, and this one passes.

Attempts two and three
----------------------

The revision allows a new implementation of the frozen RTL in the same
floorplan, and then an RTL change for a path that no implementation can
close. Neither was needed. SLVT stays under 2% of the cells at every
level against the 32% cap, no buffer was added, and the worst paths keep
12 to 16 ps of setup in the partitions, so there was no path left for a
new implementation or the RTL to close.
