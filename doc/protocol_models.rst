Protocol models
===============

Two small Murphi models check how misses, fills, commands and resets
interact before the bank RTL is final. ``model/protocol.m`` follows the
messages between the APB side, the core's command logic, the banks, the read
path and the AXI slave, one event at a time. ``model/bank_pipeline.m``
follows one bank clock cycle by clock cycle, from the head of its input queue
to the reorder queue. Both are checked with rumur, which explores every
reachable state of the model within its bounds. A model therefore proves
nothing about sizes it does not have, but at its own size it misses no
interleaving.

The models are run with::

    make -f model/model.mk model

from the repository root. This builds and runs both models in
``build/model/``, then runs every mutant listed below and requires each one
to fail with its expected error. The target fails if a model finds an error,
does not finish within ``MODEL_TIMEOUT`` (900 s), or if a mutant passes or
fails with another error. It is not part of CI. It needs rumur (Debian's
package) and a C compiler, and takes about 11 minutes on four threads.

What the models check
---------------------

Each model carries its own copy of the table in memory, as a version number
per slice, and the software that changes it. The software changes a slice
(or the base), writes the command and waits until it reads ``STATUS.DONE``
as 1. A request looked up after that must get the member of the table as the
software wrote it. This is the interface's ordering promise. Requests sent
while a change is under way may get either copy and are not checked. When
the software changes a slice again, requests still waiting for it are no
longer checked either, because either copy is then allowed.

A result with status 2 carries (in the model only) the version of the read
that failed, and is checked like a member. An error from a read of the old
table, given to a request sent after the acknowledge, is as stale as an old
member.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Model
     - Failure reported
   * - Data: request after the acknowledge gets the table as written
     - both
     - ``stale member``
   * - One read per ARID at the AXI slave
     - protocol
     - ``two reads outstanding with one ARID``
   * - No new request while the core carries out a command
     - protocol
     - ``request rose again while the core was carrying out a command``
   * - Acknowledge belongs to the command the APB side is waiting for
     - protocol
     - ``acknowledge taken for a command that the core did not carry out``
   * - inv_done only while the core waits for it
     - protocol
     - ``inv_done while the core is not waiting for it``
   * - No slice valid in both ways of a set
     - pipeline
     - invariant ``a slice is valid in at most one way``
   * - No two live PMT entries for one slice, so no slice is allocated
       twice while its read is in flight
     - pipeline
     - invariant ``at most one live PMT entry per slice``
   * - Stage 2 always finds a PMT entry
     - pipeline
     - ``stage 2 found no free PMT entry``
   * - One write into the reorder result memory per cycle
     - pipeline
     - ``stage 3 and the drain write the result memory in one cycle``
   * - No tag or slice read in a fill cycle
     - pipeline
     - ``fill and stage 1 share the memory port``
   * - No request joins an entry whose drain runs
     - pipeline
     - ``request joined an entry that is draining``
   * - One drain at a time
     - pipeline
     - ``second drain while one is running``
   * - No fill into a full fill buffer
     - pipeline
     - ``fill sent while the fill buffer is full``
   * - Results leave in arrival order, from the slice asked for, status 1
       exactly for bad sizes
     - pipeline
     - ``out of arrival order``, ``taken from another slice``,
       ``without status 1``
   * - Deadlock
     - both
     - ``deadlock``

Deadlock is rumur's check for a state from which every rule leads back to
the same state. To make it mean something, each model has a bounded budget
per round (requests, commands, resets). A rule starts a new round only when
the model is quiescent, with nothing outstanding anywhere. A model that hangs
somewhere therefore runs out of budget and stops, and rumur reports the
state. A model that is fine always has a rule that moves: the next request,
command or round.

Protocol model
--------------

