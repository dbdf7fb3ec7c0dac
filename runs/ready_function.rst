Revision ready: full-rate body beats after a source gap
=======================================================

Revision ``ready`` changes the body ready of the west port in
``ing_parse`` so that a row sent into an idle engine keeps its full rate
when the source leaves a gap before its last body beat (interface
specification, section West stream). The RTL change is
``eco/ready/ready.patch``, which make applies after
``eco/dir/direction.patch`` and ``eco/key/key.patch`` to the copy
``build/source_ready``. This record covers the RTL only: simulation, the
decode's unit bench, the proofs and the mutants. Figures come from run
ready-rtl-1, this machine at commit 8b1dea1 with the harnesses, scripts and
tests named here in the work tree, at ``+period_ns=1.0``.

The change
----------

Up to revision ``key``, ``body_next`` keeps ``w_ready`` up only while
``outstanding`` exceeds ``body_fire + ready_body``. A raised
``ready_body`` is counted as a beat on its way whether or not the source
sent one, because the pin register shows ``w_valid`` a cycle late. With
one beat owed and the source idle, the port drops ``w_ready`` for a cycle,
and a last beat offered after an odd number of idle cycles waits one
cycle. Revision ``ready`` adds one term and feeds it to both ready
registers:

.. code-block:: text

    body_owed       = ready_body && in_body && body_open && (outstanding == body_fire + 1)
    body_next_ready = body_next || (body_owed && !w_valid)
    w_ready        <= header_take || body_next_ready
    ready_body     <= body_next_ready

Where ready is up and ``w_valid`` is low, no beat moves, so one more beat
than the one firing is still owed. Taken together, a body beat is then
made ready exactly when ``in_body`` and ``body_open`` are high and

.. code-block:: text

    outstanding - body_fire - (ready_body && w_valid) > 0

which is the number of body beats still owed once this cycle's beat, if
any, has moved. ``w_valid`` enters through the last gate only, and no
register is added.

Simulation
----------

The locked testbench was built from ``tb/bench.f`` with each RTL. The
``idle_gap`` run was simulated on all four RTLs in the four-state simulator
(``tools/checks/simulate.sh``, start state x), and every run on the key
and ready RTL in Verilator, with the same results for ``idle_gap``.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``idle_gap``
     - cycles
   * - frozen, revisions ``dir`` and ``key``
     - fail, the 7 listed holds (cycles 367, 498, 628, 762, 894, 2,601 and
       3,353)
     - 6,047
   * - revision ``ready``
     - pass, 13 idle rows timed, 0 errors
     - 6,041

.. code-block:: text

    13 rows sent into an idle engine were timed
    6041 cycles, 0 errors
    BENCH PASS

On the ready RTL the ``key`` run and the ten released runs pass in exactly
the cycles they take on revision ``key`` (3,777 to 47,395). In a scratch
copy with a counter on the new term (not committed) it acted in 13 cycles
of ``idle_gap``, 9 of ``key`` and in none of the released runs.

``tests/test_idle_gap.py`` makes the patched copies with the project's make
rule (``make BUILD=... .../source_X/applied``) in a folder of its own, so
it needs nothing that CI builds later. It runs ``idle_gap`` on all four
RTLs, each in about 1 s. On the frozen, dir and key RTL the test is a strict
expected failure that accepts only the seven holds above and the closing
``7 errors``. On the ready RTL it expects ``BENCH PASS``, no failure line
and all 13 idle rows timed. It reports ``1 passed, 3 xfailed``. In scratch
copies of the test it failed as it should: the ready check pointed at
the key RTL failed on ``BENCH FAIL: cycle 367: row beat held while the
engine is idle``, the expected failure pointed at the ready RTL gave
``XPASS(strict)``, and an absent simulator gave ``simulator
/opt/absent/sim not found``.

Unit bench
----------

``tests/unit/ready_take.sv`` drives ``ing_parse`` alone at ``D = 64``
(four body beats a row). It sends nine rows with chosen idle cycles before
their body beats into an idle decode, the same nine rows during a busy
pass on both phases of the pair toggle, and three 16-beat blocks with gaps
during the busy pass.

