Top: first clock tree, routing and sign-off
===========================================

The top went from synthesis through the clock tree, routing, extraction, GDS
and its timing views with ``make top-final top-views`` at 8 threads, on the
routed bank's abstract and its SS, TT and FF views (*Bank: first clock tree,
routing and sign-off*). The 10% derate that the banks carried while their
view was SS-only is gone. A first whole sign-off run failed on four items,
mended since; it was stopped during DRC, which samples 453 windows of the top
and would have run for about three more hours. A second whole run on the
layout that make builds now followed. Every slack rests on the memories'
typical-only views, so it is an estimate.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area, utilization
   * - placement
     - +31.7
     - +21.4
     - 117,559 um2, 54%
   * - clock tree
     - +10.9
     - +20.0
     - 118,068 um2, 54%
   * - global route, repaired
     - +0.3
     - +13.3
     - 118,706 um2, 54%
   * - final, extracted, top alone
     - +8.3
     - +9.7
     - 118,706 um2, 54%

Utilization counts the top's cells and the eight banks over the L-shaped
core. Global routing left 380 tracks of overflow on 252 gcells, all in the
middle channel where it meets the hub, and detailed routing ended with zero
violations. The congestion picture (``make top-congestion-picture``) and the
picture of the routed top (``make top-picture-final``) in ``runs/`` are of
the second layout below.

