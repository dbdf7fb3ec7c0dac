Release 1.1
===========

Release 1.1 adds the 1 GHz revision (revision 1000) of the frozen design
to the 875 and 910 MHz revisions of release 1.0.1. Run clean-5 is one
``make -j3 signoff THREADS=4 LAYOUT_THREADS=8 SIGNOFF_JOBS=5`` from a fresh
clone of commit 1f7ada1 with the locked limits beside it, an empty
``build/`` and an empty ``HOME``, followed by ``make handoff`` and
``signoff run --release`` on every level of the three revisions, each with
its own ``--out``. ``make signoff`` took 2 h 8 min (22:49 to 00:57 UTC), with the partitions
side by side and each revision's partitions starting as soon as their
start was signed off.

A first start of the same run, at commit 993e9e0, stopped at the 910 MHz
ECO: under ``make -j`` the ECO's copies of the last round's DEF, netlist
and parasitics were judged before the round had written them ("No rule to
make target ``build/sge_lane/eco910/sge_lane.def``"), because only the
round's database was a target. Commit 1f7ada1 declares the other three
files as products of the round and runs the ECO serially inside the graph,
and the run was started again from an empty folder.

Layouts
-------

The 875 and 910 MHz layouts are those of release 1.0.1. We no longer have
run clean-4's files, so we compare clean-5 two ways. Its DEFs are byte for
byte those of run ghz-1, which rebuilt release 1.0.1's sources on this
machine (synthesis, layout and the 910 MHz ECO from the same RTL,
constraints, flow and ECO scripts), and the figures of its six 875 and
910 MHz sign-off runs equal, to every digit, the rows that run clean-4
recorded in ``runs/signoff.csv`` (15 figures a level: worst setup and hold
slack, power, die, core and cell area, synthesized cells, wire length,
timed and excepted endpoints and the bench's cycle counts). The
1 GHz partitions are byte for byte those of ghz-1 as well. ghz-1's top at
1 GHz was built with a 10 ps setup target and is not compared.

.. list-table::
   :header-rows: 1

   * - layout
     - DEF sha256, first 16 digits
   * - ``sge_lane``, 875 MHz
     - 061ce0cecd423ecd
   * - ``sge_ingress``, 875 MHz
     - ed35829ad7ae4a20
   * - ``sge``, 875 MHz
     - 24c1650638b6e31d
   * - ``sge_lane``, 910 MHz
     - f1713eb76dcf291a
   * - ``sge_ingress``, 910 MHz
     - 0ea4fdfa333b8e46
   * - ``sge``, 910 MHz
     - 44bbded1c398edf1
   * - ``sge_lane``, 1 GHz
     - 8902dc6ab4d4755c
   * - ``sge_ingress``, 1 GHz
     - 8299724a3b2362c3
   * - ``sge``, 1 GHz
     - 6dfce46910e0d565

Sign-off
--------

Every run of ``make signoff`` passed, and the lock check compared the
locked limits in each (finding R8 of the design review). Slack in ps:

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

The last lines of the 1 GHz runs::

   SIGNOFF PASS sge_lane_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_ingress_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sge_1000: 30 passed; not applicable: antenna, rebuilt, faults, record

``runs/signoff.csv`` is the ``--record`` of these nine runs. The rows of
the six 875 and 910 MHz runs came out the same as run clean-4's.

Own checks
----------

``make signoff`` runs the project's own checks of each revision once its
top is signed off (``build/checks*/checks.rpt``):

.. list-table::
   :header-rows: 1

   * - revision
     - checks
     - items passed
   * - 875 MHz
     - scan, reset, flat, 910 MHz estimate, SLVT, clock, channels, budgets
     - 231 of 231
   * - 910 MHz
     - ECO limits, scan, reset, flat, SLVT, budgets
     - 162 of 162
   * - 1 GHz
     - ECO limits, scan, reset, flat, SLVT, budgets, flat paths by kind
     - 175 of 175

The strict reading of the output budgets (``runs/reference_pin.rst``) is
tightest on the top's ``scan_out`` setup, at +16.3 ps (875 MHz), +6.5 ps
(910 MHz) and +29.4 ps (1 GHz). Flat timing at 1 GHz gives +12.1 ps of
setup and +30.6 and +8.5 ps of hold at SS and FF. SLVT is 1.9% of the
lane's cells, 1.5% of the ingress's and 0.6% of the top's at 1 GHz, and
the ECO added no instance and moved none by more than 1.3 um.
``make power-table`` on this build gives the power of every revision with
leakage by threshold class (``doc/integration.rst``, 1 GHz revision).

Hand-off and release runs
-------------------------

``make handoff`` then built the views of the three revisions from the
run's layouts and sign-off parasitics. Each revision passed its 6 input
checks (every handed-off DEF and GDS is the one that its sign-off run
read) and its 78 output checks (files, SDC read-back at every corner, no
free area on the abstracts' blocked layers). The 1 GHz slow views state
987.7 ps for the lane and the top and 983.9 ps for the ingress, where the
writer gave the lane 999.996 ps, 4 fs under the period, as it did at
910 MHz.

``signoff run --release`` then ran on every level of the three revisions,
each with its own ``--out``, beside the locked limits. The nine runs were
started side by side, and the machine's memory killed the ``sge_910`` run
(the out-of-memory killer ended its Python process at 01:01 UTC, with no
verdict written). It was run again alone once the others had ended, from
the same build, and the counts in the table above are those of that run
and the other eight. The top's runs apply the release bars to the
partitions' reports of ``make signoff`` as well (the levels check).

What was not run
----------------

- The 875 and 910 MHz layouts were compared with a rebuild of release
  1.0.1's sources and with clean-4's recorded figures, not with clean-4's
  own files, which this machine does not hold.
- Revision 1000 was reached by the first of its three allowed attempts, so
  no new implementation and no RTL change was tried (``runs/eco_1000.rst``).
- Sign-off's output items read the budgets optimistically, and
  ``check-budgets`` stands in for them (``runs/reference_pin.rst``). Input
  budgets were not timed on a strict reading, and that check leaves out
  shift mode, TT, setup at FF and hold at SS.
- Flat paths by kind were compared at 1 GHz in this run and at 875 and
  910 MHz only on the rebuild, for setup at SS and hold at FF, with one
  path a kind and partition type.
- The top's hold at FF is +7.6 ps at 1 GHz and +7.8 ps at the other
  revisions, under the 10 ps that the layout repairs to.
- DRC ran on sampled windows with one draw for each of the nine runs; the
  further draws of ``runs/drc_seeds.rst`` were not repeated for the 1 GHz
  layouts.
- The other items of ``doc/integration.rst``, What was not checked, stand
  for every revision: typical-only SRAM views, IR computed apart for the
  partitions and the top, equivalence with ``scan_en`` at 0 alone, and
  mutant scores that count the monitors' bench.
