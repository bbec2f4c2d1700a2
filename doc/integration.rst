Integration notes
=================

``ecmp_resolver`` is a hard block with an L-shaped outline in a 576 x 384 um
box. It sits beside its ingress pipeline, which sends it up to three lookups
per cycle on the west edge and takes the results back there. On the south edge
it reads the group table through an AXI4 read port from the chip's
external-memory controller, and software reaches its registers over APB. The
eight banks (``ecmp_bank``) are hardened separately and placed inside the top,
so the chip sees one block. The ports, registers and their behaviour are
defined in *Interface specification*, and the design in *Design
specification*.

Every figure below names the run it comes from, and all of them are for the
release commit ``596e260`` (Release 1.2), built from a clean checkout in its
release run (run record *Release 1.2 run*). Both levels passed sign-off in
that run's ``make signoff``, with flat timing through both levels and the
project's other checks. Timing figures rest on the memories' typical-only
views and are estimates, as *Design specification*, section Status of the
figures, explains. Release 1.2 adds spare cells to both levels (see Spare
cells and metal-only ECOs) and changes the top's power grid in the south
strip (see Power) against Release 1.1 (``cb1188a``, run record *Release 1.1
run*): the RTL, the floorplans, the pins and the abstracts' pin shapes are the
same (the top's pins are now held at their Release 1.1 places), and both
levels were placed, routed and signed off again.

Release 1.2.1 changes the top in the metal layers alone, on its Release 1.2
routed database, so that a read beat with RLAST 0 is an error response and
ID reads 0xEC3A0002 (see Release 1.2.1). The bank and its views are
Release 1.2's. The figures of the change come from the Release 1.2.1 run,
and every other figure is Release 1.2's, which that run rebuilt byte for
byte.

Release 1.2.1
-------------

The change reconnects 13 of the top's spare cells and reroutes the 24 nets
that they touch (*Design specification*, section Change after Release 1.2
(Release 1.2.1)). Every cell keeps its master and place, and the fill, the
power grid, the pins and the outline are Release 1.2's. Only wires and vias
of M1 to M7 change. For the chip it changes the following.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Release 1.2
     - Release 1.2.1
   * - RLAST
     - not read
     - The slave must drive 1 on every beat. A beat with 0 is an error
       response, as one with RRESP other than 0, so nothing is installed
       and every waiting request gets status 2. A beat for an entry flagged
       for refetch is still discarded.
   * - ID
     - 0xEC3A0001
     - 0xEC3A0002
   * - Scan chains
     - as in section Test
     - Chain 16 is one flop longer (3,127 flops, 48,406 in all) and still
       does not invert.
   * - Spare cells of the top
     - 400, none used
     - 13 used in clusters ``spare_c09`` and ``spare_c12``, 387 left
   * - Top's routed database
     - ``build/ecmp_resolver/final/ecmp_resolver.odb``
     - ``build/ecmp_resolver_eco/final/ecmp_resolver.odb``, the start of the
       next metal-only change
   * - Bank and its views
     - Release 1.2
     - Release 1.2's, unchanged, with its 320 spares unused

RLAST is captured in a new pin register, ``pin_rlast``, a spare flip-flop
on the ungated ``clk`` leaf ``clknet_leaf_111_clk``, behind a spare port
buffer and a hold delay of spare cells. In the trial build, with the flow's
parasitics, it stands 11.8 ps before the mean clock arrival of the top's
``clk`` registers at SS and 7.0 ps at FF, and RLAST keeps 109.8 ps of setup
slack at SS and 19.2 ps of hold slack at FF within the ``m_axi_*`` budgets
(see Port timing). With sign-off's parasitics (``make eco-arrival``, Release
1.2.1 run) it stands 11.1 ps (SS), 7.9 ps (TT) and 6.5 ps (FF) before the
mean, RLAST keeps +113.5 ps of setup at SS and +15.8 ps of hold at FF, the
top's sign-off reads +13.6 ps of setup and +14.7 ps of hold, and the port
registers spread as in Release 1.2 (at most 31.1, 31.0 and 31.5 ps from the
mean).

In the Release 1.2.1 run the flat setup slack at SS is +9.08 ps, against
+5.98 ps in Release 1.2. Every port path moved by the same 3.1 ps: the port
budgets count from the register nearest the mean clock arrival, and the
added ``pin_rlast`` moved the mean and so that pick (*Release 1.2.1 run*).
The paths themselves did not change, so no margin was gained.