The protocol model contains the following parts. Every rule is one event,
and the parts move in any order unless stated.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Contents
   * - Software
     - Changes one slice of the table and writes ``INVALIDATE`` (group or
       ``ALL``), or writes a new ``TABLE_BASE``. Retries after every
       ``PSLVERR``, then reads ``STATUS`` until ``DONE`` is 1. After a core
       reset it writes ``TABLE_BASE`` again at once. After an APB reset it
       writes a command again if it had not yet read ``DONE`` for it.
   * - APB side
     - Request, command registers held while the request is high, ``DONE``,
       two-flop synchronizers for acknowledge and busy (busy resets to 1).
       One rule per pclk edge. A transfer that has an effect holds off the
       next one for an edge (setup and access phase).
   * - Core
     - Two-flop request synchronizer, copy of the command and of the base,
       busy, broadcast to the banks, collection of ``inv_done``,
       acknowledge, end of the handshake when the request is seen low.
   * - Bank 0
     - The slice under test: cache line (valid, base and version), one PMT
       entry (free, allocated, issued; refetch flag), its waiters, fill
       buffer with credit. Carries out commands: flags an issued entry,
       clears the line, pulses ``inv_done``.
   * - Bank 1
     - Carries out commands and pulses ``inv_done``. It holds no slice of
       the group being invalidated.
   * - Read path
     - Miss with the core's base at the time of the miss, AXI slave that
       reads the table when it accepts the read and answers ``OKAY`` or an
       error, R register, fill sent to the bank only with a fill credit.
   * - Resets
     - ``rst_n`` alone and ``presetn`` alone are rules that fire at any time
       and hold for any time. ``rst_n`` clears the core, the banks, the read
       path and the AXI slave's reads.

Lookups, fills and commands are single events here. Their timing inside a
bank is the pipeline model's job.

Both synchronizers on the APB side sample on the same pclk edge. A change
of the core's level can be seen one edge late (metastability), and the
acknowledge and busy copies are allowed to resolve differently on that edge.

The core runs at 1.111 GHz and the APB side at 200 MHz. The model uses this
one way: a pclk edge can only fire once the core has seen the current
request level and reacted to it (two or three clk cycles against 5.5). The
first edge after ``rst_n`` is released is excepted, because the release can
come just before it. The mutant ``CORE_FASTER_THAN_APB = 0`` drops this
bound and fails, so the handshake depends on it.

Sizes: one slice in two bases, one PMT entry, at most three requests, two
table changes, one ``rst_n`` and one ``presetn`` per round.

The resolver's R pin register and 3-entry R queue are one beat slot here.
With one read in flight, their depth changes no order of events.

Left out: more than one read in flight per bank (so the fill credit of this
model cannot be exceeded), other banks' beats blocking the R channel, the
AR chains and their credits, the request and result paths of the top, the
64-cycle credit start after reset, and ways and LRU (all in the pipeline
model or the testbench).

Bank pipeline model
-------------------

The pipeline model has one rule, the clock, in which everything that the
bank does in one cycle happens, each part working from the registers as
they were at the start of the cycle. The inputs of the cycle are chosen
freely: a request or none, a command or none, the memory's answer to any one
outstanding read (``OKAY`` or error) or none, and a returned miss credit or
none.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Contents
   * - Input queue head
     - One request, refilled by the top in the cycle it leaves.
   * - Stage 1
     - Reads the tag and slice memories (the model keeps the matching way
       and its version), allocates the next reorder slot.
   * - Stage 2
     - Compares with the valid bits of this cycle, selects the member,
       searches the PMT (including an entry in its fill cycle) and either
       joins its waiter list or allocates an entry. Bad sizes skip both.
   * - Stage 3
     - Writes a hit or a bad-size result into the reorder slot.
   * - Cache
     - One set, two ways, valid bits, LRU bit. A fill writes the invalid
       way (way 0 first) or the LRU way, and becomes most recently used.
   * - PMT
     - Two entries: free, allocated, issued, filled, with refetch flag,
       error flag, and head and tail of the waiter list.
   * - Reorder queue
     - Three slots with done bit, result and the next pointer of the waiter
       list. The head leaves when done.
   * - Fill
     - One buffer with its credit to the top. A fill is installed as soon as
       it is buffered, no drain is running and no command is being carried
       out. A response for a flagged entry is discarded (before any error),
       one for an entry that is not issued is dropped.
   * - Drain
     - Starts two cycles after the fill cycle and writes one waiter per
       cycle. The entry is freed with its last waiter.
   * - Command
     - Waits until stages 1 to 3 and any drain are empty, flags issued
       entries of the group, walks the set, pulses ``inv_done``. Fills are
       held for the whole command.
   * - Around the bank
     - One miss credit, returned in any later cycle. A read takes the table
       when it is issued, which is the earliest and so the most stale point.
       The top's R register delivers a fill when the bank has a credit.

