Sign-off excerpts
=================

Lines from the sign-off command's reports. Whole runs of each level are in
the run records (*Bank: first clock tree, routing and sign-off*, *Top:
first clock tree, routing and sign-off* and *Closure of both levels*); the
runs below are CI's. The release runs are in *Release 1.0 run*, *Release
1.1 run* and *Release 1.2 run*.

CI from a clean clone, commit ``b503697``
-----------------------------------------

``.ci/run`` from a fresh clone in the project's parent folder, with an empty
HOME and its default 12 jobs, on an otherwise idle machine: exit 0 in
10 minutes 30 seconds (``ci: every step passed``), the lock check applied and
passed at both levels. The commit follows the Release 1.2 run record with
the top pin script's tidying (*Release 1.2 run*).

CI from a clean clone, commit ``20c6023``
-----------------------------------------

``.ci/run`` from a fresh clone in the project's parent folder, with an empty
HOME and ``JOBS=3``, beside the Release 1.2 run's sign-off of the top under
the release bars and its second DRC sample: exit 0 in 24 minutes 43 seconds
(``ci: every step passed``). The lock check applied and passed at both
levels. The commit is the release commit ``596e260`` with the documents
brought to its ``make signoff``.

Bank and top, lock, design, bench, coverage and mutants::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  coverage     3 of 3 items passed, 239 s
    PASS  bench        15 of 15 items passed, 242 s
    PASS  mutants      2 of 2 items passed, 365 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 177 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 723 s

CI from a clean clone, commit ``176e088``
-----------------------------------------

``.ci/run`` from a fresh clone in the project's parent folder, with an empty
HOME and ``JOBS=3``, beside the release builds of *Release 1.2 run*: exit 0 in 21 minutes 51 seconds (``ci: every step
passed``). The lock check applied and passed at both levels. The commit has
the spare-cell stage, its check and the south strip's grid, and its bank
flow ran through the spare-cell stage to the routed views.

Bank and top, lock, design, bench, coverage and mutants::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  bench        15 of 15 items passed, 236 s
    PASS  mutants      2 of 2 items passed, 347 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        16 of 16 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  mutants      2 of 2 items passed, 633 s

CI from a clean clone, commit ``62a9a60``
-----------------------------------------

``.ci/run`` from a fresh clone in the project's parent folder, with an empty
HOME and ``JOBS=12``, on an otherwise idle machine: exit 0 in 8 minutes
42 seconds (``ci: every step passed``), the lock check applied and passed at
both levels. The commit follows ``542370c`` with the grid script's tidying
(``a4c3b38``) and documents.

CI from a clean clone, commit ``542370c``
-----------------------------------------

``.ci/run`` from a fresh clone in the project's parent folder, with an empty
HOME and ``JOBS=3``, beside the Release 1.1 run's sign-off of the top under
the release bars and its second DRC sample (*Release 1.1 run*): exit 0 in
29 minutes 34 seconds (``ci: every step passed``). The lock check applied
and passed at both levels. The commit is the release commit ``cb1188a``
with the documents brought to its ``make signoff``.

Bank and top, lock, design, bench, coverage and mutants::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  coverage     3 of 3 items passed, 339 s
    PASS  bench        15 of 15 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 484 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  bench        16 of 16 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 774 s

CI from a clean clone, commit ``6053c9b``
-----------------------------------------

``.ci/run`` from a fresh clone in the project's parent folder, with an empty
HOME and ``JOBS=3``, beside the second release build's sign-off of the top
under the release bars (*Release 1.0 run*): exit 0 in 21 minutes
(``ci: every step passed``). The lock check applied and passed at both
levels. The commit adds ``TOP_M5_PITCH`` and the overflow script to the
flow and brings the documents to the release run.

Bank and top, lock, design, bench, coverage and mutants::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 205 s
    PASS  coverage     3 of 3 items passed, 206 s
    PASS  mutants      2 of 2 items passed, 343 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  mutants      2 of 2 items passed, 638 s

CI from a clean clone, commit ``92ce5df``
-----------------------------------------

