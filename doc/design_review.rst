Caracas-SSI design review
=========================

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it. A second round of cases was taken later.
Each row gives the failing case, its severity, what the design does about it
and the test or run that covers it. Run names are the testbench's plusargs
(``test=faults`` and so on), ``make model`` runs the Murphi models, and
``model`` commands are those of the reference model.

Limits, errors and resets
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - With nf = 8 and E = 8 a fault for line 2 returns while lines 3 and 4
       are already offered and lines 5 to 8 sit in drain registers. Without a
       squash of those registers younger data of a faulted store reaches
       memory, and a fault that follows its line's credit can arrive after
       the completion.
     - high
     - The registered fault is looked up in the sent-line queue and, in the
       next cycle, clears every younger line of that store in the drain
       stages and never picks its unpicked lines, refunding credits taken at
       the pick. From the third cycle after ``flt_valid`` no younger line is
       offered, and the store queue drops those offered before. A fault comes
       no later than its line's credit.
     - ``make model`` (both models), ``test=faults``
   * - L2
     - Rows freed only when every word was read leak for a faulted store, a
       short store and an all-masked line, and the ring deadlocks after about
       52 rows.
     - high
     - Rows are allocated per store and freed in store order once all its
       beats are decoded and every line has been read, dropped or squashed.
       Nothing waits on a word that is never read.
     - ``make model`` (drain model, each row freed once, no deadlock),
       ``model ring``, ``test=ring``
   * - L3
     - One credit free and four finished lines: four picks in a row all see
       the credit when the count is kept at the port.
     - high
     - The count lives at the pick: count plus registered ``ln_credit``, minus
       the pick, plus refunds, within 0 to 8.
     - ``make model`` (drain model), ``test=credits``
   * - L4
     - A reset register behind a gate that is off during reset keeps its
       value. A registered ready can still be high in the first reset cycle.
       A mid-traffic reset sets credits to 8 while lines are still in the
       store queue.
     - medium
     - Only datapath registers without reset sit behind gates, and every
       gate's enable is forced on during reset. The ready and acknowledge
       registers (``rb_ready``, ``desc_ready``, ``reg_ack``) clear straight
       from ``rst_n`` at the end of the first reset cycle. A transfer at that
       edge is taken by logic that is still running and cleared by the
       registered reset one edge later (Caracas-SSI interface, section
       Reset). The block and the store queue are reset together. The minimum
       reset (two cycles) follows from the registered reset.
     - ``test=reset`` (transfers on every interface at the first reset edge),
       the four-state reset simulation
   * - L5
     - With nf = 8 and E = 8 one beat finishes eight lines, and one line port
       can't offer all of them by t+8.
     - medium
     - The interface states both bounds: t+8 for a line not held by a credit,
       a bank conflict or an older line, and t+8+(k-1) for the k-th line
       finished by one beat. The README lists the literal reading as
       unreachable. ``line_latency_max`` and ``line_wait_max`` report both.
     - ``test=workload`` (FIGURE lines), ``test=banks``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - At the centre cut of the crossbar band about 2,480 horizontal tracks
       were needed against about 1,160 after the routing adjustment.
     - high
     - The read selection is eight line-word buses, the read return may run on
       M6 over the SRAMs, and the plan gives a track budget per band from
       which the band heights are sized.
     - the plan's track budget, global-route congestion of the placement runs
   * - B2
     - The crossbar alone is about 44,000 cells, so the first 6,500 um2 of
       standard cells was too small.
     - medium
     - The outline comes from the first synthesis at 46% utilization, and the
       planned size is corrected with the measured count.
     - runs/ synthesis records
   * - B3
     - About 2,700 control flops don't fit under the control pin segment.
     - medium
     - A control column in the centre, from the control pins to the north
       edge, between the two halves of the banks.
     - floorplan script, placed density map
   * - B4
     - The 32 SRAM clock pins left off the register tree made a leaf 88 ps
       late with a 237 ps slew.
     - high
     - The SRAM clock pins are tree sinks from the first clock-tree run and
       their arrival is measured against their registers.
     - clock-tree report (from the first routed run)

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - RGB floats (E = 4, nf = 3) touch 16 words in a span of 23, so with any
       map three banks take two words and the beat takes two cycles.
     - high
     - Not fixed in this design. The model's search sets the skew table, and
       write combining and bank queues are evaluated with their cost in the
       plan. The cases still missed are listed with their rates.
     - ``model banks``, ``test=workload`` (``throughput_pct``)
   * - O2
     - Beats wider than the banks (8- and 16-bit elements with several
       fields) written in whole cycles reach 0.50 where the rule asks 0.67.
     - high
     - Not fixed in this design (no overlap of beats). Listed misses with
       their rates.
     - ``model banks``, ``test=workload``
   * - O3
     - One-beat stores held their sequencer slot until the mask merge and ran
       at 50%.
     - medium
     - A descriptor leaves the sequencer when its last beat is decoded.
       Counts and completion state live in the sixteen-entry store table and
       the masks in the eight-entry drain table (Caracas-SSI plan, section
       Line drain).
     - ``test=workload`` (one-beat and two-beat stores)
   * - O4
     - At 14 or 15 banks every 32-bit beat with nf of 2 or more touches more
       words than there are banks.
     - medium
     - NUM_BANKS is chosen as the plan says, from the model's table and the
       synthesis counts.
     - ``model banks``, runs/ synthesis records
   * - O5
     - A one-line store never reads half of its row, so a row freed on every
       word read never frees.
     - medium
     - As L2, rows are freed per store.
     - as L2

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 16 banks, credits withheld, rows 1 to 63 hold undrained lines. A store
       with E = 8, nf = 8, vl = 1 gets one row, but its beats carry elements
       2 to 7, whose bytes would land in rows 1 to 3 and overwrite the oldest
       store's waiting data.
     - high
     - Already excluded: only bytes of active elements (``vstart <= e < vl``
       and the mask) are written, so no write leaves the store's own rows.
     - ``test=review`` (exact wrap, vl = 1 store in the row before the
       oldest undrained store; fails on an RTL copy that writes beyond vl)
   * - R2
     - Line 2's fault comes back first, then line 0 faults. Keeping the first
       fault completes with ``cmp_elem = 2`` and element 0 is never stored.
     - high
     - The recorded fault is the one on the oldest line, by distance from the
       store's first line, and a later fault on an older line replaces it.
     - ``test=faults`` and ``test=review`` (two faults in either order, one
       cycle apart), ``make model``
   * - R3
     - Line A of store 0 waits in the store queue while B and C of store 1
       follow. B faults, C is dropped and its credit returned at once. A bare
       credit pulse is then taken as A's, store 0 completes, and A's later
       fault is lost.
     - high
     - The interface requires credits in the order lines were sent, with
       dropped lines keeping their place, and the sent-line queue assigns
       each credit to the oldest sent line.
     - ``make model`` (message model), ``test=faults``, ``test=review``
       (empty middle lines under low credits)
   * - R4
     - The plan ANDs ``reg_ack`` with ``rst_n``. With ``rst_n`` arriving at
       469 ps and ``reg_ack`` due 515 ps before the edge, that path needs
       984 ps in a 937.5 ps cycle.
     - medium
     - ``reg_ack`` comes straight from a register that clears from ``rst_n``
       at the end of the first reset cycle, and ``reg_req`` is not gated. A
       request in that cycle is taken, its write may act for one cycle, and
       the registered reset clears it one edge later, so it is never
       acknowledged. An acknowledge in the first reset cycle answers a
       request made before it.
     - ``test=reset`` (a write to ``CTRL`` at the first reset edge), slack of
       the port paths
   * - R5
     - The plan ANDs ``desc_ready`` with ``rst_n``. The locked budgets leave
       937.5 - 469 - 420 - 28 = 20.5 ps for the input buffer, the gate and
       the output buffer, and run ``place-3`` measures 77 ps for them in
       SLVT.
     - medium
     - No gate. ``desc_ready`` and ``rb_ready`` come from registers that
       clear from ``rst_n`` at the end of the first reset cycle, so nothing
       runs from ``rst_n`` to a pin (Caracas-SSI plan, section Reset). A
       descriptor taken at that edge is cleared by the registered reset one
       edge later.
     - ``test=reset`` (a descriptor and a beat at the first reset edge), slack
       of the ``rst_n`` and ready port paths
   * - R6
     - ``ln_valid`` and ``cmp_valid`` come from registers cleared by the
       registered reset, so they can still be high in the first two cycles of
       a reset. Gating them with ``rst_n`` needs 939 ps.
     - low
     - The interface states that they are low from the third reset cycle and
       from cycle R, and the store queue ignores them while it is in reset
       too.
     - ``test=reset``, the four-state reset simulation

