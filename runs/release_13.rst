Release 1.3
===========

Release 1.3 adds revisions spare and key to the four revisions of release
1.2. Run clean-8 is one ``make -j3 signoff SIGNOFF_FULL="spare key"
THREADS=4 LAYOUT_THREADS=8 SIGNOFF_JOBS=5`` from a fresh clone of commit
2a6484a with the locked limits beside it, an empty ``build/`` and an empty
``HOME``, followed by ``make handoff`` of both new revisions and ``signoff
run --release`` on the six new configurations, each with its own
``--out``. ``make signoff`` ran from 16:12 to 18:21 UTC (2 h 8 min). The release
runs of the partitions started as soon as their verdicts stood, beside the
rest of the graph, and every release run and hand-off had ended by 19:06
UTC. All six release runs give ``SIGNOFF PASS``.

The six revisions in full would have taken about six hours of ``make
signoff`` and seven with hand-off and release runs, from run clean-7's
stage times (finding K5 of ``doc/design_review.rst``). So revisions 875,
910, 1000 and dir were built only as far as their sign-off extraction,
which the ECO rounds after them read, and their own checks were left out.
They stand signed off by run clean-7 (``runs/release_12.rst``), because
clean-8 rebuilt their twelve DEFs byte for byte (``make signoff-defs``
against ``runs/released_defs.txt``, whose entries begin with the digits
that clean-7 recorded).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256, first 16 digits
     - note
   * - revisions 875, 910, 1000 and dir, twelve DEFs
     - as in ``runs/released_defs.txt``
     - 12 equal
   * - ``sge_lane``, revision spare
     - e6ebfa9a57dec887
     - 534 spares
   * - ``sge_ingress``, revision spare
     - 5fc62385571af79a
     - 558 spares
   * - ``sge``, revision spare
     - 2ffd6f84fb935460
     - 120 spares
   * - ``sge_lane``, revision key
     - e6ebfa9a57dec887
     - revision spare's lane
   * - ``sge_ingress``, revision key
     - 91efb3ec5d9b9823
     - metal-only change
   * - ``sge``, revision key
     - 2ffd6f84fb935460
     - revision spare's top

.. figure-source: clean-8, sha256sum of the DEF that each sign-off run read

Every new DEF equals the one that this machine's development build gave
(runs spare-2 and metal-1), so the figures of ``runs/eco_spare.rst`` and
``runs/eco_key.rst`` hold for this release.

Sign-off
--------

Every configuration of the graph gave its verdict (``build/signoff/verdicts.rpt``):

.. code-block:: text

   sge_lane: passed, extraction only
   ...
   sge_dir: passed, extraction only
   sge_lane_spare: passed
   sge_ingress_spare: passed
   sge_spare: passed
   checks_spare: passed
   sge_lane_key: passed
   sge_ingress_key: passed
   sge_key: passed
   checks_key: passed
   released_defs: passed

``make signoff-defs`` found ``12 DEFs equal to the released ones``.

.. list-table::
   :header-rows: 1

   * - configuration
     - make signoff
     - release run
     - setup SS
     - hold SS / TT / FF
     - power (mW)
     - IR drop
   * - ``sge_lane_spare``
     - PASS, 29 passed
     - PASS, 30 passed
     - +13.0
     - +39.5 / +23.1 / +14.1
     - 37.67
     - 0.266%
   * - ``sge_ingress_spare``
     - PASS, 29 passed
     - PASS, 30 passed
     - +16.4
     - +30.6 / +19.7 / +11.8
     - 21.37
     - 0.187%
   * - ``sge_spare``
     - PASS, 30 passed
     - PASS, 31 passed
     - +37.3
     - +31.6 / +26.5 / +7.7
     - 174.18
     - 1.451%
   * - ``sge_lane_key``
     - PASS, 29 passed
     - PASS, 30 passed
     - +13.0
     - +39.5 / +23.1 / +14.1
     - 37.67
     - 0.266%
   * - ``sge_ingress_key``
     - PASS, 29 passed
     - PASS, 30 passed
     - +16.4
     - +30.6 / +19.7 / +11.8
     - 21.37
     - 0.187%
   * - ``sge_key``
     - PASS, 30 passed
     - PASS, 31 passed
     - +37.3
     - +31.6 / +26.5 / +7.7
     - 174.18
     - 1.451%

.. figure-source: clean-8, report.json of each sign-off run and the release runs' logs

In ``make signoff`` the partitions' ``record`` and ``levels`` are not
applicable (``--record`` writes the row, and a partition has no level
below it); the release runs judge ``record`` against the rows that the run
wrote. The top's hold at FF is on ``scan_in[3]`` into the ingress, as in
revision ``dir`` (+7.3 ps there). The spares' load on the clock leaves and
the new views moved it to +7.7 ps. It stays under the 10 ps that the
layout repairs to, and over zero.

Sign-off's frozen check of ``sge_ingress_key`` holds the locked metal-only
rule with 0 changes in each of ports, pins, pin order, outline, clock tree
and base layers. The spare revision's levels and the key revision's lane
and top compare with revision ``dir``'s DEFs, with logic, ports, pins, pin
order, outline and clock tree kept and the spares excepted, and find 0
changes. The tops' equiv and rtl prove 259 of 259 outputs and 535 of 535
registers' next states.

Own checks
----------

Both revisions passed all seven own checks (``build/checks_spare/checks.rpt``
and ``build/checks_key/checks.rpt``):

.. list-table::
   :header-rows: 1

   * - check
     - spare
     - key
   * - ``check-eco``
     - 21 passed (the spares the only new cells, nothing moved or removed)
     - 17 passed (no cell added, removed or moved)
   * - ``check-scan``
     - 30 passed
     - 30 passed
   * - ``check-reset``
     - 6 passed
     - 6 passed
   * - ``check-flat``
     - 11 passed (+12.0 setup SS, +30.6 hold SS, +8.5 hold FF)
     - 11 passed (the same)
   * - ``check-slvt``
     - 3 passed (2.3%, 2.3%, 1.5%)
     - 3 passed (the same)
   * - ``check-budgets``
     - 100 passed (closest: the top's ``scan_out`` setup, +29.6 ps)
     - 100 passed
   * - ``flat-hierarchy``
     - 13 passed
     - 13 passed

That is 184 items a revision, none failed.

Hand-off
--------

``make handoff REVISION=spare`` and ``REVISION=key`` built and checked
the views of both revisions: 6 input and 78 output checks pass for each.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit 6f98507 with an empty ``HOME`` and
``THREADS=3``, beside run clean-8, gave 20 passed and 0 failed in 26
minutes (16:17 to 16:43 UTC). The key ingress's bench with its mutants and
``make equiv-key-rtl`` are among its steps.

Not checked
-----------

The older revisions' own checks and full sign-off were not run again, and
rest on run clean-7 with byte-equal DEFs. DRC is sampled as before, and no
extra seeds were run for the new revisions. The SRAM views are typical
only, so paths through the SRAMs and their power are estimates.
