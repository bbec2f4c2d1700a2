Design specification
====================

The resolver turns ECMP lookups into member IDs. A request names a group, the
group's size in buckets, a flow hash and a tag. The resolver picks a bucket
from the hash, finds the slice of eight members that holds it in a group table
in external memory, and returns the member together with the tag. Weights are
expressed in the table by repeating a member over several buckets, so the
resolver never sees them. Slices are cached in eight bank partitions
(``ecmp_bank``, instances ``u_bank0`` to ``u_bank7``) inside the top level
``ecmp_resolver``, and a miss is read over an AXI4 port from the chip's
external-memory controller.

The chip has eight resolvers, one for each 3.2 Tb/s ingress pipeline
(25.6 Tb/s in all). At line rate with 100-byte packets, which take 120 bytes on
the wire, a pipeline delivers 3.2 Tb/s / 960 bit = 3.33 G packets per second,
and each packet needs one lookup. The resolver takes three requests per cycle,
so the core clock is 3.33 G / 3 = 1.111 GHz (0.9 ns). The kit is ASAP7.

Everything that can be seen at the ports and the APB registers is defined in
*Interface specification*. This document describes how the design meets it,
and refers to that document for every port-level number and rule.

::

   request lanes (west)                                   result lanes (west)
          |                                                        ^
   lane registers, bucket stages, request queue            merge queues, lanes
          |                                                        ^
     distributor ---> 3 request buses                              |
                                    |                              |
              bank ports: registers, relays, spine stages          |
                                    |                              |
              ecmp_bank x 8: input queue, cache, PMT, reorder queue
                  | miss                                 ^ fill
        miss buffers, two read request chains        fill bus
                  v                                      |
            AR register ------ AXI4 (south) ------- R register

Function
--------

Bucket and slice
~~~~~~~~~~~~~~~~

Each lane has an input register followed by two bucket stages. The stages
multiply ``hash[31:16]`` by the 11-bit size, flag a bad size, and split the
bucket into slice and member offset, as *Interface specification*, section
Lookup, defines them. They also compute the bank, ``(group ^ slice)[2:0]``, or
``group[2:0]`` for a bad request, whose slice and offset are forced to 0.

As an example, a request for group 0x1234 with size 100 and
``hash[31:16]`` = 0x8000 has bucket (32768 x 100) >> 16 = 50, so slice 6 and
offset 2. It goes to bank (0x34 ^ 0x06)[2:0] = 2. With TABLE_BASE 1 the slice is
read from byte address 0x0891_A060.

Request queue and distributor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All three lanes feed one request queue of 24 entries, kept in arrival order.
Each cycle it is written with the requests that leave the bucket stages that
cycle (zero to three), in lane order. A lane owns eight of the entries through
its credits, so the queue cannot overflow. When entries of a lane leave the
queue, the lane's owed-credit counter goes up, and the lane returns at most one
credit per cycle from it (*Interface specification*, section Credits).

Each cycle the distributor looks at the three oldest entries in order and
sends them until it meets one that cannot go, because its bank has already
received a request this cycle or has no credit. That entry and every younger
one wait. Requests therefore leave in arrival order, and each bank sees its own
requests in that order even while another bank is stalled.

The distributor uses one queue rather than a FIFO per lane because lane heads alone do not
give arrival order. Suppose bank 0 has no credit, lane 0 receives A for bank 0
and then B for bank 1, and lane 1 then receives C of B's flow. With a FIFO per
lane, the heads are A and C, and when bank 0 gets a credit both go, so C
reaches bank 1 before B. With one queue the three oldest entries are A, B and
C. A and B go, and C waits because bank 1 already has a request this cycle.

The distributor keeps a credit counter for each bank's input queue. The queue
is built as eight rows of three columns, so the three oldest entries always
lie in different columns, and each column drives one of three request buses.
Each bank gets a 3-bit one-hot column select and a valid of its own. A request
on a bus carries group, slice, offset, tag and the bad flag (43 bits). The
select needs only the bank bits of the entries, which are known early, and the
late dispatch decision drives only the valids, so it reaches no wide
multiplexer. The distributor registers buses, selects and valids, with one
copy of the buses for each row of banks.

Bank ports
~~~~~~~~~~

Each bank has a port in the top (``ecmp_bank_port``, instances ``u_port0`` to
``u_port7``), placed beside the bank. The port registers every functional
signal between the hub and the bank: the request after its column select,
result valid and data, ``req_credit``, ``res_credit``, ``fill_credit``,
``inv_done``, the fill bus with its valid, and the command. It also holds the
bank's miss buffer and chain stage (see AXI read master).

Banks 0, 1 and 4 are near the hub and take their buses straight from it.
The far banks (2, 3, 5, 6 and 7) are too far for one register hop, as the
first top placement showed (*Top: first placements and global route*). Ports 1
and 4 register a second copy of the request buses, with the selects and
valids of the far banks of their row, and of the broadcast word, which is the
fill bus and the command (157 bits). The far ports of the row take them from
there, so each channel carries one copy of each bus. Results and credits of
a far bank pass one more register on the way, a spine stage halfway between
hub and bank.

The fill bus carries one valid and a 3-bit bank number, and each port decodes
them into its bank's ``fill_valid``. A near bank's requests and results pass
two registers fewer in all than a far bank's, so the merge holds each result
of banks 0, 1 and 4 for two cycles and every bank answers an idle hit in the
same time. Otherwise results of different request cycles would meet at the
lanes and, at three hits per cycle, queue behind each other.

Each port takes the core reset through a register of its own, behind the
spine's register for a far bank, and passes it on to its bank. A bank
therefore leaves reset up to three cycles after the hub, which is still before
a command or a request can reach it.

Bank pipeline
~~~~~~~~~~~~~

A bank holds its requests in an 8-entry input queue. The head enters stage 1
only if no fill sequence is running (from the tag read before an install to
the last drain write, see Fill), no command is being carried out, the reorder
queue has a free slot, and the PMT keeps a free entry after the miss in stage
2, if there is one, has allocated. The last condition makes sure that stage 2
always finds an entry.

1. Stage 1 takes the next reorder slot, writes the request's tag into the
   reorder tag memory, and reads both tag memories and both slice memories at
   the set index.
2. Stage 2 compares both tags with the key. On a hit it selects the member from
   the slice and marks the way most recently used. On a miss it joins the PMT
   entry that holds the key or, if there is none, allocates the lowest free
   entry in the same cycle. The request then joins the entry's waiter list. A
   bad request ignores the tags and the PMT.
3. Stage 3 writes the result of a hit, or status 1 for a bad request, into the
   reorder result memory and sets the slot's done bit.