Sizes: three slices in the set (slices 0 and 1 of group 0, slice 2 of group
1), two PMT entries, three reorder slots, four requests (bad sizes included)
and one command per round. The command is an invalidate of group 0 or of all
groups, which also stands for a base change. Versions are one bit. At each
new round they are renamed so that the table holds 0, which keeps only
whether a cached copy matches the table.

Within one group, bank and set fix the slice (bank gives ``slice[2:0]``,
the set ``slice[6:3]``), so two slices of one group never share a set. The
model puts slices 0 and 1 of group 0 in one set anyway. That is more than
the hardware can do, which is harmless for a safety check. The test
scenarios use keys that do share a set, such as (group 0x0000, slice 0),
(0x0808, 0) and (0x1010, 0) in bank 0, set 0.

Left out, to keep the run under five minutes: result credits (results leave
as soon as they are done, and the reorder queue still fills up behind
misses), a deeper input queue, invalidates of group 1, more sets (the walk
is one cycle), member offsets (each slot keeps its own, so the model uses
one member per slice), and resets (in the protocol model).

Results
-------

Runs on four threads of this machine, rumur 2025.02.02:

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 14 26

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``protocol.m``
     - 6,880,768
     - 56,165,848
     - 26 s
     - no error
   * - ``bank_pipeline.m``
     - 13,291,848
     - 52,166,388
     - 168 s
     - no error

The whole target, with the 23 mutants, took 10 min 55 s. Both models pass
with the change to the core's reset described in the next section. Without
it, the protocol model fails.

Core reset during a command's acknowledge
-----------------------------------------

This is a fault in the handshake as first decided, in which the core's busy
level is cleared by its reset like every other register. The shortest
counterexample, by pclk edges:

1. The core carries out an ``INVALIDATE`` and raises its acknowledge. Edge
   1 samples it into the APB side's first acknowledge flop.
2. ``rst_n`` alone is asserted just after edge 1. The core's acknowledge and
   busy fall to 0. Edge 2 samples busy as 0.
3. ``rst_n`` is released a few clk cycles before edge 3. The request is
   still high, so the core copies the invalidate again and raises busy,
   which the interface requires ("copied again once the core leaves reset").
4. At edge 3 the APB side sees the acknowledge from step 1, drops its
   request and sets ``DONE``.
5. Software writes ``TABLE_BASE``, as it must after a core reset. At edge 4
   the APB side sees request, acknowledge and busy all low (busy was
   sampled at edge 2, during the reset) and accepts the write.
6. The core, busy with the second copy of the invalidate, sees its request
   fall and rise again. It acknowledges once, and the APB side takes that
   acknowledge for ``TABLE_BASE``. ``DONE`` reads 1, but the core's base is
   still 0 from its reset, and every miss reads the wrong address.

No metastability is needed, and the window is about two clk cycles wide at
the real clock ratio. The case is ``tests/cases/rst_n_during_command_acknowledge.txt``.

Fix. The core's busy level resets to 1 and stays 1 after the core reset
until the core has looked at its request: it waits two cycles for its
request synchronizer, then copies the command if the request is high or
drops busy if it is low. The APB side then sees busy high from the reset on
and refuses every command write until the core has settled, and the second
copy's acknowledge can only end the handshake it belongs to. In the model
this is ``CORE_BUSY_IN_RESET = 1`` (state ``RESUME`` of the core). With it
both models pass. With the handshake as first decided, ``make model``
requires the model to find the fault, once through the core's own check and
once, with that check off, through the APB side's acknowledge check.

Decisions the modelling forced
------------------------------

Writing the models needed an answer wherever the design left a choice. These
are the answers the models were checked with.

* **Refetch wins over an error.** A response for a flagged entry is
  discarded, error or not. If the error won, a request sent after the
  acknowledge would get status 2 from a read of the old table (mutant
  ``REFETCH_BEATS_ERROR = 0`` fails in both models).
* **A fill waits for a running drain.** The drain's slice register holds one
  slice, so a buffered fill is installed only when no drain is running or
  due. Installing it earlier starts a second drain over the first (mutant
  ``INSTALL_DURING_DRAIN = 1``). The fill credit is still returned when the
  buffer is free, so the next response can wait in the buffer.
