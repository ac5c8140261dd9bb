LLC bank specification
======================

The bank is one of the 128 slices of a 32 MB last-level cache. It holds
256 KB in 256 sets of 16 ways with 64-byte lines, 4,096 lines in all, and
runs at 1.1 GHz (``clk`` period 0.909 ns) on ASAP7. It sits under the chip
mesh beside its mesh stop, which sends it one request per cycle on the south
edge, and it reads and writes memory through the memory fabric on the north
edge. A register block on AXI4-Lite at the west edge holds the threshold,
error logs, error injection and event counters.

The sixteen home ways lie in four data quadrants at the corners of the bank.
A seventeenth way, the near way, holds a duplicate of one line of each set
beside the vertical trunk between the quadrants, so that a near hit drives no
quadrant bus. A reuse counter turns the copying of lines into the near way
on and off. The tag partition sits at the centre of the trunk and decides
every access. The bank has about 255,000 placed cells and 94 SRAM macros.

The bank's ports, transfer rules, response codes and registers are specified
in *LLC bank interface*. The ports of each partition and the cycle in which
every partition signal is launched and sampled are fixed in
*Partition interfaces*.

Levels
------

.. list-table:: Hardened levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros
   * - Top
     - ``llc_bank``
     - 1
     - 35,000 of its own
     - 5 near way, 2 buffers
   * - Tag partition
     - ``llc_tag``
     - ``u_tag``
     - 40,000
     - 6 ``fakeram_256x128``, 1 ``fakeregfile_128x64``
   * - Data quadrant
     - ``llc_quad``
     - ``u_quad0`` to ``u_quad3``
     - 45,000 each
     - 16 ``fakeram_256x128``, 4 ``fakeram_256x64``

The levels add up to 35,000 + 40,000 + 4 x 45,000 = 255,000 cells and
7 + 7 + 80 = 94 macros. The cell counts are planned sizes. The limits of
70,000, 80,000 and 90,000 cells are ceilings at twice each estimate, because
synthesis settings alone move a count by half.

Quadrant q holds home ways 4q to 4q+3 as its local ways 0 to 3. ``u_quad0``
is placed south-west, ``u_quad1`` south-east, ``u_quad2`` north-west and
``u_quad3`` north-east, so the north quadrants are the far ones from the
response port. The quadrant is one hardened block placed four times. Its RTL
takes no parameter at instantiation and it has no identity of its own, since
the top wires each quadrant's read and write strobes from the tag command.

The parameter ``LANES`` is the number of (72,64) code words that the
quadrant datapath and the near-way datapath correct and merge per cycle. The
RTL declares it as a local parameter, and the bank is built with ``LANES`` = 8
only, which moves one line per cycle.

Memories
--------

.. list-table:: Macros
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Level
   * - Tag array
     - ``fakeram_256x128``
     - 6
     - tag partition
   * - State array
     - ``fakeregfile_128x64`` (separate read and write ports, write mask)
     - 1
     - tag partition
   * - Home ways
     - ``fakeram_256x128`` and ``fakeram_256x64``, 4 + 1 per way
     - 80
     - quadrants
   * - Near way
     - as a home way
     - 5
     - top
   * - Fill buffer
     - ``fakeram7_64x256``
     - 1
     - top
   * - Writeback buffer
     - ``fakeram7_64x256``
     - 1
     - top

Each macro sits behind a wrapper in ``rtl/common`` that holds its enables low
while ``scan_en`` is high. The project keeps its own simulation models of the
four macros in ``model/macros``. The model of the register file returns
unknown data for a read of the word that is written in the same cycle, so a
missing bypass shows in simulation. The kit's timing views of these macros
are typical-only abstracts. Every macro delay therefore carries a 10% derate,
and every figure below that rests on these views is an estimate.

Tag array
~~~~~~~~~

Row s of the tag array holds the 16 entries of set s. The 768-bit row is
spread over the six macros, macro m holding row bits ``[128m+127:128m]``, and
the entry of way w sits at row bits ``[48w+47:48w]``.

.. list-table:: Tag entry
   :header-rows: 1

   * - Bits
     - Content
   * - ``[37:0]``
     - tag (``req_addr[51:14]``)
   * - ``[38]``
     - valid
   * - ``[45:39]``
     - check bits of the (46,39) code over bits ``[38:0]``
   * - ``[47:46]``
     - written as zero, not covered by the code and ignored

The macros have no bit mask, so a row is always written whole. Rows are
written only by installs, scrubs and the reset sweep. An install writes the
row it read with the victim's entry replaced, a scrub writes the corrected
row, and the sweep writes zeros, which encode invalid entries.

State array and dirty bits
~~~~~~~~~~~~~~~~~~~~~~~~~~

