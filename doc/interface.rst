LLC bank interface
==================

The bank talks to its mesh stop on the south edge through a request channel
and a response channel, and to the memory fabric on the north edge through a
memory read channel, a fill channel and a writeback channel. All five run on
``clk``. An AXI4-Lite slave on ``axi_clk`` at the west edge gives access to
the registers, and the scan ports lie beside it. Every signal is active high
except the two resets. On a channel with a valid and a ready signal, a
transfer takes place at a rising clock edge at which both are high.

Ports
-----

.. list-table:: Ports of ``llc_bank``
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.909 ns (1.1 GHz), 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - ``clk`` divided by two, rising edges aligned with ``clk``, 10 ns in
       shift
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a request is presented
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - the bank takes a request in this cycle
   * - ``req_addr``
     - in
     - 52
     - ``clk``
     - byte address of the line, bits ``[5:0]`` ignored
   * - ``req_op``
     - in
     - 2
     - ``clk``
     - opcode, 0 read, 1 write, 2 and 3 unsupported
   * - ``req_id``
     - in
     - 12
     - ``clk``
     - request id, returned with the response
   * - ``req_data``
     - in
     - 512
     - ``clk``
     - write data, ignored for reads
   * - ``req_be``
     - in
     - 64
     - ``clk``
     - byte enables of a write, ignored for reads
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - a response is presented in this cycle
   * - ``rsp_id``
     - out
     - 12
     - ``clk``
     - ``req_id`` of the answered request
   * - ``rsp_status``
     - out
     - 2
     - ``clk``
     - 0 OK, 1 data error, 2 opcode error
   * - ``rsp_data``
     - out
     - 512
     - ``clk``
     - read data, zero for writes and opcode errors
   * - ``mrd_valid``
     - out
     - 1
     - ``clk``
     - a memory read is presented
   * - ``mrd_ready``
     - in
     - 1
     - ``clk``
     - the fabric takes the read
   * - ``mrd_addr``
     - out
     - 46
     - ``clk``
     - line address (``req_addr[51:6]`` of the missing line)
   * - ``mrd_id``
     - out
     - 5
     - ``clk``
     - read id (fill buffer entry 0 to 31)
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - a fill beat is presented
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - the bank takes the beat
   * - ``fill_id``
     - in
     - 5
     - ``clk``
     - ``mrd_id`` of the read that the fill answers
   * - ``fill_last``
     - in
     - 1
     - ``clk``
     - second beat of the line
   * - ``fill_data``
     - in
     - 256
     - ``clk``
     - four 64-bit words of the line
   * - ``fill_poison``
     - in
     - 4
     - ``clk``
     - per word of the beat, the word carries an uncorrectable error
   * - ``wb_valid``
     - out
     - 1
     - ``clk``
     - a writeback beat is presented
   * - ``wb_ready``
     - in
     - 1
     - ``clk``
     - the fabric takes the beat
   * - ``wb_addr``
     - out
     - 46
     - ``clk``
     - line address, the same on both beats
   * - ``wb_last``
     - out
     - 1
     - ``clk``
     - second beat of the line
   * - ``wb_data``
     - out
     - 256
     - ``clk``
     - four 64-bit words of the line
   * - ``wb_poison``
     - out
     - 4
     - ``clk``
     - per word of the beat, the word read as uncorrectable
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - write byte address
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - write data handshake
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - write data and byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - write response, 0 OKAY, 2 SLVERR
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - read byte address
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - read data handshake
   * - ``axi_rdata``, ``axi_rresp``
     - out
     - 32, 2
     - ``axi_clk``
     - read data, and read response 0 OKAY, 2 SLVERR
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in function
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in function
   * - ``scan_in``
     - in
     - 48
     - ``clk``, bit 47 ``axi_clk``
     - bit k feeds scan chain k
   * - ``scan_out``
     - out
     - 48
     - ``clk``, bit 47 ``axi_clk``
     - bit k ends scan chain k, no function in ``func``

