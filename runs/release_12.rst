Release 1.2
===========

Release 1.2 adds revision dir, the 1 GHz design with the loss direction,
to the 875 MHz, 910 MHz and 1 GHz revisions of release 1.1. Run clean-7 is
one ``make -j3 signoff THREADS=4 LAYOUT_THREADS=8 SIGNOFF_JOBS=5`` from a
fresh clone of commit 3ebc6e1 with the locked limits beside it, an empty
``build/`` and an empty ``HOME``, followed by ``make handoff`` and
``signoff run --release`` on every level of the four revisions, each with
its own ``--out``. ``make signoff`` took 3 h 20 min (07:27 to 10:47 UTC). The release runs
started as soon as ``make signoff`` had written the verdict of their
configuration, beside it, at most three at a time, with one top at a time
until 10:08 UTC and two after, so that the machine's memory held them.
``make handoff`` ran once ``make signoff`` had ended, beside the last two
release runs. The largest resident size of one
release run was 8.2 GB for a top and 5.4 GB for a partition, against the
machine's 47 GB, and no run was lost.

Two earlier starts did not finish. The first, at commit 8ebe642, was
stopped after a minute, when the mutants of the new logic showed that the
direction run missed a patch that takes a header of any type with the key;
commit ebc7117 adds such headers to the run. The second, run clean-6 at
commit b0a0e0c, had given ``SIGNOFF PASS`` on ten of the twelve
configurations, with ``sge_1000`` still running and ``sge_dir`` not yet
started, when the machine it ran on was shut down. Its files went with the
machine, so none of its figures is used here. The commits between b0a0e0c
and 3ebc6e1 add a unit bench, records and documents, and a CI step; none
changes what ``make signoff`` builds.

Layouts
-------

The nine layouts of revisions 875, 910 and 1000 are byte for byte those of
run clean-5 (``runs/release_11.rst``), and the lane and top of revision dir
are byte for byte those of revision 1000 (``make eco`` fails otherwise).

.. figure-source: clean-7, sha256sum of the DEF that each sign-off run read

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256, first 16 digits
     - as clean-5
   * - ``sge_lane``, 875 MHz
     - 061ce0cecd423ecd
     - yes
   * - ``sge_ingress``, 875 MHz
     - ed35829ad7ae4a20
     - yes
   * - ``sge``, 875 MHz
     - 24c1650638b6e31d
     - yes
   * - ``sge_lane``, 910 MHz
     - f1713eb76dcf291a
     - yes
   * - ``sge_ingress``, 910 MHz
     - 0ea4fdfa333b8e46
     - yes
   * - ``sge``, 910 MHz
     - 44bbded1c398edf1
     - yes
   * - ``sge_lane``, 1 GHz
     - 8902dc6ab4d4755c
     - yes
   * - ``sge_ingress``, 1 GHz
     - 8299724a3b2362c3
     - yes
   * - ``sge``, 1 GHz
     - 6dfce46910e0d565
     - yes
   * - ``sge_lane``, revision dir
     - 8902dc6ab4d4755c
     - the 1 GHz lane
   * - ``sge_ingress``, revision dir
     - e01f14cb453fa593
     - new
   * - ``sge``, revision dir
     - 6dfce46910e0d565
     - the 1 GHz top

The patched ingress is the result of round 1 (the netlist patch) and
round 2 (a timing round that changed nothing) of ``make eco
LEVEL=sge_ingress REVISION=dir``. Its round report in this run:

.. code-block:: text

   sge_ingress, round 1: netlist patch direction.tcl
                                  before      after
   setup WNS, SS (ps)               16.1       10.1
   setup TNS, SS (ps)                0.0        0.0
   hold WNS, SS (ps)                30.6       30.7
   hold WNS, FF (ps)                11.8       11.8
   cells added                53 (0.18% of 29273)
   cells removed              1
   largest move               0.000 um of an existing cell (limit 5 um)
   nets routed again          134
   router violations          0
   PASS every limit of the patch
   Verdict: EQUIVALENT
   sge_ingress, round 2
   buffers added              0 this round, 0 in all (cap 586, 2% of 29325)
   PASS every limit of the round
   Verdict: EQUIVALENT

The 29,273 instances of the round report count fill and tap cells;
without them the ingress has 26,975 before and 27,027 after the patch,
and the 53 new cells are 0.20% of them.

Sign-off
--------