.. list-table::
   :header-rows: 1

   * - case
     - checked
   * - idle decode
     - every body beat moves in the cycle in which it is offered
   * - busy pass
     - a row beat offered with ``toggle`` low moves at once, and one
       offered with ``toggle`` high waits exactly one cycle
   * - block
     - every beat moves at once, pass or not
   * - after every packet
     - ``w_ready`` stays low for three cycles, and exactly the beats sent
       fire at ``row_beat`` or ``block_beat``

It passes on the ready decode. On revision ``key``'s it fails with 6
errors: the five idle rows with an odd wait before the last beat, and the
block with one idle cycle before its last beat.

.. code-block:: text

    ERROR: tests/unit/ready_take.sv:83: idle row 1: body beat 4 held 1 cycles on an idle engine
    ...
    ERROR: tests/unit/ready_take.sv:83: block with a gap before its last beat: block beat 16 held 1 cycles
    UNIT FAIL ready_take: 6 errors

Note that revision ``key`` holds a block's last beat the same way. No rule
times block beats, so this is not a miss, but revision ``ready`` removes it
as well. During a busy pass both decodes behave the same, because
``body_open`` is low in the cycle in which the new term would act.

Proofs
------

``make equiv-ready-rtl REVISION=ready THREADS=4`` needs
``build/source_key`` and ``build/source_ready``. Its work folder is
``build/equiv/ready_rtl``.

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - count: induction on the ready decode with ``eco/ready/ready_count.sv``
     - proved (k-induction, depth 12)
   * - frozen RTL against the frozen cut's bit level
     - EQUIVALENT, 4,603 registers paired
   * - frozen cut against its own bit level
     - EQUIVALENT, 4,603 paired
   * - key RTL against the key cut's bit level
     - EQUIVALENT, 4,607 paired
   * - key cut against its own bit level
     - EQUIVALENT, 4,607 paired
   * - hold against key: ``body_next_ready`` equals ``body_next`` once
       ``rst_n`` has been low at an edge, with ``eco/ready/ready_hold.sv``
     - proved (k-induction, depth 12)
   * - hold against the frozen RTL: the same, and ``valid_seen`` equals
       ``valid_q`` and both direction registers stay 0 as for revision
       ``key``
     - proved (k-induction, depth 12)

The key cut reads ``body_next_ready`` as ``body_next``, one line. The
frozen cut adds revision ``key``'s two cuts (``valid_seen = valid_q``,
``item_select = item_kind``). The target checks that each cut changes
exactly those lines. Every equivalence compared 688 points (410 outputs
and 278 macro pins) in 10.5 to 11 s. Each induction took under a second,
and the whole target 48 s at 4 threads.

The count harness keeps its own count of the body beats owed: the body
length at a row or block header take (``D / 16`` or ``D / 4``, with
``D = 64 (code + 1)`` from ``width_code``), less every beat with
``w_valid && w_ready``, except the header beat itself, which moves in the
cycle after its take on the ready that ``header_take`` raises. It proves:

.. list-table::
   :header-rows: 1

   * - property
     - statement
   * - ``count_exact``
     - ``outstanding - body_fire - (ready_body && w_valid)`` equals the
       beats still owed after this cycle
   * - ``ready_rule``
     - ``w_ready`` is ``header_take || (body_open && owed > 0)`` of the
       cycle before
   * - ``ready_body_port``
     - ``ready_body`` is ``w_ready`` except in the cycle in which the
       header moves
   * - ``ready_in_body``, ``ready_owed``
     - ``ready_body`` implies ``in_body`` and ``outstanding > body_fire``
   * - ``owed_moving``, ``owed_in_body``
     - no beat moves with none owed, and a beat owed implies ``in_body``

The properties are 1-inductive (they prove at depth 1). Depth 12 is kept so
that the base case reaches the hold on revision ``key``'s decode.

Assumptions and how they are held:

