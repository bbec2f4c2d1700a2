Release 1.1 run
===============

The release run of commit ``cb1188a``: one ``make signoff`` from a clean
checkout, sign-off under its release bars at both levels, a second DRC
sample of both levels, the protocol models and the hand-off. The build ran
in a clone of ``cb1188a`` inside the project's parent folder, so that
sign-off's lock check applied, with ``build/`` a link to an empty folder
under ``/var/cache``. The machine has 15 cores; sign-off ran at 12 jobs and
the flow at its pinned 8 threads. Times are wall-clock, in UTC, on
2026-12-21.

Release 1.1 differs from Release 1.0 (``d74a574``, run record *Release 1.0
run*) only in the top's power grid: the stacks from the rails to the M5
straps have their pads on the routing tracks, and in the lower row's area
only every fourth M5 strap pair stands (run record *Closure of both levels*,
section Fifth attempt). The commits between the two change the layout flow
only in the top's grid script, in the grid stage's new ``pdn_finish`` step,
which the bank does not define, and by the ``TOP_M5_PITCH`` setting, empty
by default; the rest add ``make clock-arrival``, the overflow script, notes
in ``tools/`` and documents. Commit ``a4c3b38``, after the release, rewrites the
top's grid script without changing what it draws: rebuilt from the
floorplan, its grid's DEF and database are byte for byte this build's.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 32

   * - Command
     - Start
     - Time
     - Result
   * - ``make signoff JOBS=12``
     - 18:16
     - 81 min 32 s
     - exit 0; SIGNOFF PASS at both levels, every own check passed
   * - ``make model`` (beside the sign-off of the bank)
     - 18:27
     - 12 min 20 s
     - exit 0
   * - ``make handoff``
     - 19:38
     - 1 min 23 s
     - exit 0; every view of both levels gathered
   * - ``make clock-arrival``
     - 19:39
     - 6 min 49 s
     - exit 0; the figures of *Integration notes*, section Clocks, to 0.1 ps
   * - ``signoff run signoff/ecmp_bank.toml --release -j 12 --out build/signoff/release/ecmp_bank``
     - 19:46
     - 12 min 35 s
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff run signoff/ecmp_resolver.toml --release -j 12 --out build/signoff/release/ecmp_resolver``
     - 19:59
     - 76 min 25 s
     - SIGNOFF PASS, 30 checks passed
   * - ``signoff run signoff/ecmp_bank.toml --only drc --seed 2 -j 12 --out build/signoff/drc_seed2/ecmp_bank``
     - 19:58
     - 6 min 9 s
     - PASS, 0 violations
   * - ``signoff run signoff/ecmp_resolver.toml --only drc --seed 2 -j 12 --out build/signoff/drc_seed2/ecmp_resolver``
     - 20:04
     - 68 min 55 s
     - PASS, 0 violations

The second DRC samples ran beside the release runs, one level after the
other; the release run of the top also shared the machine with a CI run of
``542370c`` (``JOBS=3``). Beside the first 25 minutes of ``make signoff``
ran the last trial layouts of the fifth attempt and a sign-off ``--only ir``
run of the same layout in another checkout, so its time is longer than
Release 1.0's 67 minutes.

make signoff
------------

