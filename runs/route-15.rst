route-15: the repair ECO with the dont-use list, routed whole
==============================================================

Route-13 (``runs/route-13.rst``) routed route-12's repaired database whole
and lost setup through 97 long-wire buffers of a barred delay cell. This run
repeats the repair path of the ECO stage (``make eco SSI_ECO_REPAIR=1``) on
route-12's detailed route (``5_3_fillcell.odb``, flow of commit ``5781a11``)
with the stage of commit ``7c99ea9``: the repair session applies
``DONT_USE_CELLS``, and its clock step measures the window as the clocks
check does (midway between early and late arrival, at the slow and the fast
corner). The steps ran one by one from ``/var/cache`` scripts with the
Makefile's settings, except that the first swap pass and the repair read
route-12's extraction back (``5_4_eco.spef``, the same wires) in place of a
new one.

The repair
----------

Figures of the repair session's timer (slow and fast corners, route-12's
extraction for the wires it keeps, wire load models for the nets it makes):

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - pins over the slew limit
   * - after the first swap pass (13 swaps)
     - +0.5
     - -2.1
     - 485
   * - repair_design (194 buffers, 9 resized)
     - +0.5
     - -6.3
     - 90
   * - driver step-up (10 of 11 drivers)
     - +0.5
     - -6.3
     - 18
   * - net split (2 nets)
     - +0.5
     - -6.3
     - 3
   * - hold repair (305 buffers)
     - +0.5
     - +10.0
     - 3
   * - setup repair (10 endpoints)
     - +15.1
     - +10.0
     - 3

The clock step counted 33 port registers outside 40 ps of the mean at slow
or fast, moved bank 2's ``read_q`` from ``clknet_leaf_71_clk_regs`` to
``clknet_leaf_54_clk_regs`` (whose registers are within 2.9 ps of the mean),
and lifted ``clkbuf_leaf_71_clk_regs`` from the net of
``clkbuf_5_15__f_clk_regs`` to that of ``clkbuf_4_7_0_clk_regs``. The seven
other late leaves are driven by the line port's clock gates and were left to
the swap step. A first form of the lift moved leaf buffers onto the gates'
ICGx1 outputs and stopped on a gate-driven leaf; it was taken back before
the run. In all 530 cells were added, resized or moved and 1,065 nets lost
their wires.

The route
---------

``flow/eco_route.tcl`` with ``SSI_ECO_ROUTE_ALL=1`` routed the repaired
database whole from its guides at 10 threads, alone on the machine: 50,471,
10,519, 8,282, 321, 22, 7, 4, 4 and 0 violations in nine passes, 2 h 12 min,
46.0 GB peak, 1.436 m of wire and 1,484,554 vias.

The second swap pass
--------------------

``flow/eco.tcl`` on the routed database with a new extraction (commit
``7c99ea9``, clock window step at slow and fast, floor -25 ps):

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
     - port registers late of 46.875 ps
   * - routed, before the pass
     - -119.0 (TNS -769.5)
     - -13.8
     - 27 (worst +54.0)
   * - clock window, 4 passes (19 swaps)
     - -119.0
     - -13.8
     - 0 (worst +43.6)
   * - setup passes (56 swaps)
     - -61.1 (TNS -293.6)
     - -13.8
     - 0
   * - hold passes (2 swaps), capture clock (none); 71 cells in all
     - -61.1
     - -10.9
     - 0 (worst +43.6)

The clocks window is met at both corners at this timer. The leaf lift took
``bank_row[55]`` from +68.9 ps (route-12's route, before any swap) to
+54.0 ps, and four swaps above it then to within the window.

Why it was not taken further
----------------------------

A session on the swapped database with the pass's extraction counted:

* setup: 8 endpoints under zero, all ``u_line_drain.lo_data[448]`` to
  ``[463]``, and every one runs through a BUFx2 long-wire buffer that
  ``repair_design`` placed on a register file's read data net
  (``wire34361`` and eight more). The worst: ``wire34361`` drives 8 loads and
  47.2 fF at 190.6 ps of slew, and the AO221 after it takes 274.9 ps. The
  repair judged these nets with wire load models (EST-0027) and saw them as
  fast;
* slew: 329 pins over the limit (485 before the repair), on the new wires;
* hold: 3 endpoints, the worst bank 8's ``wdata_in[57]`` at -10.9 ps.

No swap mends a BUFx2 that drives eight loads, and a further repair and
whole route would take another two and a half hours. The final stage was
stopped, and ``signoff`` did not run on this run. The repair path stays off
by default; its long-wire buffering needs the extracted wires of the nets
it makes, which the session has only after a route.
