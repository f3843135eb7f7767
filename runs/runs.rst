Runs
====

Each run takes the RTL of the commit named, through ORFS synthesis and the
project's floorplan, power-grid and placement stages. Timing is at the slow
corner (setup) and fast corner (hold) with ideal clocks, placement
parasitics, OCV derates and uncertainty, scan flops in and chains not yet
stitched, for the placement runs of the first table; the second table
holds the clock-tree runs and those that go further, to global route, the
detailed route and the full sign-off (F2).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - ``func`` WNS (ns)
     - ``func`` TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record title
   * - P1
     - 470c9fc
     - placement
     - -2.539
     - -294.9
     - -0.715
     - not routed
     - not routed
     - 2,315,706
     - P1: first placement on the planned floorplan
   * - P2
     - 586f612
     - placement
     - -0.544
     - -45.8
     - -0.714 (slow)
     - not routed
     - not routed
     - 2,353,705
     - P2: placement after the first round of RTL timing fixes
   * - P3
     - 5535687
     - placement
     - -0.120
     - -0.297
     - -0.298 (fast)
     - not routed
     - not routed
     - 2,371,575
     - P3: placement within the target
   * - P4
     - 5535687
     - placement
     - -2.233
     - -44.1
     - -0.298 (fast)
     - not routed
     - not routed
     - 2,355,024
     - P4: the default ABC script, to cut the cell count (rejected)
   * - P5
     - 599976b
     - placement
     - +0.075
     - 0.000
     - -0.298 (fast)
     - not routed
     - not routed
     - 2,371,531
     - P5: placement of the current RTL in a clean CI run

