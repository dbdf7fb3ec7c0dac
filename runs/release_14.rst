Release 1.4
===========

Release 1.4 adds revision ready to the six revisions of releases 1.2 and
1.3. Run clean-9 is one ``make -j3 signoff SIGNOFF_FULL="ready" THREADS=4
LAYOUT_THREADS=8 SIGNOFF_JOBS=5`` from a fresh clone of commit ff13760
with the locked limits beside it, an empty ``build/`` and an empty
``HOME``, followed by ``make handoff REVISION=ready`` and ``signoff run
--release`` on the three new configurations, each with its own ``--out``.
``make signoff`` ran from 22:46 to 00:18 UTC (1 h 31 min). The release runs of the
partitions started as soon as their verdicts stood, and the top's release
run and the hand-off once the top was signed off, and every release run
had ended by 00:53 UTC. All three release runs give ``SIGNOFF PASS``.

A first attempt from commit 74f9a64, at 22:03, listed thirteen bench runs
for revision ready, and sign-off's design check, which allows twelve,
failed the two partitions on that alone (28 other checks passed each). We
stopped it, moved the ``random_gap`` run to the second bench (finding R9
of ``doc/design_review.rst``) and started clean-9 from the fix.

Revisions 875 to key were built only as far as their sign-off
extraction, which revision ready starts from, and their own checks were
left out. Their eighteen DEFs came out byte for byte as released (``make
signoff-defs`` against ``runs/released_defs.txt``), so revisions 875, 910,
1000 and dir stand signed off by run clean-7 (``runs/release_12.rst``) and
revisions spare and key by run clean-8 (``runs/release_13.rst``).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256, first 16 digits
     - note
   * - revisions 875 to key, eighteen DEFs
     - as in ``runs/released_defs.txt``
     - 18 equal
   * - ``sge_lane``, revision ready
     - e6ebfa9a57dec887
     - revision key's lane
   * - ``sge_ingress``, revision ready
     - ce44dc934fca0142
     - metal-only change
   * - ``sge``, revision ready
     - 2ffd6f84fb935460
     - revision key's top

.. figure-source: clean-9, sha256sum of the DEF that each sign-off run read

The ingress DEF equals the one of this machine's development build (run
ready-1), so the figures of ``runs/eco_ready.rst`` hold for this release.

Sign-off
--------

Every configuration of the graph gave its verdict (``build/signoff/verdicts.rpt``):

.. code-block:: text

   sge_lane: passed, extraction only
   ...
   sge_key: passed, extraction only
   sge_lane_ready: passed
   sge_ingress_ready: passed
   sge_ready: passed
   checks_ready: passed
   released_defs: passed

``make signoff-defs`` found ``18 DEFs equal to the released ones``.

.. list-table::
   :header-rows: 1

   * - configuration
     - make signoff
     - release run
     - setup SS
     - hold SS / TT / FF
     - power (mW)
     - IR drop
   * - ``sge_lane_ready``
     - PASS, 29 passed
     - PASS, 30 passed
     - +13.0
     - +39.5 / +23.1 / +14.1
     - 37.67
     - 0.266%
   * - ``sge_ingress_ready``
     - PASS, 29 passed
     - PASS, 30 passed
     - +16.4
     - +30.6 / +19.7 / +11.8
     - 21.37
     - 0.187%
   * - ``sge_ready``
     - PASS, 30 passed
     - PASS, 31 passed
     - +37.3
     - +31.6 / +25.9 / +7.1
     - 174.18
     - 1.451%

.. figure-source: clean-9, report.json of each sign-off run and the release runs' logs

Sign-off's frozen check of ``sge_ingress_ready`` holds the locked
metal-only rule against revision key's DEF:

.. code-block:: text

   frozen: ports 0 changes, pins 0 changes, pin_order 0 changes,
           outline 0 changes, clock_tree 0 changes, base_layers 0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0

The lane and the top compare with revision ``dir``'s DEFs as revision
``key``'s do, with the spares excepted, and find 0 changes.

The top's hold at FF is on ``scan_in[3]`` into the ingress, as in every
revision since dir, and fell from +7.7 ps in revision key to +7.1 ps. The
ingress view's hold time on ``scan_in[1]`` rose by 0.6 ps, because the
ingress's second clock buffer (``clkbuf_1_0_0_clk``) is 0.5 to 0.6 ps
slower at FF on the new extraction, which the coupling of the rerouted
``w_valid`` branch explains. Inside the ingress launch and capture move
together and its hold is unchanged. The top's hold stays under the 10 ps
that the layout repairs to, and over zero.

Own checks
----------

Revision ready passed all seven own checks (``build/checks_ready/checks.rpt``):

.. list-table::
   :header-rows: 1

   * - check
     - items
     - result
   * - ``check-eco``
     - 17
     - no cell added, removed or moved, the lane and the top as revision
       key's
   * - ``check-scan``
     - 30
     - every chain shifts, the ingress with revision key's chains
   * - ``check-reset``
     - 6
     - no control output unknown after reset
   * - ``check-flat``
     - 15
     - +12.0 setup SS, +30.6 hold SS, +8.0 hold FF; ``w_valid`` from the
       top's pin into ``ready_body`` and ``w_ready``: setup +115.6 and
       +104.8, hold +44.0 and +54.4
   * - ``check-slvt``
     - 3
     - 2.3%, 2.3%, 1.5%
   * - ``check-budgets``
     - 100
     - closest: the top's ``scan_out`` setup, +29.6 ps
   * - ``flat-hierarchy``
     - 13
     - passed

That is 184 items, none failed.

Hand-off
--------

``make handoff REVISION=ready`` built and checked the revision's views:
6 input and 78 output checks pass.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit ff13760 with an empty ``HOME`` and
``THREADS=3``, beside run clean-9, gave 23 passed and 0 failed in 27
minutes (22:47 to 23:14 UTC). The ready ingress's bench with its mutants,
``make equiv-ready-rtl``, ``tests/test_idle_gap.py`` and
``tests/test_random_gap.py`` are among its steps. On commit 3f5bfaa,
whose changes after ff13760 are records alone, ``.ci/run`` gave 23 passed
and 0 failed in 21 minutes (00:56 to 01:17 UTC).

The proof harnesses of ``eco/ready/`` instantiate ``ing_parse`` as those of
``eco/dir/`` and ``eco/key/`` do, and ``scripts/mutate_ready.py`` repeats
the scaffolding of ``scripts/mutate_key.py``. A shared harness and one
mutation driver would serve all three revisions, and were not written.

Not checked
-----------

The older revisions' own checks and full sign-off were not run again, and
rest on runs clean-7 and clean-8 with byte-equal DEFs. DRC is sampled as
before, and no extra seeds were run for revision ready. The SRAM views are
typical only, so paths through the SRAMs and their power are estimates.
The ``random_gap`` run stands in the second bench, which a release run
does not count.