The key is ``{group[15:0], slice[6:0]}`` (23 bits). The set index is
``group[7:0] ^ group[15:8] ^ {slice[6:3], 4'b0000}``. Each 32-bit tag word holds
the whole key in bits [22:0], so a hit never depends on the fold being
invertible. For the example above (group 0x1234, slice 6) the set is
0x34 ^ 0x12 ^ 0x00 = 0x26. Valid bits (2 x 256) and LRU bits (256) are
flip-flops, so a reset or an invalidate of everything clears them at once.

Pending-miss table
~~~~~~~~~~~~~~~~~~

The PMT merges misses to a slice whose read is already in flight, and it
decides how many misses a bank can overlap against the memory's roughly
400 ns latency. An entry holds the key, a state (free, allocated, issued,
filled), a refetch flag, and the head and tail of its waiter list. The list
runs through the reorder slots, with a 7-bit next pointer and a 3-bit member
offset for each slot in flip-flops. An error travels with the fill, not in the
entry.

The key is compared with every live entry while the request is in stage 1,
and stage 2 joins the registered match or allocates. An entry taken by the
request just ahead comes too late for that compare, so a request with the same
key as the one ahead follows that request's entry. Two back-to-back misses to
one slice therefore never allocate two entries. Allocated entries are issued
(``miss_valid``), lowest first, while the bank holds a miss credit.

With 40 entries and about 444 cycles of memory latency (400 ns / 0.9 ns), a
bank sustains one new slice read every 444 / 40 = 11 cycles on average.
Requests that merge into an entry cost nothing extra.

``PMT_ENTRIES`` is a parameter of ``ecmp_bank``, allowed 16 to 48, with a
6-bit entry index at every width. It is set in one place, the parameter's
default in the bank's RTL, because one hardened netlist serves all eight
instances, and the top never overrides it. The value was left to the first
synthesis, to bring the bank near the 20,000 cells that the floorplan was
sized for. The first synthesis of the final bank RTL (slow corner, RVT)
counted:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``PMT_ENTRIES``
     - Cells
     - Registers
   * - 32
     - 18,370
     - 4,525
   * - 40
     - 19,825
     - 4,869
   * - 48
     - 21,163
     - 5,213

The bank uses 40, which comes nearest 20,000. An entry costs about 175 cells, 43
of them registers. The counts of an earlier bank RTL, in *Bank: first
synthesis and placement*, point to the same value.

Fill
~~~~

The AXI master routes each read response to its bank by the bank field of
RID. The fill bus (data 128, entry 6, error 1, a valid and a 3-bit bank
number) reaches every bank through the port registers, and a response is sent
only to a bank that holds a fill credit. Each bank has a single fill buffer,
and the top starts with one credit per bank.

A response waits in the buffer while a fill sequence, its drain included, is
running in the bank or a command is being carried out. It never waits for
stage 1. In the first cycle in which neither holds, the bank looks at the
response's PMT entry.

* A response for an entry that is not issued is dropped.
* A response for an entry with the refetch flag is discarded, error or not.
  The entry goes back to allocated and is issued again with the same entry
  and ARID, and the flag is cleared when it is issued. The refetch flag wins
  over an error because requests that arrived after an invalidate may already
  have joined the entry.
* Any other response starts a fill sequence.

A drop or a discard uses no fill cycle and returns the fill credit in the next
cycle. The fill sequence takes these steps.

1. Preread (one cycle). The tags of the entry's set are read and a way is
   chosen, the invalid way if there is one (way 0 first) and otherwise the
   way not used most recently. A stage 2 hit on the same set in this cycle
   counts as the most recent use.
2. Install (one cycle). Slice and tag are written into the chosen way, which
   is set valid and most recently used, the entry moves to filled, and the
   buffer is copied into the drain slice register. The fill credit is returned
   in the next cycle. An error response writes nothing into the cache.
3. Drain. The waiter list is walked one slot per cycle, and from two cycles
   after the install each waiter's result is written into the reorder result
   memory, one per cycle. It is the member at the waiter's offset, or status
   2 after an error. The entry is freed with its last waiter.

Stage 1 takes no request from the preread cycle until the cycle after the last
drain write, so a hit and an install never write the LRU bits in one cycle.
The filled way always ends up most recently used.

As an example, let the preread of slice K be in cycle P and the install in
cycle P+1. The last request to enter stage 1 did so in cycle P-1 at the
latest, so it read the old tags. If it is for K it misses in cycle P and joins
K's entry, which is still issued, and the install takes the longer list. If
it hits another slice it writes its result in cycle P+1. The drain writes its
first waiter in cycle P+3, so the single write port of the result memory is
never claimed twice.

Reorder queue
~~~~~~~~~~~~~

Each bank has 128 reorder slots. The tag memory (one 128x64 1R1W) is written
when a slot is allocated in stage 1, and the result memory (the other 128x64
1R1W) when the result is known, in stage 3 or by the drain. The done bits are
flip-flops. The head slot leaves when it is done and the bank holds a result
credit. A read of a register-file address on the edge that writes it returns
the old word, so a result written into the head slot is forwarded around the
result memory. The tag was written in stage 1 and is read normally.

Merge
~~~~~

The top keeps an 8-entry result queue for each bank and returns a credit to
the bank as entries leave. The queues of banks 0, 1 and 4 hold each result for
two cycles (see Bank ports). Each result lane has an output register and a
skid entry, so ``res_ready`` only reaches registers. Each cycle the merge
places the heads of up to three banks on lanes with room, one result per bank,
with a priority among the banks that rotates by one bank every cycle.

A bank's results must reach the receiver in order even though the lanes stall
independently. So while a bank has a result waiting in a lane's output
register or skid entry, its next result may only be placed on that same lane.
For example, if bank 5's result R1 waits on lane 1 because ``res_ready[1]`` is
low, its next result R2 is not placed on lane 0 even if lane 0 is free. It
waits for room on lane 1 and follows R1 there. Two results of one bank are
therefore never transferred on the same edge. So that banks tied to their
lanes cannot hold the others back for good, the first waiting head in the
rotating order takes a free lane from the bank tied to it when no other lane
is free.

AXI read master
~~~~~~~~~~~~~~~

Each bank's miss port feeds a 2-entry miss buffer in the bank's port, which
returns a credit to the bank as entries leave. Two pipelined read request
chains collect the buffers, chain 0 for banks 0 to 3 (the upper row) and chain
1 for banks 4 to 7 (the lower row), one for each floorplan channel. A chain
stage is a registered valid/ready stage with a skid entry that takes either
the request from upstream or its own bank's buffer head. A free-running 3-bit
count, equal in every stage, works as a token. The local bank has priority in
the cycle when the token names it, and upstream has priority otherwise. The
two chain ends are arbitrated round robin into the AR output register, which
also has a skid entry. A chain carries key, bank and entry (32 bits). The
base is added when a read enters the AR output register or its skid entry,
and the read keeps that base there. A read still in a chain when the base
changes goes out with the new base; up to two reads already in the AR output
register and its skid entry go out with the old base, also after DONE. Every
read in flight is flagged for refetch either way, so their responses are
discarded and the slices read again.

A bank can lose its token cycle when its stage accepts only every other cycle
(both chains busy), but the wait is bounded. A bank that cannot send fills its
PMT and stops taking requests, and the distributor then stops at its next
request, which holds up every later request, hits included, in every bank.

Every R input (``m_axi_rvalid``, ``m_axi_rdata``, ``m_axi_rid`` and
``m_axi_rresp``) is captured in a plain register at the pins, with no enable
and no mux in front, because the memory controller is across the die and its
495 ps input budget leaves no room for logic between pin and register. A beat
taken in cycle t stands in the pin register in cycle t+1 and is written into
a 3-entry R queue at the end of that cycle. ``m_axi_rready`` comes from a
register that counts ahead. It is set for the next cycle only while the
queue, after this cycle's write and read, holds fewer than 3 beats less the
one that a high ``m_axi_rready`` may take in this cycle. So the beat in the
pin register always finds a free entry, and a steady stream of beats moves at
one per cycle. When the beat at the head of the queue is for a bank with no
fill credit, the queue fills and ``m_axi_rready`` falls until the bank
returns its credit. The pin register adds one cycle to every miss, whose
latency is given in *Interface specification*, section Throughput and latency.

From Release 1.2.1 ``m_axi_rlast`` is captured in the same way, in the pin
register ``pin_rlast``, and a beat without RLAST is marked as an error, as
one with an error RRESP. In the layout that register is a spare flip-flop,
with a port buffer, a hold delay and a scan mux of spare cells in front (see
Change after Release 1.2 (Release 1.2.1)).

On the AR side every output comes from the AR output register, which has a
skid entry, so the read request chains see a registered ready. AXI keeps
``m_axi_arvalid`` and the address steady until the cycle in which
``m_axi_arready`` is high and drops or replaces them on the next edge, so
``m_axi_arready`` must reach the output register's load enables in the same
cycle. It reaches these registers and nothing else. In general every top
output and every bank output comes straight from a flip-flop, and
``res_ready``, ``m_axi_arready`` and ``m_axi_rready`` reach only registers.

APB and commands
~~~~~~~~~~~~~~~~

A write to TABLE_BASE or INVALIDATE starts a command (registers in *Interface
specification*, section Commands and APB registers). The APB side holds the
command's type and data in registers while its request is high. The request
crosses to the core through a two-flop synchronizer, and the acknowledge and a
busy level come back the same way. The data is captured by the core only after
the synchronized request has risen, so it is stable by then and crosses
without synchronizers under a max-delay constraint.

The core copies the command when its synchronized request rises, and again if
the request is still high after a core reset. It raises busy, sends
``inv_valid`` with ``inv_all`` and ``inv_group`` to all banks for one cycle,
waits for all eight ``inv_done`` pulses, and raises its acknowledge. It drops
acknowledge and busy once it sees the request low. A base change goes to the
banks as an invalidate of everything, and the core takes the new base when it
copies the command. The APB side starts a command only when its request, the
synchronized acknowledge and the synchronized busy are all low, and answers
PSLVERR otherwise. It sets DONE only on an acknowledge seen while its own
request is high, so the short acknowledge of a command copied before a
``presetn`` never sets it.

The core's busy level resets to 1. It stays high during a core reset and
after it until the request synchronizer shows the true request level, and then
the core either copies the waiting command or drops busy (*Interface
specification*, section Resets, gives the time and what software sees).
Without this, an ``rst_n`` alone while the acknowledge crosses lets the APB
side see busy low during the reset and the old acknowledge after it. The APB
side then accepts a TABLE_BASE write and takes the acknowledge of the
re-copied command for it, so DONE reads 1 while the core's base is still 0
(*Protocol models*, section Core reset during a command's acknowledge).

The handshake relies on the core reacting to a change of its request within
one ``pclk`` period, which the two clocks give with room to spare.

A bank carries a command out in this order.

1. It stops taking requests and lets stages 1 to 3 and a fill sequence that
   has started finish, its drain included. A buffered fill that has not
   started is held until the command ends.
2. It sets the refetch flag on every issued PMT entry of the group, or on every
   issued entry for an invalidate of everything.
3. For an invalidate of everything it clears all valid bits at once. For one
   group it reads all 256 sets of both tag memories and clears the valid bits
   whose key belongs to the group.
4. It pulses ``inv_done`` and takes requests again from that cycle.

A request that enters stage 1 in the ``inv_done`` cycle already sees the
invalidated cache. It was sent before the acknowledge, so the ordering promise
does not cover it either way.

A one-group walk takes 256 cycles plus a few for the pipeline, about 240 ns,
during which the lanes back up against their credits.

Resets
~~~~~~

Each domain has its own reset, ``rst_n`` for the core and ``presetn`` for APB,
synchronized by ``ecmp_reset_sync``. Every register resets synchronously,
because no ASAP7 scan flop has an asynchronous reset. Each bank receives its
reset from a register in its port (see Bank ports) and registers it once more.
What each reset does on its own is defined in *Interface specification*,
section Resets. Inside, it comes down to four points.

* The initial credits are started by a counter that runs from the end of the
  synchronized core reset, so a sender that leaves reset after the resolver,
  within the delay that *Interface specification*, section Credits, gives,
  still receives all of them.
* The APB-side synchronizer of the core's busy level resets to 1, so after
  ``presetn`` alone no command can start until the core's real busy level has
  crossed. Without this, both synchronizers read low after the reset while the
  core still walks the old command, and a new invalidate would be acknowledged
  without being carried out.
* The core's own busy level resets to 1 as well (see APB and commands), so
  after ``rst_n`` alone no command can start until the core has looked at its
  request.
* No port accepts a transfer while the logic behind it is in reset. The core
  side holds its credits, ``res_valid``, ``m_axi_arvalid`` and
  ``m_axi_rready`` low, and the APB side holds ``apb_pready`` low.

Storage
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Structure
     - Level
     - Size
     - Built from
   * - Request queue
     - top
     - 24 entries, 8 owned by each lane
     - flip-flops
   * - Port registers, relay, spine stage
     - top, in each bank port
     - one stage each way, two for a far bank
     - flip-flops
   * - Miss buffer, read chain stage
     - top, in each bank port
     - 2 entries, 1 plus skid
     - flip-flops
   * - Merge queue
     - top
     - 8 entries per bank
     - flip-flops
   * - Result lane, AR, R boundary
     - top
     - register plus skid each
     - flip-flops
   * - Input queue
     - bank
     - 8 entries
     - flip-flops
   * - Tag memories
     - bank
     - 2 x 256 x 32, one per way
     - ``fakeram7_256x32``
   * - Slice memories
     - bank
     - 2 x 256 x 128, one per way
     - ``fakeram_256x128``
   * - Valid and LRU bits
     - bank
     - 2 x 256 and 256
     - flip-flops
   * - PMT
     - bank
     - ``PMT_ENTRIES`` entries
     - flip-flops
   * - Waiter links, done bits
     - bank
     - 128 x 10, 128
     - flip-flops
   * - Reorder tag and result memories
     - bank
     - 2 x 128 x 64, 1R1W
     - ``fakeregfile_128x64``
   * - Fill buffer, drain slice register
     - bank
     - 1 response, 128 bits
     - flip-flops

Every memory sits behind a wrapper in ``rtl/common``. The storage arrays that
load under an enable (request, merge and input queue entries, PMT keys, fill
buffer, drain slice register) are clocked through ``ecmp_clock_gate``, one
gate per entry or group of registers.

Throughput and latency
----------------------

When every cycle's three requests go to three different banks and hit, every
stage passes three requests per cycle and the resolver returns three results
per cycle, which is 3.33 G lookups per second. The specification's goals for
the workload run are at least 2,970 results per 1,000 cycles
(``bench_results_per_kcycle``, 99% of three per cycle) and a longest hit latency
of at most 15 cycles (``bench_hit_latency_cycles``), with latency as
*Interface specification*, section Throughput and latency, defines it.

An idle hit takes exactly 15 cycles in every bank, the specification's limit
with no cycle in hand. The table counts the edges after the one that transfers
the request into the lane input register. The far banks spend their two extra
cycles in the relay and the spine stage, and the near banks in the merge.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Far bank
     - Near bank
   * - Two bucket stages
     - 2
     - 2
   * - Request queue entry
     - 1
     - 1
   * - Request bus, select and valid registers
     - 1
     - 1
   * - Relay register in port 1 or 4
     - 1
     -
   * - Request register in the bank's port
     - 1
     - 1
   * - Bank: input queue head, stages 2 and 3, output register
     - 4
     - 4
   * - Result register in the bank's port
     - 1
     - 1
   * - Spine stage
     - 1
     -
   * - Hold in the merge queue
     -
     - 2
   * - Merge queue head
     - 1
     - 1
   * - Lane output register
     - 1
     - 1
   * - Transfer of the result
     - 1
     - 1
   * - Total
     - 15
     - 15

Each credit loop below runs from the edge on which a credit is spent to the
first edge on which it can be spent again. With eight credits a bank can take
a request and send a result in every cycle. The fill loop, counted for a
response that is installed, lets a bank take one response every 8 or 10
cycles. The lane credit loop is given in *Interface specification*, section
Credits.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Credit loop
     - Near bank
     - Far bank
     - Credits
   * - Request, distributor to bank input queue
     - 6
     - 8
     - 8
   * - Result, bank to merge queue
     - 8
     - 8
     - 8
   * - Fill, fill router to fill buffer
     - 8
     - 10
     - 1

Stage 2 starts from the memory outputs, which made it the tightest stage of
the plan. The budget below is an estimate, because the memories have a
typical view only.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Stage 2, slow corner (estimate)
     - ps
   * - Clock period
     - 900
   * - Setup uncertainty
     - 27
   * - Memory clock to output, 218 ps typical, with sign-off's 10% derate for
       typical-only models
     - 240
   * - Left for tag compare, member select and PMT allocate, before the
       capturing flop's setup
     - 633

Floorplan
---------

Outline
~~~~~~~

The outline is an L. Its bounding box is 3:2, and the notch at the north-east
corner, which the chip's statistics-counter block holds, is one third of the
width by half the height. The L is therefore five square tiles of side s,
named south-west (SW), south-middle (SM), south-east (SE), north-west
(NW) and north-middle (NM).

Horizontal top-level wiring can only run in channels, because a bank owns M1 to
M6 and the top's M7 is vertical. Every bank is placed unflipped with its pins
on its south edge. The lower row of banks stands on an 18 um strip along the
south edge of the long leg, which carries their wiring. The upper row faces a
12 um channel between the rows. From the bottom up a bank of at most 174 um
brings the top of the lower row to 18 + 174 = 192 um, which is where the
notch's south edge lies, so s = 192 um. The bank is 173.88 um high (see
Bank), so the upper row ends at 192 + 12 + 173.88 = 377.88 um, 6.12 um below
the north edge at 2s = 384 um. The bounding box is 3s x 2s = 576 x 384 um,
and the L covers 5 x 192 x 192 = 184,320 um2, about 184,000 um2.

Bank
~~~~

The six memories of a bank, from the kit's abstracts:

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Memory
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram_256x128``
     - 2
     - 16.72 x 84
     - 2 x 1,404.48
   * - ``fakeram7_256x32``
     - 2
     - 8.36 x 42
     - 2 x 351.12
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - 2 x 280.90
   * - Total
     - 6
     -
     - 4,073

The two slice memories stand in one column, 2 x 84 = 168 um high, and the tag
and reorder memories in a second column, 2 x 42 + 2 x 33.6 = 151.2 um high.
Below the slice column, 19 rows of 0.27 um (5.13 um) along the south pin edge
hold the interface logic, which makes 642 rows, and one margin row at each end
keeps the edge rails inside the die. The bank is therefore 644 rows or
173.88 um high, within the 174 um that the outline leaves above the strip.
Two details of the routed bank take a little of those 19 rows. The memories'
pins lie on the 48 nm M4 grid only when a memory's origin does, so both
columns hang from a top edge snapped down to that grid (173.376 um). Stacked
memories stand ten M4 tracks (0.48 um) apart, because a wire to a pin at the
edge of one memory broke M4 spacing to its abutting neighbour. The slice
column then starts at 4.896 um, about 17 rows above the core's edge.
Every memory of the kit has its pins on its west edge (M4)
in its normal orientation, so the west column is mirrored (MY) and the east
column is not (R0). Both columns then face the logic between them. The
memories' typical-only models ask 50 ps of setup and hold at every input, so
the logic next to their pins needs room for hold buffers.

Utilization is counted as the placer reports it, the area of every instance,
memories included, over the core area. At 40 PMT entries the cells take about
3,480 um2 after the scan swap and repair, so at 54% the bank needs

   (3,480 + 4,073) / 0.54 = 13,987 um2,

which over the 173.34 um of rows is 80.7 um. Rounded up to whole sites of
0.054 um this is 1,495 sites, and the bank is 80.73 x 173.88 um. The placed
bank reports 54.1% (*Bank: first synthesis and placement*).

Tiles and rows
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Tile
     - Holds
     - Wired through
   * - SW
     - hub (top logic)
     - touches the west edge (lane pins) and the south edge (AXI, APB)
   * - NW
     - ``u_bank0``, ``u_bank1``, upper row
     - directly from the hub, across the channel
   * - NM
     - ``u_bank2``, ``u_bank3``, upper row
     - middle channel, 12 um
   * - SM, SE
     - ``u_bank4`` to ``u_bank7``, lower row
     - south strip, 18 um

Banks are numbered west to east within a row. A row steps by the bank width
plus 12 um, rounded down to the 0.144 um grid that the M3 and M5 tracks share,
so that the pins of every copy land on the top's tracks. The step is
92.592 um, and neighbours stand 11.862 um apart. The gaps carry no signals.
Four banks and three gaps take 4 x 80.73 + 3 x 11.862 = 358.5 um of the
384 um that two tiles give. Each row starts at the first grid point at least
12 um inside its first tile, so every bank lies inside its tile and each row
ends about 13.4 um short of the notch or the east edge. The lower-left corners
below are measured from the south-west corner of the outline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Banks
     - Lower-left corners (um)
   * - ``u_bank0`` to ``u_bank3``
     - (12.096, 204), (104.688, 204), (197.280, 204), (289.872, 204)
   * - ``u_bank4`` to ``u_bank7``
     - (204.048, 18), (296.640, 18), (389.232, 18), (481.824, 18)

The top's own logic came to about 21,100 cells in its first synthesis
(9,170 of them registers), more than the 18,000 planned, because every signal
between the hub and a bank is registered in the bank's port. The ports stand
beside the banks, and the hub needs far less than a tile. But eight identical
banks leave one of the five tiles free in any packing of this outline, and SW
is the only tile that touches both pin edges. The hub keeps the lane logic
beside the west edge, the AXI and APB logic beside the south edge, and the
distributor and merge in its east half. Each bank's port is placed in the
channel in front of that bank, and a far bank's spine stage halfway between
hub and bank.

The strip is bounded by the lower row and the outline, so the 12 um limit for
channels between partitions does not apply to it.

Channels
~~~~~~~~

The horizontal layers in a channel are M2, M4 and M6. M2 has six usable tracks
per 0.27 um row (the seventh lies under the follow-pin rail), M4 a 48 nm pitch
and M6 a 64 nm pitch, which gives 6 / 0.27 + 1 / 0.048 + 1 / 0.064 = 58.7
tracks per um of channel width, or 44.0 after the global router's 0.25
derating. The top's grid keeps its M6 straps out of the channels. A pair of
them (two 0.288 um straps and their spacing) blocks about 12 M6 tracks, or 9
after derating, so two pairs across the middle channel would take 18 of its
528 derated tracks. With the straps out, the tracks are free for signals apart
from the clock trunk, which takes a few M6 tracks.

A channel carries a common part and a part for each bank it serves, counted
from the widths of the bank ports and relays in the RTL. The count is taken at
the hub end, where it is largest. The banks of the north-west tile are served
from the hub straight across the channel and are not counted in it.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Signals
     - Common
     - Per bank
   * - Three request buses, 43 bits each
     - 129
     -
   * - Column select (3 bits) and valid
     -
     - 4
   * - Broadcast word: fill bus (data 128, entry 6, error 1, valid, 3-bit
       bank) and command (``inv_valid``, ``inv_all``, ``inv_group``)
     - 157
     -
   * - Read request chain (32 bits, valid, ready)
     - 34
     -
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - 3
     -
   * - ``req_credit``, ``res_credit``, ``fill_credit``, ``inv_done``
     -
     - 4
   * - ``res_valid``, ``res_data``
     -
     - 35
   * - ``scan_in``, ``scan_out``
     -
     - 4
   * - Total
     - 323
     - 47

The relays in ports 1 and 4 keep the buses and the broadcast word to one copy
in each channel. The ``miss_`` ports need no channel tracks, because each
bank's miss buffer and chain stage stand in its port.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Channel
     - Width (um)
     - Banks
     - Signals
     - Derated tracks
     - Usage
   * - South strip
     - 18
     - 4
     - 323 + 4 x 47 = 511
     - 18 x 44.0 = 792
     - 65%
   * - Middle channel
     - 12
     - 2
     - 323 + 2 x 47 = 417
     - 12 x 44.0 = 528
     - 79%

At 80% the count needs 511 / (0.8 x 44.0) = 14.5 um of strip and 11.8 um of
middle channel. The latest global route of the top measured 73.2% at the
busiest cut of the strip and 56.3% at that of the middle channel, against the
tracks left after the router's reserve (*Top: first placements and global
route*). The route and the count differ because the placer does not keep the
port registers exactly in front of their banks, so a bus can cross a cut on
its way into a register and again on its way out, or not at all. Both
channels are under the 80% at which a channel is redesigned before detailed
routing, and from now on the route is checked, not the count.

