Caracas-SSI interface
=====================

The segment store interleaver takes the field registers of a vector segment
store, one 64-byte beat at a time, and offers the store queue whole 64-byte
memory lines in element order. This document gives what is seen at the ports
and registers. It is the reference for the testbench and the reference model
(``model/ssi_model.py``).

All ports are synchronous to the rising edge of ``clk``. A transfer on a
valid/ready interface happens in a cycle where both are high. A valid may
fall, and its data change, before its transfer. Only transfers are taken.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock, 937.5 ps in functional mode
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``rb_valid``, ``rb_ready``
     - in, out
     - 1, 1
     - register beat handshake
   * - ``rb_data``
     - in
     - 512
     - beat bytes, lane ``k`` in ``rb_data[8k+7:8k]``
   * - ``rb_emask``
     - in
     - 64
     - element mask, bit ``j`` for element ``j`` of the beat
   * - ``rb_field``
     - in
     - 3
     - field of the beat
   * - ``rb_tag``
     - in
     - 6
     - tag of the store the beat belongs to
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - descriptor handshake
   * - ``desc_data``
     - in
     - 128
     - store descriptor (see below)
   * - ``ln_valid``
     - out
     - 1
     - a line is offered (the store queue always takes it)
   * - ``ln_data``
     - out
     - 512
     - line bytes, byte ``k`` in ``ln_data[8k+7:8k]``
   * - ``ln_be``
     - out
     - 64
     - byte enables
   * - ``ln_addr``
     - out
     - 42
     - line address, address bits 47 to 6
   * - ``ln_elem``
     - out
     - 8
     - first active element of the line
   * - ``ln_tag``
     - out
     - 6
     - tag of the line's store
   * - ``ln_credit``
     - in
     - 1
     - one credit returned per cycle high
   * - ``flt_valid``
     - in
     - 1
     - a fault is returned for a sent line
   * - ``flt_tag``, ``flt_line``
     - in
     - 6, 6
     - store tag, and ``ln_addr[5:0]`` of the faulting line
   * - ``cmp_valid``
     - out
     - 1
     - one store completes
   * - ``cmp_tag``, ``cmp_fault``, ``cmp_elem``
     - out
     - 6, 1, 8
     - its tag, whether it faulted, and the element to restart from
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - register request, write when ``reg_we`` is high
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     - byte address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - acknowledge and read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - scan chain ends (``scan_out`` is 0 in the RTL)

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:0
     - ``base``
     - byte address of element 0, field 0
   * - 50:48
     - ``nf_m1``
     - number of fields minus one (nf is 1 to 8)
   * - 52:51
     - ``esize``
     - element size E = 1, 2, 4 or 8 bytes for codes 0 to 3
   * - 61:53
     - ``vl``
     - vector length in elements, 0 to 511 (above VLMAX the row
       ``vl > VLMAX`` of the special descriptors applies)
   * - 70:62
     - ``vstart``
     - first element to store
   * - 71
     - ``vm``
     - 1 when the element mask applies, 0 when every element is active
   * - 77:72
     - ``tag``
     - store tag
   * - 127:78
     - reserved
     - ignored

Tags of the stores held by the block (accepted and not yet completed) must be
distinct. The block does not check this.

The block holds at most 24 stores: four in the descriptor queue, two in the
preparation stages, two in the start entries and sixteen in the store table.
A store is in the store table from its start to its completion. A started
store keeps its start entry until the walk takes it, but it is counted once,
in the store table. Of the ``STATUS`` counts, descriptors waiting covers the
descriptor queue alone and stores in the store table covers the started
stores. A store in preparation, or in a start entry before its start, is in
neither count, and ``idle`` is still 0 while it is held.

Store layout
------------

Element ``e`` of field ``f`` is stored at bytes ``base + (e*nf + f)*E`` up to
``+E-1``. Write ``S = nf*E`` for the segment size and ``VLMAX = 256/E`` for the
elements of one field register.

An element is *active* when ``vstart <= e < vl`` and, with ``vm = 1``, its mask
bit is set. The mask of element ``e`` is taken from the beat of field 0 that
holds it. Only bytes of active elements are written to memory.

