route-19 and route-20: a second round of the repair ECO on route-18, stopped
============================================================================

Route-18 (``runs/route-18.rst``) left 52 pins over the slew limit at SS,
most on the wire from a driver to a split buffer that stood at its far
loads' centre. This run takes the stage of commit ``8cba8cb`` a second time
on route-18's swapped database (``5_7_eco.odb``), the path of
``SSI_ECO_REPAIR_ROUNDS=2``: a split buffer stands half way from the driver
to its far loads' centre (``SSI_ECO_REPAIR_SPLIT_AT=0.5``), and nets of one
load are split too. The steps ran from ``/var/cache`` scripts in a copy of
route-18's work folder, 8 threads, 10 for the route.

The repair
----------

The repair session extracted route-18's wires itself:

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - pins over the slew limit
   * - routed, before the repair
     - +4.6
     - +0.2
     - 52 (286 over 288 ps)
   * - driver step-up (57 drivers, 28 stepped up)
     - +4.6
     - +0.2
     - 143 over 288 ps
   * - net split (33 nets, 18 of them with one or two loads)
     - +4.6
     - +0.2
     - 17 (41 over 288 ps)
   * - hold repair
     - +4.6
     - +9.3
     - 17
   * - setup repair (17 cells resized)
     - +15.2
     - +9.3
     - 17

No port register was outside the 40 ps window of the clock step. 102 cells
were added or resized (placed with a largest move of 3.4 um) and 222 nets
lost their wires.

The route, stopped
------------------

The incremental route started 7 minutes later, once route-18's ``signoff``
routing check had ended, and route-18's timing group was stopped to leave it
the memory. Its first pass counted 2,564,722 violations at 40% and 4,103,109
at 70% (route-18's first pass ended at 18,739), the log filled with
"marker bloat" warnings naming bank 0's read data net ``rd_data[33]``, and
the machine's 47 GB were all in use. The route was stopped 32 minutes in.

The cause has not been found. Route-18's route of the same stage ran on a
database that came from the flow's whole detailed route; this one ran on a
database whose wires came from an incremental route and a swap pass, and
it split nets of one load, which route-18 did not. Neither was examined
further in this session, and no database of this run is kept.

Route-20: the same round with the buffers at the centre
--------------------------------------------------------

To tell the buffers' place and the nets of one load apart from the round
itself, route-20 ran the same second round from route-18's swapped database
with ``SSI_ECO_REPAIR_SPLIT_AT=1`` (split buffers at the far loads' centre,
no net of one load split), the stage of commit ``14f31be``. The repair:
57 drivers, 28 stepped up, 30 nets split (most of them a flop's QN into a
scan input and one gate), setup +15.2 ps and hold +9.3 ps at its timer, 19
pins over the slew limit, 99 cells added or resized and 216 nets to route
again.

Its incremental route reached 20% of the first pass with no violation
counted, but the router already held 48 GB (route-18's route held 37 GB at
the same point), and the log had 76 "marker bloat" warnings, on
``_011061_`` among other nets, as route-19's had. Route-18's route had none.
It was stopped 13 minutes in.

A third, diagnostic run took route-18's swapped database with no repair:
the fillers removed and the wires of the 182 signal nets of the cells within
3 um of the first marker (91.0, 88.67 um) destroyed, then the same
incremental route. At 20% of its first pass it held 38.5 GB with no marker
warning, and at 30% 44.0 GB with 537 violations, as route-18's own route
did; it was stopped there, 13 minutes in, since it had shown what it was
run for.

So a second incremental route on route-18's database behaves as the first
did when nothing but wires changes there, and the growth of markers and
memory comes with the second round's repair, whatever the split buffers'
place. Which of its changes (28 drivers stepped up, many of them to
BUFx16f and BUFx24; 30 or 33 split buffers, most on a flop's QN into a scan
input; hold buffers) sets it off was not found. The first markers name
``_011061_``, a scan net between ``u_sequencer.d1_data[164]`` and
``d1_data[161]``, beside bank 0's ``rd_data[33]``, next to two of the
split scan nets (``_011053_`` and ``_011058_``).
