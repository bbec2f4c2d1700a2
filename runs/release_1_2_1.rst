Release 1.2.1 run
=================

The release run of commit ``406e560``: one ``make signoff`` from a clean
checkout, sign-off under its release bars of the bank and of the changed
top, a second DRC sample of the changed top, the hand-off, the protocol
models, and a second build of the same commit whose routed layouts were
compared with the first by checksum. The builds ran in clones of ``406e560``
inside the project's parent folder, so that sign-off's lock check applied,
each with ``build/`` a link to an empty folder under ``/var/cache``. The
machine has 15 cores; sign-off ran at 12 jobs and the flow at its pinned 8
threads. Times are wall-clock, in UTC, on 2026-12-22.

Release 1.2.1 is a metal-only change of Release 1.2's routed top
(*Design specification*, section Change after Release 1.2 (Release 1.2.1)):
a read beat with ``m_axi_rlast`` 0 is an error response, and ``ID`` reads
0xEC3A0002. Thirteen of the top's spare cells were reconnected and only the
24 changed nets routed again. The bank is Release 1.2's, unchanged. A first
release build of the same commit, in an earlier session, was ended with the
session during its own sign-off of the top; its log was lost with the build
folder, and every figure here is from the run below.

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
     - 09:12
     - 57 min 1 s
     - exit 0; SIGNOFF PASS of ``ecmp_bank`` and ``ecmp_resolver_eco``,
       every own check passed
   * - ``make bank-final top-final eco-final`` in a second clean clone
     - 09:16
     - 5 min 2 s
     - exit 0; the bank's and the changed top's routed DEF, database and
       GDS byte for byte the first build's
   * - ``signoff run signoff/ecmp_resolver_eco.toml --only drc --seed 2 -j 4 --out build/signoff/drc_seed2/ecmp_resolver_eco``
       (in the second clone)
     - 09:35
     - 81 min 59 s
     - PASS, 0 violations
   * - ``signoff run signoff/ecmp_bank.toml --release -j 12 --out build/signoff/release/ecmp_bank``
     - 11:35
     - 5 min 52 s
     - SIGNOFF PASS, 29 checks passed
   * - ``signoff run signoff/ecmp_resolver_eco.toml --release -j 12 --out build/signoff/release/ecmp_resolver_eco``
     - 11:41
     - 27 min 50 s
     - SIGNOFF PASS, 31 checks passed
   * - ``make handoff JOBS=8``
     - 14:27
     - 36 s
     - exit 0; every view of both levels gathered, the changed top's
   * - ``make -f model/model.mk model``
     - 14:28
     - 6 min 44 s
     - exit 0; every model and model mutant gave its expected result

The layout flow's stages of both levels ran at their pinned thread count and
replayed Release 1.2's databases (the bank's and Release 1.2's top's routed
DEF and database have Release 1.2's checksums), so the layouts took the
first minutes of ``make signoff`` and sign-off the rest.

make signoff
------------

The two verdicts, as printed::

    SIGNOFF PASS ecmp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ecmp_resolver_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Lines of the changed top's summary::

    PASS  slack        36 of 36 items passed, 131 s
    PASS  frozen       10 of 10 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 148 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  bench        16 of 16 items passed, 186 s
    PASS  clocks       16 of 16 items passed, 488 s
    PASS  lvs          7 of 7 items passed, 652 s
    PASS  mutants      2 of 2 items passed, 664 s
    PASS  ir           2 of 2 items passed, 680 s
    PASS  drc          3 of 3 items passed, 2365 s
            note: the deck ran on 453 of the die's 2262 windows; --seed draws others
            note: 299097 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  goals        7 of 7 items passed, 0 s
            note: nets_rerouted = 24, with no bound

