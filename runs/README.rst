Runs
====

Every run here is a flow run of the full-size design. Timing is at SS with
ideal clocks and placement parasitics, until a clock tree exists. Overflow is
the global placer's final overflow, since no global route has been run.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells, area
     - record
   * - place-1
     - detailed placement
     - -359.7
     - -132,337
     - -8.3
     - 0.195
     - not routed
     - 144,197, 19,867 um2
     - place-1.rst
   * - place-2
     - placement timing repair
     - -56.5 (reg to reg -5.3)
     - -181.6
     - -0.4
     - 0.194
     - not routed
     - 140,215, 23,479 um2
     - place-2.rst
   * - place-3
     - placement timing repair
     - -55.6 (reg to reg -5.3)
     - -136.0
     - 0 violations
     - 0.168
     - not routed
     - 152,047, 23,945 um2
     - place-3.rst