The state array holds two sets per 64-bit word. Set s sits in word
``s >> 1``, in bits ``[31:0]`` for an even set and ``[63:32]`` for an odd
one, and a write changes only its own half through the write mask.

.. list-table:: State half-word of one set
   :header-rows: 1

   * - Bits
     - Content
   * - ``[14:0]``
     - pseudo-LRU tree
   * - ``[15]``
     - near valid
   * - ``[16]``
     - near dirty
   * - ``[20:17]``
     - near home way
   * - ``[31:21]``
     - written as zero and not checked

The 16 dirty bits of each set are kept in a 256 x 16 flip-flop array in the
tag partition, read and written together with the state word. Bit w of set s
is set while home way w holds data newer than memory. Keeping them out of the
tag row lets a write hit run without a tag row write.

The pseudo-LRU tree has 15 nodes in heap order. Node 0 is the root, and node
n has node 2n+1 over the lower half of its ways and node 2n+2 over the upper
half. Node 7+j chooses between ways 2j and 2j+1. A node bit of 1 marks its
upper half as the older one. A hit or an install of way w sets every node on
the path to w so that it points away from w. The pseudo-LRU victim is found
by following the node bits from the root. The most recently used way is found
by following the complement of every bit. The sweep clears all bits, which
makes way 0 the victim and way 15 the most recently used way.

Home ways and near way
~~~~~~~~~~~~~~~~~~~~~~

Home way w sits in quadrant ``w >> 2`` as local way ``w[1:0]``. A way is
five macros with one row per set. A line is stored as eight 72-bit code
words. The data of word j (bytes 8j to 8j+7) is held in 256x128 macro
``j >> 1`` at bits ``[64(j mod 2)+63 : 64(j mod 2)]``, and its check byte in
the 256x64 macro at bits ``[8j+7:8j]``. The near way has the same five macros
and layout, and its row s holds the near line of set s.

Fill and writeback buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each buffer holds 32 lines in its ``fakeram7_64x256``. Entry e takes rows 2e
(words 0 to 3) and 2e+1 (words 4 to 7), with word i of a row at bits
``[64i+63:64i]``. The rows hold data only. The line addresses, the eight
poison bits of each entry and the entry states are flip-flops beside the
macro. Each buffer has one line register beside it, described under misses.

Clocks
------

``clk`` is the core clock, 0.909 ns in function. ``axi_clk`` is ``clk``
divided by two outside the bank, 1.818 ns, with rising edges aligned to those
of ``clk``. In shift both clocks run at 100 MHz. The two clocks are timed
together as related clocks. ``axi_clk`` clocks only the AXI4-Lite slave and
scan chain 47. The register file is in the ``clk`` domain.

Because the rising edges are aligned, every path between the two domains has
one ``clk`` period. The slave holds each request to the register file stable
for a whole ``axi_clk`` cycle, so single-cycle ``clk`` paths time both
directions and no synchronizer is used between them. Setup uncertainty is
30 ps and hold uncertainty 8 ps in both modes. Timing is signed off at the
slow corner (SS, 0.63 V, 100 C) and the fast corner (FF) with 5% OCV.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
active low and asynchronous at the pin, and each is synchronized by a
two-stage ``llc_sync2`` on its own clock. Every flip-flop has a synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous one. The core
reset reaches the partitions' ``rst_n`` inputs through a pipelined reset tree
at the top, two register stages after the synchronizer. A core reset takes
effect about four ``clk`` cycles after the pin changes, in both directions,
and an AXI reset about two ``axi_clk`` cycles after. Each reset must
therefore be held for at least eight cycles of its own clock with the clock
running.

A core reset clears the request queue, the pipeline, the state of the fill
and writeback buffers, the reuse counter (to 0, with copy-on-touch on), the
threshold (to 0), the control, injection and log registers, the event
counters and the table of retired tag entries. When the reset ends, the tag
partition sweeps all 256 sets in 256 cycles and writes every tag row, state
word and dirty bit to zero, which invalidates every home and near entry.
Dirty data is lost. While the reset or the sweep lasts, ``req_ready``,
``fill_ready``, ``mrd_valid`` and ``wb_valid`` are low, and the AXI slave
holds its ready signals low. The mesh stop and the memory fabric port are in
the core domain and share its reset, so no transfer spans a core reset.

An AXI reset alone clears only the AXI slave's handshake state. The core
domain keeps running and every register keeps its value. A transaction that
the AXI reset cuts is dropped, since its master is reset with the slave.

No port accepts a transfer while the logic behind it is in reset. The
outcomes at the ports, and an access in the first cycle after each reset, are
specified in *LLC bank interface*.

Modes
-----

