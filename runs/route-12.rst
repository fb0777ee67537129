route-12: route-11 with far clock sinks moved, earlier register file clocks and hold mend at global route
========================================================================================================

Route-11 (``runs/route-11.rst``) left three things that its tree and its
global route stage could not take out: bank 0's ``read_row_q[0]`` hung on a
leaf buffer 106.7 um away (125.1 ps of clock slew at TT on route-10), 14 of 16
register files clocked 2.5 to 72.9 ps after the earlier of their address
registers, against an aim of 25 ps ahead, and a hold endpoint (bank 7's
``write_row_q[4]``) that the resizer held at -43.3 ps at global route. This
run takes route-10's placement (``3_place.odb`` of the RTL of commit
``671df55``) through the tree and the global route with the flow of commit
``5781a11`` (the fixes of commits ``4b8ef99``, ``0be43a9`` and ``0c4028f``,
and the procedure fix below), at 4 threads beside route-11's detailed route.
It stops at the global route in this record.

The first tree stage stopped in the post-tree step with ``missing value to go
with key``: ``flow/clock_reach.tcl`` ran at the top level and left its
variable ``best`` holding an instance, which the register file clock section
then used as a dictionary. The script now keeps its names in a procedure, and
the stage ran again.

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - route-12
   * - registers moved to a nearer clock leaf (40 um reach)
     - none
     - 3: ``read_row_q[0]`` of bank 0 from 106.7 to 5.0 um, ``store_vl[45]``
       from 43.0 to 6.2 um, ``reg_ack`` from 63.3 to 38.9 um
   * - register files ahead of the earlier of their address registers
       (placement parasitics)
     - 2 of 16; the others 2.5 to 72.9 ps after
     - 10 of 16 (0.3 to 29.3 ps ahead, banks 6 to 15); banks 0 to 5 still
       22.9 to 57.3 ps after their write registers
   * - setup after the tree and its repair
     - -165.2 ps, +1.0 ps
     - -165.2 ps, +0.4 ps
   * - hold after the tree and its repair
     - -91.8 ps, +10.0 ps (4,022 buffers)
     - -92.7 ps, +10.0 ps (3,912 buffers)
   * - tree stage
     - 11 min at 8 threads
     - 13 min at 4 threads
   * - global route, first pass
     - no overflow after twelve iterations, 35.8%
     - no overflow after twelve iterations, 35.85%
   * - repair_design at global route
     - 152 buffers in 91 nets
     - 142 buffers in 92 nets
   * - setup repair at global route (60 ps margin)
     - -76.3 ps to +36.6 ps, 150 endpoints under the margin
     - -85.9 ps to +38.8 ps, 201 endpoints under the margin
   * - hold repair at global route
     - 696 endpoints; -62.8 ps at ``write_row_q[4]``, held at -43.3 ps
     - 698 endpoints; -68.1 ps at ``write_row_q[4]``, ended at -3.6 ps
       (a bank write register's scan input)
   * - delay cells of the hold mend at global route
     - (no mend at this stage)
     - 2 in one pass; hold +10.0 ps
   * - setup at global route parasitics, end of stage
     - +36.5 ps (the flow's report)
     - +38.8 ps (the flow's report)
   * - whole global route stage
     - 41 min at 8 threads
     - 51 min at 4 threads beside a detailed route, 4.2 GB peak

With global route parasitics this run reaches the detailed route with setup
and hold met and no overflow. Its detailed route has not run: at about two and
a half hours at 10 threads and 45 GB it could not share the machine with
route-11's, and would not end within this record.
