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
     - ``ssi_crossbar``, one in each bank column
     - the column's hit decode, one 64-to-1 byte selection for each of its 8
       byte slots, and the byte write mask
   * - transpose buffer
     - ``ssi_transpose_buffer``, ``ssi_bank``, ``ssi_sram_2p64x64``
     - NUM_BANKS bank columns, each with its crossbar slice, its write register,
       its read address register and a 64 x 64 two-port SRAM with bit write
       mask (``fakeregfile_64x64``) behind a wrapper
   * - line drain
     - ``ssi_line_drain``
     - store table, drain table, line pick, read of the eight line words,
       byte enables and first element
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
``LANES`` (64), ``DESC_DEPTH`` (4), ``STORES`` (16, the store table) and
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
pass every bank takes at most one word, its words in row order: pass ``p``
writes the ``p``-th lowest row that the beat touches in that bank, and a lane
is granted when it is active and its bank's row of the pass is its own. A beat
therefore takes ``L`` cycles, where ``L`` is the largest number of its words in
one bank, and the sequencer takes the next beat once the last pass of the
current one is issued. There are no bank queues.

The rows of each bank come from the beat's parameters in the walk stage, where
the pass count below is formed, and the register ``pass_rows`` holds each
bank's row of the coming pass (16 banks by 5 rows). The grant is then local to
each lane: its own D1 bank and row step against ``pass_rows``. Up to run
``route-8`` each bank took its lowest row still waiting among the active lanes,
a loop from the lanes' grants through a 64-lane OR per bank and back to the
lanes that missed setup by 183.1 ps at global route parasitics (``lane_done``
to ``lane_go``), with the D1 bank decode into that OR at -144.6 ps. A row that
holds only masked elements now takes its pass with the bank writing nothing,
where before a later row could take that pass; the pass count and so the
beat's cycles are the same. The bench (``test=model`` among them) gives the
same figures with either grant.

``L`` is counted from the beat's parameters, not from the lanes. The count
takes every element between ``vstart`` and ``vl``, so it is exact for an
unmasked beat, and a masked beat can end with passes that write nothing. For
example, E = 1, nf = 2 and ``base mod 8 = 4`` touches 17 words, so a bank
holds two of them and the beat takes two passes, also when the mask clears the
one element of the second word. In the bench's ``test=masks`` (Verilator with
assertions, seed 1) 251 of 2,192 passes wrote nothing. The bench's throughput
workload has no masks and keeps its figure.

Lines finish by beat index. All fields of beat index ``b`` cover the bytes from
``base + b*64*nf`` up to ``base + (b+1)*64*nf``, so when the last pass of beat
``(b, nf-1)`` is written, every line below ``(base >> 6) + (b+1)*nf`` is
finished. At the store's last beat every line is finished. The sequencer sends
the finished count with that pass, and the drain sees it in the cycle of the
SRAM write.

Crossbar
--------

Every bank column picks its own bytes from the lanes. The pass register sits
in the lane band and holds, for each lane, its byte (``lane_data``), a go bit
that says the lane is granted in this pass (``lane_go``) and its bank as a
binary index (``lane_bank``, 4 bits for 14 to 16 banks and 5 for 17 to 20).
A lane's byte slot is its address mod 8, which repeats every eight lanes of a
beat, so the register keeps one one-hot slot for each of the eight lane phases
(``phase_slot``, used by lanes ``k`` with ``k mod 8`` equal to the phase). The
13 bits of each lane run east and west on trunks through the crossbar band.

Each bank column is one ``ssi_bank`` instance
(``u_transpose_buffer.g_bank[b].u_bank``). Its ``ssi_crossbar`` compares every
lane's index with its own bank. Since all eight lanes of a phase share that
phase's byte slot, the selection is factored by phase: each phase ORs the
bytes of its own granted lanes (eight lanes, 8 bits), and each byte slot then
picks among the eight phases by ``phase_slot``. A byte slot bit is thus a
choice of 8 phases of 8 lanes, where the first revised form ANDed every one of
the 64 lanes with its phase's slot and ORed all 64 for each of the 8 slots,
eight times the lane terms. Both forms give the same outputs for every input,
since ANDing with the slot distributes over the OR of a phase's lanes;
a Yosys SAT proof of the two modules against each other passes, and fails
when one phase's valid bit is moved to its neighbour (see RTL freeze).
The result goes to the column's write register (``write_data_q``,
``write_bytes_q``, with ``write_q`` and ``write_row_q`` from ``bank_en`` and
``bank_row``). The select logic and the write register of a column belong to
it alone, so the flow can place them in a region under the pair's channel
mouth, and only the trunks cross the die.

We sized two ways of telling the columns where each byte goes against the
one-hot form of run ``route-2``. Cells are from a synthesis of the crossbar
and the sequencer alone (Yosys and ABC on the RVT cells at SS, no buffering).
Wires are those that cross the vertical centre cut.

.. list-table::
   :header-rows: 1

   * - form
     - wires
     - cells
   * - one-hot bank hit and byte slot of every lane (``route-2``)
     - 1,536
     - crossbar 51,262, sequencer 32,351 with 6,112 flops
   * - bank index and go bit of every lane, slot of every lane phase (chosen)
     - 896
     - crossbar 51,977, sequencer 31,037 with 5,408 flops
   * - selects derived in each column from the beat's parameters
     - about 630
     - about 50,000 more, estimated and not synthesized

The encoded form saves 640 tracks at the centre cut and about 600 cells, of
which 704 are flops, at the cost of a 4-bit compare for every lane in each
column (about 1,000 cells in all). The third form would send only the bytes,
their valid bits and about 50 bits of beat parameters. But every column would
then have to find the lane behind each of its byte slots, which needs the
slot's offset divided by the field count (by 3, 5 and 7 too), and keep its own
waiting rows from the valid bits of all 64 lanes. That is a divider with its
field-count select for each of the 128 slots and a copy of the lane decode in
every column, more logic than the select trees themselves.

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
     - wire from the lanes to every bank column, hit decode and byte
       selection in the column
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

Descriptors and beat admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor accepted in cycle ``d`` is written to the descriptor queue at the
end of ``d``, leaves it in ``d+1`` and spends ``d+2`` and ``d+3`` in the two
preparation stages, which work out the line and row counts, the bank map and
the store's first beat. At the end of ``d+3`` it moves into one of two start
entries, starts in the store table from ``d+4`` and waits there until the walk
is done with the store ahead. A store without beats (``vl = 0`` or
``vstart >= vl``) goes through the walk as one cycle without a beat, which frees
its start entry.

The sequencer counts the beats that the stores past preparation still expect.
A store adds ``nf * (beat_last - beat_first + 1)`` when it leaves the second
stage (nothing for a store without beats), and every beat taken removes one.
``rb_ready`` is high while that count is above zero and the beat buffer has
room, so a beat is taken only when its store can be in the walk in the next
cycle, and D1 decodes it at ``t+1``. A store's first beat can be taken from
``d+4`` on, and a beat offered earlier waits at the port. One-beat stores at
one a cycle need each descriptor four cycles ahead of its beat, which the
four-entry descriptor queue allows.

Walk and lane decode
~~~~~~~~~~~~~~~~~~~~

The walk register holds the beat that D1 takes next. Whatever D1 needs from
the element size and field count is fixed for a store, so it is loaded when
the store's first beat enters the walk. Each lane's offset from the beat's
first byte (its byte, column and row parts) is a constant for each of the 32
pairs of element size and field count, so the walk loads the offset bits from
a table. Lanes whose offset bit has the same table share a flop, and a table
that equals a bit of ``walk_esize`` or ``walk_nf_m1`` uses that bit. Of the
704 offset bits, 252 are constant and the rest come from 121 flops.

The walk steps from beat to beat without a multiply. The next field of a beat
index lies E bytes on, so the byte position gains E, its carry moves the
column, and the column's wrap moves the row and the skew. Field 0 of the next
beat index lies ``nf * 8`` words after field 0 of the current one, which the
walk keeps in ``walk_start_column``, ``walk_start_row`` and
``walk_start_skew``. Only the store's first beat index starts after element 0
and only its last one ends before the last element, so every other beat
covers its whole element range. With each beat the walk also registers what
the pass count and the lane decode would otherwise work out in D1.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - contents
   * - ``walk_beat.word_low``, ``walk_beat.word_high``
     - 6, 6
     - first and last word of the elements in range, counted from the beat's
       first word
   * - ``walk_touched``
     - 63
     - words 1 to 63 of the full beat that hold an element (word 0 always
       does)
   * - ``walk_banks``
     - ``ROW_SPAN * NUM_BANKS``
     - bank of the beat's first column in each of its rows, one-hot

The word bounds come from two byte spans that the B stage takes from the
store's offsets: from element 0 of the first beat index to the first element
in range, and from element 0 of the last beat index to the first byte of the
store's last element. Both are below 512 bytes, so the offsets are used mod 512. In D1
each lane takes the banks of its two candidate rows from ``walk_banks`` and
rotates both by its own column offset, which is fixed for the store. Only the
choice between them (the carry of the lane's column sum) and a rotation by
one for its byte carry wait for the beat's position. For example, with 16-bit
elements and nf = 3, lane 9 holds byte 1 of element 4 at offset 25 (column 3,
byte 1). On a beat whose first byte sits at column 14, byte 7, the byte carry
is set and the column sum is 18, so the lane takes the bank of row 1 rotated
by three and rotates it by one more.

The table gives the sequencer's paths from ``make logic-depth`` (SS
libraries, ``constraints/func.sdc``, ideal clock, no wires), first on the
synthesis of commit ``fab990e``, whose RTL run ``route-6`` placed, then on
``make synth`` of this RTL. A group is the start and end register of each
endpoint's worst path, with the endpoints under +300 ps in brackets.

.. list-table::
   :header-rows: 1

   * - start to end
     - commit ``fab990e``, ps
     - this RTL, ps
   * - ``walk_beat`` to ``d1_more``
     - -33.7 (3)
     - +246.0 (2)
   * - ``walk_beat`` to ``d1_free``
     - -10.6 (1)
     - +265.8 (1)
   * - ``walk_mode`` to ``d1_bank``
     - +9.3 (994)
     - none (``walk_mode`` is gone)
   * - ``walk_beat`` to ``d1_bank``
     - +112.8 (14)
     - +261.6 (525)
   * - ``walk_nf_m1`` to ``d1_bank``
     -
     - +277.0 (14)
   * - ``walk_mode`` to ``delta_q``
     - +187.5 (95)
     - none
   * - ``walk_nf_m1`` to ``walk_beat``
     - +19.8 (30)
     - none
   * - ``st_head`` to ``walk_lines_done``
     -
     - +281.2 (3)
   * - ``a_first_offset`` to ``b_store``
     - -7.5 (42)
     - +291.2 (3)
   * - ``a_desc`` to ``b_store``
     - above +300
     - +256.4 (19)
   * - ``queue_read`` to ``a_first_offset``
     - +21.2 (13)
     - +266.9 (10)
   * - ``queue_read`` to ``a_last_offset``
     - +1.7 (12)
     - +265.4 (6)
   * - ``delta_q`` to ``lane_done`` (D2)
     - +153.9 (23)
     - +276.1 (16)
   * - ``lane_done`` to ``lane_done`` (D2)
     - above +300
     - +262.4 (43)
   * - ``desc_valid`` to ``queue``
     - +258.1 (312)
     - +258.9 (16)
   * - ``desc_valid`` to ``desc_ready``
     - +255.7 (1)
     - +249.8 (1)
   * - cells, flops (whole block)
     - 96,498, 13,538
     - 98,475, 13,877