Every run of ``make signoff`` passed, and the lock check compared the
locked limits in each. Slack in ps:

.. figure-source: clean-7, report.json of each configuration's run in make signoff and of its --release run (verdict, checks passed, setup_slack_func_SS_ns, hold_slack_func_*_ns, ir_drop_pct, power_mw)

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``--release``
     - setup SS
     - hold SS / TT / FF
     - IR drop
     - power at TT (mW)
   * - ``sge_lane``
     - PASS, 28 checks
     - PASS, 29 checks
     - +68.6
     - +39.5 / +23.1 / +14.1
     - 0.245%
     - 34.38
   * - ``sge_ingress``
     - PASS, 28 checks
     - PASS, 29 checks
     - +87.3
     - +30.6 / +19.7 / +11.8
     - 0.164%
     - 19.56
   * - ``sge``
     - PASS, 29 checks
     - PASS, 30 checks
     - +64.0
     - +32.0 / +26.4 / +7.8
     - 1.324%
     - 158.93
   * - ``sge_lane_910``
     - PASS, 29 checks
     - PASS, 30 checks
     - +26.7
     - +39.5 / +23.1 / +14.1
     - 0.251%
     - 35.29
   * - ``sge_ingress_910``
     - PASS, 29 checks
     - PASS, 30 checks
     - +45.4
     - +30.6 / +19.7 / +11.8
     - 0.170%
     - 20.05
   * - ``sge_910``
     - PASS, 30 checks
     - PASS, 31 checks
     - +49.2
     - +32.0 / +26.4 / +7.8
     - 1.359%
     - 163.13
   * - ``sge_lane_1000``
     - PASS, 29 checks
     - PASS, 30 checks
     - +12.5
     - +39.5 / +23.1 / +14.1
     - 0.266%
     - 37.63
   * - ``sge_ingress_1000``
     - PASS, 29 checks
     - PASS, 30 checks
     - +16.3
     - +30.6 / +19.7 / +11.8
     - 0.187%
     - 21.30
   * - ``sge_1000``
     - PASS, 30 checks
     - PASS, 31 checks
     - +37.8
     - +31.4 / +26.3 / +7.6
     - 1.450%
     - 173.94
   * - ``sge_lane_dir``
     - PASS, 29 checks
     - PASS, 30 checks
     - +12.5
     - +39.5 / +23.1 / +14.1
     - 0.266%
     - 37.63
   * - ``sge_ingress_dir``
     - PASS, 29 checks
     - PASS, 30 checks
     - +16.4
     - +30.6 / +19.7 / +11.8
     - 0.187%
     - 21.32
   * - ``sge_dir``
     - PASS, 30 checks
     - PASS, 31 checks
     - +37.8
     - +31.4 / +25.9 / +7.3
     - 1.450%
     - 173.95

The last lines of revision dir's runs::

   make signoff:
   SIGNOFF PASS sge_lane_dir: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_ingress_dir: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_dir: 30 passed; not applicable: antenna, rebuilt, faults, record
   --release:
   SIGNOFF PASS sge_lane_dir: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_ingress_dir: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sge_dir: 31 passed; not applicable: antenna, rebuilt, faults

``runs/signoff.csv`` is the ``--record`` of the twelve runs of ``make
signoff``. The rows of the nine 875 MHz, 910 MHz and 1 GHz runs came out
the same as run clean-5's, figure for figure.