Every read is one beat (ARLEN 0), and the controller must return exactly one
beat with RLAST 1 for each read. A slave that sends a burst is not protected
against. Its trailing beats carry the ARID of the beat with RLAST 0, and if
that ARID has been issued again by then, a trailing beat is taken as the
response to the new read (*Interface specification*, section Cache, misses
and fills). Software can read ID to tell whether the block checks RLAST.

The chain lengths of the changed top come from the chain trace of its scan
shift simulation (``make eco-scan-sim``), which traces and shifts every
chain. The new flop enters chain 16 ahead of
``g_lane[0].u_bucket.stage1_group[10]`` and passes the scan data without
inversion.

The changed top's views (routed database, DEF, GDS, netlist, SPEF, Liberty
at SS, TT and FF, and the chip abstract of ``make eco-abstract-check``) are
written from the changed database in the flow's usual steps, and they take
the place of the top's views of Release 1.2 in the hand-off. The changed
top's routed database is the start of the next metal-only change, which
takes its spares from the 387 left.

Clocks
------

``clk`` is the core clock at 1.111 GHz (0.9 ns) and ``pclk`` the APB clock at
200 MHz (5.0 ns). The two are asynchronous to each other. In the shift mode
both run at 100 MHz. Both pins are on the south edge (see Outline and pins),
``clk`` at x = 191.964 um, where the top's clock trunk starts.

The top's ``clk`` pin is the only entry of the core clock. The banks' clock
pins are driven by the top's own tree, which counts each bank's insertion
delay and balances the banks' registers against the top's. The chip's tree
therefore ends at the ``clk`` and ``pclk`` pins and balances nothing inside
the block. Both levels' trees are built from LVT buffers (BUFx12f, BUFx16f and
BUFx24), with the RTL's clock gates sized by the tree builder.

The insertion delay below is the mean clock arrival at a level's registers,
counted from its clock pin with the pin driven like every other input. For
each register the figure is the middle of its early and late arrival, as
sign-off takes it, so the 5% derates cancel. The range gives the earliest and latest
register. The top's figures cover its own registers, and the bank's its
registers without the memories.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level and clock
     - SS
     - TT
     - FF
   * - ``ecmp_resolver``, ``clk``
     - 370.1 ps (348.9 to 401.2)
     - 286.1 ps (268.5 to 317.3)
     - 239.0 ps (221.7 to 270.7)
   * - ``ecmp_resolver``, ``pclk``
     - 67.8 ps (65.5 to 68.3)
     - 49.9 ps (48.9 to 50.5)
     - 39.9 ps (39.4 to 40.6)
   * - ``ecmp_bank``, ``clk``
     - 186.9 ps (178.2 to 199.8)
     - 141.5 ps (133.7 to 151.3)
     - 116.5 ps (108.9 to 124.2)

All figures come from ``make clock-arrival`` on the routed levels of the
release run of ``596e260``, timed with the functional constraints and
sign-off's extracted parasitics of each corner, one corner a session. The
means equal sign-off's clock figures of both levels in that run to 0.1 ps.

The chip's tree must clock its own registers on the lane and AXI paths at the
clock's arrival at the ``clk`` pin plus the mean insertion delay of the
corner, and its APB registers likewise for ``pclk``. Any difference comes out of the port
budgets (see Port timing). The Liberty views give the minimum and maximum
clock-tree delay of each clock pin, with the derates, so a chip timer that
reads them accounts for the insertion delay itself.

The registers on port paths stay close to the mean. In the same sessions the
top's farthest one was 31.1 ps from it on ``clk`` at SS
(``u_fill_router.pin_rdata[4]``, an AXI read-data pin register), 31.0 ps at TT
and 31.5 ps at FF (``u_merge.g_lane[0].u_lane.out_data[10]``, a result lane
register), and 0.5 ps on ``pclk``. The bank's was 7.3 ps (SS), which is
sign-off's port skew for the bank. Sign-off allows 5% of the period (45 ps),
and the design goal is 30 ps, which Release 1.2 misses by up to 1.5 ps at the
top (Release 1.1: 25.9 ps); it is listed in the project's pending items. The
core skew budget of 100 ps across both levels (*Design specification*,
section Clocks) lies wholly inside the block.

Resets and start-up
-------------------

``rst_n`` resets the core side and ``presetn`` the APB side. Both are
asynchronous at the pins and active low. Each meets a two-flop synchronizer in
its own domain, and its clock must run while it is asserted, for at least
4 cycles. The constraints bound each pin to its synchronizer by one period of
its clock (0.9 ns and 5.0 ns) with no hold check, so the chip can drive them
from any register or pad.

