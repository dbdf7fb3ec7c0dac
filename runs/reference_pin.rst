Output budgets and their reference pin
======================================

Every output budget of the three levels is written as ``set_output_delay
{*}[at_mean_arrival clk] -max BUDGET`` (and ``-min``), so the external
capture is timed against the clock arrival at one register, the one whose
arrival is nearest the mean of the level's registers at that corner
(``/opt/signoff/sdc.tcl``). ``runs/flat_hierarchy.rst`` found that sign-off's
timer and the layout tool read that arrival differently on ``scan_out[8]``.
This record shows both readings on a small case, defines the strict reading,
and gives the strict slack of every output budget of every level at 875 MHz,
910 MHz and 1 GHz from ``make check-budgets``.

The strict reading
------------------

An output budget stands for a register outside the level, clocked like the
reference register, so we time it as such a capture register. Its required
time is:

- for setup (``-max``, at SS), the capture edge plus the reference
  register's early clock arrival, less the budget and the setup uncertainty,
  plus the CRPR credit,
- for hold (``-min``, at FF), the reference register's late clock arrival,
  less the budget, plus the hold uncertainty, less the CRPR credit.

The CRPR credit is the late less the early arrival at the last pin that the
launching register's clock path shares with the reference register's clock
path. A path launched from an input port counts from that input's own
reference pin. An output that passes sign-off with less slack than the
difference between the two readings fails when the chip is timed this way.

The small case
--------------

``tests/reference_pin/`` holds three registers behind a clock tree of four
buffers, with two outputs whose budgets refer to ``reference/CLK``
(``refpin.v``, ``refpin.sdc``, derates 0.95 and 1.05, propagated clock, no
parasitics). ``launch_far`` leaves the reference's clock path at
``clkbuf_root/Y``, and ``launch_near`` shares it down to ``clkbuf_near/Y``,
the reference's own driver. ``python3 tests/reference_pin/run.py`` times it
on OpenROAD 26Q2 (OpenSTA 3.1.0) and on the layout tool of
``tools/README.rst``, with ``report_checks -format full_clock_expanded`` and
``report_arrival`` on ``reference/CLK``, and fails if it cannot read a report
or match the arrival that a report takes.

The reference's clock arrival is 314.353 ps early and 350.257 ps late at SS,
and 131.479 and 146.319 ps at FF. The CRPR credit is 9.521 ps at SS and
4.146 ps at FF for ``launch_far`` (at ``clkbuf_root/Y``), and the whole
spread at the reference for ``launch_near``. Results in ps:

.. list-table::
   :header-rows: 1

   * - timer
     - check
     - port
     - reference arrival taken
     - CRPR
     - slack
   * - OpenROAD
     - setup SS
     - ``out_far``
     - 350.257 (late)
     - 0
     - 339.665
   * - OpenROAD
     - setup SS
     - ``out_near``
     - 350.257 (late)
     - 0
     - 208.814
   * - OpenROAD
     - hold FF
     - ``out_far``
     - 131.479 (early)
     - 0
     - 20.106
   * - OpenROAD
     - hold FF
     - ``out_near``
     - 131.479 (early)
     - 0
     - 68.221
   * - layout tool
     - setup SS
     - ``out_far``
     - 314.353 (early)
     - 9.521
     - 313.282
   * - layout tool
     - setup SS
     - ``out_near``
     - 314.353 (early)
     - 35.904
     - 208.814
   * - layout tool
     - hold FF
     - ``out_far``
     - 146.319 (late)
     - 4.146
     - 9.412
   * - layout tool
     - hold FF
     - ``out_near``
     - 146.319 (late)
     - 14.840
     - 68.221

The capture side of the setup report on ``out_far`` shows it. OpenROAD::

   1000.000 1000.000   clock clk (rise edge)
     91.008 1091.008 ^ clkbuf_root/Y (BUFx2_ASAP7_75t_R)
    129.199 1220.207 ^ clkbuf_mid/Y (BUFx2_ASAP7_75t_R)
    130.050 1350.257 ^ clkbuf_near/Y (BUFx2_ASAP7_75t_R)
      0.000 1350.257 ^ reference/CLK (DFFHQNx1_ASAP7_75t_R)
      0.000 1350.257   clock reconvergence pessimism
   -600.000  750.257   output external delay

The layout tool::

   1000.000 1000.000   clock clk (rise edge)
     81.487 1081.487 ^ clkbuf_root/Y (BUFx2_ASAP7_75t_R)
    116.129 1197.616 ^ clkbuf_mid/Y (BUFx2_ASAP7_75t_R)
    116.737 1314.353 ^ clkbuf_near/Y (BUFx2_ASAP7_75t_R)
      0.000 1314.353 ^ reference/CLK (DFFHQNx1_ASAP7_75t_R)
      9.521 1323.874   clock reconvergence pessimism
   -600.000  723.874   output external delay

