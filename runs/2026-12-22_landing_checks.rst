Landing checks on the release that ships (2026-12-22)
=====================================================

Until commit 0188565, ``make ci`` built release 1.0's layout from
``releases/1.0/rtl`` and release 1.2's ECO on it, and held those to the flow gate,
equivalence and early sign-off. The RTL in ``rtl/``, which releases 2.0 and 2.1
build and release 2.2 patches, only got ``lp21-route``, which printed the router's
markers and the corner slacks and failed on neither. Release 2.2's ECO ran only in
``make signoff``, and release 2.2's bench ran without coverage. So a change that
left markers or negative slack in the route of ``rtl/``, broke what
``eco/config_keep.tcl`` finds by name in release 2.1's database, or dropped the
coverage of the patched RTL would have landed, and shown first at ``make signoff``.
That CI run took 1,674 s.

What changed
------------

``make ci`` now builds what both lanes read first (the sources, release 2.2's
reference synthesis and the flow of ``rtl/`` to its final stage), then runs two
lanes side by side (``checks/run_steps.sh --lane``):

- bench lane: release 2.2's model tests and bench with coverage, mutants and
  faults, sign-off's ``rtl`` check of its synthesis, early sign-off on release
  2.1's placement, the flow gate and its bad cases, equivalence of the flow's
  final netlist with ``rtl/``, and release 2.1's bench with mutants;
- layout lane: release 2.2's ECO on that database, the ECO's bad case, the flow
  gate, sign-off's ``equiv`` check of the ECO's netlist, floorplan, scan, reset,
  Vt, cell count and clock root checks, and the project's equivalence run.

Once that equivalence run took 20 s instead of 763 s (below), release 2.1's
checks and bench moved from the first lane to the second, which is now named
for release 2.2's RTL checks (``CI_RTL``) and the layouts (``CI_LAYOUT``).

At first the project's equivalence run of release 2.2 still ended with no
answer, so it was listed. The tally counts such a step as listed only if ``signoff/pending`` has its row and its log
has a line that starts with ``EQUIV FAIL: no answer``. A difference, a crash or
any other message still fails CI. ``make run-steps-case`` shows the tally
failing on a listed step that fails another way, on a miss without its row and on
the text inside a line.

Two races came with the lanes, and both were fixed before the first run. Two
makes checking one stage wrote the same temporary checksum list, so each call
now writes its own. The runs of release 2.1 and 2.2 shared the equivalence
script's folder, so each layout now gets its own.

The ECO now stops unless ``hold10511`` buffers the ``ahb_hresetn`` port before it
takes its output as the fabric reset. The database, DEF and netlist it writes are
the same files as release 2.2's (DEF sha256 e1a0dea9..., netlist 70ac7ed3...).

Equivalence of release 2.2
--------------------------

In the first run (below) the project's equivalence run of release 2.2 still
ended with no answer, as in the release run. Its log showed about 14,600 points that differ
between registers paired by name or behaviour, and no pair at all for the two
flops of the new synchronizer. The ECO builds ``config_reset_sync.stage1`` and
``stage2`` from ``spare_r1_c2_sdfh_0`` and ``spare_r1_c2_sdfh_1``, which keep their
spare names, so the register records of the reference synthesis name cells that
the netlist lacks. With the synchronizer unknown, the reset of the 35
configuration registers was unknown, and that spread. Every other unpaired cell,
the 69 clock gates among them, is unpaired in release 2.1's run too, which
passes. A copy of the netlist with the two flops renamed to the synthesis names
proved in 22 s.

The fix leaves the netlist and the job as they are. ``eco/config_keep/registers.tsv``
names the cell of each of the two registers, and the equivalence script points the
register records in its own copy of the synthesis stages at those cells
(``REGISTER_MAP``, commit f971f6b). The script stops if a cell is missing, if a
register is not in the records, or if the register's own cell is still in the
netlist. The checker does not take the records on trust, so a wrong map leaves
the proof open.

.. list-table::
   :header-rows: 1

   * - Run (one at a time, four threads)
     - Result
   * - Release 2.2, before the map
     - no answer after 741 s (budget)
   * - Release 2.2, with the map
     - proven in 19.5 s
   * - Release 2.1, without a map
     - proven in 16.7 s, as before
   * - Release 2.2 with INFO bit 16's AO22 reading ``registers._1252_`` instead of
       ``registers._1592_``
     - no answer after 754 s, fails
   * - Release 2.2 with the second synchronizer flop bypassed
     - no answer after 726 s, fails
   * - Release 2.2 with the two cells of the map swapped
     - no answer after 750 s, fails