Pins and layers
~~~~~~~~~~~~~~~

The request and result lanes (339 pins) are on the west edge of the SW tile,
facing the pipeline, on M4. AXI, APB, clocks, resets and scan (333 pins) are on
the south edge of the SW tile, on M5. At four tracks per pin either group
takes about 65 um of its 192 um edge. The two edges of the notch carry no pins.
From Release 1.2 on, the layout flow holds every pin of the top at its place
in Release 1.1's routed top, where placement had put it, so that a new
netlist or placement cannot move the block's interface.
A bank's 276 pins (clock included, supplies not) are on its south edge on M5,
which at four tracks per pin take 53 um of its 80.73 um.

The banks route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. A quarter of the M7 tracks over the whole outline stay free for the
chip's own routing. They are groups of 4 adjacent tracks in every 16,
starting with the first track at the west edge of the outline (a group every
1.024 um). Over the 576 um width that is 563 groups, or 2,252 of the 9,000 M7
tracks (25.0%). Over the SE tile the groups stop at the notch. No top-level
signal, clock or supply shape and no via to M7 may lie in a group.

Cells with five or more signal pins, scan flops and clock gates included, get
one site of padding on each side, at both levels. This rule, the clock layers
(see Clocks) and the reserved M7 groups are the chip's three manufacturability
rules, and a report from the routed top and banks must show no violation of
any of them.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a functional change after tape-out
can be made in the metal layers alone. They are added in the layout flow and
are not in the RTL; their function is nil, and the sign-off equivalence and
RTL checks see the spares' open outputs as unread.

