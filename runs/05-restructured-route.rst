======================================================
Run 05: restructured loop routed, outline derivation
======================================================

The restructured RTL of run 04 (commit 84a3bb2, flow at ca61023) was taken
through the clock tree, routing and GDS with ``make final``, on the outline
that the floorplan script then derived from the synthesized area and the
growth of run 03. The run was made to measure the routed area from which the
outline is fixed at RTL freeze.

The flow's own timer gave the figures below after detailed routing, and the
utilization script gave the area.

.. list-table:: Run 05 figures
   :header-rows: 1

   * - Quantity
     - Value
   * - setup, slow corner
     - +0.402 ns
   * - hold, fast corner
     - +0.101 ns
   * - global route
     - 2 gcell edges over the adjusted capacity, none over the real one
   * - detailed route
     - 0 violations, 0 antenna violations
   * - cells (fill aside)
     - 33,078 instances, 574,121.5 um²
   * - core
     - 2,926,034 um²
   * - utilization
     - 51.68%

With the macros' 937,964 um², 52% utilization needs a core of 2.908 mm². At
4.5:1 and the grid's margins this gives a core of 210 rows by 7,622 sites
(3,658.56 x 793.80 um), the outline fixed in commit 990ae62. The derivation
is given in the Samphire-PUE Specification, section 10.

Not run: the sign-off command on this layout. Its RTL still held the two bench
misses that commit 3e4b229 fixed.
