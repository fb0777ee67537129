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
``rb_ready`` and ``desc_ready`` are ANDed with ``rst_n`` on their way to the
pins, which leaves 937.5 - 469 - 375 - 28 = 65 ps for the gate and its wires on
``rb_ready`` and 20 ps on ``desc_ready``, so the gates sit beside the control
pins. ``reg_ack`` can't be gated the same way, since ``rst_n`` at 469 ps plus
``reg_ack`` at 515 ps exceeds the period. The register port ANDs ``reg_req``
with ``rst_n`` instead, so no request is taken in reset. The minimum reset is two cycles: one to load the reset
register and one for the control registers to take it. Every clock gate's
enable is forced on while the registered reset is asserted.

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

The narrowest cut is vertical, through the crossbar band at the centre, where
every east-west signal crosses. The band's 108 um give 2,250 M4 tracks
(0.048 um) and 1,687 M6 tracks (0.064 um). The M5 and M6 straps and the
router's adjustment leave roughly 2,900 of these.

.. list-table::
   :header-rows: 1

   * - signals crossing the centre cut
     - tracks
   * - lane bytes to the far bank columns
     - 512
   * - pass register: per lane the far banks' hits and the one-hot byte
       slot
     - 1,024
   * - eight line-word buses from the banks to their lanes
     - 512
   * - bank rows, enables, read rows and drain control
     - about 250
   * - total
     - about 2,300, 79% of the tracks left

The one-hot pass register costs about 450 tracks more than encoded bank and
slot codes would, and buys four levels of crossbar logic in place of eight. The
read return may also run on M6 over the SRAMs, whose M5 to M7 are free.
The global-route congestion map of each placement run checks this budget.
The centre cut is not where the block is short, though. In runs ``place-3``
and ``route-1`` the overflow sits over and under the innermost bank pair of
each half, where the read data of eight banks turn toward the control column
beside the crossbar inputs, and the detailed route of ``route-1`` could not
finish there. The budget of that cut (bank band and the rows below it, about
40 um high) is the next thing to size, with the read return on M6 over the
SRAMs. Two placement answers were tried in run ``route-4`` and failed. Moving
the line word select 40 um down into the control column raised the global
route overflow from 3,344 to 64,494 edges, because the crossbar band under the
banks is as full, and reserving less routing capacity over the SRAMs raised it
to 4,155. The read return therefore needs fewer wires across that cut, not
another place for its logic.

Clocking
--------

There is one clock, ``clk``, at 937.5 ps in mode ``func`` and 5 ns in mode
``shift``. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF,
each with 5% on-chip variation and 10% more on the SRAM, whose view is typical
only. Every figure that rests on the SRAM view is an estimate. The 32 SRAM clock
pins (25 fF each) are sinks of the register tree, each SRAM on a leaf buffer
of its own in its channel, so that its arrival matches its own write and read
address registers. ``flow/cts_pre.tcl`` takes the SRAM clock pins off the
clock net before the tree build, and ``flow/post_cts.tcl`` hangs each SRAM on
a buffer beside its clock pins, which sit 25.6 um up the channel. The buffer
takes its input from the free tree (no clock gate above it) at the leaf buffer
nearest to it, or one or two levels above that leaf where the driver is within
40 um. The level and the buffer size are chosen to bring the SRAM 25 ps
ahead of the earlier of its read and write address registers, within 60 ps of
clock slew at SS. The earlier one is the read address register, which is free,
while the write registers sit behind the bank's write gate and came 50 to
180 ps later on route-5's tree. With the placement regions on, both sit in
the bank column just below the mouth.

One buffer a pair (about 109 fF with the channel wire) gave 73 to 92 ps of
slew at SS even as BUFx24, and one buffer an SRAM at the foot of the channel
still gave 108 to 115 ps on route-5's tree, because the channel wire up to the
pins is resistive. With the pair buffer at their mean, route-5's SRAMs came
17 to 113 ps after their read address registers.