The core returns its first credit 64 cycles after its synchronized reset
ends, so the sender counts it on the 68th rising edge of ``clk`` after
``rst_n`` rises at the pin. Each lane then gets its eight credits, one per
cycle. The sender must leave reset within 64 cycles of ``rst_n`` rising at the
pin, or it loses credits (*Interface specification*, section Credits). The
banks leave reset up to three cycles after the hub, which is still before a
request or a command can reach them.

Outside the block the resets are wired as follows.

* The request sender (the ingress pipeline's lane logic) is reset with
  ``rst_n``.
* The external-memory controller's read port is reset with ``rst_n`` as well.
  AXI has one reset for both ends of a channel, and a response to a read sent
  before the reset could otherwise be taken for a new read that reuses its
  ARID.
* ``presetn`` comes from the APB fabric's reset.

Each reset can be asserted alone. *Interface specification*, section Resets,
gives the full rules, and these are the points that software and the
neighbouring blocks see.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The cache, pending misses, every queue and credit and the core's copy
       of TABLE_BASE are cleared. Requests and results in flight are lost,
       and so is what the ports transfer on the first three rising edges of
       ``clk`` after ``rst_n`` falls at the pin (four if the fall meets the
       first). From then on until the reset ends no port transfers anything
       (``req_credit``, ``res_valid``, ``m_axi_arvalid`` and
       ``m_axi_rready`` are 0). STATUS reads BUSY until four cycles after
       the reset, and software writes TABLE_BASE again before traffic
       resumes. A command still waiting on the APB side is carried out from
       the start.
   * - ``presetn`` alone
     - The APB registers return to their reset values and ``apb_pready`` is
       0 during the reset. The core keeps running with its base and finishes
       any command it has copied. TABLE_BASE then reads 0 and STATUS can read
       BUSY for a short time.

Port timing
-----------

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's port registers (see Clocks). Minimum delays are
0 ps. Every input is driven as if by a ``BUFx2_ASAP7_75t_R`` and every output
sees 5 fF. The last column is what the block keeps for itself after the setup
uncertainty (27 ps on ``clk``, 150 ps on ``pclk``).

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 22 22

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Left inside
   * - ``req_*``, ``res_*``
     - ``clk``
     - 405 ps
     - 405 ps
     - 900 - 405 - 27 = 468 ps
   * - ``m_axi_*``
     - ``clk``
     - 495 ps
     - 495 ps
     - 900 - 495 - 27 = 378 ps
   * - ``apb_*``
     - ``pclk``
     - 2.0 ns
     - 2.0 ns
     - 5.0 - 2.0 - 0.15 = 2.85 ns
   * - every port, shift mode
     - both, 10 ns
     - 4.0 ns
     - 4.0 ns
     -

Every input goes straight into a register and every output comes straight
from one, so the lane budgets suit a pipeline placed right against the west
edge, and the AXI budgets a controller across the die.

Request and result lanes
------------------------

The lanes are credit based (*Interface specification*, section Credits). The
sender clears its credit counter with its own reset, waits for the resolver's
credits, and sends one request per cycle on a lane while it holds a credit.
Eight credits per lane cover the credit loop, so a sender that always has a
request can send on every lane in every cycle. The credits stop while the
core is in reset, so nothing can be sent into a resolver that is in reset.

The result lanes are valid/ready, and the receiver may hold ``res_ready`` low
on any lane for any time. Results of one bank come back in arrival order, and
the lane that carries a result is free, so the receiver matches results by tag.
With ``res_ready`` held low the resolver stops taking requests once its queues
are full, which the sender sees as missing credits.

AXI read port
-------------

Only the read channels exist. The resolver uses this subset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Use
   * - Requests
     - Single 16-byte beats, ARLEN 0, ARSIZE 4 (16 bytes), ARBURST 1 (INCR),
       always aligned to 16 bytes.
   * - ARID
     - 9 bits, ``{bank, PMT entry}``. At most one read per ARID is
       outstanding, so up to 8 x 40 = 320 reads can be outstanding with the
       40 PMT entries of a bank. The controller may accept fewer by holding
       ``m_axi_arready`` low.
   * - Response order
     - Any. Responses to different ARIDs may return in any order, and RID
       must equal the ARID of an outstanding read.
   * - RRESP
     - Any value other than 0 is an error. The waiting requests get status 2,
       and the resolver reads the slice again only on a later miss. A
       response to a read that an invalidate has flagged is discarded,
       whatever its RRESP, and the slice is read again at once with the same
       ARID.
   * - RLAST
     - The slave drives 1 on every beat. From Release 1.2.1 a beat with
       RLAST 0 is handled as one with an error RRESP (see RRESP). Release
       1.2 does not read RLAST.
   * - RREADY
     - Driven from a register. Low during a core reset, and low while the
       resolver's R queue is full or about to be full, which can last a long
       time, for example while one bank drains a long list of waiting
       requests. It can also fall for a single cycle while beats flow. The
       controller must hold RVALID and the beat steady while RREADY is low,
       and must not time out on it.
   * - Other AR signals
     - Not present (no ARLOCK, ARCACHE, ARPROT, ARQOS, ARREGION or ARUSER).
       Tie them at the controller to their defaults.

Every R input (``m_axi_rvalid``, ``m_axi_rdata``, ``m_axi_rid`` and
``m_axi_rresp``) is captured in a plain register at the pins, with no logic in
front, and goes on into a 3-entry R queue (*Design specification*, section AXI
read master). ``m_axi_rready`` comes from a register that counts the beat
still in the pin register, so a steady stream moves one beat per cycle. When
the beat at the head of the queue is for a bank whose fill buffer is busy,
the queue fills and RREADY falls until that bank is free again. On the AR side
every output comes from the AR output register, and ``m_axi_arready`` reaches
only that register's load enables.

In Release 1.2.1 ``m_axi_rlast`` is captured as well, in a register with a
port buffer, a hold delay and a scan mux of spare cells in front (see
Release 1.2.1).

A miss reaches the AR channel a fixed number of cycles after its request is
transferred, set by the bank's place on its read request chain. Its result is
transferred 15 cycles after the edge that transfers its R beat, in every bank.
Both counts hold only under the conditions that *Interface specification*,
section Throughput and latency, states for its latency figures. They were
measured by the testbench's miss-latency run
on the RTL of ``ea8ad18``, which is the release's RTL, and sends isolated
misses to every bank. The release run's sign-off bench check read the same
range (14 to 18 cycles to AR, 15 from R beat to result).

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Request to AR, cycles
     - 14
     - 15
     - 17
     - 18
     - 14
     - 16
     - 17
     - 18

The bank of a request is ``(group ^ slice)[2:0]`` (*Interface specification*,
section Lookup). With the memory's latency near 400 ns (444 cycles), a miss
takes about 475 cycles in all.

The table is read at ``{TABLE_BASE[12:0], group, slice, 4'b0000}``, so the
table starts on a 128 MB boundary (address bits [26:0] zero) and each group
owns 2 KB. A shorter memory latency only helps, and a longer one lowers the
rate of misses that the pending-miss tables can overlap.

APB programming
---------------

The registers are listed in *Interface specification*, section Commands and
APB registers. Software programs the block in this order.

1. After ``rst_n`` (alone or together with ``presetn``), write TABLE_BASE with
   address bits [39:27] of the table. This starts a base command.
2. Poll STATUS until BUSY is 0 and DONE is 1.
3. Release the request traffic. Requests sent before DONE reads 1 may see the
   old base, which after a core reset is 0.

To change the members of a group, write the new slices into the table in
memory first, then write INVALIDATE with the group (or with ALL set), and poll
STATUS until DONE is 1. Requests sent after that see the new members. To move
to a new table, write TABLE_BASE again. No idle period is needed for either,
and the block holds requests for a few hundred cycles while it carries the
command out.

A write that returns PSLVERR has changed nothing. It happens when a command is
still in progress, or for a few cycles after a core reset while the core
looks at its request again, so software polls STATUS until BUSY is 0 and
writes again.
After ``presetn`` alone, STATUS can read BUSY for a short time, and TABLE_BASE
reads 0 even though the core still uses the base it had. Software that needs
the read-back value writes TABLE_BASE again, which costs one flush of the
cache.

Outline and pins
----------------

The outline is the 576 x 384 um box less its north-east corner, a
192 x 192 um notch that holds the chip's statistics-counter block. Positions
are given from the south-west corner. The signal pins stand on two edges of
the south-west tile. West-edge pins are M4 shapes of 0.084 x 0.024 um and
south-edge pins M5 shapes of 0.024 x 0.084 um, each at the edge. Spans run
from the first pin's centre to the last one's, as placed in the routed top of
``596e260`` (the same as in Releases 1.0 and 1.1: the pins are now held at
those places).

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Pins
     - Edge
     - Layer
     - Span (um)
   * - Lane 0, requests and results
     - West
     - M4
     - y = 2.028 to 64.620 (results within 55.692 to 62.220)
   * - Lane 1, requests and results
     - West
     - M4
     - y = 64.716 to 127.308 (results within 82.572 to 90.732)
   * - Lane 2, requests and results
     - West
     - M4
     - y = 127.404 to 189.996 (results within 131.820 to 136.620)
   * - APB (``apb_*``), with ``pclk`` and ``presetn``
     - South
     - M5
     - x = 2.028 to 39.948 (``pclk`` at 34.188, ``presetn`` at 35.724)
   * - Scan and test (``scan_in``, ``scan_out``, ``scan_en``,
       ``test_mode``)
     - South
     - M5
     - x = 40.044 to 61.836 (``scan_en`` at 46.476, ``test_mode`` at 55.692,
       ``scan_out`` at 58.572 to 60.396)
   * - ``rst_n``
     - South
     - M5
     - x = 61.932
   * - AXI (``m_axi_*``)
     - South
     - M5
     - x = 62.028 to 185.964 (R channel mostly at 148.908 to 185.964)
   * - ``clk``
     - South
     - M5
     - x = 191.964

Within its third of the edge, each lane's request and result pins are
interleaved. The AXI group starts with the constant AR fields and RLAST
(unread before Release 1.2.1) at its west end. The following edges carry no
signal pin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Extent (um)
   * - West, above the lanes
     - x = 0, y = 190 to 384
   * - South, under the banks
     - y = 0, x = 192 to 576
   * - East
     - x = 576, y = 0 to 192
   * - Notch, south side
     - y = 192, x = 384 to 576
   * - Notch, west side
     - x = 384, y = 192 to 384
   * - North
     - y = 384, x = 0 to 384

Each bank is 80.73 x 173.88 um and has its 276 signal pins on its south
edge, on M5, so the top reaches them from the channel below the bank. Its
other edges carry no pin. The pins are placed near the logic they serve, so
the groups overlap. Their spans in the routed bank of ``596e260`` (the same
as in Releases 1.0 and 1.1) are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bank pins
     - Span (um, from the bank's south-west corner)
   * - Fill (``fill_*``)
     - x = 13.692 to 40.764 (``fill_data`` at 13.692 to 26.076)
   * - Request (``req_*``) and command (``inv_*``)
     - x = 26.172 to 35.772
   * - Miss (``miss_*``)
     - x = 34.524 to 62.556
   * - Result (``res_*``)
     - x = 55.356 to 73.308
   * - ``clk``, ``rst_n``
     - x = 46.044, 35.484
   * - ``scan_en``, ``test_mode``
     - x = 43.932, 34.140
   * - ``scan_in``, ``scan_out``
     - x = 0.732 and 79.836, 72.252 and 72.348

Routing layers and the reserved M7 groups
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 36

   * - Level
     - Signals
     - Clock nets
     - Supply
   * - ``ecmp_bank``
     - M2 to M6 (M1 for pin access)
     - M5 and M6
     - rails on M1 and M2, straps on M5 and M6, pins on M6
   * - ``ecmp_resolver``
     - M2 to M7 (M1 for pin access)
     - M5 to M7
     - rails on M1 and M2, grid on M5 and M6, straps on M7, M8 and M9,
       pins on M9

A quarter of the M7 tracks over the whole outline, banks included, are left
for the chip's own routing. The block places no signal, clock or supply shape
and no via to M7 on them, and the abstract check of the routed top of
``596e260`` finds none there (release run).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reserved M7 groups
     - Value
   * - M7 tracks
     - vertical, 0.064 um pitch, first track at x = 0.016 um, 9,000 tracks
   * - Group
     - 4 adjacent tracks, the first in every 16
   * - Period
     - 16 tracks, 1.024 um
   * - Group k
     - track centres at x = 0.016 + 1.024 k to 0.208 + 1.024 k um
   * - Count
     - 563 groups, 2,252 tracks (25.0%)
   * - Extent
     - the full height west of x = 384 um, y = 0 to 192 um east of it

The chip may route over the block only in these groups. Every other layer
from M1 to M9 is obstructed over the whole L, and the bump layer (Pad) is
left free.

The chip uses the abstract that ``make abstract-check`` writes from the top's
final views (``build/ecmp_resolver/chip/ecmp_resolver_chip.lef``) and then checks against the routed
DEF. It keeps the router's pins and differs from the router's own abstract in
four ways.

* M7 is obstructed only between the groups (x = 0.256 + 1.024 k to
  0.992 + 1.024 k um), in 563 rectangles. Each group is open over 0.288 um,
  its four tracks with one wire spacing beside the outer ones. The
  rectangles carry ``DESIGNRULEWIDTH 0.032``, the width of one wire.
  Without it a router takes them as wide metal, which on M7 needs 0.072 um
  of spacing, and keeps off the outer tracks of every group.
* The obstructions of every other layer are clipped to the L, so nothing
  reaches over the notch.
* The L itself is given on ``OVERLAP`` as the last obstruction. The kit's
  technology LEF leaves that layer out, so the chip's technology LEF must
  declare it (``TYPE OVERLAP``). A reader without it drops the shapes with a
  warning, and since they come last nothing else is lost.
* The bump layer (Pad), on which the top draws nothing, carries no
  obstruction.

Power
-----

The supply pins of the top (VDD and VSS) are its M9 straps, where the chip's
supply comes in. M8 and M9 carry the top's grid alone, and the abstract
obstructs them over the whole L. The bump layer above M9 is left free, so the
chip's bumps can land on the M9 supply pins. The banks' grids meet the top's
through its M7 straps.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Level
     - Layer
     - Straps in the routed layouts of ``596e260``
   * - ``ecmp_resolver``
     - M9
     - supply pins, vertical, 1.6 um wide, 48 VDD and 48 VSS, 12 um apart
       for each net (VSS centres at x = 3.08 + 12 k um, VDD at
       9.08 + 12 k um), running y = 1.071 to 382.869 um west of the notch
       and to 191.0 um east of it
   * - ``ecmp_resolver``
     - M8
     - horizontal, 1.6 um wide, 32 VDD and 32 VSS, 12 um apart for each net
       (VSS centres at y = 3.08 + 12 k um, VDD at 9.08 + 12 k um)
   * - ``ecmp_resolver``
     - M7
     - vertical, 0.544 um wide, 56 VDD and 56 VSS, 10.24 um apart for each
       net, each in the free tracks between two reserved groups
   * - ``ecmp_resolver``
     - M6
     - horizontal, 0.288 um wide, a VDD and a VSS strap every 8.64 um,
       outside the banks
   * - ``ecmp_resolver``
     - M5
     - vertical, 0.12 um wide, a VDD and a VSS strap 0.192 um apart; the
       pairs stand 2.16 um apart west of x = 190 um and north of the upper
       row's south edge (y = 203.88 um), 4.32 um apart in the south strip,
       each pair joined to every other rail of its net, and 8.64 um apart in
       the gaps of the lower row and the middle channel
   * - ``ecmp_bank``
     - M6
     - supply pins, horizontal, 0.288 um wide across the bank, 32 VDD and
       33 VSS, 5.4 um apart for each net

The static IR drop is held to 2% of the supply per rail, measured from the
top's M9 pins, of which 1% belongs to the top's grid and 1% to the banks'.
Sign-off judges each level against its 1%, with ideal supplies at that
level's pins. The drop in the chip's grid above the M9 pins is not included
and must be budgeted by the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Sign-off, release run of ``596e260``
     - Workload power at TT
     - Static IR drop, VDD and VSS
   * - ``ecmp_bank``
     - 44.71 mW, of which the memories 36.74 mW
     - 0.84% (5.86 mV), 0.80% (5.57 mV)
   * - ``ecmp_resolver``, its own logic
     - 23.33 mW
     - 0.87% (6.11 mV), 0.68% (4.73 mV)
   * - ``ecmp_resolver`` with eight banks
     - 381.03 mW
     - as the two rows above, each in its own grid

Power is taken on the testbench's workload run, with the activity of the
final netlist, at TT. A bank's figure includes its six memories. Sign-off
counts each at the power of the kit's placeholder view plus the
specification's allowance (3 mW for each 256x128 memory and 1.5 mW for each
256x32 or 128x64 one), so the memories' share is an estimate. The top's
sign-off counts each bank with the 44.71 mW of the bank's own run, and its
own logic (clock tree included) is the rest. The top's worst drop, on both
rails, lies at a clock buffer in the mouth of the south strip (x = 202.2 um,
y = 14.9 um), where the trunk turns east along the strip. In Release 1.1 the
top's drop was 0.79% (VDD) and 0.83% (VSS), and in Release 1.0, with M5
pairs every 2.16 um, 0.62% and 0.52%.

Test
----

The block is full scan with 20 chains, stitched in the layout flow. Chains
0 to 15 run through the banks (bank ``b`` owns chains ``2b`` and ``2b+1``),
chains 16 to 18 through the top's ``clk`` registers and chain 19 through its
``pclk`` registers. No chain mixes clocks, and none ends on the first stage of
a synchronizer. ASAP7's scan flop has only an inverting output, so a chain
may invert between ``scan_in`` and ``scan_out``. The last flop of each chain
drives its ``scan_out`` through a buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - Chains
     - Clock
     - Length
     - Inverts
   * - 0, 2, ... 14 (first chain of each bank)
     - ``clk``
     - 2,435
     - yes
   * - 1, 3, ... 15 (second chain of each bank)
     - ``clk``
     - 2,434
     - no
   * - 16
     - ``clk``
     - 3,126
     - no
   * - 17 and 18
     - ``clk``
     - 3,127
     - yes
   * - 19
     - ``pclk``
     - 73
     - yes

The lengths come from the chains traced in the routed netlists of
``596e260`` in the release run (48,405 flops in all, the same lengths and
inversions as in Releases 1.0 and 1.1; the spare flip-flops are on no
chain). In Release 1.2.1 one spare flip-flop joins chain 16 (see Release
1.2.1). A shift simulation of those netlists,
with both clocks at 10 ns and ``scan_en`` and ``test_mode`` high, shifted a
pattern through every chain end to end and read no wrong or unknown bit.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 50

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` 1.111 GHz, ``pclk`` 200 MHz
   * - Shift
     - 1 to shift, 0 to capture
     - 1
     - both at 100 MHz

``test_mode`` opens every clock gate. Only the functional and shift modes are
constrained and timed, so capture at speed is not characterized. In the
functional mode the constraints hold ``scan_en`` and ``test_mode`` at 0. In
the shift mode they hold ``test_mode`` at 1 and leave ``scan_en`` free, so
its paths from the pin to the scan enable of every scan flop, the banks'
included, have setup and hold checks at 10 ns, against ``clk`` and, for chain
19, against ``pclk``. ``scan_en`` may switch only while ``test_mode`` is 1,
since the clock gates' test enable (``scan_en | test_mode``) is then 1 and
carries no edge of it.

Spare cells and metal-only ECOs
-------------------------------

Both levels carry spare cells for a functional change after tape-out in the
metal layers alone (*Design specification*, section Spare cells). Until a
change uses them, they have no function and no effect on the ports, the
timing views or the abstracts.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 38

   * - Level
     - Clusters
     - Spares
     - Tie cells
     - Farthest register from a spare of each type (limit)
   * - ``ecmp_bank``
     - 20
     - 320
     - 40
     - 24.4 um (40 um)
   * - ``ecmp_resolver``
     - 25
     - 400
     - 50
     - 47.4 um (60 um)

- Mix of a cluster: ``INVx2``, ``INVx4``, ``BUFx2``, ``BUFx4``,
  ``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``, ``AOI21x1``,
  ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1``, two
  ``DFFHQNx1`` flip-flops, and a ``TIELOx1`` and a ``TIEHIx1``, all RVT.
- Where: a regular pattern of tiles over each level's registers. In the bank
  two columns of ten between the memory columns; at the top over the hub, the
  south strip (in its lower half), the channel between the rows and the strip
  above the upper row, and none in the mouths of the south strip and the
  channel between the rows (x 190 to 206 um). ``make spares`` prints each
  cluster's place.
- How tied: the ``TIELOx1`` of a cluster drives the inputs of its inverters,
  buffers, NAND and NOR gates and both flip-flops' D and CLK pins, its
  ``TIEHIx1`` the inputs of the AOI, OAI, XOR and XNOR gates. Outputs are
  open. No spare is on a clock net or a scan chain, and none toggles.
- Names: cluster ``spare_cNN`` (``NN`` from 00), cells ``spare_cNN_KIND``
  with ``KIND`` one of ``inv2``, ``inv4``, ``buf2``, ``buf4``, ``nand2``,
  ``nand3``, ``nor2``, ``nor3``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``,
  ``xor2``, ``xnor2``, ``dff0``, ``dff1``, ``tielo`` and ``tiehi``, and tie
  nets ``spare_cNN_lo`` and ``spare_cNN_hi``. Every spare is named
  ``spare_*`` and nothing else is.
- Used: none in Release 1.2. Release 1.2.1 uses 13 of the top's spares in
  two clusters and leaves 387, and the banks' spares are untouched (see
  Release 1.2.1). The other rules of this list hold for the unused spares.
  In the Release 1.2.1 run every register of the changed top (9,454) is
  still within 60 um of an unused spare of each type.
- They are in the routed netlist, the DEF, the database and the GDS of the
  hand-off. Sign-off's equivalence and RTL checks pass with them, as their
  outputs reach nothing.

The routed database of each level in the hand-off (``LEVEL.odb``) is the
start of any metal-only ECO on that level: the change reconnects spares and
reroutes wires and vias, and keeps every cell and its place, the fill, the
pins and the outline, as the specification's rules say. The release build
rebuilds that database byte for byte from the committed files at the flow's
pinned thread count, so the start can be made again from the release commit.
From Release 1.2.1 the top's start is the changed top's routed database
(``build/ecmp_resolver_eco/final/ecmp_resolver.odb``), and the bank's is
still Release 1.2's.

Hand-off views
--------------

``make handoff`` builds both levels from their sources, writes their views
and gathers them in ``build/handoff``, one folder a level, from the build
that was signed off. Where a level has no sign-off report yet, it runs the
sign-off command on it first, and it stops if that run fails. The tool that
runs each step is listed in the README of the ``tools`` directory.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - ODB and DEF
     - The routed database of the level (``LEVEL.odb``, written by the
       router named in the README of the ``tools`` directory), the start of
       any metal-only ECO (see Spare cells and metal-only ECOs), and the same
       layout as DEF, which any reader takes with the kit's LEFs.
   * - GDS
     - The layout of the level. The top's is merged with the eight banks'
       and the kit's cells. The memories have no layout in the kit, so their
       cells are empty.
   * - LEF
     - The abstract of the level. For the top it is the chip's abstract that
       ``make abstract-check`` writes and checks (see Routing layers and the
       reserved M7 groups), with the reserved M7 groups open.
   * - Liberty
     - The timing model of the level at the SS, TT and FF corners
       (``LEVEL_ss.lib`` and so on), each written in a session of its own,
       with the clock-tree delay of each clock pin.
   * - Netlist
     - Verilog of the level after routing, scan chains included. The top
       instantiates the banks as ``ecmp_bank``.
   * - SPEF
     - Sign-off's extracted parasitics at each corner
       (``LEVEL_signoff_ss.spef``, ``_tt`` and ``_ff``), which sign-off timed,
       and the flow's own extraction (``LEVEL.spef``), from which the
       Liberty views were written. The three sign-off files of a level are
       the same file: the kit has one set of extraction rules, so sign-off
       extracts once and times every corner on that extraction, and the
       corners differ in their Liberty only.
   * - SDC
     - Stand-alone constraints for each mode and corner in the level's
       folder, and in ``constraints/`` the project's mode constraints
       (``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` with the clock and port
       files that they source) and the constraints of the timing views
       (``LEVEL_view.sdc``). The mode constraints source the sign-off
       command's port-budget procedures from its installed path, so outside
       this project only the stand-alone files can be read.
   * - Rule report
     - ``rules_LEVEL.rpt``: the manufacturability rules of *Design
       specification* (clock layers, padding, reserved tracks) on the
       routed level, from ``make rule-report``.
   * - Sign-off
     - ``signoff/report.json`` (verdict, figures and every check with its
       items) and ``signoff/summary.txt`` (the lines that the sign-off run
       printed) of the level.

Each level's folder holds six constraint files, one for each mode and corner
(for example ``ecmp_resolver_func_ss.sdc``). They source nothing and can be
read as they are with that corner's Liberty views. Their port delays count
from the clock ports. The latency of the register nearest the mean clock
arrival is added to each input delay and taken off each output delay, and an
output's delay also keeps the clock-path credit that the timer gives it
against that register. Read with the routed netlist and the SPEF of the same
folder, they give the worst slacks and the slack at every port of the mode
constraints to 0.1 ps. ``make handoff`` checks this for every file before it
gathers them.

What sign-off does not judge
----------------------------

Both levels passed sign-off in the release run of ``596e260``. Sign-off passes a level
only on what it can check, and these parts are left to the chip.

* The memories' insides. The kit's memories have typical-only timing views
  and no layout, so every slack through them is an estimate (their delays
  carry a 10% derate), DRC and LVS take them as black boxes with their LEF
  pins, and their power is an allowance. The chip must check them with its
  real memories.
* Antennas. The ASAP7 kit has no antenna rules, so the antenna check does
  not apply. The chip must run its own.
* DRC away from the sampled windows. The kit's deck runs on a sample of 10 um
  windows, 36 of the bank's 162 and 453 of the top's 2,262. Each release run
  drew a second sample of each level with another seed (no violation in
  either level; run records *Release 1.0 run*, *Release 1.1 run* and
  *Release 1.2 run*);
  how far the two samples overlap was not counted. Markers in the rules that
  stock blocks break as well are counted but not judged. Those of V1.S.4,
  the spacing of V1 cuts, that stand near a spare cluster lie at the spare
  flip-flops, whose adjacent D and CLK pins are both tied low (*Design
  specification*, section Spare cells).
* LVS at device level. The kit has no LVS deck, so sign-off traces the GDS's
  metal and vias to every pin and extracts no device. The top's run traces
  the banks only to their pins, and the bank's own run checks inside.
* Current density and dynamic IR drop. The IR check is static, and the chip's
  grid above the M9 pins is outside it.
* Glitch power. The workload's activity comes from a simulation without cell
  delays.
