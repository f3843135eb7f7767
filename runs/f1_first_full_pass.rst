F1: the first full pass, to global route
========================================

Run F1 takes the frozen RTL (commit cbbf3a1) through the flow of commit
be3b209: synthesis, the floorplan with 200 um channels, placement, scan
stitching in east-west strips, the clock tree (run C4's structure, with cells
on macro pin nets kept on their pins' side) and global routing.

::

   report_mode_timing: func setup_slow WNS 0.011 ns, TNS 0.000 ns
   place: band density 66.1%
   place: corridor density 65.6%
   cts: 586 cells moved back to the pins they serve
   cts: func setup_slow WNS 0.004 ns, TNS 0.000 ns
   cts: func hold_fast WNS 0.005 ns, TNS 0.000 ns
   Total          3983743       1722130           43.23%             0 /  0 /  0
   route: func setup_slow WNS -2.286 ns, TNS -184.854 ns
   route: func hold_fast WNS -0.126 ns, TNS -4.667 ns

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow after global route
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - G5 (columns of scan, cells behind macros)
     - 0
     - -6.732
     - -0.197
   * - F1
     - 0
     - -2.286
     - -0.126

The global route converges with no overflow, and the two fixes took 4.4 ns
of the detour loss back. Setup at global route is still 2.3 ns short, more
than the 0.6 ns that global-route parasitics usually cost on this kit, so
detours remain. The worst path runs from u_overlap.read_select[1][12] to u_overlap.g_operand[3].value[51], inside the smoother in the band; it was not read further.

Not run: antenna repair, detailed route, fill, the GDS, the hand-off views,
the full ``signoff`` run, the scan shift simulation and the clock report on
this database. Sign-off's power and IR checks were tried on the clock-tree
database and stop with "extraction found no routed net", so there is no
static IR figure yet. Sign-off's structure, equiv, crossings and gatesim
checks pass on the clock-tree netlist of the previous tree (G4's, same RTL).
