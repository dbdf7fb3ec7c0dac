First full sign-off of the partitions
=====================================

The routed lane (layout from commit 7eac4f4, RTL of 8f67983) and the routed
ingress (rebuilt from the sources of 0d2fb99 in a separate build folder, with
the RTL fix of eecfb2f) went through ``signoff run`` with every check, one at
a time, 6 jobs. Each took under 10 minutes and about 12 GB.

Lane
----

::

    FAIL  ir           1 of 2 items passed, 442 s
            fail drop/VSS: 0.71714 % (at most 0.6), 5.02 mV at
            u_stat_g_buffer_1__u_ram_u_macro_clkbuf (74.736, 37.8)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sge_lane (not signed off): 26 passed; failed: ir, record;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

Everything else passed: slack (setup +70.7 ps at SS, hold +13.6 ps),
electrical, clocks (skew 21 ps, latency 305 ps), routing, DRC, LVS, the
equivalence and RTL proofs, gate-level simulation, coverage (99.6% of lines
and branches) and mutants. The drop was fixed by the grid change recorded in
``ir_lane.rst``; the rebuilt lane drops 0.25%.

Ingress
-------

The first run, on the layout of 7eac4f4, failed structure::

    FAIL  structure    5 of 6 items passed, 24 s
            fail unread_input: 3 unread inputs not listed under [[allow]]
            what = "unread_input": part_valid[1], part_valid[2], part_valid[3]

The reduction counted partials on lane 0's valid alone. Commit eecfb2f
counts a partial once all four lanes have sent it, and the rebuilt ingress
gave::

    OPEN  mutants      fail all: 70 % (at least 85), 21 of 30 caught
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sge_ingress (not signed off): 26 passed; failed: record;
    open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +88.8 ps, hold +12.7 ps, IR drop 0.32%, 52.5% utilization and
coverage of 100% of lines and 99.8% of branches.

What is still open
------------------

* ``record`` needs ``runs/signoff.csv``, written with ``--record`` once the
  final layouts stand.
* The ingress's mutant bar; the survivors are listed in ``signoff/pending``.
* The DRC deck ran on 36 of the lane's 156 windows and 36 of the ingress's
  144 (the command's sampling); other windows were not checked.
* Paths through the SRAMs rest on typical-only views and are estimates.
