Interface specification
=======================

This page defines what can be seen at the ports of ``ecmp_resolver`` and of
its bank partition ``ecmp_bank``, and the APB registers. It is written so that
a testbench and a reference model can be built from it alone. Where two
requests can meet on one address or resource, the outcome is given, or the
order is stated to be free. The architecture behind it is described in
*Design specification*.

Conventions
-----------

Lane ``i`` of a vector port occupies bits ``[i*w+w-1 : i*w]``, where ``w`` is
the width of one lane. All core-side ports are sampled and driven on the
rising edge of ``clk``, and all APB ports on the rising edge of ``pclk``. A
*transfer* happens on a clock edge where the handshake of the port is
complete. Cycle counts are counted in ``clk`` edges.

Top level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.111 GHz (0.9 ns).
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk`` at the pin. It is
       synchronized inside by two flip-flops and then acts synchronously.
       ``clk`` must run while it is asserted, for at least 4 cycles.
   * - ``pclk``
     - in
     - 1
     - APB clock, 200 MHz (5.0 ns), asynchronous to ``clk``. ``pclk`` may
       stop while no APB access or command is in progress (STATUS.BUSY 0).
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, handled like ``rst_n`` in the ``pclk`` domain.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional operation. In a test it
       is 1 to shift and 0 to capture, and it switches only while
       ``test_mode`` is 1.
   * - ``test_mode``
     - in
     - 1
     - Forces every clock gate open. Held at 0 in functional operation and
       at 1 through a test; it is static and changes only between the two.
   * - ``scan_in[19:0]``
     - in
     - 20
     - Scan chain inputs. Chains 0 to 15 run through the banks (bank ``b``
       owns chains ``2b`` and ``2b+1``), chains 16 to 18 through the top's
       ``clk`` registers and chain 19 through its ``pclk`` registers.
   * - ``scan_out[19:0]``
     - out
     - 20
     - Scan chain outputs, same numbering. Driven low until the chains are
       stitched in the layout flow.

Request lanes
~~~~~~~~~~~~~

Three identical lanes, ``i`` = 0 to 2.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``req_valid[i]``
     - in
     - 1
     - A request is transferred on every edge where it is 1. The sender may
       only assert it while it holds a credit.
   * - ``req_group``
     - in
     - 3 x 16
     - Group ID.
   * - ``req_size``
     - in
     - 3 x 11
     - Group size in buckets. 1 to 1,024 is valid. 0 and 1,025 to 2,047 are
       *bad sizes*.
   * - ``req_hash``
     - in
     - 3 x 32
     - Flow hash. Only bits [31:16] are used, bits [15:0] are ignored.
   * - ``req_tag``
     - in
     - 3 x 16
     - Tag, returned unchanged with the result.
   * - ``req_credit[i]``
     - out
     - 1
     - One credit is returned on every edge where it is 1.

Result lanes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``res_valid[i]``
     - out
     - 1
     - A result is offered. Once asserted it stays asserted with stable
       ``res_data`` until the transfer.
   * - ``res_data``
     - out
     - 3 x 34
     - Result word ``{status[1:0], tag[15:0], member[15:0]}``.
   * - ``res_ready[i]``
     - in
     - 1
     - The receiver takes the result on an edge where ``res_valid`` and
       ``res_ready`` are both 1. ``res_ready`` reaches no output through
       logic, and may be low for any number of cycles.

AXI4 read master
~~~~~~~~~~~~~~~~