The store spans the bytes from ``F0 = base + vstart*S`` to
``F1 = base + vl*S - 1``, and its lines are ``L0 = F0 >> 6`` to ``L1 = F1 >> 6``.
Addresses wrap at 2^48. Lines are sent in ascending address order, each at
most once. A line with no active byte is not sent. For each sent line:

* ``ln_addr`` is the line address (bits 47:6),
* ``ln_be[k]`` is set when byte ``k`` of the line belongs to an active element
  of the store, and ``ln_data`` holds that byte,
* bytes with ``ln_be[k] = 0`` carry unspecified data,
* ``ln_elem`` is the lowest element with an enabled byte in the line (bits 7:0),
* ``ln_tag`` is the store's tag.

Lines of one store leave before any line of the next store.

Register beats
--------------

A store of ``vl > vstart`` takes the beats of the walk below, in this order,
and the stores take their beats in descriptor order::

    for b in floor(vstart*E/64) .. ceil(min(vl, VLMAX)*E/64) - 1
        for f in 0 .. nf-1
            beat (b, f)

Lane ``k`` of beat ``(b, f)`` holds byte ``k mod E`` of element
``b*64/E + floor(k/E)`` of field ``f``. ``rb_emask[j]`` is the mask bit of
element ``b*64/E + j``, for ``j < 64/E``, and the higher bits are ignored. The
mask bits of beats of fields other than 0 are ignored.

``rb_field`` and ``rb_tag`` must equal the walk's ``f`` and the store's tag. A
beat that doesn't match is still taken as the walk's next beat, and sets
``ERROR.walk``.

``rb_ready`` is high while the beat buffer (two entries) has room and the
stores past preparation still expect a beat that has not been taken. A store
counts from the cycle after it leaves preparation, so the first beat of a
store whose descriptor is accepted in cycle ``d`` can be taken from ``d + 4``
on at the earliest. A beat offered before then waits with ``rb_valid`` high
and is not taken. The producer must therefore not make a descriptor wait for
a beat to be taken.

Special descriptors
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - beats taken
     - lines
     - completion
   * - ``vl = 0``, or ``vstart >= vl``
     - none
     - none
     - in order, ``cmp_fault = 0``, ``cmp_elem = 0``
   * - ``base`` not a multiple of E
     - the walk, discarded
     - none
     - ``cmp_fault = 1``, ``cmp_elem = vstart[7:0]``, sets ``ERROR.desc``
   * - ``vl > VLMAX`` (with an aligned base)
     - the walk with ``vl = VLMAX``, discarded
     - none
     - ``cmp_fault = 1``, ``cmp_elem = vstart[7:0]``, sets ``ERROR.desc``

Where several rows apply, the first one holds. A misaligned base with
``vl = 0``, for example, completes without a fault.

Lines, credits and faults
-------------------------

The block holds a credit count, 8 after reset. A line leaves only with a
credit, and each cycle with ``ln_credit`` high returns one. A sent line awaits
its credit from its ``ln_valid`` until its credit comes back, and at most eight
lines await credits. A credit is taken only while a sent line awaits it. Any
other credit is ignored and sets ``ERROR.credit``. The store queue must return
credits in the order the lines were sent, and a line that it drops keeps its
place in that order. A credit returned in the cycle of a pick is counted from
the next cycle on, so the order of the two does not matter.

The block judges a credit by its sent-line queue, which takes a line at the
edge that raises its ``ln_valid``. A credit in the cycle before a line's
``ln_valid`` is therefore taken for that line. An excess credit that comes
while lines await theirs is taken for the oldest of them, and the error then
shows when a later credit finds no line awaiting it.

``ln_valid`` is not answered. The store queue takes every offered line. A
line's credit may come back from the cycle of its ``ln_valid`` on, and its
fault from the cycle after that ``ln_valid`` on. A credit returned in cycle
``c`` can be used by a pick from cycle ``c + 2`` on.

A fault (``flt_valid``) names a sent line by its store's tag and
``ln_addr[5:0]``. The store queue returns a line's fault no later than that
line's credit, possibly in the same cycle. A fault for a line that is not
awaiting its credit (unknown tag or line) is ignored and sets ``ERROR.fault``.

A fault for line ``n`` of store ``s``:

* no line of ``s`` after ``n`` is offered from the third cycle after
  ``flt_valid`` on. Lines of ``s`` offered in the cycle of ``flt_valid`` and the
  two cycles after may still be younger than ``n``, and the store queue drops
  them and returns their credits,
* the remaining beats of ``s`` are taken and discarded,
* lines of other stores are not affected.

After a fault on line ``n`` the store queue drops every younger line of that
store, those it holds and those offered in the window above, and still
returns their credits in their places. A fault on such a dropped line is legal,
since the line still awaits its credit, and is ignored as a younger fault
without setting ``ERROR.fault``.

The recorded fault of a store is the one on its oldest line in address order.
A later fault for an older line of the same store replaces it, and one for a
younger line is ignored. Order is judged by the distance from the store's first
line, ``(flt_line - L0) mod 64``.

Completion
----------

A store completes once all its beats are taken, every line of it is sent,
dropped or squashed, and every sent line has its credit back. Completions
are in descriptor order, at most one per cycle, on ``cmp_valid`` for one cycle.
``cmp_fault`` is 1 after a fault, and ``cmp_elem`` is then ``ln_elem`` of the
recorded faulting line. Without a fault ``cmp_elem`` is 0.

When the last of these is the credit of a sent line, returned in cycle ``c``,
the store completes in cycle ``c + 2``. Each consecutive cycle from ``c`` on
with ``flt_valid`` high, for any store, delays it by one cycle, because no
store completes two cycles after a cycle with ``flt_valid`` high. It never
completes before the store ahead of it, which can delay it further. For
example, a store whose last credit and a fault for it both come in ``c``
completes in ``c + 3``.

A store that sends no line (``vl = 0``, ``vstart >= vl``, or a descriptor
error) completes by cycle ``d + 11``, or seven cycles after its last beat is
taken if that is later, where ``d`` is the cycle in which its descriptor is
accepted, when the block holds no other store and any beats of the store are
offered from ``d`` on. Behind another store it completes in the
cycle after that store's completion if that is later. Cycles with
``flt_valid`` high delay it as above.

Latency and throughput
----------------------

A beat touches the 8-byte words that hold its bytes. Take ``t`` as the later
of the cycles in which the beat and its store's descriptor are accepted. For a
beat that touches no more words than there are banks, with no conflict on a
bank, a line that it finishes is offered by cycle ``t + 8`` when a credit is
free and no older line waits for the port. When one beat finishes ``k`` lines,
the last of them is offered by ``t + 8 + (k - 1)``.

The bound also needs a free entry in the store table when the store leaves
preparation. The table fills only while older stores wait for their credits,
so a store queue that holds credits back can delay lines of younger stores
beyond ``t + 8``.

Lines leave at one a cycle while each credit comes back within two cycles
after its line's ``ln_valid``. A credit that comes back three cycles after its
line, for example, limits the port to eight lines in nine cycles. Stores of
one beat run at one beat a cycle when each descriptor is accepted at least
four cycles before its beat is offered. The Caracas-SSI plan gives the
pipeline and the rate of every case.

Registers
---------

A request is a cycle with ``reg_req`` high. Every request is acknowledged in
the next cycle by ``reg_ack`` for one cycle, with ``reg_rdata`` valid in that
cycle (0 for a write). Requests may come in consecutive cycles. Addresses are
bytes, and the low two bits are ignored. Unmapped addresses read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x5551_0010
     - block identity, low byte gives the number of banks (16)
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``pause``: no new line is picked while set
   * - 0x08
     - ``STATUS``
     - RO
     - 0x0000_0088
     - bits 3:0 credits, bits 6:4 descriptors waiting (0 to 4), bit 7 idle
       (no store held), bits 12:8 stores in the store table (0 to 16)
   * - 0x0C
     - ``ERROR``
     - W1C
     - 0
     - bit 0 ``walk``, bit 1 ``desc``, bit 2 ``fault``, bit 3 ``credit``
   * - 0x10
     - ``LINES``
     - RO
     - 0
     - lines sent, wraps
   * - 0x14
     - ``STORES``
     - RO
     - 0
     - stores completed, wraps
   * - 0x18
     - ``FAULTS``
     - RO
     - 0
     - ``flt_valid`` that named a line awaiting its credit, one ignored as
       younger included, wraps
   * - 0x1C
     - ``BEATS``
     - RO
     - 0
     - beats taken, wraps

