Umber-SRR interface specification
=================================

Umber-SRR resolves sparse-texture residency for one shader cluster. Each of
its four pipes takes one quad of four pixels a cycle, finds the texture tiles
that the bilinear taps of each pixel read, and looks up in a residency cache
whether those tiles are in memory. A pixel that would read a tile that is not
resident has its LOD raised to a level at which its taps are resident, and its
taps are computed again at that level. The rewritten quad leaves 12 cycles
after it entered. The cache in each pipe is filled from a residency store in
the top, which the MMU writes over the update port. Slot registers, counters
and status are reached over APB.

The top module is ``umber_srr``. It holds four instances of the partition
``srr_pipe``, named ``u_pipe0`` (north) to ``u_pipe3`` (south). The partition
is hardened once and placed four times, so its ports are specified here as
well as those of the top.


Clocks and modes
----------------

``tclk`` runs at 1.0 GHz and clocks every register except the pclk half of
the APB bridge, which runs on ``pclk`` at 100 MHz. The two clocks are
asynchronous. In this document a cycle is a ``tclk`` cycle, and a signal is
sampled at the rising edge of its clock.

.. table:: Modes

   =====  =========  =======  ==========  ============
   Mode   test_mode  scan_en  mbist_mode  tclk
   =====  =========  =======  ==========  ============
   func   0          0        0           1.0 GHz
   shift  1          1        0           100 MHz
   bist   0          0        1           1.0 GHz
   =====  =========  =======  ==========  ============

``test_mode`` and ``mbist_mode`` may change only while both ``trst_n`` and
``prst_n`` are asserted. Scan and memory BIST are described in section Test.


Ports
-----

In the tables, p is a pipe number from 0 to 3. A port marked static holds its
value outside reset.

.. table:: Ports of umber_srr

   ===============  ===  =====  ======  ==========================================================
   Name             Dir  Width  Clock   Meaning
   ===============  ===  =====  ======  ==========================================================
   tclk             in   1              Main clock
   pclk             in   1              APB clock
   trst_n           in   1      async   Reset of the tclk domain, active low
   prst_n           in   1      async   Reset of the APB bridge, active low
   test_mode        in   1      static  Scan test mode
   scan_en          in   1      tclk    Scan shift enable
   mbist_mode       in   1      static  Memory BIST mode
   scan_in          in   144    tclk    Chain inputs, [32p+31:32p] for pipe p and [143:128] for the top
   scan_out         out  144    tclk    Chain outputs, in the order of scan_in
   mbist_done       out  1      tclk    All five BIST engines have finished, held until reset
   mbist_fail       out  1      tclk    An engine found a fault, valid with mbist_done and held
   qin{p}_valid     in   1      tclk    A quad is on qin{p}_data
   qin{p}_data      in   230    tclk    Quad for pipe p (section Quad)
   qout{p}_valid    out  1      tclk    A beat is on qout{p}_data
   qout{p}_data     out  640    tclk    Beat of a rewritten quad (section Output beat)
   upd_valid        in   1      tclk    An update beat is on upd_data
   upd_data         in   128    tclk    Update beat (section Update beat)
   upd_ready        out  1      tclk    The store accepts a beat at this edge
   apb_psel         in   1      pclk    APB select
   apb_penable      in   1      pclk    APB enable
   apb_pwrite       in   1      pclk    Write when high
   apb_paddr        in   12     pclk    Byte address (section Registers)
   apb_pwdata       in   32     pclk    Write data
   apb_prdata       out  32     pclk    Read data
   apb_pready       out  1      pclk    Transfer complete
   apb_pslverr      out  1      pclk    Transfer refused, valid with apb_pready
   ===============  ===  =====  ======  ==========================================================

