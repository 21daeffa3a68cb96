Interface and behaviour
=======================

This document specifies what is seen at the ports and registers of ``ldm_top`` and of its partition ``ldm_channel``. It is the reference for the testbenches and the bit-true model in ``model/``. Each number that verification needs is given here once.

Both levels run on ``core_clk`` (86.4 MHz). The AHB-Lite slave and its staging registers run on ``hclk`` (50 MHz), asynchronous to ``core_clk``. All interfaces are valid/ready unless noted. A transfer takes place on a rising ``core_clk`` edge at which both valid and ready are high. A valid, once raised, is held with its data until the transfer.

Number formats
--------------

All signed values are two's complement. A right shift of a signed value is arithmetic (rounding toward minus infinity). ``sat(v, n)`` limits ``v`` to the signed ``n``-bit range.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - received I and Q
     - 12-bit signed
   * - CSI
     - 6-bit unsigned, 0 to 63
   * - constellation point coordinate x or y
     - 12-bit unsigned, first quadrant
   * - cancel gain ``gc``
     - 12-bit unsigned, 11 fraction bits (0 to 1.9995)
   * - renormalization gain ``gr``
     - 12-bit unsigned, 8 fraction bits (0 to 15.996)
   * - LLR shift ``core_shift``, ``enh_shift``
     - 5-bit unsigned
   * - LLR
     - 6-bit signed, -31 to +31, positive when bit 0 is the more likely value

Cell word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - I
   * - 23:12
     - Q
   * - 29:24
     - CSI
   * - 30
     - first mark, set on the first cell of a block
   * - 31
     - last mark, set on the last cell of a block

Constellations and bit labels
-----------------------------

A constellation is given by its first-quadrant points ``(x_k, y_k)``: one point for QPSK (k = 0), four for 16-NUC (k = 0 to 3) and sixteen for 64-NUC (k = 0 to 15). A cell of ``m`` bits (2, 4 or 6) carries bits ``b_0`` to ``b_(m-1)``. Bit ``b_0`` selects the sign of I (0 for I of zero or above), ``b_1`` the sign of Q, and the remaining bits form the index ``k = b_2 + 2 b_3 + 4 b_4 + 8 b_5``. The transmitted point is ``((-1)^b_0 x_k, (-1)^b_1 y_k)``.

Demapping
---------

Both layers use the same rule. For a cell (I, Q, CSI) in a constellation of ``n`` first-quadrant points:

1. ``a = |I|`` and ``b = |Q|`` (12-bit unsigned, 0 to 2048).
2. For each point k: ``d_k = (a - x_k)^2 + (b - y_k)^2``, ``e_k = (a + x_k)^2 + (b - y_k)^2`` and ``f_k = (a - x_k)^2 + (b + y_k)^2``. All are exact, 26-bit unsigned.
3. Raw LLRs (28-bit signed):

   * ``r_0 = s_I (min_k e_k - min_k d_k)``, where ``s_I`` is +1 for I of zero or above and -1 otherwise.
   * ``r_1 = s_Q (min_k f_k - min_k d_k)``, with ``s_Q`` alike for Q.
   * for ``j`` of 2 or more: ``r_j = min{d_k : bit j-2 of k is 1} - min{d_k : bit j-2 of k is 0}``.

4. Weighted LLR: ``L_j = sat((r_j * CSI) >> shift, 6)``, then -32 is replaced by -31. The shift is ``core_shift`` for the core layer and ``enh_shift`` for the enhanced layer.

The engine computes ``d_k``, ``e_k`` and ``f_k`` for one point in one distance slot. A core cell needs 1 slot (QPSK) or 4 (16-NUC). An enhanced cell needs 1, 4 or 16 slots (QPSK, 16-NUC, 64-NUC).

Cancellation
------------

The enhanced cell is derived from the stored cell (I, Q, CSI) and the cell's decoded core bits ``t`` (the tuple) with the core constellation and gains of the block's bank:

