Release 1.0 run
===============

The release run of commit ``d74a574``: one ``make signoff`` from a clean
checkout, sign-off under its release bars at both levels, a second DRC
sample of both levels, the protocol models and the hand-off. Each build ran
in a clone of ``d74a574`` inside the project's parent folder, so that
sign-off's lock check applied, with ``build/`` a link to an empty folder
under ``/var/cache``. The machine has 15 cores; sign-off ran at 12 jobs and
the flow at its pinned 8 threads. Times are wall-clock, in UTC.

The run was made twice. The first build (2026-12-21, from 10:21) passed
``make signoff``, both release runs and the bank's second DRC sample, and
was lost while the top's second DRC sample ran: the machine was shut down
before 13:50, which ended every run and emptied ``/var/cache``, so that
sample has no result and ``make handoff`` had not yet run on that build. The
second build, from a new clone of the same commit (from 13:54), ran every
step again. Its ``make signoff`` repeated the first build's figures exactly:
``runs/signoff.csv`` as renewed by ``--record`` is byte for byte the one of
the first build (committed in ``9421015``), and the routed top's picture is
byte for byte the one that the README shows. The figures below are the
second build's unless a row names the first.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 12 24

   * - Command
     - Build
     - Start
     - Time
     - Result
   * - ``make signoff JOBS=12``
     - first
     - 10:21
     - 92 min 27 s
     - exit 0; SIGNOFF PASS at both levels, every own check passed
   * - ``make model`` (beside the layout stages)
     - first
     - 10:21
     - 11 min 37 s
     - exit 0
   * - ``signoff run signoff/ecmp_bank.toml --release -j 12 --out build/signoff/release/ecmp_bank``
     - first
     - 11:53
     - 13 min 1 s
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff run signoff/ecmp_resolver.toml --release -j 12 --out build/signoff/release/ecmp_resolver``
     - first
     - 12:06
     - 71 min 27 s
     - SIGNOFF PASS, 30 checks passed
   * - ``make clock-arrival`` (from ``77d3843``, on this build)
     - first
     - 11:53
     - 8 min 24 s
     - exit 0
   * - ``signoff run signoff/ecmp_bank.toml --only drc --seed 2 -j 12 --out build/signoff/drc_seed2/ecmp_bank``
     - first
     - 13:18
     - 4 min 32 s
     - PASS, 0 violations
   * - ``signoff run signoff/ecmp_resolver.toml --only drc --seed 2 -j 12 --out build/signoff/drc_seed2/ecmp_resolver``
     - first
     - 13:22
     - cut off
     - none: the machine was shut down
   * - ``make signoff JOBS=12``
     - second
     - 13:54
     - 67 min 13 s
     - exit 0; SIGNOFF PASS at both levels, every own check passed
   * - ``make model`` (beside the layout stages; rumur installed first)
     - second
     - 13:55
     - 9 min 34 s
     - exit 0; both models pass, 23 planted faults fail as expected
   * - ``make handoff``
     - second
     - 15:02
     - 1 min 12 s
     - exit 0; every view of both levels gathered
   * - ``signoff run signoff/ecmp_bank.toml --only drc --seed 2 -j 12 --out build/signoff/drc_seed2/ecmp_bank``
     - second
     - 15:02
     - 3 min 26 s
     - PASS, 0 violations
   * - ``signoff run signoff/ecmp_resolver.toml --only drc --seed 2 -j 12 --out build/signoff/drc_seed2/ecmp_resolver``
     - second
     - 15:05
     - 46 min 51 s
     - PASS, 0 violations
   * - ``make clock-arrival`` (from ``7d07046``, on this build)
     - second
     - 15:07
     - 6 min 18 s
     - exit 0; the figures of *Integration notes*, section Clocks, to 0.1 ps
   * - ``signoff run signoff/ecmp_bank.toml --release -j 12 --out build/signoff/release/ecmp_bank``
     - second
     - 15:52
     - 10 min 24 s
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff run signoff/ecmp_resolver.toml --release -j 12 --out build/signoff/release/ecmp_resolver``
     - second
     - 16:02
     - 51 min 41 s
     - SIGNOFF PASS, 30 checks passed

``make clock-arrival`` was added after ``d74a574``. It only reads the
routed levels and sign-off's parasitics, so it ran from a checkout of a
later commit with its ``build/`` linked to this build. The first build's
``make model`` found rumur installed; on the second build's machine it was
not, and ``make model`` stopped at once (rumur: command not found) until
Debian's package was installed.

make signoff
------------