**Count and mix.** The spares stand in clusters of the same 16 cells, each
with its own two tie cells. Counted against each level's cells at its first
synthesis (the count of *Pending-miss table* and *Tiles and rows*), the plan
is:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 17 17 18

   * - Level
     - Clusters
     - Spares
     - Tie cells
     - Synthesized cells
     - Share
   * - ``ecmp_bank``
     - 20
     - 320
     - 40
     - 19,596
     - 1.63%
   * - ``ecmp_resolver``
     - 25
     - 400
     - 50
     - 21,555
     - 1.86%

The routed levels hold more cells than their synthesis (the clock trees, port
buffers and hold repair), so against the routed count the shares are lower;
the spare-cell check prints that figure too. One cluster holds:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Why
   * - ``INVx2``, ``INVx4``
     - 1 each
     - an inverted term, or a stronger driver for a lengthened net
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a repaired slew or a delayed hold path after a change
   * - ``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``
     - 1 each
     - the gate of a changed enable, qualifier or decode
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a mux or a gated term in one cell; ``OAI22x1`` is synthesis's most
       used complex gate in the bank
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - a changed compare, parity or hash bit
   * - ``DFFHQNx1``
     - 2
     - a new pipeline stage or state bit: the plain flip-flop that synthesis
       maps every register to before the scan swap
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the cluster's ties, and constants for an ECO