Items of its ``report.json``::

    frozen: ports, placement, base_layers, pins, pin_order, outline, layer/V7, layer/M8, layer/V8, layer/M9: 0 changes each
    goals:  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each)
    setup/func/SS   0.01362 ns (at least 0), m_axi_rdata[7] to u_fill_router.pin_rdata[7]$_DFF_P_/D
    hold/func/FF    0.014665 ns (at least 0), u_port3.word_n[94]$_DFF_P_/QN to u_port3.word_n[72]$_DFF_P_/SI
    port_skew/func/SS/clk  0.031135 ns (at most 0.045), u_fill_router.pin_rdata[4]$_DFF_P_/CLK at 0.4012, mean 0.3701
    port_skew/func/FF/clk  0.031502 ns (at most 0.045), u_merge.g_lane[0].u_lane.out_data[10]$_DFFE_PP_/CLK at 0.2705, mean 0.239
    drop/VDD        0.87314 % (at most 1), 6.11 mV at clkbuf_5_7__f_clk (202.23, 14.85)
    drop/VSS        0.67514 % (at most 1), 4.73 mV at clkbuf_5_7__f_clk (202.23, 14.58)
    mutants/all     100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants/control 100 % (at least 70), 20 of 20 caught

The change's own stage, as its logs printed::

    eco: pin_rlast is spare_c09_dff0, clocked by clknet_leaf_111_clk; it enters the chain ahead of g_lane\[0\].u_bucket.stage1_group\[10\]$_DFF_P_ (0.32 um away)
    eco: _27583_ (AND2x2_ASAP7_75t_R) forms the RRESP term for 3 loads
    eco: the read term of ID is _18207_
    eco: 13 spares used, 24 nets changed, 7 of them had wires
    eco route: 38956 nets held with 783449 shapes, 24 nets to route
    splice: 24 nets written, 0 without wire (), 0 router violations on them
    eco finish: check_wiring finds 1 faults, the release 1
    eco finish: the router's check finds 0 violations

The flow's own final slack of the changed top is +9.1 ps setup at SS and
+15.8 ps hold at FF, as in Release 1.2.

The project's own checks, as printed (``make eco-arrival``, ``make
bank-scan-sim`` and ``make eco-checks``)::

    PASS arrival: WATCH ecmp_resolver ss spare_c09_dff0 clk 359.0 ps, -11.1 ps from the mean 370.1 ps
    PORT ecmp_resolver ss m_axi_rlast setup slack 113.5 ps to spare_c09_dff0/D
    PASS arrival: WATCH ecmp_resolver tt spare_c09_dff0 clk 278.2 ps, -7.9 ps from the mean 286.1 ps
    PASS arrival: WATCH ecmp_resolver ff spare_c09_dff0 clk 232.5 ps, -6.5 ps from the mean 239.0 ps
    PORT ecmp_resolver ff m_axi_rlast hold slack 15.8 ps to spare_c09_dff0/D
    RESULT ecmp_resolver ss clk registers 9381 mean 370.1 ...; port registers 519 ..., farthest from the mean 31.1 ps (u_fill_router.pin_rdata[4]$_DFF_P_)
    RESULT ecmp_resolver ff clk registers 9381 mean 239.0 ...; port registers 519 ..., farthest from the mean 31.5 ps (u_merge.g_lane[0].u_lane.out_data[10]$_DFFE_PP_)
    SCAN PASS                                    (bank; then every chain of the changed top)
    PASS eco-scan-sim
    PASS eco-reset-sim
    PASS flat_setup: func at ss: WNS 9.08 ps, TNS 0.00 ps
    PASS flat_hold: func at ff: WNS 15.77 ps, TNS 0.00 ps
    PASS core_skew: ss: 48333 registers, ... spread 61.3 ps (limit 100)
    PASS core_skew: ff: 48333 registers, ... spread 59.0 ps (limit 100)
    PASS slvt_whole: whole: 0 of 226266 cells, 0.00%, the limit is 25.0%
    PASS utilization: 54.39% of the core (23553 cells and taps, 6 memories), ...
    PASS spare_used: ecmp_resolver: 13 listed spares in use, every one off its ties and driving a load
    PASS spare_reach: ecmp_resolver: every register within 60.0 um of an unused spare of each type (9454 registers)
    PASS eco-layout-targets
    PASS eco-spares
    FAIL spare_ties: ecmp_resolver: 3 misses, first: spare_c09_dff0/CLK is on the clock net clknet_leaf_111_clk
    FAIL spare_outputs: ecmp_resolver: 1 misses, first: spare_c09_dff0/QN drives u_fill_router.pin_rlast_n
    FAIL spare_used: ecmp_resolver: 1 misses, first: spare_c24_inv2 is listed, but every input is still on its cluster's ties
    PASS eco-spares-bad
    PASS eco-check-floorplan
    FAIL scan_flops: spare_c09_dff0 is a listed spare flop (DFFHQNx1_ASAP7_75t_R), but spare_c09_aoi22 (AOI22x1_ASAP7_75t_R) before its D is no scan mux: ...
    PASS eco-check-floorplan-bad
    PASS eco-abstract-check
    PASS eco-handoff-sdc
    make eco-checks: every check of the changed top passed
    make signoff: every level and check ran; see each sign-off verdict above

