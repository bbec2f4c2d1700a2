Design review
=============

The architecture plan was reviewed before any design work by reviewers who
had no part in writing it and had only the requirements and the plan. They
worked concrete cases through it step by step (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards) and reported only faults they could show
with a failing case. A second review of the revised plan worked five more
cases, and the changes to the architecture that followed were worked through
in the same way.

Critical faults lose or corrupt results or hang the block, major ones do so
only in narrower cases or miss a stated target, and minor ones have a small
effect. Each fault has a testbench run (``+test=NAME``), an RTL assertion
(named by its module) or a layout run that fails on it. The table was first
written before the RTL. Since then the protocol models (*Protocol models*),
the testbench runs, the first synthesis and placement of both levels and the
top's first global route have been run, and the section Found after the RTL
lists the faults they found. The plan of the metal-only change of Release
1.2.1 (*Design specification*, section Change after Release 1.2 (Release
1.2.1)) was worked through with failing cases as well, and the last section
lists its faults, each with the check of the changed top that covers it. The
testbench results are kept in the testbench's own records and are not
repeated here. Layout results are in the run records named in the last
column.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The distributor took the oldest lane head for each bank, so an older
       request could sit behind another lane's blocked head. Cycle 1: lane 0
       X and lane 1 A, both for bank 2. Cycle 2: lane 1 B and lane 2 C, one
       flow, bank 3. X goes and A waits, B sits behind A, and C, the only head
       for bank 3, reaches it before B.
     - critical
     - Requests leave in arrival order and dispatch stops at the first one
       that cannot go. Completed by case 13.
     - ``+test=order``, ``+test=random``
   * - 2
     - The PMT was seen full one request late. With 31 of 32 entries busy,
       stage 2 allocates the last one while stage 1 takes another miss, which
       finds no entry. Its slot is never done and the bank hangs.
     - critical
     - A request enters stage 1 only while the PMT keeps a free entry for it
       after the miss in stage 2, if there is one, has allocated.
     - ``+test=pmt_full``, assertion in ``ecmp_bank_pmt`` that stage 2 never
       allocates without a free entry
   * - 3
     - A hit that read the tags in cycle F-1 and the first waiter drained after
       a fill in cycle F both wrote the result memory, which has one write
       port, in cycle F+1. One result was lost.
     - major
     - No request enters stage 1 from the cycle before the install (the tag
       read that chooses the way) until the drain ends. The last stage 3
       write falls in the install cycle and the first drain write two cycles
       later.
     - ``+test=merge``, ``+test=fill_burst``, assertion in ``ecmp_bank`` of
       one reorder result write per cycle
   * - 4
     - A 15-cycle bound cannot hold for a hit queued behind an older miss of
       its bank, and the workload started with a cold cache.
     - major
     - The bound applies to a hit whose bank holds no older unanswered
       request. The workload warms the cache and measures a window of hits
       only.
     - ``+test=workload`` (longest hit latency)
   * - 5
     - A bad request whose slice 0 misses joined a waiter list and also wrote
       status 1. Its slot was reused, and the later drain wrote a member into
       the new owner's slot.
     - minor
     - A bad request ignores the tags and the PMT.
     - ``+test=bad_size``, on groups whose slice 0 is not cached
   * - 6
     - After ``rst_n`` alone, the response to a read sent before the reset
       arrived with an ARID that a new miss had reused, and installed the
       wrong slice.
     - critical
     - The controller's read port is reset with ``rst_n``, as *Integration
       notes* require. A response for an entry that is not waiting
       for one is dropped.
     - ``+test=core_reset``, with misses outstanding and the memory model
       reset by ``rst_n``
   * - 7
     - ``presetn`` alone reset TABLE_BASE while traffic ran, so later misses
       read from the wrong base, and the 13-bit value changed under the core
       with no handshake.
     - critical
     - A base change is a command through the handshake. The core keeps its
       own copy, reset only by ``rst_n``, and on a change flags issued PMT
       entries for refetch and clears all valid bits.
     - ``+test=apb_reset`` (misses checked against the old base),
       ``+test=commands`` (base change in mid-traffic)
   * - 8
     - ``presetn`` alone during an invalidate walk. The APB side saw request
       and acknowledge low, accepted a new invalidate and took the old
       command's acknowledge for it, so the new group was never walked.
     - critical
     - The core raises busy when it copies a command and holds it until its
       acknowledge falls. The APB side starts a command only with request,
       acknowledge and busy all low, and answers PSLVERR otherwise. Completed
       by case 14.
     - ``+test=apb_reset``, with a reset during a walk and a second
       invalidate right after it
   * - 9
     - The middle channel was centred on half the height, which left 7 um
       (174 to 181 um) under the notch for the 406 signals of the two
       south-east banks.
     - critical
     - Floorplan redrawn. All banks face south, the lower row stands on an
       18 um strip, s = 192 um and the box is 576 x 384 um.
     - *Top: first placements and global route*, overflow and usage per
       channel
   * - 10
     - The channel count left out the result lanes of six banks into a merge
       node and counted M2 tracks under the follow-pin rails. The fallback
       strip had 2 um.
     - major
     - Merge node removed, at most four banks per channel, and counts redone
       on the real M2 grid, then again with the bank ports (*Design
       specification*, section Channels), and again with the port registers
       and relays.
     - *Top: first placements and global route*. A channel above 80% is
       redesigned before detailed routing.
   * - 11
     - The balanced tree's latency was charged against the 405 ps and 495 ps
       output budgets.
     - not a fault as stated
     - Port budgets count from the mean clock arrival at the port registers,
       so insertion delay is not charged. Kept from the case: bank insertion
       near 120 ps, the clock pin at the hub's east side, and port registers
       held near their mean.
     - Clock tree runs of both levels: bank insertion 263 to 277 ps at SS,
       above the 120 ps kept from the case; flat skew 77.5 ps at SS
       (``make skew``); sign-off's clock check passes at both levels
       (*Top: first clock tree, routing and sign-off*)
   * - 12
     - The latency table ended one edge before the transfer (12 shown, 13 by
       its own definition).
     - minor
     - Transfer edge added and merge node removed. The total was 12. The
       port registers of case 22 bring every bank to 15, the bound itself.
     - ``+test=workload``

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 13
     - Lane heads sent in arrival order let a request overtake an older one
       queued behind another lane's head. Bank 0 has no credit. Lane 0
       receives A for bank 0 and then B for bank 1, and lane 1 then receives
       C of B's flow. When bank 0 gets a credit the heads A and C both go, and
       C reaches bank 1 before B.
     - critical
     - One 24-entry request queue in arrival order replaces the lane FIFOs.
       The distributor looks at the three oldest entries (A, B, C). A and B
       go, and C waits because bank 1 already has a request.
     - ``+test=order``, ``+test=random``
   * - 14
     - After ``presetn`` alone, the APB-side synchronizers of acknowledge and
       busy read low while the core still walks the old command. A new
       invalidate starts, the old command's acknowledge ends its handshake,
       and the new one is acknowledged without being carried out.
     - critical
     - The APB-side synchronizer of busy resets to 1, so no command starts
       until the core's real busy level has crossed.
     - ``+test=apb_reset``
   * - 15
     - The resolver returned its initial credits as soon as its reset ended.
       A sending pipeline that left reset after the resolver lost them and
       could never send.
     - critical
     - Credits start a fixed delay after the core's reset (*Interface
       specification*, section Credits), and the sender must be out of reset
       by then, as *Integration notes* require.
     - ``+test=core_reset``, with the sender released late within the delay
   * - 16
     - Nothing held back a second read response for a bank while it drained
       the first, so the second had nowhere to go and its waiters never
       finished.
     - critical
     - One fill buffer per bank with a fill credit. The top starts with one
       credit per bank and holds the R channel while the response at its skid
       head is for a bank without credit.
     - ``+test=fill_burst``
   * - 17
     - An error response to a read marked for refetch had two conflicting
       rules, error (waiters get status 2) and refetch (discard and read
       again).
     - major
     - Refetch wins. Any response for a flagged entry is discarded and the
       slice is read again with the same entry and ARID. Requests that
       arrived after the invalidate may already have joined the entry, and
       must not get an error from the old read.
     - ``+test=axi_error`` with invalidates in flight, ``+test=commands``,
       assertion in ``ecmp_bank_pmt`` of no two live entries with one key