All are RVT cells that the flow may use (no SLVT cell, no barred cell).

**Where.** The clusters follow a regular pattern of tiles over the bounding
box of each level's registers, so the pattern covers where the logic is. A
tile that holds ten registers or more gets one cluster, at the point nearest
its centre that lies in a row and keeps clear of the macros and of the
blocked zones; the legalizer puts the cluster's cells on free sites around
that point, within about 3 um of it.

- Bank: tiles of at most 36 x 16 um, two columns of ten over the pipeline and
  the pending-miss table between the memory columns. A cluster keeps 8 um
  from a memory's pin edge, beyond the band held for hold buffers, and 5 um
  from its other edges.
- Top: tiles of at most 48 x 48 um over the hub tile, the south strip, the
  channel between the rows and the strip above the upper row. A cluster keeps
  8 um from a bank's pin edge, so the south strip's clusters stand in its
  lower half, away from where its wires turn up to the lower row's pins.
  No cluster stands in the mouth of the south strip or of the channel between
  the rows, from 14 um west of ``u_bank4``'s west edge to 2 um east of it
  (x 190.05 to 206.05 um), with 5 um of clearance: every wire from the hub to
  the lower row and the north-middle tile passes there, and the global route
  is fullest there (see Status of the figures).

The design figure is the farthest register of a level from the nearest spare
of each type, Manhattan between cell centres: at most 40 um in the bank and
60 um at the top.

**Ties.** Each cluster's ``TIELOx1`` drives the inputs of the inverters,
buffers, NAND and NOR gates and the flip-flops' data and clock pins (18 pins),
its ``TIEHIx1`` the inputs of the AOI, OAI, XOR and XNOR gates (18 pins).
Outputs are left open. So no unused spare toggles, no unused spare
flip-flop is a clock sink, and none is on a scan chain: every other
flip-flop of the level is a scan flop (see Test). The gates, tie cells and
tie nets are marked ``dont_touch``, so that no repair step sizes, buffers or
removes them. The flip-flops are left free, because the clock tree builder
stops on a ``dont_touch`` flip-flop; with every pin tied, no tree or repair
step reaches them. Names follow one pattern: cluster ``spare_cNN``, cells
``spare_cNN_KIND`` (for example ``spare_c07_nand2``, ``spare_c07_dff1``,
``spare_c07_tielo``), tie nets ``spare_cNN_lo`` and ``spare_cNN_hi``, so that a
check of a later ECO can name them all as ``spare_*``.

**Rules.** The manufacturability rules hold for the spares as for every cell:
``AOI22x1`` and ``OAI22x1``, the spares with five signal pins, keep one site
of padding on each side, and no spare or tie wire lies in a reserved M7
group. The rule report reads the routed levels with their spares.

The DRC deck's rule V1.S.4, the spacing of V1 cuts, is one that sign-off
counts but does not judge. In Release 1.2 every one of its markers near a
spare cluster lies at a spare flip-flop. The D and CLK pins of
``DFFHQNx1`` are adjacent and both on the cluster's low tie net, and of the
router's two V1 cuts on them one has the 5 nm M2 end cap and one has not, so
the cuts come closer than 27 nm corner to corner. The technology LEF gives
V1 a plain cut spacing, so the router neither avoids this nor reports it.

**Metal-only ECO.** A functional change after a release is made on a level's
released routed database, rebuilt from the committed files at the pinned
thread count (the hand-off's routed database of the release). The change
reconnects spare cells: their inputs leave the tie nets for the new logic's
nets, and their outputs join the nets that the change needs.

- May change: wires and vias on the level's routing layers (M1 to M6 in the
  bank, M1 to M7 at the top), and the nets and connections of the spares and
  of the changed logic.
- May not change: any cell or its place, orientation or master (spares
  included), fill and decap, taps, the power grid, pins, outline and core.
- Judged by: sign-off's ``[frozen]`` check against the released DEF,
  keeping ``ports``, ``placement`` and ``base_layers`` (the same cells in
  the same places, fill too), ``pins``, ``pin_order`` and ``outline``, with
  the layers above the routing layers named in its ``layers`` key (V7, M8,
  V8 and M9 at the top). A reconnected spare keeps its place and master, so
  it needs no exception. The equivalence check then compares the ECO's
  netlist with the resynthesized RTL, and every other check of sign-off and
  of the project runs again on the patched layout.

No ECO is made in Release 1.2. Release 1.2.1 is the first, at the top (see
Change after Release 1.2 (Release 1.2.1)), and its changed routed top is the
start of the next.

Clocks
------

The ``clk`` pin is on the south edge at the hub's east side, where the strip
begins. The trunk splits there, east along the strip to the lower row and
north through the hub to the middle channel, from which the upper row is
reached. The top's tree runs in the channels on M5 to M7 and balances the
banks' clock pins, counting each bank's own insertion delay, against the top's
registers.

