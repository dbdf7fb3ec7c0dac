Clean rebuild and sign-off of both revisions
============================================

Run clean-3 is one ``make signoff`` from a fresh clone of commit fab91c8,
with ``build/`` a link to an empty folder, ``HOME`` empty and the thread
counts of every earlier clean run (``THREADS=4 LAYOUT_THREADS=8
SIGNOFF_JOBS=10``). It built every level from the RTL to GDS, ran the
sign-off command with ``--record`` on the three levels at 875 MHz, ran the
910 MHz ECO rounds on their routed databases (partitions first), ran the
sign-off command on the three ECO results, and then the project's own
checks of both revisions. Nothing was moved into the build by hand. It took
1 hour 29 minutes on a 15-core machine. The slack, drop, power and cell
figures, and the ECO rounds, repeat those of runs clean-1 and clean-2 as
far as those ran. They were built the same way from commits 05f9bce and
c5929f4 and stopped before the end, the first at the top's ECO fill and
the second by a machine stop during the top's 910 MHz sign-off.

Verdicts
--------

The last line of each run::

    SIGNOFF PASS sge_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sge_lane_910: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_ingress_910: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_910: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable because ``--record`` writes the figures to
``runs/signoff.csv`` and compares nothing. The copy of that file in this
folder is the one run clean-3 wrote.

A few lines of the top's 875 MHz report::

    PASS  slack        36 of 36 items passed, 16 s
    PASS  ir           2 of 2 items passed, 358 s
    PASS  drc          3 of 3 items passed, 1211 s
            note: the deck ran on 173 of the die's 864 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    pass setup/func/SS | 0.071057 ns (at least 0), scan_in[1] to u_egress.e_rg_data[103]$_SDFF_PP0_/SI
    pass hold/func/SS | 0.043715 ns (at least 0), scan_in[20] to u_lane3/scan_in[2]
    pass drop/VDD | 1.3244 % (at most 1.6), 9.27 mV at u_lane3 (195.48, 29.034)
    pass drop/VSS | 1.3144 % (at most 1.6), 9.2 mV at u_lane3 (195.48, 29.008)

and of the lane's::

    pass setup/func/SS | 0.068604 ns (at least 0), u_stat.select_pipe[2]$_DFF_P_/QN to u_sim.product5[0][28]$_DFF_P_/D
    pass hold/func/SS | 0.039492 ns (at least 0), u_sim.part_data[20]$_DFF_P_/QN to u_sim.g_combine[1].u_add.s2_exponent[7]$_DFF_P_/SI
    pass drop/VDD | 0.245 % (at most 0.4), 1.71 mV at u_cgrad.g_bank[0].u_ram.u_macro (147.944, 43.2)
    pass all | 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)

The 910 MHz runs compare each result with its 875 MHz database::

    sge_lane_910 frozen pass logic | 0 changes
    sge_lane_910 frozen pass clock_tree | 0 changes
    sge_lane_910 slack pass setup/func/SS | 0.026704 ns (at least 0), u_stat.select_pipe[2]$_DFF_P_/QN to u_sim.product5[0][28]$_DFF_P_/D
    sge_ingress_910 slack pass setup/func/SS | 0.04542 ns (at least 0), u_prob.u_exp.s4_low[1]$_DFF_P_/QN to u_prob.u_exp.s5_correction[15]$_DFF_P_/D
    sge_910 frozen pass clock_tree | 0 changes
    sge_910 slack pass setup/func/SS | 0.049158 ns (at least 0), scan_in[1] to u_egress.e_rg_data[103]$_SDFF_PP0_/SI
    sge_910 slack pass min_period/func/SS | 4e-06 ns (at least 0), u_lane0/clk
    sge_910 ir pass drop/VDD | 1.3594 % (at most 1.6), 9.52 mV at u_lane3 (195.48, 29.034)

Figures
-------

Slack in ps at the slow corner for setup and at each corner for hold, from
the sign-off command. TNS is 0 wherever setup slack is positive.