Changes to the architecture
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Change and the cases worked
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 18
     - Single request queue (case 13). A lane holds at most its eight
       credits' worth of requests in its input register, the bucket stages
       and the queue together, so the 24 entries never overflow. Three
       requests for three banks still all leave in one cycle, and the queue
       takes the place of the lane FIFOs in the 3-cycle step of the latency
       table. An entry that cannot go holds up every lane, which arrival
       order requires.
     - none found
     - None needed.
     - ``+test=workload``, ``+test=order``, ``+test=random``
   * - 19
     - Fill credit (case 16). While one bank's buffer is full the R channel
       is held for every bank, so a bank draining a long waiter list (up to
       128 cycles) with a second response already buffered delays responses
       to all banks for that long.
     - none (latency only)
     - No change. AXI lets the master hold RREADY low, and a buffered fill
       waits only for its own bank's fill sequence or command, neither of
       which waits for the R channel, so there is no deadlock. No miss-rate
       target is stated.
     - ``+test=fill_burst``
   * - 20
     - Miss buffers in front of each bank feeding two read request chains. A
       stage gives its own bank priority only in the cycle the token names
       it. With both chains busy, chain 0 is taken every second cycle, and a
       stage that can accept only on odd cycles never sees its token cycle
       (always even), so its bank waits while the banks upstream keep
       missing.
     - minor
     - No change, because the wait is bounded. A bank that cannot send fills
       its PMT and stops taking requests, and the distributor then stops at
       its next request, which stops new misses elsewhere. At 400 ns latency
       three banks of 40 entries send at most 120 reads per 444 cycles
       (0.27 per cycle), well under the 0.5 per cycle a chain gets, so a
       busy chain does not last.
     - ``+test=pmt_full``, ``+test=random``, *Top: first placements and
       global route*

