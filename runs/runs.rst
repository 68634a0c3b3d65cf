=================
Samphire-PUE runs
=================

Each run that decided something has a record in this folder. Figures are at
the slow corner for setup and the fast corner for hold, from the flow's own
timer unless the stage is sign-off.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 01 synthesis sweep
     - da6bb02
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,547 cells at three stages
   * - 02 trial placement
     - da6bb02
     - detailed placement
     - +0.352
     - 0
     - -0.224 (ideal clocks)
     - not routed
     - not routed
     - 52.4% utilization
   * - 03 first full pass
     - 28a9650 (RTL da6bb02)
     - GDS and full sign-off
     - +0.405 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0
     - 53.95% utilization
   * - 04 restructured loop
     - 84a3bb2
     - detailed placement
     - +0.149
     - 0
     - -0.212 (ideal clocks)
     - not routed
     - not routed
     - 50.3% utilization