1. Core point: ``k = t_2 + 2 t_3`` for 16-NUC and 0 for QPSK, ``px = (-1)^t_0 x_k`` and ``py = (-1)^t_1 y_k`` (13-bit signed).
2. Scaled: ``sx = (px * gc) >> 11`` and ``sy = (py * gc) >> 11``.
3. Residual: ``rx = I - sx`` and ``ry = Q - sy``.
4. Renormalized: ``I' = sat((rx * gr) >> 8, 12)`` and ``Q' = sat((ry * gr) >> 8, 12)``.

The enhanced layer demaps (I', Q', CSI) in the enhanced constellation of the same bank.

LLR beats
---------

A beat is 48 bits wide and holds eight 6-bit lanes, with lane ``l`` at bits ``6l+5:6l``. A beat carries whole cells only: four QPSK cells, two 16-NUC cells or one 64-NUC cell. Cell ``c`` of a beat (in arrival order) takes lanes ``c m`` to ``c m + m - 1``, with its bit ``j`` in lane ``c m + j``. The last beat of a block leaves with the block's last cell, and its unused lanes are zero. Lanes 6 and 7 of a 64-NUC beat are zero.

A core block is 8,100 QPSK cells or 4,050 16-NUC cells, which is 2,025 beats in either case. An enhanced block has the same cells as its core block, so it is 1,013 beats (QPSK over 16-NUC, the last beat holding two cells), 2,025, 4,050 or 8,100 beats.

Partition ``ldm_channel``
-------------------------

Ports
~~~~~

All inputs are registered at the pin, and all outputs come from registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - reset, low active, asserted asynchronously, released synchronously by the top
   * - ``cell_data``, ``cell_valid``, ``cell_ready``
     - in, in, out
     - 32, 1, 1
     - cells from the time deinterleaver
   * - ``core_llr_data``, ``core_llr_bank``, ``core_llr_valid``, ``core_llr_ready``
     - out, out, out, in
     - 48, 1, 1, 1
     - core LLR beats with the bank of their block
   * - ``enh_llr_data``, ``enh_llr_valid``, ``enh_llr_ready``
     - out, out, in
     - 48, 1, 1
     - enhanced LLR beats
   * - ``tuple_bits``, ``tuple_valid``
     - in, in
     - 4, 1
     - decoded core bits of one cell, no ready
   * - ``tuple_credit``
     - out
     - 1
     - one-cycle pulse for each tuple taken from the tuple FIFO
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 5, 24
     - configuration writes into the idle bank, no ready
   * - ``cfg_ready``
     - out
     - 1
     - high while a load of the idle bank may start
   * - ``mark_error``
     - out
     - 1
     - one-cycle pulse when a block's marks disagree with its length
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan, with ``scan_en`` also the clock gates' test enable. ``scan_out`` is driven once the chains are stitched

The ready inputs of the LLR ports (``core_llr_ready`` and ``enh_llr_ready``) drive only the pop of a two-beat output buffer at each port. The head register of that buffer drives the other outputs of the port. No other logic sees them, and the packer behind the buffer sees only whether the buffer has room.

Configuration banks
~~~~~~~~~~~~~~~~~~~

The partition holds two banks (0 and 1) of the following words, written by ``cfg_valid`` with ``cfg_addr`` and ``cfg_data``. A write always goes to the idle bank, which is the bank that new blocks do not use.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - bits
     - content
   * - 0 to 3
     - 23:12 x, 11:0 y
     - core points k = 0 to 3 (QPSK uses k = 0)
   * - 4 to 19
     - 23:12 x, 11:0 y
     - enhanced points k = 0 to 15 (QPSK uses k = 0, 16-NUC k = 0 to 3)
   * - 20
     - 23:12 ``gc``, 11:0 ``gr``
     - cancel and renormalization gains
   * - 21
     - 0 ``core_mod``, 2:1 ``enh_mod``, 12:8 ``core_shift``, 20:16 ``enh_shift``
     - modulations. ``core_mod`` is 0 for QPSK and 1 for 16-NUC. ``enh_mod`` is 0 for QPSK, 1 for 16-NUC, and 2 or 3 for 64-NUC
   * - 31
     - none
     - load: the idle bank is complete
   * - others
     - none
     - ignored

