==============================================
Run 08: ECO revision on the routed base
==============================================

The late functional change was made by ``flow/eco.tcl`` on the routed base
database of run 07 (``make eco-final``), with the RTL and testbench change as
eco/samphire_pue_eco.patch. The script finds the recurrence registers of the
three passes, their invalid marks and row starts, and the decision unit's
grade bits by name. It puts a hold multiplexer at the data input of each of
the 84 recurrence registers, a zeroing gate before it where a row starts
(forward and reverse passes), and an OR with the mark on both grade bits.
Each new cell joins its register's loop region. The base cells are locked
while the new ones are legalized, repair then buffers the mark nets and
fixes hold, and only the nets of new, moved or resized cells are routed
again. No flop was added, so the clock tree and scan chains are unchanged.
The whole script takes about 10 seconds.

The routed ECO netlist was proved equal to the patched RTL (``make
eco-equiv``), and the base netlist was shown to differ from it (``make
eco-equiv-bad``). The ECO testbench passes all 12 runs on the patched RTL,
and fails all of them on the base RTL (``make eco-sim-bad``). The sign-off
command ran in full on signoff/samphire_pue_eco.toml with ``--record``, with
the base's routed DEF as the frozen start. The verdict was SIGNOFF PASS,
with 30 checks passed, frozen among them.

The change and its cost are given in the table below.

.. list-table:: Run 08 figures
   :header-rows: 1

   * - Quantity
     - Base (run 07)
     - ECO (run 08)
   * - cells added, removed, resized, moved (frozen check)
     - n/a
     - 196, 0, 16, 13
   * - of which the change itself
     - n/a
     - 142 (84 multiplexers, 56 zeroing gates, 2 OR)
   * - nets routed again
     - n/a
     - 539 (frozen check)
   * - ports, pins, pin order, outline, clock tree
     - n/a
     - unchanged (frozen check)
   * - setup, func, slow (sign-off)
     - +0.311 ns
     - +0.291 ns
   * - hold, func, fast (sign-off)
     - +0.114 ns
     - +0.117 ns
   * - loop slack, slow (forward, reverse, top-down)
     - +1.363, +1.646, +1.534 ns
     - +1.110, +1.415, +1.249 ns
   * - utilization, routed
     - 51.91%
     - 52.00%
   * - static IR drop, power
     - 0.062%, 63.6 mW
     - 0.061%, 63.5 mW
   * - mutants, coverage (lines, branches)
     - 27 of 30, 15 of 20; 98.6%, 98.1%
     - 27 of 30, 15 of 20; 98.6%, 98.2%
   * - DRC, LVS
     - 0, clean
     - 0, clean

The multiplexer costs the loops 0.23 to 0.29 ns, within the 0.35 ns that the
plan keeps for it. 209 cells were added or moved, against the limit of 600.
The loop slack is the project's own figure on the flow's extraction, not the
sign-off command's.
