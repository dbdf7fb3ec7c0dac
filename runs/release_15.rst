Release 1.5
===========

Release 1.5 adds derivative tall, revision ready's function laid out
afresh at 875 MHz in a portrait outline, to the seven revisions of
releases 1.2 to 1.4. Run clean-10 is one ``make -j3 signoff
SIGNOFF_FULL="tall" THREADS=4 LAYOUT_THREADS=8 SIGNOFF_JOBS=5`` from a
fresh clone of commit 6355143 with the locked limits beside it, an empty
``build/`` and an empty ``HOME``, followed by ``make handoff
REVISION=tall`` and ``signoff run --release`` on the three new
configurations, each with its own ``--out``. ``make signoff`` ran from
03:46 to 05:07 UTC (1 h 21 min). The release runs of the
partitions started as soon as their verdicts stood, and the top's release
run and the hand-off once the top was signed off, and every release run
had ended by 05:46 UTC. All three release runs give ``SIGNOFF PASS``.

Before the run we estimated it from run clean-9's stage times: the older
revisions' layouts, ECO rounds and extraction took about 1 h 20 min there,
and derivative tall's path (three layouts of a few minutes each, its spare
stage, the partitions' sign-off of about 15 min and the top's of about
45 min, then the own checks of about 15 min) runs beside them, so about
1 h 30 min for ``make signoff`` and 2 h 40 min with the top's release run.

Revisions 875 to ready were built only as far as their sign-off
extraction, and their own checks were left out. Their twenty-one DEFs came
out byte for byte as released (``make signoff-defs`` against
``runs/released_defs.txt``, which now lists revision ready's three DEFs of
run clean-9 as well), so revisions 875, 910, 1000 and dir stand signed off
by run clean-7 (``runs/release_12.rst``), revisions spare and key by run
clean-8 (``runs/release_13.rst``) and revision ready by run clean-9
(``runs/release_14.rst``).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256, first 16 digits
     - note
   * - revisions 875 to ready, twenty-one DEFs
     - as in ``runs/released_defs.txt``
     - 21 equal
   * - ``sge_lane``, derivative tall
     - 6d382278ba28cb2b
     - portrait strip with spares
   * - ``sge_ingress``, derivative tall
     - 7652779b913e1209
     - portrait column with spares
   * - ``sge``, derivative tall
     - 8fa1899fc6c13a0b
     - portrait die with spares

.. figure-source: clean-10, sha256sum of the DEF that each sign-off run read

The three DEFs equal those of this machine's development build (run
tall-1), so the figures of ``runs/tall.rst`` hold for this release.

Sign-off
--------

Every configuration of the graph gave its verdict (``build/signoff/verdicts.rpt``):

.. code-block:: text

   sge_lane: passed, extraction only
   ...
   sge_ready: passed, extraction only
   sge_lane_tall: passed
   sge_ingress_tall: passed
   sge_tall: passed
   checks_tall: passed
   released_defs: passed

``make signoff-defs`` found ``21 DEFs equal to the released ones``.

.. list-table::
   :header-rows: 1

   * - configuration
     - make signoff
     - release run
     - setup SS
     - hold SS / TT / FF
     - power (mW)
     - IR drop
   * - ``sge_lane_tall``
     - PASS, 28 passed
     - PASS, 29 passed
     - +75.3
     - +35.3 / +23.5 / +14.7
     - 34.19
     - 0.230%
   * - ``sge_ingress_tall``
     - PASS, 28 passed
     - PASS, 29 passed
     - +66.8
     - +39.0 / +23.5 / +14.1
     - 19.62
     - 0.212%
   * - ``sge_tall``
     - PASS, 29 passed
     - PASS, 30 passed
     - +73.3
     - +49.9 / +28.0 / +15.6
     - 158.21
     - 0.823%

.. figure-source: clean-10, report.json of each sign-off run and the release runs' logs

Derivative tall has no ``[frozen]`` table, since it starts from RTL, so the
frozen check does not apply. The bench gives a row every 256 cycles and the
first drain beat 8 cycles after the drain packet at every level, and the
top's goals (row interval, drain latency, die area of 85,968 um2 against
86,176 um2) pass.

Own checks
----------

Derivative tall passed all nine own checks (``build/checks_tall/checks.rpt``):

.. list-table::
   :header-rows: 1

   * - check
     - items
     - time (s)
   * - ``check-eco``
     - 21
     - 5
   * - ``check-scan``
     - 30
     - 6
   * - ``check-reset``
     - 6
     - 408
   * - ``check-flat``
     - 79
     - 24
   * - ``check-slvt``
     - 3
     - 1
   * - ``check-clock``
     - 12
     - 8
   * - ``check-channels``
     - 55
     - 8
   * - ``check-budgets``
     - 100
     - 224
   * - ``flat-hierarchy``
     - 13
     - 199

Together 9 checks with 319 items, none failed, with the same figures as
run tall-1 (``runs/tall.rst``): outline 1:1.4955, lane utilization 54.5%
with spares and 54.0% without, ingress 53.2% and 52.6%, flat setup
+70.9 ps and hold +9.0 ps at FF, lane ``scan_in`` paths +75.5 ps and
``scan_out`` paths +144.8 ps at the least, and the closest output budget
on the strict reading +130.2 ps (the top's ``scan_out[9]``).

Hand-off
--------

``make handoff REVISION=tall`` wrote the GDS, LEF, Liberty at three
corners, netlist, SPEF and SDC of every level and passed its 6 input
checks and 78 output checks (``build/handoff/tall/check.rpt``).

CI
--

``bash .ci/run`` on a fresh clone of commit 47cf5e2 with an empty
``HOME``, beside the release run at ``THREADS=3``: 25 passed, 0 failed in
about 23 min. The two new steps take derivative tall's lane through global
placement, with its scan retiming flops, and through its floorplan check. On commit 9d7ce23, with
the records of this release, alone on the machine at ``THREADS=4``: 25
passed, 0 failed in 21 min.

What was left out
-----------------

* Revisions 875 to ready were not signed off again in this run: their
  DEFs were compared with the released ones, and their sign-off stands in
  runs clean-7, clean-8 and clean-9.
* DRC is sampled, as in every release, and no extra seeds were run for
  derivative tall. The SRAM views are typical only.
* The flat hold at FF on ``e_rg_credit`` into ``u_egress.credit_q`` is
  +9.0 ps, above zero and under the 10 ps that the routed repair aims at
  (``runs/tall.rst``).