The sequencer gains 339 flops: 121 offset flops, 80 of ``walk_banks``, 59 of
``walk_touched``, the walk's stepping state and the B stage's spans in the
store entries, less the walk's ``walk_mode``, ``vstart``, ``vl``, word shift,
line skip and first row. Synthesis merges four ``walk_touched`` bits whose
tables over the mode and first byte are equal (words 59, 61 and 63 with 57,
and 62 with 58). Note that ABC maps every path only as fast as the clock
period asks and spends the rest of its slack on area, so logic outside the
change moves by tens of ps from one synthesis to the next (``reg_addr`` to
``reg_rdata``: +69.0 ps on ``fab990e``, +90.8 to +119.3 ps in the five
syntheses of this change). The figures show depth, not margin. Placement added 150 to 250 ps of wire on these paths in
run ``route-6``, so the groups near +250 ps (the D1 bank decode, the D2 grant
and the descriptor queue's write enable from ``desc_valid``) may still miss
after placement.

Line drain
----------

The store table holds up to sixteen stores in a ring, each from its start to
its completion, under a four-bit store index. Each entry keeps the tag, the
line and row counts, the finished line count, the count of lines awaiting
credits and the recorded fault. The wide fields that only the drain uses sit
in a drain table of eight entries, indexed by the low three bits of the store
index: the line address, the sizes, the bank map (``d`` and ``c0``), the
element position and the 256 mask bits written from the beats of field 0. A
drain entry is released when the cursor leaves the store, not at the
completion: when its last line is picked, when a fault stops its picks, or at
once for a store with no lines. The cursor takes the stores in index order, so
with fewer than eight started stores not yet drained the entry of the store
eight back is free. A store therefore starts only when the store table has a
free entry and fewer than eight started stores are not yet drained. The pick
copies every field that the later stages use into their registers, so only the
cursor's load and the mask read at the pick use the drain table.

We sized the two tables on a stream of one-beat stores (E = 8, nf = 1,
vl = 8), one a cycle. The bench's one-beat streams (``test=workload``) read
STATUS in every cycle. With each credit back one cycle after its line they saw
up to 10 stores in the store table, each completing 17 to 19 cycles after its
descriptor, and with credits two cycles after the line up to 11, completing
18 to 20 cycles after it. Eight entries would therefore stall the stream, and
sixteen (a four-bit index) carry it with room for slower credits. A store
spends only about six cycles in the drain table, from its start to its pick,
so eight entries are plenty there. A long store spends most of its time being
drained, so for long stores the eight drain entries set the limit, as a
single eight-entry table would.

The drain registers only the bits that can vary, since synthesis drops
constant registers and the signoff command's ``rtl`` check then cannot pair
them. It keeps bit 0 of ``d`` and bits 3 to 0 of ``c0``, because the bank map
table sets ``d`` to 0 or 1 and ``c0`` to at most 15, and two bits of a mask's
beat index, because a 2,048-bit register is four beats. A table with a larger
skew or start column needs those fields widened. For the same reason the two
table reads of the start (segments per line, and the first line's segment
offset) are written as registers of the drain table entry, which is where
synthesis put them.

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

Read return
~~~~~~~~~~~

The eight words of a line come from eight different banks in the same cycle,
and each line word has its own select and its own register. Word ``w`` is
``ln_data[64w+63:64w]``, on lanes ``8w`` to ``8w+7``. Its bank is held as a
one-hot select, registered with the window at the end of t+5. In t+6 each half
of the bank band ORs its own banks' read data under that select, and the two
half results meet in the word's register. The west half is banks 0 to 7 and the
east half banks 8 to 15, as the macro placement fills the bank band (the west
half takes ``2 * ceil(NUM_BANKS / 4)`` banks for other counts). No logic is
shared between words, so the flow can place each word's final OR and register
in the lane band under its lanes, and the data on their way to the pins never
turn back.

As an example, word 5 sits under lanes 40 to 47, east of the control column.
Its east result is formed below the east banks and runs down to those lanes,
while its west result crosses the centre in the crossbar band. Each half thus
sends one 64-bit bus per word of the other side across the centre, 512 wires in
all, where a select of all 16 banks at every word would take all 1,024 bits of
read data to both sides.

.. list-table::
   :header-rows: 1

   * - signal
     - bits of word ``w``
     - contents
   * - ``window_select``
     - ``w * NUM_BANKS + b`` for bank ``b``
     - one-hot bank of the word, register loaded at the end of t+5
   * - ``west_words``, ``east_words``
     - ``64w + 63`` to ``64w``
     - OR of the west or east banks under the select, not registered
   * - ``word_data``
     - ``64w + 63`` to ``64w``
     - line word register, loaded at the end of t+6

The read data must be selected and registered in the cycle after the SRAM read.
The longest path runs from bank 0 to word 7 (or from bank 15 to word 0). Bank
0's read data pins are on M4 at the west edge of its channel (x = 10.5 um),
within 6 um of the mouth (y = 112.7 um). Word 7 takes the last 144 of the 1,506
pins, from x = 315 to 348 um, so its register sits near x = 332 um, a few rows
above the south edge. That is about 112 um south on M5 and 321 um east on
M4 and M6, or 433 um. For the wire we take a chain of BUFx6f (RVT) every 130
um, which OpenSTA times at 72 ps per 100 um at SS with the flow's M4 resistance
and capacitance (20.3 ohm and 0.189 fF per um) and at 60 ps on M6. The whole
length is taken at the M4 figure, since M5 has about the same RC. The select is
three levels: an AO22 of two banks, an OR4 of the pairs and the OR2 of the
halves. Every cell and wire term carries the 5% late derate, and the SRAM its
10%. Clock skew between the SRAM and the word register is taken as zero.

.. list-table::
   :header-rows: 1

   * - term
     - ps
     - basis
   * - SRAM clock to ``rdata_out``
     - 239.8
     - 218 ps in the register file's Liberty, its only view and the same at
       every slew and load, plus 10%
   * - wire from bank 0 to word 7
     - 327.4
     - 433 um at 72 ps per 100 um, plus 5%
   * - select
     - 193.6
     - AO22x2 55.5 ps, OR4x2 82.3 ps and OR2x2 46.6 ps (RVT, SS, 60 ps input
       slew, 1 to 2 fF), plus 5%
   * - setup of the word register
     - 33.2
     - SDFHx1 at SS with 40 ps clock and data slews
   * - total
     - 794.0
     - against 937.5 - 28 = 909.5 ps, which leaves 115.5 ps

These are estimates from the Liberty of the kit and the flow's layer RC, not
figures of a placed design. Detours around the SRAM channels, a fourth select
level or a register file clocked after the word register would come out of the
115.5 ps.

Run route-10 measured the sum on its final database (``signoff`` slack at SS,
before any ECO swap). The worst path runs from bank 14 to ``lo_data[451]``
(word 7) and misses by 155.3 ps:

.. list-table::
   :header-rows: 1

   * - term
     - estimate (ps)
     - route-10 (ps)
   * - register file clock after the word register clock
     - 0
     - 86.0 (register file at 433.9 ps, word register at 347.9 ps)
   * - SRAM clock to ``rdata_out``
     - 239.8
     - 239.8
   * - wire and select
     - 521.0
     - 690.0: a BUFx5 after the pin driving eight selects over 52 fF
       (188.5), the AO22 at the end of that net (196.1), two OR4 (121.0), a
       BUFx3 (123.3) and the wire into the register (61.1)
   * - setup of the word register
     - 33.2
     - 48.9 (229 ps of data slew)

The register file clock is aimed 25 ps ahead of its own address registers,
which sit behind the bank's gates and come late, and each read data bit leaves
its register file on one buffer for all eight words. Threshold-voltage swaps
on the routed database took the miss to 105.3 ps on 6 endpoints. The flow now
repairs timing at global route with a 60 ps margin, which buffers and sizes
these nets (route-11); the read return's RTL stays as it is until a route with
that repair has been measured.

Store-queue port
----------------

The credit count is kept at the pick. Its next value is the count, plus the
registered ``ln_credit``, minus a pick, plus refunds of dropped or squashed
lines, and stays within 0 to 8. Sent lines wait in a queue of eight (store,
line, first element) until their credit returns, in send order. A registered
credit is counted only when that queue holds a line. Otherwise it is ignored
and sets ``ERROR.credit``, because a credit counted while picked lines are
still in the drain stages would let a ninth line overwrite the queue's oldest
entry. A registered fault is looked up in that queue, recorded in the store
table, and clears the younger lines of that store in the drain stages in the
next cycle.

Reset
-----

``rst_n`` is registered once by the control pins, and the registered copy resets the
control registers. Datapath registers have no reset and are qualified by valids.
Every clock gate's enable is forced on while the registered reset is asserted.
Each gate of the RTL (``ssi_clock_gate``) keeps its own copy of the reset
register for that term, loaded from ``rst_n`` like the register by the pins
and kept apart in synthesis, so the copy holds the same value at every edge
and the reset timing below is unchanged. Reason: run ``route-8``, where the one
reset register drove the enables of 404 gate copies across the die and missed
setup by 288.9 ps at global route parasitics.
The ready and acknowledge registers (``rb_ready``, ``desc_ready``, ``reg_ack``)
are cleared from the unregistered ``rst_n`` at the edge where it is first
sampled low, and rise again only once the registered copy is high. Every output
then leaves a register, and nothing runs from ``rst_n`` to a pin, so the port
budgets need no exception. The path from the pin into the ready registers has
937.5 - 469 - 28 = 440 ps for one gate. In the first plan the ready outputs were
ANDed with ``rst_n`` on the way to the pins, which left 20 ps on ``desc_ready``
and nothing on ``reg_ack``, and run route-2 missed both (-61.9 ps to
``desc_ready`` and -149.2 ps to ``rb_ready`` in shift).

A transfer that completes at the edge where ``rst_n`` is first sampled low is
taken by logic that is still running, and the reset one edge later clears it.
The minimum reset is two cycles: one edge loads the reset register and the next
clears the control registers. One cycle would clear them too, but ``ln_valid``
and ``cmp_valid`` could then still be high in the first cycle with ``rst_n``
high, when the store queue is running again.

Size
----

The first synthesis of the full RTL (run ``place-1`` in runs/) gave 144,197
cells and 20,919 um2 of Liberty area. Of these, 20,060 were BUFx2 that ABC adds,
11,674 were flip-flops and 33 were clock gates. After the timing fixes of the
sequencer and the line drain (run ``place-3``) synthesis gives 152,047 cells,
126,357 of them without buffers, and 14,220 flip-flops. The crossbar is about
50,000 cells of it, as its 1,024 output bits are each a 64-input AND-OR. The
one-hot lane registers of the sequencer and the precomputed first-line values
of the drain add about 2,500 flops, which buy the placed timing. The plan's
estimate of 50,000 cells is therefore corrected to about 126,000 logic cells
(buffers aside) with 16 banks. Function is neither padded nor cut for this, and
the synthesized netlist stays within the allowance of 1.5 times the locked
ceiling of 100,000 cells. Fewer banks would shrink the crossbar in proportion,
but 14 and 15 banks lose every 32-bit case with two or more fields (see
Throughput and bank map), so the design keeps 16, which also meets the most
cases of any count from 16 to 20.

The revised RTL (run ``place-7``) synthesizes to 151,606 cells, 127,893 of them
without synthesis buffers, with 13,503 flip-flops. The planned size is
therefore corrected to 125,000 cells, and the size check allows 1.5 times that.

With the crossbar factored by lane phase (run ``place-10``) the RTL
synthesizes to 96,514 cells, 85,912 without synthesis buffers, since each
column's selection needs an eighth of the lane-slot terms. That is below the
planned 125,000. The planned size in the locked limits stays as it is, and the
outline stays frozen, so the cells now fill about a third of the core.

Floorplan
---------

The core is sized from the synthesized area at 46% utilization and a 2.5:1
aspect ratio. In run ``place-3``, 18,300 um2 of standard cells and 16 x 234.1 um2
of SRAM (LEF area) need a core of 47,924 um2, which rounds to 346.140 x
138.510 um on whole rows (0.27 um) and sites (0.054 um). A 2.16 um margin, which
is on both the site grid and the M4 and M5 tracks, gives a die of 350.460 x
142.830 um (50,056 um2). ``flow/floorplan.tcl`` computes this outline from a
synthesis, and since RTL freeze ``DIE_AREA`` and ``CORE_AREA`` in the flow's
configuration hold it fixed.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - size
   * - bank band (north)
     - 16 SRAMs in mirrored pairs (left one MY) with an 8.002 um pin channel,
       flush with the core top, four pairs west and four east
     - 28 um high, 8 x 24.72 um wide
   * - control column (centre)
     - sequencer control, descriptor queue, store table, drain control,
       store-queue port and register port
     - the 148 um between the two halves of the bank band
   * - crossbar band
     - lane bytes running east and west to every bank column, bank write
       registers, line-word selection
     - about 108 um under the banks
   * - lane band (south)
     - pins, beat buffer and line output register of each lane
     - along the south edge

The revised RTL decodes the crossbar in each bank column, so each column's
select logic should sit under its own register file. Three placement forms were
tried and none placed: regions of the last three select levels under the packed
pairs (run ``place-7``, detailed placement failed), regions of whole column
cones with the pairs spread along the edge (``place-8``, global placement
diverged), and the bank and line word registers held in place during global
placement (``place-9``, detailed placement failed in the lane band). The flow
keeps all three behind switches (``SSI_REGIONS``, ``SSI_PAIR_SPREAD``,
``SSI_ANCHORS``), off by default, and places as before.

The channel width of 8.002 um puts both macros of a pair on the site grid. A
soft blockage covers each channel and 4 um below it, so logic stays out of the
channel mouths where the SRAM pins on M4 escape.

Placement regions
~~~~~~~~~~~~~~~~~

With ``SSI_REGIONS = 1`` ``flow/regions.tcl`` puts the ends of
the select trees into placement regions of their own before global placement,
so that each tree closes where its result is used and only its trunks cross
the bands. The cells are found by query, never by coordinates.

.. list-table::
   :header-rows: 1

   * - region
     - members
     - box
   * - bank column (one a bank)
     - the last four levels of the combinational fan-in of the bank's write
       data and byte registers (stopping at registers and ports), the bank's
       write registers (``write_q``, ``write_row_q``, ``write_data_q``,
       ``write_bytes_q``) and its read address registers (``read_q``,
       ``read_row_q``)
     - under the bank's half of its pair, from 2 um below the register files
       down
   * - line word (one a word)
     - the word's register (``word_data``, or ``lo_data`` where synthesis
       names the flops after the drain's port) and the gate that drives each
       of its bits
     - in the lane band under the word's own ``ln_data`` pins, from 5 um above
       the core's south edge

A cell that feeds two banks stays out of every region, and so do buffers,
because global placement removes them before it starts. Each box is sized from
its members' area with the placer's padding of one site a side, at a density
of 0.4 on the rows it covers after the taps, and grows a row at a time until
they fit. The placer adds about 28% to that area for pin density, so 0.4 is
about 0.51 in its own measure, under its target density of 0.56. A region
that is fuller than the target can't spread, and its overflow stays near 1.
The two bank columns of a pair leave a 2 um gap under the channel, since the
clock tree's buffers and the repair's buffers join no region and need room at
the mouth.

On route-5's synthesis (run ``place-5``) a bank column has 1,611 to 1,874
cells (249 to 294 um2 padded), and its box is 11.1 um wide and reaches from
110.4 um down to 43.7 to 54.0 um. A line word has 128 cells in a box of
30.6 x 3.0 um at 7.0 um. A first try put the whole select logic of a bank
column (about 3,400 cells and 527 um2 padded) into a box of about 86 um at a
density of 0.55, which the placer counted as 70% full, and the read address
registers into a region in each channel. The bank columns' overflow stayed
above 0.96, the channels' rose and fell between 0.11 and 0.23, and the placer
stopped at iteration 190 on a divergence in two regions (GPL-0307), without
naming them.

The kept form converged, but its wirelength at global placement was 42% above
route-5's (2,369,730 against 1,673,805 um) and the placer inflated the cells
four times as much for routability. On the current RTL, with its wide lane
hit broadcast, the regions therefore stay off by default (``SSI_REGIONS =
0``), and the RTL with the short broadcast is to be placed with them and
judged by a global route.

Note that the global placer counts every placement blockage on the die as
fixed area inside each region, so a small region diverges (GPL-0305 in run
``route-4``, where a 2,031 um2 region was charged 2,068 um2 of fixed area,
about the 2,049 um2 of the channel blockages). The hook therefore lifts the
channel blockages for global placement, and ``flow/scan_stitch.tcl`` puts them
back before detailed placement. During global placement nothing keeps other
logic out of the channels.

Pins
~~~~

All 1,506 signal pins are on the south edge, alternating between M5 and M7 on
their tracks: lanes 0 to 31 from the west, then the control segment (clock,
reset, scan, descriptors, fault, completion, register port, ``rb_ready``,
``rb_valid``, ``ln_valid`` and ``ln_credit``), then lanes 32 to 63. Each lane
keeps ``rb_data[8k+7:8k]``, ``rb_emask[k]``, ``ln_data[8k+7:8k]`` and
``ln_be[k]`` together. Over 346.1 um that is about 0.230 um a pin, or 0.46 um
between pins on one layer, against pitches of 0.048 um (M5) and 0.064 um (M7).
``flow/pins.tcl`` places them by name and stops on an unknown port.

Track budget
~~~~~~~~~~~~

Every east-west wire between the two halves crosses the centre cut, the
vertical line at the die's centre (x = 175.230 um). The global route overflows
somewhere else, though. In runs route-1, route-2, route-4 and route-5 the
overflow sits over and under the inner bank pairs, where the read data of the banks turns toward the
control column beside the crossbar inputs. The budget is therefore kept at both
places. On each side the window over the inner bank pairs spans the two pairs
nearest the centre and reaches from the top of the bank band down one macro
height. On route-5's placement these are 51.624 to 101.078 um (west) and
249.372 to 298.826 um (east), from y = 84.656 to 140.656 um.

The figures come from ``make wire-budget`` (``scripts/wire_budget.py``), which
reads a placed database and sorts every net into one class. A net behind
buffers and inverters takes the class of the net at the root of its repeater
tree, and the classes are tried in this order:

.. list-table::
   :header-rows: 1

   * - class
     - nets
   * - clock
     - clock nets and every net into a clock pin, the register file clocks
       included
   * - scan
     - nets into nothing but scan inputs (SI and SE), and the scan ports
   * - bank addresses
     - nets into the register files' address and enable pins
   * - read return
     - register file outputs, the read selection cone back from the line word
       registers, and the registers at the cone's inputs (``window_select``)
   * - lane trunks
     - outputs of the pass register (``lane_data``, ``lane_hit``,
       ``lane_slot``) and of any other register at the inputs of the crossbar
       cone
   * - crossbar select trees
     - the cone back from the bank write registers (``write_data_q``,
       ``write_bytes_q``) to registers
   * - control
     - everything else, the sequencer's decode included

Register names are matched by a short table of patterns at the top of the
script, and the script stops with an error when a pattern matches no register,
when a cone is empty or a class has no net, and when the database holds no
register files. Note that synthesis names the line word registers ``lo_data``
after the drain output they drive. A register output that also feeds the next
flop's scan input keeps its functional class (14,219 nets in route-5).

Lengths are given as half-perimeter and as FLUTE Steiner trees. The wires at a
cut are counted on a rectilinear minimum spanning tree of each net, because
the Steiner builder's Python interface gives no branches. At the centre every
tree edge that crosses the line counts once. Over a window the horizontal
length inside it is divided by its width, which gives the mean number of wires
across any vertical line in the window, and vertical wires are counted the
same way over its height.

Tracks are taken from the database's track grids. A track is lost where a
supply strap, a supply via pad, a register file obstruction or pin, or a routing
blockage comes closer than half a wire width plus the layer's spacing. Cell pins
are not counted. At the centre the tracks free at the line are counted, and over
a window the free track length is divided by the window's width or height.
The global router holds back a quarter of every layer, so its capacity is
three quarters of these figures.

.. list-table:: Free tracks on route-5's placement
   :header-rows: 1

   * - layer
     - centre cut
     - west window
     - east window
   * - M2 (horizontal)
     - 3,188
     - 847
     - 847
   * - M4 (horizontal)
     - 2,526
     - 777
     - 777
   * - M6 (horizontal)
     - 1,920
     - 755
     - 755
   * - horizontal, all
     - 7,634
     - 2,379
     - 2,379
   * - M3, M5, M7 (vertical)
     -
     - 2,506
     - 2,506

The centre line happens to run through an M5 strap, whose via stacks to the M2
rails take 450 of the 2,976 M4 tracks there (half a strap pitch away all 2,976
are free). A wire that crosses the die meets such a stack at every strap, so the
count at the line is what long wires can use. The window means count those
tracks as free between the straps, so a wire that crosses a whole window has
about 90 M4 tracks fewer than the table gives.

.. list-table:: Wire demand by class, route-5's placement (before the revision)
   :header-rows: 1

   * - class
     - nets
     - Steiner length (mm)
     - wires at the centre cut
     - horizontal wires, west window
     - horizontal wires, east window
   * - lane trunks
     - 13,515
     - 955.0
     - 906
     - 689
     - 789
   * - crossbar select trees
     - 53,518
     - 118.2
     - 0
     - 94
     - 89
   * - read return
     - 7,387
     - 240.8
     - 1,469
     - 390
     - 393
   * - bank addresses
     - 677
     - 18.7
     - 43
     - 65
     - 58
   * - control
     - 76,350
     - 705.0
     - 2,980
     - 121
     - 134
   * - scan
     - 722
     - 17.6
     - 26
     - 2
     - 3
   * - clock (ideal, before the tree)
     - 429
     - 30.7
     - 28
     - 6
     - 5
   * - all
     - 152,598
     - 2,086.0
     - 5,452
     - 1,367
     - 1,472
   * - free tracks after the router's quarter
     -
     -
     - 5,726
     - 1,784
     - 1,784

At the centre cut 5,452 wires meet 5,726 tracks, so the cut is 95% full at
placement. Control takes more than half of it. Of its wires 628 come from
``d1_bank`` and 448 from ``d1_delta``, the sequencer's lane decode registers,
and 1,555 from combinational cells, which the flat netlist does not assign to a
unit. The read return takes 1,469, because the line word select sits at the top of the
control column and its bank selects (``window_select``) fan out from there.

Over the inner bank pairs 1,367 (west) and 1,472 (east) horizontal wires meet
1,784 tracks, 77% and 83%. Half of them are lane trunks on their way to the
bank columns, and a quarter is the read return. Vertical wires take about 30% of the vertical tracks there (572 and 608 of
1,880), so the window is
short of horizontal tracks only, as the overflow on the horizontal layers
shows. These are estimates from pin to pin. The global route of route-5 laid
2.74 m of wire against 2.09 m of Steiner length here, about a third more, and
at that ratio the windows reach the router's capacity. The counts also give M2
in full, although it carries the cell pins as well.

The earlier estimate of this section put about 2,300 wires at the centre cut,
from the lane bytes, the pass register, the line words and the bank rows alone.
The measured figure is more than twice that, mostly from the decode and the
read selects. Two placement answers were tried in run ``route-4`` and failed.
Moving the line word select 40 um down into the control column raised the
global route overflow from 3,344 to 64,494 edges, because the crossbar band
under the banks is as full, and reserving less routing capacity over the SRAMs
raised it to 4,155. The revision therefore takes wires out instead. It replaces
the per-lane destinations with a short broadcast decoded in each bank column
and selects the read data per line word in the lane band. Its RTL has not been
placed yet, and its figures go beside these, from the same command on its
placed database.

In the revised RTL the pass register carries, per lane, a go bit and a 4-bit
bank index, and for the beat the byte slots of the eight lane phases: 384 wires
to the bank columns in place of the 1,536 one-hot bank hits and slots of run
``route-2``.

With the selection factored by lane phase (run ``place-10``, ``make
wire-budget`` on its placed database) the lane trunks take 130.5 mm of
Steiner length and 565 wires at the centre cut (route-5: 955.0 mm and 906),
the crossbar select trees 148.0 mm and 545, the read return 262.1 mm and
1,202, control 727.2 mm and 1,944, and all nets 1,334.6 mm and 4,372 against
the 5,726 tracks the router may use there (76%). Over the inner bank pairs
1,215 (west) and 1,232 (east) horizontal wires meet 1,784 tracks. The global
route used 38% of the capacity and kept 684 overflowing edges after five
extra iterations, over the inner east register file, where the east half's
read data ran west along the bank band to window select registers placed at
the top of the control column (``runs/place-10.rst``).

Clocking
--------

There is one clock, ``clk``, at 937.5 ps in mode ``func`` and 5 ns in mode
``shift``. Mode ``func`` holds ``scan_en`` at 0. In ``shift`` it is timed like
any other input, so sign-off checks its setup and hold at the scan flops and
clock gates with the derates. Setup is signed off at SS (0.63 V, 100 C) and
hold at SS and FF, each with 5% on-chip variation and 10% more on the SRAM,
whose view is typical only. Every figure that rests on the SRAM view is an
estimate.

The 32 SRAM clock pins (25 fF each) are sinks of the register tree, each SRAM
on a leaf buffer of its own in its channel, so that its arrival matches its own
write and read address registers. ``flow/cts_pre.tcl`` takes the SRAM clock
pins off the clock net before the tree build, and ``flow/post_cts.tcl`` hangs
each SRAM on a buffer beside its clock pins, which sit 25.6 um up the channel.
The buffer takes its input from the free tree (no clock gate above it) at the
leaf buffer nearest to it, or one or two levels above that leaf where the
driver is within 40 um. The level and the buffer size are chosen to bring the
SRAM 25 ps ahead of the earlier of its read and write address registers, within
60 ps of clock slew at SS. The earlier one is the read address register, which
is free, while the write registers sit behind the bank's write gate and came 50
to 180 ps later on route-5's tree. With the placement regions on, both sit in
the bank column just below the mouth.

One buffer a pair (about 109 fF with the channel wire) gave 73 to 92 ps of
slew at SS even as BUFx24, and one buffer an SRAM at the foot of the channel
still gave 108 to 115 ps on route-5's tree, because the channel wire up to the
pins is resistive. With the pair buffer at their mean, route-5's SRAMs came
17 to 113 ps after their read address registers.

Clock gates are ICG cells behind ``ssi_clock_gate`` with the test enable on ``scan_en``,
and they gate only datapath registers without reset. Their enables come from
registers a few gates back, not from pins or from late decisions: the beat
buffer entry next to be written loads whenever the buffer is ready, with or
without a beat (``rb_valid`` to these enables missed by 147.5 ps in run
``route-8``), and the drain's read, window and word registers load whenever
the stage in front holds a line, picked, squashed or not, with the stage's
valid saying whether they hold one (the pick and the fault compare to the read
gate missed by 156.8 ps in ``route-8``). A gate that clocks a thousand registers
needs a subtree of four or five levels, and the tree builder then clocks the gate that much earlier
than the registers that drive its enable (about 270 ps in run ``route-1``,
where the sequencer's gate enables missed by up to 381 ps). After global
placement ``flow/clock_gates.tcl`` therefore splits each gate into copies of
at most 32 registers by halving the group along its longer side, and places
each copy at the centre of its group. The 35 gates of the RTL become 428
cells sharing the enable and test enable of the gate in the RTL (396 on
route-6's placement). Since run ``route-9`` a group is also halved while its
registers span more than 60 um (width plus height of their box,
``SSI_GATE_SPAN``), because route-8's tree had a leaf buffer under a wide
window gate copy at 158.3 ps of clock slew at SS. That gives 554 cells on
route-10's placement, some of them with one or two registers, and the worst
register clock slew of the tree at SS became 83.9 ps.

The tree is built with insertion delay, so the tree builder clocks the gate
copies ahead of the free registers by each copy's subtree and delays the free
register tree to match. On route-6's placement the mean of every gate of the
RTL then lies within 28 ps of the free mean, but single gated registers come
from 78 ps before it to 39 ps after it, depending on their copy. After the
tree ``flow/cts_balance.tcl`` (``SSI_CTS_BALANCE``, first in
``flow/post_cts.tcl``, so that the register file clocks see the result) trims
each copy towards the free mean. An early copy gets BUFx2 delay buffers in
front of its clock input, about 32 ps each at SS. A late one loses its own
buffers or moves one level up the tree, unless that would fail its enable's
setup. Copies within half a buffer of the mean are left alone, and the step
ended after four passes up to run ``route-9``. With copies bounded in span,
route-9's tree put every port register within 33.3 ps of the mean arrival
before any trim, while the trim moved gates up to 16 levels up the tree and
left a gate input at 82.3 ps of slew, so the step now runs no pass
(``SSI_CTS_BALANCE_PASSES = 0``) and only measures and checks. On route-10's
tree every port register is within 23.1 ps of the mean arrival of 411.2 ps. It prints the arrivals before and after, reports a gate of the RTL more than
30 ps from the free mean and a gate input's clock slew over 60 ps at SS, and
stops with an error when a gate of the RTL is beyond the 46.9 ps window of the
port budgets, or when a gate has no register behind it, sits behind another
gate or is not on a tree buffer. A
spare gate copy added on route-6's tree stops it with ``clock gate
ssi_spare_gate has no register behind it``.

The table gives ``make do-4_1_cts`` on route-6's placement (3 threads, 19 to
27 minutes with the hold repair, about 4 of them for the trim). Arrivals and
slews are at SS with placement parasitics as the step prints them. Setup and
hold come from the stage's report at its end and from an STA query of the
written database with the constraints read again. The tree without insertion
delay gave -207.4 ps (TNS -89.8 ns) there (route-6).

.. list-table::
   :header-rows: 1

   * - figure
     - tree with insertion delay
     - with the trim
   * - free registers (4,201)
     - mean 424.1 ps, 407.4 to 447.4 ps
     - unchanged
   * - gated registers (9,302 behind 396 copies)
     - mean 418.3 ps, 346.1 to 462.6 ps
     - mean 428.1 ps, 407.9 to 462.6 ps
   * - mean of a gate of the RTL against the free mean
     - -27.8 to +10.7 ps
     - -2.8 to +12.3 ps
   * - port registers (2,194) farthest from the mean arrival
     - 58.7 ps, 36 over 46.9 ps
     - 32.2 ps, none over
   * - clock slew at a gate input
     - 35.1 ps
     - 35.7 ps
   * - hold before and after repair
     - -127.3 ps, +10.0 ps with 4,867 buffers
     - -117.6 ps, +10.0 ps with 4,753 buffers
   * - setup at the end of the stage
     - -146.8 ps, TNS -73.8 ns
     - -154.0 ps, TNS -49.1 ns
   * - setup of the written database
     - -138.0 ps, TNS -73.4 ns, 1,588 endpoints
     - -139.5 ps, TNS -48.2 ns, 1,519 endpoints

The trim put in 137 delay buffers, moved copies up 14 levels in all and held 7
late copies for their enables. It takes a third off the setup TNS, the lane
decode (``walk_mode``, ``walk_beat`` and ``walk_skew`` to ``d1_bank``, 1,001
endpoints) from -128.2 ps to -53.1 ps and ``lane_done`` to ``lane_go`` from
-121.3 ps to -84.0 ps. The worst endpoints are now gate enables, where a
balanced gate must clock ahead of its registers by its subtree (about 150 ps):
``rb_valid`` to the beat buffer gate copies (33 endpoints, -139.5 ps, through
two gates and seven wire buffers) and ``rst_n_q`` to copies of the word,
window, line and pass gates (35, -113.0 ps). Then come ``walk_esize`` to
``d1_more`` (-105.7 ps) and the lane decode. Note that the port budgets count
from the mean register arrival, which the trim moves by 6.8 ps.

On the tree without insertion delay every copy came 85 to 134 ps after the
free mean. Moving the copies that far up the tree in one pass loaded the upper
tree nets to 1.5 ns of slew at the gate inputs and left a gate 166 ps late,
so that tree is not trimmed. Removing the delay buffers of the free register
tree would move every free register ahead of gated means that already match.
The written database of the trimmed tree holds at -3.0 ps (TNS -27 ps) after
the stage's last detailed placement, which its own report (+10.0 ps) does not
see. Clock slew at TT and the ``clocks`` check of ``signoff`` have not been
run on it.

The enables of the sequencer's gates still miss setup by up to
196 ps in run ``route-2``, since they follow most of a cycle of logic and then
fan out to the copies. Two forms were tried after route-2 and not kept.
Registering the last-pass flag a cycle ahead copied the 64-lane ORs of D2 into
the decode (14,000 more cells), and detailed placement failed (run
``place-4``). Holding the waiting rows of each bank in flops moved those ORs
into the decode instead, but the enables still missed by 377 ps at placement,
half of it in the fan-out to the gate copies across the die, and the global
route overflowed on 44,486 edges against 3,487 (run ``route-3``).

The current RTL counts the passes of each beat in D1 from about 40 bits of
the walk registers, in the control column, with no lane wire. It takes the
words of the beat as a 64-bit vector (the words its elements touch, cut to
the first and last word in range, all three registered by the walk, see Walk
and lane decode), places the vector at the beat's first column, rotates each
row by its skew step, and counts the rows of each bank. The count loads with the beat as a thermometer
(``d1_more``), which shifts down once a pass. ``d1_free`` is a flop that is
set when the next cycle is the beat's last pass or D1 will be empty, so
``d1_load`` is the AND of ``d1_free``, ``walk_valid`` and the beat buffer
count, and the D1, walk and mask gate enables are two or three gates from
flops. The wide ORs of D2 still choose the granted lanes, but they only feed
data registers. In a synthesis of the sequencer alone (as in Crossbar) the
count adds 1,603 cells and 167 um2 (31,903 cells against 30,300 without it),
against 10,000 to 14,000 cells for the two forms above. An assertion in
the RTL checks that no lane still waits after the last counted pass, and
all eleven bench tests pass with assertions on (Verilator ``--assert``, seed 1). Placement of this
RTL has not been run, so the fan-out of the enables to the gate copies is not
yet measured.

Hold is repaired after the tree, in ``flow/post_cts.tcl`` with
``SSI_CTS_REPAIR = hold`` (the default). The HB delay cells, which the
platform's bar on ``*xp*`` cells leaves out of every other stage, are freed for
this stage. ``repair_timing -hold`` with a margin of 10 ps runs for at most
5,000 iterations, since on route-5's tree it took the TNS from -136.7 ns to
-1.4 ns in that many (about 37 minutes at 4 threads), while its worst
endpoint stayed at one scan input (-32.0 ps) from iteration 3,000 on (run
``place-5``). Every endpoint left under half the margin then gets an HB4xp67
in front of its own pin, in up to four passes, where the pin has more than
120 ps of setup slack.

The block is one flat level, so there is no timing across a hierarchy to
compare.

Scan
----

Every flip-flop is a scan flop. Synthesis maps to DFFHQN cells, and
``flow/scan.tcl`` swaps them for SDFH cells at the floorplan, since the flow's
own scan insertion fails on ASAP7. With 14,220 flops (run ``place-3``), 16
chains of at most 600 can't hold them, so the block has 24 chains
(``scan_in[23:0]``, ``scan_out[23:0]``) of about 593 flops. That is close to
the limit, and a 25th chain is needed once the count passes 14,400 (the current RTL has
14,329, run ``route-21``). ``flow/scan_stitch.tcl`` stitches them
after global placement in stripes from west to east. Note that SDFH has only
a QN output, so a chain inverts at every flop.

The order within a stripe follows the clock, because a hop into a flop that
is clocked later misses hold at its scan input. Of route-5's 14,220 flops,
10,022 sit behind a clock gate copy, 224 ps after a free neighbour on the
worst path.
Each stripe therefore runs through the flops of one gate copy after another,
south to north, and then up and down through its free flops, so that no hop
goes from a free flop into a gated one. For this the gate copies are made
before the stitch. On route-5's tree, stitching the gated flops first (without
grouping them by copy) cut the scan inputs that miss hold from 2,784 to 2,330
and the worst from -149.0 to -111.4 ps.

``flow/scan_enable_tree.tcl`` builds the ``scan_en`` tree after the stitch,
before ``repair_design``. It splits the scan enables by location, halving the
longer side of each box until a box holds at most 24, puts a BUFx8 at each
box's centre, and groups those buffers the same way under BUFx16f trunks of
at most 12, up to one trunk buffer that takes the port's wire. On route-21's
placed database this gave five levels and 457 ps from the port to the
farthest enable at SS, where ``repair_design`` had built a chain 37 buffers
deep along the net's Steiner tree (2.0 ns). Mode ``shift``
times ``scan_en`` with the derates, and its hold check runs from the mean
clock arrival at the port (minimum input delay 0) to the latest scan flop or
clock gate, so the tree must be slower than the spread of the clock tree plus
the derates. ``flow/scan_enable_hold.tcl`` runs after the clock tree and its
hold repair. It lifts the case analysis, since ``func``'s SDC gives
``scan_en`` the same minimum input delay and hold uncertainty, and puts
HB4xp67 delay cells behind the port buffer, one at a time, until the worst
hold slack from ``scan_en`` is 25 ps at both corners
(``SSI_SCAN_ENABLE_MARGIN``). The hold repair itself runs with ``scan_en`` held
at 0, so it never sees the 14,000 scan enables and puts no delay cell on each.

RTL freeze
----------

The RTL is frozen at commit ``77939e5``, with the outline above: die 350.460
x 142.830 um, 50,056 um2. That commit differs from the RTL of runs ``place-3``
and ``route-1`` in one term of the line drain, which keeps a store whose lines
are all picked from being loaded again while it waits for credits (found by
``test=credits``). Later RTL changes need a reason from a report, a review
finding or a failing test, and the outline stays as it is.

One change has been made since. The sequencer's two started-store entries
(``st_entry``) are packed registers instead of a two-word memory. As a memory,
synthesis dropped its constant fields and renumbered the bits that remained, so
the signoff command's ``rtl`` check paired 465 netlist registers with the wrong
RTL bits and found their next states different. With packed registers the
check finds no such difference on the synthesized netlist (4,624 registers
still unproved, all downstream of registers that synthesis merged or found
constant, against 5,067 before). The bench, coverage and mutants pass on it.

Three changes followed the congestion and setup misses of run ``route-5``. The
crossbar is split into bank columns fed by encoded lane codes (see Crossbar).
The sequencer counts the passes of each beat in D1, so the gate enables leave
flops (see Clocking). And the sequencer no longer writes registers that
synthesis merges or finds constant: the byte slot of each lane phase in place
of every lane, a lane's row steps only as far as it can reach, the bank map at
the table's widths, and no base bits that the drain ignores. A Yosys survey of
the flattened RTL (``synth -flatten -noabc`` against the registers after
``proc``) found 13 such bits left in the sequencer, all due to 16 banks being a
power of two. Synthesized alone, the sequencer of these changes has 31,903
cells and 5,261 flops against 32,351 cells and 6,112 flops for the RTL of
``route-5``. The first beat's column repeats the low three bits of
``word_shift`` in ``b_store`` and both ``st_entry`` (9 bits), and the top bit
of ``word_shift`` is never read (4 bits). The line drain's own constant skew
bits are outside these changes. The RTL is lint clean under Verilator
``-Wall`` with 14, 16, 17 and 20 banks. A copy of the bench with its own bank
count set to 14 (Verilator ``--assert``, seed 1) passes every test but
``test=regs`` and ``test=reset``, which expect the ``ID`` value of 16 banks,
with a workload throughput of 75.1%.

Three more changes complete the revision. The line drain selects each line word
from a west and an east half of the banks and registers it by itself (see Read
return), because the single word select at the top of the control column pulled
all 1,024 read data bits and the read address registers there, which gave the
overflow of runs ``route-2`` and ``route-5`` and -150 to -270 ps of hold at the
register file address inputs. The drain no longer writes the skew and column
bits that the bank map never sets. And the ready and acknowledge registers
clear from ``rst_n`` itself (see Reset), because the gates on their way to the
pins missed the port budgets by 61.9 ps (``desc_ready``) and 149.2 ps
(``rb_ready`` in shift) in run ``route-2``. The whole revised RTL synthesizes to
151,606 cells and 22,242 um2, with 13,503 flip-flops, 35 clock gates and 23,713
synthesis buffers (run ``place-7``). Bench, coverage and mutants pass on it.

One more change followed runs ``place-6`` to ``place-9``, in which no
placement form of the column crossbar fitted the outline (18,301 overflowing
edges without regions, failed placements with them). Each column's byte
selection is factored by lane phase (see Crossbar): the column ORs the granted
lanes of each phase, and each byte slot picks among the eight phases. A Yosys
SAT proof (``scripts/crossbar_equiv.sh``) shows the module equal to the
previous one for all 16 bank indices. The RTL then synthesizes to 96,514
cells (85,912 without synthesis buffers) and 16,025 um2 with the register
files, with 13,503 flip-flops, and its placement has 1.21 m of wirelength and
a global route at 38% of the capacity with 684 overflowing edges (run
``place-10``). Bench, coverage and mutants pass on it.

One more change followed run ``route-6``, whose setup after the tree missed
by 207.4 ps on 2,316 endpoints, 912 of them from ``walk_mode`` to
``d1_bank``. Without wires the synthesized netlist still missed by 33.7 ps,
in the pass count, because D1 selected every lane's offset from 32 modes and
multiplied the element range by the field count, and the walk multiplied the
beat index by it again. The sequencer now loads the lane offsets once a
store, steps the walk from beat to beat, and registers with each beat its
word range, touched words and row banks (see Walk and lane decode). Beats,
passes and finished lines come in the same cycles as before. Its worst path
without wires is now +246.0 ps, from ``walk_beat`` to ``d1_more``. Bench,
coverage and mutants pass on it, every bench test prints what it printed
before (workload throughput 85.3%), and two mutants survive: bit 804 of
``d1_bank`` (lane 50, bank 4, the term of the earlier survivor 12) stuck at 0,
and a form of the line drain's mask write case item (103).

Power grid
----------

M1 and M2 rails feed the rows, M5 and M6 straps form the mesh at a 5.4 um
pitch, each SRAM gets M5 straps across its M4 rails, and M8 and M9 straps every
10.8 um carry the block's supply pins (32 M9 straps a rail). Narrow M7 straps
(0.288 um) on every M5 pitch join M6 to M8. The static IR limit is 3% per rail,
with each SRAM taken at 1.2 mW.

The SRAMs set the drop. In run ``route-2`` the grid had M7, M8 and M9 straps
only every 21.6 um, and the east register file, whose current reaches its M5
straps through M6 alone, dropped 7.6% (VDD) in the signoff command's analysis.
Our own drop analysis of that database, with the same SRAM power and a uniform
activity for the cells, gave 7.5% for that grid, 1.8% with M7, M8 and M9 every
10.8 um, and 1.1% with the narrow M7 straps every 5.4 um. The narrow straps take
about the same share of M7 (11%) as wide ones every 10.8 um.

Project checks
--------------

Besides ``signoff``, the project runs a few checks of its own. Each was seen to
fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - bad input seen to fail it
   * - ``tests/reset/run.sh`` (``make reset-sim``)
     - four-state Icarus simulation of the synthesized netlist from an unknown
       start: no control output is unknown after the two-cycle reset, and a
       register read returns known data
     - a netlist copy with ``ln_valid`` left undriven
   * - ``flow/check_place.tcl`` (``make ci-place``)
     - the SDC names only what exists, ``check_setup`` is clean, macros are
       fixed, inside the core, on the grid and apart, and every supply pin is
       connected
     - database copies with a macro overlapping, off grid, outside the core or
       not fixed, a supply pin disconnected, and SDC copies with a wrong port
       name or without the ``ln_*`` output delays
   * - ``scripts/check_floorplan.py`` (``make check-floorplan``)
     - utilization at 46%, aspect ratio, macro orientation and position,
       channel blockages, keep-outs, pin edge, layers and lane order, scan
       chain count and length, routing layers M1 to M7
     - database copies with a macro turned, moved or a blockage removed, pins
       on the wrong edge, layer or order, a broken chain, and configuration
       copies with wrong utilization, aspect, channel, chains or top layer
   * - ``tests/scan/run.sh`` (``make scan-sim``)
     - four-state Icarus simulation of a netlist in shift: every chain traced
       from ``scan_in`` to ``scan_out`` in the netlist is at most 600 flops
       long and passes a random stream with its traced length and inversion,
       with ``rst_n`` held low for one pass and high for the next
     - netlist copies with a scan enable tied low inside chain 5 (fails in
       simulation), an SI moved into another chain (fails in the trace) and an
       unknown cell (fails to compile), and a missing netlist
   * - SLVT share in ``scripts/check_floorplan.py``
     - at most 35% of the logic cells (taps, fillers and decaps aside) are
       SLVT
     - a database copy with every logic cell swapped to its SLVT twin
   * - pass count assertion in ``ssi_sequencer`` (the bench built with
       Verilator ``--assert``)
     - no lane still waits after the last counted pass of a beat
     - a sequencer copy whose count is one pass short (fails in
       ``test=banks`` at 16 ns)
   * - ``scripts/logic_depth.tcl`` (``make logic-depth``)
     - reports a synthesized database at an ideal clock without wires: cell
       and flop counts, worst slack, the endpoints under ``DEPTH_SLACK``
       grouped by start and end register, and the worst paths
     - a missing database, and constraints without a clock (each stops the
       script with an error, and ``make`` exits with 2)
   * - ``tests/test_model.py`` (``make model-check``)
     - the reference model against a separate byte-by-byte model, the
       committed vectors against the model, and pinned rates, entries and
       costs of the write mechanisms
     - out-of-date vectors, and a wrong expected cell count
   * - ``tests/grant_terms.py summary``
     - every D2 grant term (lane, bank and row step) that a legal store uses,
       found by taking every store shape through the model's bank map, is a
       term that the sequencer builds
     - a copy whose row count of each lane is one row short (898 used terms
       not built)

Internal interfaces
-------------------

Signals between the units, all registered at their source unless marked. ``NB``
is ``NUM_BANKS``, ``BW`` is ``$clog2(NB)`` (5 bits are used for every count from
14 to 20), and ``SI`` is the 4-bit store table index.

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
     - start a store (``st_ready``: the store table has a free entry and
       fewer than eight started stores are not yet drained)
   * - ``st_index``
     - SI
     - drain to sequencer: the entry the next start takes (the table's tail)
   * - ``st_base``
     - 48
     - ``base mod 8`` in bits 2:0 and zero above, since the drain takes the
       line from ``st_line0``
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

Pass register, sequencer to every bank column: per lane ``lane_data`` (8),
``lane_go`` and ``lane_bank`` (``$clog2(NB)``), per lane phase ``phase_slot``
(8, one-hot), and per bank ``bank_en`` and ``bank_row`` (6). ``lane_go`` is high
when the lane is granted in the pass. The lane and phase fields are loaded only
while D2 holds a beat and otherwise keep their value, which is harmless because
every ``bank_en`` is then low. Inside a column, ``ssi_crossbar`` gives the write
data (64) and byte enables (8) to the bank write register, unregistered.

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

Throughput and bank map
-----------------------

NB banks take at most NB words a cycle, so a beat that touches ``W`` words of
8 bytes is owed ``min(1, NB/W)`` beats a cycle. A store meets this rule when
its beats take no more cycles than the sum of ``max(1, W/NB)`` over its beats.
Under the write schedule a beat takes ``L`` cycles, the largest number of its
written words in one bank. For every E, nf and legal ``base mod 8`` we take a
full register store (``vstart = 0``, ``vl = VLMAX``), try every ``d`` from 0 to
``NB - 8`` and every ``c0`` from 0 to ``NB - 1``, and keep the pair with the
fewest cycles, then the smallest worst beat. The pair ``d = 0``, ``c0 = 0`` is
kept unless another is strictly better. Every figure in this section up to
Write mechanisms is printed by ``python3 model/ssi_model.py banks``.

As an example, E = 1, nf = 2 and ``base mod 8 = 4`` touches 17 words in every
beat. The rule asks for 16/17 = 0.94 beats a cycle, but 17 words on 16 banks
need two passes, so the design runs at 0.50.

Rates with 16 banks
~~~~~~~~~~~~~~~~~~~

Beats a cycle over the whole store, by E (rows), nf and ``base mod 8``
(columns). A star marks a case below the rule, and a dash a base that is not a
multiple of E.

=  ==  =====  =====  =====  =====  =====  =====  =====  =====
E  nf  0      1      2      3      4      5      6      7
=  ==  =====  =====  =====  =====  =====  =====  =====  =====
1  1   1.00   1.00   1.00   1.00   1.00   1.00   1.00   1.00
1  2   1.00   0.67*  0.50*  0.50*  0.50*  0.50*  0.50*  0.67*
1  3   0.50*  0.50*  0.50*  0.50*  0.50*  0.50*  0.50*  0.50*
1  4   0.50   0.44*  0.40*  0.36*  0.33*  0.36*  0.40*  0.44*
1  5   0.33*  0.33*  0.33*  0.33*  0.33*  0.33*  0.33*  0.33*
1  6   0.33   0.32*  0.30*  0.30*  0.30*  0.30*  0.30*  0.32*
1  7   0.25*  0.25*  0.25*  0.25*  0.25*  0.25*  0.25*  0.25*
1  8   0.25   0.25   0.25   0.25   0.25   0.25   0.25   0.25
2  1   1.00   -      1.00   -      1.00   -      1.00   -
2  2   1.00   -      0.67*  -      0.50*  -      0.67*  -
2  3   0.50*  -      0.50*  -      0.50*  -      0.50*  -
2  4   0.50   -      0.50   -      0.50   -      0.50   -
2  5   0.33*  -      0.33*  -      0.33*  -      0.33*  -
2  6   0.50   -      0.50   -      0.50   -      0.50   -
2  7   0.34*  -      0.34*  -      0.34*  -      0.34*  -
2  8   0.50   -      0.47*  -      0.44*  -      0.47*  -
4  1   1.00   -      -      -      1.00   -      -      -
4  2   1.00   -      -      -      1.00   -      -      -
4  3   0.50*  -      -      -      0.50*  -      -      -
4  4   1.00   -      -      -      0.80*  -      -      -
4  5   0.50*  -      -      -      0.50*  -      -      -
4  6   1.00   -      -      -      1.00   -      -      -
4  7   0.52*  -      -      -      0.52*  -      -      -
4  8   1.00   -      -      -      0.89*  -      -      -
8  1   1.00   -      -      -      -      -      -      -
8  2   1.00   -      -      -      -      -      -      -
8  3   1.00   -      -      -      -      -      -      -
8  4   1.00   -      -      -      -      -      -      -
8  5   1.00   -      -      -      -      -      -      -
8  6   1.00   -      -      -      -      -      -      -
8  7   1.00   -      -      -      -      -      -      -
8  8   1.00   -      -      -      -      -      -      -
=  ==  =====  =====  =====  =====  =====  =====  =====  =====

The pairs that differ from ``d = 0``, ``c0 = 0`` are below. ``ssi_pkg::map_params``
returns 0 for both in every other case, including the illegal bases.

=  ==  =============  =  ==
E  nf  base mod 8     d  c0
=  ==  =============  =  ==
2  7   0              1  4
2  7   2, 4, 6        1  3
2  8   0, 2, 4        1  0
2  8   6              1  15
4  4   0, 4           1  0
4  7   0              1  3
4  7   4              1  2
4  8   0, 4           1  0
8  4   0              1  0
8  8   0              1  0
=  ==  =============  =  ==

Missed cases
~~~~~~~~~~~~

With 16 banks, 49 of the 120 cases meet the rule. The 71 misses have one of two
causes. In the pass cases a beat of ``W`` words takes ``ceil(W/16)`` passes
where the rule allows ``W/16`` cycles, and no choice of ``d`` or ``c0`` helps.
In the map cases the skew cannot spread the words of some beats evenly, because
the beat spans three rows or its word stride does not fit the bank count, so
``L`` exceeds ``ceil(W/16)``.

=  ==  ==========  ======  ============  ============  =====
E  nf  base mod 8  W       rule          design        cause
=  ==  ==========  ======  ============  ============  =====
1  2   1 to 7      17      0.94 to 0.97  0.50 to 0.67  pass
1  3   0 to 7      24, 25  0.64 to 0.67  0.50          pass
1  4   1 to 7      33      0.48 to 0.50  0.33 to 0.44  pass
1  5   0 to 7      40, 41  0.39 to 0.40  0.33          pass
1  6   1 to 7      49      0.33          0.30 to 0.32  pass
1  7   0 to 7      56, 57  0.28 to 0.29  0.25          pass
2  2   2, 4, 6     17      0.94 to 0.97  0.50 to 0.67  pass
2  3   0, 2, 4, 6  24, 25  0.66 to 0.67  0.50          pass
2  5   0, 2, 4, 6  32      0.50          0.33          map
2  7   0, 2, 4, 6  32      0.50          0.34          map
2  8   2, 4, 6     32      0.50          0.44 to 0.47  map
4  3   0, 4        16      1.00          0.50          map
4  4   4           16      1.00          0.80          map
4  5   0, 4        16      1.00          0.50          map
4  7   0, 4        16      1.00          0.52          map
4  8   4           16      1.00          0.89          map
=  ==  ==========  ======  ============  ============  =====

Note that the table is searched with ``vstart = 0``. A store with a nonzero
``vstart`` counts its words from ``F0``, whose offset in its word and whose
place in the first beat differ from the full register, so it can run below
these figures.

Bank count
~~~~~~~~~~

Every 64-bit case is met for every bank count from 14 to 20, and no bank count
in that range meets every 32-bit case. With 14 or 15 banks the 16 words of an
E = 4 beat with two or more fields always take two passes.

==  ================  ===============  ===============
NB  cases met of 120  E = 4 met of 16  E = 8 met of 8
==  ================  ===============  ===============
14  23                2                8
15  22                2                8
16  49                8                8
17  42                10               8
18  40                8                8
19  42                10               8
20  47                14               8
==  ================  ===============  ===============

Write mechanisms
~~~~~~~~~~~~~~~~

The schedule is limited by delivery, not by the SRAM write. A pass gives each
bank column one row, so a beat that puts words of two rows into one bank takes
two passes, and a buffer behind the crossbar can't change that. The crossbar's
selects are per byte slot, though (``lane_hit`` AND ``lane_slot``), so one
pass can carry bytes of two rows into a bank column wherever their slots
differ, once the pass register names a row for each group of slots. The
SRAM still writes one row a cycle, so such a pass needs staging beside the
bank.

We compared the mechanisms below with a cycle model of the passes in the
reference model. It grants lanes as D2 does, carries every byte through its
slot, and keeps the staging entries of every bank column, tagged by store
and word. Each mechanism runs a stream of three copies of every full register
store with its own best ``d`` and ``c0``, and its rate is taken between the
ends of the first and the last copy, so a flush or an overlap carries into
the next store. The model's plain schedule gives exactly the rates of the
table above in every case. Every figure in this subsection is printed by
``python3 model/ssi_model.py mechanisms`` (24 minutes on one core).

.. list-table::
   :header-rows: 1

   * - mechanism
     - what it adds
   * - combine
     - staging entries in each bank column, tagged by store index and row,
       that merge the bytes of a word and write it once, when its last byte
       has arrived, or at the flush of its store
   * - overlap
     - a second beat register and a choice in each lane, so that a pass
       carries the last words of one beat from its high lanes with the first
       words of the next from its low lanes, through the same select trees
   * - overlap3
     - as overlap, with three beat registers
   * - half
     - a row for each 32-bit half of a bank column in the pass register, with
       the staging as a plain queue that writes each half as it arrives
   * - byte
     - a row for each byte slot of a bank column

Rates, staging and costs at 16 banks are below. Entries is the most that one
bank held in any case. Cells count one per flop or 2:1 mux bit, 44,000 / 1,024
= 43 per 64-input AND-OR (a crossbar slot bit or one waiting-row OR of D2),
two per compared tag bit, and 16 per entry for its control. Wires are those
added across the centre cut, where about 600 tracks are left (see Track
budget).

=====================  ================  =======  ===========  =====
mechanism              cases met of 120  entries  added cells  wires
=====================  ================  =======  ===========  =====
none                   49                0        0            0
combine                49                5        21,328       56
overlap                52                0        9,470        0
combine+overlap        52                6        35,054       56
half                   89                5        27,390       216
combine+half           89                5        27,390       216
overlap+half           106               7        49,529       216
combine+overlap+half   106               6        44,985       216
combine+overlap3+half  106               6        58,036       216
combine+byte           115               8        82,574       1,176
combine+overlap+byte   120               8        117,114      1,176
=====================  ================  =======  ===========  =====

Combining alone changes no rate at all. The specification's earlier table gave
it 106 of 120 cases at about 9,600 cells, but that estimate counted only the
words that a beat completes. The partial words of a beat still reach their
entries through the crossbar, one row a bank column a pass, so the beat takes
as many passes as before. For the same reason, and because a staging with
enough entries never holds a delivery back, a mechanism with combining has
exactly the rates of the one without it. What combining does change is the
number of SRAM writes. With E = 4 and nf = 3, for example, three beats write
24 words where a plain queue writes up to 48 halves.

Overlap alone helps little, because consecutive fields of one beat index
touch the same words, so both beats of a pair put their two rows into the
same bank column, and the lane that carries the odd byte in one beat carries
it in the next as well. It raises E = 4 with nf = 3, 5 and 7 only to 0.78 to
0.86.

Half-word delivery is the mechanism for the 32-bit cases. With E = 4 and nf =
3, a beat touches 16 words spread over 23 or 24, and each touched word gets
only one half from the beat. The words that share a bank are 16 apart and
take opposite halves, so one pass carries all 16 and every 32-bit case with
odd nf runs at 1.00. Half-word delivery also meets every E = 1 case with nf
of 4, 6 and 7 and every E = 2 case with nf of 2, 5 and 7. Adding overlap
meets the remaining 32-bit map cases (E = 4, nf = 4 and 8 at base 4), E = 2
with nf = 3 and 8, and E = 1 with nf = 5.

Byte delivery meets every case, but the row and tag of eight groups in each
of 16 bank columns add 1,176 wires across the centre cut where about 600 are
left, and its waiting-row ORs alone (560 more) come to about 24,000 cells.
A third beat register meets no further case and costs 13,000 cells more.

Choice
~~~~~~

Half-word delivery with combining and overlap (``combine+overlap+half``) is
taken. Byte delivery has the better rate but is out of the wire budget, which
is the real bound. Of the rest, three meet 106 cases. Three beat registers
run some 8- and 16-bit cases faster (E = 2 with nf = 7 at 0.85 against 0.78)
but meet no further case, for 13,051 cells more. Combining adds no rate, but
with overlap it holds one entry less than a plain queue (6 against 7), and it
writes each word once, as the specification asks.

The staging needs fewer entries than the most it holds, because a full bank
writes its oldest partial word with its byte mask (see below). By entries per
bank, for the chosen mechanism:

=======  ================  =================  =====================
entries  cases met of 120  rates held of 120  partial writes forced
=======  ================  =================  =====================
6        106               120                0
5        106               120                2
4        106               120                79
3        106               106                48,995
2        105               82                 94,340
=======  ================  =================  =====================

With four entries every rate of the table holds. The cost is then 35,897
cells: 18,176 for 64 entries of 284 cells (82 flops, 72 merge mux bits, 36
compare, 78 write select and 16 control), 4,574 for the half rows in D2 and
the pass register (80 more waiting-row ORs, 1,024 mux bits for the lane's
half, 112 flops), 96 for the store index in the pass register, and 13,051 for
overlap (2,112 flops of the second lane decode register, 160 waiting-row ORs
of 43 cells, 1,728 lane choice mux bits, 2,048 for the later beat's grant and
288 for the row and store choice). The wires are 112 for the second row and
enable of each bank and 104 for the store indices, flush and drop.

Note that this brings the block to about 188,000 cells at synthesis (151,977
in run ``route-5``), over the size check's 187,500. With three entries every
case that is met stays met, at 31,353 cells, about 183,300 in all, and the
workload figure below barely moves, so three entries are the better start
for the RTL. A copy of
the 80 waiting-row ORs of D2 cost about 14,000 cells in run ``place-4``, more
than four times the 43-cell figure, so the 240 new ORs are the least certain
term of the estimate.

The figure that counts is the testbench's workload, where cases above the
rule make up for those below it. ``python3 model/ssi_model.py workload`` runs
the cycle model on five mixes drawn as the testbench draws its workload (its
own random numbers, so not the bench's stores), with the bank map table for
every mechanism, and divides the cycles the rule allows by the cycles taken.
The plain schedule gives 83.9 to 89.0% there, against 85.3% measured by the
bench, so the model is close enough to rank the mechanisms.

====================  =======  ===============
mechanism             entries  workload figure
====================  =======  ===============
none                  0        83.9 to 89.0%
overlap               0        91.4 to 93.6%
combine+half          4        97.2 to 101.5%
combine+overlap+half  4        111.0 to 115.4%
combine+overlap+half  3        110.9 to 115.2%
====================  =======  ===============

Half-word delivery alone is therefore not enough for the bench, and overlap
is what gives the margin.

The rates of the chosen mechanism are below, in beats a cycle, with a star
on each case below the rule. It takes its own ``d`` and ``c0`` in 13 cases
(E = 1 with nf = 2 at every unaligned base but 4, E = 2 with nf = 3 at bases
2 and 6, with nf = 5 at every base and with nf = 8 at base 2), which the
command prints and ``ssi_pkg::map_params`` would have to take.

=  ==  =====  =====  =====  =====  =====  =====  =====  =====
E  nf  0      1      2      3      4      5      6      7
=  ==  =====  =====  =====  =====  =====  =====  =====  =====
1  1   1.00   1.00   1.00   1.00   1.00   1.00   1.00   1.00
1  2   1.00   0.89*  0.67*  0.67*  1.00   0.67*  0.67*  0.89*
1  3   0.60*  0.60*  0.60*  0.60*  0.60*  0.60*  0.60*  0.60*
1  4   0.50   0.50   0.50   0.50   0.50   0.50   0.50   0.50
1  5   0.47   0.46   0.47   0.46   0.47   0.46   0.47   0.46
1  6   0.50   0.50   0.50   0.50   0.50   0.50   0.50   0.50
1  7   0.46   0.46   0.46   0.46   0.46   0.46   0.46   0.46
1  8   0.31   0.31   0.31   0.31   0.31   0.31   0.31   0.31
2  1   1.00   -      1.00   -      1.00   -      1.00   -
2  2   1.00   -      1.00   -      1.00   -      1.00   -
2  3   0.80   -      0.80   -      0.80   -      0.77   -
2  4   0.67   -      0.67   -      0.67   -      0.67   -
2  5   0.87   -      0.83   -      0.83   -      0.83   -
2  6   1.00   -      1.00   -      1.00   -      1.00   -
2  7   0.78   -      0.78   -      0.78   -      0.78   -
2  8   0.67   -      0.67   -      0.61   -      0.66   -
4  1   1.00   -      -      -      1.00   -      -      -
4  2   1.00   -      -      -      1.00   -      -      -
4  3   1.00   -      -      -      1.00   -      -      -
4  4   1.00   -      -      -      1.00   -      -      -
4  5   1.00   -      -      -      1.00   -      -      -
4  6   1.00   -      -      -      1.00   -      -      -
4  7   1.00   -      -      -      1.00   -      -      -
4  8   1.00   -      -      -      1.00   -      -      -
8  1   1.00   -      -      -      -      -      -      -
8  2   1.00   -      -      -      -      -      -      -
8  3   1.00   -      -      -      -      -      -      -
8  4   1.00   -      -      -      -      -      -      -
8  5   1.00   -      -      -      -      -      -      -
8  6   1.00   -      -      -      -      -      -      -
8  7   1.00   -      -      -      -      -      -      -
8  8   1.00   -      -      -      -      -      -      -
=  ==  =====  =====  =====  =====  =====  =====  =====  =====

Cases that still miss
~~~~~~~~~~~~~~~~~~~~~

Fourteen cases stay below the rule, all with 8-bit elements.

=  ==  ==========================  ============  =============
E  nf  base mod 8                  rule          chosen
=  ==  ==========================  ============  =============
1  2   1, 7                        0.97          0.89
1  2   2, 3, 5, 6                  0.94          0.67
1  3   0 to 7                      0.64 to 0.67  0.60
=  ==  ==========================  ============  =============

With nf = 2 and an unaligned base, a beat touches 17 words, so one bank column
takes two rows in every beat. Both fields of a beat index touch the same 17
words, and except at base 4 no map puts the two rows into different halves,
so both beats of the pair take two passes in that column. Overlap can't hide
the second pass, because the lanes that carry it are the same in both beats. With nf = 3 a beat
touches 24 or 25 words and every word gets bytes in both halves, so half
delivery does nothing and overlap reaches 0.60. Only byte delivery meets
these. Note that a bank column runs above the rule in many other 8- and 16-bit
cases (E = 1 with nf = 4 at 0.50, E = 2 with nf = 5 at 0.83 to 0.87), which
is why the workload figure of the model stays above 100% (see Choice).

The model covers full register stores only, with ``vstart = 0``,
``vl = VLMAX`` and every element active, and its grant sees the staging of
the same cycle, where the RTL's count of entries in use lags by the stages
between D2 and the bank column.

Staging in the bank column
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank column keeps ``STAGE`` entries (three, see Choice) beside its bank
write register. An entry holds a word on its way to the SRAM.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``valid``
     - 1
     - the entry holds a word
   * - ``index``
     - SI
     - store table index of the word's store
   * - ``row``
     - 6
     - the word's row in the bank
   * - ``bytes``
     - 8
     - bytes that have arrived
   * - ``data``
     - 64
     - the word
   * - ``flush``
     - 1
     - the store's last beat is through, so the word is written as it is
   * - ``age``
     - log2(STAGE)
     - order of allocation, for the write choice

The pass register gives each bank two half-word deliveries in place of one
word: ``bank_en``, ``bank_row`` and ``bank_index`` per half, where slots 0 to
3 belong to half 0 and slots 4 to 7 to half 1. The crossbar is unchanged, as
its selects are already per byte slot, and ``wr_bytes`` still tells which
slots carry a byte. D2 finds the lowest waiting row of each bank and half
instead of each bank, so its waiting-row ORs are kept per half.

Every cycle each bank column does the following, in the stage of today's
bank write register.

1. Each enabled half compares ``(index, row)`` with every valid entry. On a
   hit its bytes are loaded into that entry and their ``bytes`` bits set. On
   a miss it takes the lowest free entry, and two halves with the same tag
   take the same one.
2. The SRAM write is chosen: the oldest entry whose ``bytes`` are all set,
   else the oldest entry with ``flush`` set, else, when every entry is taken,
   the oldest entry. The word goes to the bank write register with ``bytes``
   as its byte mask, and the entry is freed. A word that arrives whole and
   finds the write free passes straight through.
3. When the sequencer sends the flush of a store index (with the last pass
   of that store's last beat), every entry of the index sets ``flush``. When
   the drain sends the drop of an index (in the cycle it records the store's
   fault), every entry of the index is freed without a write.

The third choice of step 2 writes a partial word with its byte mask when the
staging is full of partial words. Without it a bank could lock up, because
the bytes that would complete its entries may need an entry themselves. The
full register streams of all 120 cases take it 48,995 times with three
entries, 79 times with four and never with six. A later write of the rest of the word is harmless because
the SRAM masks bytes.

The sequencer's grant must leave room. A bank and half is granted only when
its word hits an entry, a free entry is left, or the bank writes an entry in
the same cycle. In the RTL this becomes a credit count per bank in D2, which
spends a credit on every delivery that opens a word and gets one back for
every entry the bank frees. D2 must therefore know which deliveries open a
word, which the lane decode would have to give per lane, as it gives the word
and row today. That is not worked out yet. Note that the credits return
across the two stages between D2 and the bank column, while the model's
grant sees the bank's state in the same cycle, so the RTL may need more
entries for the same rates.

Finished lines need care. A line may be read only when all eight of its words
are in the SRAM, and with staging a finished word can wait behind older full
entries of its bank. The finished count therefore waits in the sequencer
until every bank column reports that it holds no full entry older than the
pass that sent the count. Words that bypass the staging keep the line's
bound of t+8, but a backed-up bank adds its wait to the line.

A store's rows return to the ring only once its flush has been sent, its
drop has been sent if it faulted, and no bank column holds an entry of its
index. Each bank column raises one bit per store index while it holds such an
entry, and these bits are ORed along the bank band to the drain. The store
table index is reused only after the store completes, which is after its
rows retire, so an old tag never matches a new store's word.

The flush as specified holds the first word of an unaligned store until the
store's last beat, so the store's first line can't be read before then, and
the bound of t+8 is lost for that line. To avoid this, the entry of a store's
first or last word can be allocated with the bytes outside the store
(below ``F0`` or above ``F1``) already set, and the bytes of inactive
elements can be delivered like active ones, since their byte enables are
clear at the port. Every word of a store then fills, and the flush only
catches what a fault or a short walk leaves. The model keeps the flush as
specified, so its entry counts include these held words.

Protocol models
---------------

Two Murphi models in ``model/murphi`` check the credit and fault protocol and
the drain pipeline. They are built and run by ``make -C model/murphi model``,
which translates each model with Rumur, compiles the verifier with ``cc -O2
-mcx16`` and fails when a tool is missing, a property fails, a cover point is
never reached or the verifier does not report a result.

The message model (``ssi_messages.m``) treats the block and the store queue as
two processes joined by message channels. The block picks lines with credits,
drops empty lines with a refund, sends the rest and keeps them in its sent-line
queue. The store queue takes lines, returns faults and returns credits in send
order. A fault may come alone or together with a credit, and the block takes
it after an arbitrary delay. When it does, it records the oldest fault,
squashes the younger lines of that store still in the drain and stops picking
the store. The store queue writes a line to memory only when no line at or
before it in its store has faulted, and otherwise drops it in its place.
Stores start and complete in a ring, so the model also covers a fault while
the next store drains.

The drain model (``ssi_drain.m``) fires one rule per clock cycle and follows
the registers of the line drain and the store-queue port. The inputs of a
cycle are a store start, a finished count from the sequencer, whether the
picked line is empty, ``ln_credit`` and ``flt_valid``. A start is registered.
In the next cycle it writes its store table entry and the start fields of its
drain entry, and one cycle later the init fields, after which the cursor can
load it. The cursor loads stores in index order and picks from its own store
while the count is above zero, using the finished count of the same cycle. It
is done when its last line is picked, when the lookup result names its store,
or at once for a store with no lines. A store starts only when the store table
has a free entry and the count of stores started and not yet done
(``draining``) is below the number of drain entries. After the pick come the
four stages of this plan (read address, SRAM output, line word, line output).
A line enters the sent-line queue as it is loaded into the line output
register. The store queue can return its credit
from the cycle of its ``ln_valid`` on and its fault from the next cycle on.
The count's next value is the count plus the refunds plus a credit taken from
the queue, minus the pick. The head store completes in the cycle in which its
last awaited credit is released, with the lookup result of that cycle in its
fault.

The store queue of the drain model may also raise ``ln_credit`` for no line
(an extra credit). We allow it only where it will find the sent-line queue
empty, because a credit that meets a waiting line is taken as that line's own
and cannot be told apart from it. An extra credit can still come while lines
are in the drain stages or beside a pick, where a check against the count
alone would take it.

Sizes and results
~~~~~~~~~~~~~~~~~

Both models have a store table of two entries, three lines per store and two
credits, so the sent-line queue holds two lines. The drain model has a drain
table of one entry, which every store uses. A store can therefore start as
soon as the store before it is drained, and its start rewrites the entry while
that store still frees its rows or waits for credits. In the drain model a
store has zero to three lines and takes one or two rows of a ring of three, so
a new store often waits for rows. The figures are from one run of
``make -C model/murphi model`` with four threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
   * - ``ssi_messages``
     - 86,816
     - 299,822
     - 2 s
   * - ``ssi_drain``
     - 345,340
     - 1,972,792
     - 256 s

Most of the drain model's time goes into the liveness pass.

The drain model's cover points show that the cases the drain table and the
credit rule must handle are reached. Hits count rule firings in the same run.

.. list-table::
   :header-rows: 1

   * - cover point
     - hits
   * - store with no lines drained
     - 19,256
   * - fault stops a store's picks
     - 53,632
   * - extra credit with lines in the drain stages
     - 96,280
   * - extra credit beside a pick
     - 90,616
   * - completion with the fault of its lookup result
     - 284,080
   * - drain entry restarted while the store before it drains its rows
     - 53,396
   * - drain entry restarted while the store before it awaits credits
     - 38,924

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - property
     - model
   * - ownership
     - the count stays within 0 to ``CREDITS``, and the count, the lines in
       the drain and the lines awaiting credits always add up to ``CREDITS``.
       The lines awaiting credits are those in the store queue, on their way
       to it and with their credits on the way back
     - both
   * - unexpected messages
     - no fault names a line that is not awaiting its credit, no line arrives
       at a full store queue or finds the sent-line queue full. In the message
       model no credit arrives with the sent-line queue empty
     - both
   * - extra credits
     - a credit is ignored exactly when it is an extra one, which sets
       ``ERROR.credit`` and leaves the count and the queue as they were, and
       at most ``CREDITS`` lines await credits
     - drain
   * - drain table
     - the cursor loads a store only from a drain entry whose start and init
       fields that store wrote, every pick reads the mask of its own store's
       entry, and every offered line was built from its own store's entry
     - drain
   * - order
     - lines of a store are offered in ascending order and at most once, and
       no line overtakes an older store
     - both
   * - squash
     - no line of a faulted store is offered from the third cycle after
       ``flt_valid`` (drain model), or after the block took the fault
       (message model)
     - both
   * - memory
     - memory receives every non-empty line below the oldest fault, in order,
       and nothing at or above it
     - messages
   * - completion
     - stores complete in order, once, after every credit, with the oldest
       fault the store queue returned
     - both
   * - rows
     - rows are freed once and in store order, no line is read from rows freed
       in an earlier cycle, no finished count comes for a store whose rows are
       freed, and a store completes only with its rows freed
     - drain
   * - progress
     - Rumur's deadlock check, and every state can reach an idle block with
       all credits home, also with stores of no lines and with faults that
       stop a store's picks
     - both

Each property was shown to fail by breaking one rule in a copy of a model.
Every break below made the verifier report an error, and the models were
then run again unchanged.

.. list-table::
   :header-rows: 1

   * - model
     - rule broken
     - reported error
   * - messages
     - no squash of lines in the drain at a fault
     - younger line of a faulted store sent after the squash
   * - messages
     - faulted store still picked
     - younger line of a faulted store sent after the squash
   * - messages
     - credit taken before a fault of the same step
     - fault for a line not awaiting its credit
   * - messages
     - a fault on a younger line replaces the record
     - completion names the wrong line
   * - messages
     - completion without waiting for credits
     - completion before every credit
   * - messages
     - squashed lines not refunded
     - ownership invariant
   * - messages
     - store queue writes the faulting line
     - line at or after the fault written
   * - messages
     - youngest store picked first
     - line overtook an older store
   * - drain
     - count taken when the line is offered, not at the pick
     - ownership invariant
   * - drain
     - no squash into the line output register
     - line offered three cycles after the fault
   * - drain
     - the lookup result does not stop the cursor
     - line offered three cycles after the fault
   * - drain
     - empty lines not refunded
     - ownership invariant
   * - drain
     - a fault on a younger line replaces the record
     - completion names the wrong line
   * - drain
     - completion not held while a fault is in its lookup
     - completion fault flag wrong
   * - drain
     - rows freed before the store is drained
     - SRAM read of freed rows
   * - drain
     - rows freed before the last finished count
     - SRAM write to freed rows
   * - drain
     - freed flag not kept
     - row ring invariant
   * - drain
     - a faulted store never completes, with extra credits turned off so
       that the stuck block repeats its state
     - deadlock
   * - drain
     - start not gated by ``draining``
     - mask read from a drain entry restarted by a younger store
   * - drain
     - ``draining`` lowered at the cursor load, not when the cursor is done
     - mask read from a drain entry restarted by a younger store
   * - drain
     - cursor loads without waiting for the init fields
     - read of the entry's undefined init owner after reset
   * - drain
     - credit judged by the count, as ``count + refunds - pick < CREDITS``
     - ``ERROR.credit`` not set by exactly the extra credits

Counterexample
~~~~~~~~~~~~~~

The drain model shows why a completion must wait for a fault's lookup. A store
has one line, and the store queue returns its fault and its credit in the same
cycle ``c``. The credit pops the sent-line queue at the end of ``c + 1``, so
the store could complete in ``c + 1``, while the lookup result of the fault
reaches the store table only at the end of ``c + 2``. Such a completion
reports ``cmp_fault = 0``. No store therefore completes in a cycle in which a
fault waits for its lookup, and a store that completes in the cycle of a
lookup result takes that result into its fault. The store of the example
completes in ``c + 2`` and raises ``cmp_valid`` in ``c + 3``, as the interface
document gives.

Rules the models assume
~~~~~~~~~~~~~~~~~~~~~~~

The interface document and this plan leave the following open, and the models
take them as rules.

* A fault returned in cycle ``f`` is looked up in the sent-line queue in
  ``f + 1``. A credit returned in the same cycle pops the queue only at the
  end of ``f + 1``, so the lookup still finds the line.
* In ``f + 2`` the lookup result is written to the store table and squashes
  every line of that store in the read, window and word stages. It also stops
  the cursor when the cursor is on that store, so no line of the store is
  picked from ``f + 2`` on. The squash and the empty-line drop of one line
  refund one credit.
* No store completes in a cycle in which a fault waits for its lookup. A store
  whose fault comes with its last credit in cycle ``c`` completes in
  ``c + 2``.
* A credit returned in cycle ``c`` is added to the count at the end of
  ``c + 1``, when the sent-line queue holds a line, and can be used by a pick
  in ``c + 2``.
* The store queue returns a fault for a line from the cycle after that line's
  ``ln_valid`` on.
* After a fault on line ``n`` of store ``s``, the store queue drops every line
  of ``s`` younger than ``n``, those it already holds as well as those
  offered in the three cycles from ``flt_valid``, and returns their credits in
  their places.
* A fault on a line that the store queue drops is legal, because the line
  still awaits its credit. The block ignores it as a younger fault.
* All beats of a store count as decoded for the row free once the finished
  count with ``fin_last`` has arrived.
* A store with no lines takes no rows. Rows are freed no later than the
  completion, and the store table entry is released at the completion.

Limits
~~~~~~

The models have two stores, two credits and three lines, so refunds of three
lines in one cycle and a full queue of eight are not reached. With one drain
entry the drain model never holds two started stores that are not yet drained,
so a cursor that loads the next store in the cycle its store is done is not
covered. ``CTRL.pause``, reset, the register port, stores with a descriptor
error, the bank writes, the mask writes and the line data are left out, and
the line number stands for ``ln_elem``. The mask writes of a store whose picks
a fault stopped can still come after its drain entry is released. They land in
the entry of the store started after it, and are overwritten by that store's
own writes, which come later in beat order. Faults are matched by store and
line number, so two lines of one store that alias in ``ln_addr[5:0]`` are not
covered. In the message model the delay from a fault to its squash is
unbounded, which covers the three-cycle window, and every store has three
lines. The bound of ``c + 2`` for a completion is not checked as a property.
An extra credit that meets a waiting line is not covered, since the block
takes it as that line's credit. Freeing rows with the last line still in the
read address register did not fail the drain model, because a line is checked
only against rows freed in an earlier cycle. The read-stage condition is kept
as the plan states it.
