Closure of both levels
======================

This record covers the changes that took the top from its second whole
sign-off run (``74dd42e``, hold missed at FF) to timing closure, one class of
violation at a time. Trial layouts were built in a separate checkout at the
commit named in each table, at 8 threads, and judged by sign-off's slack,
electrical and clock checks (``--only slack,electrical,clocks``). The full
run that signs the design off is recorded in *Full sign-off run* below.

Port paths of the AXI read channel
----------------------------------

Sign-off at ``74dd42e`` missed hold at FF by 2.5 ps on nine ``m_axi_rdata``
inputs, all into the R skid entry ``u_fill_router.u_beat.skid_data``. The
same inputs had only +12.8 ps of setup at SS. Reading the path at SS showed
where the delay went: the port buffer, an AO32 mux in front of the skid entry
(its load enable), three BUFx2 hold cells of about 40 ps each, and the
register's setup time. The mux sat there because the skid entry loads only
while it is empty, and every hold cell then cost setup on a path that already
carried logic.

The RTL was changed after freeze for this reason. Every R input now loads a
plain register at the pins, with no enable and no mux, and the beats go on
into a 3-entry queue. ``m_axi_rready`` comes from a register that counts the
beat still in the pin register, so a stream still moves one beat a cycle. A
miss takes one cycle more (15 cycles from R beat to result, 14 before; the
testbench's ``miss_latency`` run). The AR side already launched every output
from a register, and ``m_axi_arready`` must reach the AR register's load
enables in the same cycle, because AXI drops or replaces ARVALID on the edge
after the handshake.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Setup at SS
     - Hold at FF
     - Worst hold endpoint
   * - ``74dd42e``, skid entry at the pins (whole run)
     - +9.4 ps
     - -2.5 ps
     - ``u_fill_router.u_beat.skid_data[110]``
   * - ``7cc644e``, pin registers, margins 30/20 ps
     - +3.2 ps
     - +26.6 ps
     - ``g_lane[0].u_bucket.out_payload[18]``
   * - same, top hold margins 15/10 ps
     - +11.6 ps
     - +15.0 ps
     - ``u_port0.word_n[59]``

With the pin registers, hold at the AXI inputs no longer binds. The first
trial then showed the next limit: ``res_ready[2]`` into
``u_merge.g_lane[2].u_lane.out_data[31]`` met setup by 3.2 ps through two
hold cells that the flow's 30 ps (global route) and 20 ps (ECO) hold margins
had placed. Those margins had been set while the flow read hold about 10 ps
better than sign-off (next section). With the correlation mended, 15 and
10 ps leave +15.0 ps of hold at sign-off, and the lane paths gained 8 ps.

Correlation of the flow's timing with sign-off's
-------------------------------------------------

At ``74dd42e`` the flow's final report gave +8.7 ps of hold at FF where
sign-off gave -2.5 ps. The port budgets count from the register nearest the
mean clock arrival (``at_mean_arrival``), and that register is chosen when
the constraints are read. The flow read them when it opened a stage, before
the extracted parasitics, and kept the choice. On the routed top of
``74dd42e`` the hold slack of ``m_axi_rdata[110]`` read:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Session
     - Hold at FF
   * - SS and FF loaded, constraints read before the SPEF (the flow)
     - +9.4 ps
   * - SS and FF loaded, constraints read again after the SPEF
     - +1.4 ps
   * - FF alone, constraints before the SPEF
     - -3.8 ps
   * - FF alone, constraints after the SPEF
     - +0.1 ps
   * - FF alone, constraints after sign-off's own SPEF
     - -3.1 ps
   * - sign-off
     - -2.5 ps

Every stage from the clock tree on now reads the constraints again after its
parasitics change (``read_port_budgets`` and ``read_parasitics`` in the
flow's common procedures), and reads the SPEF for each corner by name. The
final stage also writes the DEF before extraction, which drops the router's
patches. The rest of the gap, about 3 ps, is in the parasitics: the router's
extraction gave a byte-identical SPEF with and without the kit's via
resistances set on the cut layers, which sign-off sets, so it appears to
leave them out. No setting was found that makes it use them, so that gap stays
and is covered by the ECO's 10 ps margin.

LVT clock trees
---------------

The bank's tree had six levels of RVT BUFx12f to BUFx24 and an insertion
delay of 263 to 277 ps at SS, against the plan's 120 ps. At the top the
banks' insertion and the top's own tree added up to about 500 ps at SS, on
which the 5% early and late derates cost the port paths about 50 ps of
window. No tree setting took a level out (cluster size and diameter, buffer
distance, slew and load targets, other buffer lists). LVT buffers did, with
the RTL's clock gates left free to the tree builder, which sizes them up
instead of buffering behind them. LVT cells are barred from every repair.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Bank, routed
     - Levels
     - Insertion SS
     - Insertion FF
     - Spread SS
   * - RVT buffers (present bank before the change)
     - 6
     - 250.5 to 270.9 ps
     - 141.3 to 152.8 ps
     - 20.4 ps
   * - LVT buffers, gates sized by the tree
     - 5
     - 189.9 to 205.4 ps
     - 117.3 to 127.5 ps
     - 15.5 ps

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off checks, commit ``1bf6ae6``
     - Bank
     - Top
   * - Setup at SS, hold at FF
     - +45.1 ps, +16.5 ps
     - +38.0 ps, +15.0 ps
   * - Mean clock arrival at SS, TT, FF
     - 188.4, 143.3, 118.2 ps
     - 376.0, 290.6, 242.4 ps
   * - Clock skew, port skew
     - 13.5 ps, 5.9 ps
     - 48.1 ps, 21.4 ps

The plan's 120 ps is now met at FF and missed at SS by about 70 ps. LVT
buffers leak about ten times what RVT ones do, about 2 uW a bank at TT. Flat
timing of this layout (``make layout-targets``) meets setup by 36.7 ps at SS
and hold by 15.6 ps at FF, with 44.3 ps of core skew at SS. The SLVT share
stays 0%.

Global-route overflow at the mouth of the middle channel
--------------------------------------------------------

The routing stage's global route of the top's second layout overflowed by
458 tracks on 427 gcells, all horizontal, at x 209 to 226 um and y 192 to
196 um: where the hub's wires turn into the 12 um middle channel toward banks
2 and 3. What enters there, counted against what the channel holds:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Tracks in 12 um
     - Free of straps and rails
     - After the 0.25 adjustment
   * - M2
     - 311
     - 274
     - 205
   * - M4
     - 250
     - 250
     - 187
   * - M6
     - 188
     - 164
     - 123

That is 515 horizontal tracks, and about 380 in the gcell columns of the M5
straps, where the via stacks of every rail take capacity. Between 408 and 424
nets crossed the mouth (x 214 to 222 um). M7 is vertical and adds nothing
here. The causes, in order of weight:

* Bank 2's fill data and request pins lie at x 211 to 233 um, exactly over
  the overflow, and every wire to bank 3 also passed there.
* Bank 3's request and result registers sat in the hub, so all their wires
  crossed the mouth.
* Synthesis keeps one copy of each broadcast bus with taps for both banks
  (149 bus nets, no duplicates). Repair splits it into per-bank copies only
  when bank 3's registers are forced toward bank 3.

The fix places bank 3's request registers and its spine stage in the strip
above the upper row, over the gap between banks 1 and 2, and its result
registers over the gap between banks 2 and 3. Their wires then go round
bank 2 as short as through the channel, and about 80 nets leave the mouth.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Overflow in tracks (channel / strips)
     - Trial global route
     - Routing stage
     - After repair
   * - before, 4 threads, new netlist
     - 390 (355 / 35)
     - 549 (475 / 74)
     - 787 (491 / 296)
   * - after, 4 threads
     - 111 (1 / 110)
     - 145 (0 / 145)
     - 137 (3 / 134)
   * - after, the flow at 8 threads (``ea8ad18``)
     -
     - 307
     -

Over three placement seeds the channel's overflow fell from 171 to 583
tracks to 0 to 3. What is left lies in the south strip, at bank 4's fill pins
(x 200 to 235 um) and bank 5's pins (x 315 to 360 um). It grew with the R
queue, whose 700 cells stand just west of the strip's entrance, and it has
no way round like the one above the upper row. Detailed routing then ends
with no violation at both levels (``6_route.drc.rpt`` and ``6_eco.drc.rpt``
empty), but the target of zero overflow before detailed routing is not met
at the top. Tried and dropped: holding the broadcast registers under their
banks' pins (679 to 1,997 tracks, because repair then copies the bus and
scan stitching jumps back across the mouth), and lower global-route
adjustments (the overflow hid, but the tightest area rose to 110% of what
detailed routing can fill). The next step is the bank's pin order: fill data
at its east end and results at its west end, which needs the bank rebuilt and
signed off again. The scan stitching, which orders every row west to east,
adds 13 to 22 nets across the mouth and could alternate direction by row.

Port registers and the derates
------------------------------

The layout of ``ea8ad18`` met setup at sign-off by only 3.4 ps, on
``m_axi_rdata`` into the new pin registers, through eight hold cells. Taking
the middle of early and late arrival, these registers are clocked about 8 ps
before the mean at SS and about 16 ps after it at FF, well inside the 30 ps
of the design goal. The 5% derates on both clock paths then widen the gap to
48 ps at SS (329 ps at the register, early, against 377 ps at the reference,
late) and to 40 ps at FF (240 ps late against 200 ps early), so the path
loses window at both ends. The final hold slack at FF on ``pin_rdata[35]`` is
+68.9 ps, so most of its eight hold cells were placed at earlier stages, where
the gap read larger, and the ECO's setup repair did not take them out again.
The next steps are to clock the ungated port registers nearer the mean at
both corners, and to let the ECO remove hold cells where hold has room. Neither
was tried in this round.

Full sign-off run
-----------------

``make signoff`` ran as one command from a fresh clone of ``ea8ad18`` whose
``build/`` linked to an empty folder under ``/var/cache``, at 8 threads and
``-j 8``, from 06:11 to 08:21 (129 minutes 49 seconds). It built both levels
from their sources to GDS, signed off the bank and then the top with
``--record``, and ran the scan shift and reset simulations, the layout
targets and the abstract check. The top's layout is byte for byte the one of
the trial checkout at the same commit. The clone had no lock folder beside
it, so lock read N/A in both runs; in the working checkout both lock checks
pass at this commit. CI passed from another clean clone of the same commit
beside this run (``.ci/run``, 21 minutes 45 seconds at ``JOBS=4``).

Bank (20 minutes)::

    PASS  slack        36 of 36 items passed, 171 s
    PASS  drc          3 of 3 items passed, 1124 s
    PASS  ir           2 of 2 items passed, 1211 s
    SIGNOFF PASS ecmp_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top (100 minutes, of which DRC 6,005 s on 453 of its 2,262 windows)::

    PASS  slack        36 of 36 items passed, 522 s
    PASS  clocks       16 of 16 items passed, 1273 s
    PASS  routing      6 of 6 items passed, 1748 s
    PASS  drc          3 of 3 items passed, 6005 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ecmp_resolver: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's own checks::

    ecmp_bank: 2 chains, 4869 stages
    SCAN PASS
    ecmp_resolver: 20 chains, 48405 stages
    SCAN PASS
    RESET PASS
    RESET PASS
    FAIL flat_setup: func at ss: WNS -2.73 ps, TNS -45.44 ps
    PASS flat_hold: func at ff: WNS 15.63 ps, TNS 0.00 ps
    PASS core_skew: ss: 48332 registers, min 361.3 ps at u_port2.word_n[107]$_DFF_P_/CLK, max 423.7 ps at u_bank7/u_pmt.g_entry[21].key[14]$_SDFF_PP0_/CLK, spread 62.4 ps (limit 100)
    PASS slvt_whole: whole: 0 of 223432 cells, 0.00%, the limit is 25.0%
    PASS utilization: 54.05% of the core (23193 cells and taps, 6 memories), the target is 54.0% with 1.0 points of tolerance
    PASS channel_width: 8 channels, the widest 12.000 um, the limit is 12.0 um
    PASS reserved_tracks: ecmp_resolver: no violation (563 groups of 4 in every 16 of 9000 M7 tracks; 25311 shapes on M7 checked)
    PASS blocked: ecmp_resolver: 2252 reserved M7 tracks in 563 groups, none within spacing of an obstruction or pin
    make signoff: failed: layout-targets

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bank
     - Top
   * - Setup at SS, hold at FF
     - +45.1 ps, +16.5 ps
     - +3.4 ps, +15.1 ps
   * - Mean clock arrival at SS, TT, FF
     - 188.4, 143.3, 118.2 ps
     - 354.1, 266.7, 218.0 ps
   * - Clock skew, port skew
     - 13.5 ps, 5.9 ps
     - 40.1 ps, 15.9 ps
   * - Static IR drop, VDD and VSS
     - 0.84%, 0.80%
     - 0.62%, 0.52%
   * - Power at TT, workload
     - 44.6 mW
     - 379.6 mW with the eight banks (22.9 mW of its own)
   * - Cells at synthesis
     - 19,596
     - 21,542 of its own, 178,310 with the banks (178,255 in the first version of this record, a wrong sum)
   * - Die area
     - 14,037.3 um2
     - 221,184 um2 (box)

Flat timing through both levels is the one miss. The ten failing endpoints
are the AXI R pin registers of the previous section, and flat timing puts the
reference register 2.7 ps later than sign-off of the top alone does (379.7
against 377.0 ps at SS), because it counts the banks' registers into the
mean. It stands in ``signoff/pending`` with its cause. Not run in this
round: a second DRC sample (``--seed``), the release bars (``--release``),
and ``make handoff`` from the clean checkout. The protocol models
(``make -f model/model.mk model``) passed again in the working checkout, in
11 minutes 37 seconds.

Setup margin of the top's ECO
-----------------------------

Flat timing was the full run's one miss: the AXI R pin registers at -2.73 ps
of setup at SS, against -0.1 ps in the flow's own final report and +3.4 ps in
sign-off of the top alone. The flow, sign-off and flat timing each pick their
own reference register for the port budgets (the flow with both corners
loaded, sign-off one corner a session over the top's own registers, flat
timing over the banks' registers too), and on these paths they spread over
about 6 ps. The hold margin of the ECO already covers that spread on the hold
side. The setup side had none (``eco_setup_margin`` 0), so the ECO left three
endpoints at -0.09 ps and stopped. The top's ECO now has 10 ps of setup
margin. It resized 290 cells, mostly the hold cells on these paths, and
inserted or removed none. The router reported no violation after the ECO, and
the rest of the layout is that of ``ea8ad18``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - ``ea8ad18`` (full run)
     - ``bc99cda``
   * - Flow's final setup at SS, hold at FF
     - -0.1 ps, +15.6 ps
     - +10.1 ps, +15.6 ps
   * - Sign-off setup at SS, hold at FF
     - +3.4 ps, +15.1 ps
     - +14.0 ps, +15.1 ps
   * - Flat timing, setup at SS, hold at FF
     - -2.73 ps, +15.63 ps
     - +7.46 ps, +15.63 ps

On the layout of ``bc99cda`` the layout targets, the abstract check, the
scan shift and the reset simulations pass again (``make layout-targets
abstract-check top-scan-sim reset-sim`` in the trial checkout). The bank is
unchanged from the full run.

The top's whole sign-off run of this layout (commit ``39a98ca``, whose flow
is that of ``bc99cda``; the later commit only moves the chip's abstract out
of the final folder) took 68 minutes at ``-j 12``, DRC 4,096 s of it::

    PASS  slack        36 of 36 items passed, 235 s
    PASS  lvs          7 of 7 items passed, 1204 s
    PASS  routing      6 of 6 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 4096 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ecmp_resolver: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    figures: setup_slack_ns=0.014006 hold_slack_ns=0.015132

Its figures lie within 2% of those recorded from the full run, so the record
check passed without ``--record``. This run and the project's own checks of
the layout are separate runs, not one ``make signoff``, so they do not make
the design signed off by themselves.

Global-route overflow in the south strip: the M5 strap columns
---------------------------------------------------------------

The routing stage's global route of the release layout (``d74a574``) leaves
307 tracks of overflow on 303 gcell edges: 228 on M4, 59 on M2, 16 on M6 and
2 each on M3 and M7, at most 2 tracks an edge, and the router reports free
tracks on every one of those edges. The overflow lies in the south strip under banks 4
and 5 (x 200 to 236 um and 312 to 377 um) and runs over the strip's whole
height, y 1.7 to 18.2 um. The single tightest gcell straddles bank 4's south
edge at y = 18 um, but the edges below it overflow as much, so the bank's
edge is not the cause; the pending list gave that reading before and no
longer does.

``scripts/overflow_columns.py`` reads the router's congestion report and the
power grid's DEF and counts the overflow on horizontal edges against the
gcell columns (0.57 um wide) that hold a strap of the top's M5 grid, which
stands at the platform's pitch of 2.16 um. It stops with an error on a DEF
without M5 straps and on a report entry that it cannot read (both seen on
the floorplan's DEF and on a cut copy of the report). Every such strap joins the M2
rails through a V2 to V4 stack at each rail it crosses, and the stacks' M3
and M4 pads take M4 tracks in that column over the whole strip. A wire along
the strip crosses every column, so the columns with straps set what the
strip can carry. In the release layout, 261 of the 300 tracks of horizontal
overflow in the strip (87%) lie in the 123 of 305 gcell columns (40%) that
hold a strap. The reading, from a build of the top::

    python3 scripts/overflow_columns.py build/ecmp_resolver/reports/6_global_route.congestion.rpt \
        build/ecmp_resolver/3_pdn.def M5 18.5
    horizontal overflow: 300 tracks in 38 gcell columns; 261 tracks (87%) in columns that hold a M5 strap
    from x = 202.92 to 376.77 um, 123 of 305 gcell columns (40%) hold a M5 strap; gcell width 0.57 um

Fourth attempt, judged at the routing stage's global route and carried
through detailed routing and the ECO, in separate checkouts of ``92ce5df``
with this record's flow change (the flow of ``7d07046``), at the flow's 8
threads: the M5 pitch is set
by ``TOP_M5_PITCH`` (empty for 2.16 um, the release), as in ``make top-final
TOP_M5_PITCH=8.64``. With the default the grid's
DEF is byte for byte the release's, and the overflow is the release's. The
IR check ran on the 8.64 um layout in a checkout of its own
(``signoff run signoff/ecmp_resolver.toml --only ir``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - M5 strap pitch
     - 2.16 um (release)
     - 4.32 um
     - 8.64 um
   * - Overflow before detailed routing
     - 307 tracks on 303 edges
     - 124 on 124
     - 85 on 83
   * - of it on M4, M2, M6
     - 228, 59, 16
     - 96, 18, 10
     - 61, 17, 5
   * - M4 capacity counted by the router
     - 1,807,154
     - 1,880,381
     - 1,917,382
   * - Horizontal overflow in strap columns
     - 87% (in 40% of the columns)
     - 72% (20%)
     - 82% (10%)
   * - Flow's final setup at SS, hold at FF
     - +10.1 ps, +15.6 ps
     - +9.5 ps, +16.5 ps
     - +11.5 ps, +15.4 ps
   * - Violations after detailed routing and the ECO
     - 0
     - 0
     - 0
   * - Static IR drop of the top, VDD and VSS (sign-off ``--only ir``)
     - 0.62%, 0.52% (release run)
     - not run
     - 0.72%, 0.80%

The straps are the cause of most of the overflow, but a wider pitch alone
does not remove it: at 8.64 um the rest lies again in the few strap columns,
at bank 5's fill and request pins (x 320 to 350 um) and at bank 4's
south-west corner, and the VSS drop takes 0.80% of its 1% share. The wider
pitch was not taken into the release. It does not reach zero overflow, it
gives away 0.28 points of the IR share, and it would need a new whole
sign-off of the top and a new release run. The next attempt is to feed the
strip's rails without an M4 pad at every rail: M2 to M5 stacks at every
second rail crossing, or M3 straps that reach M6 only at its straps, with
the M5 pitch at 8.64 um; its new vias then need the sign-off DRC and its
drop sign-off's IR check. A first try of stacks at every second rail, made
by deleting the other stacks' vias from the built grid in a scratch
checkout, stopped at the flow's connectivity check of the grid (the deleted
stacks left M3 pads behind, and in the first draw some rails lost every
connection), so it gave no layout and no figure; such a grid is better made
by the grid generator's own connection rules.

Fifth attempt: stack pads on the tracks, and fewer M5 straps in the lower row's area
------------------------------------------------------------------------------------

Reading the grid's vias in the power grid's DEF showed why a strap column
loses so much: each M2 to M5 stack has an M4 pad 24 nm tall, centred on its
rail. The rails stand 0.27 um apart and the M4 tracks 0.048 um apart (at
y = 0.012 + 0.048 k), so seven of every eight pads lie between two tracks,
and a pad blocks every track closer than one pitch: both of its neighbours.
On a track, a pad blocks that track alone. pdngen places the stacks'
intermediate pads on the tracks when the connection names those layers
(``add_pdn_connect -ongrid {M3 M4}``).

Trials, each judged at the routing stage's global route (first route, and the
incremental route after the repair on global routes), in separate checkouts
of ``83f9475`` at the flow's 8 threads, with the bank of that commit:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Top grid and placement
     - Overflow, first route
     - After repair
     - M4 capacity counted
   * - release grid (M5 pairs every 2.16 um, pads centred on the rails)
     - 307 tracks on 303 edges
     - 313 on 305
     - 1,807,154
   * - pads on the tracks, 2.16 um
     - 54 on 54
     - 47 on 47
     - 1,872,221
   * - pads on the tracks, 4.32 um everywhere
     - 42 on 42
     - 25 on 25
     - 1,913,178
   * - pads on the tracks, 8.64 um everywhere
     - 17 on 17
     - 13 on 13
     - 1,933,678
   * - no M5 straps; M3 straps 0.09 um wide every 2.16 um, joined to the
       rails by V2 and to the M6 straps by stacks
     - 60 on 59
     - 51 on 51
     - 1,891,115
   * - pads on the tracks, 2.16 um, and the broadcast registers of banks 4
       to 7 held by regions over the whole strip under their banks
     - 9,047 (the global route gave up)
     - not reached
     - 1,872,221
   * - as above, the regions only 35 x 6.5 um under each bank's fill pins
     - 9 on 9
     - 83 on 83
     - 1,872,221
   * - the same regions, 4.32 um and 8.64 um everywhere
     - 93 on 89; 62 on 59
     - 83 on 82; 66 on 64
     -
   * - pads on the tracks, a soft placement blockage over the strip's
       mouth (x 192 to 210 um), 2.16 um and 8.64 um everywhere
     - 80 on 80; 64 on 64
     - 136 on 136; 55 on 53
     -
   * - pads on the tracks, the grid taken below, and bank 4's request and
       relay registers (185 cells) held in a region 20 um wide just east of
       the mouth (a probe on ``cb1188a``)
     - 1,170 on 1,044
     - 1,212 on 1,062
     - 1,884,853
   * - **taken:** pads on the tracks; over the hub 2.16 um, and in the lower
       row's area (x from 190 um, up to the upper row) only every fourth
       pair, 8.64 um
     - **18 on 17**
     - **20 on 20**
     - 1,884,853

Pads on the tracks take the overflow from 307 to 54 tracks with the grid
otherwise unchanged; fewer pairs take it to 17 or 18. The regions over the
whole strip kept every other cell out of it: the read request buffers of
banks 5 and 6 were pushed into the hub and the middle channel, setup after
placement fell to -713 ps, and the global route failed. The smaller regions,
and the blockage at the mouth, each moved the overflow by tens of tracks
either way: at this level the placement's own scatter is as large as the
effect, so neither was taken. Holding bank 4's request and relay registers
just east of the mouth, so that the hub's request bus would cross it instead
of the registers' outputs, packed 185 cells into the mouth and made the
overflow 1,170 tracks.

The taken grid keeps the hub's straps at 2.16 um; the other pairs are left
out by temporary M5 obstructions, which
pdngen respects and which the grid stage removes once the grid is drawn
(``pdn_finish`` in ``flow/top/pdn.tcl``). Its layout, built by the flow of
``cb1188a``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - Release (``d74a574``)
     - ``cb1188a``
   * - Overflow of the routing stage's global route
     - 307 tracks on 303 edges (M4 228, M2 59, M6 16)
     - 18 on 17 (M4 9, M2 6, M6 3)
   * - After the repair on global routes
     - 313 on 305
     - 20 on 20
   * - of it in gcell columns that hold an M5 strap
     - 87% (40% of the columns)
     - 47% (10% of the columns)
   * - Violations after detailed routing and after the ECO
     - 0, 0
     - 0, 0
   * - Flow's final setup at SS, hold at FF
     - +10.1 ps, +15.6 ps
     - +14.0 ps, +16.0 ps
   * - Top sign-off, setup at SS and hold at FF
     - +14.0 ps, +15.1 ps
     - +12.8 ps, +15.7 ps
   * - Static IR drop of the top, VDD and VSS (sign-off)
     - 0.62%, 0.52%
     - 0.79%, 0.83%
   * - Flat timing, setup at SS and hold at FF
     - +7.46 ps, +15.63 ps
     - +12.40 ps, +15.98 ps
   * - Core skew at SS and FF (limit 100 ps)
     - 62.4 ps, 53.8 ps
     - 72.6 ps, 57.5 ps
   * - Port registers' farthest arrival from the mean (``clk``)
     - 15.9 ps (FF)
     - 25.9 ps (SS)

The sign-off figures are those of the release run of ``cb1188a`` (run
record *Release 1.1 run*: ``make signoff`` from a clean clone, SIGNOFF PASS at
both levels, with the top's DRC on the same 453 windows, 0 violations), and
the first ``--only ir`` run on this layout, in a checkout of its own, read
0.78% and 0.83%. The new drop peaks lie in the thinned area: VDD at a clock buffer in the strip
under bank 4 (228.6, 10.5 um), VSS at a clock leaf buffer in the column
between the hub and bank 4 (199.5, 44.3 um), where the clock trunk splits.
Both stay inside the top's 1% share, with 0.17 points left.

What is left, 18 tracks on 17 edges, lies at bank 4's south-west corner
(x 203.5 to 204.6 um, y 13.7 to 18.2 um, 9 tracks), where every wire of the
strip enters it, at bank 5's fill and miss pins (x 322 to 348 um,
7 tracks), at bank 4's fill pins (1) and in the middle channel (1); at most
2 tracks an edge except one edge of 4 at the corner, whose gcell lies partly
under bank 4. At the corner the strip's demand is
structural. In the taken layout after the ECO, 548 nets cross x = 205.5 um
with a pin in the strip, and tracing each back through buffers and inverters
to the register, bank pin or port that drives it gives 544 distinct signals
(two of them cross more than once): the broadcast word (153, the fill data and command from
the hub or from bank 4's port registers, whichever side they stand on), the
requests of the four banks (43 for bank 4 and 110 for banks 5 to 7, whose
request registers stand west of the line), the banks' results, miss requests
and credits on their way west (105 from the bank pins, 22 from the port
result registers and 32 from the spine stages), bank 4's read request chain
(33) and 46 others. The plan counted about 480 signals for the strip. The
mouth has about 17 um of height for them, beside the local wiring of the
port registers that stand there, so at the 25% reserve it is about full,
and a few tracks more or less follow from where placement puts the port
registers. The target of zero overflow is still missed; detailed routing
ends without a violation.

Sixth attempt: spare cells, and the strip's stacks on every other rail
----------------------------------------------------------------------

The spare-cell stage (specification, section Spare cells) changes the bank's
placement a little (no existing cell moved more than 0.9 um), so its clock
tree and timing views change by a few picoseconds, and the top, which is
synthesized against the bank's routed views, gets a new netlist and a new
placement. With Release 1.1's grid the top's global route then left about
three times the overflow of Release 1.1, with or without the top's own
spares. The trials below were judged at the routing stage's global route
(first route, and the incremental route after the repair on global routes),
each in a checkout of its own at the flow's 8 threads, all with the bank
with its spares.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Top grid and spares
     - Overflow, first route
     - After repair
     - In strap columns
   * - Release 1.1's grid, no spares at the top
     - 61 tracks on 59 edges
     - 57 on 56
     - 65%
   * - Release 1.1's grid, the top's 24 clusters (south-strip clusters
       kept 8 um from the banks' pins)
     - 57 on 56
     - 55 on 55
     - 70%
   * - as above, strip clusters kept 14 um from the pins
     - 56 on 55
     - 48 on 48
     -
   * - every fourth pair in the strip, each joining every other rail of its
       net (each rail fed every 17.28 um)
     - 25 on 24
     - 19 on 19
     - 35%
   * - every fourth pair, each joining every third rail
     - 53 on 51
     - 35 on 35
     - 35%
   * - **taken:** every second pair in the strip (4.32 um), each joining
       every other rail of its net (each rail fed every 8.64 um, as in
       Release 1.1)
     - **22 on 22**
     - **18 on 18**
     - 33%

The trial without spares at the top shows that the top's clusters do not
cause the rise: its overflow is as large, and lies in the same places as
before, at bank 4's south-west corner and at bank 5's pins, 65% of it in the
gcell columns that hold an M5 strap pair (10% of the columns). In such a
column each rail's V2 to V4 stack has an M4 pad, so with a stack at every
rail the column loses about two of the eleven M4 tracks in every 0.54 um of
height. The taken grid halves that in every strap column of the strip, and
keeps the number of stacks on each rail, by standing twice as many pairs
there (4.32 um) and joining each pair to every other rail of its net, the
next pair to the rails between.

The first version, every fourth pair joining every other rail, reached 25
tracks but fed each rail only every 17.28 um, and the top's static drop in
sign-off (``--only ir`` on that layout) rose to 1.367% on VDD and 1.061% on
VSS, over the top's 1% share, at clock buffers in the strip (247.5, 9.5 um
and 369.5, 1.6 um). It was not taken. One stack in three gave no gain over
one in two, at this level's scatter between placements.

The taken grid's layout, with the spares at both levels, in a checkout of
its own (the layout that the release build of Release 1.2 rebuilds): the
routing stage's global route left 22 tracks on 22 edges (M4 13, M2 7, M6 2;
18 on 18 after the repair on global routes, against 18 and 20 in Release
1.1), detailed routing and the ECO ended with no violation, and sign-off's
``--only ir`` read a static drop of 0.634% on VDD and 0.736% on VSS, both at
a clock leaf buffer in the column between the hub and bank 4 (198.4,
41.9 um), against 0.79% and 0.83% in Release 1.1: the strip's rails are fed
as often as before, from twice as many pairs. The overflow that is left lies
as before at bank 4's south-west corner and at bank 5's pins; it is still
4 tracks over Release 1.1's 18 before the repair, and equal to it after.

That layout had moved 476 of the top's 672 signal pins along their edges:
the top placed its pins by placement inside their stretches, and the new
netlist placed differently. The pins are the block's interface, so every
signal pin now stands at its Release 1.1 place, read from a file that
``scripts/pin_places.py`` wrote from the routed top of ``cb1188a``
(``flow/top/pin_places.tcl``). With the pins held, the same grid and the
top's 25 spare clusters, the routing stage's global route of the release
build (``596e260``) left 16 tracks on 16 edges (M2 7, M4 6, M6 3; 26 on 26
after the repair on global routes): 6 tracks at bank 4's south-west corner,
3 in the mouth of the channel between the rows, and 7 in the strip at the
west pins of banks 5 and 6. Detailed routing and the ECO ended with no
violation (run record *Release 1.2 run*).
