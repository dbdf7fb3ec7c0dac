Mutant survivors
================

The sign-off command draws 30 mutants over all modules and 20 more in
control logic at each level, from a fixed seed, and runs the bench against
each one. The full runs after RTL freeze left ten survivors: four in the
lane, three in the ingress and three at the top. This record gives each
one's verdict after the bench, monitor and proof work, and the scores
measured afterwards.

Three kinds of check answer them. The bench ``tb/sge_tb.sv`` drives and
watches only the chip ports, and it is the only one that the sign-off
command counts. Most survivors change nothing at the chip ports, though:
a clock that never stops, an SRAM read whose data nobody uses, a partition
port that the lanes ignore. Those are answered by the monitors of
``tb/sge_watch.sv``, which are bound to the kit's clock-gate cell, the SRAM
models and the partition ports. The sign-off command refuses binds in the
main bench (``bench/inside: ... bind ICGx1_ASAP7_75t_R``), so every level's
configuration runs them as an ``[[extra_bench]]``, the same bench and runs
compiled with ``tb/sge_watch.sv``, which counts for mutants and coverage but
not at a release. ``tb/watch.f`` runs them by hand. The rest are equivalent, and a short proof
(``tests/unit/fp32_add.sby``) or an assertion in the monitors shows why.

We reran each survivor from the sign-off command's own mutated netlists
(``mutated.v`` with ``+signoff_mutant=N``, from all ones as the command
runs them), built once with the bench alone and once with the monitors.
Without a mutant both builds pass every run, from all ones and from three
random starts. The cell and SRAM monitors find their unit and lane in the
instance path, which the flattened netlists keep in their names, so they
work on every level.

Survivors of the last full runs
-------------------------------

.. list-table::
   :header-rows: 1

   * - level, number, draw
     - mutant
     - verdict
   * - lane 0, all
     - ``lane_rgrad.sv:44``, ``!rst_n || activity`` stuck at 1 in the gate
       enable, so the row-gradient clock never stops
     - killed by the clock monitor in every run (a ``u_rgrad`` clock
       running 8 cycles after the engine fell idle)
   * - lane 12, all
     - ``sge_fp32_add.sv:69``, ``shift[6]`` stuck at 0 in ``shift >= 27``
       for the sticky bit of ``lane_sim``'s accumulator 3, which changes the
       sticky bit for shifts of 64 to 90
     - equivalent: ``fp32_add_far`` proves that when the exponents lie 27 or
       more apart the sum is the larger operand, for either value of the
       sticky bit and either operation
   * - lane 32, all
     - ``lane_sim.sv:48``, the reset term of the gate enable stuck, so the
       similarity clock never stops
     - killed by the clock monitor in every run
   * - lane 97, control
     - ``lane_stat.sv:72``, ``pass_valid`` stuck at 1 in buffer 0's read,
       so buffer 0 is read in every gated cycle while it is active, during
       block loads and hold cycles too
     - killed by the SRAM read monitor in every run, first in the first
       block load (``narrow``, cycle 228: one stationary read where none is
       due)
   * - ingress 5, all
     - ``ing_stage.sv:59``, ``select_valid[2]`` stuck at 1, so ``row_elem``
       carries staging data outside phase-A cycles
     - killed by the ``row_elem`` monitor on the ingress ports in every run.
       The lanes ignore ``row_elem`` outside phase A, so no chip port shows
       it
   * - ingress 21, all
     - ``ing_parse.sv:115``, ``!pass_busy`` stuck at 0, so an idle engine
       takes row beats only every other cycle
     - killed by the sign-off bench in every run (``row beat held while the
       engine is idle``), first in ``block``
   * - ingress 102, control
     - ``ing_prob.sv:257``, ``power_kind`` stuck at 0 in ``!power_kind``,
       so ``power_row`` also loads in column-term cycles
     - equivalent, see below; the probability-unit monitor asserts the
       reason in every RTL run
   * - top 95, control
     - ``sge_lane.sv:50``, ``u_lane2.rst_port_n`` stuck at 1, so lane 2's
       port registers are never reset
     - equivalent for any reset of two cycles or more, see below; the lane
       monitor asserts the reason
   * - top 96, control
     - ``sge_fp32_add.sv:105``, bit 1 of the leading-zero code 26 inverted
       in lane 2's row-gradient pair adder ``u_add01``
     - unreachable: ``fp32_add_products`` proves that with exact BF16
       products as operands the leading one of the total never lies below
       bit 10, so the codes 18 to 27 are never formed
   * - top 103, control
     - ``lane_rgrad.sv:32``, lane 3's ``activity`` stuck at 1, so the
       row-gradient clock never stops
     - killed by the clock monitor in every run

Mutant 21 shows why the bench checks the pace as well as the latency. The
mutant only moves the row's last beat onto the odd phase of the pair
toggle, where the first gradient beat leaves ``D / 4 + 88`` cycles later,
exactly as the interface states for that phase. Only the pace of the body
beats tells it apart.

Mutant 102 is equivalent because ``power_row`` is read only when a pair is
issued, which is a column-term cycle, and the sequencer issues a row's
eight items in consecutive cycles, row term before column term for each
column. The register therefore holds the row term of the same column in
every cycle in which it is read, whether or not column-term cycles load it
too. ``power_kind`` itself is read by ``pair_issue``; only the load enable
is redundant. The monitor fails if a column term ever comes without its own
row term in the cycle before.

