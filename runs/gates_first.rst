First gate-level runs
=====================

The synthesized netlists of run synth-3 (commit e13cfe8) were run through
all ten testbench runs in the four-state simulator, from X, before the
sign-off gate simulation can build them. The cell models were written from
the SS Liberty, and the clock gate took the test model in ``tests/unit``.
Sign-off cannot yet build the bench around a partition's netlist, because
the top passes ``COLS`` to the partitions (see ``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - design under test
     - runs passed
   * - RTL top and lanes, synthesized ingress
     - 10 of 10
   * - RTL top, synthesized ingress and lanes
     - 10 of 10
   * - synthesized top, ingress and lanes
     - 10 of 10

For the first two rows the ``COLS`` override was taken off a scratch copy of
the top. All ten runs of the whole netlist took 25 s.

The RTL as the sign-off mutation step reads it fails the ``block`` run on
the row-gradient beats from cycle 522, while the RTL in the testbench and
these netlists pass. The ingress holds seven multiplexers whose unmatched
case is x (in ``ing_parse`` and ``ing_sched``). The equivalence proof lets
such an x take any value, and the reading for mutants may pick another one,
so these are the first places to look.

Not run: timing, scan shift, and the random start states of the sign-off
gate simulation.