.. table:: Ports of srr_pipe

   ===================  ===  =====  ======  ==========================================================
   Name                 Dir  Width  Clock   Meaning
   ===================  ===  =====  ======  ==========================================================
   tclk                 in   1              Clock
   rst_n                in   1      tclk    Synchronous reset, active low
   test_mode            in   1      static  Scan test mode
   scan_en              in   1      tclk    Scan shift enable
   scan_in              in   32     tclk    Chain inputs
   scan_out             out  32     tclk    Chain outputs (tied low in the RTL and stitched by the flow)
   mbist_mode           in   1      static  Memory BIST mode
   mbist_start          in   1      tclk    One-cycle pulse that starts the BIST engine
   mbist_done           out  1      tclk    The engine has finished, held until reset or the next mbist_start
   mbist_fail           out  1      tclk    The engine found a fault, held until reset
   qin_valid            in   1      tclk    A quad is on qin_data
   qin_data             in   230    tclk    Quad (section Quad)
   qout_valid           out  1      tclk    A beat is on qout_data
   qout_data            out  640    tclk    Beat of a rewritten quad (section Output beat)
   miss_valid           out  1      tclk    A miss request is on miss_key and miss_entry
   miss_key             out  18     tclk    Region key of the miss
   miss_entry           out  5      tclk    Miss queue entry that waits for the fill
   miss_ready           in   1      tclk    The top takes the request at this edge
   fill_valid           in   1      tclk    A fill or invalidation is on the fill ports
   fill_op              in   1      tclk    0 for a fill, 1 for an invalidation
   fill_entry           in   5      tclk    Entry that the fill answers
   fill_key             in   18     tclk    Region key
   fill_min_lod         in   4      tclk    Min-LOD of the region
   fill_resident        in   64     tclk    Residency of the region's 64 tiles
   slot_valid           in   1      tclk    Write slot_data into the slot copy
   slot_index           in   6      tclk    Slot number
   slot_data            in   13     tclk    Slot register (section Slot register)
   event_quad_dropped   out  1      tclk    One-cycle pulse for each dropped quad
   event_miss_dropped   out  1      tclk    One-cycle pulse in a cycle with a dropped miss
   ===================  ===  =====  ======  ==========================================================

The cache-fill ports (``miss_*``, ``fill_*``, ``slot_*`` and
``event_*``) are registered at both ends.


Formats
-------

Quad
~~~~

A quad holds four pixels and one slot. Pixel p occupies bits
[56p+55:56p].

.. table:: Quad on qin_data

   ===============  =====  ================================================
   Bits             Field  Meaning
   ===============  =====  ================================================
   [56p+23:56p]     u      Horizontal position, 16.8 fixed point, in texels of mip 0
   [56p+47:56p+24]  v      Vertical position, 16.8 fixed point, in texels of mip 0
   [56p+55:56p+48]  lod    Requested LOD, 4.4 fixed point
   [229:224]        slot   Number of the slot register that describes the texture
   ===============  =====  ================================================

Slot register
~~~~~~~~~~~~~

The top holds 64 slot registers and copies each write into every pipe. At a
pipe's ports, a quad sampled after the edge that samples ``slot_valid`` uses
the new value, and one sampled at that edge or earlier the old value.

.. table:: Slot register

   ======  ===========  ==========================================
   Bits    Field        Meaning
   ======  ===========  ==========================================
   [3:0]   log2w        log2 of the mip-0 width in texels, 0 to 14
   [7:4]   log2h        log2 of the mip-0 height in texels, 0 to 14
   [11:8]  T            Tail level, the first mip of the packed tail
   [12]    trilinear    Each quad takes two beats, one per mip
   ======  ===========  ==========================================

The last mip is L = max(log2w, log2h). A write with log2w > 14, log2h > 14,
T > L or T > 8 is refused and leaves the register unchanged. Mips from T to L
form the packed tail, which is resident while the slot is bound, so a tap at
or above T is never looked up, never misses and is never filled.

Region key and residency bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile is 128 by 128 texels of one mip. A region is 8 by 8 tiles of one mip of
one slot and is named by an 18-bit key.

.. table:: Region key

   ========  =====  ======================================
   Bits      Field  Meaning
   ========  =====  ======================================
   [3:0]     rx     Region column, tile column tx >> 3
   [7:4]     ry     Region row, tile row ty >> 3
   [11:8]    mip    Mip of the region
   [17:12]   slot   Slot
   ========  =====  ======================================

The cache set of a key is key[6:0] ^ key[13:7] and its tag is key[17:7], so
key[6:0] = set ^ tag[6:0]. The store set is {key[17] ^ key[14], cache set},
eight bits whose low seven are the cache set.

The 64 residency bits of a region are numbered ty[2:0] * 8 + tx[2:0]. A tile
has the parity b = {ty[0], tx[0]}, which selects one of the four cache banks,
and the bit index {ty[2:1], tx[2:1]} among the 16 bits of its parity. Bank b
holds the bits res16[idx] = res64[{idx[3:2], b[1], idx[1:0], b[0]}].

Cache word
~~~~~~~~~~

Each bank has 128 sets of one 64-bit word, way 0 in bits [31:0] and way 1 in
bits [63:32].