Clock-tree and scan runs on the placed database of P3:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - ``func`` WNS after repair (ns)
     - Hold WNS, fast (ns)
     - Insertion delay, max (ns)
     - Record title
   * - S1
     - 5535687
     - scan chains stitched, shift simulated
     - not timed
     - not timed
     - no tree
     - S1: scan chains stitched by location
   * - C1
     - 5535687
     - clock tree, repaired
     - +0.005
     - +0.027
     - 4.823
     - C1 and C2: first clock trees
   * - C2
     - 5535687
     - clock tree, repaired
     - +0.007
     - +0.026
     - 3.860
     - C1 and C2: first clock trees
   * - C3d
     - 5535687
     - clock tree, repaired; global route not converged (43,718 overflows after five iterations)
     - +0.006
     - +0.029
     - 3.093
     - C3: clock-gate copies and a first global route
   * - G3
     - 599976b
     - clock tree on 160 um channels, repaired; global route not converged (12,669 overflows after 30 iterations)
     - -0.011
     - +0.029
     - 3.299
     - G1 to G3: congestion in the macro channels
   * - C4
     - cbbf3a1
     - clock tree on 200 um channels with the base branch and early gate feed, repaired
     - -0.119
     - +0.003
     - 2.732
     - F1: the first full pass, to global route
   * - F1
     - cbbf3a1
     - clock tree with scan strips and macro-net cells kept local; global route converged (0 overflows), setup -2.286 ns, hold -0.126 ns at global route
     - +0.004
     - +0.005
     - not measured
     - F1: the first full pass, to global route

   * - R1
     - cbbf3a1
     - F1's global route with repair_design and repair_timing -setup on global-route parasitics; the incremental re-route stopped (GRT-0183)
     - +0.002 at global route, not routed again
     - -0.126 (not repaired)
     - not measured
     - R1: timing repair on the global route of run F1

   * - F2
     - cbbf3a1
     - new machine, empty build; grepair stage at global route (0 overflows, setup -2.331 ns before and -2.257 ns after it, TNS -69.9 ns); detailed route bounded to iterations 0 to 3 (191,208 to 65,024 violations), fill, GDS, views and the full sign-off (flow 2faa53b): SIGNOFF FAIL, 19 checks passed, routed setup -2.751 ns, hold -0.163 ns, 22,331 shorts, 8,738 DRC markers, 552 LVS shorts, IR 2.13%, 143 mW
     - +0.009 after the tree; -2.257 at global route; -2.751 routed
     - -0.008 after the tree; -0.107 at global route; -0.163 routed (slow corner)
     - 2.764 after the tree; 2.756 routed
     - F2: the first pass to a routed database
   * - G4
     - cbbf3a1
     - channels and lanes open to global placement; clock tree; global route under the closing notes' adjustments (0.65, 0.5, 0.15, 0.15): 15,885 overflows, 8,919 of them over the macro columns
     - -0.057 after the tree
     - +0.026 after the tree
     - not measured
     - G4 to G7: logic in the channels and lanes
   * - G5
     - cbbf3a1
     - as G4 with routability-driven global placement (+1.2% inflation): 15,581 overflows
     - -0.006 after the tree
     - +0.030 after the tree
     - not measured
     - G4 to G7: logic in the channels and lanes
   * - G6
     - cbbf3a1
     - as G4 with the smoother padded and a target density of 0.60: 14,824 overflows
     - +0.001 after the tree
     - +0.022 after the tree
     - not measured
     - G4 to G7: logic in the channels and lanes
   * - G7
     - cbbf3a1
     - as G6 with the lanes blocked: 1,728 overflows (676 over the columns)
     - +0.002 after the tree
     - +0.004 after the tree
     - not measured
     - G4 to G7: logic in the channels and lanes
   * - F3
     - cbbf3a1
     - F2's floorplan with the smoother padded, 18 um straps and the new tree stage; global route 0 overflows (setup -3.684 ns), -1.058 ns after ``grepair``; stopped after the first router iteration (200,954 violations)
     - +0.040 after the tree; -1.058 at global route
     - +0.001 after the tree; -0.224 at global route
     - not measured
     - F3 and F4: the second pass
   * - F4
     - cbbf3a1
     - channels open to placement, lanes blocked; global route 73 overflows under 0.5/0.35/0.15/0.15; detailed route to iteration 3 (103,839 to 13,081 violations); fill, GDS, views and the full sign-off (flow 623faf9): SIGNOFF FAIL, 19 checks passed, IR 1.03%/1.15% (pass), 4,368 shorts, 2,110 DRC markers, 353 LVS shorts
     - -0.006 after the tree; -1.807 at global route; -2.722 routed
     - +0.028 after the tree; -0.620 at global route; -0.307 routed (-0.324 slow)
     - 2.780 after the tree; 2.774 routed
     - F3 and F4: the second pass
   * - F5
     - cbbf3a1
     - F4's stages to ``grepair``; detailed route past iteration 3 (iteration 10: 2,169, 12: 1,067, 14: 881 violations), stopped in iteration 15 by the end of the session, no database saved; ECO trial on F4's route (estimates only): setup -2.722 to +0.001 ns, hold to +0.030 ns
     - as F4
     - as F4
     - as F4
     - F5: the detailed route to iteration 16 and the routed ECO
   * - G8
     - cbbf3a1
     - F4's second global route again with 10% timing-critical nets and resistance-aware layers: 83 overflows as before, setup -2.627 ns
     - -2.627 at global route
     - -0.146 at global route
     - not measured
     - F5: the detailed route to iteration 16 and the routed ECO
   * - F6
     - cbbf3a1
     - empty build, corner-scaled wire capacitance in every stage and buffered chain ports (not committed); to ``grepair``: 5,572 repair cells, 1,081 overflows
     - 0.000 after the tree; -7.641 at global route
     - +0.030 after the tree; -1.416 at global route
     - not measured
     - F5: the detailed route to iteration 16 and the routed ECO
   * - F7
     - cbbf3a1
     - F4's stages to ``grepair``; detailed route to iteration 12 (1,067 violations); routed ECO (flow 102d44b): 553 cells, 312 resized, route to iteration 6 (1,958 violations); fill, GDS, views and the full sign-off: SIGNOFF OPEN, 22 checks passed, 512 shorts, 266 DRC markers, 89 LVS shorts, 279 antenna nets
     - -2.752 routed before the ECO; -3.443 after it
     - -0.310 before the ECO; ``func`` met after it, -0.188 in ``shift`` and ``capture`` (fast)
     - 2.774 routed
     - F7: the routed ECO and the third sign-off
   * - G9
     - cbbf3a1
     - empty build on a replaced machine, routability-driven global placement on the global router's congestion; first global route 6 overflows (F8: 94); after ``grepair`` 2,300 overflows
     - -1.884 placed; -6.959 at global route; -13.778 after ``grepair``
     - -0.843 at global route; -1.234 after ``grepair``
     - not measured
     - F8 and G9 to G11: the rebuild on a new machine, clock detours and routability
   * - F8
     - cbbf3a1
     - empty build on a replaced machine, flow of F7 to ``grepair`` (placed setup -0.257 ns, 94 overflows at the first global route: F4's figures not repeated); second global route with clock nets on Metal4 and Metal5 (flow 97f2b68): 119 overflows in the regions: detailed route 102,499 violations after iteration 0, 4,078 after iteration 9 (F5: 3,184), stopped in iteration 10 by the end of the session, no database saved
     - -0.257 placed; -4.831 at global route; -2.795 after ``grepair``
     - -0.549 at global route; -1.223 after ``grepair`` (-3.111 with clock nets on every layer)
     - not measured
     - F8 and G9 to G11: the rebuild on a new machine, clock detours and routability
   * - G10
     - cbbf3a1
     - empty build, flow 97f2b68 with a clock root at each channel's mouth (``runs/g10_channel_roots.diff``); tree insertion 3.046 ns (over 3.0); first global route 25 overflows in the regions; after ``grepair`` 114
     - -0.028 after the tree; -3.679 at global route; -3.410 after ``grepair``
     - +0.035 after the tree; -1.370 at global route; -1.219 after ``grepair`` (TNS -26.0)
     - 3.046 after the tree (placement estimates)
     - F8 and G9 to G11: the rebuild on a new machine, clock detours and routability
   * - G11
     - cbbf3a1
     - F8's first global route; repair stage with 30% slew and capacitance margins: 1,550 cells, 222 slew and 61 capacitance misses after the second route (F8: 299 and 117), 163 overflows in the regions (F8: 119)
     - -2.937 after ``grepair`` (TNS -273.7)
     - -1.182 after ``grepair`` (TNS -404.0)
     - not measured
     - F8 and G9 to G11: the rebuild on a new machine, clock detours and routability
   * - F9
     - cbbf3a1
     - F8's stages to placement; scan with chain-port buffers (24 of 24 chains shift in simulation), clock tree, first global route with clock nets on Metal4 and Metal5 (flow 74ac779; 134 overflows, -6.727 ns and hold -1.426 ns with the clock on every layer), ``grepair`` 146 overflows; detailed route 97,748 violations after iteration 0 and 53,132 after iteration 1, stopped for F10, no database
     - +0.001 after the tree; -6.789 at global route; -1.702 after ``grepair`` (TNS -134.4)
     - +0.012 after the tree; -0.209 at global route; -0.239 after ``grepair`` (TNS -7.3)
     - 2.832 after the tree (placement estimates)
     - F9, F10 and G12 to G14: clock layers in the first route, a two-stage smoother read and a clean detailed route
   * - G12
     - cbbf3a1
     - F8's clock tree; first global route, repair and ``global_route -end_incremental`` in one session: no GRT-0183, but the new nets detour
     - -3.724 after the incremental route (TNS -567.0)
     - -0.115 after the incremental route
     - not measured
     - F9, F10 and G12 to G14: clock layers in the first route, a two-stage smoother read and a clean detailed route
   * - G13
     - d6e51ba
     - empty build, flow 74ac779 with chains of up to 1,030 flops; placed setup -0.181 ns; first global route 0 overflows, 12.21 m of wire (F9: 15.03 m); after ``grepair`` 0 overflows
     - +0.001 after the tree; -1.072 at global route; -0.189 after ``grepair`` (TNS -3.6)
     - +0.028 after the tree; -0.309 at global route; -0.146 after ``grepair`` (TNS -4.8)
     - not measured
     - F9, F10 and G12 to G14: clock layers in the first route, a two-stage smoother read and a clean detailed route
   * - F10
     - 3e19974
     - every stage from synthesis in F9's build folder, flow 74ac779: placed setup +0.180 ns; first global route and ``grepair`` 0 overflows; detailed route 0 violations after iteration 7 (32 minutes); routed ECO 218 violations, 168 antenna nets; full sign-off: SIGNOFF OPEN, 22 pass (routing, antenna, drc 13, lvs 1, slack, clocks, electrical open)
     - +0.023 after the tree; -1.715 at global route; -0.400 after ``grepair``; -1.130 routed; -0.732 after the ECO
     - +0.028 after the tree; -0.176 at global route; -0.129 after ``grepair``; ``func`` met after the ECO, -0.061 in ``shift`` and ``capture``
     - 2.738 on the routed slow SPEF
     - F9, F10 and G12 to G14: clock layers in the first route, a two-stage smoother read and a clean detailed route
   * - G14
     - 3e19974
     - F10's detailed route; ECO of commit 8c11255 (full global route for the changed nets, three antenna rounds): 0 router violations, 1 antenna net; no sign-off
     - -0.870 after the ECO (TNS -23.9)
     - +0.017 fast, -0.002 slow after the ECO
     - not measured
     - F9, F10 and G12 to G14: clock layers in the first route, a two-stage smoother read and a clean detailed route
   * - F11
     - 3e19974
     - every stage after synthesis in F10's build folder, flow 369be38: ``grepair`` 0 overflows; detailed route 0 violations (38 minutes); routed ECO 0 violations, 0 antenna nets; full sign-off: routing, antenna, drc (0) and lvs pass, slack, clocks and electrical open
     - -0.212 after ``grepair``; -1.140 routed; -0.962 after the ECO (TNS -58.4)
     - -0.008 after ``grepair``; +0.022 fast, -0.013 slow after the ECO; -0.086 in ``shift`` and ``capture``
     - 2.692 on the routed slow SPEF
     - F11 and F12: a clean routed ECO, and the predictor's first-column write
   * - F12
     - fdd4c57
     - every stage after synthesis in a new build folder, flow 122e9ef: placed setup -0.479 ns; first global route and ``grepair`` 0 overflows; detailed route 31 violations, 133 antenna nets; no ECO of its own (a probe of F13's ECO on its route was stopped in its router), no sign-off
     - +0.010 after the tree; -0.990 at global route; -0.648 after ``grepair`` (TNS -1.9); -1.398 routed (TNS -49.4)
     - +0.030 after the tree; -0.335 at global route; -0.018 fast, -0.024 slow after ``grepair``; +0.030 in ``shift`` and ``capture``
     - not measured
     - F11 and F12: a clean routed ECO, and the predictor's first-column write; F13: repair under the kit's limits, and sizing on the extracted wires
   * - F13
     - fdd4c57
     - every stage after synthesis in a new build folder, flow 0e53d4e: placed setup -0.121 ns (slow-corner wires); 0 overflows at all global routes; detailed route 56 violations, 146 antenna nets (73 minutes); routed ECO 45 router violations (39 shorts, 6 spacing, all within x 400 to 700 um, y 1,300 to 1,500 um of the band), 0 antenna nets; full sign-off: slack, clocks, electrical, antenna and drc (0) pass, routing and lvs fail on 1 short to VDD
     - 0.000 after the tree; -1.159 at global route; -0.141 after ``grepair`` (TNS -0.6); -0.314 routed (TNS -0.3); +0.010 after the ECO (TNS 0)
     - +0.030 after the tree; +0.007 fast, +0.033 slow after ``grepair``; -0.110 routed; +0.029 fast, +0.034 slow after the ECO
     - not measured
     - F13: repair under the kit's limits, and sizing on the extracted wires
   * - F14
     - fdd4c57
     - F13's stages to the ECO, kept; reroute stage of commit 2c5894c on the ECO's 45 markers (135 nets cleared, 1 detoured net routed again): 0 router violations, 0 antenna nets; full sign-off: 28 checks pass, routing and lvs included, electrical fails on 1 pin at 311 fF (limit 300)
     - +0.013 after the reroute
     - +0.029 fast, +0.034 slow after the reroute
     - 2.606 on the routed slow SPEF
     - F14: a reroute of the ECO's last markers
   * - F15
     - fdd4c57
     - F13's stages to the ECO and F14's reroute, kept; detour stage of commit d38bee1 (21 nets over twice their ECO length routed again inside their ECO wire's box): 0 router violations, 0 antenna nets; full sign-off: SIGNOFF PASS, 29 checks pass, worst capacitance 285.5 fF (limit 300)
     - +0.013 after the detour
     - +0.029 fast, +0.034 slow after the detour
     - 2.606 on the routed slow SPEF
     - F15: a second route of the nets that the reroute lengthened
   * - F16
     - fdd4c57
     - every stage in an empty build folder of a fresh clone, ``make signoff`` at commit ff2cc15 (flow d38bee1), 4 hours 19 minutes: placed setup -0.155 ns; 0 overflows at all global routes; detailed route 1 violation, 124 antenna nets; ECO 15 router violations, 0 antenna nets; reroute 1 violation; detour 12 nets, 1 violation; full sign-off: SIGNOFF FAIL, routing and lvs on 1 short to VSS, electrical on 2 slew pins (3.329 ns, limit 2.507) and 1 pin at 300.5 fF (limit 300)
     - -0.012 after the tree; +0.023 after ``grepair``; -0.078 routed; +0.011 after the ECO; -0.485 after the reroute; +0.011 after the detour
     - +0.030 after the tree; -0.003 fast after ``grepair``; +0.031 fast, +0.050 slow after the ECO and the detour
     - 2.646 on the routed slow SPEF
     - F16 and F17: a full pass from an empty build
   * - F17
     - fdd4c57
     - F16's stages to the reroute, kept; detour stage of commit e29f299 (12 lengthened nets, 1 net with a slew miss round a detour, 1 net at the reroute's marker, routed again): 2 router violations (the short to VSS), 0 antenna nets; full sign-off: SIGNOFF FAIL, routing, lvs, electrical, slack
     - -0.004 at sign-off (-0.004 after the detour)
     - +0.031 fast, +0.053 slow after the detour
     - 2.646 on the routed slow SPEF
     - F16 and F17: a full pass from an empty build
   * - F18
     - a4a5396
     - every stage in an empty build folder of a fresh clone on a new machine, ``make views`` at commit a4a5396 (detour stage of commit 535095b), 2.8 hours: core 3,267.84 x 1,633.92 um, placed setup -0.334 ns; 0 overflows at all global routes; detailed route 5 violations, 147 antenna nets; ECO 1 violation, 0 antenna nets; reroute 0 violations; detour 0 nets; full sign-off at 535095b: SIGNOFF FAIL, structure (3 unread ``coef_block`` inputs), drc (13 markers at narrow supply via stacks), clocks (port skew 0.630 ns, limit 0.5)
     - -0.017 after the tree; -0.056 after ``grepair``; +0.015 after the ECO, the reroute and the detour
     - +0.029 after the tree; -0.043 after ``grepair``; +0.019 fast, +0.029 slow after the ECO
     - 2.967 on the routed slow SPEF
     - F18 and F19: the repaired RTL from an empty build
   * - F19
     - a4a5396
     - F18's stages to the detour, kept; fill stage of commit ba3c295 (86 narrow VDD via stacks removed); full sign-off: SIGNOFF OPEN, 27 checks pass, clocks open on the port skew of ``clk_core`` at the slow corner (0.630 ns, limit 0.5)
     - +0.015 at sign-off
     - +0.019 fast, +0.030 slow at sign-off
     - 2.967 on the routed slow SPEF
     - F18 and F19: the repaired RTL from an empty build
   * - F20
     - a4a5396
     - F18's stages to the scan chains, kept; every stage from the clock tree on at commit da0e971 (the port registers of every ``clk_core`` link on branches of their own), ``make views``, 3.5 hours: 0 overflows; detailed route 4 violations, 143 antenna nets; ECO 3 violations, 1 antenna net, setup -0.286 ns after its slew and capacitance repair put two sg13g2_buf_1 fanout buffers on a predictor path; reroute 0 violations; detour 1 net (a capacitance miss)
     - -0.014 after the tree; -0.260 after ``grepair``; -0.264 routed; -0.286 after the ECO, the reroute and the detour
     - +0.029 after the tree; -0.130 after ``grepair``; +0.025 fast, +0.016 slow after the ECO
     - 2.814 on the routed slow SPEF
     - F20 and F21: the port registers on branches of their own
   * - F21
     - a4a5396
     - F20's stages, kept; full sign-off at commit 187dc2f: SIGNOFF OPEN, 27 checks pass, slack open on setup in ``func`` at the slow corner (-0.286 ns, 7 endpoints); the port skew of ``clk_core`` passes at every corner (0.176, 0.098 and 0.047 ns, limit 0.5)
     - -0.286 at sign-off
     - +0.025 fast, +0.016 slow at sign-off
     - 2.814 on the routed slow SPEF
     - F20 and F21: the port registers on branches of their own

The mutant checks and their survivors are in the records M1: mutants and their
survivors, and M2: mutants on the repaired RTL. The cell counts of the first synthesis are in the record Sizing of the first
synthesis.