Clock gates are ICG cells behind ``ssi_clock_gate`` with the test enable on ``scan_en``,
and they gate only datapath registers without reset. A gate that clocks a thousand registers
needs a subtree of four or five levels, and the tree builder then clocks the gate that much earlier
than the registers that drive its enable (about 270 ps in run ``route-1``,
where the sequencer's gate enables missed by up to 381 ps). After global
placement ``flow/clock_gates.tcl`` therefore splits each gate into copies of
at most 32 registers by halving the group along its longer side, and places
each copy at the centre of its group. The 35 gates of the RTL become 428
cells sharing the enable and test enable of the gate in the RTL. The tree
builder would still treat every gate as a sink with insertion delay and clock
it on a short tree of its own, so the tree is built without insertion delay
and the gates are ordinary sinks of the one tree. The registers behind a gate
then come about 100 ps after the free ones, and 224 ps later on route-5's
worst hold path. That leaves hold misses on the scan inputs between free and gated
registers and on data paths from free into gated registers, so the chains are
stitched to avoid the first (see Scan) and the hold repair after the tree
takes the rest. The enables of the sequencer's gates still miss setup by up to
196 ps in run ``route-2``, since they follow most of a cycle of logic and then
fan out to the copies. Taking those enables one stage earlier in the RTL is the
fix that remains. Two forms were tried after route-2 and not kept. Registering
the last-pass flag a cycle ahead copied the 64-lane ORs of D2 into the decode
(14,000 more cells), and detailed placement failed (run ``place-4``). Holding
the waiting rows of each bank in flops moved those ORs into the decode
instead, but the enables still missed by 377 ps at placement, half of it in
the fan-out to the gate copies across the die, and the global route
overflowed on 44,486 edges against 3,487 (run ``route-3``). The enables must
leave a flop directly, at less wiring than a second set of lane ORs.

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
the limit, and a 25th chain is needed once the count passes 14,400. ``flow/scan_stitch.tcl`` stitches them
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
   * - ``tests/test_model.py`` (``make model-check``)
     - the reference model against a separate byte-by-byte model, and the
       committed vectors against the model
     - out-of-date vectors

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

Pass register, sequencer to crossbar: per lane ``lane_data`` (8), ``lane_hit``
(NB) and ``lane_slot`` (8), and per bank ``bank_en`` and ``bank_row`` (6).
``lane_hit`` is the lane's bank as a one-hot, and is zero when the lane is not
granted in the pass. ``lane_slot`` is the byte slot as a one-hot, and each
crossbar select is the AND of two register bits. Both are loaded only while D2
holds a beat and otherwise keep their value, which is harmless because every
``bank_en`` is then low.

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
kept unless another is strictly better. Every figure in this section is printed
by ``python3 model/ssi_model.py banks``.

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

Other write mechanisms
~~~~~~~~~~~~~~~~~~~~~~

We also estimated three mechanisms that the schedule leaves out, at 16 banks.
Each is given its own best ``d`` and ``c0``, and its rate is taken over a
stream of copies of the same store, so that a queue or an overlap can carry
work from one store into the next.

* Combining (a) writes each word once, in the pass of the beat that brings its
  last byte, and holds the partial words until then.
* Bank queues (b) give each bank two entries that the SRAM drains at one word a
  cycle.
* Overlap (c) lets the next beat's first words use the banks that the current
  beat leaves idle in its last pass.

A bank queue fed by a single crossbar slot per bank changes no rate at all,
because the bank still takes one word a cycle. The figures for (b) therefore
assume two words into a bank per cycle, which needs a second crossbar slot.
Costs count one cell per flop or mux bit and take the crossbar at about 44k
cells. Combining needs up to four open words per bank (E = 1 with nf of 6 to 8,
and E = 2 with nf of 7 and 8).

==========  ================  ===========  =================================================================
mechanism   cases met of 120  added cells  assumption
==========  ================  ===========  =================================================================
none        49                0
a           106               9.6k         4 staging words per bank, each 78 flops and 72 merge mux bits
b           56                49k          2 entries of 78 flops per bank, input muxes, second crossbar slot
c           65                46k          second beat and lane decode register, 128-input byte slots
a and c     120               55k          a plus c
a, b and c  120               104k         a plus b plus c
==========  ================  ===========  =================================================================

Combining and overlap together meet every case, at roughly the cell count
estimated for the whole block. No mechanism alone meets every 32-bit case.
Combining alone leaves E = 4 with nf = 3, 5 and 7 at 0.75 to 0.93. Queues alone
leave E = 4 with nf = 4 at base 4 (0.94) and nf = 7 (0.82). Overlap alone
leaves the same two at 0.94 and 0.85.

Protocol models
---------------

Two Murphi models in ``model/murphi`` check the credit and fault protocol and
the drain pipeline. They are built and run by ``make -C model/murphi model``,
which translates each model with Rumur, compiles the verifier with ``cc -O2
-mcx16`` and fails when a tool is missing, a property fails or the verifier
does not report a result.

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

The drain model (``ssi_drain.m``) fires one rule per clock cycle. The inputs
of a cycle are a store start, a finished count from the sequencer, whether the
picked line is empty, ``ln_credit`` and ``flt_valid``. The registers are those
of the plan: the credit count, the registered credit, the registered fault,
the lookup result, the four stages after the pick (read address, SRAM output,
line word, line output), the sent-line queue and the store table with its row
ring. The pick uses the finished count of the same cycle and needs a count
above zero, and the next count is the count plus the registered credit, minus
the pick, plus the refunds.

Sizes and results
~~~~~~~~~~~~~~~~~

Both models have a store table of two entries, three lines per store and two
credits, so the sent-line queue holds two lines. In the drain model a store
has zero to three lines and takes one or two rows of a ring of three, so a
new store often waits for rows. The figures are from one run of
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
     - 335,028
     - 1,520,436
     - 130 s

Most of the drain model's time goes into the liveness pass.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - property
     - model
   * - ownership
     - the count stays within 0 to ``CREDITS``, and the count, the lines in
       the drain, the lines in the store queue and the credits on their way
       back always add up to ``CREDITS``
     - both
   * - unexpected messages
     - no credit arrives with the sent-line queue empty, no fault names a line
       that is not awaiting its credit, no line arrives at a full store queue
     - both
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
       all credits home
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
     - faulted store still picked
     - line offered three cycles after the fault
   * - drain
     - squashed or empty lines not refunded
     - ownership invariant
   * - drain
     - a fault on a younger line replaces the record
     - completion names the wrong line
   * - drain
     - completion not held for a pending lookup result
     - completion fault flag wrong
   * - drain
     - rows freed before the last line is picked
     - SRAM read of freed rows
   * - drain
     - rows freed before the last finished count
     - SRAM write to freed rows
   * - drain
     - freed flag not kept
     - row ring invariant
   * - drain
     - youngest store picked first
     - line overtook an older store
   * - drain
     - a faulted store never completes
     - deadlock

Counterexample
~~~~~~~~~~~~~~

With the rules of this plan as written, the drain model found one error. A
store has one line, and the store queue returns its fault and its credit in
the same cycle ``c``. The credit pops the sent-line queue at the end of
``c + 1``, so the store can complete in ``c + 2``. The lookup result of the
fault is only written to the store table at the end of ``c + 2``, so the
completion reported ``cmp_fault = 0``. The fix is that a store does not
complete while the lookup result names it. Such a store completes in
``c + 3``, which still meets the bound of the interface document.

Rules the models assume
~~~~~~~~~~~~~~~~~~~~~~~

The interface document and this plan leave the following open, and the models
take them as rules.

* A fault returned in cycle ``f`` is looked up in the sent-line queue in
  ``f + 1``. A credit returned in the same cycle pops the queue only at the
  end of ``f + 1``, so the lookup still finds the line.
* In ``f + 2`` the lookup result is written to the store table and squashes
  every younger line of that store that enters a drain stage at the end of
  ``f + 2``, including the line picked in ``f + 2``. Picks of the store stop
  from ``f + 3`` on. The squash and the empty-line drop of one line refund one
  credit.
* A store does not complete in a cycle where the lookup result of a fault on
  it is pending. A store whose fault comes with its last credit in cycle ``c``
  completes in ``c + 3`` at the earliest.
* A credit returned in cycle ``c`` is added to the count at the end of
  ``c + 1`` and can be used by a pick in ``c + 2``.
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

The models have two stores, two credits and three lines, so the four-line
refund and a full queue of eight are not reached. ``CTRL.pause``, reset, the
register port, the bank writes and the line data are left out, and the line
number stands for ``ln_elem``. Faults are matched by store and line number,
so two lines of one store that alias in ``ln_addr[5:0]`` are not covered. In
the message model the delay from a fault to its squash is unbounded, which
covers the three-cycle window, and every store has three lines. The bound
of ``c + 2`` for a completion is not checked as a property. Freeing rows with
the last line still in the read address register did not fail the drain
model, because a line is checked only against rows freed in an earlier cycle.
The read-stage condition is kept as the plan states it.