The ports are timed against their own clock with 365 ps outside the bank on
the south channels, 455 ps on the north channels, 820 ps on AXI4-Lite and
2.0 ns on the scan ports in shift.

Lines, addresses and data
-------------------------

A line is 64 bytes. Byte i of a line is bit range ``[8i+7:8i]`` of
``req_data`` and ``rsp_data``, and 64-bit word w is ``[64w+63:64w]``.
``req_be[i]`` enables byte i. A fill or writeback beat carries four words.
Beat 0 holds words 0 to 3 and beat 1 words 4 to 7, word i of the beat at
``[64i+63:64i]``, and poison bit i of beat b marks word 4b+i.

``req_addr`` is a byte address, and bits ``[5:0]`` are ignored. The line
address is ``req_addr[51:6]``, the set ``req_addr[13:6]`` and the tag
``req_addr[51:14]``. ``mrd_addr`` and ``wb_addr`` are line addresses.

Requests and responses
----------------------

A request is a read (``req_op`` = 0) or a write (``req_op`` = 1). Codes 2 and
3 are unsupported and are answered with an opcode error. The mesh stop holds
``req_valid`` and the request stable from the cycle it raises ``req_valid``
until the request is taken. ``req_ready`` is registered and does not depend on
``req_valid``. It is high in a cycle only when, in the cycle before, the
request queue's free entries exceed the number of the two previous cycles in
which ``req_ready`` was high. With 15 requests waiting and none in flight it
therefore takes a 16th, and all 16 entries can fill. It is low while the core
domain is in reset and during the 256-cycle tag sweep that follows a core
reset.

Every accepted request gets exactly one response. A response is one cycle
with ``rsp_valid`` high and ``rsp_id``, ``rsp_status`` and ``rsp_data``
valid. The channel has no ready, because the mesh stop reserves a response
slot for every request it sends, and the bank gives at most one response per
cycle. ``req_id`` is not interpreted, so a mesh stop that reuses an id while
it is outstanding cannot tell the responses apart.

.. list-table:: Response status
   :header-rows: 1

   * - ``rsp_status``
     - Meaning
     - ``rsp_data``
   * - 0
     - OK
     - read data, or zero for a write
   * - 1
     - data error: a read returned a line with at least one uncorrectable or
       poisoned word (writes never report it)
     - the line, each uncorrectable word as read
   * - 2
     - opcode error (``req_op`` of 2 or 3)
     - zero
   * - 3
     - not used
     -

A request is accepted in the cycle at whose closing edge ``req_valid`` and
``req_ready`` are both high, counted as cycle 0. In a bank with no other
activity, a hit and an opcode error raise ``rsp_valid`` in cycle 11. Under
load the response comes later by the cycles the request waits in the queue
and the cycles lost to replays. A miss answers after its line has been read
from memory and installed, eight cycles after the compare stage of its replay.

Requests to one line are answered in the order of their acceptance, and each
sees the effect of every earlier request to that line and of none after it.
A read returns the bytes of every earlier write. The order of responses to
different lines is free.

Cache behaviour at the ports
----------------------------

The cache is write-back and allocates on reads and writes. A request that
misses reads its line from memory, the line is installed, and the request is
then served as a hit. A write with all 64 byte enables set is a full-line
write, and any other write is a partial write. A full-line write that misses
reads its line like any other miss. A partial write with no byte enable set
changes no data but still allocates the line and marks it dirty.

A line that has been written is dirty and is written back only when an
install evicts it. A clean line is dropped without a writeback. The bank has
no flush, so a line stays dirty in the bank until it is evicted or a core
reset drops it. The victim of an install is the lowest-numbered invalid way
of the set that is neither retired nor found uncorrectable, by the install's
own reads or by the scrub whose corrected row the install compares against,
or the pseudo-LRU victim among those ways. The tree and the walk are defined in *LLC bank specification* (state
array and dirty bits, and misses, fills and writebacks). A testbench can
check data without modelling the victim choice, since every writeback carries
the latest data of its line and a line read again after its writeback comes
back from memory.