* The count proof has no assumption on the inputs. Every input is free,
  including a source that drops ``w_valid`` before its beat has moved, and
  ``pass_busy`` and ``toggle``, so it holds for any scheduler. It is
  checked from an edge at which ``rst_n`` is low until an edge at which
  ``w_rst_n`` is low and ``rst_n`` high. In the partition the first reset
  stage leads the decode's reset by three cycles. A beat that moves at the
  edge at which ``w_rst_n`` clears ``ready_body_q`` is never counted, and
  ``rst_n`` clears the count three cycles later. Those cycles and the
  power-up cycles before the first reset are not covered.
* Against revision ``key`` the assumption is that ``w_valid`` is high in
  every cycle in which ``ready_body`` is high. ``eco/ready/steady_west.sv``
  holds it by forcing the decode's ``w_valid`` high in such cycles. A
  source that already meets the assumption passes unchanged, so the proof
  covers exactly those sources. In words, this is a source that leaves no
  gap inside a body while the port is open to it.
* Against the frozen RTL there is, in addition, no valid west beat with
  both key halves. ``eco/key/full_key_west.sv`` holds it as in revision
  ``key``'s proof, reading the filtered ``w_valid``.
* ``scan_en`` and ``scan_in`` are free, only the clock ``clk`` is covered,
  and only RTL.

With ``READY_FAIL=1`` the count runs on revision ``key``'s decode and both
holds lose the ``w_valid`` filter. All three fail in the base case, so each
counterexample starts from a reset, and make exits 2:

.. code-block:: text

    sby count of the body beats on key's decode
    summary:   failed assertion ready_count.ready_rule at ready_count.sv:142.7-142.54 step 10
    DONE (FAIL, rc=2)
    sby hold of the cuts, AGAINST_FROZEN=0 VALID_FILTER=0
    summary:   failed assertion ready_hold.key_decode at ready_hold.sv:121.7-121.73 step 7
    DONE (FAIL, rc=2)

The count counterexample is the listed miss itself:

.. list-table::
   :header-rows: 1

   * - step
     - event
   * - 0
     - ``rst_n`` low
   * - 1
     - config header taken, code 0 (``D = 64``, four beats a row)
   * - 4, 5
     - row header taken, then moved
   * - 6 to 8
     - body beats 1 to 3 moved
   * - 9
     - ``w_valid`` low, ``ready_body`` high, one beat owed
   * - 10
     - ``w_ready`` low on key's decode, where the rule wants it high

The hold counterexamples are the same pattern, with ``body_next_ready`` 1
and ``body_next`` 0 at the gap. Without the cut, eqcheck of key's RTL
against the ready bit level (a scratch run) ends ``INCONCLUSIVE (exit 2)``
with the data of two registers differing, ``u_parse.w_ready`` and
``u_parse.ready_body``.

Mutants
-------

``scripts/mutate_ready.py`` edits only the lines that
``eco/ready/ready.patch`` adds. It builds the locked testbench on each
mutant in Verilator and runs ``idle_gap``, ``key``, the ten released runs
and the unit bench. With ``--proof`` it also runs the count proof on the
mutant's decode.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - killed by
     - count proof
   * - ``owed_open``
     - ``body_open`` dropped from ``body_owed``
     - unit
     - fails ``ready_rule``
   * - ``owed_plus_zero``
     - ``+1`` taken as ``+0``
     - idle_gap, unit
     - fails ``ready_rule``
   * - ``owed_plus_two``
     - ``+1`` taken as ``+2``
     - idle_gap, unit
     - fails ``ready_rule``
   * - ``owed_fire``
     - ``body_fire`` dropped from the compare
     - idle_gap, unit
     - fails ``ready_rule``
   * - ``owed_below``
     - ``==`` taken as ``<``
     - idle_gap, unit
     - fails ``ready_rule``
   * - ``valid_inverted``
     - ``w_valid`` polarity inverted
     - every run, unit
     - fails ``ready_owed``
   * - ``valid_dropped``
     - ``w_valid`` term dropped
     - every run, unit
     - fails ``ready_owed``
   * - ``valid_late``
     - ``w_valid`` read from its pin register (``valid_q``)
     - idle_gap, key, unit
     - fails ``ready_rule``
   * - ``or_as_and``
     - ``||`` before the owed term taken as ``&&``
     - every run, unit
     - fails ``ready_rule``
   * - ``next_dropped``
     - ``body_next`` dropped from ``body_next_ready``
     - every run, unit
     - fails ``ready_rule``
   * - ``gap_dropped``
     - owed term dropped (revision ``key``)
     - idle_gap, unit
     - fails ``ready_rule``
   * - ``w_ready_key``
     - ``w_ready`` takes ``body_next``
     - idle_gap, key, unit
     - fails ``ready_body_port``
   * - ``ready_body_key``
     - ``ready_body`` takes ``body_next``
     - idle_gap, key, unit
     - fails ``ready_body_port``
   * - ``w_ready_header``
     - ``header_take`` dropped from ``w_ready``
     - every run, unit
     - fails ``ready_rule``
   * - ``ready_body_header``
     - ``ready_body`` takes ``header_take`` too
     - every run, unit
     - fails ``ready_body_port``