Each bank's insertion delay was planned near 120 ps and is measured before the
top's tree is built. Both trees are built from LVT buffers (BUFx12f to
BUFx24), the only LVT cells in the design apart from the fill beside them, and
the tree builder sizes the RTL's clock gates instead of buffering behind them.
The routed bank's tree has five levels and a mean insertion delay of 187 ps
at SS (178 to 200 ps over the registers) and 117 ps at FF, so the plan's
figure is met at FF only. With RVT buffers it had six levels and 263 to
277 ps. The top's tree then brings its own registers to a mean of 370 ps at
SS, and the 5% derates on that depth cost the port paths about 35 ps of
window between setup and hold (run record *Closure of both levels*, and
*Integration notes*, section Clocks, for the routed levels of the release
run of ``596e260``).
Core skew must stay within 100 ps across both levels. The budget gives 40 ps to
the spread of arrivals inside a bank and 60 ps for the top's spread at the bank
pins (after the bank's insertion is counted) and at its own registers, which
add up to the 100 ps in the worst case. The flat skew script checks the sum
through the hierarchy.

Port budgets count from the mean clock arrival at the port registers
(*Integration notes*, section Port timing). Sign-off holds every register on a
port path within 5% of the period (45 ps) or 30 ps of that mean, and the design
goal is the tighter 30 ps, so the lane registers and the AXI registers each get a
balanced branch of their own.

Clock nets that drive clock cells route on M5 to M7 at the top and on M5 and
M6 in a bank, apart from pin access (the memories' clock pins are on M4).
Clock gates are ``ICGx1`` cells behind ``ecmp_clock_gate``, whose test enable
is ``scan_en | test_mode``. There is no other clock logic. Every register
belongs to one clock, and ``clk`` and ``pclk`` meet only at the command
handshake and the reset synchronizers.

Power
-----

Power comes in on M8 and M9 from the bumps, and the top's supply pins are on
M9. Each bank has its own grid, with follow-pin rails on M1 and M2 and straps
on M5 and M6, and its supply pins on M6. The memories' supply stripes (M4) are
reached from the bank's M5 straps. The top has M7 straps, each placed in the
twelve free tracks between two reserved groups, with vias down to the banks'
M6 pins and to its own grid. That grid has pairs of VDD and VSS straps on
M6, 8.64 um apart, and on M5, 2.16 um apart over the hub but sparser in the
lower row's area, where the wires along the strip need the M4 tracks that
each pair's via stacks to the rails take: 8.64 um apart in the gaps between
the lower row's banks and the middle channel, and 4.32 um apart in the south
strip, where each pair joins only every other rail of its net and the next
pair the rails between, so that every rail is fed every 8.64 um and a strap
column loses half as many M4 tracks. The stacks' M3 and M4 pads stand on the
routing tracks.

The drops of the two levels add, so the static IR-drop limit of 2% per rail is
split into 1% for the bank's grid and 1% for the top's (the specification's
limits). For the analysis each 256x128 memory draws 3 mW and each 256x32 or
128x64 memory 1.5 mW, which is 2 x 3 + 4 x 1.5 = 12 mW per bank and 96 mW for
all eight. The logic's power comes from the workload run's activity.

Test
----

Every flip-flop of the design is a scan flop; only the spare flip-flops
(see Spare cells) are plain and off the chains. From Release 1.2.1 one spare
flip-flop, ``pin_rlast``, is on a chain behind a scan mux of spare gates
(see Change after Release 1.2 (Release 1.2.1)). The flops are swapped for
scan flops and the chains stitched in the layout flow, and the RTL drives
``scan_out`` low. Each
bank has two chains and the top four (*Interface specification*, section
Clocks, resets and test, gives the numbering). No chain mixes clocks, and no
chain ends on the first stage of a synchronizer. ASAP7's scan flop has only an
inverting output, so a chain may invert between its input and output. With
the bank's register count from its first synthesis (see Pending-miss table),
a bank chain is about 2,430 flops long.

The shift mode runs both clocks at 100 MHz (10 ns) and holds ``test_mode``
high, which opens every clock gate. ``scan_en`` switches between shift and
capture there, and its constraints leave it free, so that its paths to the
scan enable of every scan flop are timed at 10 ns at both levels. A short
simulation of the shift mode checks every chain end to end.

Cells
-----

SLVT cells may make up at most 25% of the cells at each level. The
specification's other targets (corners, uncertainties, port budgets, IR drop,
workload goals) are held in its limits files and checked by sign-off.

Change after Release 1.2 (Release 1.2.1)
----------------------------------------

From Release 1.2.1 a read beat with ``m_axi_rlast`` 0 is an error response,
as one with RRESP other than 0, so nothing is installed, every waiting
request gets status 2 and the next request for the slice misses and reads it
again, while a beat for an entry flagged for refetch is still discarded. ID
reads 0xEC3A0002, and the rules are those of *Interface specification*,
sections AXI4 read master and Cache, misses and fills.

In the RTL the change adds a plain register ``pin_rlast`` to
``ecmp_fill_router``, beside the other R pin registers, and a beat's error
bit becomes ``pin_rresp != 0 | !pin_rlast``. ``ID_VALUE`` becomes
32'hec3a0002, and ``m_axi_rlast`` leaves the top's list of unread inputs.
The released RTL, testbench and flow stay as they are, so make still builds
Release 1.2. The change is kept as a patch of the RTL (``eco/rtl.patch``)
and one of the testbench (``eco/tb.patch``), which make applies to a copy
under ``build/ecmp_resolver_eco/src``. The patched testbench adds the runs
``rlast_error``, ``rlast_refetch``, ``rlast_merged`` and ``id_read``, and
every run reads ID at its end. Sign-off takes at most 12 runs, the released
list, so the patched ``axi_error`` run also runs the three RLAST cases after
its released stimulus.

The layout is changed in the metal layers alone, on the top's released
routed database, with 13 of the top's spare cells, following the rules of
section Spare cells. The bank is not touched, and the changed top uses the
bank's Release 1.2 views. The changed top's routed database
(``build/ecmp_resolver_eco/final/ecmp_resolver.odb``) is the start of the
next metal-only change, which takes its spares from the 387 left at the top
(all 320 of the bank are left). The edit takes a spare only while every
input is still on its cluster's tie nets, so a spare used here cannot be
taken again.

Spare cells used
~~~~~~~~~~~~~~~~

Two clusters take part. ``spare_c09`` stands in the hub at about (51 to 56,
72.6 to 73.5) um, inside the ungated ``clk`` leaf ``clknet_leaf_111_clk``,
and ``spare_c12`` at about (192 to 197, 72 to 73.5) um, north of the fill
router. Every cell but the two of the error term is in ``spare_c09``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - Instance
     - Cell
     - Function
     - Nets
   * - ``spare_c09_buf2``
     - ``BUFx2``
     - port buffer of ``m_axi_rlast``
     - A ``m_axi_rlast``, Y ``rlast_buffered``
   * - ``spare_c09_nor2``
     - ``NOR2x1``
     - hold delay, inverter (B tied low)
     - A ``rlast_buffered``, B ``spare_c09_lo``, Y ``rlast_delayed_1``
   * - ``spare_c09_nor3``
     - ``NOR3x1``
     - hold delay, inverter (B and C tied low)
     - A ``rlast_delayed_1``, B and C ``spare_c09_lo``, Y
       ``rlast_delayed_2``
   * - ``spare_c09_inv4``
     - ``INVx4``
     - inverts RLAST for the scan mux
     - A ``rlast_delayed_2``, Y ``rlast_inverted``
   * - ``spare_c09_inv2``
     - ``INVx2``
     - inverts ``scan_en``
     - A the ``scan_en`` net, Y ``rlast_scan_enable_n``
   * - ``spare_c09_aoi22``
     - ``AOI22x1``
     - scan mux of ``pin_rlast``
     - A1 the ``scan_en`` net, A2 the chain's scan data, B1
       ``rlast_scan_enable_n``, B2 ``rlast_inverted``, Y ``rlast_mux``
   * - ``spare_c09_dff0``
     - ``DFFHQNx1``
     - ``pin_rlast``, holds RLAST
     - D ``rlast_mux``, CLK ``clknet_leaf_111_clk``, QN
       ``u_fill_router.pin_rlast_n``
   * - ``spare_c09_buf4``
     - ``BUFx4``
     - drives the complement of RLAST over about 140 um to ``spare_c12``
     - A ``u_fill_router.pin_rlast_n``, Y ``rlast_n_buffered``
   * - ``spare_c12_inv2``
     - ``INVx2``
     - RRESP error, the inverse of the released "both RRESP bits 0" term
     - A the released term, Y ``rresp_error``
   * - ``spare_c12_nor2``
     - ``NOR2x1``
     - good beat, NOR of RRESP error and not RLAST
     - A ``rresp_error``, B ``rlast_n_buffered``, Y ``beat_ok``
   * - ``spare_c09_xor2``
     - ``XOR2x1``
     - next state of ``apb_prdata[0]``
     - A the released next state, B the ID read term, Y
       ``apb_prdata_0_next``
   * - ``spare_c09_nand2``
     - ``NAND2x1``
     - inverts the ID read term (B tied high)
     - A the ID read term, B ``spare_c09_hi``, Y ``id_read_n``
   * - ``spare_c09_xnor2``
     - ``XNOR2x1``
     - next state of ``apb_prdata[1]``
     - A the released next state, B ``id_read_n``, Y ``apb_prdata_1_next``

RLAST runs from the pin to ``spare_c09``, through the port buffer and the
hold delay, and is inverted into the scan mux. With ``scan_en`` low the mux
gives RLAST at D, so the flop holds RLAST and its QN carries the complement.
``spare_c09_buf4`` drives that complement to ``spare_c12``. There
``spare_c12_nor2`` forms the good-beat term, which is high only when both
RRESP bits are 0 and RLAST is 1. It now drives the error-bit muxes of the
three R queue entries in place of the released AND2 on the two RRESP pin
registers' outputs. That AND2 keeps its place, and its output is left without
loads.

A read of ID loads 0xEC3A0001 in the released logic, so bit 0 must fall and
bit 1 rise on that read. Bit 0's next state is the released one XOR the read
term of ID, and bit 1's is the released one XNOR the inverted read term,
because a cluster holds one ``XOR2x1`` and one ``XNOR2x1``. Neither the
read term nor the RRESP gate keeps a name from synthesis, so the edit finds
both by their connections. The RRESP gate is the one gate on both RRESP pin
registers' outputs. The read term is the one net that feeds the next-state
gate of every bit from 16 to 31 that is set in ID and of none that is clear
in it.

The reach of the spares (section Spare cells) is checked on the changed top
as well, with every register within 60 um of an unused spare of each type.
A cluster of the row along the south edge (``spare_c00`` to ``spare_c08``)
is the only one within 60 um of the registers below it, so a cell taken
there leaves those registers beyond reach for its type (*Design review*,
section Change after Release 1.2). The change therefore takes its cells from
``spare_c09`` and ``spare_c12``, which have neighbouring clusters on every
side, though clusters of the south row stand nearer the pin and the fill
router.

Clock of pin_rlast
~~~~~~~~~~~~~~~~~~

The flop must be clocked from an ungated ``clk`` leaf, like the other R pin
registers, and stand within 30 ps of the mean clock arrival at the ``clk``
registers at SS, TT and FF (section Clocks). A ``pclk`` clock or a gated
leaf would capture RLAST in another cycle than the rest of the beat.

The spare flip-flop of the cluster nearest the pin, ``spare_c00_dff0``,
stands about 35 um from it. No ``clk`` register stands within 30 um of
``spare_c00``, whose neighbours are the APB block's ``pclk`` registers, and
the nearest ungated ``clk`` leaf sinks are 28 um or more away (y from
52.6 um), so that flop would need a long new branch of a leaf.
``spare_c09`` stands inside the ungated leaf ``clknet_leaf_111_clk``, so
``spare_c09_dff0`` is ``pin_rlast`` and is clocked from that leaf. Only
buffers stand between the leaf and the ``clk`` pin, and the edit takes no
leaf with anything but buffers and inverters on that path.

In the trial build, timed with the flow's parasitics, ``pin_rlast`` arrives
11.8 ps before the mean at SS and 7.0 ps before it at FF.
``make eco-arrival`` lists its arrival with sign-off's parasitics at the
three corners against the 30 ps limit: 11.1 ps (SS), 7.9 ps (TT) and
6.5 ps (FF) before the mean in the Release 1.2.1 run.

Port path and hold
~~~~~~~~~~~~~~~~~~

``m_axi_rlast`` is unread in Release 1.2, so it has no port buffer, and
``spare_c09_buf2`` becomes one. The port's net runs about 85 um to it from
the pin, which is at x = 63.5 um on the south edge. Without a delay, the
input's hold at FF failed by 2.6 ps with the flow's parasitics. Two
inverters of ``spare_c09`` therefore stand between the port buffer and the
data inverter, ``spare_c09_nor2`` with B tied low and ``spare_c09_nor3``
with B and C tied low. The change's settings list
them as ``rlast_hold_delay``, and the edit refuses a delay with an odd
number of inversions. In the trial build, with the flow's parasitics, RLAST
has 109.8 ps of setup slack at SS and 19.2 ps of hold slack at FF, and the
path from ``pin_rlast`` through the error term to the R queue has over
400 ps of setup slack. ``make eco-arrival`` prints RLAST's setup and hold
slack with sign-off's parasitics: +113.5 ps at SS and +15.8 ps at FF in the
Release 1.2.1 run.

Scan
~~~~

``spare_c09_dff0`` is a plain ``DFFHQNx1`` and the block is full scan, so
the flop joins a ``clk`` chain through a scan mux of spare gates. It enters
chain 16 just ahead of ``g_lane[0].u_bucket.stage1_group[10]``,
a scan flop on the same leaf 0.32 um away. The net that fed that flop's SI
now feeds the mux's A2, and the new flop's QN drives that SI. With
``scan_en`` high the mux gives the inverse of the scan data at D, so QN
passes the scan data without inversion. The chain grows by one flop and
still does not invert.

The scan shift simulation of the changed top (``make eco-scan-sim``)
traces and shifts every chain, the longer one included. The placement check
accepts a plain flop only as a listed used spare behind a scan mux on a
chain, and a case with the mux's select moved to the tie net must fail it.
Sign-off's equivalence check holds ``scan_en`` and ``test_mode`` at 0, so
it proves the functional path through the mux.

Routing of the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edit changes 24 nets: the 13 new nets of the table, and of the
released ones ``m_axi_rlast``, the three tie nets that lose or gain spare
pins (``spare_c09_lo``, ``spare_c09_hi`` and ``spare_c12_lo``), the
``scan_en`` net and the chain's scan data net at the mux, the clock leaf,
the released RRESP term, the ID read term and the two released next-state
nets. A net that lost a pin loses its wires, since they still reach that
pin. Seven do so (the three tie nets, the scan data net, the RRESP term and
the two next-state nets). One that only gained a pin (the clock leaf, the
``scan_en`` net and the ID read term) keeps them, and the router adds the
branch.

Given the edited database, the router moves neighbouring wires and clock
trunks to make way, and neither FIXED wiring nor ``dont_touch`` stops it.
The changed nets are therefore routed alone, in a scratch session that reads
the edited DEF and holds every other net as special wiring, which the router
leaves as it is. A routing blockage on M2 to M7 over the south strip's mouth
(x 190.05 to 206.05 um, y 0 to 18 um), where the global route is fullest
(see Status of the figures), keeps every new wire out of it. The changed
nets' wiring is then spliced into the edited DEF, and a violation of the
scratch session on a changed net stops the step. The result is read back
and checked. The router's check must find no violation, and the wiring check
no more faults than in Release 1.2, which has one (a loop on
``clknet_leaf_14_clk``). The checked layout is written as the stage's
database, and the flow's own final stage writes the views from it. The used
gates and the tie nets get ``dont_touch`` again, and the flop stays free as
the unused spare flip-flops do.

What stays frozen
~~~~~~~~~~~~~~~~~

Every cell keeps its master, place and orientation, the unused spares and
the unloaded AND2 included. Fill, taps, the power grid, the pins and the
outline are unchanged. Only wires and vias of M1 to M7 change, and V7, M8,
V8 and M9 stay as released. Sign-off's ``[frozen]`` check of the changed top
compares it with Release 1.2's routed DEF as section Spare cells lays down,
and its goals allow no cell added, removed, moved or resized. It also counts
the nets rerouted, 24 in the Release 1.2.1 run. Sign-off's equivalence check
proves the changed netlist equal to the patched RTL, synthesized as the
released RTL was.

In the Release 1.2.1 run sign-off reads +13.6 ps of setup at SS and
+14.7 ps of hold at FF on the changed top, and its port registers stand at
most 31.1 ps (SS), 31.0 ps (TT) and 31.5 ps (FF) from the mean, as in
Release 1.2.

Checks of the change
~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds the bank and Release 1.2's top, makes the change and
signs off the bank and the changed top, and ``make signoff-release-1.2``
signs off Release 1.2's own top. The checks of the change are these.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Check
     - What it runs
   * - ``make eco-function`` (CI)
     - sign-off's lock, design, testbench, mutant and coverage checks on the
       patched copy, with the RLAST cases in ``axi_error``
   * - ``make eco-bench-all``
     - every run of the patched testbench, the four that the change adds
       included
   * - ``make eco-bench-bad``
     - the patched testbench against the released RTL, which must fail
       ``rlast_error``, ``rlast_merged``, ``id_read`` and ``axi_error``
   * - Sign-off of the changed top
     - every check of sign-off, ``[frozen]`` and equivalence with the
       patched RTL included
   * - ``make eco-arrival``
     - clock arrival of ``pin_rlast`` against the mean at SS, TT and FF,
       and RLAST's setup and hold slack
   * - ``make eco-checks``
     - scan shift of every chain, the four-state reset simulation of the
       patched RTL, the layout targets (flat timing and skew, SLVT share,
       utilization, channels, rule report, and the spare cells with the list
       of used spares), the placement check, the chip abstract's check and
       the stand-alone constraints, with the failing cases of the spare-cell
       and placement checks

In the Release 1.2.1 run every check of ``make eco-checks`` passes, with
these figures, which the trial build gave too.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Check
     - Release 1.2.1 run
   * - Scan shift
     - every chain end to end, chain 16 with 3,127 flops
   * - Flat timing
     - setup +9.08 ps at SS (Release 1.2: +5.98 ps), hold +15.77 ps at FF
       (as in Release 1.2)
   * - Core skew
     - 61.3 ps at SS and 59.0 ps at FF (limit 100 ps)
   * - SLVT share
     - 0% (limit 25%)
   * - Utilization
     - 54.39%, as in Release 1.2
   * - Spare cells
     - the 13 used spares listed and in use, and every register of the top
       (9,454) within 60 um of an unused spare of each type
   * - Reset simulation, channels, rule report, placement check, chip
       abstract, stand-alone constraints
     - pass

Every port path's setup slack moved by the same 3.1 ps against Release 1.2,
so the reference of the port budgets moved and not the paths. The input
delays count from the register nearest the mean clock arrival at every
corner, picked again on each layout. ``pin_rlast`` joins the ``clk``
registers and moves the mean, and the pick went from a merge queue register
(late arrival 400.25 ps at SS) to a relay register of port 1 (397.91 ps),
while the worst path's capture clock stayed at 1,271.7 ps (*Release 1.2.1
run*).