.. table:: Cache way

   ========  =========  ====================================================
   Bits      Field      Meaning
   ========  =========  ====================================================
   [15:0]    resident   Residency of this bank's parity, indexed as above
   [19:16]   min_lod    Min-LOD of the region, code 15 meaning the slot's T
   [30:20]   tag        key[17:7]
   [31]      valid      The way holds a region
   ========  =========  ====================================================

Code 15 is resolved to T at tag compare from the slot fields that travel with
the quad, so a cached absent region takes the tail level of the slot as it is
bound when the quad enters.

Store word
~~~~~~~~~~

The store has four ways of 256 sets, one ``fakeram_256x128`` for each way,
which gives room for 1,024 regions.

.. table:: Store word

   ==========  =========  ======================================
   Bits        Field      Meaning
   ==========  =========  ======================================
   [0]         valid      The way holds a region
   [18:1]      key        Region key
   [22:19]     min_lod    Min-LOD of the region
   [86:23]     resident   Residency of the 64 tiles
   [127:87]               Zero
   ==========  =========  ======================================

Update beat
~~~~~~~~~~~

.. table:: Update beat on upd_data

   ==========  =========  =================================================
   Bits        Field      Meaning
   ==========  =========  =================================================
   [0]         valid      1 writes the region, 0 removes it
   [2:1]       way        Store way to write
   [20:3]      key        Region key, which also selects the store set
   [24:21]     min_lod    Min-LOD of the region
   [88:25]     resident   Residency of the 64 tiles
   [127:89]               Must be zero, ignored
   ==========  =========  =================================================

Miss and fill messages
~~~~~~~~~~~~~~~~~~~~~~

A miss request is a valid/ready transfer. The pipe holds ``miss_valid``,
``miss_key`` and ``miss_entry`` until the edge at which ``miss_ready`` is high.
The fill channel has no back pressure, and the pipe writes one message in
every cycle in which ``fill_valid`` is high. Fills may answer the waiting
entries in any order.

.. table:: Messages on the fill channel

   ==============  ========================  ==============================
   Field           Fill (fill_op = 0)        Invalidation (fill_op = 1)
   ==============  ========================  ==============================
   fill_entry      Entry of the miss         Ignored
   fill_key        Key of the miss           Key whose cache set is cleared
   fill_min_lod    Min-LOD from the store    Ignored
   fill_resident   Residency from the store  Ignored
   ==============  ========================  ==============================

A fill writes {1, key[17:7], min_lod, res16} into the way that the entry chose,
at the set of ``fill_key``, in all four banks, each bank with its 16
residency bits. An invalidation clears both valid bits (word bits 31 and 63)
of that set in all four banks and leaves the other bits alone.

Output beat
~~~~~~~~~~~

A beat carries 16 taps, tap i = 4p + j being tap j of pixel p. Tap i occupies
bits [37i+36:37i].

.. table:: Tap in an output beat

   ========  ========  ==========================================================
   Bits      Field     Meaning
   ========  ========  ==========================================================
   [6:0]     x         Texel column within the tile
   [13:7]    y         Texel row within the tile
   [20:14]   tx        Tile column
   [27:21]   ty        Tile row
   [31:28]   mip       Mip of the tap
   [32]      resident  Lookup result of this tap of this pass, before the clamp
   [36:33]   first     Lowest tap index j <= i with the same mip, tx and ty
   ========  ========  ==========================================================

.. table:: Output beat on qout_data

   ==========  =========  ==========================================================
   Bits        Field      Meaning
   ==========  =========  ==========================================================
   [591:0]     taps       Taps 0 to 15
   [623:592]   lod        Rewritten LOD of pixel p in [592+8p+7:592+8p], 4.4 fixed point
   [627:624]   clamped    Bit p is set when pixel p had a nonresident tap in either pass
   [633:628]   slot       Slot of the quad
   [634]       beat       0 for the first beat, 1 for the second beat of a trilinear quad
   [635]       trilinear  The quad is trilinear
   [639:636]   tail       Bit p is set when the mip of pixel p in this beat is at or above T
   ==========  =========  ==========================================================

The data is undefined while ``qout_valid`` is low.


Quad path
---------

Footprint
~~~~~~~~~

The footprint is computed twice for each pass of a quad, first at the
requested LOD for the lookup and then at the rewritten LOD for the output.
For a pixel with position (u, v) and LOD lod the mip of a pass is

::

   m   = min(lod[7:4], L)         bilinear quad, and beat 0 of a trilinear quad
   m   = min(lod[7:4] + 1, L)     beat 1 of a trilinear quad (a 5-bit sum)

Only the integer part of the LOD is used, and it is never rounded. The taps at
mip m follow from the width at that mip with repeat wrap:

