Integration notes
=================

``ecmp_resolver`` is a hard block with an L-shaped outline in a 576 x 384 um
box. It sits beside its ingress pipeline, which sends it up to three lookups
per cycle on the west edge and takes the results back there. On the south edge
it reads the group table through an AXI4 read port from the chip's
external-memory controller, and software reaches its registers over APB. The
ports, registers and their behaviour are defined in *Interface
specification*, and the design in *Design specification*.

Clocks and resets
-----------------

``clk`` is the core clock at 1.111 GHz (0.9 ns) and ``pclk`` the APB clock at
200 MHz (5.0 ns). The two are asynchronous to each other. In the shift mode
both run at 100 MHz. The ``clk`` pin is on the south edge at the east end of
the pin range, near x = 192 um, where the block's clock trunk starts.

``rst_n`` resets the core side and ``presetn`` the APB side. Each can be
asserted alone, with the effects given in *Interface specification*, section
Resets. Outside the block they are wired as follows.

* The request sender (the ingress pipeline's lane logic) is reset with
  ``rst_n``, and it must leave reset in time for the resolver's first
  credits, as *Interface specification*, section Credits, requires. A sender
  still in reset would lose them.
* The external-memory controller's read port is reset with ``rst_n`` as well.
  AXI has one reset for both ends of a channel, and a response to a read sent
  before the reset could otherwise be taken for a new read that reuses its
  ARID.
* ``presetn`` comes from the APB fabric's reset. After ``presetn`` alone the
  core keeps running and keeps its table base.

Port timing
-----------

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's port registers. The chip's clock tree must
therefore balance its own registers on these paths against the resolver's
port registers, whose clock arrival is given in the Liberty view. Minimum
delays are 0 ps. Every input is driven as if by a ``BUFx2_ASAP7_75t_R`` and
every output sees 5 fF. The last column is what the block keeps for itself
after the setup uncertainty (27 ps on ``clk``, 150 ps on ``pclk``).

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
     - Any. Responses to different ARIDs may return in any order.
   * - RRESP
     - Any value other than 0 is an error. The waiting requests get status 2,
       and the resolver reads the slice again only on a later miss. A
       response to a read that an invalidate has flagged is discarded,
       whatever its RRESP, and the slice is read again at once with the same
       ARID.
   * - RLAST
     - Not checked.
   * - RREADY
     - May stay low for a long time, for example while one bank drains a long
       list of waiting requests. The controller must not time out on it.
   * - Other AR signals
     - Not present (no ARLOCK, ARCACHE, ARPROT, ARQOS, ARREGION or ARUSER).
       Tie them at the controller to their defaults.

The table is read at ``{TABLE_BASE[12:0], group, slice, 4'b0000}``, so the
table starts on a 128 MB boundary (address bits [26:0] zero) and each group
owns 2 KB. The memory's latency is expected near 400 ns. A shorter latency
only helps, and a longer one lowers the rate of misses that the pending-miss
tables can overlap.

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

Floorplan, pins and routing
---------------------------

The outline is the 576 x 384 um box less its north-east corner, a
192 x 192 um notch that holds the chip's statistics-counter block. With the
origin at the south-west corner, the outline has these edges.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Edge
     - Extent (um)
     - Pins
   * - West
     - x = 0, y = 0 to 384
     - request and result lanes, within y = 0 to 192, on M4
   * - South
     - y = 0, x = 0 to 576
     - AXI, APB, clocks, resets and scan, within x = 0 to 192, on M5
   * - East
     - x = 576, y = 0 to 192
     - none
   * - Notch, south side
     - y = 192, x = 384 to 576
     - none
   * - Notch, west side
     - x = 384, y = 192 to 384
     - none
   * - North
     - y = 384, x = 0 to 384
     - none

The block uses M1 to M7 for signals. M8 and M9 carry power only. A quarter of
the M7 tracks over the whole outline are left for the chip's own routing, in
groups of 4 adjacent tracks in every 16, starting with the first M7 track at
the west edge (a group every 1.024 um, 563 groups). East of x = 384 um the
groups stop at the notch. The block places nothing on those tracks, and its
abstract leaves them open. The chip may route over the block only there.

Power
-----

The supply pins (VDD and VSS) are on M9, and the chip's bump grid on M8 and M9
connects to them. Inside the block the static IR drop is held to 2% of the
supply per rail, measured from the M9 pins, of which 1% is the top's grid and
1% the banks' (the specification's limits). The drop in the chip's grid above
the pins is not included and must be budgeted by the chip. For the analysis
each 256x128 memory draws 3 mW and each 256x32 or 128x64 memory 1.5 mW, which
is 96 mW for the 48 memories. The logic's power comes from the sustained
workload run of the testbench.

Test
----

The block is full scan with 20 chains. Chains 0 to 15 run through the banks
(two per bank), chains 16 to 18 through the top's ``clk`` registers and chain
19 through its ``pclk`` registers. No chain mixes clocks. ASAP7's scan flop has
only an inverting output, so a chain may invert between ``scan_in`` and
``scan_out``, and the netlist gives each chain's length and order.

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
     - 1
     - 1
     - both at 100 MHz

``test_mode`` opens every clock gate. Only the functional and shift modes are
constrained and timed. Capture at speed is not characterized.

Hand-off views
--------------

``make handoff`` builds the views from the routed databases of both levels
and gathers them in ``build/handoff``, one folder a level, with the
Liberty views of the bank and the top at SS, TT and FF. The
tool that runs each step is listed in the README of the ``tools`` directory.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - The merged layout of ``ecmp_resolver`` with the eight banks.
   * - LEF
     - The abstract of ``ecmp_resolver``: outline, pins, supply pins, and
       obstructions over every layer that the top uses. The reserved M7
       groups are not yet cut out of the M7 obstruction, so the chip's
       router must take them from the outline's track pattern for now.
   * - Liberty
     - The timing model of ``ecmp_resolver`` at the slow, typical and fast
       corners, with the clock arrival at the port registers.
   * - Netlist
     - Verilog of ``ecmp_resolver`` and ``ecmp_bank`` after routing, scan
       chains included.
   * - SPEF
     - The extracted parasitics of each level.
   * - SDC
     - The constraints of the routed level as the flow last read them, and
       the functional and shift constraints from ``constraints/``.

The signed-off databases of both levels and the report on the three
manufacturability rules go with the views. The README states whether the
block has passed sign-off, and lists what is still open if it has not.
