Bank: first clock tree, routing and sign-off
============================================

The bank went from its placed database through the clock tree, global and
detailed routing, extraction, GDS and one timing view a corner with
``make bank-final bank-views`` at 8 threads. From the tree on, every stage
repairs at SS and FF together. The whole sign-off runs that followed passed.
Memory timing rests on the memories' typical-only views, so every slack here
is an estimate, sign-off's too.

Stages
------

Slack from the flow's own reports: placement and the tree on placement
parasitics, global route on its estimates, final on the extracted SPEF read
back for both corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Area, utilization
   * - placement
     - +28.8
     - +26.7
     - 7,564 um2, 54%
   * - clock tree
     - +31.9
     - +15.0
     - 7,744 um2, 55%
   * - global route, repaired
     - +25.5
     - +14.3
     - 7,768 um2, 56%
   * - final, extracted
     - +37.7
     - +12.4
     - 7,768 um2, 56%
   * - ECO (hold to 15 ps), extracted
     - +37.8
     - +17.3
     - 7,816 um2, 56%

Detailed routing ended with zero violations, and global routing left one
cell over capacity (``runs/ecmp_bank_congestion.png``, drawn by
``make bank-congestion-picture`` from the repaired global route's report).
``runs/ecmp_bank_route.png`` is the routed bank with its M5 wiring, drawn by
``make bank-picture-final``.

The clock tree has 4,877 sinks, five to six levels of BUFx12f to BUFx24, and
an insertion delay of 263 to 277 ps at SS (13.7 ps of skew), about 125 ps at
FF. The plan held it near 120 ps. With the stock buffer list the tree was
273 to 291 ps deep; with a limit on skew of 30 ps it got deeper still (293 to
305 ps), and a wider leaf fanout gave no gain (272 to 293 ps), so the
stronger buffers stand and the figure is a miss against the plan, not
against a limit. The top's tree balances its registers against it, and the
flat skew check passes (see *Top: first clock tree, routing and sign-off*).

Failures on the way
-------------------

* The clock tree stage first missed setup by 29 ps from ``scan_en`` to a
  clock gate's SE pin. Outside shift mode ``scan_en`` is a constant, so the
  flow's constraints take its setup off (``set_false_path -setup``), as the
  top's already did. Sign-off's modes hold it by case analysis.
* Global routing read the port delays from the ideal clock, because the
  constraints were read before ``clock_tree_built`` was set: -74 ps on
  ``miss_key[17]`` and 2,549 hold buffers on every input. The route and
  final stages now set it before reading the constraints.
* Detailed routing stopped on 992 memory pins with no access point
  (DRT-0073): the memories' M4 pins were half a pitch off the M4 tracks. The
  columns now hang from a top edge on the 48 nm grid.
* Two M4 spacing violations stood where stacked memories abutted. The
  memories now stand ten tracks (0.48 um) apart, and routing ends with zero.
* The final stage's extraction annotated SS alone, and FF hold read
  -18.8 ps. Reading the SPEF back for both corners gave +11.8 ps.
* The rule report found 16 clock wires on M3 and M4 in nets that drive
  clock gates, which the router counts as leaf nets. A hook now gives every
  clock net that drives a clock cell the M5 to M6 range by name, and the
  report shows none.
* Sign-off's gate-level runs failed 24 of 24 on the lane input's credit
  assertion at the first clock edge, before the synchronized reset had
  arrived. The RTL assertions now start at the first reset.

Sign-off
--------

Three whole runs of ``signoff run signoff/ecmp_bank.toml --record`` passed.
The first was made on the layout before the ECO stage existed, at commit
``24c61b7`` with the testbench changes of ``0f3def8`` in the working tree
(setup +48.7 ps at SS, hold +10.7 ps at FF). The second, on the layout that
make builds now (ECO stage included), at commit ``74dd42e``, took
24 minutes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ecmp_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off's figure, second run
   * - setup, SS
     - +44.3 ps, ``inv_valid`` to ``u_command.group[15]``
   * - hold, FF
     - +16.7 ps, a scan path into ``u_cache_state.valid1[113]``
   * - port register skew, SS
     - 10.2 ps from the mean (limit 45 ps), 646 port registers
   * - IR drop
     - VDD 0.84%, VSS 0.80% (limit 1%), at ``u_reorder_tag.u_regfile``
   * - power, workload at TT
     - 44.9 mW
   * - DRC
     - 258 rules of the kit's deck on its sampled windows, no marker beyond
       a stock block's classes

A third run on the same GDS and RTL, made after the bank's report folder had
been emptied by mistake (see the top's record), passed with the same
figures. They are in ``runs/signoff.csv``. Not checked here: antennas (the kit
has no antenna rules), and the memories' insides, which are black boxes with
no layout in GDS and LVS. The ECO stage left the bank's DEF unchanged when it
gained its setup repair (nothing to repair at +37.8 ps), and the GDS is now
written without time stamps, so the second run's GDS is the one that make
builds.

Next
----

The bank's layout is kept. The remaining plan miss is the insertion delay,
which only matters through the top's balance and the flat skew, both checked
in the top's record.