``.ci/run`` from a fresh clone in the project's parent folder, with an empty
HOME and ``JOBS=3``, beside the release run's sign-off of the top (*Release
1.0 run*): exit 0 in 27 minutes (``ci: every step passed``). The lock check
applied and passed at both levels. The commit is the release commit
``d74a574`` with ``make clock-arrival`` and the tools' notes added.

Bank and top, design, bench, mutants and coverage::

    PASS  design       14 of 14 items passed, 13 s
    PASS  coverage     3 of 3 items passed, 311 s
    PASS  bench        15 of 15 items passed, 320 s
    PASS  mutants      2 of 2 items passed, 482 s
    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        16 of 16 items passed, 202 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 687 s

CI from a clean clone, commit ``ea8ad18``
-----------------------------------------

``.ci/run`` from a fresh clone with an empty HOME and ``JOBS=4``, beside the
full sign-off run of the same commit: exit 0 in 21 minutes 45 seconds
(``ci: every step passed``). The clone had no lock folder beside it, so lock
printed N/A there; in the working checkout both levels' lock checks pass at
this commit.

Bank, design, bench, mutants and coverage::

    PASS  design       14 of 14 items passed, 12 s
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  bench        15 of 15 items passed, 241 s
    PASS  mutants      2 of 2 items passed, 343 s

Top, design, bench, mutants and coverage::

    PASS  design       14 of 14 items passed, 11 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  bench        16 of 16 items passed, 201 s
    PASS  mutants      2 of 2 items passed, 614 s
    figures: bench_window_start_ns=696 bench_window_end_ns=3395 bench_results_per_kcycle=3000 bench_hit_latency_cycles=15 bench_cycles=4043 bench_miss_ar_cycles_min=14 bench_miss_ar_cycles_max=18 bench_r_result_cycles_min=15 bench_r_result_cycles_max=15

The chip abstract's check on its broken cases (``make abstract-check-bad``),
two of its lines::

    FAIL blocked: abstract_case: 4 of 16 reserved M7 tracks blocked, such as x = 1.040 um by the obstruction 0.256 0.000 2.016 2.048 (0.032 um spacing needed)
    FAIL notch: abstract_case: 4 of 8 shapes reach outside the die, on M6, M7, M8, OVERLAP, such as the OVERLAP obstruction 0.000 0.000 4.096 2.048

CI from a clean clone, commit ``74dd42e``
-----------------------------------------

``.ci/run`` from a fresh clone with an empty HOME and ``JOBS=4``, beside a
whole sign-off run of the bank: exit 0 in 22 minutes. The clone had no lock
folder beside it, so lock printed N/A there.

Bank, design, bench, mutants and coverage::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 265 s
    PASS  coverage     3 of 3 items passed, 266 s
    PASS  mutants      2 of 2 items passed, 389 s

Top, design, bench, mutants and coverage::

    PASS  design       14 of 14 items passed, 14 s
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  bench        16 of 16 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 577 s
    figures: bench_window_start_ns=695 bench_window_end_ns=3394 bench_results_per_kcycle=3000 bench_hit_latency_cycles=15 bench_cycles=4037