.. figure-source: python3 scripts/mutate_ready.py --proof on build/source_ready of run ready-rtl-1

All 15 mutants are killed, in 2 min 35 s at 4 threads. ``owed_open``
survives the twelve runs of the script and is killed by the unit bench. It
raises ``w_ready`` on the wrong toggle phase after a gap during a busy
pass, so a row beat is written while the pass reads the staging macros.
The ``random_gap`` run, which the script does not list, also kills it,
with wrong row-gradient beats from ``e_rg beat 1536`` (cycle 7,754) on.

Four edits are equivalent and run with ``--probes``. All four survive, so
the script exits 1, and the count proof passes on each. Because that proof
fixes ``w_ready`` and ``ready_body`` in every cycle after a reset, a copy
that passes it behaves as the ready RTL.

.. list-table::
   :header-rows: 1

   * - probe
     - change
     - why it is equivalent
   * - ``owed_ready``
     - ``ready_body`` dropped from ``body_owed``
     - with ``ready_body`` low, ``body_next`` already covers one beat owed
   * - ``owed_in_body``
     - ``in_body`` dropped
     - ``ready_body`` implies ``in_body`` (``ready_in_body``)
   * - ``owed_count``
     - count compare dropped
     - with ``ready_body`` high at least one beat is owed
       (``ready_owed``), and ``body_next`` covers two or more
   * - ``owed_at_least``
     - ``==`` taken as ``>=``
     - ``body_next`` covers two or more

So three of the four terms of ``body_owed`` are redundant each on its own,
and no test can tell any one of them missing. The patch keeps them, and
they cost only gates on register outputs ahead of the ``w_valid`` gate.

``tests/test_mutate_ready.py`` runs in CI under pytest in about 2 s. It
checks that the patch adds its six code lines to ``ing_parse`` only and
that every mutant and probe applies. It runs the unit bench on the ready
decode (pass), on ``owed_open``, ``gap_dropped`` and ``valid_late`` (each
fails) and on revision ``key``'s decode (fails with a held idle row), and
the count proof on the ready decode (proved) and on key's (fails
``ready_rule``).

Not run or not checked
----------------------

* The sign-off bench of revision ``ready``
  (``signoff/sge_ingress_ready.toml``) and the ``random_gap`` run were not
  run here. CI runs the bench after ``make equiv-ready-rtl``.
* The netlist change, the timing of the ``w_valid`` path and every layout
  figure are outside this record. The proofs cover RTL only.
* No released run makes the new term act. Its simulation cover comes from
  ``idle_gap``, ``key`` and the unit bench.
* The equivalence to revision ``key`` holds only for a source without gaps
  inside a body. With gaps the ready RTL differs on purpose, and the count
  proof is then the statement of its function.
* The three reset-stage cycles before the decode's reset and the power-up
  cycles are covered by no proof.