The bank has two modes, ``func`` and ``shift``. In ``func`` both
``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1, both clocks
run at 100 MHz, every clock gate is open (the test enable of each ``llc_icg``
is ``scan_en``) and every SRAM enable is held low by its wrapper. While
``scan_mode`` is 1 the internal resets follow the reset pins directly,
through a multiplexer that bypasses the synchronizers and the reset tree, so
that shift and capture are controlled from the pins. Only ``func`` and
``shift`` are timed.

Lookup pipeline
---------------

The tag partition issues at most one operation per cycle. An operation is a
lookup of a request from the queue, an install of a complete fill, a scrub of
a tag row or a step of the reset sweep.

The request queue holds 16 requests with their write data and byte
enables. Every accepted request holds an entry until it commits a hit or an
opcode error. An operation issues when it enters T0. A request issues in
cycle 2 without waiting in the queue unless an older request to its line is
queued and has not passed its T2. It then waits until that request has left
T1 with a hit or an opcode error, so a request behind a waiting miss waits
until the miss has replayed and hit, and requests to one line keep their
order. A request that follows another to its line by one or two cycles
answers 12 cycles after its own acceptance, and from three cycles on it
answers in 11. Among the waiting requests the oldest ready one issues, ahead
of a new request. Scrubs and installs issue ahead of lookups, and the sweep
runs alone.

The cycles of an operation are counted from its request's acceptance (cycle
0), and its compare stage T1 is always cycle 3 of its own count. The request
is registered at the top in cycle 0 and reaches the tag partition in
cycle 1. In cycle 2 (T0) the tag row, the state word and the dirty bits of
its set are read. In cycle 3 (T1) the tag compares all 16 entries, computes
their syndromes, picks the hit way or the victim, updates the pseudo-LRU,
near state and dirty bits, checks for conflicts, and commits or squashes the
operation. In cycle 4 (T2) the command is registered, the state word and
dirty bits are written (so that a tag error found late in T1 can still
cancel the update), and installs, scrubs and sweep steps write the tag
row. The command crosses the trunk in cycle 5. Home and near
reads sample their address at the end of cycle 6 (T1 + 3), the way is
selected in cycle 7 and corrected in cycle 8. In cycle 9 the north
quadrants' lines pass the trunk station and the others the alignment
register, and the write bus is registered. Every home and near write lands
at the end of cycle 10 (T1 + 7), where the response and the victim line are
also registered. ``rsp_valid`` is high in cycle 11. The signals and their
cycles are given in *Partition interfaces*.

Every response leaves eight cycles after its operation's T1, and at most one
operation is in T1 in each cycle. Responses therefore never collide and need
no arbitration. An uncontended hit answers in cycle 11, within the bound of
12 cycles.

The pipeline has these bypasses:

* Queue bypass. A request with no older request to its line skips the queue
  in cycle 1.

* State word. The operation in T1 compares its state-word address
  (``set >> 1``) with those of the operations one and two cycles ahead. On a
  match it takes the newer matching operation's whole 64-bit word, with the
  new half merged, and ignores the register file's output. Updates from
  three or more cycles ahead are already in the register file.

* Dirty bits. They are forwarded from the operations one and two cycles
  ahead when the set matches, in the same way as the state word.

* Tag row. The operation in T1 takes the row that the operation in T2
  writes when the set matches. No operation is in T0 while a row is written,
  so no further bypass is needed.

* Held row. The operations of a scrubbed set compare against the corrected
  row that the scrub holds, as described under ECC and poison.

There is no data bypass. A read that would sample a line before an earlier
write to it lands is squashed instead.

The pipeline stalls in these cases:

* The queue has too few free entries for the requests that may be in
  flight, or the core is in reset or sweeping. ``req_ready`` is low.

* A tag row write (install, scrub or sweep step) holds the tag macros in its
  T2, and the issue stage leaves that cycle empty.

* A request waits while an older request to its line is in the queue, and a
  missed request waits for its fill.

* An install waits while ``wb_avail`` is low (fewer than ten free
  writeback entries). The fill then waits in the fill buffer.

* An operation squashed in T1 issues again, and the operation behind it in
  T0 is squashed with it.

* A memory read waits while its line is in the writeback buffer, and the
  north ports wait on ``mrd_ready`` and ``wb_ready``.

* ``fill_ready`` is low in a cycle in which the fill buffer's port reads a
  line for an install.

Conflicts and squashes
----------------------

Every read samples at T1 + 3 and every write lands at T1 + 7, with one read
or one write per macro in each cycle. The five macros of a home way, and the
five of the near way, count as one macro for this rule. The write bus
carries one line, in cycle T1 + 6 of the operation that uses it. The tag keeps
a record of the operations committed in the last seven cycles, with the
(set, way) and (set, near) each will write and the read and write slots each
holds.

