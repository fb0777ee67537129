Caracas-SSI plan
================

Caracas-SSI is the segment store interleaver of the store unit. It takes the
field registers of a vector segment store one 64-byte beat at a time, scatters
each beat's bytes into a transpose buffer of 16 two-port SRAMs, and hands the
store queue whole 64-byte memory lines in element order. The block is one flat
level in ASAP7, top module ``ssi``, clocked by ``clk`` at 937.5 ps (1.0667 GHz,
one sixth of the 6.4 Gb/s HBM3 data rate). The ports, registers and the
outcome of every case seen at them are in the interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
   * - sequencer
     - ``ssi_sequencer``
     - descriptor queue (4), beat buffer (2), beat walk, row allocation, lane
       decode and the bank write schedule
   * - scatter crossbar
     - ``ssi_crossbar``
     - one 64-to-1 byte selection for each of the NUM_BANKS x 8 byte slots,
       and the byte write mask
   * - transpose buffer
     - ``ssi_transpose_buffer``, ``ssi_bank``, ``ssi_sram_2p64x64``
     - NUM_BANKS banks, each a 64 x 64 two-port SRAM with bit write mask
       (``fakeregfile_64x64``) behind a wrapper, with its write register and
       read address register
   * - line drain
     - ``ssi_line_drain``
     - store table, line pick, read of the eight line words, byte enables and
       first element
   * - store-queue port
     - ``ssi_sq_port``
     - line output register, credit count, sent-line queue, fault lookup and
       completion
   * - register port
     - ``ssi_reg_port``
     - ``ID``, ``CTRL``, ``STATUS``, ``ERROR`` and counters
   * - clock gate
     - ``ssi_clock_gate``
     - wrapper of the kit's ICG, test enable on ``scan_en``

Parameters live in ``ssi_pkg``: ``NUM_BANKS`` (16), ``ROWS`` (64),
``LANES`` (64), ``DESC_DEPTH`` (4), ``STORES`` (8, the store table) and
``CREDITS`` (8). Every unit works for ``NUM_BANKS`` from 14 to 20.

Bank map
--------

A store's words are numbered from the 8-byte word that holds its first byte
``F0`` (see the interface document), plus a start column ``c0``:
``G = (A >> 3) - (F0 >> 3) + c0`` for a byte at address ``A``. Word ``G`` lives at

::

    bank = (G + d * floor(G / NUM_BANKS)) mod NUM_BANKS
    row  = (start_row + floor(G / NUM_BANKS)) mod 64
    byte = A mod 8

The store gets ``floor((c0 + (F1 >> 3) - (F0 >> 3)) / NUM_BANKS) + 1`` rows of
the 64-row ring, from ``start_row``. Any eight consecutive words sit in eight
different banks when ``d <= NUM_BANKS - 8``, so a line is read in one cycle
wherever it starts. The skew ``d`` and start column ``c0`` come from a table
indexed by E, nf and ``base mod 8`` (``ssi_pkg::map_params``), found by the
reference model's search and given with the rates below.

Write schedule
--------------

Only bytes of active elements are written. A beat is written in passes. In a
pass every bank takes at most one word: a lane is granted when no lower lane
that is still waiting has a different word in the same bank. Lanes of one word
are adjacent, so each bank takes the lowest waiting word. A beat therefore
takes ``L`` cycles, where ``L`` is the largest number of its words in one bank,
and the sequencer takes the next beat once the last pass of the current one is
issued. There are no bank queues.

Lines finish by beat index. All fields of beat index ``b`` cover the bytes from
``base + b*64*nf`` up to ``base + (b+1)*64*nf``, so when the last pass of beat
``(b, nf-1)`` is written, every line below ``(base >> 6) + (b+1)*nf`` is
finished. At the store's last beat every line is finished. The sequencer sends
the finished count with that pass, and the drain sees it in the cycle of the
SRAM write.

Pipeline
--------

A beat accepted in cycle ``t`` that takes one pass moves through these stages.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
     - register at the end
   * - t
     - sequencer
     - ``rb_valid`` and ``rb_ready`` high
     - beat buffer (two entries, since ``rb_ready`` comes from a register)
   * - t+1
     - sequencer
     - lane to element, active bit, word, bank, row and byte (stage D1)
     - lane decode register
   * - t+2
     - sequencer
     - pass grant, per-bank row, finished line count (stage D2)
     - pass register
   * - t+3
     - crossbar
     - byte selection for each bank slot, wire from the lanes to the bank
     - bank write register
   * - t+4
     - transpose buffer, line drain
     - SRAM write at the end of the cycle; the drain picks the finished line
     - read address register
   * - t+5
     - transpose buffer, line drain
     - SRAM read at the end of the cycle, one cycle after the write; element
       window of the line
     - SRAM output, window register
   * - t+6
     - line drain
     - SRAM clock-to-output, wire from the bank, selection of each line word
       from its bank, byte enables
     - line word register
   * - t+7
     - store-queue port
     - byte enables merged, first element, empty line dropped
     - line output register
   * - t+8
     - store-queue port
     - ``ln_valid`` high
     -

The eighth cycle of the bound is spent on splitting the decode into D1 and D2.
A beat of ``L`` passes finishes its lines ``L - 1`` cycles later, and one beat
finishing ``k`` lines sends the last at ``t + 8 + (k - 1)``, because the port
takes one line a cycle.

Line drain
----------

The store table holds up to eight stores, from the start of their first beat
to their completion, in a ring. Each entry keeps the descriptor, ``d``, ``c0``,
``start_row`` and row count, the 256 mask bits (written from the beats of field
0), the finished line count, the pick position, the recorded fault and the
count of lines awaiting credits.