Mutant 95 is equivalent because the ingress resets its outputs from the
same reset stage as the lane. Every valid input of the lane is low from the
third cycle in which the lane's reset input is low, and the lane's units
stay in reset until the cycle after that input rises. The unreset port
registers therefore hold zeros by the time the units behind them leave
reset, and while in reset the units ignore them. Only a reset of a single
cycle would let a pass cycle slip into lane 2, and the specification's
minimum is 8. The monitor fails if any valid
input of a lane is high in the cycle in which its reset input rises after
a reset of the minimum length.

Survivors of earlier runs
-------------------------

The earlier full runs of the same draws left these survivors too. The last
runs below catch every one of them.

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - ``ing_block.sv:71``, ``blk_valid`` stuck at 1
     - ``width``
   * - ``ing_block.sv:60``, bit 67 of ``lse_column_0`` stuck at 1
     - ``special``
   * - ``ing_prob.sv:146``, the column test of ``sequence_start`` inverted
     - ``workload``
   * - ``sge_fp32_add.sv``, ``round_up`` inverted, ``aligned[8]`` inverted,
       the sticky bit stuck at 0 in ``aligned``, ``s1_nan`` stuck at 0
     - ``special``
   * - ``sge_fp32_add.sv:105`` and ``:120``, four leading-zero codes and
       conditions, and ``s2_leading_zeros[4]`` stuck at 0
     - ``special``
   * - ``sge_fp32_mul.sv:57``, ``s2_full[28]`` stuck at 0
     - ``special``
   * - ``sge_bf16_mul.sv:25`` and ``:29``, ``zero_b`` and ``inf_b`` terms
     - ``special``
   * - ``lane_ctrl.sv:60``, ``!rst_n`` inverted in the gate enable
     - ``reset``
   * - ``lane_stat.sv:73``, ``blk_valid`` stuck at 1 in a buffer's write
     - ``width``

Scores
------

Each level was run as
``signoff run signoff/LEVEL.toml --only bench,coverage,mutants -j 4``. The
last column comes from a copy of each configuration with one
``[[extra_bench]]`` added, the same bench and runs compiled with
``tb/sge_watch.sv``. An extra bench counts for mutants and coverage but not
at a release. The configurations have carried it since, and the scores of
the clean rebuild (``closure.rst``) include it.

.. list-table::
   :header-rows: 1

   * - level
     - before, all / control
     - after, sign-off bench
     - after, with the monitors
   * - ``sge_lane``
     - 90.0 % / 95.0 %
     - 90.0 % / 95.0 %
     - 96.7 % / 100.0 %
   * - ``sge_ingress``
     - 93.3 % / 95.0 %
     - 96.7 % / 95.0 %
     - 100.0 % / 95.0 %
   * - ``sge``
     - 100.0 % / 85.0 %
     - 100.0 % / 85.0 %
     - 100.0 % / 90.0 %

With the monitors the top's own bench alone reaches 96.7 % of all mutants,
the figure that a release would take. Mutant 8 of that draw, the hold count
of ``lane_rgrad``'s gate stuck at nonzero, is caught by the clock monitor
there, where without the monitors the command proves it equivalent and
draws another in its place.

Coverage did not move: 99.62 % of lines and 99.58 % of branches in the
lane, 100 % and 99.81 % in the ingress, 100 % and 99.85 % at the top. The
ten bench runs took 1.12, 1.11 and 1.34 s of simulation in the three runs
(0.75, 0.97 and 0.73 s before, on a machine loaded differently). Run one
after another on their own, best of five, they take 0.89 s before and
0.94 s after, and 1.55 s with the monitors. The bench also passed
``--only gatesim`` at every level, 20 of 20 items each.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - full-rate rows (bench)
     - mutant 21
     - every run fails
   * - row latency (bench)
     - 86 in place of 87
     - ``width`` fails: 103 cycles, expected 102
   * - lane clocks (monitor)
     - mutants 0, 32 and 103
     - every run fails
   * - SRAM reads (monitor)
     - mutant 97
     - every run fails
   * - ``row_elem`` (monitor)
     - mutant 5
     - every run fails
   * - lane valids at reset release (monitor)
     - the ingress's own reset stage delayed by 12 cycles
     - ``reset`` fails
   * - probability-unit terms (monitor)
     - ``item_kind`` inverted, column terms first
     - ``reset`` and ``workload`` fail
   * - ``fp32_add_far``
     - 24 in place of 27
     - FAIL
   * - ``fp32_add_products``
     - bit 12 in place of bit 10
     - FAIL

The products proof also holds with bit 11, so the real bound is one bit
higher than the argument in the file gives.

Open
----

* The monitors count at sign-off through the ``[[extra_bench]]``, but not at
  a release, where the lane's three clock-gate and SRAM survivors and the
  ingress's ``row_elem`` survivor stay survivors.
* The exact row latency is checked on only two rows, both in ``width`` at
  ``D = 64`` on the even toggle phase. No case sends a row into an idle
  engine with nothing behind it at another width or on the odd phase; that
  needs new cases from ``tests/gen_cases.py``.
* No case leaves the engine idle right after a block load, so the bound of
  edge ``n + 8`` is reached by no run. The latest lane clock edge seen is
  ``n + 7``, after a drain.
* The SRAM read monitor takes the phase-A cycles from the staging reads. A
  fault that moved the staging reads and the lane reads together would
  pass it, though it would change the data.
* In the top's mutation runs everything is flattened into ``sge``, so the
  ``row_elem``, lane-reset and probability-unit monitors have nothing to
  bind to there. The clock and SRAM monitors still work.