The clock tree has 9,105 sinks, the eight banks' clock pins among them. It
counts each bank's insertion from the view (about 265 ps at SS) and so brings
the top's registers to 505 to 543 ps at SS, while the banks' pins are reached
at 218 to 290 ps. The flat skew script, with all eight bank netlists and their
parasitics, reads the arrival at all 48,049 core registers: 481.7 to 555.0 ps
at SS, a spread of 73.3 ps against the limit of 100 ps (37.8 ps among the
top's registers, 22.9 ps inside each bank). Banks 4 and 5 are clocked about
50 ps before banks 6 and 7, because the strip's trunk reaches them first.

Failures on the way
-------------------

* Flat timing of both routed levels missed hold at FF by 5.3 ps on lane
  inputs, which read 6 to 9 ps worse flat than with the top alone. The top's
  hold margins went to 20 ps at the tree and 30 ps on the global routes, and
  flat hold at FF became +0.75 ps.
* The rule report found 7 clock wires on M4 in the south strip, on trunk
  nets that the router had taken off the clock layers. The hook that names
  every clock net that drives a clock cell (see the bank's record) cleared
  them.

Sign-off, first run
-------------------

At commit ``ce54816`` with the testbench changes of ``0f3def8`` in the
working tree, on the layout of the table above. It was stopped after 55
minutes, with DRC at 96 of its 453 windows::

    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready[0]
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.000766 ns (at least 0), req_hash[57] to g_lane[1].u_input.lane_hash[9]$_DFF_P_/D;
                 1 of 20050 endpoints miss, by 0.000766 ns in all
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3: %Error: ecmp_bank_reorder.v:124:
                 Assertion failed in ecmp_tb.dut.u_u_bank3.u_reorder
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/M7: 1566 ... _00092_ and obstruction: at 168.944 81.488 um ...

Diagnosis and fixes:

* ``res_ready[0]``: setup repair had rebuilt the port's buffer into an OR2
  gate. A new ECO stage on the routed database puts a buffer back on every
  port that is read or driven without one.
* Hold at FF: sign-off's extraction read about 10 ps less hold than the
  flow's on one lane input. The ECO stage repairs hold on the extracted
  layout to 20 ps at the top (15 ps in the bank).
* Gate-level runs: the top's netlist starts from random values, and its reset
  pipeline handed a far bank a one-cycle low before the real reset, which
  armed the bank's RTL assertions on random state. The assertions now arm
  after eight cycles of core reset (three on the APB side), longer than any
  run of random values the pipelines can hold.
* M7 spacing: each group of four reserved tracks was one obstruction, which
  sign-off's rules read as wide metal, so the wires on the tracks beside it
  broke the wide-metal spacing. The router took the obstruction as
  minimum-width and saw none. Each reserved track now has an obstruction of
  its own, and a trial route of the top with them ended with zero violations
  and the same global-route slack.

Second layout
-------------

The layout that make builds at commit ``74dd42e``: the ECO stage (port
buffers back, hold repaired to 20 ps on the extracted layout, then setup to
0 ps), one obstruction a reserved M7 track, and the RTL assertions armed
after eight cycles of reset.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cell area, utilization
   * - placement
     - +43.8
     - +19.7
     - 117,602 um2, 54%
   * - clock tree
     - +6.1
     - +18.2
     - 118,132 um2, 54%
   * - global route, repaired
     - -47.6
     - +4.4
     - 118,876 um2, 54%
   * - ECO, extracted, top alone
     - -0.0
     - +8.7
     - 118,973 um2, 54%

Global routing left 458 tracks of overflow on 427 gcells, again at the
mouth of the middle channel (``runs/ecmp_resolver_congestion.png`` is this
layout's), and the ECO's detailed routing ended with zero violations.

The global route's setup miss sits on ``m_axi_arready`` into the AXI address
register's enable (30 loads), where the tree's hold repair had left a BUFx2
driving the whole net. Hold repair alone on the extracted layout left setup
at -25.5 ps; the setup repair after it resized such cells and closed it.
Raising the ECO's hold margin to 25 ps, or buffering the clock of port
registers that the routed tree clocks early (132 registers on 12 leaf
nets), both tried on the same routed top, ended worse (-1.4 and -10.4 ps of
setup), so neither stands.

The port paths have a narrow window. An input's capture register is timed
against a reference register at the mean clock arrival, about 500 ps deep at
SS, and the 5% derates on both clock paths cost about 50 ps between setup
and hold that no common path gives back. The AXI inputs (495 ps of input
delay) and the lane inputs (405 ps) then have little room for the hold cells
that the FF corner needs.

The project's own checks on this layout (``make layout-targets``,
``make bank-scan-sim top-scan-sim reset-sim``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat setup, SS / FF
     - +3.4 ps / +197.3 ps
   * - flat hold, SS / FF
     - +36.3 ps / **-0.54 ps** (2 endpoints, -0.94 ps in all)
   * - core skew, SS / FF
     - 77.5 ps / 56.9 ps (limit 100 ps)
   * - SLVT share
     - 0% at both levels
   * - bank utilization, placed
     - 54.05%
   * - channels
     - widest 12.000 um (limit 12 um)
   * - rule report
     - 0 violations of each rule at both levels
   * - scan shift, reset
     - every chain flushed at both levels; no control output unknown after
       reset

Sign-off, second run
--------------------

``signoff run signoff/ecmp_resolver.toml -j 14 --record`` at commit
``74dd42e``, after the bank's passing run on the same bank GDS, took
76 minutes, about 50 of them in DRC on 453 of the die's 2,262 windows::

    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 453 of the die's 2262 windows; --seed draws others
            note: 325151 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.002544 ns (at least 0), m_axi_rdata[110] to
                 u_fill_router.u_beat.skid_data[110]$_DFFE_PP_/D; 9 of 20050 endpoints miss, by 0.01372 ns in all
            fail hold/shift/FF: (the same)
    FAIL  levels       0 of 1 items passed
            fail ecmp_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL ecmp_resolver (not signed off): 27 passed; failed: slack, levels

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off's figure
   * - setup, SS
     - +9.4 ps, ``res_ready[1]`` to ``u_merge.g_lane[1].u_lane.out_data[30]``
   * - hold, FF
     - -2.5 ps on 9 AXI read-data inputs (open)
   * - port register skew
     - 21.7 ps from the mean at SS (limit 45 ps), 657 port registers on
       ``clk``; 0.9 ps on ``pclk``
   * - IR drop
     - VDD 0.51%, VSS 0.52% (limit 1%), in the south strip
   * - power, workload at TT
     - 28.7 mW for the top's own cells; the banks add their own
   * - bench goals
     - 3,000 results per 1,000 cycles, hit latency 15 cycles

The levels failure is the flow's own doing, not the layout's: while this run
was going, ``make -n signoff`` was used to look at the new target, and make
ran its single recipe line, which started a run of the bank and emptied the
bank's report folder before it was stopped. The bank's run was made again on
the same GDS, and ``signoff run signoff/ecmp_resolver.toml --only levels``
then gave ``PASS  levels  1 of 1 items passed``. The recipe now has a line a step, so make -n starts no
sign-off run.

Worst setup path at SS, +9.4 ps: ``res_ready[1]`` (405 ps of input delay,
counted from the reference register's 555.7 ps of clock) to
``u_merge.g_lane[1].u_lane.out_data[30]``. Worst hold path at FF, -2.5 ps:
``m_axi_rdata[110]`` through its port buffer and three BUFx2 hold cells
(about 11 ps each at FF) and an AO32 to ``u_fill_router.u_beat.skid_data[110]``,
against a reference register at 271.7 ps. The same inputs are near the
setup limit too: ``m_axi_rdata[42]`` to ``skid_data[42]`` has +12.8 ps at SS,
where one BUFx2 hold cell costs about 40 ps (11 ps at FF). One more hold cell
would break setup, so the fix needs finer delay (a smaller step, or a
shorter clock to the reference) and the sign-off extraction, which reads
these paths about 10 ps worse in hold than the flow's own.
