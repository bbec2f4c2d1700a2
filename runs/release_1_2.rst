Release 1.2 run
===============

The release run of commit ``596e260``: one ``make signoff`` from a clean
checkout, sign-off under its release bars at both levels, a second DRC
sample of both levels, the protocol models, the hand-off, and a second build
of the same commit whose routed layouts were compared with the first by
checksum. The builds ran in clones of ``596e260`` inside the project's parent
folder, so that sign-off's lock check applied, each with ``build/`` a link to
an empty folder under ``/var/cache``. The machine has 15 cores; sign-off ran
at 12 jobs and the flow at its pinned 8 threads. Times are wall-clock, in
UTC, on 2026-12-22.

Release 1.2 adds spare cells to both levels (*Design specification*,
section Spare cells): a stage of the layout flow after placement
(``flow/common/spares.tcl``), the check ``make spares`` on the routed levels,
and a case that shows it failing. Against Release 1.1 (``cb1188a``, run
record *Release 1.1 run*) the top's power grid also changed in the south
strip, and the top's pins are now placed from a file of their Release 1.1
places (run record *Closure of both levels*, sixth attempt). The RTL, the
outline, the floorplans and the pins are Release 1.1's.

A first release build of ``ae1013b`` was stopped during the top's DRC: its
top had moved 476 of its 672 pins, which placement chose then. ``596e260``
holds them.

One commit after the release changes the layout flow without changing what
it draws: ``b503697`` drops from the top's pin script the outline and the
pin-constraint reset that the held pins no longer use. Rebuilt from synthesis, the top's floorplan and placement
databases are byte for byte this build's, so no later stage reran and the
routed DEF, database and GDS are the ones whose checksums stand below.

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
     - 00:54
     - 72 min 31 s
     - exit 0; SIGNOFF PASS at both levels, every own check passed
   * - ``make bank-final top-final`` in a second clean clone
     - 01:01
     - 6 min 27 s
     - exit 0; each level's routed DEF, database and GDS byte for byte the
       first build's
   * - ``make model`` (beside the sign-off of the top)
     - 01:12
     - 10 min 57 s
     - exit 0
   * - ``make handoff``
     - 02:10
     - under 1 min
     - exit 0; every view of both levels gathered
   * - ``make clock-arrival``
     - 02:11
     - 7 min 18 s
     - exit 0; the figures of *Integration notes*, section Clocks, to 0.1 ps
   * - ``signoff run signoff/ecmp_bank.toml --release -j 8 --out build/signoff/release/ecmp_bank``
     - 02:10
     - 15 min 12 s
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff run signoff/ecmp_bank.toml --only drc --seed 2 -j 4 --out build/signoff/drc_seed2/ecmp_bank``
     - 02:10
     - 9 min 35 s
     - PASS, 0 violations
   * - ``signoff run signoff/ecmp_resolver.toml --only drc --seed 2 -j 4 --out build/signoff/drc_seed2/ecmp_resolver``
     - 02:12
     - 127 min 20 s
     - PASS, 0 violations
   * - ``signoff run signoff/ecmp_resolver.toml --release -j 10 --out build/signoff/release/ecmp_resolver``
     - 02:27
     - 66 min 43 s
     - SIGNOFF PASS, 30 checks passed

The second DRC samples, ``make handoff`` and ``make clock-arrival`` ran
beside the release runs. ``.ci/run`` of ``176e088`` (the spare-cell stage
and its check, without the held pins) ran beside the first 22 minutes of the
release builds, and ``.ci/run`` of ``20c6023`` (this commit with the
documents brought to its ``make signoff``) beside the top's run under the
release bars; both passed (*Sign-off excerpts*).

make signoff
------------