So OpenROAD, sign-off's timer, takes the reference arrival on the side of
the data path (late for setup, early for hold) and removes no common
pessimism, as it does for the launch clock of an input budget. That is
optimistic for both checks by the reference's early to late spread less the
CRPR credit (26.4 ps of setup and 10.7 ps of hold on ``out_far``). The layout
tool reads the budget as a capture clock, which is the strict reading, and
the two agree only where the launching register shares the reference's whole
clock path (``out_near``).

What the documentation says
---------------------------

- OpenROAD and OpenSTA: ``help set_output_delay`` in ``openroad`` and
  ``sta`` prints the synopsis alone (``[-reference_pin ref_pin]``). No
  OpenSTA manual is installed, and the OpenROAD-flow-scripts documents
  beside ``$FLOW_HOME`` do not mention the option.
- The layout tool: its help for ``set_output_delay`` says that the delay is
  timed against the clock arrival at the reference pin, and that a module
  pin is refused. It does not say which arrival, nor whether common
  pessimism is removed, and its guide does not mention the option.
- Sign-off's manual, section timing (``signoff help timing``), says that port
  budgets count from the mean clock arrival at the registers, and that
  ``at_mean_arrival`` adds a ``-reference_pin`` right at every corner. It
  does not say how the timer reads that pin.

Neither reading is therefore documented, and the small case is what we go
by. Note that the reference is chosen at each corner, so setup at SS and hold
at FF have different reference registers in every level.

Every output budget
-------------------

``make check-budgets`` (``REVISION=910`` or ``1000`` for the ECO results)
runs ``scripts/check_budgets.py`` on each level, which reads what sign-off
reads: the routed DEF with its LEFs, sign-off's extraction
(``build/signoff/LEVEL[_910|_1000]/parasitics/SS.spef`` and ``FF.spef``),
the level's func SDC and, for the top, the partitions' sign-off views and
the LEFs that the revision's sign-off configuration names. Each session
reads the extraction again after the SDC, as sign-off does.
``scripts/check_budgets.tcl`` records every ``set_output_delay``,
``set_input_delay`` and ``set_clock_uncertainty`` as the SDC calls them,
walks the clock tree from the clock source to every register, SRAM and
partition clock pin, and groups the startpoints by the last pin they share
with the reference's clock path. For each group it takes the worst path to
each output, and prints the path's slack and data arrival and the early and
late clock arrival at the reference and at each shared pin. The strict slack
is then computed in Python from these figures alone, so it does not rest on
either timer's reading of ``-reference_pin``.

The check runs each session on OpenROAD with the SDC as written, which is
sign-off's reading, and again on the layout tool with the same reference
register. It fails on a missing input, a session that crashes, runs past
30 minutes or prints a line that is not read, and on any of these:

- a timer slack that none of the four readings (early or late, with or
  without CRPR) explains,
- an output whose own worst slack is not found in the groups,
- the layout tool's slack more than 0.5 ps from the strict slack,
- OpenROAD's slack more than 0.1 ps from sign-off's own, or another
  reference register than sign-off's (where sign-off's timing facts exist),
- a negative strict slack in any port group.

``tests/test_check_budgets.py`` runs it on the small case. With the budget
of ``out_far`` at 925 ps (``refpin_tight.sdc``), OpenROAD gives +14.7 ps and
the check fails on the strict -11.7 ps::

   FAIL refpin setup SS out_far: strict slack -11.7 ps on out_far
   13 passed, 1 failed

Results
-------

Figures from the dev build in ps, func mode, setup at SS and hold at FF. The
worst port group of each level and check is given, the full list being in
each level's report (``build/checks*/budgets/LEVEL.rpt``). The sign-off
column is OpenROAD's slack on the same path, which matched sign-off's own
per-output slack within 0.001 ps everywhere, and the layout tool's slack
matched the strict figure within 0.4 ps. That gap is in the data arrival
(745.20 ps on OpenROAD against 745.58 ps on ``scan_out[3]`` of the top at
1 GHz, where the clock arrivals agree within 0.07 ps), so it comes from the
two timers' delay calculation and not from the reading.