Revision after the first full pass
----------------------------------

The revision (crossbar by bank column, read return per line word, gate enables
from registers, reset readies from registers, write combining and the wire
budget) was reviewed against the requirements in the same way. The review found
the read return from the farthest bank (about 700 of 937.5 ps), the centre cut,
the channel mouths and the reset arithmetic sound, and four faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - at about 152,000 cells, combining and the hold buffers at the mouth
       registers already reach the old size check, and combining still
       leaves 14 cases below the throughput rule
     - high
     - mechanisms chosen by rate first, then cells and wires; planned size
       corrected to 125,000 cells; the model rates each mechanism
     - ``model mechanisms`` (plan, Throughput and bank map) and
       ``test=workload`` (85.3 on the revised RTL, which has no mechanism
       yet)
   * - C2
     - E = 4, nf = 7 with a fault on line 0 after three beats leaves 16
       staged half-words that nothing writes or frees, and E = 4, nf = 2,
       vl = 16 at a base of 4 mod 64 leaves word 16 never written
     - high
     - staging entries carry their store, entries no later beat completes
       are written with their byte mask when the store's last beat is
       decoded, a fault drops them, and a row retires after both
     - ``test=unaligned`` (every E and nf, starts and ends anywhere in a
       word, short vl, faults before an unaligned end) and ``test=ring``
       (faults while later beats are still written, then two wraps of the
       ring). The revised RTL has no staging yet, so they show the cases
       legal and checked, not that staging works.
   * - C3
     - 16 chains of 600 hold 9,600 flops against 14,220
     - medium
     - the chain count follows the flop count (24 as built)
     - the scan shift simulation and the chain count of
       ``make check-floorplan``; no run of either on the revised RTL yet
   * - C4
     - one clock leaf per bank pair is about 109 fF, 73 to 92 ps of slew at
       SS against 60 ps
     - medium
     - a leaf buffer of its own for each register file beside its clock
       pins, balanced to its address registers (``flow/post_cts.tcl``)
     - the ``clocks`` check and the clock-path slew on the final layout;
       no final layout of the revised RTL yet