::

   Wm  = 1 << max(0, log2w - m)
   u_m = u >> m                              16.8, the bits shifted out are lost
   x0  = ((u_m - 0x80) >>> 8) & (Wm - 1)     signed arithmetic
   x1  = (x0 + 1) & (Wm - 1)

The rows y0 and y1 follow in the same way from v and the height. Tap j of the
pixel is (x0, y0), (x1, y0), (x0, y1) and (x1, y1) for j = 0 to 3. A texel x
lies in tile column tx = x >> 7 at column x & 127 within the tile, and in
region column tx >> 3. The four taps of a pixel fall in at most one tile of
each parity, because neighbouring tiles differ in parity.

Lookup
~~~~~~

A tap whose mip is below T needs a lookup. Each bank reads at most one set a
cycle. The bank of parity b takes the tile of the first pixel, in the order 0
to 3, that has a tap of parity b needing a lookup, and reads the cache set of
that tile's key. A bank with no such tap does not read. A tap is in the read
region when its key equals the key that its bank read. The read hits when a
valid way has the tag key[17:7] of the read key, and way 0 is used when both
ways hit.

.. table:: Result of the lookup for each tap

   ===============================================  ===================  ===================  ===============
   Tap                                              resident             min-LOD              Fill requested
   ===============================================  ===================  ===================  ===============
   Mip at or above T                                1                    0                    No
   In the read region, read hits                    Bit of the hit way   Min-LOD of the way   No
   In the read region, read misses                  0                    T                    Read key
   Outside the read region, read hits, pixel near   0                    Min-LOD of the way   No
   Outside the read region, otherwise               0                    T                    No
   ===============================================  ===================  ===================  ===============

A min-LOD of code 15 from a way stands for T. The pixel of a tap is near the
read region when its sample point, at the mip m_r of the read region, lies
in the region or within four tiles of it. With rx_r and ry_r the region
column and row of the read key,

::

   sx     = ((u[23:8] >> m_r) & (Wm_r - 1)) >> 7
   near_x = 8 * rx_r - 4 <= sx <= 8 * rx_r + 11     signed, without wrap

where Wm_r is the width at mip m_r, and near_y alike from v and the height.
The pixel is near when near_x and near_y both hold. The design plan, section
Margin of the near rule, shows why four tiles are enough.

Clamp
~~~~~