Each fault that the change was checked against is listed with its check in
*Design review*, section Change after Release 1.2.

Verification
------------

The reference model and this specification come before the RTL. The
self-checking top-level testbench is written from *Interface specification* by
an author other than the RTL's, models the AXI memory with about 400 ns of
latency and responses out of order, and checks every result against the
model. Each fault found in the design review has a run, an assertion or a
layout run that fails on it, listed in *Design review*. The tool that runs
each step is listed in the README of the ``tools`` directory.

Protocol models
~~~~~~~~~~~~~~~

The invalidate, fill and refetch protocol and the bank pipeline, cycle by
cycle, are checked by two small models. *Protocol models* describes them,
their sizes, what they leave out, and what they found. The bank RTL takes one
cycle more than the pipeline model between the decision on a buffered response
and its install, the preread (see Fill). It chooses the way in that cycle, so
a hit and an install never write the LRU bits in the same cycle.

RTL freeze
----------

The RTL of both levels is frozen from the commit that adds this section.
A later change to it needs a reason from a report, a review or a failing
test, named in its commit. The outline is frozen with it:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Bounding box
     - 576 x 384 um (3:2), origin at the south-west corner
   * - L
     - the box less the notch from (384, 192) to (576, 384) um, 184,320 um2
   * - Bank
     - 80.73 x 173.88 um, 1,495 sites by 644 rows
   * - Banks
     - lower-left corners as in Tiles and rows, all R0