The FAIL lines are the failing cases that ``eco-spares-bad`` and
``eco-check-floorplan-bad`` require. ``--record`` renewed
``runs/signoff.csv`` with the rows of ``ecmp_resolver_eco``; the bank's
rows and Release 1.2's top's stayed as they were. The same rows, digit for
digit, had been written by the lost first build.

Two builds, compared by checksum
--------------------------------

A second clone of ``406e560``, with its own empty build folder, ran ``make
bank-final top-final eco-final`` beside the first build's sign-off. The
SHA-256 sums, as ``sha256sum`` printed them in each build, were equal for
every file:

.. code-block:: text

    4e115fd650b2c3f26acf7ec366be732957556c71479ce01cceb03708140e0840  build/ecmp_bank/final/ecmp_bank.def
    373d78e74ca6e6af6a93172c929d8d6d756bcd464625e302078d2d525e30ef5e  build/ecmp_bank/final/ecmp_bank.odb
    c91a74cdef1403ee57aeed7b0117b5d6cff141c8ba2623717f46822b88152271  build/ecmp_bank/final/ecmp_bank.gds
    2df46b0986197f7f2bb8b01f6a8fda285b6446b41ee28db13656908bc29b61ea  build/ecmp_resolver/final/ecmp_resolver.def
    8e0f20a033a20ca9368577abc52cdd4c37cd1a856357e1acd5f1a7f176350888  build/ecmp_resolver/final/ecmp_resolver.odb
    232fd062fb53dc8887b4a2ec0501793a9fd18bc748d2035c1d91fc817d23b3e2  build/ecmp_resolver_eco/final/ecmp_resolver.def
    db941b89b3be275e6e3265897163cc4ae266443fab8e032189a070f1614c4ab3  build/ecmp_resolver_eco/final/ecmp_resolver.odb
    d7646971100286a90a2d0d80165bcf6cb2b1218e5d522b419ebbd6c81686eff1  build/ecmp_resolver_eco/final/ecmp_resolver.gds

The bank's three and Release 1.2's top's DEF and database are also Release
1.2's (*Release 1.2 run*), so the change starts from the released
database. The first build's Release 1.2 top GDS (``bcc3ea08...``) is
Release 1.2's too; the second build made none.