The layout stages of both levels, their timing views and pictures took the
first 9 minutes (18:16 to 18:25). Sign-off then judged the bank (16 minutes)
and the top (55 minutes, 3,301 s of them the top's DRC), and the project's
own checks took the last two minutes. The two verdicts, as printed::

    SIGNOFF PASS ecmp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ecmp_resolver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the top's summary::

    PASS  slack        36 of 36 items passed, 241 s
    PASS  clocks       16 of 16 items passed, 793 s
    PASS  lvs          7 of 7 items passed, 1030 s
    PASS  routing      6 of 6 items passed, 1085 s
    PASS  ir           2 of 2 items passed, 1116 s
    PASS  drc          3 of 3 items passed, 3301 s
            note: the deck ran on 453 of the die's 2262 windows; --seed draws others
            note: 298214 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=21542 ... cell_area_um2=6269.5 wire_length_um=5.8691e+05 power_mw=379.97 period_ns=0.9 setup_slack_ns=0.012822 hold_slack_ns=0.015651 timed_endpoints=41654 ...

The top's drop items, from its ``report.json``::

    drop/VDD  0.79343 % (at most 1), 5.55 mV at clkbuf_7_5__f_clk (228.582, 10.53)
    drop/VSS  0.82814 % (at most 1), 5.8 mV at clkbuf_leaf_96_clk (199.53, 44.28)

The bank's routed DEF and GDS are byte for byte those of Release 1.0's
second build, and its figures equal that run's (setup +45.1 ps at SS, hold
+16.5 ps at FF, 44.58 mW, drop 0.84% and 0.80%). The top's pins are those of
Release 1.0 (the DEF's PINS section is the same), and so are the lengths and
inversions of all 20 scan chains.

The project's own checks, as printed::

    ecmp_bank: 2 chains, 4869 stages
    SCAN PASS
    ecmp_resolver: 20 chains, 48405 stages
    SCAN PASS
    RESET PASS                                   (bank and top)
    PASS flat_setup: func at ss: WNS 12.40 ps, TNS 0.00 ps
    PASS flat_hold: func at ff: WNS 15.98 ps, TNS 0.00 ps
    PASS core_skew: ss: 48332 registers, ... spread 72.6 ps (limit 100)
    PASS core_skew: ff: 48332 registers, ... spread 57.5 ps (limit 100)
    PASS slvt_whole: whole: 0 of 223869 cells, 0.00%, the limit is 25.0%
    PASS utilization: 54.05% of the core (23193 cells and taps, 6 memories), the target is 54.0% with 1.0 points of tolerance
    PASS channel_width: 8 channels, the widest 12.000 um, the limit is 12.0 um
    PASS clock_layers, padding, reserved_tracks: no violation at either level
    PASS blocked: ecmp_resolver: 2252 reserved M7 tracks in 563 groups, none within spacing of an obstruction or pin
    make signoff: every level and check ran; see each sign-off verdict above

``--record`` renewed ``runs/signoff.csv``. Against Release 1.0 only the top's
figures changed: setup slack +14.0 to +12.8 ps, hold slack +15.1 to
+15.7 ps, cell area 6,222.15 to 6,269.5 um2, wire length 593,310 to
586,908 um and power 379.56 to 379.97 mW.

The routing stage's global route of the top in this build left 18 tracks of
overflow on 17 gcell edges (20 on 20 after the repair on global routes);
detailed routing and the ECO ended with no violation
(``6_route.drc.rpt`` and ``6_eco.drc.rpt`` empty). The bank's had none.

The README's figures against this run
-------------------------------------

Every figure of the README's table was read again from this run: sign-off's
``report.json`` of each level and the lines that ``make signoff`` printed.
These changed against Release 1.0 and the README now gives them from this
run:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Top setup at SS, hold at FF (sign-off)
     - +14.0 ps, +15.1 ps
     - +12.8 ps, +15.7 ps
   * - Flat setup at SS, hold at FF
     - +7.46 ps, +15.63 ps
     - +12.40 ps, +15.98 ps
   * - Core skew at SS, FF
     - 62.4 ps, 53.8 ps
     - 72.6 ps, 57.5 ps
   * - Top's IR drop, VDD and VSS
     - 0.62%, 0.52%
     - 0.79%, 0.83%
   * - Top's own power, with eight banks (TT)
     - 22.9 mW, 379.6 mW
     - 23.3 mW, 380.0 mW
   * - Top's global-route overflow
     - 307 tracks on 303 gcell edges
     - 18 tracks on 17 gcell edges

The other rows (bank timing and power, the bench figures, sizes, outline,
utilization, channels, SLVT share, the rule report, DRC and LVS windows,
coverage) read as before.

Release bars
------------

Both levels passed under the release bars, where nothing may be open, and
the record check compared each level's figures with ``runs/signoff.csv`` as
renewed by this run's ``make signoff``. As printed::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ecmp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 4579 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ecmp_resolver: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run under the bars read the same figures as ``make signoff``
(setup +12.8 ps, hold +15.7 ps, 379.97 mW). Its DRC took longer than in
``make signoff`` because the second DRC sample of the top ran beside it.

Second DRC sample
-----------------

Each level's deck ran again on windows drawn with ``--seed 2``, the same
number as the first sample (36 of the bank's 162 windows and 453 of the
top's 2,262), and found no violation at either level::

    ecmp_bank:      PASS  drc  3 of 3 items passed, 368 s
                    note: 14058 markers lie in 11 rules that stock blocks break too, and are not judged
    ecmp_resolver:  PASS  drc  3 of 3 items passed, 4132 s
                    note: 294899 markers lie in 15 rules that stock blocks break too, and are not judged

The bank's count of markers in those rules equals its count at seed 2 in
Release 1.0 (14,058), as its layout is the same; the top's differs
(320,744 there), as its layout does.

Hand-off
--------

``make handoff`` gathered both levels into ``build/handoff`` from this build,
after the stand-alone constraints' check and the chip abstract's check had
passed on it. It is built, not committed. The clock figures of
*Integration notes* were read from ``make clock-arrival`` on this build; the
top's mean insertion is 357.4 ps at SS, 274.5 ps at TT and 228.2 ps at FF on
``clk``, and its port registers stand at most 25.9 ps from the mean (SS).

What was not run or not checked
-------------------------------

* The bank's layout was not judged again beyond this run: it is Release
  1.0's, byte for byte.
* DRC ran on two samples of windows at each level (seeds 1 and 2); the other
  windows were not checked, and how far the two samples overlap was not
  counted.
* Antennas: the kit has no antenna rules, so the check does not apply.
* The memories' insides: black boxes with typical-only views.
* The top's global route before detailed routing is not free of overflow
  (18 tracks, open in ``signoff/pending``), and one drawn mutant of the bank
  survives (open in ``signoff/pending``).
