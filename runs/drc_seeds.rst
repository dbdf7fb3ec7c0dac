DRC with further seeds
======================

The sign-off command's drc check runs the kit's deck on a sample of the
die's windows: 173 of the top's 864, 36 of the lane's 156 and 36 of the
ingress's 144. ``--seed`` draws another sample. Before the hand-off of
release 1.0.1 we ran the check with seeds 1, 2, 3 and 4 on every 875 MHz
level and on the 910 MHz top, the only 910 MHz layout that the ECO
changed. Each run had its own ``--out``, for example::

   signoff run signoff/sge_910.toml --only drc --seed 3 --out .../sge_910_s3 -j 4

The runs read the layouts of run clean-3 (release 1.0), three of them side
by side. Run clean-4 (release 1.0.1) rebuilt those layouts with the same
contents (``runs/release_101.rst``), so the results hold for both. A top
run took 40 to 46 minutes on four cores, a partition run 7 to 12.

The table is ``python3 scripts/drc_markers.py --rules LABEL=FOLDER ...``
on the runs' folders, beside the draw of run clean-3 itself. The script
fails on a missing report, a run without the drc check, a marker line it
cannot read or a marker count that disagrees with the run's. It was seen
to fail on a folder without a report::

   missing                  FAIL: no /tmp/nothere/report.json
   2 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - configuration
     - draw
     - windows
     - judged markers
     - stock markers
   * - ``sge``
     - clean-3 / seed 1 / 2 / 3 / 4
     - 173 of 864 each
     - 0 / 0 / 0 / 0 / 0
     - 250,824 / 257,485 / 253,457 / 255,717 / 251,468
   * - ``sge_910``
     - clean-3 / seed 1 / 2 / 3 / 4
     - 173 of 864 each
     - 0 / 0 / 0 / 0 / 0
     - 250,822 / 257,483 / 253,455 / 255,715 / 251,466
   * - ``sge_lane``
     - clean-3 / seed 1 / 2 / 3 / 4
     - 36 of 156 each
     - 0 / 0 / 0 / 0 / 0
     - 19,699 / 19,868 / 19,755 / 20,054 / 19,981
   * - ``sge_ingress``
     - clean-3 / seed 1 / 2 / 3 / 4
     - 36 of 144 each
     - 0 / 0 / 0 / 0 / 0
     - 19,875 / 19,918 / 20,003 / 19,745 / 19,832

No run found a judged marker, so there was nothing to fix. Every
stock marker lies in one of the 15 rules that the command does not judge,
because stock blocks break them too: GATE.ACTIVE.S.4, GATE.S.1,
LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1,
V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2. Their
counts by rule for every run are in the script's output. The 910 MHz top
has two markers fewer than the 875 MHz top in every draw, both in M4.S.5.
We did not look up where they stand.

What was not checked
--------------------

The reports give the number of windows drawn but not which windows, and
the drawn windows may overlap from one seed to the next, so we claim no
coverage of the die beyond five samples of each level. The partitions'
910 MHz layouts were not run again, because their ECO rounds changed no
cell. The SRAMs have no layout and were checked as their LEF pins, and the
stock markers are not judged.
