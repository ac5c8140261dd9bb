Partition interfaces
====================

The bank is built from three hardened levels: the top ``llc_bank``, one tag
partition ``llc_tag`` (instance ``u_tag``) and four data quadrants
``llc_quad`` (``u_quad0`` to ``u_quad3``). This page fixes every signal that
crosses a partition edge, its meaning and the cycle in which it is launched
and sampled. The top-level ports are in the interface specification.

Cycle numbering
---------------

Cycles are counted per operation. Cycle 0 is the cycle in which a request is
accepted at the request port. The tag compare stage T1 of the operation is
cycle 3, whether or not the request waited in the queue, so a replayed or
queued operation keeps the same numbering from its own T1. "Registered at the
end of cycle n" means the value sits in a flip-flop (or macro output) loaded
by the clock edge that ends cycle n, and is visible during cycle n+1.

.. list-table:: Operation timeline
   :header-rows: 1

   * - Cycle
     - Level
     - Event
   * - 0
     - top
     - ``req_valid`` and ``req_ready`` high; request registered at the end of the cycle
   * - 1
     - tag
     - enqueue, or bypass to issue when the queue holds no older request to the line
   * - 2
     - tag
     - T0: tag row and state word addressed (macros sample at the end of the cycle)
   * - 3
     - tag
     - T1: compare, hit way, victim, pseudo-LRU, near state, dirty bits, conflicts, commit or squash
   * - 4
     - tag
     - T2: command registered at the end of the cycle; tag row written for installs, scrubs and the sweep
   * - 5
     - quadrant, top
     - command crosses the trunk; quadrant command register loaded at the end of the cycle
   * - 6
     - quadrant, top
     - home-way and near-way read: macros sample address at the end of the cycle
   * - 7
     - quadrant, top
     - macro output, way select, raw line registered
   * - 8
     - quadrant, top
     - SEC-DED correction, corrected line registered (quadrant read bus, near output)
   * - 9
     - top
     - trunk station (north quadrants) or alignment register (south quadrants, near way);
       write bus registered at the end of the cycle in each quadrant and in the near datapath
   * - 10
     - quadrant, top
     - merge and encode; every home and near write lands (macros sample at the end of the cycle);
       response registered at the end of the cycle; victim line enters the writeback buffer
   * - 11
     - port
     - ``rsp_valid`` high

Every way write, home or near, lands at the end of cycle 10, which is T1 + 7.
Every way read samples its address at the end of cycle 6, which is T1 + 3.

Tag partition ``llc_tag``
-------------------------

.. list-table:: Request path (south edge)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``rq_valid``
     - in
     - 1
     - request from the top's input register, cycle 1; never refused
   * - ``rq_addr``
     - in
     - 46
     - line address (``req_addr[51:6]``): tag ``[45:8]``, set ``[7:0]``
   * - ``rq_op``
     - in
     - 2
     - ``req_op``
   * - ``rq_id``
     - in
     - 12
     - ``req_id``
   * - ``rq_data``
     - in
     - 512
     - write data
   * - ``rq_be``
     - in
     - 64
     - byte enables
   * - ``rq_ready``
     - out
     - 1
     - registered; when high in cycle n, a request accepted at the port in
       cycle n reaches ``rq_valid`` in cycle n+1 and is taken. Low during
       reset and the sweep.

.. list-table:: Install path (north edge)
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``inst_valid``
     - in
     - 1
     - a complete fill asks for an install; held until ``inst_ready``
   * - ``inst_addr``
     - in
     - 46
     - line address of the fill
   * - ``inst_fid``
     - in
     - 5
     - fill buffer entry
   * - ``inst_ready``
     - out
     - 1
     - the tag takes the install into its own install slot this cycle; it
       reissues it after a squash until it commits. One install is held at a
       time.
   * - ``wb_avail``
     - in
     - 1
     - the writeback buffer can take at least ten more victims; an install
       issues only while it is high
   * - ``cot_on``
     - in
     - 1
     - copy-on-touch enable from the reuse counter
   * - ``qd_data``
     - out
     - 512
     - queue write data of the operation whose T2 command was launched three
       cycles earlier, registered at the end of cycle 7
   * - ``qd_be``
     - out
     - 64
     - its byte enables, same cycle