Reserved bits read 0 and ignore writes. A write takes effect in the cycle
after its request. A set ``pause`` stops picks from then on, and lines already
picked still leave. A read returns the value before a write in the same
cycle. An ``ERROR`` bit set by an event in the cycle of a write-one-to-clear
stays set.

Reset
-----

``rst_n`` is registered once inside the block, and the registered copy resets
every control register. The logic enters reset at the edge after ``rst_n`` is
first sampled low and leaves it one edge after ``rst_n`` is sampled high again.
After a reset every valid is clear, the credit count is 8, the counters and
``CTRL`` and ``ERROR`` are 0, and the store table, descriptor queue and beat
buffer are empty. Datapath registers and the SRAMs are not reset. The store
queue is reset with the block, so credits in flight are dropped.

The minimum reset is two cycles with ``rst_n`` low. The first edge loads the
reset register and the second clears the control registers, since every clock
gate is enabled while the reset is asserted. The second cycle is needed because
``ln_valid`` and ``cmp_valid`` come from registers that only the registered
reset clears. With two cycles they are low by the first cycle with ``rst_n``
high, when the store queue may already be running again.

Call ``F`` the first cycle with ``rst_n`` low and ``R`` the first cycle with
``rst_n`` high after it. Every output comes from a register, and no path runs
from ``rst_n`` to an output.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``rb_ready``, ``desc_ready``
     - ``reg_ack``
     - ``ln_valid``, ``cmp_valid``
   * - ``F``
     - as before the reset
     - may acknowledge a request of the cycle before ``F``
     - may be high
   * - ``F+1``
     - low
     - low
     - may be high
   * - ``F+2`` to ``R+1``
     - low
     - low
     - low
   * - ``R+2`` on
     - normal (``rb_ready`` from ``R+6`` at the earliest)
     - acknowledges a request of ``R+1`` on
     - normal

The ready and acknowledge registers are cleared from ``rst_n`` itself at the end
of ``F``, and they rise again only once the registered copy is high, so they are
low at every edge at which the logic behind them is in reset. A beat or a
descriptor that meets a high ready at the end of ``F`` completes its handshake
and is taken by logic that is still running, and the reset one edge later
clears it, so it leaves no trace. The same holds for a register request in
``F``: a write may act for one cycle before the reset clears it, and the
request is never acknowledged. ``rb_valid``, ``desc_valid``, ``reg_req``,
``ln_credit`` and ``flt_valid`` in any later cycle with ``rst_n`` low and in
cycle ``R`` are ignored. ``reg_req``, ``ln_credit`` and ``flt_valid`` are taken
from ``R+1`` on, so a register request in ``R+1`` is acknowledged in ``R+2``.
Descriptors are taken from ``R+2`` on, and a beat from ``R+6`` at the
earliest, four cycles after the first descriptor.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a credit returned in the cycle of a pick
     - the pick uses the count before the credit, which is counted in the
       next cycle
   * - a fault and the credit of one line in the same cycle
     - both are taken, and the store completes with that fault
   * - two faults for one store
     - the one on the older line is kept, in whatever order they come
   * - a fault while the next store drains
     - lines of the next store are not affected
   * - a beat whose field or tag doesn't match the walk
     - taken at the walk's place, ``ERROR.walk`` set
   * - misaligned base, ``vl = 0``, ``vstart >= vl``, ``vl > VLMAX``
     - see special descriptors
   * - a register write to ``CTRL`` during traffic
     - ``pause`` acts from the next cycle, on picks only
   * - a register write to ``ERROR`` in the cycle an error is set
     - the bit stays set
   * - a descriptor and a beat of an earlier store in one cycle
     - both taken
   * - a beat or descriptor handshake at the end of ``F``
     - taken, then cleared by the reset, so no line or completion follows
   * - a register request in ``F``
     - never acknowledged, and its write cleared by the reset
   * - any other request in a reset cycle or in cycle ``R``
     - ignored, ready and acknowledge outputs low