The layout stages of both levels, their timing views and pictures took the
first 6 minutes (00:54 to 01:00). Sign-off then judged the bank (10 minutes)
and the top (55 minutes, 3,290 s of them the top's DRC), and the project's
own checks took the last 2 minutes. The two verdicts, as printed::

    SIGNOFF PASS ecmp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ecmp_resolver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the top's summary::

    PASS  structure    7 of 7 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  slack        36 of 36 items passed, 189 s
    PASS  rtl          6 of 6 items passed, 429 s
    PASS  clocks       16 of 16 items passed, 805 s
    PASS  lvs          7 of 7 items passed, 970 s
    PASS  routing      6 of 6 items passed, 994 s
    PASS  ir           2 of 2 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 3290 s
            note: the deck ran on 453 of the die's 2262 windows; --seed draws others
            note: 299070 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... synth_cells=21555 ... cell_area_um2=6295.8 wire_length_um=5.6992e+05 power_mw=381.03 period_ns=0.9 setup_slack_ns=0.011266 hold_slack_ns=0.014665 timed_endpoints=41654 ...

Items of the top's ``report.json``::

    drop/VDD               0.87314 % (at most 1), 6.11 mV at clkbuf_5_7__f_clk (202.23, 14.85)
    drop/VSS               0.67514 % (at most 1), 4.73 mV at clkbuf_5_7__f_clk (202.23, 14.58)
    port_skew/func/SS/clk  0.031135 ns (at most 0.045), u_fill_router.pin_rdata[4]$_DFF_P_/CLK at 0.4012, mean 0.3701

Sign-off's structure, equivalence and RTL checks passed at both levels with
the spare cells and needed no entry for them: the spares' outputs reach
nothing. The bank's figures: setup +59.7 ps at SS and hold +16.4 ps at FF
(Release 1.1: +45.1 and +16.5 ps), 44.71 mW (44.58), drop 0.84% and 0.80%
(the same), 3,696.1 um2 of cells (3,638.2). The top's: setup +11.3 ps and
hold +14.7 ps (+12.8 and +15.7 ps), 381.03 mW with eight banks (379.97),
6,295.8 um2 of its own cells (6,269.5), drop 0.87% and 0.68% (0.79% and
0.83%).

The project's own checks, as printed::

    ecmp_bank: 2 chains, 4869 stages
    SCAN PASS
    ecmp_resolver: 20 chains, 48405 stages
    SCAN PASS
    RESET PASS                                   (bank and top)
    PASS flat_setup: func at ss: WNS 5.98 ps, TNS 0.00 ps
    PASS flat_hold: func at ff: WNS 15.77 ps, TNS 0.00 ps
    PASS core_skew: ss: 48332 registers, ... spread 61.3 ps (limit 100)
    PASS core_skew: ff: 48332 registers, ... spread 59.0 ps (limit 100)
    PASS slvt_whole: whole: 0 of 226266 cells, 0.00%, the limit is 25.0%
    PASS utilization: 54.39% of the core (23553 cells and taps, 6 memories), the target is 54.0% with 1.0 points of tolerance
    PASS channel_width: 8 channels, the widest 12.000 um, the limit is 12.0 um
    PASS clock_layers, padding, reserved_tracks: no violation at either level
    PASS spare_count: ecmp_bank: 320 spares and 40 tie cells in 20 complete clusters
    PASS spare_count: ecmp_resolver: 400 spares and 50 tie cells in 25 complete clusters
    PASS spare_places, spare_ties, spare_outputs, spare_reach: at both levels
    PASS blocked: ecmp_resolver: 2252 reserved M7 tracks in 563 groups, none within spacing of an obstruction or pin
    make signoff: every level and check ran; see each sign-off verdict above

``--record`` renewed ``runs/signoff.csv`` with these figures.

The routing stage's global route of the top left 16 tracks of overflow on
16 gcell edges (26 on 26 after the repair on global routes; Release 1.1: 18
and 20), and the bank's none. Detailed routing and the ECO ended with no
violation at both levels (``6_route.drc.rpt`` and ``6_eco.drc.rpt`` empty).
The flow's own final slack: bank +53.4 ps setup at SS and +17.3 ps hold at
FF, top +9.1 ps and +15.8 ps.

The top's signal pins (the DEF's PINS section) have the layers, centres and
sizes of Release 1.1's, now with the status FIXED, and the bank's pins and
abstract pins are Release 1.1's. The lengths and inversions of all 20 scan
chains are Release 1.1's; the spare flip-flops are on no chain.

Two builds, compared by checksum
--------------------------------

A metal-only ECO starts from the level's released routed database, so that
database must rebuild exactly from the committed files. A second clone of
``596e260``, with its own empty build folder, ran ``make bank-final
top-final`` (the flow at its pinned 8 threads) beside the first build's
sign-off. The SHA-256 sums of the routed views, as ``sha256sum`` printed
them, first build and then second:

.. code-block:: text

    4e115fd650b2c3f26acf7ec366be732957556c71479ce01cceb03708140e0840 first/ecmp_bank/final/ecmp_bank.def
    4e115fd650b2c3f26acf7ec366be732957556c71479ce01cceb03708140e0840 second/ecmp_bank/final/ecmp_bank.def
    c91a74cdef1403ee57aeed7b0117b5d6cff141c8ba2623717f46822b88152271 first/ecmp_bank/final/ecmp_bank.gds
    c91a74cdef1403ee57aeed7b0117b5d6cff141c8ba2623717f46822b88152271 second/ecmp_bank/final/ecmp_bank.gds
    373d78e74ca6e6af6a93172c929d8d6d756bcd464625e302078d2d525e30ef5e first/ecmp_bank/final/ecmp_bank.odb
    373d78e74ca6e6af6a93172c929d8d6d756bcd464625e302078d2d525e30ef5e second/ecmp_bank/final/ecmp_bank.odb
    2df46b0986197f7f2bb8b01f6a8fda285b6446b41ee28db13656908bc29b61ea first/ecmp_resolver/final/ecmp_resolver.def
    2df46b0986197f7f2bb8b01f6a8fda285b6446b41ee28db13656908bc29b61ea second/ecmp_resolver/final/ecmp_resolver.def
    bcc3ea08c67e78d9e866ee74735b9a327a58dd0ad1475944a6b3f69cabf0af5e first/ecmp_resolver/final/ecmp_resolver.gds
    bcc3ea08c67e78d9e866ee74735b9a327a58dd0ad1475944a6b3f69cabf0af5e second/ecmp_resolver/final/ecmp_resolver.gds
    8e0f20a033a20ca9368577abc52cdd4c37cd1a856357e1acd5f1a7f176350888 first/ecmp_resolver/final/ecmp_resolver.odb
    8e0f20a033a20ca9368577abc52cdd4c37cd1a856357e1acd5f1a7f176350888 second/ecmp_resolver/final/ecmp_resolver.odb

All six pairs are equal: the bank's and the top's routed DEF, routed
database and GDS rebuild byte for byte.

Spare cells
-----------

``make spares`` in ``make signoff`` read both routed levels and passed every
rule:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Spares and tie cells
     - Share of the level's cells
     - Farthest register from a spare of each type
   * - ``ecmp_bank``
     - 320 and 40, in 20 clusters of 16 and 2
     - 1.63% of 19,596 at synthesis; 1.38% of the routed level's other
       23,156 cells
     - 21.6 to 24.4 um by type (limit 40 um)
   * - ``ecmp_resolver``
     - 400 and 50, in 25 clusters
     - 1.86% of 21,555 at synthesis; 1.06% of the routed level's other
       37,688 cells
     - 46.5 to 47.4 um by type (limit 60 um)

Every spare input lies on its cluster's tie net within 10 um of the tie
cell, every output is open, no spare pin is on a clock net, every cluster
spans at most 6.1 um by 3.3 um, and no top spare lies in the mouths of the south
strip and of the channel between the rows. Existing cells moved at most
0.9 um in the bank and 1.9 um at the top when the spares were legalized
(the spare-cell stage's log and a comparison of the placed DEFs, in the
trials of the sixth attempt).

The bank's utilization after placement rose from 54.05% without the spares
(Release 1.1) to 54.39% with them, within the specification's 54% and its
1 point of tolerance. ``make spares-bad`` ran on copies of both routed
levels with ``spare_c01`` removed and ``spare_c02_nand2/A`` left floating;
the check failed both, as printed::

    FAIL spare_count: ecmp_bank: 1 misses, first: 19 clusters, where the specification has 20
    FAIL spare_ties: ecmp_bank: 1 misses, first: spare_c02_nand2/A is floating
    FAIL spare_count: ecmp_resolver: 1 misses, first: 24 clusters, where the specification has 25
    FAIL spare_ties: ecmp_resolver: 1 misses, first: spare_c02_nand2/A is floating
    the spare-cell check refused both broken levels, on the removed cluster and the floating input

Release bars
------------

Both levels passed under the release bars, where nothing may be open, and
the record check compared each level's figures with ``runs/signoff.csv`` as
renewed by this run's ``make signoff``. As printed::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ecmp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3995 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ecmp_resolver: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run under the bars read the same figures as ``make signoff``
(setup +11.3 ps, hold +14.7 ps, 381.03 mW). Its DRC took longer than in
``make signoff`` because the second DRC sample of the top ran beside it.

Second DRC sample
-----------------

