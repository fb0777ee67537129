route-11: route-10's placement with port buffers and repair at global route
===========================================================================

Route-10's final database left 267 setup endpoints at SS (-155.3 ps, the read
return from the register files to ``lo_data``), 710 slew pins over the limit
and 14 scan ports without a buffer to signoff, and the ECO stage had judged its
swaps with no wire parasitics (``runs/route-10.rst``). Global route parasitics
had read -83.5 ps there, and the flow did no repair at that stage. This run
takes route-10's placement (the same RTL, commit ``671df55``, and the same
``3_place.odb``) through the tree and routing again with the flow of commit
``f6023c0``:

* ``flow/port_buffers.tcl`` after the tree gives every signal port that
  reaches anything but one buffer a buffer of its own (36 ports);
* the global route stage repairs design and timing on global route parasitics
  (``SKIP_INCREMENTAL_REPAIR = 0``), with repair_timing bounded to 2,000
  iterations, no last gasp and a 60 ps setup margin (``flow/route_pre.tcl``);
* the ECO stage reads its extraction back from SPEF (commit ``1ed07b3``).

It ran at 8 threads (detailed route at 10) in ``/var/cache`` outside the
repository. A first global route stage was stopped in its repair because the
flow's own ``-setup_margin 0`` came first in the arguments and the wrapper
kept it; the wrapper now replaces it, and the stage ran again.

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
     - route-11
   * - setup after the tree, before and after setup repair (placement parasitics)
     - -165.2 ps, +1.0 ps
     - -165.2 ps, +1.0 ps
   * - hold after the tree, before and after repair
     - -91.8 ps, +10.0 ps (4,033 buffers)
     - -91.8 ps, +10.0 ps (4,022 buffers)
   * - global route, first pass
     - no overflow after eleven iterations, 35.8%, 1.66 m, 9 min
     - no overflow after twelve iterations, 35.8%, 1.66 m, 13 min
   * - repair_design at global route
     - not run
     - 152 buffers in 91 nets, 147 s
   * - setup repair at global route (60 ps margin)
     - not run
     - -76.3 ps to +36.6 ps; 266 buffers, 1,852 resizes (1,644 of them VT),
       10 clones, 55 pin swaps; 150 endpoints left under the margin
   * - hold repair at global route (10 ps margin)
     - not run
     - 696 endpoints, 659 buffers; the worst, -62.8 ps at bank 7's
       ``write_row_q[4]`` from ``bank_row``, held at -43.3 ps for most of
       the 2,000 iterations
   * - whole global route stage
     - 9 min
     - 41 min (repair 1,358 s), 4.3 GB peak
   * - setup at global route parasitics, end of stage
     - -83.5 ps, 243 endpoints
     - +21.1 ps, none (own STA on ``5_1_grt.odb``; the flow's report: +36.5 ps)

The hold miss that the repair could not take out is the one that signoff
found on route-10 at FF (-26.8 ps on ``bank_row`` to ``write_row_q``): the
bank's write registers are clocked through its write gate later than the
sequencer's registers, and a delay on the data path would cost the setup of
the same path across the die.

Detailed route
--------------

Started at 16:28 at 10 threads; figures follow when it ends.