In the second build the layout stages of both levels, their timing views
and pictures took the first 5 minutes (13:54 to 14:00). Sign-off then judged
the bank (11 minutes) and the top (50 minutes, 2,973 s of them the top's
DRC), and the project's own checks took the last minute and a half, with
the protocol models and the trial layouts of *Closure of both levels*,
section Global-route overflow in the south strip: the M5 strap columns,
beside it. The first
build took 92 minutes for the same steps. The two verdicts, as printed::

    SIGNOFF PASS ecmp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ecmp_resolver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the top's summary::

    PASS  slack        36 of 36 items passed, 201 s
    PASS  clocks       16 of 16 items passed, 680 s
    PASS  ir           2 of 2 items passed, 913 s
    PASS  lvs          7 of 7 items passed, 920 s
    PASS  routing      6 of 6 items passed, 1058 s
    PASS  drc          3 of 3 items passed, 2973 s
            note: the deck ran on 453 of the die's 2262 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=21542 ... power_mw=379.56 period_ns=0.9 setup_slack_ns=0.014006 hold_slack_ns=0.015132 timed_endpoints=41654 ...

The bank's figures line ends::

    synth_cells=19596 die_area_um2=14037 ... power_mw=44.58 period_ns=0.9 setup_slack_ns=0.045094 hold_slack_ns=0.016538 timed_endpoints=20526

The project's own checks, as printed::

    ecmp_bank: 2 chains, 4869 stages
    SCAN PASS
    ecmp_resolver: 20 chains, 48405 stages
    SCAN PASS
    RESET PASS                                   (bank and top)
    PASS flat_setup: func at ss: WNS 7.46 ps, TNS 0.00 ps
    PASS flat_hold: func at ff: WNS 15.63 ps, TNS 0.00 ps
    PASS core_skew: ss: 48332 registers, ... spread 62.4 ps (limit 100)
    PASS core_skew: ff: 48332 registers, ... spread 53.8 ps (limit 100)
    PASS slvt_whole: whole: 0 of 223432 cells, 0.00%, the limit is 25.0%
    PASS utilization: 54.05% of the core (23193 cells and taps, 6 memories), the target is 54.0% with 1.0 points of tolerance
    PASS channel_width: 8 channels, the widest 12.000 um, the limit is 12.0 um
    PASS clock_layers, padding, reserved_tracks: no violation at either level
    PASS blocked: ecmp_resolver: 2252 reserved M7 tracks in 563 groups, none within spacing of an obstruction or pin
    make signoff: every level and check ran; see each sign-off verdict above

``--record`` renewed ``runs/signoff.csv``. Against the figures that it held
from the earlier whole runs, only the top's setup slack (+3.4 ps at
``ea8ad18``, +14.0 ps here, as in the whole run of ``bc99cda``), cell area
(0.8 um2 less) and wire length (34 um more) changed, all from the ECO's
setup margin.

The README's figures against this run
-------------------------------------

Every figure of the README's table was read again from this run: sign-off's
``report.json`` of each level and the lines that ``make signoff`` printed.
All agree with the figures that the README gave before the run (from
``ea8ad18`` and ``bc99cda``) to the digits shown, except these, which the
README now gives from this run:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Before
     - This run
   * - Top setup at SS (sign-off)
     - +14.0 ps at ``bc99cda``, +3.4 ps at ``ea8ad18``
     - +14.0 ps
   * - Whole block at synthesis
     - 178,255 cells
     - 178,310 cells (8 x 19,596 + 21,542); the earlier sum was wrong
   * - Top with eight banks, power at TT
     - 379.57 mW in *Integration notes*
     - 379.56 mW
   * - Top's own power at TT
     - 22.93 mW in *Integration notes*
     - 22.92 mW

The flow's own figures (worst setup +38.1 ps and hold +17.1 ps in the bank,
+10.1 ps and +15.6 ps at the top, both after extraction) and the routing
stage's global route (none in the bank; 307 tracks on 303 gcell edges at the
top) equal those of the run table's rows for ``1bf6ae6`` and ``bc99cda``.

Release bars
------------

Both levels passed under the release bars, each in a run of its own after
``make signoff``. In the first build::

    SIGNOFF PASS ecmp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecmp_resolver: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the second build, from the same commands::

    SIGNOFF PASS ecmp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ecmp_resolver: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They ran the same checks as the runs of ``make signoff``, with the same
figures, and in addition compared every recorded figure with
``runs/signoff.csv`` (``record``: 23 of 23 items passed in the bank, 24 of
24 at the top, in both builds). The top's run took 71 minutes in the first
build and 52 in the second, most of it its DRC.