The drain picks one line a cycle, from the oldest store with a finished line not
yet picked, while a credit is free and ``CTRL.pause`` is clear. It keeps, for
the line being picked, the element ``e`` whose segment holds the line's first
byte and the offset ``q`` of that byte in the segment, and steps them by
``64 div S`` and ``64 mod S`` from line to line. Byte ``p`` of the line belongs
to element ``e + floor((q + p) / S)``, and is enabled when that element is
active. An empty line is dropped in the merge stage and its credit refunded.

A store's rows return to the ring once all its beats are decoded and every line
of it has passed the read stage, been dropped or been squashed. Rows are freed
in store order.

Store-queue port
----------------

The credit count is kept at the pick. Its next value is the count, plus the
registered ``ln_credit``, minus a pick, plus refunds of dropped or squashed
lines, and stays within 0 to 8. Sent lines wait in a queue of eight (store,
line, first element) until their credit returns, in send order. A registered
fault is looked up in that queue, recorded in the store table, and clears the
younger lines of that store in the drain stages in the next cycle.

Reset
-----

``rst_n`` is registered once, and the registered copy resets the control
registers. Datapath registers have no reset and are qualified by valids.
``rb_ready``, ``desc_ready`` and ``reg_ack`` are ANDed with ``rst_n`` on their
way to the pins, which leaves 937.5 - 469 - 375 - 28 = 65 ps for the gate and
its wires on ``rb_ready``. The minimum reset is two cycles: one to load the reset
register and one for the control registers to take it. Every clock gate's
enable is forced on while the registered reset is asserted.

Internal interfaces
-------------------

Signals between the units, all registered at their source unless marked. ``NB``
is ``NUM_BANKS``, ``BW`` is ``$clog2(NB)`` (5 bits are used for every count from
14 to 20), and ``SI`` is the 3-bit store table index.

Store start, sequencer to line drain. The sequencer starts a store when the head
descriptor has been prepared and the ring has its rows. A store with no beats or
with a descriptor error starts too.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``st_valid`` / ``st_ready``
     - 1 / 1
     - start a store (``st_ready``: the store table has a free entry)
   * - ``st_index``
     - SI
     - drain to sequencer: the entry the next start takes (the table's tail)
   * - ``st_base``
     - 48
     - ``base``
   * - ``st_nf_m1``, ``st_esize``
     - 3, 2
     - nf - 1 and the element size code
   * - ``st_vl``, ``st_vstart``, ``st_vm``, ``st_tag``
     - 9, 9, 1, 6
     - from the descriptor (``st_vl`` already limited to VLMAX)
   * - ``st_error``
     - 1
     - descriptor error: no lines, completes with ``cmp_fault = 1``
   * - ``st_line0``, ``st_lines``
     - 42, 6
     - ``L0`` and the number of lines ``L1 - L0 + 1`` (0 when ``vl <= vstart`` or
       on an error)
   * - ``st_word0``
     - 3
     - ``(F0 >> 3) mod 8``, the first word's place in its line
   * - ``st_skew``, ``st_col0``
     - BW, BW
     - ``d`` and ``c0``
   * - ``st_row0``, ``st_rows``
     - 6, 5
     - ``start_row`` and the number of rows taken

Mask, sequencer to line drain, in stage D1 of every beat of field 0:
``mask_valid``, ``mask_index`` (SI), ``mask_beat`` (6 bits, the beat index
``b``), ``mask_bits`` (64, ``rb_emask`` as received). The drain stores bit
``j < 64/E`` as the mask of element ``b*64/E + j``.

Finished lines, sequencer to line drain, in the cycle of the SRAM write of the
pass that finishes them: ``fin_valid``, ``fin_index`` (SI), ``fin_lines`` (6,
lines finished so far counted from ``L0``, never more than ``st_lines``),
``fin_last`` (the store's last beat, or the start of a store with no beats).

Rows, line drain to sequencer: ``row_free_valid`` and ``row_free_count`` (5),
in store order.

Bank writes, crossbar to transpose buffer (the crossbar's output is not
registered, the bank write register is in ``ssi_bank``): per bank ``wr_en``,
``wr_row`` (6), ``wr_data`` (64), ``wr_bytes`` (8).

Pass register, sequencer to crossbar: per lane ``lane_data`` (8),
``lane_grant``, ``lane_bank`` (BW), ``lane_slot`` (3), and per bank
``bank_en`` and ``bank_row`` (6).

Bank reads, line drain to transpose buffer: per bank ``rd_en`` and ``rd_row``
(6), registered in ``ssi_bank`` at the end of the pick cycle. ``rd_data`` (64 per
bank) is valid in the cycle after the SRAM read.

Line drain to store-queue port, registered in the line output stage: ``lo_valid``,
``lo_data`` (512), ``lo_be`` (64), ``lo_addr`` (42), ``lo_elem`` (8), ``lo_tag``
(6), ``lo_index`` (SI), ``lo_line`` (6, the line number from ``L0``). The port
takes these as the line output register and drives the ``ln_`` outputs.

Store-queue port to line drain: ``credit_ok`` (the count is above zero this
cycle), ``pick`` (drain to port, a line was picked), ``refund`` (drain to port,
0 to 4 lines dropped or squashed after their pick), ``flt_hit``, ``flt_index``
(SI), ``flt_number`` (6, line number of the faulting line), ``flt_elem`` (8),
and ``credit_index`` / ``credit_valid`` (the store of a returned credit, to
count lines awaiting credits).

Register port: ``ctrl_pause`` out, and in the status and event signals
``st_count``, ``desc_count``, ``credits``, ``idle``, ``ev_walk``, ``ev_desc``,
``ev_fault_err``, ``ev_credit_err``, ``ev_line``, ``ev_store``, ``ev_fault``,
``ev_beat``.