The damaged copies end without a proof rather than with a difference and a
trace, so the log does not point at the fault. A budget of 1,500 s was not
tried on them. The map must be written again if the ECO is ever redone on other
spare cells. The pending row of ``equiv-ck`` is gone, and ``make ci`` lists no
step.

Failing cases and the step that now catches each
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Step
     - Seen to fail on
   * - Router markers or negative slack in the route of ``rtl/``
     - ``flow-gate-lp21``
     - ``flow-gate-case``: a marker added to the DRC report, the slow setup slack
       set to -3.0 ps, a missing figure and a missing report each fail, and the
       same slack passes when the pending list names it
   * - A renamed instance or net that the ECO looks up
     - ``config-keep-layout``, ``equiv-ck``, ``equiv-netlist-ck``
     - ``config-keep-case``: ``hold10511`` fed from ``scan_mode`` stops the ECO
       (``hold10511 does not buffer the ahb_hresetn port``). A missing instance or
       decode net already stopped it. INFO bit 16 wired to the wrong decode net
       leaves ``equiv-ck`` without a proof (above). Sign-off's ``equiv`` was not
       tried on it
   * - Coverage of the patched RTL below 90%
     - ``ck-bench``
     - sign-off's ``coverage`` (line 100%, branch 100% on this run)

Runs
----

First, a clean clone of commit 96f2a98 with an empty ``build/`` and an empty ``HOME``,
``.ci/run`` on 15 cores. 22 passed, 1 listed, 0 failed, in 968 s (16.1 min), against 1,674 s before.
The steps before the lanes took 97 s, the bench lane 871 s and the layout lane
864 s, of which 763 s went to the equivalence run that gives no answer. The ECO's
DEF and netlist came out as release 2.2's (e1a0dea9..., 70ac7ed3...).

.. code-block:: text

   PASS run-steps-case (1 s)
   PASS platform (0 s)
   PASS config-keep-source (0 s)
   PASS config-keep-synth (14 s)
   PASS lp21-final (82 s)
   PASS config-keep-layout (13 s)
   PASS config-keep-case (5 s)
   PASS flow-gate-ck (1 s)
   PASS equiv-netlist-ck (61 s)
   PASS floorplan-check-ck (9 s)
   PASS scan-check-ck (3 s)
   PASS reset-check-ck (2 s)
   PASS vt-check-ck (2 s)
   PASS cell-count-ck (4 s)
   PASS clock-root-ck (1 s)
   PASS ck-bench (181 s)
   PASS equiv-rtl-ck (367 s)
   PASS early-lp21 (162 s)
   PASS flow-gate-lp21 (0 s)
   PASS flow-gate-case (1 s)
   PASS equiv-lp21 (22 s)
   LISTED equiv-ck (763 s)
   PASS lp-bench (138 s)
   22 passed, 1 listed, 0 failed

Last, a clean clone of commit e04d93a, with the equivalence map and the lanes
rebalanced: 23 passed, 0 listed, 0 failed, in 638 s (10.6 min). The steps before
the lanes took 108 s, the lane of release 2.2's RTL checks 530 s and the layout
lane 429 s.

.. code-block:: text

   PASS run-steps-case (0 s)
   PASS platform (1 s)
   PASS config-keep-source (0 s)
   PASS config-keep-synth (15 s)
   PASS lp21-final (92 s)
   PASS config-keep-layout (12 s)
   PASS config-keep-case (5 s)
   PASS flow-gate-ck (1 s)
   PASS equiv-ck (22 s)
   PASS equiv-netlist-ck (61 s)
   PASS floorplan-check-ck (8 s)
   PASS scan-check-ck (3 s)
   PASS reset-check-ck (2 s)
   PASS vt-check-ck (2 s)
   PASS cell-count-ck (4 s)
   PASS clock-root-ck (2 s)
   PASS ck-bench (168 s)
   PASS early-lp21 (171 s)
   PASS flow-gate-lp21 (0 s)
   PASS flow-gate-case (1 s)
   PASS equiv-lp21 (21 s)
   PASS lp-bench (114 s)
   PASS equiv-rtl-ck (362 s)
   23 passed, 0 listed, 0 failed

``make signoff`` ran once more from a clean clone of commit 0ab5268, before the
map, to see that the release run still works with the lighter prerequisites
and the new checksum rule: 21 of 22 steps passed in 3,253 s, with releases 1.0
to 2.1 rebuilt to their checksums, sign-off SIGNOFF OPEN on the same ``sdc``
item (30 checks passed), and ``equiv-ck`` failed without an answer as in the
release run. It was not run again with the map. The layouts of releases 1.0 to
1.2 are no longer landing checks, but ``make signoff`` still rebuilds them.