Found after the RTL
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 21
     - Found by the protocol model. ``rst_n`` alone while the acknowledge of
       an invalidate crosses to the APB side. The APB side saw the core's
       busy level at 0 during the reset and then the old acknowledge, so it
       accepted a TABLE_BASE write and took the acknowledge of the re-copied
       invalidate for it. DONE read 1 while the core's base was still 0, and
       misses read from base 0.
     - critical
     - Fixed. The core's busy level resets to 1 and stays high through a core
       reset until the core has looked at its request (*Design
       specification*, section APB and commands). The APB side sets DONE
       only on an acknowledge seen while its request is high.
     - Mutant ``CORE_BUSY_IN_RESET = 0`` of the protocol model (*Protocol
       models*, section Mutants), ``+test=core_reset``, test case
       ``rst_n_during_command_acknowledge``
   * - 22
     - Found by the first top placement with the placed bank's timing view.
       Paths between the hub and the far banks missed the clock: a far
       bank's result valid into the merge, the command group to bank 3, and
       the request buses to the select register beside bank 7 (*Top: first
       placements and global route*, section Far-bank paths).
     - major
     - Fixed. Every signal between the hub and a bank is registered in the
       bank's port beside it. Far banks get a spine stage on results and
       credits and take the request buses and the broadcast word from the
       relays in ports 1 and 4. The merge holds the near banks' results two
       cycles, so an idle hit takes 15 cycles in every bank.
     - *Top: first placements and global route* (setup slack at placement
       and global route), ``+test=workload`` (longest hit latency),
       ``+test=merge``

Change after Release 1.2
------------------------