Margins against Release 1.2
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Margin
     - Release 1.2
     - Release 1.2.1
     - Source
   * - Top setup at SS, hold at FF (sign-off)
     - +11.3 ps, +14.7 ps
     - +13.6 ps, +14.7 ps
     - ``report.json``
   * - Flat setup at SS, hold at FF
     - +5.98 ps, +15.77 ps
     - +9.08 ps, +15.77 ps
     - ``make eco-checks``
   * - Core skew at SS, FF
     - 61.3 ps, 59.0 ps
     - 61.3 ps, 59.0 ps
     - ``make eco-checks``
   * - Port registers' farthest from the mean (SS, TT, FF)
     - 31.1, 31.0, 31.5 ps
     - 31.1, 31.0, 31.5 ps
     - sign-off clocks check, ``make eco-arrival``
   * - ``pin_rlast`` from the mean (SS, TT, FF)
     - no such register
     - -11.1, -7.9, -6.5 ps (limit 30 ps)
     - ``make eco-arrival``
   * - ``m_axi_rlast`` setup at SS, hold at FF (sign-off's parasitics)
     - unread input
     - +113.5 ps, +15.8 ps
     - ``make eco-arrival``
   * - IR drop, VDD and VSS
     - 0.87%, 0.68%
     - 0.87%, 0.68%
     - ``report.json``
   * - Power at TT with eight banks
     - 381.03 mW
     - 381.04 mW
     - ``report.json``
   * - Global-route overflow, before and after the repair
     - 16 on 16 gcell edges, 26 on 26
     - not run again: Release 1.2's figures stand
     - routing stage of Release 1.2
   * - V1.S.4 markers in the top's DRC samples (seeds 1 and 2)
     - 89, 70
     - 89, 70
     - DRC ``violations.txt``

No margin fell. The top's setup margin rose by 2.3 ps at sign-off and flat
timing's by 3.1 ps, on the same path (``m_axi_rdata[7]`` into
``u_fill_router.pin_rdata[7]``), whose capture clock is unchanged at
1,271.7 ps. The rise is in the port budgets' reference, not in the path.
The input delays count from the register that stands nearest the mean
clock arrival at every corner, which sign-off's SDC helper picks again on
each layout. The change adds one register, ``pin_rlast``, to ``clk``, which
moves the mean, and the pick went from
``u_merge.g_queue[6].u_queue.g_entry[6].word[32]`` (late arrival
400.25 ps at SS) to ``u_port1.g_relay.relay_word_n[22]`` (397.91 ps).
These arrivals were read in a scratch timing session on the trial build of
the same layout, with sign-off's SS parasitics; that script is not
committed. The gain is thus no real margin, and the top's port registers
still miss the 30 ps design goal by up to 1.5 ps, as in Release 1.2.