After a core reset both banks are empty, the input bank is 0 and the channel is not applied. A load write marks the idle bank loaded. A loaded bank becomes the input bank at the next cell with the first mark, or as soon as the input side is between blocks (at once, or after the ``N``-th cell of the block in progress). Loads therefore alternate between the banks, starting with bank 1, and the top follows the same order without being told. A channel is applied from its first load until the next core reset.

A block uses the bank that is the input bank at its first cell, from its first cell until its last cell's enhanced LLRs have been weighted. ``cfg_ready`` is high when no loaded bank is waiting to become the input bank and no block uses the idle bank. Configuration writes while ``cfg_ready`` is low are not allowed. ``cfg_ready`` never falls during a load, because new blocks use only the input bank.

Cell input
~~~~~~~~~~

``cell_ready`` is low during reset, while the channel is not applied, and while the cell buffer or the core queue is full. Between blocks, a cell without the first mark is taken and dropped. A cell with the first mark starts a block, whose length ``N`` is 8,100 (QPSK core) or 4,050 (16-NUC) by its bank. The ``N``-th cell ends the block. ``mark_error`` pulses once for a block whose first cell carries the last mark, whose ``N``-th cell lacks the last mark, or in which a cell between them carries either mark, with the first such cell. A first mark on the ``N``-th cell is ignored. The marks change nothing else.

Cell buffer
~~~~~~~~~~~

Each cell is written to a ring of 16,384 cells in four 2048x64 SRAMs, two cells to a 64-bit word (cell ``2w`` in bits 29:0 and cell ``2w+1`` in bits 61:32, each as I, Q and CSI of the cell word). The ring holds two QPSK blocks or four 16-NUC blocks. The place of a cell is freed when its tuple has been taken. A write and a read that meet on one SRAM in the same cycle are ordered write first, and the read is retried in the next cycle.

Core path
~~~~~~~~~

Each accepted cell of a block is demapped in the core constellation of its bank and packed into core beats in cell order. ``core_llr_bank`` carries the bank of the beat's block.

Tuples and cancellation
~~~~~~~~~~~~~~~~~~~~~~~

The top sends one tuple for each cell of a block, in cell order and in the order of the blocks, with ``tuple_bits`` bit ``j`` holding core bit ``b_j`` (bits 3:2 are zero for QPSK). The tuple FIFO holds four tuples. The top starts with four credits after a core reset, spends one for each tuple and regains one for each ``tuple_credit`` pulse, so a tuple is never refused. Each tuple is paired with its stored cell, cancelled as above, demapped in the enhanced constellation and packed into enhanced beats in cell order.

Engine arbitration
~~~~~~~~~~~~~~~~~~

Both layers share one distance engine of ``DISTANCE_UNITS`` units, which issues distance slots, so that a cycle can carry the last slots of one cell and the first of the next. A cell of one layer is issued only when the packer of that layer has room for its LLRs, so a stalled output port does not hold the engine for the other layer. When cells of both layers wait and both have room, the engine alternates one cell of each. With no core cell waiting, enhanced cells issue back to back. Core cells issue at most one every two cycles (QPSK) or four cycles (16-NUC), because the core demapper weights one LLR a cycle.

Timing figures
~~~~~~~~~~~~~~

Both layers of a cell take ``ceil(20 / DISTANCE_UNITS)`` engine cycles at most. The enhanced latency is counted from the rising edge at which the tuple register of the top is loaded, one cycle before the tuple register of the partition. It ends at the edge at which the beat holding the last enhanced LLR of the cell leaves the partition, which is the edge that loads the beat into the output register and raises ``enh_llr_valid``. It is counted with ready held high and no other work in the partition, and it is at most 18 cycles.