The near way holds a duplicate of one line per set and is not visible in the
data. It shows in the event counters, in the reuse counter and in the
latency. A near hit is a lookup that hits home way w while the set's near
entry holds the line of way w. Reads copy their line to the near way while
copy-on-touch is on, as *LLC bank specification* states under near way and
copy-on-touch.

Memory read, fill and writeback
-------------------------------

A miss sends a memory read of its line, unless a read of that line is already
outstanding. The bank holds ``mrd_valid``, ``mrd_addr`` and ``mrd_id``
stable until ``mrd_ready``. ``mrd_id`` is a fill buffer entry and is not
reused until the fill for it has been taken and installed. The bank never
sends a read for a line that is still in its writeback buffer, waiting or
draining.

The fabric answers every read with exactly one fill of two beats, in any
order among the outstanding reads. Both beats carry the read's id in
``fill_id``. Beat 0 has ``fill_last`` low and beat 1 has it high. Beat 1 is
presented in the cycle after beat 0 is taken and is held until it is taken,
and no beat of another fill comes between them. ``fill_ready`` can be low in
any cycle, and the fabric holds the beat until it is taken. ``fill_poison``
marks the words that carry an uncorrectable error. Such a word is stored
poisoned, reads as uncorrectable and leaves again with ``wb_poison`` set.

A writeback is two beats with the line address on both and ``wb_last`` on
the second. The bank holds each beat stable from the cycle it raises
``wb_valid`` until ``wb_ready``. ``wb_valid`` can be low between the two
beats, but no beat of another line comes between them. ``wb_poison`` marks
each word that read as uncorrectable, poisoned words included. The order of
writebacks of different lines is free, and a line is never in the writeback
buffer twice.

The fabric applies a writeback once its last beat is taken, and a read that
it takes after that returns the written data. A testbench's memory model can
therefore update a line at the last writeback beat and read it when it takes
the memory read. The fabric must not make ``mrd_ready``, ``wb_ready`` or
``fill_valid`` wait for a transfer on another channel of the bank, and the
bank does not make ``fill_ready`` wait for the memory read or writeback
channel.

AXI4-Lite
---------

The slave runs on ``axi_clk``. Addresses are byte addresses of 32-bit
registers, and ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are ignored. The
slave has at most one write and one read outstanding. It takes the write
address and the write data in the same cycle or in either order, and answers
on B once it has both and the register has been written. It takes no new
write until that response has been taken, and likewise no new read until R
has been taken. As AXI requires, the master must not make ``axi_wvalid``
wait for ``axi_awready``, nor the reverse.

.. list-table:: AXI responses
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - Read or write of a mapped register within its access rule
     - OKAY (0)
     - read data, or the register is written
   * - Read of an unmapped address
     - SLVERR (2)
     - data 0
   * - Write to an unmapped address or a read-only register
     - SLVERR (2)
     - ignored
   * - Write with any of the four ``axi_wstrb`` bits clear
     - SLVERR (2)
     - ignored
   * - Write of ``THRESH`` outside -14 to +14
     - SLVERR (2)
     - ignored
   * - Read of a write-only register
     - OKAY (0)
     - data 0

Unused bits read as zero and are ignored on writes. A register write takes
effect in the core domain before its B response is given, so a request
accepted after that response sees the new value. A read and a write
outstanding at the same time may be served in either order, so a read of a
register that is being written returns the old or the new value.

While the core domain is in reset or sweeping, the slave holds
``axi_awready``, ``axi_wready`` and ``axi_arready`` low and gives no
response, except that a transaction that the core logic served before its
reset may be answered in the first ``axi_clk`` cycle of the reset. During an
AXI reset it holds every ready and valid output low.