* **A fill never waits for stage 1.** It is installed as soon as it is
  buffered. The request at the queue head is held back in the cycle in which
  ``fill_valid`` arrives (the fill is installed in the next one) and in the
  fill cycle itself. This is the "this cycle or next" of the admission rule.
  A request taken in the cycle the fill arrives reads the memories in the
  fill cycle (mutant ``REQUEST_IN_FILL_CYCLE = 1``).
* **No request until the cycle after the last drain write.** A request taken
  during a drain can reach stage 2 in the drain's last cycle and be appended
  to an entry that is being freed (mutant ``ADMIT_DURING_DRAIN = 1``, after
  an error fill, which installs nothing).
* **Discards and drops use no fill cycle.** They return the fill credit at
  once. Without that credit the R channel stalls for ever (mutant
  ``CREDIT_AFTER_DISCARD = 0``, found as a deadlock).
* **LRU: the fill wins.** A hit in stage 2 and a fill in the same cycle both
  write the LRU bit, and the fill's way becomes most recently used. Either
  choice is correct. The model uses this one.
* **A command arriving in a fill cycle.** The fill is installed in that
  cycle and the command waits for its drain. From the next cycle the
  buffered fill is held.
* **When a fill may be installed during a command.** The design holds every
  fill for the whole command, because the walk needs the tag memory's port.
  The models show this is not needed for correctness: with fills allowed in
  any phase (taking the port from the walk for that cycle), the pipeline
  model still passes (``HOLD_FILL_IN_COMMAND = 0``, 14,686,572 states in
  194 s, run with ``make -f model/model.mk model-variant MODEL=bank_pipeline
  SWITCHES=HOLD_FILL_IN_COMMAND=0``). A
  fill installed before the flags are set is removed by the walk, and any
  later fill is either discarded (its entry was flagged) or was read after
  the table changed. The hold stays because it is simpler.
* **A request in the ``inv_done`` cycle counts as before the acknowledge**,
  and ``STATUS.DONE`` is set only by an acknowledge seen while the request
  is high, so an acknowledge still crossing after ``presetn`` does not set
  it.
* **Reset values.** The APB side's copy of busy resets to 1 (mutant
  ``APB_BUSY_RESET = 0`` fails), the AXI slave's read port is reset with
  ``rst_n`` (mutant ``SLAVE_RESET_WITH_CORE = 0`` finds two reads with one
  ARID), and the core's busy resets to 1 as described above.
* **Clock ratio.** The handshake relies on the core seeing a change of its
  request within one pclk period. At 1.111 GHz against 200 MHz it needs two
  or three of its 5.5 cycles.

Mutants
-------

Each mutant changes one switch in a model, and ``make model`` requires the
model to fail with the error shown. Every check of the two models fails in
at least one of them. Mutants run on one thread, which searches breadth
first, so the counterexample is a shortest one. The table gives the states
explored until the error and the number of steps (rules fired) in the
counterexample. The slowest mutant takes 117 s.

