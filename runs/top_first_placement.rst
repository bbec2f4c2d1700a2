Top: first placements and global route
======================================

Runs of ``make top-place top-global-route`` at 4 threads, with the SS
libraries, 5% derates on cells and nets, 10% on the banks (their timing view
exists at one corner only), 27 ps setup and 10 ps hold uncertainty and ideal
clocks at 900 ps. The banks are abstracts of the placed bank, so the top's
slack leaves out paths inside them, and it rests on the memories'
typical-only views: every figure here is an estimate.

Far-bank paths
--------------

The first placement with a timing view of the placed bank missed by 184 ps on
three kinds of path: bank 7's ``res_valid`` into the merge queue count in the
hub (about 360 um of wire and six logic levels), ``inv_group`` from one
command register to bank 3, and the distributor's request buses to the
register beside bank 7.

The RTL was changed so that every signal between the hub and a bank passes a
register in that bank's port, placed beside the bank. Banks 2, 3, 5, 6 and 7
get a spine stage on their results and credits, and ports 1 and 4 relay the
request buses and the broadcast word along their rows. The near banks hold
results two cycles in the merge, so that every bank answers an idle hit in 15
cycles. That is the specification's limit, with no cycle in hand.

Test-pin paths and setup repair
-------------------------------

With the new RTL the flow's own placement reported WNS -207.6 ps. Every
failing path started at ``scan_en`` or ``test_mode``::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_bank0 (rising edge-triggered flip-flop clocked by clk)
    ...
      -207.6   slack (VIOLATED)

The flow constraints left both pins free for hold repair of the shift paths,
and so also timed their setup at 900 ps across the L, although both are
constants in functional mode and change only while the chains shift at
10 ns, which the shift constraints time. Their setup is now cut in the flow
constraints alone. Without them the worst path was ``res_ready`` into
``u_merge.held[2]`` at -81.7 ps, a placement without any setup repair. The
place stage now repairs setup on placement parasitics before legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - First RTL, stub bank view (trial)
     - -8.0 ps
     - -57 ps
     - +56 ps
   * - First RTL, placed-bank view (trial)
     - -183.7 ps
     - -7,727.6 ps
     - 
   * - Ports registered beside banks, flow constraints as before
     - -207.6 ps
     - -6,429.5 ps
     - +17.8 ps
   * - Test-pin setup cut, no repair (analysis only)
     - -81.7 ps
     - -3,542.6 ps
     - 
   * - Test-pin setup cut, setup repair in the place stage
     - +30.9 ps
     - 0
     - +17.2 ps
   * - Same, at global route
     - +9.7 ps
     - 0
     - +16.3 ps
   * - Middle channel held to 12.0 um (was 12.12 um)
     - +27.0 ps
     - 0
     - +17.3 ps
   * - Same, at global route
     - +22.0 ps
     - 0
     - +16.3 ps

Global route and channels
-------------------------

The upper row first stood at y = 204 um, so with banks of 173.88 um the
middle channel was 12.12 um wide, over the 12 um allowed between partitions.
It is now measured from the lower row's top edge, and the upper row stands at
y = 203.88 um.

The last global route left 409 tracks of overflow on 401 gcell edges, all of
it within the router's 25% reserve, with no edge short of tracks. The worst
spots are in the middle channel in front of bank 2 (x about 214 to 220 um).
Channel use at each cut, against the tracks left after the 25% reserve:

.. list-table::
   :header-rows: 1

   * - Channel
     - Cut (x, um)
     - Routes
     - Usage
   * - South strip
     - 205.0
     - 571
     - 73.2%
   * - South strip
     - 297.6
     - 518
     - 66.4%
   * - South strip
     - 390.2
     - 567
     - 72.7%
   * - South strip
     - 482.8
     - 274
     - 35.1%
   * - Middle channel
     - 105.7
     - 225
     - 43.9%
   * - Middle channel
     - 198.3
     - 289
     - 56.3%
   * - Middle channel
     - 290.9
     - 274
     - 53.1%

The plan counted 61% for the south strip and 76% for the middle channel. The
strip is above its count because the port registers of banks 4 to 7 and the
relay of port 4 stand in it, and the middle channel is below because the
north-west banks are served from the hub directly. Both stay under the 80%
at which a channel is redesigned before detailed routing.

An earlier global route, on the RTL before the port registers, gave 87.8% at
the strip's first cut and 4,629 tracks of overflow. That was the RTL of the
far-bank fix in progress, and it is not the current state.

Not run: clock tree, detailed routing, sign-off timing.