Registers
---------

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 14 7 12 59

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4C4331
     - bank identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``cot_override``, [1] ``cot_force``. While ``cot_override`` is 1,
       ``cot_on`` is ``cot_force``, and it keeps that value after the
       override ends until the counter differs from the threshold.
   * - 0x008
     - ``THRESH``
     - RW
     - 0
     - [4:0] threshold, two's complement, -14 to +14. A write of -16, -15 or
       +15 is ignored with SLVERR.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x00000001
     - [0] ``cot_on`` as used by the tag, [8:4] reuse counter (two's
       complement), [16] sweep busy
   * - 0x010
     - ``INJ_DATA``
     - RW
     - 0
     - [0] arm, cleared by the bank when applied, [1] target (0 the next
       home-way write, 1 the next near-way write), [2] double, [5:3] word,
       [12:6] bit0 (0 to 71), [19:13] bit1 (0 to 71)
   * - 0x014
     - ``INJ_TAG``
     - RW
     - 0
     - [0] enable, [1] double, [9:2] set, [13:10] way, [19:14] bit0 (0 to
       47), [25:20] bit1 (0 to 47)
   * - 0x020
     - ``TAG_CE``
     - RO
     - 0
     - tag entries found with a correctable error
   * - 0x024
     - ``TAG_UE``
     - RO
     - 0
     - tag entries found uncorrectable
   * - 0x028
     - ``TAG_HARD``
     - RO
     - 0
     - hard tag errors
   * - 0x02C
     - ``TAG_FIRST``
     - RO
     - 0
     - first tag error since the last clear: [0] valid, [8:1] set, [12:9]
       way, [13] uncorrectable
   * - 0x030
     - ``DATA_CE``
     - RO
     - 0
     - home-way words read with a correctable error
   * - 0x034
     - ``DATA_UE``
     - RO
     - 0
     - home-way words read as uncorrectable, poisoned words included
   * - 0x038
     - ``DATA_FIRST``
     - RO
     - 0
     - first home-way error since the last clear: [0] valid, [8:1] set,
       [12:9] way, [15:13] word, [16] uncorrectable
   * - 0x040
     - ``NEAR_CE``
     - RO
     - 0
     - near-way words read with a correctable error
   * - 0x044
     - ``NEAR_UE``
     - RO
     - 0
     - near-way words read as uncorrectable
   * - 0x048
     - ``NEAR_FIRST``
     - RO
     - 0
     - first near-way error since the last clear: [0] valid, [8:1] set,
       [15:13] word, [16] uncorrectable
   * - 0x04C
     - ``LOG_CLEAR``
     - WO
     -
     - write 1 to clear: [0] the tag logs, [1] the home-way logs, [2] the
       near-way logs
   * - 0x080
     - ``EV_LOOKUP``
     - RO
     - 0
     - committed lookups
   * - 0x084
     - ``EV_NEAR_HIT``
     - RO
     - 0
     - lookups served from the near way
   * - 0x088
     - ``EV_HOME_HIT``
     - RO
     - 0
     - hits served from a home way
   * - 0x08C
     - ``EV_MISS``
     - RO
     - 0
     - lookups that missed
   * - 0x090
     - ``EV_COPY``
     - RO
     - 0
     - lines copied to the near way
   * - 0x094
     - ``EV_COPY_SKIP``
     - RO
     - 0
     - copies skipped for a taken slot
   * - 0x098
     - ``EV_NEAR_WB``
     - RO
     - 0
     - dirty near lines written to their home way
   * - 0x09C
     - ``EV_FILL``
     - RO
     - 0
     - fills installed
   * - 0x0A0
     - ``EV_WB``
     - RO
     - 0
     - lines written back
   * - 0x0A4
     - ``EV_REPLAY``
     - RO
     - 0
     - operations squashed
   * - 0x0A8
     - ``EV_STALL``
     - RO
     - 0
     - stall cycles of the request port
   * - 0x0FC
     - ``EV_CLEAR``
     - WO
     -
     - write 1 to [0] to clear every event counter

Every other address in 0x000 to 0xFFF is unmapped. All registers are in the
core domain and take their reset values on a core reset. An AXI reset leaves
them unchanged. A clear and an event in the same cycle leave the register
cleared.

