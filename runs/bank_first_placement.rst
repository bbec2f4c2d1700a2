Bank: first synthesis and placement
===================================

Runs of ``make bank-place`` on the first complete bank RTL, at 4 threads,
with SS libraries (RVT), 5% derates on cells and nets, 10% on the memories
(typical view only), 27 ps setup and 10 ps hold uncertainty and ideal clocks
at 900 ps. Memory timing rests on the memories' typical-only views, so every
slack here is an estimate.

Cell count
----------

The first synthesis counted the cells for each value of ``PMT_ENTRIES``,
before the scan swap and repair.

.. list-table::
   :header-rows: 1

   * - PMT_ENTRIES
     - Cells
     - Registers
     - Area with memories (um2)
   * - 16
     - 15,820
     - 3,837
     - 6,270.7
   * - 32
     - 18,099
     - 4,525
     - 6,693.6
   * - 40
     - 19,586
     - 4,869
     - 6,929.1
   * - 48
     - 21,150
     - 5,213
     - 7,132.7

The first synthesis ran on an earlier build of the bank RTL. With the final
bank RTL the same synthesis counts 18,370 cells at 32 entries (4,525
registers), 19,825 at 40 (4,869) and 21,163 at 48 (5,213). 40 comes nearest
the planned 20,000 cells, so ``PMT_ENTRIES`` is 40.

Failures on the way
-------------------

* The power grid left 218 M4-M5 vias missing on the mirrored slice memories
  (PDN-0110), all at x = 16.63 um, because an M5 strap at the stock offset
  stood astride the memories' east edge. An offset of 1.5 um keeps every strap
  clear, with no warning left.
* check_placement refused 1,465 taps and end caps under the half-density
  bands beside the memory pin edges. The bands now steer global placement only
  and are removed before legalization.
* The placement check caught the two scan-out buffers that the stitcher adds
  with their supplies on no net. A global_connect after stitching fixed it.
* Horizontal chain bands ended chain 1 at the north edge, and the top's
  synthesis then missed 900 ps by 114 ps on ``u_bank0/scan_out[0]``. The
  chains now run up and down four columns and end near the south pins.
* The follow-pin rails of the first and last rows stood 9 nm outside the die
  (GRT-0041), so the core now sits one row inside the die at both ends.

Result
------

The outline was first 77.976 x 174.96 um. It was then cut to
77.976 x 173.88 um (19 rows of interface logic under the slice memories in
place of 23), so that the lower row of banks keeps its 18 um strip under a
192 um tile. With 40 PMT entries it was widened to 80.73 um to hold 54%, and
the place stage then gained a setup repair before legalization.

.. list-table::
   :header-rows: 1

   * - Outline
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Utilization
   * - 77.976 x 174.96 um
     - +10.5 ps
     - 0
     - +27.0 ps
     - 53.8%
   * - 77.976 x 173.88 um
     - +3.6 ps
     - 0
     - +30.1 ps
     - 54.2%
   * - 80.73 x 173.88 um, 40 entries
     - +5.2 ps
     - 0
     - +27.6 ps
     - 54.1%
   * - Same, setup repair in the place stage
     - +48.9 ps
     - 0
     - +27.6 ps
     - 54.1%

The worst path runs from ``u_fill.install_q`` to ``u_cache_state.fill_way``
through 15 cells. A trial global route of M2 to M6 (not part of the flow) used
19.3% of the tracks and left 5 tracks of overflow on M5 where the two slice
memories' pin edges meet, at about (17, 92) um.

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0 and
the scan outputs removed, from a 3-cycle reset. The first attempt, without the
reset named, gave no answer after 8.5 minutes.

Not run: clock tree, routing, hold at the fast corner, sign-off.