The numbers follow from the bank and the channels. At 54% utilization the
bank's 3,480 um2 of cells and 4,073 um2 of memories need 13,987 um2 of core,
which over its 173.34 um of rows gives 1,495 sites, or 80.73 um (see Bank).
Stood on the 18 um strip, a bank of 173.88 um ends at 191.88 um, under the
notch's south edge, so the tile side s is 192 um and the box is 3s x 2s. The
upper row stands 12 um above the lower, at 203.88 um, and ends at 377.76 um,
inside the 384 um. Four banks and three gaps of 11.862 um take 358.5 um of
the 384 um of two tiles, so no channel between partitions is wider than
12 um (11.862 um between the banks of a row, 12.0 um between the rows). The
routed layouts keep this outline (*Bank: first clock tree, routing and
sign-off* and *Top: first clock tree, routing and sign-off*).

One change followed the freeze. The top's sign-off run of ``74dd42e`` missed
hold at FF by 2.5 ps on the AXI read-data inputs, whose skid entry put a mux
between pin and register, so every R input now loads a plain register at the
pins ahead of a 3-entry R queue (see AXI read master, and the run record
*Closure of both levels*). A miss takes one cycle more, and the bank and the
outline are unchanged.

Release 1.2.1 changes the function, and the frozen RTL stays as it is.
The change is a patch applied to a copy of the RTL, and the layout is
changed in the metal layers alone (see Change after Release 1.2 (Release
1.2.1)).

Status of the figures
---------------------

Release 1.2 is commit ``596e260``. Its release run (run record *Release 1.2
run*) built both levels from a clean checkout to routed databases and GDS in
one ``make signoff``, and both passed sign-off there (SIGNOFF PASS for
``ecmp_bank`` and ``ecmp_resolver``), with the project's own checks: flat
timing through both levels (setup +5.98 ps at SS, hold +15.77 ps at FF),
core skew, SLVT share, bank utilization (54.39% with the spare cells), channel
widths, the rule report, the spare cells, the scan shift and the four-state
reset simulations. A second build of the same commit gave both levels'
routed DEF, database and GDS byte for byte. The figures of this
specification that name no other run are that run's. Against Release 1.1
(``cb1188a``, run record *Release 1.1 run*) the spare cells were added at
both levels (section Spare cells), the top's grid changed in the south strip
(section Power), and the top's pins are held at their Release 1.1 places.
One target of the floorplan is still missed: the top's global route leaves
16 tracks of overflow on 16 gcell edges before detailed routing (18 in
Release 1.1, 307 in Release 1.0), which then ends with no violation (listed
in the project's pending items with its cause). Every timing figure rests on
the memories' typical-only views, so it is an estimate, and it stays one
after sign-off too. The stage 2 budget above is from the plan, not from a
run. The earlier figures of the first placements are kept in the run table.

The figures of section Change after Release 1.2 (Release 1.2.1) come from
the Release 1.2.1 run, or from a trial build of the change where they say
so.