Reuse counter and copy-on-touch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reuse counter in ``STATUS[8:4]`` starts at 0 and saturates at -15 and
+15. Each request steps it once, at its first committed lookup, by +2 for a
near hit and by -1 otherwise. While copy-on-touch is off, a hit on the set's
most recently used way also counts +2. Replays after a fill and opcode errors
do not step it. While ``CTRL.cot_override`` is 0, ``cot_on`` is cleared
when the counter is below ``THRESH``, set when it is above, and kept when
they are equal. It is 1 after reset.
A lookup sees every step of the lookups whose compare stage came five or more
cycles before its own. The full rule is given in *LLC bank specification* under reuse
counter.

``STATUS[16]`` is 1 while the core reset or the tag sweep lasts. Because the
slave takes no access during that time, a read returns 0 in this bit.

Error logs
~~~~~~~~~~

The six error counts are 32 bits wide and saturate at 0xFFFFFFFF. Each error
is counted once per word (home and near ways) or per tag entry, and once per
read that finds it. A home-way read is any read of a home way, for a response,
for a merge, for a victim that is written back, or for a clean near hit
served from the home way. A near-way read is a near hit served from the near
way, the merge read of a write to a near copy, or the read of a dirty near
line for its writeback to its home way or to memory. A word that is read once for several purposes is
counted once. A poisoned word counts as uncorrectable.

A tag error is counted in the compare stage that finds it, and not again by
the scrub that follows. A hard error is counted in ``TAG_HARD`` as well as
in ``TAG_CE`` or ``TAG_UE``. Each ``*_FIRST`` register captures the first
error of its kind after a reset or a clear and keeps it until the next clear.
When one read finds several words in error, the lowest-numbered word is
captured. A count or capture is updated before the response, or the first
writeback beat, of the operation that found the error.

Event counters
~~~~~~~~~~~~~~

The event counters are 32 bits wide and wrap. Every committed lookup, replays
after a fill included, counts once in ``EV_LOOKUP`` and once in exactly one
of ``EV_NEAR_HIT``, ``EV_HOME_HIT`` and ``EV_MISS``. ``EV_NEAR_HIT`` counts
the reads served from the near way and every write to a near copy.
``EV_HOME_HIT`` counts the other hits, including clean near hits served from
the home way. ``EV_COPY`` counts committed copies, and ``EV_COPY_SKIP`` the
read hits that would have copied but found a slot taken. ``EV_NEAR_WB`` counts
dirty near lines written to their home way by a copy. ``EV_FILL`` counts
committed installs, not dropped ones. ``EV_WB`` counts lines whose last
writeback beat was taken. ``EV_REPLAY`` counts every operation squashed in
its compare stage (lookups, installs and scrubs), the operation behind a
squashed one included. ``EV_STALL`` counts the ``clk`` cycles out of reset,
sweep included, with ``req_valid`` high and ``req_ready`` low. Opcode errors
are counted in none of them.

Error injection
---------------

``INJ_DATA`` flips bits of one stored code word of the next home-way write
(target 0) or the next near-way write (target 1) whose operation commits
after the register is written with arm set. Bit ``bit0`` of code word
``word`` is flipped, and bit ``bit1`` as well when double is set. Bits 0 to
63 are data bits and 64 to 71 check bits. An index above 71 flips nothing,
and a double flip with equal indices leaves the word unchanged. The arm bit
reads 1 until the flip has been applied.

A home-way write is a write hit without a near copy, an install, or a dirty
near line written home. A near-way write is a copy or a write to a near
copy. After a single flip, the next read of the word reports a correctable
error and returns the correct data. After a double flip, it reports an
uncorrectable error, and a read response returns the word with its flipped
data bits and status 1. Poisoning is applied before the flip, and a flip
into a poisoned word can make it decode as correctable, by the syndrome rules
of *LLC bank specification* (ECC and poison).