Top ``ldm_top``
---------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock and reset
   * - ``cell0_data`` to ``cell3_data``, ``cell0_valid`` to ``cell3_valid``, ``cell0_ready`` to ``cell3_ready``
     - in, in, out
     - 32, 1, 1
     - cells of channels 0 to 3
   * - ``core_llr_data``, ``core_llr_tag``, ``core_llr_valid``, ``core_llr_ready``
     - out, out, out, in
     - 48, 2, 1, 1
     - core LLR beats to the decoder, tagged with the channel
   * - ``enh_llr_data``, ``enh_llr_tag``, ``enh_llr_valid``, ``enh_llr_ready``
     - out, out, out, in
     - 48, 2, 1, 1
     - enhanced LLR beats, tagged
   * - ``dec_data``, ``dec_tag``, ``dec_valid``, ``dec_ready``
     - in, in, in, out
     - 64, 2, 1, 1
     - decoded core codewords
   * - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 1, 1, 12, 2, 1, 3, 32, 1
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 10, 10
     - scan, with ``test_mode`` bypassing the reset synchronizers

Decoder interface
~~~~~~~~~~~~~~~~~

The decoder must take core and enhanced LLR beats without waiting on ``dec_ready``. The codewords of each channel return in the order in which their LLRs left. A codeword is 16,200 bits in 254 consecutive beats of one tag. Beat ``i`` carries decoder bits ``64i`` to ``64i+63`` in ``dec_data`` bits 0 to 63, and the last beat carries 8 bits in bits 7:0 (the rest are ignored).

The decoder returns the 45 groups of 360 bits of a codeword in decoder order, with the information groups in order and then the parity groups in quasi-cyclic order. The group order table of the block's bank gives, for each decoder group ``g`` (0 to 44), its place ``P(g)`` in the transmitted stream. Decoder bit ``360 g + i`` is bit ``v_n`` of the transmitted stream, with ``n = 360 P(g) + i``. The block interleaver has ``C`` columns of ``R`` rows (``C`` = 2 and ``R`` = 8,100 for a QPSK core, 4 and 4,050 for 16-NUC). Cell ``r`` of the block carries core bit ``b_j = v_(jR + r)``. The table must be a permutation.

A channel at 5.5 Mcells/s is never held back while each codeword returns within 89,000 cycles of its block's last core LLR beat. A later codeword loses nothing, but ``cell_ready`` then falls until the block's cells are freed. ``dec_ready`` can also be low between the beats of a codeword, because each beat is written in masked pieces that each stay within one SRAM word, group and column. A codeword takes about 530 cycles.

Reorder buffer
~~~~~~~~~~~~~~

The reorder has two codeword slots, each a pair of 256x32 SRAMs used as 256 words of 64 bits. Column ``j`` of the block interleaver occupies words ``jW`` to ``jW + W - 1`` (``W`` = 127 for QPSK, 64 for 16-NUC), and bit ``r mod 64`` of word ``jW + floor(r/64)`` holds ``b_j`` of cell ``r``.

The top keeps, for each channel, a queue of the banks of blocks whose core LLRs have all left (four entries, the most that the cell buffer can hold). A returning codeword takes the oldest entry of its channel. A codeword whose channel has no entry is taken and dropped. A codeword waits with ``dec_ready`` low while both slots are in use. A slot is freed when its last tuple has been sent. The tuples of one channel leave in the order of its codewords.

LLR merge
~~~~~~~~~

Each layer has a merge with a two-beat skid buffer for each channel. The merge grants one beat at a time, round-robin over the channels that have a beat, and tags it with the channel.

Registers
~~~~~~~~~

The AHB-Lite slave answers 32-bit accesses (``hsize`` = 2) at word addresses with OKAY. A write completes with zero wait states. A read takes one wait state. ``hreadyout`` is low in the first cycle of its data phase and high in the second, in which ``hrdata`` holds the read value. Any other size gets an ERROR response of two cycles, the first with ``hreadyout`` low. A read that gets ERROR has no further wait state. A transfer held after ``hresetn`` (section Resets) waits for the register file first, and a read then takes its wait state. Between reads ``hrdata`` keeps the value of the last read, and it is zero after ``hresetn``. A read that gets ERROR leaves ``hrdata`` unchanged. Unmapped addresses read as zero and ignore writes. Channel ``c`` has the registers below at ``0x100 c`` plus the offset. Writes to the staging registers or the ``CTRL`` register of a channel while its apply is busy get an ERROR response and change nothing.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x000
     - ``CTRL``
     - W
     - 0: write 1 to apply the staging registers
   * - 0x000
     - ``STATUS``
     - R
     - 0 apply busy, 1 applied, 2 mark error seen since the last load
   * - 0x004
     - ``MODES``
     - RW
     - as ``cfg_addr`` 21
   * - 0x008
     - ``GAINS``
     - RW
     - as ``cfg_addr`` 20
   * - 0x010 to 0x01C
     - ``CORE_POINT0`` to ``3``
     - RW
     - as ``cfg_addr`` 0 to 3
   * - 0x020 to 0x05C
     - ``ENH_POINT0`` to ``15``
     - RW
     - as ``cfg_addr`` 4 to 19
   * - 0x080 to 0x0AC
     - ``GROUP_ORDER0`` to ``11``
     - RW
     - ``P(4w)`` to ``P(4w+3)`` in bits 5:0, 13:8, 21:16 and 29:24 (word 11 holds ``P(44)`` alone)