No sign-off check is open: the project's pending list holds only its own two
rows, the top's global-route overflow and the surviving mutant, which no
sign-off check reads.

Second DRC sample
-----------------

Each level's DRC ran once more on its routed GDS with sample seed 2, in a
run of its own (``--only drc --seed 2``). Both passed with no violation.
The bank's run repeated the first build's result exactly.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Windows checked a draw
     - Violations, seed 1 (``make signoff``) and seed 2
     - Stock-rule markers, not judged, seed 1 and seed 2
   * - ``ecmp_bank``
     - 36 of 162
     - 0 and 0
     - 14,797 and 14,058 (11 rules)
   * - ``ecmp_resolver``
     - 453 of 2,262
     - 0 and 0
     - 328,534 and 320,744 (15 rules)

Lines of the second draw's summaries::

    PASS  drc          3 of 3 items passed, 204 s
            note: the deck ran on 36 of the die's 162 windows; --seed draws others
            note: 14058 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 2809 s
            note: the deck ran on 453 of the die's 2262 windows; --seed draws others
            note: 320744 markers lie in 15 rules that stock blocks break too, and are not judged

Sign-off's report does not list the windows that a seed draws, and the
overlap of the two draws of a level was not counted from its run folders;
together they cover at most 72 of the bank's 162 windows and 906 of the
top's 2,262.

Protocol models
---------------

``make model`` ran both protocol models to completion without an error
(6,880,768 states in the protocol model, 13,291,848 in the bank pipeline
model) and each of the 23 planted faults (9 and 14) failed its model with
the expected error, in both builds.

Hand-off
--------

``make handoff`` ran on the second build after ``make signoff``, and took
72 seconds, since the views, the abstract and the sign-off reports were
built already. It wrote and checked the stand-alone constraints of each mode
and corner (``stand-alone constraints checked for LEVEL, MODE mode at
CORNER: passed``, twelve lines), ran the abstract check and the rule report
again, and gathered in ``build/handoff/ecmp_bank`` and
``build/handoff/ecmp_resolver``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - View
     - ``ecmp_bank``
     - ``ecmp_resolver``
   * - ODB, DEF
     - 56.4 MB, 30.1 MB
     - 132.7 MB, 81.8 MB
   * - GDS
     - 34.3 MB
     - 117.3 MB (merged with the banks and the cells)
   * - Abstract LEF
     - 57 kB
     - 127 kB (the chip's, with the reserved M7 groups open)
   * - Netlist
     - 2.9 MB
     - 4.5 MB
   * - Liberty at SS, TT, FF
     - 0.70, 0.72, 0.72 MB
     - 1.60, 1.63, 1.62 MB
   * - Sign-off's SPEF at SS, TT, FF; the flow's SPEF
     - 40.3 MB each; 28.8 MB
     - 72.0 MB each; 73.7 MB
   * - Stand-alone constraints
     - six, 87 kB each
     - six, 206 kB each
   * - Mode and view constraints
     - five files in ``constraints/``
     - five files in ``constraints/``
   * - Rule report, sign-off report and summary
     - ``rules_ecmp_bank.rpt``, ``signoff/report.json``, ``signoff/summary.txt``
     - ``rules_ecmp_resolver.rpt``, ``signoff/report.json``, ``signoff/summary.txt``

Sign-off's three SPEF files of a level are byte for byte the same. The kit
has one set of extraction rules, so sign-off extracts each level once and
times all three corners on that extraction; the corners differ in the
cells' and the views' Liberty only. *Integration notes*, section Hand-off
views, says so.

What was not run or not checked
-------------------------------

* CI (``.ci/run``) is not part of the release run. It passed from a clean
  clone of ``6053c9b`` beside the second build (*Sign-off excerpts*).
* The memories' insides, antennas (the kit has none), DRC outside the
  sampled windows, device-level LVS and dynamic IR drop, as *Integration
  notes*, section What sign-off does not judge, lists. The overlap of the
  two DRC draws of each level was not counted.
* The top's global route leaves 307 tracks of overflow on 303 gcell edges
  before detailed routing, which then ends with no violation. It is listed
  in the project's pending items after four attempts (*Closure of both
  levels*).
* One drawn mutant of the bank survives, in a cycle where ``res_valid`` is
  low; it is listed in the pending items, and both mutant bars pass.
* Gate-level simulation with cell delays was not run; sign-off's gate-level
  check runs without them.