While ``INJ_TAG`` enable is set, every read of the tag row of ``set`` flips
bit ``bit0`` (and ``bit1`` when double is set) of the entry of ``way`` at the
compare, as a stuck cell would, and the stored row is not changed. Bits 0 to
37 are the tag, 38 the valid bit and 39 to 45 the check bits. Bits 46 and
47 are outside the code, and a flip there has no effect. An index above 47
flips nothing. With equal indices one bit is flipped.

A single flip gives a correctable error at every lookup or install of the set.
The operation is replayed after a scrub and completes with the correct data,
and each such operation adds one to ``TAG_CE``. A double flip makes the entry
uncorrectable at the first read of the set. The entry is invalidated, logged
in ``TAG_UE`` and retired, a near entry of that way is cleared, and the line
it held is lost with any dirty data. A later request for that line misses and
is filled from memory into another way. The way stays retired, whether or not
injection is still enabled, until a core reset. Up to eight (set, way) pairs
can be retired, and a further uncorrectable entry is invalidated and logged
but not retired. Its line is then filled into another way, and while the
injection stays enabled every later lookup or install of the set finds the
entry again, adds one to ``TAG_UE`` and completes after its scrub.

The exact counts under traffic to the injected set depend on the order in
which lookups and scrubs issue. With one lookup of the set at a time they are
as stated, and under traffic every request still completes with correct data.

Partial writes over a correctable error
---------------------------------------

A partial write to a home way reads its line and merges the written bytes
into it, and the merge read counts a correctable error like any other read
(``DATA_CE``, ``DATA_FIRST``). The bytes that the write leaves unchanged come
from the quadrant's read, and two builds of the bank differ in which copy of
the word they take.

.. list-table:: Quadrant merge of a home-way partial write
   :header-rows: 1
   :widths: 30 20 50

   * - Build
     - Merge takes
     - Later reads of a word that held a single-bit error
   * - Frozen design (``make`` of the committed sources)
     - the raw word
     - The flipped bit is encoded again as data. Reads return it in the
       bytes that the write left unchanged and log no error.
   * - Late change (the ECO build, ``make eco-src``, which applies the
       patches in ``eco/``)
     - the corrected word
     - Reads return the corrected bytes beside the written ones and log no
       error.

A write to a near copy merges into the corrected word in both builds, and a
full-line write reads nothing, so neither depends on the build. A word that
the merge read as uncorrectable is stored poisoned in both builds, unless the
write sets all eight of its byte enables.

Requests that meet
------------------