Each level's deck ran again on windows drawn with ``--seed 2``, the same
number as the first sample (36 of the bank's 162 windows and 453 of the
top's 2,262)::

    ecmp_bank:      PASS  drc  3 of 3 items passed, 573 s
                    note: 14492 markers lie in 12 rules that stock blocks break too, and are not judged
    ecmp_resolver:  PASS  drc  3 of 3 items passed, 7637 s
                    note: 297040 markers lie in 16 rules that stock blocks break too, and are not judged

Both samples found no violation at either level. The top's second sample
took twice as long as its first because it ran at 4 jobs beside the top's
run under the release bars.

The rules that stock blocks break too, and that the deck counts but does
not judge, number one more at each level than in Release 1.1 (12 against 11
in the bank, 16 against 15 at the top): V1.S.4, the spacing of V1 cuts. Its
markers (26 in the bank's first sample and 16 in its second, 89 and 70 in
the top's) lie at the spare clusters, where each tie net reaches 18 pins of neighbouring
cells; the router, on the LEF's rules, reported no violation there.

Hand-off
--------

``make handoff`` gathered both levels into ``build/handoff`` from this
build, after the stand-alone constraints' check and the chip abstract's
check had passed on it. It is built, not committed; its routed databases
are the ones whose checksums stand above, the start of any metal-only ECO.
The clock figures of *Integration notes* were read from ``make
clock-arrival`` on this build: the top's mean insertion is 370.1 ps at SS,
286.1 ps at TT and 239.0 ps at FF on ``clk``, and its port registers stand
at most 31.1 ps (SS), 31.0 ps (TT) and 31.5 ps (FF) from the mean.

The README's figures against this run
-------------------------------------

Every figure of the README's table was read again from this run: sign-off's
``report.json`` of each level and the lines that ``make signoff`` printed.
Against Release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Bank setup at SS, hold at FF (sign-off)
     - +45.1 ps, +16.5 ps
     - +59.7 ps, +16.4 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +12.8 ps, +15.7 ps
     - +11.3 ps, +14.7 ps
   * - Flat setup at SS, hold at FF
     - +12.40 ps, +15.98 ps
     - +5.98 ps, +15.77 ps
   * - Core skew at SS, FF
     - 72.6 ps, 57.5 ps
     - 61.3 ps, 59.0 ps
   * - Port registers' farthest arrival from the mean (top, ``clk``)
     - 25.9 ps
     - 31.1 ps (SS), 31.5 ps (FF)
   * - Bank utilization after placement
     - 54.05%
     - 54.39%
   * - Top's IR drop, VDD and VSS
     - 0.79%, 0.83%
     - 0.87%, 0.68%
   * - Bank power, top's own, with eight banks (TT)
     - 44.6 mW, 23.3 mW, 380.0 mW
     - 44.7 mW, 23.3 mW, 381.0 mW
   * - Top's own cells at synthesis
     - 21,542
     - 21,555
   * - Top's global-route overflow, after the repair
     - 18 tracks on 17 gcell edges, 20 on 20
     - 16 on 16, 26 on 26
   * - Spare cells
     - none
     - bank 320, top 400

The setup margins lost at the top lie on the AXI read-data inputs
(``m_axi_rdata`` into ``u_fill_router.pin_rdata``), whose pin registers the
new clock tree put 31.1 ps after the port registers' mean at SS: a capture
clock that late, with the hold cells that FF needs on those inputs, leaves
less of the window to setup in flat timing. The same layout without the
top's spares (a trial of the working checkout, pins and grid as here) gave
+17.1 ps of setup in the flow against +9.1 ps with them, and 14 tracks of
overflow against 16: the spares cost the top about 8 ps of setup on these
inputs through the changed placement and clock tree, not on any path of
their own. The fix at that cause, a delay on the early or late branch after
the tree, was not made in this release; the miss of the 30 ps design goal
is listed in ``signoff/pending``.

What was not run or not checked
-------------------------------

* DRC ran on two samples of windows at each level (seeds 1 and 2); the other
  windows were not checked, and how far the two samples overlap was not
  counted.
* Antennas: the kit has no antenna rules, so the check does not apply.
* The memories' insides: black boxes with typical-only views.
* No metal-only ECO was made; the plan in *Design specification*, section
  Spare cells, and sign-off's ``[frozen]`` check are for the next change.
* The spare-cell check takes its blocked zones from the flow's own spare
  settings, so it cannot see a zone drawn in the wrong place.
* The top's global route before detailed routing is not free of overflow
  (16 tracks), the top's port registers miss the 30 ps design goal by up to
  1.5 ps, and one drawn mutant of the bank survives, each open in
  ``signoff/pending``.