Early check of the placed bank and of the synthesized top (on the routed
bank's views)::

    PASS  placement    2 of 2 items passed, 8 s
    PASS  exceptions   3 of 3 items passed, 148 s
    PASS  constrained  19 of 19 items passed, 148 s
    PASS  sdc          20 of 20 items passed, 149 s

    PASS  constrained  19 of 19 items passed, 77 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed, 77 s
    PASS  sdc          21 of 21 items passed, 78 s

CI from a clean clone, commit ``ba98643``
-----------------------------------------

``make ci`` from a fresh clone with an empty HOME, exit 0, about 20 minutes.

Bank, lock, design, bench and mutants::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        15 of 15 items passed, 331 s
    PASS  mutants      2 of 2 items passed, 427 s

Top, lock, design, bench and mutants::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 318 s
    PASS  mutants      2 of 2 items passed, 619 s
    figures: bench_results_per_kcycle=3000 bench_hit_latency_cycles=15 bench_cycles=4015

Early check of the placed bank (``build/ecmp_bank/4_place.def``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 85 s
    PASS  constrained  19 of 19 items passed, 86 s
    PASS  sdc          20 of 20 items passed, 86 s

Early check of the synthesized top (``build/ecmp_resolver/1_synth.v``)::

    N/A   placement    a netlist has no taps to judge
    PASS  constrained  19 of 19 items passed, 55 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed, 55 s
    PASS  sdc          21 of 21 items passed, 56 s

The first early check of the top failed on the banks' derate, because their
timing view exists at one corner only::

    FAIL  sdc          19 of 21 items passed, 61 s
            fail derate/func: u_bank0, u_bank1, u_bank2 and 5 more: derated 5%,
            with a typical view only (at least 10% each way)

The top's constraints now derate the banks by 10% until per-corner views are
written.

Function checks after the core-reset sweep, commit ``8f7dbae``
--------------------------------------------------------------

Rerun from a clean clone after the testbench gained the core-reset sweep::

    ecmp_resolver  PASS  bench    16 of 16 items passed, 97 s
                   PASS  mutants  2 of 2 items passed, 386 s
                   note: survivor 18 (all): rtl/bank/ecmp_bank_command.v:33
    ecmp_bank      PASS  bench    15 of 15 items passed, 95 s
                   PASS  mutants  2 of 2 items passed, 193 s
                   note: survivor 25 (all): rtl/bank/ecmp_bank_cache_state.v:50
                   note: survivor 108 (control): rtl/bank/ecmp_bank_reorder.v:109

Before the bench was fixed, sign-off's bench check failed one run, because a
lane that the bench held back on purpose tripped its own watchdog::

    FAIL  bench        15 of 16 items passed, 250 s
            fail run/test=random,seed=1: BENCH FAIL, after: ERROR cycle 28294:
            watchdog: no transfer for 3000 cycles with 0 requests outstanding and 3 queued

CI of Release 1.2.1, commit ``406e560``
---------------------------------------

``.ci/run`` in a fresh clone of ``406e560`` under the project's parent
folder, with an empty build folder and an empty HOME, after the Release 1.2.1
run: exit 0 in 9 minutes 31 seconds. The function checks of both levels and
of the patched copy, then the early checks, as printed::

    SIGNOFF PARTIAL ecmp_bank (not signed off): 5 passed; ...
    SIGNOFF PARTIAL ecmp_resolver (not signed off): 5 passed; ...
    SIGNOFF PARTIAL ecmp_resolver_eco (not signed off): 5 passed; ...
    SIGNOFF PARTIAL ecmp_bank (not signed off): 5 passed; ...
    SIGNOFF PARTIAL ecmp_resolver (not signed off): 4 passed; not applicable: placement; ...
    ci: every step passed

A first try of the same run, started with an emptied environment rather
than an empty HOME alone, stopped because the kit's location was unset; it
is not counted.

``make eco-hand-mutants`` on the patched copy of ``406e560`` (commit
``edac14c``), first line of each failing run cut to its start::

    rlast_ignored: rlast_error fails: ERROR cycle 255: waiter of a read answered with RLAST 0 and RRESP 0: ...
    rlast_ignored: rlast_merged fails: ERROR cycle 593: merged waiter of a read answered with RLAST 0 and RRESP 0: ...
    id_released: id_read fails: ERROR cycle 110: ID read ec3a0001 with PSLVERR 0, expected ec3a0002
    PASS eco-hand-mutants: each of the 6 hand mutants of the change failed at least one run

CI of commit ``f985bf4``
------------------------

``.ci/run`` in a fresh clone of ``f985bf4`` (a change of the Interface
specification's latency conditions after the *Scan-enable timing run*) under
the project's parent folder, with an empty build folder and an empty HOME:
exit 0 in 17 minutes 25 seconds. The function checks of both levels and of
the patched copy, then the early checks, as printed::

    SIGNOFF PARTIAL ecmp_bank (not signed off): 5 passed; ...
    SIGNOFF PARTIAL ecmp_resolver (not signed off): 5 passed; ...
    SIGNOFF PARTIAL ecmp_resolver_eco (not signed off): 5 passed; ...
    SIGNOFF PARTIAL ecmp_bank (not signed off): 5 passed; ...
    SIGNOFF PARTIAL ecmp_resolver (not signed off): 4 passed; not applicable: placement; ...
    ci: every step passed