The table gives the outcome wherever two requests, or a request and a fill,
writeback or reset, can meet on one line, set or resource. Latencies are for
an otherwise idle bank with the line present. A request that follows another
to its line by one or two cycles answers 12 cycles after its own acceptance,
and from three cycles on it answers in 11. "Squashed" means that the request
is replayed and answers later than that.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - Two reads of one line, back to back
     - Both hit with the same data. The second issues only after the first
       has left the compare stage, so it answers in cycle 13 after the first
       acceptance. When the first read copies the line to the near way, the
       second is a near hit served from the home way.
   * - Two full-line writes of one line, back to back
     - Both answer, in cycles 11 and 13 after the first acceptance, and land
       in order. The line holds the second write's data.
   * - Partial write, then full-line write
     - Both answer, in cycles 11 and 13 after the first acceptance. The
       full-line write lands after the partial write, and the line holds its
       data.
   * - Any write, then a partial write of the same line
     - The partial write is squashed until the first write has landed, then
       merges into its result.
   * - Write, then read of the same line
     - The read is squashed until the write has landed and returns the
       written bytes.
   * - Read, then write of the same line
     - The read returns the data from before the write. When the read copies
       the line to the near way, the write is squashed until the copy has
       landed and then writes the near copy.
   * - Two lines of one set
     - No interaction in the data. Each lookup sees the pseudo-LRU and near
       state left by the one before, and two installs into the set choose
       different victims.
   * - Two sets sharing a state word (sets 2k and 2k+1)
     - No stall. Each lookup sees the state left by the other, as for one
       set.
   * - A near copy in flight
     - A read of that line is served from its home way. A write to it is
       squashed until the copy has landed. A later copy into the same set
       replaces it, and the near way ends with the later line.
   * - A write to a way, then a read of the same way in any set, four issue
       cycles later
     - The read is squashed. When the way is the near way, a clean near hit
       reads its home way instead, and a dirty one is squashed.
   * - A miss behind a miss to one line
     - One memory read is sent. The second request does not issue until the
       first has replayed and hit, then hits too. Responses come in acceptance
       order.
   * - A miss to a line whose writeback is waiting or draining
     - The memory read is sent only after the last writeback beat of the line
       has been taken, and the fill returns the written-back data.
   * - Request queue full
     - ``req_ready`` is low until a request leaves the queue. Nothing is lost.
       At most 16 misses are outstanding, so hits behind 16 waiting misses
       wait too.
   * - Fill buffer full
     - Cannot happen. The 32 entries exceed the 16 requests that can wait.
   * - Writeback buffer nearly full, or ``wb_ready`` held low
     - Installs wait while fewer than ten entries are free. Fills then wait
       in the fill buffer, missed requests in the queue, and the request port
       stops when the queue is full. Traffic resumes as writebacks drain.
   * - ``mrd_ready`` held low
     - Misses wait. Hits to other lines go on until the queue is full.
   * - Opcode error
     - Status 2, ``rsp_data`` zero, in cycle 11. It keeps its place among the
       requests to its line, changes no state, sends nothing to memory and
       steps no counter.
   * - AXI access while the core is in reset or sweeping
     - Not taken until the sweep has ended. A transaction taken before the
       core reset still gets its usual response code, at the latest once the
       sweep has ended. Its write may be lost, and its read data is either the
       value before the reset or the reset value.
   * - THRESH, CTRL or injection written under traffic
     - Takes effect for the requests accepted after the B response. Its
       timing against requests already in the bank is free.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and synchronized
inside the bank. Each must be held low for at least eight cycles of its own
clock with the clock running. The bank's reset starts about four ``clk``
cycles (two ``axi_clk`` cycles for the AXI domain) after the pin falls and
ends as long after it rises. No port takes a transfer while the logic behind
it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

The mesh stop and the memory fabric are reset by the same pin and must drive
no valid from the cycle ``rst_n`` falls. Until the bank's reset starts its
outputs can still be active, and they are to be ignored. Requests accepted and
not answered get no response, and reads, fills and writebacks in flight are
abandoned. Every register takes its reset value, the reuse counter is 0,
``cot_on`` is 1 and no way is retired.

While the reset and the sweep last, ``req_ready``, ``fill_ready``,
``mrd_valid``, ``wb_valid`` and ``rsp_valid`` are low, and the AXI slave
holds its ready signals low. The sweep invalidates every line, so dirty data
is lost. ``req_ready`` rises when the sweep ends, about 262 cycles after
``rst_n`` rises. A testbench waits for ``req_ready`` rather than counting
cycles. A request presented from the first cycle after ``rst_n`` rises is
taken when ``req_ready`` rises, misses, and reads its line from memory.

AXI reset alone
~~~~~~~~~~~~~~~

The AXI slave's handshake state is cleared, and ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low
while the reset lasts. The core domain runs on. Requests, responses and
memory traffic go on, the counters keep counting, and every register keeps
its value. A transaction that the reset cuts gets no response and is
dropped, although a write whose address and data had both been taken may
already have been applied. A transaction presented from the first cycle
after ``axi_rst_n`` rises is taken as soon as the slave's reset has ended.

Test ports
----------

In function ``scan_en`` and ``scan_mode`` are 0. In shift both are 1 and both
clocks run at 100 MHz. ``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends
it. Chains 0 to 2 are in ``u_quad0``, 3 to 5 in ``u_quad1``, 6 to 8 in
``u_quad2``, 9 to 11 in ``u_quad3``, 12 to 31 in ``u_tag`` and 32 to 47 in
the top, where chain 47 holds the ``axi_clk`` domain. While ``scan_mode`` is
1 the internal resets follow the reset pins directly.