The ``m_axi_rlast`` path has 15.8 ps of hold at FF with sign-off's
parasitics (19.2 ps with the flow's in the trial build). Without the hold
delay it failed by 2.6 ps (*Design review*, row 24).

Attempts
--------

The change took three assignments of spares, each judged by the spare-cell
check of the changed top in the trial builds:

1. Port path, flop and ID bits in ``spare_c00``, error term in
   ``spare_c03`` (both in the row along the south edge): every sign-off
   check but the function checks passed (DRC on its 453 windows in
   4,437 s, LVS included), but the APB register at (31.0, 2.0) um was left
   90.3 to 93.0 um from the nearest unused spare of seven types, beyond the
   60 um reach.
2. ID bits in ``spare_c01``, error term in ``spare_c03``: registers at
   (103.6, 2.6) um and (185.8, 3.1) um were left 61.2 to 66.7 um from an
   unused ``INVx2``, ``XNOR2x1``, ``XOR2x1`` or ``NOR2x1``.
3. ``spare_c09`` and ``spare_c12``, clusters with neighbours on every side:
   the reach holds for all 9,454 registers. This is the release.

The figures of each are in *Design review*, row 28.

V1.S.4 markers
--------------

The DRC deck's V1.S.4 rule (spacing of V1 cuts), which stock blocks break
too and which sign-off counts but does not judge, marks two places in each
spare cluster, at each spare ``DFFHQNx1``, between the V1 cuts on its CLK
and D pins (26 markers in the bank's 13 sampled clusters). The kit's
technology LEF gives V1 a plain cut spacing, which the router keeps, so the
router neither sees nor reports the deck's rule. The markers come from the
cell's pin shapes and the place of the two pin vias, not from the nets: the
marker at ``spare_c09_dff0`` (54.11, 73.06) um stayed after the change put
its D and CLK on new nets, and so did those at ``spare_c12``. The reroute of
spare nets therefore cannot avoid them, and the counts stand as in Release
1.2 (89 and 70 at the top).

Release bars
------------

Both levels passed under the release bars, where nothing may be open, and
the record check compared each level's figures with ``runs/signoff.csv``
as renewed by this run's ``make signoff``. As printed::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ecmp_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1666 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ecmp_resolver_eco: 31 passed; not applicable: antenna, rebuilt, faults

Second DRC sample
-----------------

The changed top's deck ran again on windows drawn with ``--seed 2``, the
same number as the first sample::

    PASS  drc          3 of 3 items passed, 4918 s
            note: the deck ran on 453 of the die's 2262 windows; --seed draws others
            note: 297066 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL ecmp_resolver_eco (not signed off): 1 passed; ...

No violation. The bank is unchanged, so its second sample of Release 1.2
stands and was not run again.

Hand-off
--------

``make handoff`` gathered the bank and the changed top into
``build/handoff`` after the changed top's stand-alone constraints' check
and chip abstract's check had passed. The top's folder holds the changed
top's views, its sign-off report and the list of used spares. Its routed
database is the one whose checksum stands above, the start of the next
metal-only change.

Protocol models
---------------

The change needs no new protocol model: the models cover the command
handshake, resets and the bank's pipeline, and an error response is one
outcome they already take, whatever makes the beat an error (*Protocol
models*). ``make -f model/model.mk model`` ran on this build's clone; the
first try stopped at once because the model checker was not installed on
this machine, and it ran again after its package was installed, with
exit 0 in 6 min 44 s.

What was not run or not checked
-------------------------------

* DRC ran on two samples of the changed top's windows (seeds 1 and 2); the
  other windows were not checked. The bank's DRC is Release 1.2's.
* The top's global route was not run again; its overflow of Release 1.2
  (16 tracks, 26 after repair) is open in ``signoff/pending``.
* Sign-off's mutant draw on the patched top put no mutant on a line that the
  change adds; ``make eco-hand-mutants`` runs six mutants of those lines
  by hand (*Sign-off excerpts*, section Release 1.2.1).
* The testbench's ``+seed`` has no effect in the simulator used by ``make
  bench-all`` (``signoff/pending``, ``bench_seed_unused``), so only one
  random draw of every run has been run.
* Trailing beats after a beat with RLAST 0 are neither modelled nor tested
  (review row 27).
* ``rlast_refetch`` cannot fail on the released RTL but for its ID read, so
  ``make eco-bench-bad`` leaves it out.
* The top's port registers miss the 30 ps design goal by up to 1.5 ps, and
  one drawn mutant of the bank survives, as in Release 1.2, each open in
  ``signoff/pending``.
* The arrivals behind the setup rise were read in a scratch session that is
  not committed.
* ``make eco-hand-mutants`` was added after the run, on the same patched
  copy. With ``ECO_MUTANTS_LIST=eco/hand_mutants_bad.txt`` (an equivalent
  rewrite of the RRESP term, ``(|pin_rresp)``, and a wrong ID bit) it failed
  as it must: ``FAIL eco-hand-mutants: survivors: equivalent_rresp``, with
  the ID mutant caught by ``id_read``. A run that ends without a verdict now
  fails the target instead of counting as caught. The target re-states the
  testbench build's arguments rather than reusing ``eco-bench-all``'s; this
  was left as it is.
* ``flow/top/abstract_tracks.py`` keeps a comment in the first person
  plural; it was left as released so that no flow input changes after the
  release run.
