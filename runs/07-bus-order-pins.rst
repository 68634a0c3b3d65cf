=================================================
Run 07: bus-ordered pins, base revision sign-off
=================================================

Run 06 left the ingress and egress pins in the pin placer's order, which
scatters each bus along its span. Both neighbours abut, so their pins must
meet ours in a known order, and a scattered bus would cross their wiring.
The floorplan now groups each interface and places it in bit order from west
to east (commit b9bb74f). The stage timing report also moved into the shared
views script (commit 55ee362), which left the routed DEF byte for byte as it
was.

``make final`` and the sign-off command in full (``--record``) then ran on
the result. The verdict was SIGNOFF PASS, with 29 checks passed. The figures
against run 06 are given below.

.. list-table:: Run 07 figures
   :header-rows: 1

   * - Quantity
     - Run 06
     - Run 07
   * - setup, func, slow (sign-off)
     - +0.297 ns
     - +0.311 ns
   * - hold, func, fast (sign-off)
     - +0.085 ns
     - +0.114 ns
   * - setup and hold, shift (sign-off)
     - +16.511, +0.114 ns
     - +16.472, +0.116 ns
   * - loop slack, slow (forward, reverse, top-down)
     - +1.698, +1.783, +1.753 ns
     - +1.363, +1.646, +1.534 ns
   * - register clock skew, slow (``make clock-report``)
     - 198 ps
     - 175 ps
   * - static IR drop
     - 0.073%
     - 0.062%
   * - power, workload, typical
     - 63.4 mW
     - 63.6 mW
   * - utilization, routed
     - 51.95%
     - 51.91%
   * - DRC, LVS
     - 0, clean
     - 0, clean

The forward loop lost 0.34 ns of slack, since the ingress bus now enters
the west column at its western end and the loop region sits a little
further from the row buffer's pins. Every loop still keeps more than the
0.35 ns that the plan reserves for the late change.

The clean checkout of commit a5dd39f was also rebuilt with ``make signoff``
(15 minutes on this machine), which gave SIGNOFF PASS with the figures of
run 06 to the last digit. Run 07 itself was not rebuilt from a clean
checkout.