A pixel is clamped when any of its taps has resident 0, in either pass of a
trilinear quad. Its rewritten LOD is then max(lod, {maxmin, 4'b0000}), where
maxmin is the highest min-LOD among its taps in both passes. A pixel that is
not clamped keeps its LOD. The footprint is computed again at the rewritten
LOD, and those taps leave in the output beat. Both beats of a trilinear quad
carry the same rewritten LOD and clamped flags.

The output bit ``first`` of tap i is the lowest index j <= i whose tap has the
same mip, tile column and tile row, so it is i for a tap whose tile no lower
tap shares.

Timing
~~~~~~

The quad path has 12 registers in the pipe and none in the top. A quad sampled
at edge t leaves with ``qout_valid`` high at edge t + 12, whatever its
content. A trilinear quad leaves its second beat at edge t + 13, and the input
cycle at edge t + 1 must be empty. A quad sampled there is dropped and counted
as a dropped quad, so the output never carries half of a trilinear quad. A
dropped quad takes no cycle, so the quad after it is taken. A pipe therefore
takes one bilinear quad a cycle, or one trilinear quad every two cycles.

What the result guarantees
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel that leaves unclamped had all its taps resident in the cache or in the
tail. A pixel that leaves clamped reads, at its rewritten LOD, only tiles that
the store marked resident when its fill was read, provided the MMU keeps its
duties (section The MMU). Once the invalidation of an update has been written,
no cache holds a word of that set older than the update. A miss is answered
at once with the tail level, so a tap can be clamped to the tail although the
store holds its region.


Cache fills
-----------

Miss queue
~~~~~~~~~~

Each bank that reads and misses requests a fill of its read key, so up to four
requests arise in a cycle. Each carries a victim way, chosen from the word
that the bank read. The victim is way 0 if it is invalid, else way 1 if it is
invalid, else the way given by bit tag[0] (key[7]) of the new key.

The queue holds ``MISS_QUEUE_DEPTH`` entries (see the design plan, section
Sizes). It takes at most one new entry a cycle, from the lowest-numbered bank
whose key is neither in the queue, waiting or in flight, nor taken in this
cycle. A request whose key is already in the queue or taken in this cycle is
merged with it. When a request with another key is left over, or a new key
finds the queue full, ``event_miss_dropped`` pulses once in that cycle. The
index of a new entry is the RTL's choice.

The pipe sends its waiting entries to the top, lowest index first. An entry
stays in the queue after it is sent until its fill is written, and is then
freed.

A quad sampled at edge t reads the banks at edge t + 4, and a bank that
misses meets the miss queue at edge t + 7. A message sampled on the fill
channel at edge f is written at edge f + 2, where a fill also frees its
entry, which can be taken again from edge f + 3.

Store and fills
~~~~~~~~~~~~~~~

The top takes the pipes' miss requests round robin. For each, the store reads
all four ways of the store set of the key. The lowest way that is valid and
holds the key hits, and the fill carries its min-LOD and residency. Without a
hit the fill carries min-LOD 15 and no resident tile, so the region is cached
as absent.

Fills take a bounded time, whatever the other pipes and the update port do.
When a lookup queues an entry in a pipe whose queue holds no other waiting
entry, the fill is written within 32 cycles of the edge that samples the
quad whose lookup queued the entry, so a quad sampled 32 or more cycles after
that one hits, unless an invalidation or another fill of the set has
replaced it since or meets the lookup (section Requests that meet). A pipe's
queue is served at least one entry every 32 cycles, so a queue of n entries
is filled within 32 n cycles of the edge that samples the last of their
quads.

Updates
~~~~~~~

An update beat is accepted at an edge at which ``upd_valid`` and ``upd_ready``
are both high. ``upd_valid`` may fall before its beat is accepted, and a beat
that is not accepted has no effect. The store writes the word of the named way
at the store set of the key, with the valid bit of the beat, and then sends an
invalidation of the cache set of the key to every pipe. The invalidation of a
beat accepted at edge A is written in every pipe at edge A + 8, so the last
beat that used the old word leaves by edge A + 16. ``upd_ready`` is low in the
cycle after an accepted beat, so at most one beat is accepted every two
cycles. It is also low during reset, during the sweep after reset (section
Reset) and in bist mode, and high at all other times in func mode.

The store performs one operation a cycle, an update write or a fill read. The
fills and invalidations of one pipe leave on its channel in the order in which
the store performed them.


The MMU
-------

The MMU owns the content of the store, and these are its duties:

* It places each region at the store set of its key in a way that it chooses.
  A region that it cannot place stays absent, and its pixels then use the
  tail level, which is always correct. It never holds one key in two ways of
  a set.
* It writes the min-LOD of a region as the finest mip l at which every tile of
  every mip from l to T - 1 that covers the region or one of its eight
  neighbours is resident. The neighbours wrap with repeat at the mip of the
  region. Where no mip below T qualifies, it writes 15. A change of residency
  in one region can change the min-LOD of its eight neighbours, and the MMU
  rewrites each region whose min-LOD changes.
* It makes a tile's memory valid before the beat that marks the tile resident.
* It keeps the memory of a tile that it removes valid for at least 32 cycles
  after the last beat that stops the store from relying on it is accepted.
  That is the beat that clears the tile's residency bit or removes its region,
  and any beat that raises the min-LOD of a neighbouring region because of
  it. Quads that looked up the region before the invalidation can still name
  the tile for that long.
* It removes every region of a slot before it writes the slot register with
  another texture.
* It sends zero in ``upd_data[127:89]`` and waits for ``upd_ready``.


Registers
---------

The APB registers lie in the tclk domain and are reached through the bridge,
which passes each transfer to tclk and back by a toggle handshake. The bridge
inserts wait states until the answer is back in pclk, and their number
depends on the phase of the clocks.

.. table:: APB registers

   ==========  ============  ======  ========  ===========  ================================================
   Address     Name          Access  Bits      Reset        Content
   ==========  ============  ======  ========  ===========  ================================================
   0x000       ID            RO      [31:0]    0x5352_0001  Identification
   0x004       STATUS        RO      [7:0]     0            Status of reset and BIST (table below)
   0x010+4p    QUAD_DROPS p  RW      [15:0]    0            Dropped quads of pipe p, saturating
   0x020+4p    MISS_DROPS p  RW      [15:0]    0            Cycles of pipe p with a dropped miss, saturating
   0x100+4s    SLOT s        RW      [12:0]    0            Slot register s, s = 0 to 63
   ==========  ============  ======  ========  ===========  ================================================

.. table:: STATUS

   =======  ==========  =====================================================
   Bits     Field       Meaning
   =======  ==========  =====================================================
   [0]      ready       The sweep after reset is done
   [1]      bist_done   All BIST engines have finished
   [2]      bist_fail   An engine found a fault
   [6:3]    pipe_fail   Bit 3 + p is set when the engine of pipe p failed
   [7]      store_fail  The engine of the store failed
   =======  ==========  =====================================================

A write of any value to a counter clears it. An event is counted at the second
edge after its pipe raises the event output. Bits outside those listed read as
zero, and writes to them are ignored. A transfer is refused with
``apb_pslverr`` and has no effect when its address is not in the table, when
``apb_paddr[1:0]`` is not zero, when it writes a read-only register, when it
writes a slot register with a value that section Slot register refuses, or
when the block is not ready (section Reset). Read data is undefined in a
refused transfer.

A quad uses the slot register that its pipe held when the quad entered, for
both of its beats. Quads sent after a slot write has completed on APB use the
new value.


Special cases
-------------

LODs in the tail and beyond the last mip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel whose mip is at or above T reads the packed tail. Its taps are
resident with no lookup, add 0 to maxmin and set the pixel's tail flag. A LOD
beyond the last mip selects mip L, which always lies in the tail because T is
at most L. The clamp never lowers a LOD, and the fraction of an unclamped LOD
leaves unchanged.

Quads wider than 2x2 tiles or across an integer LOD
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A quad whose pixels reach more than one tile of a parity, because they lie
far apart or because they straddle an integer LOD, still reads each bank once.
Taps outside the read region follow the last two rows of the table in
section Lookup.
They are never resident and never request a fill. Their pixel takes the
read region's min-LOD when its sample point is near that region, and the
tail level otherwise.

Slot rebinding
~~~~~~~~~~~~~~

A slot is rebound by writing its slot register after the MMU has removed
every region of the slot. The removals invalidate every cache set that could
hold them. A region of the slot that was cached as absent holds code 15,
which takes the new tail level. Quads for the new texture must be sent only
after the slot write has completed on APB.


Requests that meet
------------------

.. list-table:: Requests that meet on one address or resource
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A lookup reads a set of a bank in the cycle in which a fill or an
       invalidation writes that set
     - The read returns the written bits from the write, because the bank
       forwards the masked write data to the read. The macro does not define
       the rest of the word in that cycle, so a way whose valid bit the write
       leaves out reads as invalid. An invalidation reads as two invalid ways.
       A fill reads as the filled way and an invalid other way, whose region
       then misses once more and is filled again.
   * - A fill and an invalidation for one pipe and one set
     - They never share a cycle, because the channel carries one message a
       cycle. The pipe writes them in their order on the channel.
   * - An update and a pending miss for one region
     - The store performs the fill read and the update write in either order.
       If the fill is read first, the old word is written and then cleared by
       the invalidation. If the update is written first, the invalidation
       arrives first and the fill brings the new word. No word older than the
       update stays valid after its invalidation.
   * - An update write and fill reads of one store set in one cycle
     - The store performs one of them per cycle, in an order that is free.
       Each pipe sees the results in the order in which the store performed
       them.
   * - Two update beats for one way
     - The later beat's word stays.
   * - Several miss requests in one cycle
     - One new entry, from the lowest-numbered bank with a new key. Requests
       with the same key are merged. Any other new key is dropped and
       ``event_miss_dropped`` pulses once.
   * - A miss request when the queue is full
     - A new key is dropped and ``event_miss_dropped`` pulses once. The tap
       has already been answered with the tail level.
   * - Miss requests of several pipes
     - The top grants them round robin.
   * - Two entries of one cache set that choose one victim way
     - The later fill replaces the earlier one, which costs a later miss.
   * - A lookup that misses on a region whose fill is being written
     - A second entry for the key can be taken once the first is freed. If
       the region then lands in both ways, way 0 is used. Both ways hold
       words that the store gave since the last invalidation of the set.
   * - A quad in the cycle after a trilinear quad
     - The quad is dropped and ``event_quad_dropped`` pulses.
   * - A slot write and quads that name the slot
     - Each quad uses either the old or the new value for both beats, and
       which one is free for quads sent before the write completes on APB.
   * - A counter clear and a counted event in one cycle
     - The order is free, so the event may be counted or lost.
   * - APB transfers during a reset or during the sweep
     - Described in section Reset.


Reset
-----

Both resets are asserted asynchronously and released through two-flop
synchronizers in the top. They give three synchronized resets.

.. table:: Synchronized resets

   ===================  =====  =====================  ===================================================
   Reset                Clock  Asserted by            Clears
   ===================  =====  =====================  ===================================================
   main tclk reset      tclk   trst_n                 Every tclk register except the tclk half of the bridge
   bridge tclk reset    tclk   trst_n or prst_n       The tclk half of the APB bridge
   bridge pclk reset    pclk   trst_n or prst_n       The pclk half of the APB bridge
   ===================  =====  =====================  ===================================================

Each pipe takes the main tclk reset through one more register as ``rst_n``.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Asserting ``trst_n`` alone resets the whole block. The caches, the store, the
miss queues, the slot registers, the counters and the BIST results are
cleared, the quads in the pipes are lost, and both halves of the bridge are
reset. An APB transfer that was under way is answered after the reset,
with an error while the sweep runs, and whether a write in it took effect is
free.

Asserting ``prst_n`` alone resets both halves of the APB bridge and nothing
else. Quads, updates, fills and the registers keep working and keep their
contents. A write that was under way took effect either in full or not at
all. A transfer that the master holds across the reset is answered after it
as a new transfer.

Minimum length
~~~~~~~~~~~~~~

Each of ``trst_n`` and ``prst_n`` must stay asserted for at least 30 ns, three
pclk periods. Both halves of the bridge handshake must be cleared, and each
two-flop synchronizer that carries a handshake signal into the other domain
must have passed the cleared value, before either half leaves reset. In pclk
that takes three edges, one for the bridge registers and two for the
synchronizer from tclk. The same 30 ns are 30 tclk cycles, far more than the
synchronizers, the pipe reset register and the pipeline valid bits need.

Ports during reset
~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Ports during reset and sweep
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Behaviour
   * - ``upd_ready``
     - Falls as soon as ``trst_n`` is asserted, because it is gated by the
       output of the tclk reset synchronizer. It stays low until the block
       is ready.
   * - ``apb_pready``
     - Falls as soon as either reset is asserted, because it is gated by the
       output of the pclk reset synchronizer. A transfer started during
       either reset waits with ``apb_pready`` low. After the bridge leaves
       reset, transfers are answered at once with ``apb_pslverr`` until the
       block is ready.
   * - ``qin{p}_valid``
     - A quad sampled after ``trst_n`` is asserted never leaves. Quads are
       ignored, and not counted, until the pipe's sweep ends.
   * - ``qout{p}_valid``
     - Low from the second tclk edge after ``trst_n`` is asserted. A
       trilinear quad whose first beat left before then can lose its second
       beat.
   * - ``rst_n`` of srr_pipe
     - While it is low, the pipe ignores ``qin_valid``, ``fill_valid`` and
       ``slot_valid`` and holds ``miss_valid`` and its event outputs low.
       It does not clear the slot copy, which the top writes again after
       reset.

Sweep
~~~~~

When the main tclk reset is released, each pipe writes zero words with a full
mask into all 128 sets of its four banks, one set a cycle, and ignores quads
until it is done. The store writes zero words into its 256 sets, and the top
copies the whole slot table, which is zero after reset, into every pipe once
their ``rst_n`` has risen. The
block is ready when all of this is done. Then STATUS.ready reads 1,
``upd_ready`` rises and the bridge stops refusing transfers. A sender must
wait for ``upd_ready`` before it sends quads. Quads sent before then are
ignored or processed, and their results are not defined.

.. table:: Cycle counts of reset, sweep and BIST

   ==================================================  ====================================================  ============================
   From                                                To                                                    Count
   ==================================================  ====================================================  ============================
   Last edge that samples ``rst_n`` of a pipe low      First edge at which the pipe takes a quad             130 tclk edges
   ``trst_n`` released                                 ``rst_n`` of each pipe released                       3 tclk edges
   ``trst_n`` released                                 Block ready, ``upd_ready`` high                       260 tclk edges
   ``trst_n`` released in test mode                    Block ready, ``upd_ready`` high                       258 tclk edges
   ``prst_n`` released                                 Bridge leaves reset                                   2 pclk edges
   ``trst_n`` released in bist mode                    ``mbist_done`` high                                   11,520 to 11,660 tclk cycles
   ==================================================  ====================================================  ============================

A transfer whose setup phase is sampled at the third pclk edge after the
release of ``prst_n``, or later, is taken as usual, and one sampled earlier
waits as one started during reset. A transfer whose setup phase is sampled at
the third pclk edge after ``upd_ready`` rises, or later, is answered without
error.

Test
----

Scan
~~~~

All flops except those of the synchronizers (the two reset synchronizers of
each domain and the bridge's handshake synchronizers) are on scan chains of at
most 300 flops, and a chain holds flops of one clock domain. The top has 144
chains, 32 for each pipe and 16 of its own, ordered as in ``scan_in``. In
shift mode the chains shift on ``tclk`` at 100 MHz. While ``test_mode`` is
high, the pclk half of the bridge is clocked from ``tclk`` through an and-or
clock mux, which is safe because ``test_mode`` changes only while both resets
are asserted. The reset synchronizers pass their raw reset input, and each
clock gate is enabled by ``test_mode`` and ``scan_en`` together. The RTL ties
``scan_out`` low, and the flow stitches the chains.

Memory BIST
~~~~~~~~~~~

In bist mode five engines run the memory test once after reset is released.
Each pipe's engine tests its four banks at once through their write and read
ports, and one engine tests the four store memories at once through their
single port. Both engines run the same algorithm: March C- on the all-zero
background, then one short element for each column background.

.. table:: Elements of the memory test, in order

   =======  ==========  ================================  ==========================
   Element  Direction   Operations on each word           Background
   =======  ==========  ================================  ==========================
   M0       up          w D                               all-zero
   M1       up          r D, w ~D                         all-zero
   M2       up          r ~D, w D                         all-zero
   M3       down        r D, w ~D                         all-zero
   M4       down        r ~D, w D                         all-zero
   M5       up          r D                               all-zero
   B1..Bn   up          w D, w ~D, r ~D, w D, r D         column background k
   =======  ==========  ================================  ==========================

Up runs from word 0 to the last word, down the other way. D is the element's
background and ~D its complement. Bit b of column background k (k = 1 to n)
is bit k-1 of the index b: background 1 is the checkerboard 1010...10 (bit 0
is 0), background 2 is 1100...1100, and so on up to background n, whose lower
half is 0 and upper half 1. A pipe bank's word has 64 bits, so n = 6; a store
word has 128 bits, so n = 7. The elements B1 to Bn run in order of k.

One operation takes one cycle, and an engine never reads and writes in the
same cycle. A write drives the memory's write inputs during its cycle and
lands at the rising edge that ends it; every later operation samples its
address at a later edge. Word a's operations thus take consecutive cycles,
and the next word's first operation takes the cycle after word a's last, so a
read of word a+1 or a-1 comes at least one edge after the last write of word
a has landed, and no read of any word shares an edge with a write. A read's
data reach the engine's compare two cycles after the read, against the word
expected for that read.

The faults that the test targets and the operations that find them:

* A stuck cell, a transition fault and a fault of the address decoder, which
  makes two addresses reach one word or one address reach two words: March C-
  (M0 to M5).
* A coupling fault between two words, in which a transition of the aggressor
  cell inverts the victim or forces it to 0 or 1, whether the words are
  neighbours or not: March C- (M0 to M5). Since no read shares an edge with a
  write, the read of a neighbour follows the write that disturbs it.
* A coupling fault inside one word, in which a write that takes bit i to a
  value t forces bit j of the same word to a value v. Where v differs from t,
  the all-zero and all-one writes of March C- write t into bit j as well, and
  the read that follows finds v. Where v equals t, those writes put the very
  value into bit j that the fault forces, so only a background that writes
  bits i and j with opposite values finds the fault: element Bk writes bit i
  to t once with D and once with ~D, with bit j at the opposite value each
  time, and reads the word after each write. Background k separates the pairs
  (i, j) whose indices differ in bit k-1: background 1, the checkerboard,
  separates every pair of neighbouring bits (i, i+1) and every pair an odd
  distance apart; background 2 separates pairs whose indices differ in bit 1,
  such as (0, 2) and (1, 3); and so on. Any two different indices differ in at
  least one of their log2(width) bits, so backgrounds 1 to n together
  separate every pair of bits in a word, whichever bits lie side by side in
  the memory's array.

Times to ``mbist_done``: a pipe bank takes 128 words times 10 cycles of March
C- plus 6 times 5 cycles of backgrounds, 5,120 cycles, and a pipe engine
raises ``mbist_done`` at the 5,122nd edge after the edge that samples
``mbist_start``. A store memory takes 256 times 10 plus 7 times 5, 11,520
cycles. The store engine sets the time for the block, 11,520 cycles plus the
reset, start and result registers (section Sweep). ``mbist_done`` rises when
all five are done, and ``mbist_fail`` is valid with it. Both hold until reset.
STATUS gives the same result and which engine failed (section Registers): bit
3 + p for pipe p's engine, bit 7 for the store's. In bist mode the block
becomes ready at the same time as in func mode, so STATUS can be read while
the engines run and after they finish. ``upd_ready`` stays low, no quad or
update is taken, and quads are not counted.