.. list-table:: Command, registered at the end of cycle 4 (T2)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``c_valid``
     - 1
     - an operation committed in T1 (lookup, install, scrub or sweep step)
   * - ``c_set``
     - 8
     - set of every access of the operation
   * - ``q_rd``
     - 4
     - one-hot: quadrant q reads local way ``q_rd_way`` in cycle 6
   * - ``q_rd_way``
     - 2
     - local way read (home way = 4q + local way)
   * - ``q_wr``
     - 4
     - one-hot: quadrant q writes local way ``q_wr_way`` in cycle 10
   * - ``q_wr_way``
     - 2
     - local way written
   * - ``q_merge``
     - 1
     - the home write merges the write bus into the line this operation read
       from the same way (partial write)
   * - ``c_near_rd``
     - 1
     - near macros read in cycle 6
   * - ``c_near_wr``
     - 1
     - near macros written in cycle 10
   * - ``c_near_src``
     - 1
     - near write data: 0 the home read bus of this operation (copy), 1 the
       write bus (queue data)
   * - ``c_near_merge``
     - 1
     - the near write merges the write bus into the corrected near line this
       operation read
   * - ``c_wsrc``
     - 2
     - write bus source in cycle 9: 0 queue data (``qd_data``), 1 fill buffer
       line, 2 corrected near line read by this operation, 3 idle
   * - ``c_rsp``
     - 1
     - send a response in cycle 11
   * - ``c_rsp_id``
     - 12
     - response id
   * - ``c_rsp_src``
     - 2
     - 0 home read bus, 1 near line, 2 no data (write), 3 opcode error
   * - ``c_wb``
     - 1
     - victim line goes to the writeback buffer
   * - ``c_wb_src``
     - 1
     - 0 home read bus, 1 near line
   * - ``c_wb_addr``
     - 46
     - victim line address
   * - ``c_fill``
     - 1
     - install of fill buffer entry ``c_fill_id`` committed; the line is
       written through the write bus (source 1)
   * - ``c_fill_drop``
     - 1
     - install dropped because the line is present; the entry is freed
   * - ``c_fill_id``
     - 5
     - fill buffer entry
   * - ``c_miss``
     - 1
     - a lookup missed; report ``c_miss_addr`` to the fill buffer
   * - ``c_miss_addr``
     - 46
     - missing line
   * - ``c_count``
     - 1
     - first committed lookup of a request (reuse counter steps)
   * - ``c_count_near``
     - 1
     - with ``c_count``: counts as a near hit (+2), else -1
   * - ``c_ev``
     - 8
     - events for the counters: [0] lookup, [1] near hit served from the near
       way, [2] home hit, [3] miss, [4] copy, [5] copy skipped, [6] near
       writeback, [7] replay (an operation squashed in T1, the operation
       behind a squashed one included)
   * - ``c_tag_err``
     - 3
     - [0] corrected tag error, [1] uncorrectable tag entry, [2] hard error
       (the scrub was asked for by the replay of an operation after its own
       scrub, which found an error again)
   * - ``c_err_way``
     - 4
     - way of the first erroneous entry, with ``c_set``
   * - ``sweep_busy``
     - 1
     - the tag is in reset or in its 256-cycle sweep

.. list-table:: Test and error injection
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``tinj_en``
     - in
     - 1
     - while high, every tag row read of ``tinj_set`` flips bit ``tinj_bit0``
       (and ``tinj_bit1`` when ``tinj_double``) of entry ``tinj_way`` at the
       compare input, as a stuck cell would
   * - ``tinj_set``, ``tinj_way``, ``tinj_bit0``, ``tinj_bit1``, ``tinj_double``
     - in
     - 8, 4, 6, 6, 1
     - static register values
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; clock gate test enable; holds macro enables low
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TAG_CHAINS``
     - scan chains, stitched after placement; ``scan_out`` is tied low in
       the RTL

``clk`` and ``rst_n`` (synchronous, active low, from the top's reset tree)
complete the port list.

Data quadrant ``llc_quad``
--------------------------

The top wires ``q_rd[q]`` and ``q_wr[q]`` of the tag command to quadrant q's
``cmd_rd`` and ``cmd_wr``, and the shared fields to every quadrant, so a
quadrant needs no identity of its own.

.. list-table:: Quadrant ports
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``cmd_rd``
     - in
     - 1
     - sampled at the end of cycle 5: read local way ``cmd_rd_way`` of
       ``cmd_set`` in cycle 6
   * - ``cmd_wr``
     - in
     - 1
     - write local way ``cmd_wr_way`` of ``cmd_set`` in cycle 10
   * - ``cmd_merge``
     - in
     - 1
     - the write merges the write bus into this operation's read (which is
       of the same way)
   * - ``cmd_set``
     - in
     - 8
     - set
   * - ``cmd_rd_way``, ``cmd_wr_way``
     - in
     - 2, 2
     - local ways
   * - ``wr_data``
     - in
     - 512
     - write bus data, sampled at the end of cycle 9
   * - ``wr_be``
     - in
     - 64
     - byte enables; all ones for full-line writes
   * - ``wr_poison``
     - in
     - 8
     - per 64-bit word: store the word with the poison pattern
   * - ``wr_inj``
     - in
     - 1
     - flip code bits of this write (error injection)
   * - ``wr_inj_word``, ``wr_inj_bit0``, ``wr_inj_bit1``, ``wr_inj_double``
     - in
     - 3, 7, 7, 1
     - code word and bit indices (0 to 71) to flip after encoding
   * - ``rd_valid``
     - out
     - 1
     - registered at the end of cycle 8
   * - ``rd_code``
     - out
     - 576
     - corrected code words, word w at ``[72w+71:72w]`` as data ``[72w+63:72w]``
       and check byte above it; an uncorrectable word is passed raw
   * - ``rd_ce``, ``rd_ue``
     - out
     - 8, 8
     - per word: single-bit error corrected, uncorrectable
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``QUAD_CHAINS``, ``QUAD_CHAINS``
     - as for the tag partition