.. list-table::
   :header-rows: 1

   * - level
     - setup func
     - hold SS / TT / FF
     - setup shift
     - IR drop
     - power (TT)
     - cells placed
   * - ``sge_lane``
     - +68.6
     - +39.5 / +23.1 / +14.1
     - +3,335.3
     - 0.245%
     - 34.38 mW
     - 27,414
   * - ``sge_ingress``
     - +87.3
     - +30.6 / +19.7 / +11.8
     - +2,422.6
     - 0.164%
     - 19.56 mW
     - 26,975
   * - ``sge``
     - +71.1
     - +43.7 / +28.7 / +9.8
     - +3,148.6
     - 1.324%
     - 158.93 mW
     - 5,214
   * - ``sge_lane_910``
     - +26.7
     - +39.5 / +23.1 / +14.1
     - +3,337.3
     - 0.251%
     - 35.29 mW
     - 27,414
   * - ``sge_ingress_910``
     - +45.4
     - +30.6 / +19.7 / +11.8
     - +2,424.6
     - 0.170%
     - 20.05 mW
     - 26,975
   * - ``sge_910``
     - +49.2
     - +43.7 / +28.7 / +9.8
     - +3,150.6
     - 1.359%
     - 163.13 mW
     - 5,214

The own checks, from ``build/checks/checks.rpt`` and
``build/checks_910/checks.rpt``::

    check-scan: 30 passed, 0 failed (6 s)
    check-reset: 8 passed, 0 failed (486 s)
    check-flat: 17 passed, 0 failed (32 s)
    check-910: 6 passed, 0 failed (8 s)
    check-slvt: 3 passed, 0 failed (1 s)
    check-clock: 12 passed, 0 failed (6 s)
    check-channels: 55 passed, 0 failed (4 s)

    check-eco: 12 passed, 0 failed (1 s)
    check-scan: 30 passed, 0 failed (5 s)
    check-reset: 6 passed, 0 failed (317 s)
    check-flat: 11 passed, 0 failed (16 s)
    check-slvt: 3 passed, 0 failed (1 s)

Flat timing across the hierarchy, in ps on the layout tool's extraction::

    875 MHz func SS setup WNS 41.5, hold SS 30.7, hold FF 9.2
    910 MHz func SS setup WNS 18.0, hold SS 30.7, hold FF 9.2 (ECO result)

The top's ``min_period`` item at 910 MHz passes by 4e-06 ns. It reads the
``minimum_period`` that the layout tool writes into the lane's timing
view, 1,098.896 ps in the 910 MHz view and 1,135.487 ps in the 875 MHz
view, so it follows the view's period rather than the lane's logic. The
same tool reports the lane's own minimum period as 1,080.9 ps with the
910 MHz constraints (``report_clock_min_period``), and the lane signs off
at +26.7 ps, so the item is no measure of the lane's margin. Why the view
carries that figure was not found.

What was not run
----------------

* DRC ran on the windows that the sign-off command samples: 36 of 156 in
  the lane, 36 of 144 in the ingress and 173 of 864 at the top, at both
  revisions. Markers in the rules that stock blocks also break are not
  judged by it.
* The SRAM views are typical only, so paths through the SRAMs and the
  SRAMs' power are estimates.
* The drop analysis feeds each partition's current at its pin shapes on
  M6 (``ir_top.rst``).
* ``signoff run --release`` ran on the layouts of this run, at every level
  of both revisions, each in a folder of its own: sge_lane 29, sge_ingress 29 and sge 30 checks passed at 875 MHz, sge_lane_910 30, sge_ingress_910 30 and sge_910 31 at 910 MHz.
* Flat timing across the hierarchy reads the layout tool's extraction of
  each level, not the sign-off parasitics. At 875 MHz its fallback, for a
  layout without its own extraction, names ``parasitics/slow.spef``, a file
  that the sign-off command does not write (it writes ``SS.spef``), so such
  a check would stop on a missing file. Run clean-3 had every extraction
  and did not take the fallback.
* The own checks of the 910 MHz revision leave out clock arrival and
  channels, which the ECO cannot change and which the sign-off command's
  ``frozen`` check compares with the 875 MHz layout.