.. list-table::
   :header-rows: 1
   :widths: 36 30 12 22

   * - Switch (design value)
     - Error found
     - States / steps
     - Test case
   * - protocol ``CORE_BUSY_IN_RESET = 0`` (handshake as first decided)
     - request rose again while the core was carrying out a command
     - 87,806 / 20
     - ``rst_n_during_command_acknowledge``
   * - same, with ``CORE_REQUEST_CHECK = 0``
     - acknowledge taken for a command that the core did not carry out
     - 247,140 / 26
     - ``rst_n_during_command_acknowledge``
   * - protocol ``APB_BUSY_RESET = 0``
     - request rose again while the core was carrying out a command
     - 19,900 / 12
     - ``presetn_during_invalidate_walk``
   * - protocol ``REFETCH_BEATS_ERROR = 0``
     - stale member
     - 142,226 / 22
     - ``refetch_flag_and_error_response``
   * - protocol ``FLAG_ISSUED = 0``
     - stale member
     - 117,304 / 22
     - ``read_in_flight_across_invalidate``
   * - protocol ``SLAVE_RESET_WITH_CORE = 0``
     - two reads outstanding with one ARID
     - 5,188 / 8
     - ``rst_n_with_reads_in_flight``
   * - protocol ``ALL_BANKS_DONE = 0``
     - inv_done while the core is not waiting for it
     - 2,559 / 8
     - ``invalidate_group_cached_in_one_bank``
   * - protocol ``DONE_FROM_EVERY_BANK = 0``
     - deadlock
     - 58,587 / 16
     - ``invalidate_group_cached_in_one_bank``
   * - protocol ``CORE_FASTER_THAN_APB = 0``
     - request rose again while the core was carrying out a command
     - 23,272 / 12
     - ``core_clock_slower_than_apb``
   * - pipeline ``DRAIN_GAP = 1`` (2)
     - stage 3 and the drain write the result memory in one cycle
     - 54,803 / 9
     - ``bank_hit_in_stage_3_after_fill``
   * - pipeline ``REQUEST_IN_FILL_CYCLE = 1`` (0)
     - fill and stage 1 share the memory port
     - 30,717 / 8
     - ``bank_request_when_fill_arrives``
   * - pipeline ``ADMIT_DURING_DRAIN = 1`` (0)
     - request joined an entry that is draining
     - 172,425 / 11
     - ``bank_error_fill_then_same_slice``
   * - pipeline ``SEARCH_IN_FILL_CYCLE = 0``
     - at most one live PMT entry per slice
     - 28,673 / 8
     - ``bank_miss_joins_in_fill_cycle``
   * - pipeline ``PMT_GUARD_COUNTS_STAGE_1 = 0``
     - stage 2 found no free PMT entry
     - 10,950 / 6
     - ``bank_three_misses_back_to_back``
   * - pipeline ``REFETCH_BEATS_ERROR = 0``
     - stale member
     - 1,244,599 / 17
     - ``refetch_flag_and_error_response``
   * - pipeline ``FLAG_ISSUED = 0``
     - stale member
     - 1,174,350 / 17
     - ``read_in_flight_across_invalidate``
   * - pipeline ``FILL_CREDIT = 0``
     - fill sent while the fill buffer is full
     - 55,951 / 9
     - ``bank_fill_held_during_command``
   * - pipeline ``INSTALL_DURING_DRAIN = 1`` (0)
     - second drain while one is running
     - 260,176 / 12
     - ``bank_second_fill_during_drain``
   * - pipeline ``CREDIT_AFTER_DISCARD = 0``
     - deadlock
     - 365,650 / 12
     - ``bank_flagged_fill_credit``
   * - pipeline ``HIT_IN_BOTH_WAYS = 0``
     - a slice is valid in at most one way
     - 2,475,051 / 20
     - ``bank_hit_in_way_1``
   * - pipeline ``LEAVE_FROM_HEAD = 0``
     - result left the bank out of arrival order
     - 15,056 / 7
     - ``bank_bad_size_behind_miss``
   * - pipeline ``BAD_SKIPS_LOOKUP = 0``
     - bad-size request without status 1
     - 204,039 / 11
     - ``bank_bad_size_uncached_slice_0``
   * - pipeline ``KEY_COMPARE_FULL = 0``
     - result taken from another slice
     - 236,378 / 12
     - ``bank_same_slice_other_group``

The test cases are in ``tests/cases/`` as plain descriptions of the stimulus
and the expected outcome. The bank-level ones give the cycles of the model's
counterexample at the bank ports. ``core_clock_slower_than_apb`` is the
exception: at the specified clocks it must pass, and it only shows the
clock-ratio assumption when clk is slowed below pclk.

Changes proposed to the specification
-------------------------------------

* Interface specification, "Resets", "``rst_n`` alone": add that
  ``STATUS.BUSY`` reads 1 while the core is in reset and until it has looked
  at the request after the reset, and that a command write in that time gets
  ``PSLVERR``. In the command handshake, the core's busy level resets to 1
  and is dropped after a core reset only once the core has sampled its
  request (two cycles) and found it low.
* Interface specification, "Commands and APB registers", ``STATUS.DONE``:
  set by an acknowledge seen while the request is high.
* Bank fill rules: a buffered fill is installed only when no drain is
  running or due. The queue head is held in the cycle ``fill_valid``
  arrives, in the fill cycle and until the cycle after the last drain write.
  A discarded or dropped response uses no fill cycle and returns the fill
  credit at once.
* Design specification: state that the command handshake relies on clk
  reacting to a change of the request within one pclk period, which the
  1.111 GHz and 200 MHz clocks give with a factor of two to spare.