Rows 23 to 27 are findings 13 to 17 of the review of the change. Row 28 was
found by the spare-cell check of the changed top, on earlier assignments of
the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 29 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 23
     - ``pin_rlast`` is a spare flip-flop that takes its clock from a leaf
       near it. At ``spare_c00``, the cluster nearest the pin, the
       neighbouring registers are the APB block's ``pclk`` registers.
       Clocked from one of them, or from a gated ``clk`` leaf, the flop
       captures RLAST out of step with the rest of the beat, so a good beat
       is taken as an error or an error as good. A leaf far from the mean
       clock arrival also breaks the port budget.
     - critical
     - ``pin_rlast`` is ``spare_c09_dff0``, inside the ungated leaf
       ``clknet_leaf_111_clk``, and the edit takes no leaf with anything but
       buffers and inverters between it and the ``clk`` pin. Its arrival
       must stay within 30 ps of the mean of the ``clk`` registers at SS, TT
       and FF.
     - Sign-off of the changed top: equivalence (clocks item), clocks and
       crossings checks; ``make eco-arrival``
   * - 24
     - ``m_axi_rlast`` was unread, so it had no port buffer. Without a delay
       in front of the new flop, the input's hold at FF failed by 2.6 ps
       with the flow's parasitics.
     - major
     - ``spare_c09_buf2`` is the port buffer. Two inverters
       (``spare_c09_nor2`` and ``spare_c09_nor3``, their other inputs tied
       low so that A passes) form the hold delay.
     - Sign-off of the changed top: electrical and slack checks; RLAST's
       setup at SS and hold at FF in ``make eco-arrival`` and in the record
       of the Release 1.2.1 run
   * - 25
     - Routing the changed nets in the edited database, the router moves
       neighbouring wires and clock trunks to make way, and neither FIXED
       wiring nor ``dont_touch`` stops it. Beside the south strip's mouth,
       where the global route is full, a moved trunk or neighbour changes
       the timing and skew of nets that the change does not touch.
     - major
     - Only the 24 changed nets are routed, in a scratch session where every
       other net is held as special wiring, with a routing blockage on M2 to
       M7 over the mouth (x 190.05 to 206.05 um, y 0 to 18 um). Their wiring
       is spliced into the edited layout, which the router's check and the
       wiring check then read.
     - Sign-off's ``[frozen]`` check (nets rerouted); flat timing and skew
       of the changed top in ``make eco-checks``; the margin table in the
       record of the Release 1.2.1 run
   * - 26
     - The spare flip-flops are plain ``DFFHQNx1`` cells. Used as it stands,
       ``pin_rlast`` is on no chain and can be neither loaded nor observed
       in shift mode, so the block is no longer full scan and the logic
       around it cannot be tested.
     - major
     - The flop joins ``clk`` chain 16 ahead of
       ``g_lane[0].u_bucket.stage1_group[10]`` through a scan mux of spares
       (``spare_c09_aoi22`` with ``spare_c09_inv2`` on ``scan_en``). Its QN
       drives that flop's SI and passes the scan data without inversion, so
       the chain keeps its inversion.
     - ``make eco-scan-sim`` (scan shift of every chain on the changed top);
       the placement check, which takes a plain flop only as a listed spare
       behind a scan mux on a chain, with its failing case; sign-off's
       equivalence with ``scan_en`` and ``test_mode`` held at 0
   * - 27
     - A slave that answers a read with a burst sends RLAST 0 on its first
       beat, which is taken as an error response. Its trailing beats carry
       the same ARID, and if that ARID has been issued again by then (a
       refetch, or a new miss that reuses the entry), a trailing beat is
       taken as the response to the new read.
     - minor
     - None in the design, which asks for one beat per read (ARLEN 0).
       *Interface specification*, section Cache, misses and fills, requires
       exactly one beat with RLAST 1 for each read and states the hazard, as
       for a response that crosses ``rst_n``.
     - ``+test=rlast_error``, ``+test=rlast_refetch`` and
       ``+test=rlast_merged`` on the patched copy (RLAST 0 on the single
       beat with and without an error RRESP, and on an entry flagged for
       refetch), which ``+test=axi_error`` also runs in sign-off's testbench
       check
   * - 28
     - The spares' reach (every register within 60 um of an unused spare of
       each type) holds on the changed top too, and a cluster of the row
       along the south edge (``spare_c00`` to ``spare_c08``) is the only one
       within 60 um of the registers below it. With the port path and the
       ID bits in ``spare_c00`` and the error term in ``spare_c03``, the APB
       register at (31.0, 2.0) um was beyond reach for seven types
       (``BUFx2`` 91.3 um, ``BUFx4`` 91.7 um, ``INVx2`` 90.5 um,
       ``NAND2x1`` 90.3 um, ``NOR2x1`` 91.4 um, ``XNOR2x1`` 93.0 um,
       ``XOR2x1`` 92.0 um). With the ID bits in ``spare_c01`` and the error
       term still in ``spare_c03``, the register at (103.6, 2.6) um was
       beyond reach for ``INVx2`` (64.5 um), ``XNOR2x1`` (66.7 um) and
       ``XOR2x1`` (66.0 um), and the one at (185.8, 3.1) um for ``NOR2x1``
       (61.2 um).
     - major
     - The change takes its cells from ``spare_c09`` and ``spare_c12``,
       clusters with neighbours on every side, and none from the south row.
     - The spare-cell check of the changed top in ``make eco-checks`` (9,454
       registers, each within 60 um of an unused spare of each type in the
       Release 1.2.1 run)
