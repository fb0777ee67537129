place-7: revised RTL with regions under the packed bank pairs
============================================================

This run placed the whole revised RTL (crossbar by bank column, gate enables
from the pass count, no merged or constant registers, read return per line
word, reset readies from registers) with the placement regions of run place-5.
The bank pairs stayed packed four a side of the control column, so each bank
column's region is only the 11.1 um under its own register file. The last four
levels of a column's select logic no longer fit there::

  regions.tcl: bank 0 (2926 cells, 497.8 um2 padded) needs more than the 11.1 x 108.3 um below its mouth

so the run took three levels (``SSI_REGION_LEVELS = 3``): 1,582 cells and
265.5 um2 padded a bank, in boxes 11.1 um wide from 50 to 110 um. Synthesis,
floorplan and placement ran with ``make place`` at 8 threads.

Synthesis gave 151,606 cells and 22,242 um2, with 13,503 flip-flops, 35 clock
gates and 23,713 synthesis buffers. Global placement converged, but its
routability passes ended at a weighted congestion of 1.78 ("could not reach
target"), against 1.24 without regions in run place-6. Detailed placement then
stopped::

  [INFO DPL-0022] HPWL after           2889908.2 u
  [WARNING DPL-0011] Padding check failed (231).
  [ERROR DPL-0033] detailed placement checks failed.

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - place-6 (no regions)
     - place-7
   * - HPWL after detailed placement
     - 1.73 m
     - 2.18 m
     - 2.89 m (failed checks)
   * - routability congestion at the end of global placement
     - 1.20 to 1.28
     - 1.24
     - 1.78

Three levels of a 64-input tree take the slot ORs but leave the lane ANDs and
the hit decode free, so every column pulls the trunks into a narrow box while
its inputs spread over the band, and the boxes fill to their edges. The run was
not routed. Regions stay off by default (``SSI_REGIONS``).
