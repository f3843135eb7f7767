P5: placement of the current RTL in a clean CI run
===================================================

Run P5 is the flow's placement in a clean clone of commit 13ce606 (RTL as of
599976b, which adds the registered BIST running flag and the flat inverse-scan
select to P3's RTL), run by ``.ci/run`` with an empty HOME.

::

   report_mode_timing: func setup_slow WNS 0.075 ns, TNS 0.000 ns
   report_mode_timing: func hold_fast WNS -0.298 ns, TNS -217.998 ns
   report_mode_timing: shift setup_slow WNS 5.111 ns, TNS 0.000 ns
   report_mode_timing: capture setup_slow WNS 5.111 ns, TNS 0.000 ns
   place: band density 60.0%
   place: corridor density 58.4%
   place: utilization 62.1%, cell area 2371531 um2

Placed setup in ``func`` at the slow corner is met with 75 ps to spare. The hold
misses are the SRAM data inputs with ideal clocks, as in P3. Stage times:
synthesis 119 s, floorplan 14 s, power grid 8 s, placement 468 s; the whole CI
run took about 27 minutes. The placement picture is committed beside this
record.
