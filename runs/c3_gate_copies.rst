C3: clock-gate copies and a first global route
==============================================

Runs C3a to C3e continued from the first trees (C1, C2) on the placed database
of run P3 (commit 5535687). The clock report of C2 showed that the ungated
registers reached at most 3.105 ns and every late sink sat behind a clock gate:
placement had spread the registers of 174 of the 402 gates over more than
1 mm, so each gate drove a long, deep tree of its own. The stage now copies
each gate once for every 400 um region that its registers occupy (1,271 copies
on the same enable, test-enable and clock nets), buffers the enable nets that
reach the copies, raises the leaf buffer distance to 450 um, and sets the
macros' lead with a 0.25 ns and a 0.6 ns delay cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Insertion delay min / mean / max (ns)
     - Sinks over 3.0 ns
     - ``func`` setup slow, hold fast (ns)
     - Hold buffers
   * - C2
     - 300 um, no copies
     - 2.337 / 3.040 / 3.860
     - 10,148
     - +0.007, +0.026
     - 1,920
   * - C3a
     - copies per 400 um, 300 um
     - 2.337 / 2.899 / 3.238
     - 4,625
     - +0.007, +0.030
     - 1,382
   * - C3c
     - copies per 250 um, 450 um
     - 1.985 / 2.783 / 3.302
     - 2,166
     - +0.023, +0.029
     - 1,067
   * - C3d
     - copies per 400 um, 450 um, finer macro delay
     - 1.985 / 2.738 / 3.093
     - about 371
     - +0.006, +0.029
     - 1,047

C3d is the setting now in the flow. Smaller regions (C3c) made the tree that
feeds the gates deeper and the delay longer. The insertion delay still misses
3.0 ns by 0.09 ns: the remaining late sinks sit behind a few large gate copies
in the smoother and the transform, and the prediction memories' channel
registers take their clock from the top of the trunk instead of its base, as
the specification plans. Port-register skew is at most 0.23 ns (limit 0.5 ns).

Global route
------------

A first global route on the C3d tree (Metal2 to Metal5, capacity adjustments
0.65, 0.5, 0.15 and 0.15) did not converge. A full run was stopped after 20
minutes; a run bounded to five iterations ended with 43,718 overflows:

::

   region                       gcells   overflow        max
   band                            282        381          5
   corridor                        795       1008          5
   west_lane                       467        921          4
   channel_1                       414       1491         10
   channel_1_east_mouth            114        654         10
   channel_3                       454       1732         10
   channel_4_west_mouth            167        794         12

By layer: Metal2 8,571, Metal3 13,768, Metal4 15,146, Metal5 6,233. The macro
channels and their mouths hold most of it (design review R11), with the outer
lanes next. Open, and not judged: whether the gate copies pass equivalence
and structure at sign-off, shift and capture timing after the tree, and every
routed figure.
