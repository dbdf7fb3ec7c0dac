Full sign-off of every level
============================

The partitions were rebuilt from synthesis with the 2.7 um M5 grid and the
four-lane partial count, and the top with M9 through the bumps
(``ir_top.rst``), then each level went through a full ``signoff run`` with
``--record``, the partitions first, which wrote ``runs/signoff.csv``. The
partitions took about 12 minutes each, side by side with 4 jobs, and the
top 26 minutes with 8 jobs, most of it in DRC.

::

    SIGNOFF PASS sge_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF PASS sge_ingress: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    FAIL  ir           0 of 2 items passed, 306 s
            fail drop/VDD: 1.864 % (at most 1.4), 13 mV at u_lane3 (192.024, 29.034)
            fail drop/VSS: 2.342 % (at most 1.4), 16.4 mV at u_lane3 (192.024, 29.008)
    SIGNOFF FAIL sge (not signed off): 28 passed; failed: ir; not
    applicable: frozen, antenna, rebuilt, faults, record

The top's run started before its IR row was added to ``signoff/pending``,
so it reads FAIL rather than OPEN. Slack in ps, from the same runs (TNS is 0
wherever setup slack is positive):

.. list-table::
   :header-rows: 1

   * - level
     - func setup SS
     - func hold SS / FF
     - shift setup SS
     - shift hold SS / FF
     - IR drop
     - utilization
   * - sge_lane
     - +84.0
     - +3.4 / +2.0
     - +2,719.5
     - +3.4 / +2.0
     - 0.27%
     - 53.8%
   * - sge_ingress
     - +88.8
     - +35.9 / +12.7
     - +2,563.5
     - +35.9 / +12.7
     - 0.32%
     - 52.5%
   * - sge
     - +85.0
     - +20.2 / +9.8
     - +3,207.3
     - +20.2 / +9.8
     - 2.34%
     - partitions as blocks

The lane's worst hold is +1.4 ps at TT, under the 15 ps repair margin that
the flow asks for; it passes, but an ECO that moves clocks must watch it.
The DRC deck ran on 173 of the top's 864 windows (the command's sampling),
so other windows were not checked. All three levels count 120,286
synthesized cells and 140,799 placed cells, with 30 SRAM macros.

The partitions' layouts were built in a separate build folder and moved
into ``build/`` before their runs, and the ingress netlist was synthesized
before the flow's scan-port multicycle was narrowed to ``scan_en``; sign-off
reads its own constraints, so the verdicts stand, but ``make signoff`` from a
clean checkout has not yet been run in one piece.