Revision dir's lane and top are the 1 GHz layouts, so their figures equal
revision 1000's; they differ from those runs in the RTL that the benches,
the equivalence and the gate-level simulation read (the patched ingress
and top around the lane), and the top in the ingress's views. The
``direction`` run passed on every level's bench of revision dir, in
``make signoff`` and in ``--release``: ``sge_ingress_dir`` (the patched
ingress as the design), ``sge_lane_dir`` (the 1 GHz lane in the patched
chip) and ``sge_dir``. The mutant scores of revision dir are those of
revision 1000 on each level (the sign-off command draws its mutants from
the whole design, not from the new lines; those are
``scripts/mutate_direction.py``'s, ``runs/eco_dir.rst``).

Own checks
----------

``make signoff`` runs the project's own checks of each revision once its
top is signed off (``build/checks*/checks.rpt``):

.. figure-source: clean-7, build/checks/checks.rpt, build/checks_910/checks.rpt, build/checks_1000/checks.rpt and build/checks_dir/checks.rpt

.. list-table::
   :header-rows: 1

   * - revision
     - checks
     - items passed
   * - 875 MHz
     - scan, reset, flat, 910 MHz estimate, SLVT, clock, channels, budgets,
       flat paths by kind
     - 244 of 244
   * - 910 MHz
     - ECO limits, scan, reset, flat, SLVT, budgets, flat paths by kind
     - 178 of 178
   * - 1 GHz
     - ECO limits, scan, reset, flat, SLVT, budgets, flat paths by kind
     - 178 of 178
   * - dir
     - patch limits, scan, reset, flat, SLVT, budgets, flat paths by kind
     - 182 of 182

In revision dir ``check-eco`` holds the patch's limits (19 items): the
lane and the top taken as they are, with no change against the 1 GHz
databases; in the ingress the 53 cells of the patch new, the one replaced
cell (``rebuffer2121``) gone, no other instance missing, no move, no
buffer added and the 257 clock cells unchanged. ``check-scan`` shifts all
30 chains with the ingress's new lengths (1,151, 1,152, 1,153 and 1,151
flops), and ``check-reset`` finds no unknown control output after a
four-state reset, the direction's registers included. Flat timing on
sign-off's extraction gives +12.1 ps of setup at SS and +30.6 and +8.3 ps
of hold at SS and FF (+8.5 ps at FF in revision 1000), the worst input
setup of the ingress now being ``w_data[40]`` into the key compare's
register at +68.6 ps. SLVT is 1.9% of the lane's cells, 1.6% of the
ingress's and 0.6% of the top's. The strict reading of the output budgets
is tightest on the top's ``scan_out`` setup, at +16.3 ps (875 MHz),
+6.5 ps (910 MHz) and +29.4 ps (1 GHz and dir). ``flat-hierarchy`` ran at
every revision, 13 items each (finding S3). The two reference registers
of every port budget session, the layout tool's and sign-off's, differ in
clock arrival by at most 0.41 ps early or late and 0.05 ps in the mean
(finding S2). ``make power-table`` on this build gives the table of
``doc/integration.rst`` (Power) figure for figure, and its columns add up
to each total (12 of 12, finding S1).

Hand-off
--------

``make handoff`` ran once ``make signoff`` had ended (10:50 to 10:59 UTC)
and built the views of the four revisions from the run's layouts and
sign-off parasitics. Each revision passed its 6 input checks (every
handed-off DEF and GDS is the one that its sign-off run read) and its 78
output checks (files, SDC read-back at every corner, no free area on the
abstracts' blocked layers).

Revision dir's folder was compared with revision 1000's file by file. The
lane's files are the same but for the date line of its parasitics. The
top's LEF, netlist and SDC are the same, its parasitics differ in the date
line alone, and its GDS and Liberty views differ through the ingress inside
them. Every file of the ingress is new: its LEF has the same 810 pins and
the same metal blockages (the threshold-implant shapes of the new cells
are added), and its SDC names ``u_prob.u_logit.s2_full[47]`` in place of
``s2_full[45]`` as the register nearest the mean clock arrival, which the
four new flops moved by 0.4 to 0.5 ps.

Continuous integration
----------------------

``bash .ci/run`` ran in a further fresh clone of 3ebc6e1 with an empty
``HOME``, beside the first hour of ``make signoff``, with ``THREADS=4
SIGNOFF_JOBS=3``: 17 steps passed and none failed, in 18 minutes (07:28 to
07:46 UTC), the proof of revision dir's RTL (27 s) and the patched
ingress's bench with its mutants (134 s) among them.

Not checked
-----------

* DRC ran on sampled windows, one draw a run, and no further seeds were
  drawn for revision dir, whose lane and top are the 1 GHz layouts.
* The SRAM views are typical only, IR drop inside a partition and at the
  top are computed apart, equivalence holds with ``scan_en`` at 0, and the
  mutant scores count the monitors' bench, as in release 1.1
  (``doc/integration.rst``, What was not checked).
* The proof of revision dir's RTL against the frozen RTL does not cover the
  cycles before the first reset, nor valid body beats that look like a
  keyed header (``runs/eco_dir.rst``). That the load of the direction
  without the ready terms is equivalent is argued, not proved.
* The top's hold at FF stays +7.6 ps in revision dir, as at 1 GHz, under
  the 10 ps that the layout repairs to.