Only the read channels exist. Every request is a single 16-byte beat.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axi_arvalid``
     - out
     - 1
     - Read address valid. Stays high with stable fields until
       ``m_axi_arready``.
   * - ``m_axi_arready``
     - in
     - 1
     - Read address ready.
   * - ``m_axi_araddr``
     - out
     - 40
     - ``{TABLE_BASE[12:0], group[15:0], slice[6:0], 4'b0000}``.
   * - ``m_axi_arid``
     - out
     - 9
     - ``{bank[2:0], entry[5:0]}``, the bank and its pending-miss entry.
   * - ``m_axi_arlen``
     - out
     - 8
     - Always 0 (one beat).
   * - ``m_axi_arsize``
     - out
     - 3
     - Always 4 (16 bytes).
   * - ``m_axi_arburst``
     - out
     - 2
     - Always 1 (INCR).
   * - ``m_axi_rvalid``
     - in
     - 1
     - Read data valid.
   * - ``m_axi_rready``
     - out
     - 1
     - Read data ready, driven from a register. Low while the core is in
       reset, and low while the resolver's R queue is full or about to be
       full, for example while the beat at its head waits for a free fill
       buffer in its bank. It can also fall for a single cycle while beats
       flow.
   * - ``m_axi_rdata``
     - in
     - 128
     - The slice, member ``k`` in bits ``[16k+15:16k]``.
   * - ``m_axi_rid``
     - in
     - 9
     - Must equal the ARID of an outstanding request. Responses may return
       in any order.
   * - ``m_axi_rresp``
     - in
     - 2
     - Any value other than 0 (OKAY) marks an error response.
   * - ``m_axi_rlast``
     - in
     - 1
     - Every read is one beat (ARLEN 0), so the slave drives 1 on every
       beat. A beat with 0 is an error response, as one with ``m_axi_rresp``
       other than 0. Release 1.2 and earlier ignore this input.

APB slave
~~~~~~~~~

APB3 (``pready`` and ``pslverr``), in the ``pclk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - Select.
   * - ``apb_penable``
     - in
     - 1
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - Write when 1.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. All 12 bits are decoded.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid in the access phase.
   * - ``apb_pready``
     - out
     - 1
     - 0 while ``presetn`` (as synchronized) holds the APB side in reset,
       1 otherwise. Every access completes without wait states.
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, valid in the access phase.

Request lanes in detail
-----------------------

Credits
~~~~~~~

Each lane owns eight entries of the request queue. The sender keeps a credit
counter that its own reset clears to 0, adds one for each edge on which
``req_credit[i]`` is 1, and subtracts one for each request sent. It may send
one request per cycle while the counter is above 0.

The resolver returns its first credit 64 cycles after its synchronized
reset ends, so the sender counts it on the 68th rising edge of ``clk``
after ``rst_n`` rises at the pin. Each lane gets eight credits, one per cycle
from that edge on. The sender must leave reset within 64 cycles of ``rst_n``
rising at the pin. This removes any
dependence on the order in which the two blocks leave reset. Afterwards a
credit is returned for every request that leaves the request queue, at most
one per lane per cycle, and credits still owed are returned in later cycles.
No credit is returned while the core is in reset, so no request can be sent
into the resolver while it is in reset.

The credit loop, from a request's transfer to the edge on which its credit
can be counted at the sender, is 7 cycles when the request leaves the queue
at once, so eight credits sustain one request per cycle on every lane.

Arrival order
~~~~~~~~~~~~~

Requests are ordered by the edge on which they were transferred, and
requests of the same edge by lane number (lane 0 first). Every ordering
promise below refers to this arrival order.

Lookup
~~~~~~

For a request with group ``g``, size ``n`` and hash ``h``:

* If ``n`` is 0 or above 1,024 the request is *bad*. Its result has status 1
  and member 0. It touches neither cache nor memory.
* Otherwise the bucket is ``b = (h[31:16] * n) >> 16``, which lies in
  ``0 .. n-1``. The slice is ``s = b[9:3]`` and the member offset
  ``k = b[2:0]``.
* The slice is the 16-byte word at byte address
  ``{TABLE_BASE, g, s, 4'b0000}`` in the external table. The result is member
  ``k`` of that word (bits ``[16k+15:16k]``) with status 0, or member 0 with
  status 2 if the memory answered the read that filled it with an error
  response (``m_axi_rresp`` other than 0, or ``m_axi_rlast`` 0).

The resolver handles a bad request in bank ``g[2:0]`` (as if its slice were
0), so that it stays in order with its flow's other requests.

Result status
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - Normal result, ``member`` is the table entry.
   * - 1
     - Bad size. ``member`` is 0.
   * - 2
     - The table read returned an error response (``m_axi_rresp`` other
       than 0, or ``m_axi_rlast`` 0). ``member`` is 0.
   * - 3
     - Never produced.

Result order
~~~~~~~~~~~~

Every accepted request produces exactly one result. Requests are sent to one
of eight banks, bank ``(g ^ s)[2:0]`` (bank ``g[2:0]`` for a bad request).
Results of requests that went to the same bank are transferred in their
arrival order, on any lanes. Two results transferred on the same edge on
different lanes count as transferred together; the one on the lower lane is
the older. Requests of the same flow (same group and hash) always go to the
same bank, so per-flow order holds. Results of different banks may be
transferred in any order relative to each other. The lane that carries a
result is free; the tag identifies it.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

When the three requests of every cycle go to three different banks and all
hit, and ``res_ready`` stays high, the resolver transfers three results per
cycle. Latency is counted from the edge that transfers a request to the edge
that transfers its result. A hit whose bank holds no older unanswered request
returns in at most 15 cycles. A request waits for every older request of its
bank, including misses.

A miss whose bank holds no older unanswered request reaches the AR channel
14 to 18 cycles after its request is transferred, depending on the bank's
place on its read request chain (banks 0 and 4 are the nearest). Its result
is transferred 15 cycles after the edge that transfers its R beat, when
``m_axi_arready``, ``m_axi_rready`` and ``res_ready`` do not hold it. With
the memory's latency near 400 ns (444 cycles), a miss takes about 475
cycles in all.

These figures hold when no command runs, no older request waits in the
request queue, no other read is in the read request chains, the R queue or
the bank's fill buffer, and fewer than three other banks offer results
(*Design specification*, sections Request queue and distributor, AXI read
master, and Throughput and latency).

Cache, misses and fills
-----------------------

Each bank caches slices in a two-way set-associative cache of 256 sets. A
miss allocates an entry in the bank's pending-miss table (PMT) and issues one
AXI read. Further requests for a slice whose read is in flight join that
entry and do not issue another read: at any time at most one read per slice
per bank is outstanding, except for the refetch case below. When the data
returns, the slice is installed and every waiting request gets its result.

Each bank has one fill buffer. A beat whose bank has no free fill buffer
waits in the resolver's R queue, and ``m_axi_rready`` stays low until the
queue has room again. Responses for different entries may return in any order.

* A slave returns exactly one beat for each read, with ``m_axi_rlast`` 1.
* An error response installs nothing. A beat is an error response if
  ``m_axi_rresp`` is other than 0 or ``m_axi_rlast`` is 0 (a truncated
  burst). Every request waiting on that entry gets status 2, and the next
  request for the slice misses and reads it again.
* A response for an entry that is flagged for refetch (see commands) is
  discarded, whether it is an error or not (``m_axi_rlast`` 0 included),
  and the slice is read again with the same ARID. Its waiters get the
  result of the new read.
* A response whose ARID names an entry that is not waiting for a response
  is dropped without effect.
* A slave that breaks the one-beat rule is not protected against. A
  trailing beat that it sends after a beat with ``m_axi_rlast`` 0 carries
  the same ARID; if that ARID has been issued again by then (a refetch, or
  a new miss that reuses the entry), the trailing beat is taken as the
  response to the new read, exactly as a response that crosses ``rst_n``
  can be (see ``rst_n`` alone).

Requests that meet on one slice:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two or more misses to one slice, back to back or not, while its read
       is in flight
     - One read. All requests get the same member data, in arrival order.
   * - Two or more misses to one slice whose read is answered with an error
       response (``m_axi_rresp`` other than 0, or ``m_axi_rlast`` 0)
     - Nothing is installed. Every waiting request gets status 2 and member
       0, in arrival order. The next request for the slice misses and reads
       it again.
   * - A lookup in the cycle before its slice is installed
     - The lookup joins the entry and gets the installed data.
   * - A lookup after the slice is installed
     - Hit.
   * - A miss to a slice whose set is full
     - The least recently used way is replaced when the fill arrives.
   * - Two lanes to one bank in one cycle
     - The older is sent first. The younger and every request after it in
       arrival order wait for the next cycle.

Commands and APB registers
--------------------------

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xEC3A0002 (Release 1.2.1; Release 1.2 and earlier read
       0xEC3A0001).
   * - 0x004
     - ``TABLE_BASE``
     - RW
     - Bits [12:0] are byte address bits [39:27] of the table. A write starts
       a base command. A read returns the value last written since
       ``presetn``, reset 0. Bits [31:13] read 0.
   * - 0x008
     - ``INVALIDATE``
     - WO
     - Bit 31 ``ALL``, bits [15:0] ``GROUP``. Bits [30:16] are ignored. A
       write starts an invalidate of one group, or of every group when
       ``ALL`` is 1. A read returns 0 with ``apb_pslverr``.
   * - 0x00C
     - ``STATUS``
     - RO
     - Bit 0 ``BUSY``: a command is in progress, its handshake has not yet
       ended, or the core is in reset or has just left it (see Resets).
       Bit 1 ``DONE``: the last command started since ``presetn`` has been
       acknowledged. It is set by an acknowledge seen while the request is
       high and cleared when a command starts. Other bits 0.

An access to any other address, a write to ``ID`` or ``STATUS``, a read of
``INVALIDATE`` and a write to ``TABLE_BASE`` or ``INVALIDATE`` while
``BUSY`` is 1 complete with ``apb_pslverr`` = 1 and change nothing. The
refused write to ``TABLE_BASE`` leaves its read value unchanged.

Command handshake
~~~~~~~~~~~~~~~~~

A write that starts a command raises a request toward the core, which
crosses through a two-flop synchronizer. The core copies the command when it
sees the request and raises a *busy* level. The core carries the command
out, raises its acknowledge, and drops acknowledge and busy once it sees the
request low. The APB side drops the request when it sees the acknowledge,
and ``STATUS.BUSY`` falls when request, acknowledge and busy are all low as
seen on the APB side. ``STATUS.DONE`` rises when the acknowledge is seen while
the request is still high, so an acknowledge that belongs to no waiting
request never sets it.

What a command does
~~~~~~~~~~~~~~~~~~~

* Invalidate of group ``G``: every cached slice of group ``G`` is removed, and
  every read of group ``G`` that is in flight is flagged for refetch.
* Invalidate all: every cached slice is removed, and every read in flight is
  flagged for refetch.
* Base change: the core takes the new TABLE_BASE for every read request that
  it sends from then on, removes every cached slice and flags every read in
  flight for refetch. No idle period is needed. Up to two reads already in
  the AR output register and its skid entry go out with the old base, also
  after DONE; their responses are discarded and the slices read again.

**Ordering promise.** A request transferred after the edge on which
``STATUS.DONE`` can first be read as 1 (that is, after the acknowledge has
reached the APB side) sees the table as it was when the command was written.
Requests transferred earlier may see the old or the new members; that order
is free. While a command runs, banks stop taking requests for a few hundred
cycles (an invalidate of one group walks all 256 sets), and lookups resume
afterwards without loss.

Resets
------

Each domain has its own reset, synchronized by two flip-flops, and every
register uses it synchronously. Memories are not cleared; the valid bits
that guard them are.

``rst_n`` alone
~~~~~~~~~~~~~~~

* Cleared: every cached slice (valid and LRU bits), the PMT, the request
  queue, reorder queues, merge queues, credits, the AXI channels and the
  core's copy of TABLE_BASE, which becomes 0.
* Requests and results in flight are lost, and no credit is returned for
  them. The sender, which shares ``rst_n``, is reset too.
* The AXI slave's read port must be reset with ``rst_n`` (AXI has one reset
  for both ends). A response that belongs to a read issued before the reset
  and still arrives afterwards is dropped if its entry is not waiting, but
  may be taken for a new read that reuses its ARID, so the port must not
  deliver it.
* A command whose request is high (the APB side is still waiting) is copied
  again once the core leaves reset and carried out from the start.
* The core's busy level reads 1 while the core is in reset and for four
  cycles after, until its request synchronizer shows the true request level.
  A command written in that time gets ``apb_pslverr``, and ``STATUS.BUSY``
  reads 1.
* Software must write TABLE_BASE again before it sends traffic after a core
  reset.
* After ``rst_n`` falls at the pin, the ports can still transfer on the first
  three rising edges of ``clk`` (four if the fall meets the first); what they
  transfer then is lost with the reset. From the next edge on, and while the
  core is in reset, ``req_credit``, ``res_valid``, ``m_axi_arvalid`` and
  ``m_axi_rready`` are 0, so no port transfers anything.

``presetn`` alone
~~~~~~~~~~~~~~~~~

* The APB registers return to their reset values, the request toward the core
  falls, and ``apb_pready`` is 0 while the APB side is in reset.
* The core keeps its TABLE_BASE and finishes any command it has copied. A
  command whose request fell before the core saw it is not carried out.
* The APB-side copy of the core's busy level resets to 1, so no command can
  start after the reset until the core's true busy level has crossed. A
  write in the first cycle after the reset that finds the core busy gets
  ``apb_pslverr``.
* Traffic on the core side is not disturbed.

Bank partition ports
--------------------

Each ``ecmp_bank`` instance (``u_bank0`` to ``u_bank7``) has these ports. All
are in the ``clk`` domain. Every output comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from a reset register in the top. The
       bank registers it once more before use. A bank can leave reset up to
       three cycles after the rest of the core. It takes requests, fills and
       commands from the second rising edge on which ``rst_n`` is 1.
   * - ``req_valid``
     - in
     - 1
     - A request is transferred when 1. The top sends only with a credit.
   * - ``req_group``, ``req_slice``, ``req_offset``, ``req_tag``, ``req_bad``
     - in
     - 16, 7, 3, 16, 1
     - The request. ``req_bad`` marks a bad size (slice and offset are 0).
   * - ``req_credit``
     - out
     - 1
     - One credit for the bank's 8-entry input queue. The top starts with 8.
   * - ``res_valid``, ``res_data``
     - out
     - 1, 34
     - A result, in arrival order, sent only with a credit.
   * - ``res_credit``
     - in
     - 1
     - One credit for the top's merge queue of this bank. The bank starts
       with 8.
   * - ``miss_valid``, ``miss_key``, ``miss_entry``
     - out
     - 1, 23, 6
     - A read request for key ``{group, slice}`` by PMT entry ``miss_entry``,
       sent only with a credit.
   * - ``miss_credit``
     - in
     - 1
     - One credit for the top's read request buffer of this bank. The bank
       starts with 2.
   * - ``fill_valid``, ``fill_entry``, ``fill_error``, ``fill_data``
     - in
     - 1, 6, 1, 128
     - A read response for PMT entry ``fill_entry``, for one cycle. The top
       sends only with a fill credit.
   * - ``fill_credit``
     - out
     - 1
     - Returned when the bank's single fill buffer is free again, in the
       cycle after the response is installed, discarded or dropped. The top
       starts with 1.
   * - ``inv_valid``, ``inv_all``, ``inv_group``
     - in
     - 1, 1, 16
     - A command, for one cycle: invalidate group ``inv_group``, or every
       group when ``inv_all`` is 1 (also used for a base change).
   * - ``inv_done``
     - out
     - 1
     - One cycle when the bank has carried the command out. The bank takes
       requests again from this cycle.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - The bank's two scan chains.