.. list-table::
   :header-rows: 1

   * - revision, level
     - check
     - worst port
     - strict
     - sign-off
     - difference
     - reference register
   * - 875 lane
     - setup
     - ``scan_out[3]``
     - 118.7
     - 152.8
     - -34.1
     - ``u_rgrad.product5[2][13]``
   * - 875 lane
     - hold
     - ``cg_data[1]``
     - 40.4
     - 59.6
     - -19.2
     - ``u_sim.g_accumulate[2].u_add.s1_big[5]``
   * - 875 ingress
     - setup
     - ``blk_data[192]``
     - 176.1
     - 202.7
     - -26.6
     - ``u_sched.pass_slot[1]``
   * - 875 ingress
     - hold
     - ``scan_out[3]``
     - 33.8
     - 48.5
     - -14.6
     - ``u_stage.u_stage_low.write_data_q[4]``
   * - 875 top
     - setup
     - ``scan_out[8]``
     - 16.3
     - 64.0
     - -47.7
     - ``u_egress.rg_data_q[24]``
   * - 875 top
     - hold
     - ``scan_out[0]``
     - 42.9
     - 60.1
     - -17.2
     - ``u_egress.e_cg_data[107]``
   * - 910 lane
     - setup
     - ``scan_out[3]``
     - 103.1
     - 137.3
     - -34.1
     - ``u_rgrad.product5[2][13]``
   * - 910 lane
     - hold
     - ``cg_data[1]``
     - 40.4
     - 59.6
     - -19.2
     - ``u_sim.g_accumulate[2].u_add.s1_big[5]``
   * - 910 ingress
     - setup
     - ``blk_data[192]``
     - 160.5
     - 187.1
     - -26.6
     - ``u_sched.pass_slot[1]``
   * - 910 ingress
     - hold
     - ``scan_out[3]``
     - 33.8
     - 48.5
     - -14.6
     - ``u_stage.u_stage_low.write_data_q[4]``
   * - 910 top
     - setup
     - ``scan_out[8]``
     - 6.5
     - 54.2
     - -47.7
     - ``u_egress.rg_data_q[24]``
   * - 910 top
     - hold
     - ``scan_out[0]``
     - 42.9
     - 60.1
     - -17.2
     - ``u_egress.e_cg_data[107]``
   * - 1000 lane
     - setup
     - ``scan_out[3]``
     - 61.7
     - 96.5
     - -34.7
     - ``u_rgrad.u_add23.s1_exponent[4]``
   * - 1000 lane
     - hold
     - ``cg_data[1]``
     - 40.6
     - 59.5
     - -18.9
     - ``u_sim.hold_first[0][1]``
   * - 1000 ingress
     - setup
     - ``row_width[0]``
     - 117.8
     - 143.6
     - -25.8
     - ``u_prob.u_exp.s3_entry[22]``
   * - 1000 ingress
     - hold
     - ``coef_data[20]``
     - 37.7
     - 52.6
     - -14.8
     - ``u_stage.u_stage_high.read_data[100]``
   * - 1000 top
     - setup
     - ``scan_out[13]``
     - 3.6
     - 51.2
     - -47.7
     - ``u_egress.rg_data_q[24]``
   * - 1000 top
     - hold
     - ``scan_out[0]``
     - 42.9
     - 60.1
     - -17.2
     - ``u_egress.e_cg_data[107]``

Every budget holds on the strict reading, 100 of 100 checks at each revision.
The margin that decides is the top's scan outputs, launched from the lanes'
views: +16.3 ps at 875 MHz, +6.5 ps at 910 MHz and +3.6 ps at 1 GHz, where
sign-off reports about 48 ps more. On ``scan_out[8]`` the difference is the
60.0 ps between the reference's early (416.2 ps) and late (476.2 ps) arrival
less the 12.2 ps of CRPR at the top's root buffer ``clkbuf_0_clk``, as in
``runs/flat_hierarchy.rst``. The estimates there of about +18 and +9 ps were
for the flat path. These figures are timed as sign-off times the top, through
the lanes' views, which that record found 5.0 ps pessimistic on the lane's
output arc.

The layout tool's own ``at_mean_arrival`` picks another register than
sign-off in five of the six sessions of each revision
(``u_egress.e_rg_data[112]`` against ``u_egress.rg_data_q[24]`` for the top
at SS), so the check gives it sign-off's register. At the top both registers have the same early and late
arrival at SS (416.2 and 476.2 ps), so there the pick does not change the
setup result.

From release 1.2 ``make check-budgets`` reports both registers of every
session with their clock arrivals in the layout tool. Over the four
revisions and three levels the two registers' early or late arrivals differ
by at most 0.41 ps (the ingress's setup session at 875 and 910 MHz,
``u_sched.pass_slot[1]`` against ``u_prob.u_exp.s3_entry[22]``) and their
mean arrivals by at most 0.05 ps, in run clean-7,
and sign-off's timer and the layout tool agree within 0.16 ps on sign-off's
register. Both pick a register at the mean arrival, and several lie within
a picosecond of it, so the picks differ without changing a budget by more
than that. No gap passes 5 ps, so no round times its budgets against
sign-off's register.

Not checked
-----------

Shift mode, the TT corner, setup at FF and hold at SS were not timed. The
figures are from the dev build as it stood when the 1 GHz sign-off had
written its timing (the two registers' arrival gaps from run clean-7), and
they move with any later layout or ECO. Why the
layout tool's ``at_mean_arrival`` picks another register was not traced
into its code; the arrivals above bound what it changes. The reading of the input budgets was not checked here beyond what
``runs/flat_hierarchy.rst`` shows (both timers take the reference's late
arrival for the launch of a setup path).
