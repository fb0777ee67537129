place-1: first full-size placement
==================================

The whole RTL as of the first integration (16 scan chains then) went through
synthesis, floorplan and placement with ``make place`` at 8 threads. It was the
first look at the real size and the real paths.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 144,197 (20,060 BUFx2 from ABC, 11,674 flops, 33 ICGs)
   * - Liberty area
     - 20,919 um2, 17,250 um2 of it standard cells
   * - core, die
     - 337.8 x 135.3 um, 342.1 x 139.6 um
   * - placed utilization
     - 51.7% (taps, scan flops and repair buffers added 6 points)
   * - WNS, TNS at SS (ideal clock, placement parasitics)
     - -359.7 ps, -132,337 ps over 1,841 endpoints
   * - hold at FF before the tree
     - -8.3 ps
   * - routing overflow estimate (global placement)
     - 15.7% of tiles; a global-route trial stopped (GRT-0229) near the
       south edge

The worst 40 endpoints were all in the sequencer, from the lane wait register
through the pass grant and ``last_pass`` to the D1 load, the walk and the beat
buffer::

    Startpoint: u_sequencer.lane_wait[30]$_SDFF_PN0_
    Endpoint: u_sequencer.walk_beat[13]$_DFFE_PP_
    ... OR3 OA33 AND3 AND4 AND3 AO31 AND4 AND5 NAND2 AO32 AND2 OR5 OR5 ...
    1245.30   data arrival time
    -359.74   slack (VIOLATED)

Synthesis had turned the per-bank prefix OR of the grant into a ripple chain
of about 14 OR5 gates. The next groups were the crossbar (``lane_slot`` to the
bank write registers, -287 ps, across the width of the die), the drain's cursor
selection by store index (-178 ps), the store start fanning out to the mask
store (-58 ps) and two port paths that can't be met as planned: ``rst_n`` to
``reg_ack`` (469 + 515 ps in a 937.5 ps cycle) and ``rst_n`` to ``desc_ready``
(20.5 ps left for the gate).

Two other findings came out of the run. ``scan_en`` had 11,707 unbuffered loads,
because repair skips a net under case analysis, and 11,674 flops don't fit 16
chains of 600.

What followed:

* the sequencer's grant and ``last_pass`` were rebuilt from one OR per bank and
  row (see the plan's Write schedule), and later the bank became a registered
  one-hot,
* the register port gates ``reg_req`` with ``rst_n`` instead of ``reg_ack``,
* the scan stitch script buffers ``scan_en``, and the block got 24 chains,
* the drain's cursor and store start were restructured.

Not run here: clock tree, routing, sign-off timing.