An operation in T1 is squashed when it would read a (set, way) or the near
line of a set that an earlier operation writes at the end of this operation's
T1 + 3 or later, or when it would use a macro in a cycle in which the macro is
taken. A write lands seven cycles after its T1, so the first case concerns
operations committed one to four cycles earlier. The second case arises only
for a read whose cycle is the write cycle of the operation committed four
cycles earlier, to the same way in any set or to the near way. The near-way
policy below serves a clean near hit from its home way, and skips a copy,
instead of squashing.

A squashed operation makes no update and stays in the queue (an install stays
in the tag's install slot), and it issues again. Writes to one line therefore
land in commit order, and a read sees every write committed before it.

Near way and copy-on-touch
--------------------------

The near entry of a set (near valid, near dirty, near home way) names the
home way whose line the near way holds. A lookup is a near hit when it hits
home way w and the near entry is valid with home way w. Copy-on-touch
(``cot_on``) is decided by the reuse counter. A copy or a near write is in
flight, or pending, for the four operations that commit after it, whose near
reads would come before or in the cycle of its write. The tag applies these
rules in T1.

.. list-table:: Near-way policy
   :header-rows: 1

   * - Operation
     - Action
   * - Read, near hit, near copy dirty
     - Read the near way. Squashed when the near read slot is taken or a near
       write to the set is pending.
   * - Read, near hit, near copy clean
     - Read the near way. When the near read slot is taken, or a copy to the
       set is in flight, read home way w instead, which holds the same data.
   * - Read hit on w, no near copy of w
     - Read w. With ``cot_on``, copy the line into the near way in cycle 10
       from the home read bus, and set the near entry to valid, clean, home
       way w. A valid dirty near line of home way h is read in this
       operation's near read slot and written to way h in cycle 10 over the
       write bus, and ``dirty[h]`` is set. When a slot that the copy needs is
       taken, the copy is skipped and the read goes on.
   * - Write, near hit
     - Write the near copy only, merging a partial write into the corrected
       near line read in cycle 6. Set near dirty and ``dirty[w]``. Squashed
       when a near slot it needs is taken or a copy of its line is in flight,
       whether the copy is clean or dirty.
   * - Write hit on w, no near copy of w
     - Write w. A partial write reads w in cycle 6 and the quadrant merges.
       Set ``dirty[w]``. Writes never copy.
   * - Install into way v
     - Clear a near entry whose home way is v. A dirty near copy of v is the
       source of v's writeback.

A copy is a duplicate, so skipping one is always legal, and a clean near line
is dropped when a copy replaces it. A write to a near copy sets the home
way's dirty bit too, so that the line is written back even after the near
copy has been moved home. A copy stores the code words from the home read
bus as they are, so an uncorrectable word stays uncorrectable in the copy.

Reuse counter
-------------

The reuse counter is one global 5-bit signed counter at the top. It resets to
0 and saturates at -15 and +15. Each request steps it once, at its first
committed lookup. The step is +2 when that lookup is a near hit, whether the
near way or the home way serves it, and -1 otherwise (a home hit or a miss).
While copy-on-touch is off, a hit on the set's most recently used way, decoded
from the pseudo-LRU bits before the lookup's own update, also counts as a near
hit. A replay after a fill, an install, a scrub and an opcode error do not
step the counter. A squashed lookup has not committed and counts when it does.

``cot_on`` is cleared when the counter is below the threshold, set when it
is above, and left unchanged when the two are equal. It is evaluated every
cycle, so a change of the threshold takes effect without a lookup. Its reset
value is 1 and the threshold's is 0. The threshold is written over AXI4-Lite
within -14 to +14, so that neither limit of the counter can lock the mode.
While ``CTRL.cot_override`` is 1, ``cot_on`` is ``CTRL.cot_force``, and it
keeps that value after the override ends until the counter differs from the
threshold.

The counter follows "Non-Uniform Power Access in Large Caches with Low-Swing
Wires", section 4.2. The bank adds the rule that only a request's first
committed lookup counts, so that a miss and its replay are not counted
twice, and the limit on the threshold.

The counter is stepped from the tag command (``c_count``, ``c_count_near``)
in cycle 5 of the counting lookup, and ``cot_on`` is registered at the top
at the end of cycle 6. The tag registers it once more on arrival, so an
operation in T1 sees exactly the counts of the operations that committed five
or more cycles before it.

Misses, fills and writebacks
----------------------------

A lookup that misses commits with ``c_miss`` and its request stays in the
queue, waiting for its line. The fill buffer allocates an entry for the line
unless one of its entries already holds that line, and the entry number is
the ``mrd_id`` of the memory read. The read is sent once the writeback
buffer holds no entry for the line, allocated or draining. Every entry in
use serves at least one waiting request and at most 16 requests wait, so at
most 16 misses are outstanding and the 32 entries are never all taken.

The two beats of a fill are written to its entry's rows as they arrive. A
complete fill asks the tag for an install, the oldest complete fill first.
The tag holds one install at a time and issues it while ``wb_avail`` is
high, that is while at least ten writeback entries are free, which covers
every install that can be in flight. An install whose line is already present
is dropped and its entry freed.

Otherwise the victim is the lowest-numbered invalid way of the set that is
not excluded, or, when every way that is not excluded is valid, the
pseudo-LRU victim among them. A way is excluded when it is retired, when the
install's own reads found it uncorrectable, or when the install compares
against the row of the set's latest scrub, held or from that scrub's T2, and
that scrub found the way uncorrectable. At a node whose marked half holds
only excluded ways, the walk takes the other half. A valid victim v is written back when
``dirty[v]`` is set or when its near copy is dirty, in which case the near
line is the source. A near entry with home way v is cleared. The fill is
written to v in cycle 10 over the write bus with its poison bits, the tag
row is written in T2, ``dirty[v]`` is cleared and v becomes the most
recently used way. The commit frees the fill buffer entry and wakes the
requests that wait for the line. Each of them replays, normally hits, and
answers eight cycles after the replay's T1. A dropped install wakes the
waiting requests in the same way. A woken request reaches its T1 three cycles
after the install's. A woken read or partial write meets the install's write
of its way, is squashed once and answers 14 cycles after the install's T1,
and a full-line write answers after 11. An install does not issue while a
request woken by an earlier install can issue, so that the woken request replays
before the next victim is chosen. Otherwise each later install could evict
the line again before the replay, and the request could miss without bound.

Victim lines enter the writeback buffer in cycle 10, in the order in which
their installs committed. The buffer drains each line north in two beats. A
line stops matching the fill buffer's address check when its last beat is
accepted. The fabric orders a memory read after an accepted writeback to the
same line, so the read that follows returns the written data.

Each buffer has a single 256-bit port, so a line costs it four port cycles,
two to write its beats or rows and two to read them. Through the macro alone
each buffer moves at most one line per four cycles, 64 B / (4 x 0.909 ns) =
17.6 GB/s. The line register beside each buffer holds the line that has just
arrived. An install of a fill that has just completed takes its line from
the fill buffer's register, and a drain of a victim that has just arrived
takes it from the writeback buffer's register, and neither reads the macro.
Such a line costs two port cycles, and the buffer can then follow the north
ports at their own rate of one line per two cycles, 32 B / 0.909 ns =
35.2 GB/s. The install rate has the same limit, since every install's tag row
write leaves one issue cycle empty.

The tag pipeline holds a stream of misses well below these limits, because
an install waits for the replay of the request that the previous install
woke, a woken read is squashed once, and an install is squashed when its
victim read falls in the write cycle of an operation four issue cycles
earlier to the same way. In a stream of read misses over 64 sets, with every
ready high and a memory latency of 4 cycles, the woken read replays with its
T1 six cycles after the install's, and the next install's T1 follows one
cycle later. The stream therefore moves one line per 7 cycles,
64 B / (7 x 0.909 ns) = 10.1 GB/s. Full-line write misses that evict dirty
lines in one way move one line per 10 cycles, 64 B / (10 x 0.909 ns) =
7.0 GB/s of fill and as much of writeback. No testbench run measures a miss
rate. Beyond that, the 16 outstanding misses allow at most
16 x 64 B = 1,024 B per memory round trip.

ECC and poison
--------------

Each 64-bit data word is stored with a (72,64) Hsiao SEC-DED code as the code
word ``{check[7:0], data[63:0]}``. The column of data bit i is the i-th of the
56 bytes of weight three in ascending order for i below 56, and
``8'h1F`` rotated left by i - 56 bits for bits 56 to 63. The column of check
bit i is ``1 << i``. A syndrome of zero is clean, a syndrome equal to a column
is corrected (a correctable error), and any other syndrome is uncorrectable,
in which case the word is passed on raw. The quadrants and the near datapath
correct ``LANES`` words per cycle in cycle 8 and flag each word as
correctable or uncorrectable. Responses carry the corrected data. An
uncorrectable word is returned as read and makes the response's status a
data error.

The poison pattern is the word's check byte XOR ``8'h03``. Its syndrome has
even weight and matches no column, so every decoder reads the word as
uncorrectable. A word is stored poisoned when its write-bus poison bit is set
(``fill_poison`` for an install, an uncorrectable word for a dirty near line
written home), or when a merge read it as uncorrectable and the write does
not set all eight of its byte enables. A full-line write encodes every word
afresh. ``wb_poison`` marks each word of a victim that read as
uncorrectable, poisoned words included. A poisoned word with one further
flipped bit can decode as correctable (a flip of check bit 0 gives syndrome
``8'h02``, read as check bit 1), so poison holds only while no other bit of
the word changes.

Tag entries use a (46,39) Hsiao code over ``{valid, tag}``, built the same way
from the 35 seven-bit values of weight three and ``7'h1F`` rotated left by
0 to 3 bits. The compare uses the raw entries, and T1 computes the syndromes of
all 16 entries beside it. Any error squashes the operation and issues a
scrub of the set, which reads the row, corrects it and writes it in its T2.
The scrub also holds the corrected row with its set, one set at a time, and
every operation of that set compares against the held row until the
squashed operation's replay commits, so a stuck bit cannot loop. A hard
error is counted only when an operation's replay after its own scrub finds an
error again, which needs a scrub of another set to have taken the held row. A
stuck bit from ``INJ_TAG`` therefore never counts in ``TAG_HARD``.

A scrub that finds an uncorrectable entry invalidates it, logs it, clears the
set's near entry when its home way is that entry, and retires the (set, way)
in a table of eight entries. A retired way reads as invalid, its syndrome is
ignored, and it is never chosen as a victim until a core reset. When the
table is full, an uncorrectable entry is still invalidated and logged, but
not retired. An install that finds such an entry is replayed after its scrub
and then keeps away from that way, and so does an install that compares
against the row of a scrub that found it, so a stuck entry cannot take the
line again. The line that an invalidated entry held is lost, dirty data included,
and a later request for it misses and reads memory.

Every error is counted once per word (home and near ways) or per entry (tag)
and per detection. The registers that hold the counts and the first error
are described in *LLC bank interface*.

Late change to the quadrant merge
---------------------------------

In the frozen design the quadrant merge takes the raw words of its read, so a
correctable error in a byte that a partial write does not cover is encoded
again as data. The late change makes the quadrant merge take the corrected
words. The quadrant registers the corrected words in the same stage as the
raw ones and carries spare cells from its first placement, so that the change
keeps the quadrant's outline and every pin, and all four instances take it.
The near merge takes corrected words from the first RTL.

Error injection
---------------

Data injection flips one or two bits of one code word of the next home-way
write or the next near-way write after it is armed (``INJ_DATA``). The flip
is applied after encoding and poisoning, to the stored code word, and the
arm bit clears when it has been applied. For home ways the fields travel with
the write bus to the quadrants (``wr_inj`` and its indices). Tag injection
(``INJ_TAG``) flips one or two bits of one entry of one set at the tag
compare input on every read of that set, as a stuck cell would, while the
stored row is left as written. The fields are given in *LLC bank interface*.

Floorplan
---------

The figures in this section are the first estimate. They are revised at the
first placement, and the outline is fixed at RTL freeze from the measured
areas at 62% utilization in the quadrant and 64% in the tag partition, hold
buffers counted.

The outline is 1.25:1, wide. Across, two quadrants of 214 um and a trunk of
170 um give 598 um. Down, two quadrants of 234 um and a 10 um channel between
the north and south quadrants give 478 um, and 598 / 478 = 1.25. The bank
covers 0.286 mm2. The trunk's 170 um holds the 110 um tag partition with a
lane of 30 um on each side, the channels to the quadrants included. The tag
partition is 250 um tall at the centre of the trunk, which leaves 114 um of
trunk above and below it.

.. list-table:: Regions (first estimate)
   :header-rows: 1

   * - Region
     - Size
     - Content
   * - Bank
     - 598 x 478 um
     -
   * - Quadrant
     - 214 x 234 um, at each corner
     - 20 macros, 45,000 cells
   * - Trunk
     - 170 um wide, full height, channels included
     - tag partition, near way, buffers, top logic
   * - Tag partition
     - 110 x 250 um, trunk centre
     - 7 macros, the queue with its data, the dirty array
   * - Channels
     - at most 10 um
     - between the quadrants and the trunk, and between north and south
       quadrants

The macro sizes come from the kit's LEF views: ``fakeram_256x128``
16.72 x 84.0 um (1,404.5 um2), ``fakeram_256x64`` 16.72 x 42.0 um
(702.2 um2), ``fakeram7_64x256`` 33.25 x 46.8 um (1,556.1 um2) and
``fakeregfile_128x64`` 8.36 x 33.6 um (280.9 um2).

.. list-table:: Macro area per level
   :header-rows: 1

   * - Level
     - Macros
     - Macro area
     - Level area
     - Share
   * - Quadrant (each)
     - 16 x 1,404.5 + 4 x 702.2
     - 25,281 um2
     - 50,076 um2
     - 50.5%
   * - Tag partition
     - 6 x 1,404.5 + 280.9
     - 8,708 um2
     - 27,500 um2
     - 31.7%
   * - Top
     - 4 x 1,404.5 + 702.2 + 2 x 1,556.1
     - 9,432 um2
     - 58,040 um2
     - 16.3%
   * - Bank
     - 94 macros
     - 119,263 um2
     - 285,844 um2
     - 41.7%

Utilization is the area of the placed cells, taps and macros over the core
area, taken here as the outline. At 62% a quadrant has 0.62 x 50,076 =
31,047 um2, of which 25,281 um2 are macros, so 5,766 um2 remain for its
cells, an average of 0.128 um2 for each of 45,000 cells. At 64% the tag
partition has 0.64 x 27,500 = 17,600 um2, of which 8,708 um2 are macros, so
8,892 um2 remain, 0.222 um2 a cell for 40,000 cells. The tag partition's
cells are larger on average because about 14,300 of them are flip-flops of
the queue (16 x 636 bits of address, opcode, id, data and byte enables) and
of the dirty array (4,096). The outlines are recomputed from the measured
cell areas so that these utilizations hold.

Along the trunk from south to north lie the south port logic, the near way
with the response select, the tag partition, and the fill and writeback
buffers with the write bus select and the north port logic. The five near
macros stand side by side (83.6 x 84 um) at the trunk's bus lane with their
pins facing it. The tag partition takes requests on its south edge and gives
queue data on its north edge, so that its wide buses do not enter the lanes.
Its six tag macros and the state array surround the compare logic at its
centre.

The west quadrants are placed R0 and the east ones MY, so that every
quadrant's pins face the trunk. The pins sit in the lower part of the
trunk-facing edge, nearest the response port. Inside a quadrant the macros
stand in columns no taller than two ``fakeram_256x128`` (168 um), with their
pin edges facing vertical logic channels and grouped by lane slice, so that
way select and correction stay local to each slice. A macro-free strip of at
least 40 um along the pin end carries the slices' horizontal wires to the
pins on M2 and M4, and 168 + 40 = 208 um of the 234 um height are taken.

Layers
------

The partitions route on M1 to M5 and the top on M1 to M7. M8 and M9 carry
power only. Every third M7 track over the bank is reserved for the chip's
mesh wiring and carries no shape of the bank. The kit's SRAMs block M1 to M4
over their whole area, so a partition crosses its macros on M5 alone. The
south pins lie within the trunk's width and the north pins likewise. The
AXI4-Lite and scan pins lie on M6 along the west edge and reach the trunk on
M6 over the west quadrants.

About 2,300 signals run vertically past the tag partition: the two north
read buses (2 x 593), the write bus to the south quadrants and the near way
(603) and the one northbound bus for victim and near writeback data (520).
The lanes carry them on M3, M5 and M7, and the top carries the rest on M7
over the tag partition.

.. list-table:: Vertical tracks past the tag partition (first estimate)
   :header-rows: 1

   * - Where
     - Layer and pitch
     - Tracks
   * - Two lanes of 30 um
     - M3, 36 nm
     - 2 x 833
   * - Two lanes of 30 um
     - M5, 48 nm
     - 2 x 625
   * - Two lanes of 30 um
     - M7, 64 nm, two thirds free
     - 2 x 312
   * - Over the tag partition, 110 um
     - M7, 64 nm, two thirds free
     - 1,146
   * - Total
     -
     - 4,687

After the router's layer reduction of 25% about 3,500 tracks remain, and the
demand takes about two thirds of them. The trunk width is confirmed by global
routing before the outline is fixed.

Clock plan
----------

``clk`` enters at the centre of the south edge. A spine runs up the trunk and
feeds the partitions' clock pins, which sit on their trunk-facing edges, and
the top's own clusters. The top's tree is balanced against the partitions'
clock-pin latencies taken from their timing views. SRAM clock pins join the
register tree after clock tree synthesis. ``axi_clk`` enters at the west
edge and clocks the AXI4-Lite slave only. Its tree is balanced with that of
``clk`` at the registers on either side of the crossing, since those paths
have one ``clk`` period. Every clock gate is an ``llc_icg`` wrapper around
the kit's ``ICGx2_ASAP7_75t_R`` with ``scan_en`` as its test enable.

Power plan
----------

The partitions have M1 and M2 rails and M5 straps. The straps are their
power pins and also cross the macros' M4 supply pins. The top has rails, M6
straps, M7 via pads on the tracks that are not reserved, and an M8 and M9
mesh. It is fed at bumps spaced 50 um apart on each rail, each bump over its
pad's footprint on the M9 straps, which gives about 12 x 9 bumps per rail
over the bank.

.. list-table:: Macro power for IR analysis
   :header-rows: 1

   * - Level
     - 256x128 (3.5 mW)
     - 256x64 (2 mW)
     - 64x256 (2 mW)
     - 128x64 (1 mW)
     - Power
   * - Quadrant (each)
     - 16
     - 4
     -
     -
     - 64 mW
   * - Tag partition
     - 6
     -
     -
     - 1
     - 22 mW
   * - Top
     - 4
     - 1
     - 2
     -
     - 20 mW
   * - Bank
     - 74
     - 17
     - 2
     - 1
     - 298 mW

The specification's powers per enabled macro give 4 x 64 + 22 + 20 = 298 mW
over the 94 macros. With an estimated 140 mW of logic the bank draws about
440 mW, about 0.63 A at 0.7 V, or some 6 mA for each bump.

The static IR limit of 3% per rail is shared between the levels, because a
partition's drop adds to the top's drop at its pins. The top's grid carries
the whole bank current from the bumps to every partition. A quadrant's grid
carries only its own 64 mW of macros and its share of the logic, about a
fifth of the bank's current, from its M5 straps to its cells and macros over
one strap span. The top therefore takes 2.25% (15.8 mV at 0.7 V) and each
partition 0.75% (5.3 mV). All 94 macros count with the specification's power
per macro in the analysis at each level.

Scan
----

Scan flip-flops replace all functional flip-flops after the floorplan, and
the chains are stitched by location after global placement. The RTL ties
``scan_out`` low. The 48 chains of the bank are shared among the levels by
flip-flop count so that no chain is longer than about 1,000 flip-flops.

.. list-table:: Scan chains (first synthesis)
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flip-flops per chain
   * - 0 to 2
     - ``u_quad0`` (``QUAD_CHAINS`` = 3)
     - ``clk``
     - about 1,005
   * - 3 to 5
     - ``u_quad1``
     - ``clk``
     - about 1,005
   * - 6 to 8
     - ``u_quad2``
     - ``clk``
     - about 1,005
   * - 9 to 11
     - ``u_quad3``
     - ``clk``
     - about 1,005
   * - 12 to 31
     - ``u_tag`` (``TAG_CHAINS`` = 20)
     - ``clk``
     - about 918
   * - 32 to 46
     - top
     - ``clk``
     - about 980
   * - 47
     - top, the AXI4-Lite slave
     - ``axi_clk``
     - the AXI domain only

The first synthesis gave 3,016 flip-flops in a quadrant, 18,341 in the tag
partition and about 14,800 in the top, 45,200 in all, or about 940 for each
of the 48 chains. The split above keeps every chain near 1,000. Moving the
quadrant's input registers to its pins later brought it to 2,905
flip-flops, about 968 a chain.

Timing budgets
--------------

Every partition port is registered on both sides. A path between two
partitions gives 25% of the period to each partition and 50% to the top's
wire. A path between a partition and a register of the top gives 25% to the
partition and the rest to the top. The budgets count from the mean clock
arrival at the registers and are rebudgeted once from flat timing with
extracted parasitics.

.. list-table:: Budgets
   :header-rows: 1

   * - Path
     - Budget
   * - Partition to partition
     - 227 ps in each partition, 455 ps of top wire
   * - Partition to top register
     - 227 ps in the partition, 682 ps in the top
   * - South ports (request, response)
     - 365 ps outside the bank
   * - North ports (memory read, fill, writeback)
     - 455 ps outside the bank
   * - AXI4-Lite ports
     - 820 ps outside the bank, of 1,818 ps
   * - Scan ports in ``shift``
     - 2.0 ns outside the bank, of 10 ns

The port driver is ``BUFx4_ASAP7_75t_L`` and the load 5 fF.

The tag compare path runs from the tag macros' outputs through the 16-way
compare and the state update into the register file in one cycle. Its
estimate is 240 ps of SRAM clock-to-output (218 ps from the typical view
with its 10% derate), about 100 ps of compare and one-hot select, about
150 ps of state update and bypass, and 50 ps of register-file setup, 540 ps
in all. Of the remaining 369 ps, 30 ps go to uncertainty and about 27 ps to
OCV, which leaves about 310 ps for wire inside the tag partition.

Buffered wire costs about 0.4 to 0.7 ps per um at the slow corner. The
longest single-cycle trips on the trunk, about 450 um, therefore take about
180 to 315 ps, within the top's 455 ps.

Throughput
----------

The bank issues one lookup per cycle and moves one 64-byte line per cycle,
64 B / 0.909 ns = 70.4 GB/s. This is a rate for hits that are not squashed.
A read that falls four issue cycles after a write to the same way, in any
set, meets that write at the macro and is squashed with the operation behind
it, so two issue cycles are lost. A clean near hit that meets a near write in
this way is served from its home way and loses none. With a share f of the
requests being writes spread evenly over the 16 ways, an operation that reads
a home way is squashed this way with a probability of about f / 16. At
f = 0.5 that costs about 3% of the line rate when the writes are full-line
writes and about 6% when they are partial writes, which read as well (about
68 and 66 GB/s). Misses are limited separately, as derived under misses,
fills and writebacks.
