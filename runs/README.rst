Runs
====

One row for each layout run that decided something. Placement runs were made
at 4 threads with SS libraries and ideal clocks; the routed runs at 8
threads, repairing at SS and FF, with propagated clocks. All with 5% derates
and 27 ps setup uncertainty. Slack rests on the memories' typical-only views,
so every figure is an estimate. Routed rows give the flow's own figures after
extraction (hold at FF), the overflow of the routing stage's global route,
which comes before detailed routing, and in the DRC column the router's count
at the end of detailed routing and of the ECO. Sign-off's figures are in
brackets where sign-off's slack check or a whole run was made of that layout,
and in the records.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 10 10 16 8 16

   * - Level, commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - bank, ``5a1fda8``
     - placement
     - +10.5
     - 0
     - +27.0
     - 5 tracks (trial)
     - not run
     - 77.98 x 174.96 um, 53.8%
   * - bank, ``1a30d91``
     - placement
     - +3.6
     - 0
     - +30.1
     - not run
     - not run
     - 77.98 x 173.88 um, 54.2%
   * - bank, ``c3a1dbe``
     - placement
     - +5.2
     - 0
     - +27.6
     - not run
     - not run
     - 80.73 x 173.88 um, 54.1%
   * - bank, ``5d2f31c``
     - placement
     - +48.9
     - 0
     - +27.6
     - not run
     - not run
     - 80.73 x 173.88 um, 54.1%
   * - top, ``f8ee776``
     - placement
     - -207.6
     - -6,429.5
     - +17.8
     - 
     - not run
     - 576 x 384 um L, 54%
   * - top, ``5d2f31c``
     - placement
     - +30.9
     - 0
     - +17.2
     - 
     - not run
     - 576 x 384 um L
   * - top, ``5d2f31c``
     - global route
     - +9.7
     - 0
     - +16.3
     - 362 tracks on 358 edges, none short
     - not run
     - 576 x 384 um L
   * - top, ``babcab2``
     - placement
     - +27.0
     - 0
     - +17.3
     - 
     - not run
     - 576 x 384 um L
   * - top, ``babcab2``
     - global route
     - +22.0
     - 0
     - +16.3
     - 409 tracks on 401 edges, none short
     - not run
     - 576 x 384 um L
   * - bank, ``786fe5b``
     - routed, extracted
     - +37.7
     - 0
     - +12.4
     - 1 gcell
     - 0
     - 80.73 x 173.88 um, 56%
   * - bank, ``0a90aef``
     - routed after ECO, extracted
     - +37.8
     - 0
     - +17.3
     - 1 gcell
     - 0
     - 80.73 x 173.88 um, 56%
   * - top, ``4c1536c``
     - routed, extracted
     - +8.3
     - 0
     - +9.7
     - 380 tracks on 252 gcells
     - 0
     - 576 x 384 um L, 54%
   * - top, ``74dd42e``
     - routed after ECO, extracted
     - -0.0 (sign-off +9.4)
     - 0
     - +8.7 (sign-off -2.5)
     - 458 tracks on 427 gcells
     - 0
     - 576 x 384 um L, 54%
   * - top, trial on ``74dd42e``'s route
     - ECO with 25 ps hold margin
     - -1.4
     - -1.4
     - +2.8
     - same route
     - 0
     - not kept
   * - top, trial on ``74dd42e``'s route
     - ECO with clock buffers on 132 early port registers
     - -10.4
     - -12.9
     - +4.0
     - same route
     - 0
     - not kept
   * - bank, ``1bf6ae6``
     - routed after ECO, extracted (LVT clock tree)
     - +38.1 (sign-off +45.1)
     - 0
     - +17.1 (sign-off +16.5)
     - none
     - 0
     - 80.73 x 173.88 um, 56%
   * - top, ``7cc644e``
     - routed after ECO, extracted (R pin registers)
     - +4.5 (sign-off +3.2)
     - 0
     - +27.5 (sign-off +26.6)
     - 654 tracks
     - 0
     - 576 x 384 um L, 54%
   * - top, ``7cc644e`` with hold margins 15 and 10 ps
     - routed after ECO, extracted
     - +9.4 (sign-off +11.6)
     - 0
     - +16.0 (sign-off +15.0)
     - not kept
     - 0
     - 576 x 384 um L, 54%
   * - top, ``1bf6ae6``
     - routed after ECO, extracted (LVT clock tree)
     - +36.9 (sign-off +38.0)
     - 0
     - +15.6 (sign-off +15.0)
     - 443 tracks
     - 0
     - 576 x 384 um L, 54%
   * - top, ``ea8ad18``
     - routed after ECO, extracted (bank 3's port registers above the upper row)
     - -0.1 (sign-off +3.4, whole run)
     - -0.1
     - +15.6 (sign-off +15.1)
     - 307 tracks on 303 gcell edges
     - 0
     - 576 x 384 um L, 54%
   * - top, ``bc99cda``
     - routed after ECO, extracted (ECO setup margin 10 ps)
     - +10.1 (sign-off +14.0, whole run)
     - 0
     - +15.6 (sign-off +15.1)
     - 307 tracks on 303 gcell edges
     - 0
     - 576 x 384 um L, 54%
   * - bank, ``d74a574`` (release run)
     - routed after ECO, extracted
     - +38.1 (sign-off +45.1, whole run)
     - 0
     - +17.1 (sign-off +16.5)
     - none
     - 0
     - 80.73 x 173.88 um, 56%
   * - top, ``d74a574`` (release run)
     - routed after ECO, extracted
     - +10.1 (sign-off +14.0, whole run)
     - 0
     - +15.6 (sign-off +15.1)
     - 307 tracks on 303 gcell edges
     - 0
     - 576 x 384 um L, 54%
   * - top, ``7d07046``, M5 pitch 4.32 um (trial, not taken)
     - routed after ECO, extracted
     - +9.5
     - 0
     - +16.5
     - 124 tracks on 124 gcell edges
     - 0
     - 576 x 384 um L, 54%
   * - top, ``7d07046``, M5 pitch 8.64 um (trial, not taken)
     - routed after ECO, extracted
     - +11.5
     - 0
     - +15.4
     - 85 tracks on 83 gcell edges
     - 0
     - 576 x 384 um L, 54%
   * - bank, ``cb1188a`` (Release 1.1 run; DEF and GDS as ``d74a574``)
     - routed after ECO, extracted
     - +38.1 (sign-off +45.1, whole run)
     - 0
     - +17.1 (sign-off +16.5)
     - none
     - 0
     - 80.73 x 173.88 um, 56%
   * - top, ``cb1188a`` (Release 1.1 run; stack pads on the tracks, M5
       pairs 8.64 um apart in the lower row's area)
     - routed after ECO, extracted
     - +14.0 (sign-off +12.8, whole run)
     - 0
     - +16.0 (sign-off +15.7)
     - 18 tracks on 17 gcell edges
     - 0
     - 576 x 384 um L, 54%
   * - bank, ``596e260`` (Release 1.2 run; 20 spare clusters)
     - routed after ECO, extracted
     - +53.4 (sign-off +59.7, whole run)
     - 0
     - +17.3 (sign-off +16.4)
     - none
     - 0
     - 80.73 x 173.88 um, 56%
   * - top, ``596e260`` (Release 1.2 run; 25 spare clusters, M5 pairs
       4.32 um apart in the south strip on alternate rails, pins held at
       Release 1.1's places)
     - routed after ECO, extracted
     - +9.1 (sign-off +11.3, whole run)
     - 0
     - +15.8 (sign-off +14.7)
     - 16 tracks on 16 gcell edges
     - 0
     - 576 x 384 um L, 54%
   * - top, ``406e560`` (Release 1.2.1 run; metal-only change of Release
       1.2's routed top, 13 spares used, 24 nets rerouted)
     - change routed, extracted
     - +9.1 (sign-off +13.6, whole run)
     - 0
     - +15.8 (sign-off +14.7)
     - not run again (Release 1.2's 16 tracks stand)
     - 0
     - 576 x 384 um L, 54%

Records:

* *Bank: first synthesis and placement*
* *Top: first placements and global route*
* *Bank: first clock tree, routing and sign-off*
* *Top: first clock tree, routing and sign-off*
* *Closure of both levels*
* *Release 1.0 run*
* *Release 1.1 run*
* *Release 1.2 run*
* *Release 1.2.1 run*
* *Scan-enable timing run* (sign-off again of Release 1.2.1's unchanged
  layouts with ``scan_en`` timed in the shift mode; no layout run, so no
  row above)

The trials of the fifth and sixth attempts against the top's overflow (grid,
placement and spare-cell variants judged at the routing stage's global
route) are listed in *Closure of both levels*, not here.

The top's utilization counts its own cells and the eight banks over the
L-shaped core. Trial runs of the top made from scratch scripts before the
make flow existed are described in the top's record and not listed here.