A merge writes, for each byte, the write bus byte where its enable is set and
the read byte otherwise. In the frozen design the read bytes are the raw words
of the read; the corrected words are registered in the same stage so that a
later change can take them instead. A word is stored with the poison pattern
when its ``wr_poison`` bit is set, or when the merge read it as uncorrectable
and not all eight of its byte enables are set. The poison pattern is the
word's check byte XOR ``8'h03``, which every decoder reads as an
uncorrectable (even-weight) syndrome.

Top blocks
----------

The top's fill buffer ``llc_fillbuf`` and writeback buffer ``llc_wbbuf`` are
modules of the top level with these ports.

.. list-table:: ``llc_fillbuf``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``miss_valid``, ``miss_addr``
     - in
     - 1, 46
     - ``c_miss`` and ``c_miss_addr`` from the tag (cycle 5)
   * - ``mrd_*``, ``fill_*``
     - port
     -
     - the north memory read and fill ports
   * - ``chk_addr``, ``chk_hit``
     - out, in
     - 46, 1
     - the line about to be read from memory, and whether the writeback
       buffer holds or expects it; no memory read is sent while it does
   * - ``inst_valid``, ``inst_addr``, ``inst_fid``, ``inst_ready``
     - out, out, out, in
     - 1, 46, 5, 1
     - install request to the tag, oldest complete fill first
   * - ``ins_fill``, ``ins_drop``, ``ins_fid``
     - in
     - 1, 1, 5
     - ``c_fill``, ``c_fill_drop``, ``c_fill_id`` (cycle 5)
   * - ``fl_data``, ``fl_poison``
     - out
     - 512, 8
     - the installed line, stable through cycle 8 for the install whose
       command arrived in cycle 5; the top's write bus register takes it at
       the end of cycle 8

.. list-table:: ``llc_wbbuf``
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``alloc``, ``alloc_addr``
     - in
     - 1, 46
     - ``c_wb`` and ``c_wb_addr`` (cycle 5); the entry is allocated and its
       address matched from the next cycle on
   * - ``vic_valid``, ``vic_data``, ``vic_poison``
     - in
     - 1, 512, 8
     - victim data in cycle 10, in allocation order
   * - ``wb_*``
     - port
     -
     - the north writeback port; a line leaves the buffer, and its address
       stops matching, when its last beat is accepted
   * - ``chk_addr``, ``chk_hit``
     - in, out
     - 46, 1
     - address match over allocated entries
   * - ``wb_avail``
     - out
     - 1
     - registered: at least ten entries free

Shared modules
--------------

.. list-table:: Wrappers in ``rtl/common``
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``llc_ram_256x128``
     - ``clk, scan_en, ce, we, addr[7:0], wdata[127:0], rdata[127:0]``
     - ``fakeram_256x128``; read data valid the cycle after ``ce``
   * - ``llc_ram_256x64``
     - ``clk, scan_en, ce, we, addr[7:0], wdata[63:0], rdata[63:0]``
     - ``fakeram_256x64``
   * - ``llc_ram_64x256``
     - ``clk, scan_en, ce, we, addr[5:0], wdata[255:0], rdata[255:0]``
     - ``fakeram7_64x256``
   * - ``llc_rf_128x64``
     - ``clk, scan_en, ren, raddr[6:0], rdata[63:0], wen, waddr[6:0], wdata[63:0], wmask[63:0]``
     - ``fakeregfile_128x64``; a read of the word written in the same cycle
       is undefined, so callers forward
   * - ``llc_icg``
     - ``clk, en, scan_en, gclk``
     - kit clock gate ``ICGx2_ASAP7_75t_R``
   * - ``llc_sync2``
     - ``clk, d, q``
     - two-stage synchronizer
   * - ``llc_ecc_pkg``
     - functions ``ecc72_encode``, ``ecc72_syndrome``, ``ecc72_correct``,
       ``ecc46_encode``, ``ecc46_syndrome``, ``ecc46_correct``
     - (72,64) and (46,39) Hsiao SEC-DED

Every wrapper holds its macro's enables low while ``scan_en`` is high.
