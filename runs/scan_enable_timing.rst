Scan-enable timing run
======================

The sign-off runs that followed two changes of constraints and sign-off
configuration, with the layouts of Release 1.2.1 unchanged:

* The shift mode of both levels holds only ``test_mode`` at 1 and leaves
  ``scan_en`` free, so that every path from ``scan_en`` to the scan enable
  of a scan flop has setup and hold checks at the 10 ns shift clock. Before,
  the functional mode held ``scan_en`` at 0 and the shift mode at 1, so no
  sign-off mode timed those paths. At the top, ``scan_en`` also has a delay
  against ``pclk`` in the shift mode, so the scan enables of chain 19's
  ``pclk`` registers are timed in their own domain. The bank's timing views
  keep ``scan_en``'s setup arc (its view constraints no longer set a setup
  false path on it), and so do the top's hand-off views.
* The waiver of unread inputs at both tops names the 48 unread hash bits
  (``req_hash[15:0]``, ``[47:32]`` and ``[79:64]``) instead of the whole
  bus, whose name covered all 96 bits.

The flow's own constraints keep their setup false path on ``scan_en`` and
``test_mode`` against the 900 ps clock; only their comments changed. Every
run below was made at the pinned 8 threads of the flow, sign-off at 12 jobs,
on a machine with 15 cores, each build with ``build/`` a link to an empty
folder under ``/var/cache``, in clones inside the project's parent folder so
that sign-off's lock check applied. Times are wall-clock, in UTC, on
2026-12-23.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 32

   * - Command (commit)
     - Start
     - Time
     - Result
   * - ``make bank-final bank-views top-final top-views eco-synth eco-final
       eco-views`` (``814260b``, empty build folder)
     - 00:29
     - 3 min
     - exit 0; every routed DEF, database and GDS with Release 1.2.1's
       checksum (below)
   * - ``signoff run signoff/ecmp_bank.toml -j 12 --record`` (``814260b``)
     - 00:32
     - 14 min 33 s
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run signoff/ecmp_resolver_eco.toml -j 12 --record``
       (``814260b``)
     - 00:47
     - 65 min 34 s
     - SIGNOFF FAIL: 29 passed, ``crossings`` failed (below)
   * - ``signoff run signoff/ecmp_resolver_eco.toml --only crossings -j 8``
       (``82f7555``)
     - 01:55
     - 1 min 25 s
     - PARTIAL; ``crossings`` PASS, 8 of 8 items
   * - ``make signoff JOBS=12`` in a clean clone (``82f7555``)
     - 01:55
     - 100 min 41 s
     - exit 0; SIGNOFF PASS of ``ecmp_bank`` (28 checks) and
       ``ecmp_resolver_eco`` (30 checks), every own check passed
   * - ``make handoff JOBS=4`` (``82f7555``)
     - 03:40
     - 2 min 16 s
     - exit 0; the stand-alone constraints of both levels, shift mode
       included, checked at every corner; the bank's views carry
       ``scan_en``'s setup and hold arcs and ``test_mode``'s hold arc
   * - ``signoff run signoff/ecmp_resolver.toml -j 12 --record`` (Release
       1.2's top, ``82f7555``)
     - 03:36
     - 61 min 29 s
     - SIGNOFF PASS, 29 checks passed; setup +11.3 ps and hold +14.7 ps
       as in Release 1.2; ``scan_en`` setup +3,186.2 ps at SS
       (``u_bank7/scan_en``), hold +57.2 ps at FF
       (``u_command_core.table_base[0]``'s scan enable)

``.ci/run`` ran in a fresh clone of ``b98d144`` with an empty HOME and an
empty build folder, from 04:38 for 16 min 33 s: exit 0, ``ci: every step
passed`` (the FAIL lines in its log are the failing cases that the checks
of broken inputs require).

A first start of the layout stages stopped at the patched copy of Release
1.2.1: a testbench comment of ``e881279`` had grown by one line, so the
testbench patch applied with an offset and left a ``.orig`` file, which the
copy refuses. The comment went back to one line (``c7cf989``) and the patch
applied cleanly again.

Layouts
-------

No cell or wire changed. The flow's stages rebuilt every routed view with
the checksum that the Release 1.2.1 run recorded, although the bank's timing
views, which the top's flow reads, now carry ``scan_en``'s setup arc (the
top's flow sets a setup false path on that port, so no repair saw it)::

    4e115fd650b2c3f26acf7ec366be732957556c71479ce01cceb03708140e0840  build/ecmp_bank/final/ecmp_bank.def
    373d78e74ca6e6af6a93172c929d8d6d756bcd464625e302078d2d525e30ef5e  build/ecmp_bank/final/ecmp_bank.odb
    c91a74cdef1403ee57aeed7b0117b5d6cff141c8ba2623717f46822b88152271  build/ecmp_bank/final/ecmp_bank.gds
    2df46b0986197f7f2bb8b01f6a8fda285b6446b41ee28db13656908bc29b61ea  build/ecmp_resolver/final/ecmp_resolver.def
    8e0f20a033a20ca9368577abc52cdd4c37cd1a856357e1acd5f1a7f176350888  build/ecmp_resolver/final/ecmp_resolver.odb
    bcc3ea08c67e78d9e866ee74735b9a327a58dd0ad1475944a6b3f69cabf0af5e  build/ecmp_resolver/final/ecmp_resolver.gds
    232fd062fb53dc8887b4a2ec0501793a9fd18bc748d2035c1d91fc817d23b3e2  build/ecmp_resolver_eco/final/ecmp_resolver.def
    db941b89b3be275e6e3265897163cc4ae266443fab8e032189a070f1614c4ab3  build/ecmp_resolver_eco/final/ecmp_resolver.odb
    d7646971100286a90a2d0d80165bcf6cb2b1218e5d522b419ebbd6c81686eff1  build/ecmp_resolver_eco/final/ecmp_resolver.gds

The clean clone's build of ``82f7555`` gave the same eight sums (its first
12 hex digits, as printed there: ``4e115fd650b2``, ``373d78e74ca6``,
``c91a74cdef14``, ``2df46b098619``, ``8e0f20a033a2``, ``232fd062fb53``,
``db941b89b3be``, ``d76469711002``; ``make signoff`` writes no GDS of
Release 1.2's top).

The first sign-off of the changed top
-------------------------------------

With ``scan_en`` free in the shift mode, its capture value 0 opens the
functional inputs of the reset synchronizers' first stages, so sign-off
found the two reset crossings in the shift mode too, where the
configuration listed them only for the functional mode::

    FAIL  crossings    6 of 7 items passed, 213 s
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: presetn (asynchronous) to u_apb_reset.stage1 (pclk), rst_n (asynchronous) to u_core_reset.stage1 (clk). ...
    SIGNOFF FAIL ecmp_resolver_eco (not signed off): 29 passed; failed: crossings; not applicable: antenna, rebuilt, faults, record

Both are the same two-flop synchronizers as in the functional mode, with no
reset bypass. ``82f7555`` gives the reset scheme an entry of its own for the
shift mode, at both tops, and the changed top's ``crossings`` then passed, 8
of 8 items. Every other check of that run passed, ``slack``, ``sdc``,
``constrained`` and ``exceptions`` included.

The scan enable's paths
-----------------------

In the shift mode the worst setup path of both levels now starts at
``scan_en``. Items of the clean run's ``report.json``::

    ecmp_bank          setup/shift/SS  3.7959 ns (at least 0), scan_en to u_cache_state.recent[157]$_SDFF_PP0_/SE
    ecmp_bank          setup/shift/FF  4.3773 ns (at least 0), scan_en to u_cache_state.recent[222]$_SDFF_PP0_/SE
    ecmp_bank          hold/shift/FF   0.016409 ns (at least 0), u_reorder.res_data[20]$_SDFFE_PP0P_/QN to u_reorder.done[6]$_SDFF_PP0_/SI
    ecmp_resolver_eco  setup/shift/SS  3.1885 ns (at least 0), scan_en to u_bank7/scan_en
    ecmp_resolver_eco  setup/shift/FF  4.5957 ns (at least 0), scan_en to u_bank7/scan_en
    ecmp_resolver_eco  hold/shift/FF   0.014665 ns (at least 0), u_port3.word_n[94]$_DFF_P_/QN to u_port3.word_n[72]$_DFF_P_/SI

The worst hold paths of the shift mode are scan-data paths, the functional
mode's worst too. Sign-off's ``sta.tsv`` of the shift mode lists, for each
endpoint, its worst path's slack and start point. The worst lines whose
start point is ``scan_en``, the same in the ``814260b`` runs and in the
clean run (columns: kind, path, check, ..., slack in ns, endpoint, start
point)::

    ecmp_bank SS:  slack max setup 0 3.795917 u_cache_state.recent[157]$_SDFF_PP0_/SE scan_en
    ecmp_bank FF:  slack max setup 0 4.377283 u_cache_state.recent[222]$_SDFF_PP0_/SE scan_en
    ecmp_bank SS:  slack min hold  0 0.137246 u_waiters.g_slot[58].next[6]$_SDFFE_PP0P_/SE scan_en
    ecmp_bank FF:  slack min hold  0 0.054403 u_waiters.g_slot[107].offset[0]$_SDFFE_PP0P_/SE scan_en
    ecmp_resolver_eco SS:  slack max setup 0 3.188529 u_bank7/scan_en scan_en
    ecmp_resolver_eco FF:  slack max setup 0 4.595712 u_bank7/scan_en scan_en
    ecmp_resolver_eco SS:  slack min hold  0 0.181798 u_apb_regs.u_ack_sync.stage2$_DFF_P_/SE scan_en
    ecmp_resolver_eco FF:  slack min hold  0 0.055940 u_command_core.table_base[0]$_DFFE_PP_/SE scan_en

In the bank, 4,869 endpoints have their worst path from ``scan_en`` at each
corner: every register's scan enable. Sign-off's count of timed endpoints
rose from 20,526 to 25,395 with them. At the changed top, 9,461 endpoints
have their worst hold path from ``scan_en`` (the 9,454 registers' scan
enables and the eight banks' ``scan_en`` pins, less the RLAST flop, whose
worst hold path to D starts elsewhere), the worst bank pin at +381.4 ps at
FF (``u_bank4/scan_en``). The top's timed endpoints rose from 41,656 to
51,117 and its excepted endpoints from 140 to 19,064: each scan enable is
now also reached by ``scan_en``'s delay against the other clock, which the
crossing bound takes (a setup bound of one period and no hold check), while
its check against its own clock stands. Setup has more than 3 ns in hand at
10 ns; hold has +54.4 ps in the bank and +55.9 ps at the top, at FF. No
path failed, so no ECO was needed.

The flat timing of both levels (``make eco-checks``, flat netlists with
both levels' parasitics, the top's shift constraints) read in the shift
mode setup +3,132.49 ps at SS and hold +15.77 ps at FF, the same hold path
as in the functional mode.

Unchanged figures
-----------------

Every other figure of both levels equals the Release 1.2.1 run's: bank
setup +59.7 ps at SS and hold +16.4 ps at FF, the changed top's setup
+13.6 ps at SS (``m_axi_rdata[7]`` to ``u_fill_router.pin_rdata[7]``) and
hold +14.7 ps at FF, port spread 31.1 ps at SS and 31.5 ps at FF, IR drop
0.84% and 0.80% (bank), 0.87% and 0.68% (top), flat timing in the
functional mode +9.08 ps setup at SS and +15.77 ps hold at FF, skew 61.3 and
59.0 ps, ``pin_rlast`` at -11.1, -7.9 and -6.5 ps from the mean with
RLAST's setup +113.5 ps at SS and hold +15.8 ps at FF, SLVT 0%, and the
bench's figures (3,000 results per 1,000 cycles, 15 cycles, 14 to 18 cycles
to AR). ``runs/signoff.csv`` changed only in the counts of timed and
excepted endpoints given above; the clean run wrote the same file as the
``814260b`` runs.

Leftover
--------

The top's shift constraints give ``scan_en``'s delay against ``pclk`` the
budget ``test_budget``, where the ports' constraints use ``apb_test_budget``
for the ``pclk`` side's scan ports. Both are 4 ns in the shift mode, so the
constraints as read are the same; the name was left as run.

Not run
-------

The release bars (``--release``), a second DRC sample, a second build in
another clone and the protocol models were not run again: no layout and no
RTL changed, and the Release 1.2.1 run's results for them stand. Release
1.2's own checks (``make signoff-release-1.2`` after its sign-off: its scan
and reset simulations, flat timing, abstract) were not run again either;
the changed top's, which ``make signoff`` runs, were.