Global registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x800
     - ``ID``
     - R
     - 0x4C444D31
   * - 0x804
     - ``CORE_STATE``
     - R
     - 0: core domain in reset

Staging registers reset to zero. Unused register bits read as zero.

Apply
~~~~~

Writing 1 to bit 0 of ``CTRL`` raises the apply request of the channel. The request is set at the end of the ``CTRL`` write and reaches the core side through two ``core_clk`` flops. The core side waits for ``cfg_ready`` from the partition, then copies words 0 to 21 to the partition, one a cycle, and takes the group order table and ``core_mod`` into the idle bank of the reorder. The copy starts at the first ``core_clk`` edge at which the synchronized request and ``cfg_ready`` are both high. Word ``k`` is on ``cfg_*`` after the ``(k+1)``-th edge from the start, and the load word after the 25th. If the synchronized request stays high from the start until the load word, which is three cycles after the last word, the core side writes the load word, marks the reorder bank loaded and raises the acknowledge, all on the same edge. Otherwise the copy is abandoned, no bank is loaded, and a later request starts again from word 0. When the request is seen low during the copy, the word selected at the edge before still reaches ``cfg_*``, and no further word follows. The request falls when the acknowledge is seen and the acknowledge falls when the request is seen low. ``STATUS`` bit 0 is high from the write until the acknowledge is seen low.

Resets
~~~~~~

``core_rst_n`` resets the whole core clock domain, so the time deinterleavers and the decoder are reset with it. A core reset alone empties all datapaths, the cell buffers, the bank queues and the reorder slots. It drops ready and valid on all core-domain ports, marks all channels as not applied with both banks empty, and clears ``STATUS`` bit 2. A request that is high when the core reset ends is served then. The staging registers keep their values.

``hresetn`` resets the AHB slave and the staging registers, and drops all requests. The core domain keeps running on its applied banks. A copy in progress is abandoned.

No port accepts a transfer while the logic behind it is in reset. An AHB transfer whose address phase is taken in the first cycle after ``hresetn`` rises, before the register file has left its synchronized reset, is held with ``hreadyout`` low for at most three cycles and then answered as usual. ``hresetn`` clears ``STATUS`` bit 0, and ``STATUS`` and ``CORE_STATE`` read their true values from the first access after it. Both resets are asserted asynchronously, and each is released through a synchronizer in its domain. With ``test_mode`` low, all core-domain ports are idle until the third rising edge of ``core_clk`` after ``core_rst_n`` rises. That is the first edge at which the core logic runs, and ``dec_ready`` rises at that edge. In ``test_mode`` the synchronizers are bypassed.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - distance engine
     - core and enhanced cells
     - alternate when both wait and both packers have room, otherwise the one that can go
   * - cell buffer SRAM
     - cell write and prefetch read on one macro
     - write first, read retried the next cycle
   * - reorder slots
     - codewords of several channels
     - slots taken in arrival order, and a codeword waits while both are in use
   * - reorder tuples
     - two slots of one channel
     - the older codeword's tuples first
   * - LLR merge
     - beats of several channels
     - round-robin per beat
   * - configuration bank
     - apply and blocks that still use the idle bank
     - the copy waits for ``cfg_ready``
   * - staging registers
     - AHB write and a running apply of that channel
     - the write gets ERROR and changes nothing