Store table and beat admission
------------------------------

The store table, the drain table, the beat admission by ``rb_ready``, the
credit rule and the timing of ``scan_en`` in ``shift`` were reviewed in the
same way once the plan and the interface gave them, by working cases through
those two documents alone.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A drain entry released only at a store's last pick is never released
       for a store with no lines or one whose picks a fault stops, so eight
       ``vl = 0`` stores in a row would block every later start.
     - high
     - The entry is released when the cursor leaves the store: at its last
       pick, when a fault stops its picks, or at once with no lines. The
       plan said only the first.
     - ``make model`` (drain model), ``test=review``, ``test=faults``
   * - T2
     - The drain entry is fixed by the index, so counting undrained stores is
       safe only if stores drain in index order. Releasing a store with no
       lines at its start would let store 8 overwrite the entry of a long
       store 0 before its first pick.
     - high
     - The cursor takes every store in index order, stores with no lines
       included, so the count is exact. The plan now says so.
     - ``make model`` (drain model, no read of a restarted entry),
       ``test=workload`` (long store, then one-beat stores)
   * - T3
     - An entry released at the pick while the window, byte enable and word
       stages still read it gives a long store's last line the fields of the
       store that reuses the entry.
     - high
     - The pick copies every field that later stages use into their
       registers, and only the cursor's load and the mask read at the pick
       use the drain table. The plan now says so.
     - ``make model`` (drain model), ``test=workload``
   * - T4
     - A beat is taken against a store past preparation, before its start.
       With fifteen ``vl = 0`` stores waiting behind a credit held for 28
       cycles, a one-beat store's line leaves at ``t + 31``.
     - medium
     - The table fills only while older stores wait for credits, so this is
       backpressure from the store queue. The interface states that the
       bound needs a free store table entry.
     - not tested
   * - T5
     - The plan's residence of a one-beat store in the tables (eleven and
       five cycles) is low by one or two cycles.
     - medium
     - The plan gives the residence measured in the bench.
     - ``test=workload`` (one-beat streams)
   * - T6
     - The drain model keeps a two-entry table released at completion and
       misses the drain table, its early release and the stores that leave
       it without a last pick.
     - medium
     - The drain model has a one-entry drain table beside its two-entry
       store table.
     - ``make model`` (drain model)
   * - T7
     - The plan did not define the count of expected beats, and a store with
       no beats seemed to keep its start entry.
     - low
     - The plan gives the count (``nf * (beat_last - beat_first + 1)``, zero
       without beats) and the walk's cycle without a beat that frees the
       entry.
     - ``test=workload``, ``test=review``
   * - T8
     - The interface's reset section still took beats from ``R+2``, and the
       rate of one-beat stores did not state that it needs descriptors four
       cycles ahead.
     - low
     - Both are stated.
     - ``test=reset``, ``test=workload``
   * - T9
     - A credit one cycle before its line's ``ln_valid`` and an excess credit
       while lines are queued had no stated outcome.
     - low
     - The interface gives both.
     - ``test=credits`` (excess credits)
   * - T10
     - The plan did not give the delay step at the root of ``scan_en``, and a
       hold repair that sees ``scan_en`` would put a delay cell on each of
       about 14,000 scan enables.
     - low
     - The plan gives the step, which runs after the hold repair with
       ``scan_en`` free, while the repair runs with it held at 0.
     - ``signoff`` slack in ``shift`` on a layout of this RTL (not run yet)
