Interface of the mpu block
==========================

The block takes sixteen chamber links, one frame per link and bunch crossing, and
delivers sixteen ghost-cancelled and rank-sorted primitives per crossing. Everything
that a user of the block sees at its ports and registers is given here, precisely
enough to test against. Internal structure is in ``doc/plan.rst``.

Conventions
-----------

All buses are little-endian vectors. A crossing has 35 ``clk_core`` cycles called
phases 0 to 34. An orbit has 3564 crossings, numbered 0 to 3563. Phases are counted at
the ports: the ``clk_core`` cycle in which ``link_bc0`` is high at the input is phase 0
of crossing 0 (once the timer is locked, see `Timer and link_bc0`_). A "cycle" at a
port is the ``clk_core`` period that ends at the rising edge where the input is
sampled or after which an output changes.

``N`` is the number of candidates kept per station, the package constant ``BEST_N``
in ``rtl/mpu_pkg.sv``, and ``INFO`` reads it back. It is 4, so the block has 4N = 16
candidates and 120 pairs.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 1403 MHz (712.7 ps)
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low, asynchronous to both clocks
   * - ``link_data[255:0]``
     - in
     - ``clk_core``
     - Link k word in bits 16k+15:16k
   * - ``link_valid[15:0]``
     - in
     - ``clk_core``
     - Link k word valid
   * - ``link_sof[15:0]``
     - in
     - ``clk_core``
     - Link k start of frame, marks a header word
   * - ``link_bc0``
     - in
     - ``clk_core``
     - High for one cycle in phase 0 of crossing 0
   * - ``prim_data[767:0]``
     - out
     - ``clk_core``
     - Primitive slot k in bits 48k+47:48k
   * - ``prim_valid``
     - out
     - ``clk_core``
     - High for one cycle when ``prim_data`` and ``prim_crossing`` change
   * - ``prim_crossing[11:0]``
     - out
     - ``clk_core``
     - Crossing number of the primitives
   * - ``ahb_hclk``
     - in
     -
     - Fabric clock, 250 MHz, asynchronous to ``clk_core``
   * - ``ahb_hresetn``
     - in
     - ``ahb_hclk``
     - Fabric reset, active low, released synchronously to ``ahb_hclk``
   * - ``ahb_hsel``, ``ahb_haddr[12:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``ahb_hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``ahb_hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     -
     - Scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     -
     - Test mode, low in functional mode; bypasses the reset synchronizers
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - Scan chains. Chains 0 to 14 are clocked by ``clk_core``, chain 15 by
       ``ahb_hclk``. The RTL drives ``scan_out`` low; the chains are stitched
       in the layout.

Link frame
----------

Each link carries at most one frame per crossing. A frame is a header word, four
words for each segment, and one CRC word. The header is the word with
``link_sof`` high.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - 15:4
     - Crossing number of the frame (0 to 3563)
   * - header
     - 3:0
     - Segment count (0 to 8)
   * - segment word 0 to 3
     - 15:0
     - Segment bits 63:48, 47:32, 31:16, 15:0, in this order
   * - CRC
     - 15:0
     - CRC-16 of the header and segment words

A full frame has 34 words, so a link at full load leaves one idle cycle per crossing.
``link_valid`` low inside a frame is a gap, and the frame continues with the next
valid word. Valid words without ``link_sof`` outside a frame are ignored without a
count.

The CRC uses the polynomial 0x1021 with a start value of 0xFFFF, no reflection and
no final inversion. Each word enters most significant bit first. For example, the
one-segment frame header 0x0641 (crossing 100, one segment) with segment words 0x4CC8,
0x5A06, 0x4800, 0x0000 has the CRC word 0xF4EF, and the empty frame header 0x0050
(crossing 5) has 0x47FA.

Segment
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 63:62
     - station
     - Must equal link div 4
   * - 61:58
     - chamber
     - LUT address, high half
   * - 57:48
     - strip
     - Added to the phi base
   * - 47:41
     - wire group
     - Bits 6:3 form the LUT address low half, bits 2:0 are added to the eta base
   * - 40:31
     - bend
     - Carried to the primitive
   * - 30:27
     - quality
     - Ranking and cancellation
   * - 26:0
     - reserved
     - Ignored (covered by the CRC)

Primitive
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - valid
   * - 46:43
     - quality
   * - 42:31
     - phi, (phi base + strip) mod 4096
   * - 30:23
     - eta, (eta base + wire group bits 2:0) mod 256
   * - 22:13
     - bend
   * - 12:11
     - station
   * - 10:7
     - chamber
   * - 6:3
     - link (0 to 15)
   * - 2:0
     - segment index within its frame (0 to 7)

An empty slot is all zeros.

Timer and link_bc0
------------------

The timer counts phases, crossings and a free-running 4-bit sequence number, which
advances at every phase 0. After a core reset the timer is unlocked. The first
``link_bc0`` then locks it: that cycle becomes phase 0 of crossing 0.

Once locked, a ``link_bc0`` in phase 0 of crossing 0 agrees and changes nothing. A
``link_bc0`` at any other point is counted in ``ERR_BC0`` and ignored, unless the
previous ``link_bc0`` disagreed at exactly the same crossing and phase. That second
sighting relocks the timer to it and is not counted. A relock drops every frame in
progress without a count, including one whose CRC word is at the port in the relock
cycle. It clears every slot and candidate list, discards every release whose lists
are still open (two of them for a relock in phases 1 to 4; a relock in phase 5 keeps
the release whose lists close at the end of that phase), and suppresses 16 releases. A header in the relock cycle
itself belongs to the new crossing 0 and is kept. A missing ``link_bc0`` changes
nothing.

While the timer is unlocked, link words are ignored without a count, so the rest of a
frame that was open across the lock is ignored too. A header in the lock cycle itself
belongs to crossing 0 and is kept. The release in
the cycle of a lock or relock is the first of the 16 that are suppressed, so after a
lock in crossing 0 the first primitives are those of the release in crossing 16.

Unpacking and window
--------------------

At the header, in local crossing h, the unpacker computes the age
``(h - c) mod 3564`` of the frame's crossing c. The checks run in this order, and the
first that fails drops the whole frame before any segment is stored:

#. segment count over 8 (``ERR_COUNT``)
#. crossing number above 3563, or age not below the depth D (``ERR_WINDOW``)
#. slot ``(sequence - age) mod 16`` already committed (``ERR_DUPLICATE``)

At the CRC word the first that applies decides:

#. CRC mismatch (``ERR_CRC``)
#. late (``ERR_LATE``): the CRC word is at the port in phase 0 of local crossing
   c + D or later
#. a segment whose station field differs from link div 4 (``ERR_STATION``)
#. otherwise the frame commits, and ``SEGMENTS[link]`` grows by its segment count

``link_sof`` counts only together with ``link_valid``. A header word inside an open
frame counts ``ERR_SOF``, drops the open frame, and starts a new frame. A frame that
is dropped at its header ends there, so its remaining words are ignored and the next
header is not an ``ERR_SOF``. Each frame that a check drops counts exactly one error.

Lateness is decided in phase 0: once the age of an open frame's crossing reaches the
depth in effect, the frame is late and stays late, even if a larger depth is written
afterwards or the orbit comes round to its crossing number again.

A link is aligned when its latency plus the frame fits in D crossings. With no
latency, a frame for crossing c whose header is at the port in phase 0 of crossing c
commits at every depth from 1.

Link mask
---------

From release 1.2 on, ``LINK_MASK`` turns single links off, for example a link whose
chamber is noisy or switched off. While bit k is set, every frame whose header
link k delivers is dropped whole at its header, before the checks above. Nothing of
it is stored or committed, ``SEGMENTS[k]`` does not grow, no error of any kind is
counted for it, and its remaining words are ignored like valid words outside a
frame. Its crossing simply gets no segments from link k. ``link_bc0``, the timer and
the other links are not affected, and masking changes no timing, so a crossing
still takes 35 cycles and the cancel-and-sort latency stays at 12 cycles. For
example, with ``LINK_MASK`` = 0x0084 a full-load crossing brings 128 segments to the
ports, 112 of them are committed, and ``SEGMENTS[2]`` and ``SEGMENTS[7]`` stay at zero.

The mask is looked at in the header only. A frame that is open when its bit is set
completes as before, and a cleared bit takes effect at the link's next header. A
masked header can leave one trace, and it belongs to another frame. If the header
arrives while an earlier, unmasked frame of the link is still open, it cuts that
frame as any header would, and ``ERR_SOF`` counts once for the cut frame.

A ``LINK_MASK`` write takes effect at one ``clk_core`` edge W, for all its bits at
once. W lies between the write's address phase and its completion on the bus. A
header sampled at the port at edge W or later sees the new value, and one sampled
before W sees the old value. Software can rely on the bus alone. A header sampled
after the write completes sees the new mask, and for a header sampled while the write
is in flight the order is free. In both cases the frame is either dropped whole or
handled whole as before.

Release and output
------------------

In phase 0 of every crossing L the block releases crossing ``(L - D) mod 3564``. The
16 links' committed segments of that crossing are read in this order: entry 0 of
links 4s to 4s+3, then entry 1 of the same links, up to entry 7. Each station s
converts its segments and keeps the best N of them by quality. A segment enters
below every kept segment of equal or higher quality, so ties keep the earlier one.
The lists close at the clock edge that ends phase 5 of crossing L+1.

The 4N candidates are indexed ``station * N + position``, where position 0 holds the
best. For every pair (i, j) with both candidates present the match quality is

``MQ = 0`` if ``|phi_i - phi_j| > PHI_WINDOW`` or ``|eta_i - eta_j| > ETA_WINDOW``,
otherwise ``MQ = 63 - min(62, (dphi * PHI_WEIGHT + deta * ETA_WEIGHT) >> 2)``,

with ``dphi`` and ``deta`` the absolute differences (no wrap). A pair with a missing
member has MQ 0.

The pair logic is that of the "Global Muon Trigger Conceptual Design", section
"Matching Logic", taken from its 4x4 form to all pairs among the candidates. The
neighbours of pair (i, j) are the pairs that share i or j. Pairs are ordered by
(lower index, higher index), and of two pairs with equal MQ the earlier one counts as
the greater, as the reference's inverted GE terms do.

* MAX(i, j): MQ(i, j) > 0 and MQ(i, j) is greater than that of every neighbour.
* DIS(i, j): some neighbour is MAX.
* PAIR(i, j): MQ(i, j) > 0 and, for every neighbour k, MQ(i, j) is greater than
  MQ(k) or k is DIS.

The reference counts a pair when either member has a non-zero transverse momentum.
An empty candidate has no coordinates, so we count a pair only when both members are
present. Two PAIRs never share a member, since each would have to beat the other.
Each PAIR cancels its lower-quality member, or the higher-indexed one on
equal quality. The surviving candidates are ranked by quality, ties to the lower
index, and the survivor of rank k (0 to 15) goes to slot k. Survivors of rank 16 and
above are dropped.

The primitives of the crossing released in phase 0 of crossing L appear in phase 17
of crossing L+1: ``prim_data`` and ``prim_crossing`` change after the edge that ends
phase 16, and ``prim_valid`` is high in phase 17. The cancel-and-sort latency, from
the close in phase 5 to ``prim_valid``, is 12 cycles. Between pulses the outputs hold.

A release is suppressed while the timer is unlocked, for the 16 releases after a lock
or relock, and for the 16 releases that start when a new depth takes effect. A write
of the depth already in effect changes nothing. A
suppressed crossing leaves ``prim_valid`` low and the outputs unchanged.

Registers
---------

The slave takes 32-bit transfers only. Addresses are byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``INFO``
     - RO
     - Bits 7:0 N, bits 15:8 the link count (16), bits 23:16 the revision code
       (0 in releases 1.0 to 2.1, 1 in release 2.2)
   * - 0x004
     - ``DEPTH``
     - RW
     - Bits 3:0 depth D (1 to 15, reset 2). A write whose bits 3:0 are zero gets
       ERROR. A new value takes effect in the next phase 0.
   * - 0x008
     - ``WINDOW``
     - RW
     - Bits 5:0 ``PHI_WINDOW`` (reset 16), bits 12:8 ``ETA_WINDOW`` (reset 8)
   * - 0x00C
     - ``WEIGHT``
     - RW
     - Bits 1:0 ``PHI_WEIGHT`` (reset 1), bits 9:8 ``ETA_WEIGHT`` (reset 2)
   * - 0x010
     - ``STATUS``
     - RO
     - Bit 0 timer locked, bit 1 releases suppressed (high while unlocked, and from
       a lock, relock or depth change until the phase 0 of the first release that
       is not suppressed)
   * - 0x014
     - ``LINK_MASK``
     - RW
     - Bits 15:0, bit k set drops the frames of link k (reset 0, every link
       enabled). From release 1.2, see `Link mask`_.
   * - 0x020 to 0x03C
     - ``ERR_CRC``, ``ERR_COUNT``, ``ERR_WINDOW``, ``ERR_DUPLICATE``, ``ERR_LATE``,
       ``ERR_SOF``, ``ERR_STATION``, ``ERR_BC0``
     - RC
     - Bits 15:0, error events of all links, saturating at 0xFFFF
   * - 0x040 to 0x07C
     - ``SEGMENTS[0]`` to ``SEGMENTS[15]``
     - RC
     - Bits 15:0, committed segments of the link, wrapping
   * - 0x1000 to 0x1FFC
     - ``LUT[s][e]``
     - RW
     - Station s = bits 11:10, entry e = bits 9:2. Bits 31:20 phi base, bits 19:12
       eta base, bits 11:0 stored and read back only

Unused bits read as zero and are ignored on writes. RC means that any write clears
the register. A lookup uses entry ``chamber * 16 + wire group bits 6:3``.

The slave answers with a two-cycle ERROR response, and changes nothing, for a size
other than 32 bits, an address that is not word aligned or not in the table, a write
to ``INFO`` or ``STATUS``, a write of 0 to ``DEPTH``, and any transfer while the
core is in reset. Releases 1.0 and 1.1 have no ``LINK_MASK`` and answer ERROR at
0x014 as well. In every release 0x018 and 0x01C are unmapped. Release 2.0 has
release 1.2's function exactly, ``LINK_MASK`` included, and so has release 2.1.

The reset values of ``DEPTH``, ``WINDOW``, ``WEIGHT`` and ``LINK_MASK`` are taken
at a core reset in releases 1.0 to 2.1 and at a fabric reset in release 2.2 (see
`Resets`_). The revision code is raised by each later change that is made on the
metal layers alone, so software can tell such releases apart, since they keep the
outline and pins of their base.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - LUT write and lookup of the same entry
     - A write is done in one of phases 1 to 3 of a crossing, when no lookup is
       scheduled. Lookups of a crossing released in phase 0 of crossing L use the
       LUT as it is in phase 4 of L. A write that completes on the bus before phase 0
       of L is seen by that release; for one that completes during L the order is free.
   * - LUT read and lookup
     - Both see the same contents. A LUT access waits for at most one crossing.
   * - ``WINDOW`` or ``WEIGHT`` write and the cancel
     - The lists that close after the write completes on the bus use the new value.
       For a list that closes while the write is in flight, the order is free.
   * - LUT access or depth write while the timer is unlocked
     - The timer runs freely while unlocked, so both are served as when locked.
   * - Relock from phase 5, whose last edge closes the lists, up to ``prim_valid``
     - The primitives of that release still appear.
   * - Counter clear and increment in one cycle
     - The clear wins: the counter reads zero and the event is not counted.
   * - Two links' events of one type in one cycle
     - All are counted.
   * - Depth write
     - The new depth decides the release, the window and lateness from the next
       phase 0 on, and the 16 releases from there are suppressed. Frames in progress
       are not dropped.
   * - CRC word and release of its slot
     - A CRC word in the release phase is late (``ERR_LATE``), and the slot is
       released without it.
   * - Second frame for a committed slot
     - Dropped at its header (``ERR_DUPLICATE``); the committed frame is unchanged.
   * - ``LINK_MASK`` write and a header of that link in one cycle
     - A header sampled at edge W, where the write takes effect, sees the new
       mask. From the bus, a header sampled after the write completes sees the new
       mask, and while the write is in flight the order is free. The frame is
       dropped whole or kept whole, and the bits of one write switch at one edge.
   * - ``LINK_MASK`` bit set while a frame of that link is open
     - The open frame completes, commits or counts its error as before. The link's
       next header is dropped.
   * - ``LINK_MASK`` bit cleared inside a dropped frame
     - The rest of the dropped frame is ignored without a count. The link's next
       header opens a frame as usual.
   * - Masked header inside an open frame
     - The open frame is cut and counts ``ERR_SOF`` once. The masked frame is
       dropped whole and counts nothing.
   * - Core reset with links masked
     - Releases 1.2 to 2.1: ``LINK_MASK`` is 0 after the reset, so every link is
       taken again from the first word at E+2. Release 2.2: the mask is kept, and
       a masked link stays dropped from E+2 on (see `Resets`_).
   * - Fabric reset with links masked (release 2.2)
     - The mask clears at edge G+2 (see `Resets`_), as a write of 0 that takes
       effect there. A link's next header sampled from G+2 on opens a frame.
   * - Fabric reset that changes ``DEPTH`` (release 2.2)
     - A depth other than 2 returns to 2 at G+2, as a write of 2 that takes effect
       there: the new depth decides from the next phase 0 on, and 16 releases are
       suppressed. A depth that is already 2 changes nothing.
   * - Fabric reset and a configuration write in flight (release 2.2)
     - A configuration write that a fabric reset cut off never survives it. The
       core carries such a write out within five ``clk_core`` edges of the first
       ``ahb_hclk`` edge that samples ``ahb_hresetn`` low, and the registers are
       held at their reset values until edge R+1, which comes later by the rule in
       `Resets`_. The write gets no response.
   * - ``link_bc0`` relock
     - See `Timer and link_bc0`_.
   * - AHB access during a core reset
     - Ends with ERROR, see `Resets`_.

Bus timing
----------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at
an ``ahb_hclk`` edge. The slave holds ``ahb_hreadyout`` low until the access is done in
the core domain, then completes it with OKAY and, for a read, the data. An ERROR
response takes two cycles with ``ahb_hresp`` high, the first with ``ahb_hreadyout``
low. A register access completes within 10 ``ahb_hclk`` cycles of its address phase
and a LUT access within 16. The first access after a fabric reset that cut an access
short can take up to 16 cycles more, because the core half finishes the old access
first.

Resets
------

``rst_core_n`` is synchronized to ``clk_core`` by two flip-flops, and every core
register resets synchronously. Let E be the first rising edge of ``clk_core`` at which
``rst_core_n`` is sampled high. The core leaves reset at edge E+2: the first link word
and ``link_bc0`` that are taken are those sampled at E+2. A core reset pulse must be
at least two ``clk_core`` periods long.

A core reset alone clears the timer (unlocked), the unpackers, slot counts, candidate
lists, pipeline, output registers and counters. In releases 1.0 to 2.1 it also sets
``DEPTH``, ``WINDOW``, ``WEIGHT`` and ``LINK_MASK`` to their reset values, and
software must write them again before ``link_bc0`` locks the timer. In release 2.2
they keep their values through a core reset, and only a fabric reset sets them
(below). The LUT contents stay in every release. A write that was already waiting for the core when ``rst_core_n``
fell may have been carried out although it is answered with ERROR. Only transfers
whose address phase comes after the fall are sure to change nothing, so software
rewrites a transfer that a core reset ended with ERROR. After the
reset, the core half takes no access until it has seen the core-in-reset flag set and
cleared again with the request low. A transfer just after power-up gets ERROR while
the flag is still set. Link inputs are ignored while the core is in reset. The fabric side
sees the core reset through a flag that ``rst_core_n`` sets asynchronously and that
reaches the slave through a synchronizer, at most three ``ahb_hclk`` edges after the
fall. From then on, every transfer, including one already waiting, ends with ERROR. A
transfer whose acknowledge reaches the slave before the flag ends with OKAY, although
the reset may clear what it wrote.

Let F be the first ``clk_core`` edge at which ``rst_core_n`` is sampled low. Link words
sampled from edge F+1 on are ignored, and the outputs are zero after edge F+2. The flag is
released two ``ahb_hclk`` edges after ``rst_core_n`` rises and reaches the slave two
edges later, so a transfer whose address phase is sampled from the fifth
``ahb_hclk`` edge after the rise completes normally (one edge later if the rise falls
within an edge's setup window).

``ahb_hresetn`` resets the slave and its half of the bridge synchronously, with no
synchronizer, because AHB-Lite releases it synchronously to ``ahb_hclk``. From the
first edge at which ``ahb_hresetn`` is sampled low, ``ahb_hreadyout`` is high and
``ahb_hresp`` low. A transfer whose address phase is sampled at the first edge with
``ahb_hresetn`` high is taken. It is forwarded to the core three cycles later, so that
an acknowledge of an access from before the reset has left the synchronizer. A fabric reset alone
leaves the rest of the core untouched: an access already captured by the core half
completes there, without an acknowledge to the new fabric side. With ``clk_core``
running, the fabric's next access is not confused with it (for a stopped
``clk_core``, see below).

In releases 1.0 to 2.1 a fabric reset changes no core register. In release 2.2
``ahb_hresetn`` also resets ``DEPTH``, ``WINDOW``, ``WEIGHT`` and ``LINK_MASK``,
through a two-flop synchronizer of its own in the ``clk_core`` domain, built like
the core reset's. Let G be the first ``clk_core`` edge at which ``ahb_hresetn`` is
sampled low and R the first at which it is sampled high again. The four registers
take their reset values at every edge from G+2 to R+1. The first access that can
change them reaches the core half about 20 ``clk_core`` edges after R+1 at the
nominal clocks, since the fabric side forwards it three ``ahb_hclk`` cycles after
the reset. Their values switch
at one edge, as for a write, so a fabric reset alone acts as writes of the reset
values at G+2: a new depth takes effect in the next phase 0 and suppresses 16
releases, a cleared mask bit takes effect at the link's next header, and new
windows and weights apply to the lists that close after G+2. A phase 0, lock or
list close at edge G+2 itself still uses the earlier values, which can be those of a
write that the reset cut off. The timer, the links,
the counters and the LUT go on, so a locked timer stays locked.

A fabric reset is sure to set the four registers only if ``ahb_hresetn`` stays low until at
least the fifth ``clk_core`` edge after the first ``ahb_hclk`` edge that samples it
low, with ``clk_core`` running. A write that the reset cut off is then cleared with
the rest (see `Requests that meet`_). At the nominal clocks one ``ahb_hclk`` period
is 5.6 ``clk_core`` periods, so a reset that ``ahb_hclk`` samples low at two edges
or more meets this as long as ``clk_core`` runs, while one sampled low at one edge
alone may release too early. A shorter fabric reset, or one while ``clk_core`` is
stopped, is allowed and resets the fabric side as usual, but software must then
write the four registers. After a fabric reset while ``clk_core`` is stopped,
software starts no access until ``clk_core`` has run again for at least four cycles,
because the core half finishes a cut access only then.

Power-up (release 2.2)
~~~~~~~~~~~~~~~~~~~~~~

Until the first fabric reset that meets the rule above, ``DEPTH``, ``WINDOW``,
``WEIGHT`` and ``LINK_MASK`` hold unknown values, and a core reset does not set them.
At power-up that fabric reset must therefore come before ``rst_core_n`` is released,
so both resets are held from power-on until both clocks run, and ``ahb_hresetn`` is
released at least as late as five ``clk_core`` edges after ``clk_core`` starts. A
core reset released first would let the timer lock with unknown settings. After
power-up, core resets keep the configuration, and software writes it again only
after a fabric reset. A core reset during a fabric reset, or a fabric reset during a
core reset, changes nothing in either rule, since the two resets reach different
registers.

In scan mode (``scan_mode`` high) both synchronizers are bypassed: the four
registers are held in reset while ``ahb_hresetn`` is low at the port, as the core
registers are while ``rst_core_n`` is low.

Scan test
---------

In functional use ``scan_mode`` and ``scan_en`` are low. While ``scan_en`` is high,
every clock gate of the block is open, the gates in front of the SRAMs included.
The SRAMs' chip and write enables then come from registers that are shifting, so
a scan test writes the alignment and LUT SRAMs at random, and it leaves the
registers with the values shifted in. After a scan test, both
resets must be applied as at power-up, and every LUT entry (0x1000 to 0x1FFC) must be written
again, because a core reset keeps the LUT contents. The alignment SRAMs need
nothing, since the core reset clears the slot counts and no stale entry is
released. Release 1.2 behaves the same way, because its SRAMs are clocked on
every edge.
